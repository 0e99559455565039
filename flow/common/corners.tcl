# ======================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ======================================================================

# From the clock tree on, repair must see setup at the slow corner and
# hold at the fast one in the same session. A view is written with one.
if {![info exists corners_loaded]} {
  set corners_loaded {SS FF}
}
set corners $corners_loaded

proc corner_liberty {corner} {
  set files {}
  foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
    }
  }
  foreach macro $::macro_masters {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  set role [dict get {SS slow TT typical FF fast} $corner]
  foreach block $::blocks {
    lappend files $::block_views/${block}_$role.lib
  }
  return $files
}

proc read_libraries {} {
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# From the clock tree on, the top reads the routed block's views. A trial
# ahead of the block's route may name the placement views in BLOCK_VIEWS.
set block_views build/[lindex $blocks 0]/views
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
