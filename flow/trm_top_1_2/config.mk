# ============================================================================
# config.mk
# Flow settings of release 1.2's top level trm_top
# ============================================================================

PROJECT_ROOT      ?= $(CURDIR)
KIT_DIR           ?= $(PROJECT_ROOT)/build/kit
PART_VIEW_DIR     ?= $(PROJECT_ROOT)/build/trm_part_eco/views
HOOKS             := $(PROJECT_ROOT)/flow/trm_top_1_2
BASE_HOOKS        := $(PROJECT_ROOT)/flow/trm_top

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME          = trm_top
export DESIGN_NICKNAME      = trm_top
export PLATFORM             = ihp-sg13g2
export PLATFORM_DIR         = $(KIT_DIR)/ihp-sg13g2

export VERILOG_FILES        = $(PROJECT_ROOT)/rtl/trm_top.sv
export SYNTH_NETLIST_FILES  = $(PROJECT_ROOT)/build/trm_top/synth/trm_top.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/trm_top_func.sdc
export LAYOUT_SCAN_EN_FREE  = 1

# The four partitions are instances of one hardened block, read from
# release 1.1's hand-off views.
export ADDITIONAL_LEFS      = $(PART_VIEW_DIR)/trm_part.lef
export ADDITIONAL_GDS       = $(PART_VIEW_DIR)/trm_part.gds
export ADDITIONAL_SLOW_LIBS = $(PART_VIEW_DIR)/trm_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(PART_VIEW_DIR)/trm_part_fast.lib
export ADDITIONAL_TYP_LIBS  = $(PART_VIEW_DIR)/trm_part_typ.lib
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# West to east: ingress strip, halo, two partition columns with a channel,
# halo, egress strip. South to north: margin, two partition rows with a
# channel, margin. The channels are 25 um cut down to the track pitches.
# The strips hold the top's cells at 54% together at the start of
# placement, with flops swapped for scan, tie cells in and synthesis
# buffers removed: 65,100 um2 in the ingress strip and 248,700 um2 in the
# egress strip over a core 1,984.50 um tall. The ingress strip is 21.60 um
# (45 sites, three gcells) wider than its cells need at 54%, for the
# vertical tracks of the request buses between the west partitions, and
# starts at 39.7%. The egress strip gives up that width and starts at
# 59.5%. The partition's outline is read from its abstract, so the die
# follows it. Each margin holds three rows for the repeaters of the nets
# across the array beyond a channel's width from the partitions, and the
# two keep the core height a whole number of rows.
export INGRESS_WIDTH        = 82.56
export EGRESS_WIDTH         = 210.72
export ARRAY_HALO           = 12.48
export CHANNEL_X            = 24.96
export CHANNEL_Y            = 24.78
export MARGIN_SOUTH         = 37.80
export MARGIN_NORTH         = 39.48
EDGE_X                      = 4.80
EDGE_Y                      = 3.78

PART_SIZE                  := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(ADDITIONAL_LEFS) 2>/dev/null)
CORE_SIZE                  := $(shell awk 'BEGIN { printf "%.2f %.2f", \
    $(INGRESS_WIDTH) + 2 * $(ARRAY_HALO) + 2 * $(word 1,$(PART_SIZE)) + $(CHANNEL_X) + $(EGRESS_WIDTH), \
    $(MARGIN_SOUTH) + 2 * $(word 2,$(PART_SIZE)) + $(CHANNEL_Y) + $(MARGIN_NORTH) }')
export CORE_AREA           := $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", \
    $(EDGE_X), $(EDGE_Y), $(EDGE_X) + $(word 1,$(CORE_SIZE)), $(EDGE_Y) + $(word 2,$(CORE_SIZE)) }')
export DIE_AREA            := $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", \
    2 * $(EDGE_X) + $(word 1,$(CORE_SIZE)), 2 * $(EDGE_Y) + $(word 2,$(CORE_SIZE)) }')

# Keep-outs come from partitions.tcl alone.
export MACRO_PLACE_HALO     = 0 0

export MAKE_TRACKS          = $(PROJECT_ROOT)/flow/trm_part/tracks.tcl
export FASTROUTE_TCL        = $(HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal1
export MAX_ROUTING_LAYER    = TopMetal1

# Synthesis buffers go before placement; repair buffers by place instead.
export REMOVE_ABC_BUFFERS   = 1

# Scan chains of the top's own registers by clock domain, as
# domain:input:output. The partitions carry chains 0 to 7.
export SCAN_CELL            = sg13g2_sdfrbpq_1
export SCAN_CHAINS          = clk_core:scan_in[8]:scan_out[8] clk_disp:scan_in[9]:scan_out[9]

export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/trm_part/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS)/partitions.tcl
export PDN_TCL              = $(BASE_HOOKS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The ports stand at release 1.0's places, set before the pin placer runs.
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
export TOP_PORT_DEF        ?= $(PROJECT_ROOT)/build/trm_top/final/trm_top.def
export IO_PLACER_H          = Metal3 Metal5
export IO_PLACER_V          = Metal2 Metal4

# At a target density of 0.62 the egress strip, which starts at 59.5%,
# spilled reorder logic into the ingress strip and its paths crossed the
# array. The target is raised to 0.68 so that the egress strip holds its
# cells.
export PLACE_DENSITY        = 0.68

# Nets between the strips get their layers before each step that sizes or
# buffers, so that new nets take them over too.
export PRE_GLOBAL_PLACE_TCL = $(BASE_HOOKS)/long_nets.tcl
export PRE_RESIZE_TCL       = $(BASE_HOOKS)/long_nets.tcl
export PRE_DETAIL_PLACE_TCL = $(BASE_HOOKS)/long_nets.tcl

# Cells left over the array go to their strip, and the chains are stitched
# once the cells have places.
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/post_global_place.tcl

# Timing-driven placement buffered the paths between the strips on its own
# estimates and spread their logic over both strips. The placer therefore
# goes by wire length, and timing is repaired once the cells stand.
export GPL_TIMING_DRIVEN    = 0
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Both trees take at most eight sinks to a buffer, as the library's fanout
# limit asks. The core tree balances its registers against the partitions'
# own tree, whose delay their timing views give at the clk_core pin. Skew is
# bounded at 250 ps, so that registers at the ports stay near the mean
# arrival that the port budgets count from. Those budgets follow the built
# trees, so timing is repaired in a hook that reads the SDC again.
export PRE_CTS_TCL          = $(BASE_HOOKS)/clock_layers.tcl
export CTS_ARGS             = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(HOOKS)/cts_repair.tcl
export TOP_SDC_FILE         = $(SDC_FILE)
export SETUP_SLACK_MARGIN   = 0.05
# Hold into the partitions' inputs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN    = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BASE_HOOKS)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Fill cells alone: the decap cells break the kit's Metal1 spacing rule.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES            = 4
export OR_SEED              = 1
export SKIP_REPORT_METRICS  = 1
