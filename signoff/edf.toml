# ============================================================================
# edf.toml : sign-off configuration of the edf block
# ============================================================================
include = "signoff/edf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/edf/synth.v"
odb   = "build/edf/final.odb"
gds   = "build/edf/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/edf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/edf_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run prints the middle half of its strip, where the tasks run
# at their steady rate.
[power]
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "prst_n"]
reason = "asynchronous resets, released through two-flop synchronisers in each domain"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ----------------------------------------------------------------------------
# Scan ports take the stream budgets, and every port keeps its functional
# budget in shift mode, as the interface document states.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in libraries whose
# capacitance unit is 1 pF, a limit that no load meets. The pin's own load
# table ends at 0.064 pF, which the flow holds it to.
[[timing.macro_pin]]
name   = ["u_mem_*.u_macro/A_DOUT*"]
reason = "Liberty max_capacitance of A_DOUT is 6.4e-14 pF, a unit slip; the pin's load table reaches 0.064 pF"


# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "edf_coarse_fuse"
text   = ["end else if (~write_pending) begin"]
reason = "the task never stalls, and the ten-cycle drain outlasts the six-stage result tag and both holder writes, so the holders are empty when it ends"

[[coverage.exclude]]
module = "edf_detail"
text   = ["if (scaled > 17'sd8191) begin", "end else if (scaled < -17'sd8192) begin"]
reason = "the detail part of 10-bit pixels stays within -1471 to 1471 even with a different plane at every fine position, far inside 14 bits"

[[coverage.exclude]]
module = "edf_level1"
text   = ["saturated_aa = (ll_aa[12] == ll_aa[11])", "saturated_ab = (ll_ab[12] == ll_ab[11])",
          "saturated_ba = (ll_ba[12] == ll_ba[11])", "saturated_bb = (ll_bb[12] == ll_bb[11])"]
reason = "the level 1 lowpass of 10-bit pixels lies between -640 and 1663, so it never leaves 12 bits"

[[coverage.exclude]]
module = "edf_level2"
text   = ["if (~value[13] & (value[12:11] != 2'b00)) begin", "end else if (value[13] & (value[12:11] != 2'b11)) begin"]
reason = "level 2 values of a level 1 lowpass between -640 and 1663 lie between -577 and 1600 (lowpass) and within -1240 to 1240 (details), so they never leave 12 bits"

[[coverage.exclude]]
module = "edf_level2"
text   = ["default: begin"]
reason = "state is only ever loaded with its five coded values"

[[coverage.exclude]]
module = "edf_sequencer"
text   = ["if (tail) begin"]
reason = "the tail pass runs every remaining output row after its last coarse fusion, and output row H-1 goes straight to the strip end, so the pass end never sees tail set"
