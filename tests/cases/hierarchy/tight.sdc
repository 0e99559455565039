# ======================================================================
# tight.sdc
# Hierarchy test case at a period it cannot meet
# ======================================================================

create_clock -name clk -period 60.0 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay -clock clk -max 470.0 [get_ports in_d]
set_input_delay -clock clk -min 100.0 [get_ports in_d]
set_output_delay -clock clk -max 640.0 [get_ports out_q]
set_output_delay -clock clk -min 0.0 [get_ports out_q]
