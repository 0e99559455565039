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
# Outline frozen at RTL freeze
set die_width        512.784
set die_height       366.12
set core_margin      2.16
set width_grid       0.432
set height_grid      0.54
set channel          12.0
# The north slices' buses drop over the south slices on M7 to their
# return stages in the south band, so the row channel carries only pin
# escapes and the tree
set row_channel      12.0
set west_column      20.0
# Depth of the band's strip under each column that holds the slice's
# return stage, and width of the output register's strip at the east end
set return_depth     20.0
set output_width     24.0
# Width of the strip under the column channel for the spill stage and
# the command register
set middle_width     80.0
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
# Chip bumps over the die, VDD and VSS in a checkerboard, which feed the
# straps under their pads in the IR-drop sign-off
set bump_pitch      50.0
set bump_pad        16.0
set bump_layer      M9
set bump_point_step 4.0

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
# A clock gate whose registers span more than this is cloned
set gate_reach         60.0
set place_density      0.60
# Every port but the clocks meets a buffer by its pin, as in the slice:
# sign-off's port buffer check found 18 ports of the release's top
# meeting logic (ahb_hready, ahb_hsel and ahb_htrans[1] at one AND3,
# hresetn at the bus reset synchronizer, the ready and valid outputs at
# AND2 cells)
set port_input_buffer  BUFx4_ASAP7_75t_L
set port_output_buffer BUFx8_ASAP7_75t_L
set port_unbuffered    {clk hclk tck}
