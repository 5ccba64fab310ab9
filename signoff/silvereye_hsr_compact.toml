include = "signoff/silvereye_hsr_compact.limits.toml"
name = "silvereye_hsr_compact"
design = "design.json"

# The compact derivative: the released RTL on the updated kit, in an outline 12% smaller
[files]
synth = "build/silvereye_hsr_compact/synth/synth.v"
def = "build/silvereye_hsr_compact/final/final.def"
gds = "build/silvereye_hsr_compact/final/final.gds"

# CORNERS
# Extraction reads the updated kit's scaled rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/silvereye_hsr_compact/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/silvereye_hsr_compact/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/silvereye_hsr_compact/platform/rcx_patterns.rules"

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
# The block keeps 1% of the requirements' 3% static drop in the smaller outline too
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# OWN CHECKS ON THEIR BAD INPUTS
# The project's own checks of the derivative must fail on their cases from tests/cases/, planted in
# the derivative's build. Each trial needs the derivative's stages, which read nothing of the other levels.
[[fault]]
name = "compact_scan_open_link"
build = "make LEVEL=compact build/silvereye_hsr_compact/checks/place/cells.v && python3 checks/netlist_edit.py --models build/silvereye_hsr_compact/checks/place/cells.v models/fakeregfile_64x64.v models/fakeregfile_32x46.v models/fakeram_256x64.v --edits tests/cases/scan_open_link.edit build/silvereye_hsr_compact/checks/place/netlist.v build/silvereye_hsr_compact/checks/place/netlist.v"
command = "make compact-scan-shift"
says = "chains could not be traced"
needs = ["build/silvereye_hsr_compact/*.odb", "build/silvereye_hsr_compact/synth/synth.v", "build/silvereye_hsr_compact/checks/place/*"]
release = true

[[fault]]
name = "compact_equivalence_swapped_gate"
build = "make LEVEL=compact build/silvereye_hsr_compact/checks/place/netlist.v && python3 checks/netlist_edit.py --edits tests/cases/equivalence_swapped_gate.edit build/silvereye_hsr_compact/checks/place/netlist.v build/silvereye_hsr_compact/checks/place/netlist.v"
command = "make compact-equivalence"
says = "FAIL  equivalence"
needs = ["build/silvereye_hsr_compact/*.odb", "build/silvereye_hsr_compact/synth/synth.v", "build/silvereye_hsr_compact/synth/stages/*", "build/silvereye_hsr_compact/checks/place/*"]
release = true

[[fault]]
name = "compact_targets_released_core"
build = "make compact-targets-final && awk -f tests/cases/targets_released_core.awk build/silvereye_hsr_compact/2_5_pdn.def > build/silvereye_hsr_compact/start.def && mv build/silvereye_hsr_compact/start.def build/silvereye_hsr_compact/2_5_pdn.def"
command = "make compact-targets-final"
says = "FAIL  start_utilization"
needs = ["build/silvereye_hsr_compact/*.odb", "build/silvereye_hsr_compact/2_5_pdn.def", "build/silvereye_hsr_compact/synth/synth.v", "build/silvereye_hsr_compact/final/*", "build/silvereye_hsr_compact/checks/final/*"]

[[fault]]
name = "compact_floorplan_turned_macro"
build = "make compact-plant-case CHECK_CASE=tests/cases/floorplan_turned_macro.tcl"
command = "make compact-check-floorplan"
says = "FAIL macro_orientation"
needs = ["build/silvereye_hsr_compact/*.odb", "build/silvereye_hsr_compact/synth/synth.v"]
release = true

[[fault]]
name = "compact_model_edited_arc"
build = "awk -f tests/cases/model_edited_arc.awk build/silvereye_hsr_compact/views/silvereye_hsr_ss.lib > build/silvereye_hsr_compact/views/edited.lib && mv build/silvereye_hsr_compact/views/edited.lib build/silvereye_hsr_compact/views/silvereye_hsr_ss.lib"
command = "make compact-model-check"
says = "FAIL  ss: rast_*, desc_* inputs: clk setup: desc_valid rise"
needs = ["build/silvereye_hsr_compact/*.odb", "build/silvereye_hsr_compact/synth/synth.v", "build/silvereye_hsr_compact/final/*", "build/silvereye_hsr_compact/views/*", "build/silvereye_hsr_compact/views_sdc/*/*"]
release = true
