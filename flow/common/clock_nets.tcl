# ======================================================================
# clock_nets.tcl
# Clock nets that a repair must leave alone
# ======================================================================

# Every net of the clock tree, and each clock gate's output, that is not
# already held
proc clock_network_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
        set clock 1
      }
    }
    if {$clock && ![$net isDoNotTouch]} {
      lappend found $net
    }
  }
  return $found
}
