# ======================================================================
# route_eco.tcl
# Reroute of the nets in the router's last violations
# ======================================================================

source flow/common/open.tcl
source flow/common/corners.tcl
source flow/$level/routing.tcl
open_stage 7_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

set_thread_count 12
set_routing_layers -signal $signal_layers -clock $clock_layers

# Nets named in a violation report, and the count of violations
proc violations {report} {
  set nets {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Words, not a Tcl list: a list would drop the backslashes of the
      # escaped brackets that the database keeps in a net's name
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

# Each round takes the wires off every net in a violation and routes them
# again on their guides. A net whose pins have no access point stops the
# router (DRT-1231), so its wires come off in the next round as well.
set report $build/7_route_drc.rpt
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [violations $report] count names
  puts "route_eco: round $round, $count violations on [llength $names] nets"
  if {$count == 0} {
    break
  }
  if {![llength $names]} {
    puts "route_eco: the violations name no net, so no reroute can clear them"
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: $report names net $name, which the database does not have"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report $build/7_2_eco_drc_$round.rpt
  detailed_route -droute_end_iter 16 -output_drc $report -verbose 1
}
lassign [violations $report] count names
puts "route_eco: $count violations left on [llength $names] nets"

check_antennas -report_file $build/7_2_eco_antenna.rpt
write_db $build/7_2_eco.odb
