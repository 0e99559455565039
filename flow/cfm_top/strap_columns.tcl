# ======================================================================
# strap_columns.tcl
# M7 columns beside the straps closed to the global router
# ======================================================================

# Over a slice only M7 is free for signals, and a 0.544 um strap bars
# about eleven tracks with its wide-wire spacing. The global router
# counts the tracks by their centres and leaves one or two of them in
# some 0.57 um gcell columns beside a strap, where the detailed router
# has no legal track. In the eighth pass the incremental route put
# net15484 into such a column for 205 um over u_slice_1, and the router
# left it on the VDD strap (4 violations, a VDD to VSS short in LVS).
# Each such column gets an M7 obstruction for the global route, taken
# off again before the database is written, since the detailed router
# would also lose the legal track next to it.
proc strap_blocked_columns {layer_name gcell} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step

  # Track centres each strap bars
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set reach [expr {[$layer getSpacing [$box getDX] [$box getDY]] + $half_width}]
        lappend straps [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
      }
    }
  }

  set columns {}
  set die_right [[$block getDieArea] xMax]
  for {set left 0} {$left < $die_right} {incr left $gcell} {
    set legal 0
    set first [expr {($left - $origin + $step - 1) / $step}]
    for {set x [expr {$origin + $first * $step}]} {$x < $left + $gcell} {incr x $step} {
      set free 1
      foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
          set free 0
          break
        }
      }
      incr legal $free
    }
    if {$legal == 0} {
      lappend columns $left
    }
  }
  return $columns
}

# Nets with a guide along a closed column
proc strap_column_guides {layer_name gcell} {
  set block [ord::get_db_block]
  set columns [strap_blocked_columns $layer_name $gcell]
  set found {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne $layer_name} continue
      set box [$guide getBox]
      if {[$box dy] <= $gcell} continue
      foreach left $columns {
        if {[$box xMin] < $left + $gcell && [$box xMax] > $left} {
          lappend found [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The stage's first global route closes the columns, and its incremental
# route's end opens them again
if {[info commands global_route_stock] eq ""} { rename global_route global_route_stock }
proc global_route {args} {
  set block [ord::get_db_block]
  set gcell [expr {round($::strap_gcell * [$block getDbUnitsPerMicron])}]
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    set layer [[ord::get_db_tech] findLayer $::strap_layer]
    set die [$block getDieArea]
    set ::strap_blocks {}
    foreach left [strap_blocked_columns $::strap_layer $gcell] {
      lappend ::strap_blocks [odb::dbObstruction_create $block $layer [expr {$left + 10}] [$die yMin] \
        [expr {$left + $gcell - 10}] [$die yMax]]
    }
    puts "$::strap_layer columns closed beside the straps: [llength $::strap_blocks]"
  }
  global_route_stock {*}$args

  # The columns are counted on the router's own grid
  lassign [[$block getGCellGrid] getGridPatternX 0] origin count step
  if {$step != $gcell || $origin % $gcell != 0} {
    error "gcell grid starts at $origin with a step of $step, the strap columns assume $gcell"
  }
  if {"-end_incremental" in $args && [info exists ::strap_blocks]} {
    set crossing [strap_column_guides $::strap_layer $gcell]
    if {[llength $crossing]} {
      error "[llength $crossing] nets have $::strap_layer guides in a closed column: [lrange $crossing 0 9]"
    }
    foreach obstruction $::strap_blocks {
      odb::dbObstruction_destroy $obstruction
    }
    unset ::strap_blocks
  }
}
