# ======================================================================
# settings.tcl
# Slice implementation settings by stage
# ======================================================================

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set design          cfm_slice
set flow_sdc        constraints/cfm_slice/flow.sdc
set macro_masters   {fakeram_256x64 fakeram_256x128}
set blocks          {}
set threads         6
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set utilization     0.54
set aspect_ratio    1.4
# Outline at RTL freeze, which the die-area goal and the top's floorplan
# hold. The RTL repairs after release 1.0 grew the cells by 0.6%, which at
# 0.54 would round the die up by a row pair and a site.
set frozen_outline  {190.08 135.54}
set core_margin     2.16
set width_grid      0.432
set height_grid     0.54
set macro_halo      2.0
set way_gap         24.0
set pin_layer       M5
set pin_pitch       0.096
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width      0.018
set strap_pitch     5.4
set pin_strap_layer M6

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains     8
set chain_balance   0.02
set lockup_cell     DLLx1_ASAP7_75t_L
set unscanned_clocks {}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
set tree_threshold     64
set tree_fanout        24
set tree_buffer        BUFx12f_ASAP7_75t_L
# Demand is mostly vertical (from the south pins and the macros), so the
# vertical layers keep nearly all their tracks for the global router
set layer_adjustment   {M2 0.2 M3 0.05 M4 0.2 M5 0.05 M6 0.2}
# A clock gate whose registers span more than this is cloned
set gate_reach         60.0
set place_density      0.62
# Outputs drive the top's wires over the neighbouring slice
set port_input_buffer  BUFx4_ASAP7_75t_L
set port_output_buffer BUFx8_ASAP7_75t_L
set port_unbuffered    {clk}
