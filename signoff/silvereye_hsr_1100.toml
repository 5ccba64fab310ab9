include = "signoff/silvereye_hsr.limits.toml"
name = "silvereye_hsr_1100"
design = "design_1100.json"

# The 1.1 GHz speed grade: a new implementation on the updated kit, from the grade's own RTL copy
[files]
synth = "build/silvereye_hsr_1100/synth/synth.v"
def = "build/silvereye_hsr_1100/final/final.def"
gds = "build/silvereye_hsr_1100/final/final.gds"

# CORNERS
# Extraction reads the updated kit's scaled rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/silvereye_hsr_1100/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/silvereye_hsr_1100/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/silvereye_hsr_1100/platform/rcx_patterns.rules"

# FROZEN LAYOUT
# The grade goes into the same top floorplan, so it keeps the released outline and pins; its macros'
# places are held by the project's own check
[frozen]
start = "build/silvereye_hsr/final/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the 1.1 GHz grade uses the GPU top's floorplan of the released levels, with the same outline and pin positions"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/silvereye_hsr_1100.func.sdc"]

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
# The block keeps 1% of the requirements' 3% static drop at the grade's clock too
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# The grade's core clock: 1.1 GHz
[[goal]]
figure = "period_ns"
max = 0.9091

# OWN CHECKS ON THEIR BAD INPUTS
# The project's own checks of the grade must fail on their cases from tests/cases/, planted in the
# grade's build. Each trial needs the grade's stages and the frozen level's, whose pins the grade copies.
[[fault]]
name = "grade_scan_open_link"
build = "make LEVEL=1100 build/silvereye_hsr_1100/checks/place/cells.v && python3 checks/netlist_edit.py --models build/silvereye_hsr_1100/checks/place/cells.v models/fakeregfile_64x64.v models/fakeregfile_32x46.v models/fakeram_256x64.v --edits tests/cases/scan_open_link.edit build/silvereye_hsr_1100/checks/place/netlist.v build/silvereye_hsr_1100/checks/place/netlist.v"
command = "make grade-scan-shift"
says = "chains could not be traced"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/2_4_pins.def", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr_1100/*.odb", "build/silvereye_hsr_1100/synth/synth.v", "build/silvereye_hsr_1100/checks/place/*"]
release = true

[[fault]]
name = "grade_four_state_reset_lost"
build = "cp tests/cases/four_state_reset_lost.sv rtl/hsr_reset_sync.sv"
command = "make grade-four-state"
says = "BENCH FAIL"

[[fault]]
name = "grade_targets_slvt_heavy"
build = "make grade-targets-final && cp tests/cases/targets_slvt_heavy.def build/silvereye_hsr_1100/final/final.def"
command = "make grade-targets-final"
says = "FAIL  slvt_share"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/2_4_pins.def", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr_1100/*.odb", "build/silvereye_hsr_1100/2_5_pdn.def", "build/silvereye_hsr_1100/synth/synth.v", "build/silvereye_hsr_1100/final/*", "build/silvereye_hsr_1100/checks/final/*"]
release = true

[[fault]]
name = "grade_floorplan_turned_macro"
build = "make grade-plant-case CHECK_CASE=tests/cases/floorplan_turned_macro.tcl"
command = "make grade-check-floorplan"
says = "FAIL macro_orientation"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/2_4_pins.def", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr_1100/*.odb", "build/silvereye_hsr_1100/synth/synth.v"]
release = true

[[fault]]
name = "grade_model_edited_arc"
build = "awk -f tests/cases/model_edited_arc.awk build/silvereye_hsr_1100/views/silvereye_hsr_ss.lib > build/silvereye_hsr_1100/views/edited.lib && mv build/silvereye_hsr_1100/views/edited.lib build/silvereye_hsr_1100/views/silvereye_hsr_ss.lib"
command = "make grade-model-check"
says = "FAIL  ss: rast_*, desc_* inputs: clk setup: desc_valid rise"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/2_4_pins.def", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr_1100/*.odb", "build/silvereye_hsr_1100/synth/synth.v", "build/silvereye_hsr_1100/final/*", "build/silvereye_hsr_1100/views/*", "build/silvereye_hsr_1100/views_sdc/*/*"]

# The patch proof reads the grade's RTL copy and no stage, so this trial needs nothing built
[[fault]]
name = "grade_patch_credit_send_dropped"
build = "cp tests/cases/patch_credit_send_dropped.patch grade/silvereye_hsr_1100.patch"
command = "make grade-patch-equivalence"
says = "FAIL  patch equivalence of grade/silvereye_hsr_1100.patch, status 1"
