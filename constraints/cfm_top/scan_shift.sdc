# ======================================================================
# scan_shift.sdc
# Top scan shift at the tester clock
# ======================================================================

set mode scan_shift
source constraints/cfm_top/clocks.sdc

# Chains shift with scan_en high and the TAP held in reset
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects shift on every scan flop and clock gate
set_case_analysis 1 [get_ports scan_en]
# trst_n low holds the TAP in Test-Logic-Reset
set_case_analysis 0 [get_ports trst_n]

source constraints/cfm_top/ports.sdc
source constraints/cfm_top/crossings.sdc

# Functional crossings between the core and AHB-Lite
# scan_en at 1 selects SI on every scan flop, so a D input captures
# nothing in shift. The flops' D hold arc has no condition on SE, and the
# clk and hclk trees are balanced apart, so without these the handshake's
# held data would be held to the skew between the two trees.
set_false_path -hold -from [get_clocks hclk] \
  -to [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins -of_objects [all_registers -clock hclk -edge_triggered -cells] -filter "lib_pin_name == D"]
