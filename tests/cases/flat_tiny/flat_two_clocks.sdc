# ============================================================================
# flat_two_clocks.sdc
# Test input of the flat clock checks, both clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 9.708  [get_ports clk_core]
create_clock -name clk_disp -period 15.384 [get_ports clk_disp]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_core clk_disp}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_disp}]
set_clock_groups -asynchronous -group clk_core -group clk_disp

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay  -clock clk_core 1.0 [get_ports {data_in rst_core_n}]
set_output_delay -clock clk_core 1.0 [get_ports data_out]
set_input_delay  -clock clk_disp 1.0 [get_ports {pix_enable pix_in rst_disp_n}]
set_output_delay -clock clk_disp 1.0 [get_ports pix_out]
