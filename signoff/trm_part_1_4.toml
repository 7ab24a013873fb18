# ============================================================================
# trm_part_1_4.toml
# Sign-off configuration of the partition, release 1.4
# ============================================================================

include = "signoff/trm_part.limits.toml"
design  = "designs/trm_part_1_3.json"

[files]
synth = "build/trm_part_1_3/synth/trm_part.v"
def   = "build/trm_part_1_4/final/trm_part.def"
gds   = "build/trm_part_1_4/final/trm_part.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trm_part_1_3_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trm_part_1_3_shift.sdc"]

# Data transition limit of the SDC, derived in the Specification, section 8.5
[timing]
max_slew_ns = 1.0

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of each cycle at its ports, split from the top's
# budget: inputs are captured and outputs launched by registers at the pins.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/trm_tb_pkg.sv", "tb/trm_sram_model.sv"]   # testbench model with access log and fault injection

[[timing.macro_pin]]
name   = ["u_bank*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives max_capacitance 6.4e-14 under a pF unit, 0.064 fF, which no wire meets; the SDC holds the pins to 0.064 pF, the end of their load tables"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Release 1.3's partition
# ----------------------------------------------------------------------------
# Release 1.4 adds delay cells to release 1.3's routed partition for hold
# with crosstalk, and every cell of release 1.3 keeps its place. Fill cells
# are taken out and placed again around the new cells.
[frozen]
start  = "build/trm_part_1_3/final/trm_part.def"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.4 adds delay cells for crosstalk-aware hold to release 1.3's routed partition, whose pins and outline are release 1.1's; fill cells are removed and placed again around them"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Stamps under a sweep and a fast frame, acceptance to macro write: the
# uncontended 7 cycles and 9 at the head of the queue (Protocol Models,
# decision 7).
[[goal]]
figure = "bench_max_stamp_wait"
max    = 16
