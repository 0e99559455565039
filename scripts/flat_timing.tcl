# ======================================================================
# flat_timing.tcl
# Flat timing of the top with its slices
# ======================================================================

# Usage, from the project root, one mode and corner a session:
#   FLAT_TOP=build/signoff/cfm_top FLAT_SLICE=build/signoff/cfm_slice \
#   FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=build/flat_timing sta -exit scripts/flat_timing.tcl
# FLAT_SDC names another SDC than constraints/cfm_top/MODE.sdc.
#
# The session ends with exit status 1 on a negative slack, a pin over its
# slew limit and anything that did not load cleanly. Seen to fail on the
# bad inputs under tests/cases/hierarchy (see its README).

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {FLAT_TOP FLAT_SLICE FLAT_MODE FLAT_CORNER FLAT_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "flat_timing: $name is not set"
    exit 1
  }
}
set top_dir   $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set sdc_file  [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/cfm_top/$mode.sdc"}]
set label     ${mode}_$corner
file mkdir $out_dir
set result_file $out_dir/$label.result
file delete -force $result_file

set problems {}

# Stop at the first input that cannot be read, with a result line that
# says so, so that the wrapper never mistakes a crash for a clean run.
proc give_up {message} {
  puts stderr "flat_timing: $::label: $message"
  set stream [open $::result_file w]
  puts $stream [list $::mode $::corner error $message]
  close $stream
  exit 1
}

# Run a command with its messages held, and stop on an error or on a
# message that matches the pattern. Messages that match one of the allowed
# patterns are counted, not printed.
proc guarded {what pattern command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set messages [sta::redirect_string_end]
  set kept {}
  set skipped 0
  foreach line [split [string trimright $messages "\n"] "\n"] {
    set known [string match "Warning 1212:*" $line]
    foreach allowed_pattern $allowed {
      if {[regexp -- $allowed_pattern $line]} {
        set known 1
        incr skipped
      }
    }
    if {!$known} {
      puts $line
      lappend kept $line
    }
  }
  if {$skipped} {
    puts "$what: $skipped known messages left out"
  }
  if {$failed} {
    give_up "$what: $error"
  }
  if {$pattern ne ""} {
    foreach line $kept {
      if {[regexp -- $pattern $line]} {
        give_up "$what: $line"
      }
    }
  }
  return [join $kept "\n"]
}

set top_netlist   $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
set top_spef      $top_dir/parasitics/$corner.spef
set slice_spef    $slice_dir/parasitics/$corner.spef
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
if {$corner ni {SS TT FF}} {
  give_up "corner $corner is none of SS, TT and FF"
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Same views as the flow's, at the session's corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*
    set files [glob -nocomplain $pattern]
    if {[llength $files] != 1} {
      give_up "[llength $files] files match $pattern"
    }
    guarded "read_liberty" {^Error} [list read_liberty [lindex $files 0]]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  guarded "read_liberty" {^Error} [list read_liberty $platform/lib/NLDM/$macro.lib]
}

# The kit's Liberty and every SDC here are in ps and fF
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

guarded "read_verilog" {^(Error|Warning)} [list read_verilog $top_netlist]
guarded "read_verilog" {^(Error|Warning)} [list read_verilog $slice_netlist]
# Taps, fill and decaps have no Liberty and no signal pins, so the link
# leaves them out.
set physical_only {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL) not found}
guarded "link_design" {^(Error|Warning)} {link_design cfm_top} [list $physical_only]

set slices {}
foreach cell [get_cells -quiet -filter "ref_name == cfm_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {$slices ne {u_slice_0 u_slice_1 u_slice_2 u_slice_3}} {
  give_up "cfm_slice copies are '$slices', not u_slice_0 to u_slice_3"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

guarded "read_spef $top_spef" {^(Error|Warning)} [list read_spef $top_spef]
foreach slice $slices {
  guarded "read_spef -path $slice" {^(Error|Warning)} [list read_spef -path $slice $slice_spef]
}

# The known set of unannotated drivers are those that drive nothing: an
# output left open, such as the clock tree's dummy loads (clkload*), or
# an input port that feeds no cell. Inside a slice only an open output
# counts, because a net that leaves the slice lists no pin beyond its
# port.
proc drives_nothing {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
    return [expr {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]}]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    give_up "report_parasitic_annotation names $name, which is no pin"
  }
  return [expr {[$pin net] eq "NULL"}]
}

set annotation [guarded "report_parasitic_annotation" {^Error} {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  give_up "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  if {[drives_nothing $name]} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
puts "flat_timing: $dangling unannotated drivers drive nothing"
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] unannotated drivers, for example [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Derates as sign-off sets them, before the SDC, which may repeat them
# and adds the SRAMs' own
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SDC is read as in a whole sign-off run, with the tree built. Its
# port budgets then count from the mean arrival over every register of
# the flat design, the slices' included.
set ::clock_tree_built 1
guarded "read_sdc $sdc_file" {^Error|STA-0366|not found} [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  give_up "$sdc_file creates no clock"
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]

# An infinite slack means that no path was timed
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e12} {
    give_up "no constrained path was timed (worst slack $value)"
  }
}
if {$setup_wns < 0} {
  lappend problems [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend problems [format "hold slack %.1f ps" $hold_wns]
}

# Worst paths and clocks
set report_file $out_dir/$label.rpt
set stream [open $report_file w]
puts $stream "Flat timing, mode $mode, corner $corner"
puts $stream "Top:   $top_netlist, $top_spef"
puts $stream "Slice: $slice_netlist, $slice_spef at [join $slices {, }]"
puts $stream "SDC:   $sdc_file\n"
puts $stream $annotation
close $stream
sta::redirect_file_append_begin $report_file
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 1
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

# The limits are the kit's max_transition and default_max_transition.
# With no limit on any pin the count is zero and the slack infinite, so
# that case stops the run instead of passing it.
set slew_violators [sta::max_slew_violation_count]
set slew_slack [sta::max_slew_check_slack]
set slew_limit [sta::max_slew_check_limit]
if {![string is integer -strict $slew_violators]} {
  give_up "max slew check gave no count ($slew_violators)"
}
if {![string is double -strict $slew_slack] || abs($slew_slack) > 1e12 || $slew_limit <= 0} {
  give_up "no pin has a max slew limit (worst slew slack $slew_slack)"
}
if {($slew_slack < 0) != ($slew_violators > 0)} {
  give_up "max slew count $slew_violators disagrees with the worst slew slack $slew_slack"
}
if {$slew_violators > 0} {
  lappend problems [format "%d pins over their slew limit, worst %.1f ps against %.1f ps" \
    $slew_violators [expr {$slew_limit - $slew_slack}] $slew_limit]
}

# Worst slews
sta::redirect_file_append_begin $report_file
report_check_types -max_slew -max_count 10 -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set status [expr {[llength $problems] ? "fail" : "pass"}]
set stream [open $result_file w]
puts $stream [list $mode $corner $status \
  [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.1f $hold_wns] [format %.1f $hold_tns] \
  $setup_failing $hold_failing [llength $unannotated] $slew_violators [join $problems "; "]]
close $stream

puts [format "flat_timing: %s %s setup %.1f ps (TNS %.1f, %d failing), hold %.1f ps (TNS %.1f, %d failing), %d over slew limit: %s" \
  $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $slew_violators $status]
foreach problem $problems {
  puts "flat_timing: $problem"
}
exit [expr {[llength $problems] ? 1 : 0}]
