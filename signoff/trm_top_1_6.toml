# ============================================================================
# trm_top_1_6.toml
# Sign-off configuration of the top level, release 1.6
# ============================================================================

include = "signoff/trm_top.limits.toml"
design  = "designs/trm_top_1_6.json"

[files]
synth = "build/trm_top_1_6/synth/trm_top.v"
def   = "build/trm_top_1_6/final/trm_top.def"
gds   = "build/trm_top_1_6/final/trm_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trm_top_1_6_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trm_top_1_6_shift.sdc"]

# Data transition limit of the SDC, derived in the Specification, section 8.5
[timing]
max_slew_ns = 1.0

# The clock gates' test enable sits on the south edge beside the scan pins
# and takes their budget in functional mode.
[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 4.8]

# The kit's extra rules are left out, as at a release of a die of over
# 10,000 cells; on this 7 mm2 die they alone would take over an hour.
[decks]
extra_rules = false

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/trm_tb_pkg.sv", "tb/trm_sram_model.sv"]   # testbench model with access log and fault injection

# The partition is a hardened block, release 1.4's.
[[macro]]
name   = "trm_part"
lef    = "build/trm_part_1_4/views/trm_part.lef"
gds    = "build/trm_part_1_4/views/trm_part.gds"
lib    = { slow_1p08V_125C = "build/trm_part_1_4/views/trm_part_slow.lib", typ_1p20V_25C = "build/trm_part_1_4/views/trm_part_typ.lib", fast_1p32V_m40C = "build/trm_part_1_4/views/trm_part_fast.lib" }
report = "build/signoff/trm_part_1_4/report.json"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
stage  = "layout"
reason = "the top's own flip-flops become scan flip-flops after the floorplan, and chains 8 and 9 are stitched after placement; chains 0 to 7 pass through the partitions in the RTL"

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_disp
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_write.write_gray", "u_serializer.read_gray"]
stages = 3
reason = "Gray pointers of the FIFO, each through a two-stage trm_sync and a third register in the receiving domain; a reset clears a pointer together with its domain's link handshakes, which pass two stages, so the receiving side sees its link fall no later than the cleared pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["frames_allowed_west", "u_link_core.core_ack", "u_link_core.core_request",
          "u_link_core.frame_ack", "u_link_disp.display_ack", "u_link_disp.display_request",
          "u_link_disp.frame_pending"]
reason = "link and frame handshakes and the frame permission, each through a two-stage trm_sync in the receiving domain; each domain learns of the other's reset only through these"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.q", "u_core_reset_sync.stage1"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_disp_n"]
to     = ["u_disp_reset_sync.q", "u_disp_reset_sync.stage1"]
reason = "asserted asynchronously and released through the display reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_write.g_entry[*].word"]
reason = "FIFO entries written in the core domain and read by the serializer only behind the synchronized write pointer"

# ----------------------------------------------------------------------------
# Floorplan of release 1.2
# ----------------------------------------------------------------------------
# Release 1.6 lays its top out again on release 1.2's floorplan, which
# release 1.3's routed top holds.
[frozen]
start  = "build/trm_top_1_3/final/trm_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 lays out its own netlist on release 1.2's floorplan, ports and pins, with release 1.4's partition"

# ----------------------------------------------------------------------------
# Target of release 1.1's ECO, kept
# ----------------------------------------------------------------------------
# Stamps under a sweep and a fast frame, acceptance to macro write: the
# uncontended 7 cycles and 9 at the head of the queue (Protocol Models,
# decision 7).
[[goal]]
figure = "bench_max_stamp_wait"
max    = 16
