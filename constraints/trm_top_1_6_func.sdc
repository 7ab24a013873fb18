# ============================================================================
# trm_top_1_6_func.sdc
# Top-level constraints, functional mode, release 1.6
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 9.708  [get_ports clk_core]
create_clock -name clk_disp -period 15.384 [get_ports clk_disp]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_core clk_disp}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_disp}]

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
# Stamp stream, west edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 3.9 [get_ports {stamp_valid stamp_data*}]
set_input_delay  {*}$core -min 0.0 [get_ports {stamp_valid stamp_data*}]
set_output_delay {*}$core -max 3.9 [get_ports stamp_ready]
set_output_delay {*}$core -min 0.0 [get_ports stamp_ready]

# ----------------------------------------------------------------------------
# Pixel stream, east edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$disp -max 7.7 [get_ports {pix_ready pix_frame}]
set_input_delay  {*}$disp -min 0.0 [get_ports {pix_ready pix_frame}]
set_output_delay {*}$disp -max 7.7 [get_ports {pix_valid pix_data* pix_sof pix_frame_ready}]
set_output_delay {*}$disp -min 0.0 [get_ports {pix_valid pix_data* pix_sof pix_frame_ready}]

# ----------------------------------------------------------------------------
# Memory test, south edge
# ----------------------------------------------------------------------------
set bist_inputs [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data*}]
set_input_delay  {*}$core -max 4.8 $bist_inputs
set_input_delay  {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max 4.8 [get_ports {bist_ready bist_fail*}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_ready bist_fail*}]

# ----------------------------------------------------------------------------
# Scan, south edge, idle in this mode
# ----------------------------------------------------------------------------
# Chain 9 holds the display registers, the other chains core registers.
# Shift enable and test enable reach both domains.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core -max 4.8 $core_scan_inputs
set_input_delay  {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.8 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay  {*}$disp -max 4.8 [get_ports {scan_in[9]}]
set_input_delay  {*}$disp -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$disp -max 4.8 [get_ports {scan_out[9]}]
set_output_delay {*}$disp -min 0.0 [get_ports {scan_out[9]}]

set test_enables [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max 4.8 $test_enables
set_input_delay  {*}$core -min 0.0 $test_enables
set_input_delay  {*}$disp -max 4.8 $test_enables -add_delay
set_input_delay  {*}$disp -min 0.0 $test_enables -add_delay

# Both test enables are low throughout functional operation, so they are
# held there. The layout flow sets LAYOUT_SCAN_EN_FREE and leaves the shift
# enable free, so that its repair also sees the scan paths into every
# flip-flop. Its core-referenced delay then also reaches the display
# registers, where it would start at the core tree's mean arrival of about
# 3 ns, so those paths are bound to one display period.
# clock gate test enable held low in functional operation
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(LAYOUT_SCAN_EN_FREE)]} {
    # shift enable into the display domain, bound to one display period
    set_max_delay 15.384 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_disp]
} else {
    # shift enable held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain. Bound the raw port to one period of that domain and
# drop its hold check, because the synchronizer absorbs the release.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$disp 0.0 [get_ports rst_disp_n]
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 15.384 -ignore_clock_latency -from [get_ports rst_disp_n]
set_false_path -hold -from [get_ports rst_disp_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_disp
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Only the FIFO's Gray pointers and words, the
# link and frame handshakes and the frame permission cross. The pointers
# pass three stages and the handshakes two, because a reset clears a
# pointer and its domain's handshakes at once, and the other side must see
# its link fall no later than the cleared pointer. Bound every crossing to
# one period of its launching clock, so that the bits of a Gray pointer
# arrive before its next change, and drop the hold check, which has no
# meaning between the clocks.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_disp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_disp]

# Same for the display side's read pointer and frame state towards clk_core.
set_max_delay 15.384 -ignore_clock_latency -from [get_clocks clk_disp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_disp] -to [get_clocks clk_core]
