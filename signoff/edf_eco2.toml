# ============================================================================
# edf_eco2.toml : sign-off configuration of the edf clip flag revision
# ============================================================================
include  = "signoff/edf.limits.toml"
design   = "$build/edf_eco2/design.json"
patience = 4

# The build folder is a variable, so that a revision built elsewhere is
# judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/edf_eco2/synth.v"
odb   = "$build/edf_eco2/final.odb"
gds   = "$build/edf_eco2/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO starts from the hysteresis revision's final database.
# Only the patched registers, and for a new register the register after
# it on its scan chain, may change their logic, and only new registers
# join the clock tree. Placement holds the macros and every cell that
# stays; the other names below are the gates of the replaced cones,
# which the ECO log lists as swept. TopMetal1 and its vias hold the grid,
# whose Metal5 straps share the layer with signals.
# The except list and the move goal are those of the rehearsal on the
# sequential RTL's routed database final-5 (runs/eco_revisions.rst). They
# name that database's registers and gates, and are written again from the
# ECO log once the frame RTL has a routed database.
[frozen]
start  = "$build/edf_eco1/final.odb"
keep   = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_control.u_apb.clip*", "u_control.u_core_status.gathered_clip*",
          "u_control.u_core_status.held_clip*", "u_output.strip_clip*",
          "u_control.u_apb.read_data[2]*",
          "u_control.u_apb.ready*", "u_level1.frame[4]*",
          "u_control.u_core_status.gathered_count[3]*", "u_output.beat_lowpass3[12]*",
          "_219023_", "_219025_"]
reason = "the four clip registers are new and read_data[2] reads the flag; ready, frame[4], gathered_count[3] and beat_lowpass3[12] follow a new register on its scan chain; the two gates fed the old read data bit"

# The specification allows an ECO 150 added cells and moves of 1% of the
# instances. The base's final database holds 737,949 instances, of which
# 648,724 are fill and 2,106 antenna diodes, which the command does not
# count as cells; 1% of the remaining 87,119 is 871.
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 871

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as a release run leaves them out for a
# block of over 10,000 cells. Two of their six parts ran over 3 h on this
# die (signoff-2, drc-4); parts 1, 2, 3 and 5 found no marker on final-2,
# and parts 1, 2 and 5 none on final-3.
[decks]
extra_rules = false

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
# at their steady rate. Every run of the revision carries its name.
[power]
workload = "test=workload,revision=eco2"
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
reason = "asynchronous resets, each taken through a two-flop synchroniser of its domain, prst_n for its release and rst_n for both edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.request", "u_control.u_core_config.acknowledge",
          "u_control.u_core_status.request", "u_control.u_apb.acknowledge"]
reason = "request and acknowledge levels of the configuration and status four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb.shadow_planes"]
to     = ["u_control.u_core_config.planes"]
reason = "the shadow is held while its request is high, and the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_core_status.held_count", "u_control.u_core_status.held_marker_error",
          "u_control.u_core_status.held_rows", "u_control.u_core_status.held_planes",
          "u_control.u_core_status.held_clip"]
reason = "the status words, the clip flag with them, are held while the report request is high, and the APB side loads them on the synchronised request"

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
name   = ["u_plane*.u_mem_*.u_macro/A_DOUT*", "u_fused.u_mem_f*.u_macro/A_DOUT*"]
reason = "Liberty max_capacitance of A_DOUT is 6.4e-14 pF, a unit slip; the pin's load table reaches 0.064 pF"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# No register has a field in these bits, and the ID register holds 0 there.
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]",
          "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits that are 0 in every register of the map, the ID value included"

# Registers are word-aligned, and every writable field lies in bits 3 to 0.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits of word-aligned registers, and write data above the widest writable field"
