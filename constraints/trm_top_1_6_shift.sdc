# ============================================================================
# trm_top_1_6_shift.sdc
# Top-level constraints, scan shift mode, release 1.6
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_disp -period 40.0 [get_ports clk_disp]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_core clk_disp}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_disp}]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# The shift enable switches between shift and capture at the shift clock,
# so it stays free and both inputs of every scan flip-flop are timed here.
# Into the partitions, whose views carry no arc from scan_en, the flat scan
# enable check times it with these constraints across both levels.
# The clock gates' test enable is held high, which opens every gate.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers, loads and design rules
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_disp}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports pix_* -filter "direction == output"]
set_max_fanout 8 [current_design]

# Transition limits of release 1.3, derived in the Elver-TRM Specification,
# section 8.5. They bind every pin at every corner, and the SRAM's tighter
# input limits stay in force.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.30 [all_clocks]

set core [at_mean_arrival clk_core]
set disp [at_mean_arrival clk_disp]

# ----------------------------------------------------------------------------
# Core domain ports
# ----------------------------------------------------------------------------
set core_inputs [get_ports {stamp_valid stamp_data* bist_en bist_men bist_wen bist_ren bist_addr* bist_data* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {stamp_ready bist_ready bist_fail* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# Display domain ports
# ----------------------------------------------------------------------------
set disp_inputs [get_ports {pix_ready pix_frame scan_in[9]}]
set disp_outputs [get_ports {pix_valid pix_data* pix_sof pix_frame_ready scan_out[9]}]
set_input_delay  {*}$disp -max 16.0 $disp_inputs
set_input_delay  {*}$disp -min 0.0  $disp_inputs
set_output_delay {*}$disp -max 16.0 $disp_outputs
set_output_delay {*}$disp -min 0.0  $disp_outputs

# The shift enable also reaches chain 9 in the display domain. It is timed
# against that clock as well, since the hold check between the two shift
# clocks is cut below.
set_input_delay  {*}$disp -max 16.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$disp -min 0.0  -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Asserted asynchronously and released through a synchronizer in each
# domain, so the raw port is bound to one shift period without a hold check.
set_input_delay {*}$core -max 16.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0  [get_ports rst_core_n]
set_input_delay {*}$disp -max 16.0 [get_ports rst_disp_n]
set_input_delay {*}$disp -min 0.0  [get_ports rst_disp_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_disp_n]
set_false_path -hold -from [get_ports rst_disp_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_disp
# ----------------------------------------------------------------------------
# The chains never cross domains, so only the functional crossings remain,
# through synchronizers and FIFO words. Bound each to one shift period and
# drop the hold check between the two unrelated shift clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_disp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_disp]

# Same from the display side towards clk_core.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_disp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_disp] -to [get_clocks clk_core]
