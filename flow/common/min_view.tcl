# ======================================================================
# min_view.tcl
# Early clock-to-output view of a hardened block
# ======================================================================

# write_timing_model keeps one clock-to-output arc a port, from the
# port's longest path. The slice's outputs are read muxes, whose shortest
# path runs about 200 ps under the longest at FF, so a top that read only
# that view repaired no hold on them. The early view moves each output's
# clocked arcs down by the gap between its longest and shortest path, and
# the top reads it with -min. The gaps are measured before
# write_timing_model, after which the timer's paths are no longer valid.
proc output_path_gaps {} {
  set offsets [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        # A search frees the path ends of the one before
        set ends [find_timing_paths -path_delay $delay -${edge}_to $port]
        if {[llength $ends]} {
          lappend arrivals [[lindex $ends 0] data_arrival_time]
        }
      }
      if {[llength $arrivals] == 2} {
        set gap [expr {([lindex $arrivals 0] - [lindex $arrivals 1]) * 1e12}]
        dict set offsets $name $edge [expr {max($gap, 0.0)}]
      }
    }
  }
  return $offsets
}

proc write_min_view {late_lib early_lib offsets} {
  set in [open $late_lib]
  set text [read $in]
  close $in
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$late_lib is not in ps"
  }

  # Shift the values of cell_rise and cell_fall in clocked arcs only
  set out [open $early_lib w]
  set pin ""
  set clocked 0
  set table ""
  set shifted 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head library tail]} {
      set line "$head${library}_min$tail"
    } elseif {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail] && $table ne ""} {
      if {$clocked && [dict exists $offsets $pin $table]} {
        set gap [dict get $offsets $pin $table]
        set moved {}
        foreach value [split $values ,] {
          lappend moved [format %.5f [expr {max([string trim $value] - $gap, 0.0)}]]
        }
        set line "$head[join $moved ,]$tail"
        incr shifted
      }
      set table ""
    } elseif {[regexp {^\s*values\(} $line] && $table ne ""} {
      error "$late_lib: a delay table spans several lines at pin $pin"
    }
    puts $out $line
  }
  close $out

  set ports [dict size $offsets]
  puts "early view: $shifted tables of $ports outputs moved, written to $early_lib"
  if {$ports > 0 && $shifted == 0} {
    error "no clock-to-output table of $late_lib was moved"
  }
}

# Input slew limit of the view
# write_timing_model gives the block's inputs no max_transition, so a
# top placed on the view repaired no slew on its wires into the slices:
# 380 um from one BUFx3 reached a slice's port delay cell at 1,466 ps in
# the eighth pass's flat timing, 177.8 ps of setup that the top's own
# timing did not see. Each input takes the kit cells' limit, since a kit
# cell stands behind every port.
proc kit_slew_limit {corner} {
  set file [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
  set text [exec zcat -f $file]
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
    error "$file has no default_max_transition"
  }
  return $limit
}

proc limit_input_slew {lib limit} {
  set in [open $lib]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set out [open $lib w]
  set limited 0
  foreach line $lines {
    puts $out $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      puts $out "${indent}max_transition : $limit;"
      incr limited
    }
  }
  close $out
  if {$limited == 0} {
    error "$lib has no input pin"
  }
  puts "input slew limit $limit on $limited pins of $lib"
}
