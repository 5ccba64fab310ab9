include = "signoff/silvereye_hsr.limits.toml"
design = "design.json"

[files]
synth = "build/silvereye_hsr/synth/synth.v"
def = "build/silvereye_hsr/final/final.def"
gds = "build/silvereye_hsr/final/final.gds"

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
# The block takes 1% of the requirements' 3% static drop; the GPU top keeps the rest for its own grid
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# OWN CHECKS ON THEIR BAD INPUTS
# Each own check must fail on its case from tests/cases/. The make targets check the whole chain of
# stages behind their inputs, so the trials need those databases copied too.
[[fault]]
name = "scan_open_link"
build = "make build/checks/place/cells.v && python3 checks/netlist_edit.py --models build/checks/place/cells.v models/fakeregfile_64x64.v models/fakeregfile_32x46.v models/fakeram_256x64.v --edits tests/cases/scan_open_link.edit build/checks/place/netlist.v build/checks/place/netlist.v"
command = "make scan-shift"
says = "chains could not be traced"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/synth/synth.v", "build/checks/place/*"]
release = true

[[fault]]
name = "four_state_reset_lost"
build = "cp tests/cases/four_state_reset_lost.sv rtl/hsr_reset_sync.sv"
command = "make four-state"
says = "BENCH FAIL"

[[fault]]
name = "equivalence_swapped_gate"
build = "make build/checks/place/netlist.v && python3 checks/netlist_edit.py --edits tests/cases/equivalence_swapped_gate.edit build/checks/place/netlist.v build/checks/place/netlist.v"
command = "make equivalence"
says = "FAIL  equivalence"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr/synth/stages/*", "build/checks/place/*"]
release = true

[[fault]]
name = "targets_slvt_heavy"
build = "make targets-final && cp tests/cases/targets_slvt_heavy.def build/silvereye_hsr/final/final.def"
command = "make targets-final"
says = "FAIL  slvt_share"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/2_5_pdn.def", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr/final/*", "build/checks/final/*"]

# A D3 register gate whose test enable is inverted at the cell (sign-off mutant 10) stays open in functional
# mode and changes only the power: the locked bench still passes, and the extra bench's clock-gate check
# must fail
[[fault]]
name = "register_clock_gate_open"
build = "patch -p1 --batch -d rtl < tests/clock_gates/d3_gate_test_enable.patch"
command = "make register-clock-check"
says = "gated clock rose with enable and scan_en low"

# Buffer 0's tag macros read at every tag read (as sign-off mutant 97 does for one half) change only the
# power: the locked bench still passes, and the extra bench's tag macro check must fail
[[fault]]
name = "tag_read_idle_buffer"
build = "patch -p1 --batch -d rtl < tests/macro_reads/tag_read_idle_buffer.patch"
command = "make tag-macro-check"
says = "read and written at the same edge"

# The place-stage targets, whose instance count is a listed miss, still fail on any other miss
[[fault]]
name = "targets_place_slvt_heavy"
build = "cp tests/cases/targets_slvt_heavy.def build/silvereye_hsr/3_3_place.def"
command = "make targets"
says = "FAIL  slvt_share"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/*.sig", "build/silvereye_hsr/2_5_pdn.def", "build/silvereye_hsr/3_3_place.def", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr/synth/stages/*", "build/silvereye_hsr/settings/*"]

[[fault]]
name = "floorplan_turned_macro"
build = "make plant-case CHECK_CASE=tests/cases/floorplan_turned_macro.tcl"
command = "make check-floorplan"
says = "FAIL macro_orientation"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/synth/synth.v"]
release = true

[[fault]]
name = "model_edited_arc"
build = "awk -f tests/cases/model_edited_arc.awk build/silvereye_hsr/views/silvereye_hsr_ss.lib > build/silvereye_hsr/views/edited.lib && mv build/silvereye_hsr/views/edited.lib build/silvereye_hsr/views/silvereye_hsr_ss.lib"
command = "make model-check"
says = "FAIL  ss: rast_*, desc_* inputs: clk setup: desc_valid rise"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr/final/*", "build/silvereye_hsr/views/*", "build/silvereye_hsr/views_sdc/*/*"]
