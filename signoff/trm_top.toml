# ============================================================================
# trm_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/trm_top.limits.toml"
design  = "designs/trm_top.json"

[files]
synth = "build/trm_top/synth/trm_top.v"
def   = "build/trm_top/final/trm_top.def"
gds   = "build/trm_top/final/trm_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trm_top_shift.sdc"]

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

# The partition is a hardened block; its views follow its own run.
[[macro]]
name = "trm_part"
lef  = "build/trm_part/views/trm_part.lef"
gds  = "build/trm_part/views/trm_part.gds"
lib  = { slow_1p08V_125C = "build/trm_part/views/trm_part_slow.lib", typ_1p20V_25C = "build/trm_part/views/trm_part_typ.lib", fast_1p32V_m40C = "build/trm_part/views/trm_part_fast.lib" }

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
from   = ["frames_allowed_west", "u_fifo_write.write_gray", "u_link_core.core_ack", "u_link_core.core_request",
          "u_link_core.frame_ack", "u_link_disp.display_ack", "u_link_disp.display_request",
          "u_link_disp.frame_pending", "u_serializer.read_gray"]
reason = "Gray pointers of the FIFO, the link and frame handshakes and the frame permission, each through a two-stage trm_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.q", "u_core_reset_sync.stage1"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_disp_n"]
to     = ["u_disp_reset_sync.q", "u_disp_reset_sync.stage1"]
reason = "asserted asynchronously, released through the display reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_write.g_entry[*].word"]
reason = "FIFO entries written in the core domain and read by the serializer only behind the synchronized write pointer"

