# ======================================================================
# settings.tcl
# Top implementation settings by stage
# ======================================================================

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set design          cfm_top
set flow_sdc        constraints/cfm_top/flow.sdc
set macro_masters   {fakeram_256x64 fakeram_256x128}
set blocks          {cfm_slice}
set threads         6
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set aspect_ratio     1.4
set core_margin      2.16
set width_grid       0.432
set height_grid      0.54
set channel          12.0
# The channel between the slice rows carries the north slices' buses east
# to the merge and west to the ingress (about 900 nets) beside their own
# pin escapes, where 12 um held about 600 horizontal tracks
set row_channel      30.24
set west_column      20.0
set band_minimum     48.0
set top_utilization  0.50
set keepout_fraction 0.2
set macro_halo       2.0
set pin_pitch        0.096
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width      0.018
set strap_pitch     5.4
set supply_layers   {M7 M8 M9}
set mesh_pitch      12.5

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains      6
set chain_balance    0.02
set lockup_cell      DLLx1_ASAP7_75t_L
set unscanned_clocks {tck}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M7
set tree_threshold     64
set tree_fanout        24
set tree_buffer        BUFx12f_ASAP7_75t_L
# Demand is mostly vertical (from the south pins and the macros), so the
# vertical layers keep nearly all their tracks for the global router
set layer_adjustment   {M2 0.2 M3 0.05 M4 0.2 M5 0.05 M6 0.2 M7 0.05}
set place_density      0.60
