# ============================================================================
# flat.sdc
# Test input of the flat timing checks, both modes
# ============================================================================

create_clock -name clk_core -period 9.708 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_input_delay  -clock clk_core 1.0 [get_ports {data_in rst_core_n}]
set_output_delay -clock clk_core 1.0 [get_ports data_out]
set_load 0.010 [all_outputs]
