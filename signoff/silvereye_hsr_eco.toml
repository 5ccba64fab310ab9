include = "signoff/silvereye_hsr.limits.toml"
name = "silvereye_hsr_eco"
design = "design.json"

# The synthesized netlist is the frozen design's, since the kit update changes no logic
[files]
synth = "build/silvereye_hsr/synth/synth.v"
def = "build/silvereye_hsr_eco/final/final.def"
gds = "build/silvereye_hsr_eco/final/final.gds"

# CORNERS
# Extraction reads the kit update's scaled rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/silvereye_hsr_eco/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/silvereye_hsr_eco/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/silvereye_hsr_eco/platform/rcx_patterns.rules"

# FROZEN LAYOUT
# The standard cells are free to change, so the macros' places are held by the project's own check
[frozen]
start = "build/silvereye_hsr/final/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the kit update may change cells and wires, but not the outline or the pins that the GPU top connects to"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/silvereye_hsr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/silvereye_hsr.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# EXTRA BENCH
# The locked bench again with a checker bound to every clock-gate cell (tests/clock_gates/): a gated clock
# may rise only when the cell's enable or the bench's scan_en was high while the clock was low. A checker
# bound to every tag macro (tests/macro_reads/) fails when its read and write ports are enabled at the same
# edge, as when a buffer that fills is read. A gate left open or a needless macro read changes only the
# power, which the locked bench does not see.
[[extra_bench]]
top = "silvereye_hsr_tb"
files = ["tb/hsr_ref_model.sv", "tb/silvereye_hsr_tb.sv", "tests/clock_gates/clock_gate_check.sv", "tests/macro_reads/tag_macro_check.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=small_tile",
  "+test=bypass",
  "+test=flush",
  "+test=edge_cases",
  "+test=registers",
  "+test=core_reset",
  "+test=fabric_reset",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=random +seed=3",
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "pin resets, asynchronous at the pins, each into its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_request", "u_regs.access_acknowledge", "u_regs.core_active"]
reason = "request and acknowledge of the four-phase register handshake, and the core's reset state seen from the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_address", "u_ahb.access_write", "u_ahb.access_write_data"]
reason = "held by the fabric side from the request's rise until the acknowledge; the core side uses them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_error"]
reason = "held by the core side from the acknowledge's rise until the request falls; the fabric side uses them only once its acknowledge synchronizer shows the acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] decides whether a transfer starts"

# GOALS
# The block keeps 1% of the requirements' 3% static drop after the ECO, as before it
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# OWN CHECKS ON THEIR BAD INPUTS
# The ECO checks must fail on each case from tests/cases/, planted in the ECO level's DEF and netlist
[[fault]]
name = "eco_moved_macro"
build = "awk -f tests/cases/eco_moved_macro.awk build/silvereye_hsr_eco/final/final.def > build/silvereye_hsr_eco/final/moved.def && mv build/silvereye_hsr_eco/final/moved.def build/silvereye_hsr_eco/final/final.def"
command = "make eco-check"
says = "FAIL  macros"
needs = ["build/silvereye_hsr/final/final.odb", "build/silvereye_hsr/final/final.def", "build/silvereye_hsr_eco/final/final.def", "build/silvereye_hsr_eco/final/final.v"]

[[fault]]
name = "eco_slvt_swapped"
build = "awk -f tests/cases/eco_slvt_swapped.awk build/silvereye_hsr_eco/final/final.def > build/silvereye_hsr_eco/final/swapped.def && mv build/silvereye_hsr_eco/final/swapped.def build/silvereye_hsr_eco/final/final.def"
command = "make eco-check"
says = "FAIL  slvt_share"
needs = ["build/silvereye_hsr/final/final.odb", "build/silvereye_hsr/final/final.def", "build/silvereye_hsr_eco/final/final.def", "build/silvereye_hsr_eco/final/final.v"]

[[fault]]
name = "eco_banned_inverter"
build = "python3 checks/netlist_edit.py --edits tests/cases/eco_banned_inverter.edit build/silvereye_hsr_eco/final/final.v build/silvereye_hsr_eco/final/final.v"
command = "make eco-check"
says = "FAIL  banned_cells"
needs = ["build/silvereye_hsr/final/final.odb", "build/silvereye_hsr/final/final.def", "build/silvereye_hsr_eco/final/final.def", "build/silvereye_hsr_eco/final/final.v"]
