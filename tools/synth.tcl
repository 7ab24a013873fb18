# ============================================================================
# synth.tcl
# gatesyn synthesis of one level
# ============================================================================

# Words: TOP OUT_DIR SDC RESETS BLACKBOXES RTL_FILES..
lassign $argv top out_dir sdc resets blackboxes
set rtl_files [lrange $argv 5 end]
set kit $::env(KIT_DIR)
set platform $kit/ihp-sg13g2

file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# The cell library comes first because it sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# Clock gates come only from the RTL's wrapper. The platform also bars the
# bus holder and one flip-flop from the layout, and the stronger reset
# flip-flop stays out because scan replacement swaps only the one-drive one.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# ----------------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------------
# Registers keep their names, their polarity and their count, so that the
# equivalence proof and sign-off's RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets

set box_options {}
foreach box $blackboxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$rtl_files

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
