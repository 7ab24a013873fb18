# ============================================================================
# config.mk
# Flow settings of the partition trm_part
# ============================================================================

PROJECT_ROOT      ?= $(CURDIR)
KIT_DIR           ?= $(PROJECT_ROOT)/build/kit
HOOKS             := $(PROJECT_ROOT)/flow/trm_part

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME          = trm_part
export DESIGN_NICKNAME      = trm_part
export PLATFORM             = ihp-sg13g2
export PLATFORM_DIR         = $(KIT_DIR)/ihp-sg13g2

export VERILOG_FILES        = $(PROJECT_ROOT)/rtl/trm_part.sv
export SYNTH_NETLIST_FILES  = $(PROJECT_ROOT)/build/trm_part/synth/trm_part.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/trm_part_func.sdc

SRAM                        = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core 1609.44 x 933.66 um: two macro widths and a 40.48 um channel, two
# macro heights and a band of 260.74 um, for 54% utilization at the start
# of placement. The keep-out along each pin edge ends on a row boundary.
export DIE_AREA             = 0 0 1619.04 941.22
export CORE_AREA            = 4.8 3.78 1614.24 937.44
export UTILIZATION_TARGET   = 54
export BANK_CHANNEL         = 40.48
export BAND_HEIGHT          = 260.74
export BANK_PIN_HALO        = 11.30
# Keep-outs come from macros.tcl alone.
export MACRO_PLACE_HALO     = 0 0

export MAKE_TRACKS          = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL        = $(HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal1
export MAX_ROUTING_LAYER    = Metal5

# Synthesis buffers go before placement; repair buffers by place instead.
export REMOVE_ABC_BUFFERS   = 1

# Pins by edge, as port name patterns
export PINS_WEST            = clk_core rst_core_n wake credit_* req_* thru_* rsp_thru_*
export PINS_EAST            = fwd_* rsp_valid rsp_data* rsp_fwd_*
export PINS_SOUTH           = bist_* scan_* test_mode

# Scan chains by clock domain, as domain:input:output
export SCAN_CELL            = sg13g2_sdfrbpq_1
export SCAN_CHAINS          = clk_core:scan_in[0]:scan_out[0] clk_core:scan_in[1]:scan_out[1]

export POST_FLOORPLAN_TCL   = $(HOOKS)/scan_replace.tcl
export IO_CONSTRAINTS       = $(HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS)/macros.tcl
export PDN_TCL              = $(HOOKS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export IO_PLACER_H          = Metal3 Metal5
export IO_PLACER_V          = Metal2 Metal4
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The root clock gate is fixed at the clk_core pin before placement, and
# the chains are stitched once the cells have places.
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/root_gate.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree hangs below the root gate u_clock_gate, at most eight sinks to a
# buffer as the library's fanout limit asks. Skew is bounded at 250 ps, so
# that registers at the ports stay near the mean arrival that the port
# budgets count from. Those budgets follow the built tree, so timing is
# repaired in a hook that reads the SDC again.
export CTS_ARGS             = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(HOOKS)/cts_repair.tcl
export PART_SDC_FILE        = $(SDC_FILE)
export SETUP_SLACK_MARGIN   = 0.05
# Hold into the SRAMs' inputs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN    = 0.1
# Sign-off extracts up to 12% more capacitance than the placement and
# route estimates, which left five pins 0.27 ns over the slew limit.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/port_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Fill cells alone: the decap cells break the kit's Metal1 spacing rule.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES            = 4
export OR_SEED              = 1
export SKIP_REPORT_METRICS  = 1
