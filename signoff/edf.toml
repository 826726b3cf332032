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

