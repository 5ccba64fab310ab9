include = "signoff/silvereye_hsr_metalfix.limits.toml"
name = "silvereye_hsr_metalfix"
design = "design_metalfix.json"

# Revision 2 of the spare-cell base: the base's routed layout, changed in metal alone. Its synthesized
# netlist is the revision RTL's, which the final netlist must equal.
[files]
synth = "build/silvereye_hsr_metalfix/synth/synth.v"
def = "build/silvereye_hsr_metalfix/final/final.def"
gds = "build/silvereye_hsr_metalfix/final/final.gds"

# CORNERS
# Extraction reads the updated kit's scaled rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/silvereye_hsr_spare/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/silvereye_hsr_spare/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/silvereye_hsr_spare/platform/rcx_patterns.rules"

# FROZEN LAYOUT
# The base's final layout, as its digest in eco/ records it; the locked limits say what is kept
[frozen]
start = "build/silvereye_hsr_spare/final/final.def"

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
# The revision's bench copy again, as the base's extra bench runs the locked bench: the macro models'
# gated-clock check on (models/fake*.v, +macro_clock_check, scan_en held low), so that a gated macro clock
# pin may rise only while its port's enable is high and a gated read port never reads the word written on
# the same edge, with the depth read pins left out as they stay on the clock; and a checker bound to every
# clock-gate cell (tests/clock_gates/), so that a gated clock may rise only when the cell's enable or the
# bench's scan_en was high while the clock was low.
[[extra_bench]]
top = "silvereye_hsr_tb"
files = ["build/silvereye_hsr_metalfix/tb/hsr_ref_model.sv", "build/silvereye_hsr_metalfix/tb/silvereye_hsr_tb.sv", "tests/clock_gates/clock_gate_check.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=small_tile +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=bypass +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=flush +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=edge_cases +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=registers +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=core_reset +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=fabric_reset +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=random +seed=1 +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=random +seed=2 +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=random +seed=3 +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
  "+test=over_credit +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk",
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
# The block keeps 1% of the requirements' 3% static drop, as the released levels do
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# OWN CHECKS ON THEIR BAD INPUTS
# The stage must stop before any change on a base that differs from its digest
[[fault]]
name = "metalfix_changed_base"
build = "echo '# changed' >> build/silvereye_hsr_spare/final/final.def"
command = "make metalfix-eco-stage"
says = "FAIL  digest: build/silvereye_hsr_spare/final/final.def"
needs = ["build/silvereye_hsr_spare/final/*", "build/silvereye_hsr_spare/synth/synth.v", "build/silvereye_hsr_metalfix/synth/synth.v", "build/silvereye_hsr_metalfix/rtl/*"]

# A marker of the router's check between a new branch and another net must stop the splice
[[fault]]
name = "metalfix_router_marker"
build = "cat tests/cases/router_marker_eol.rpt >> build/silvereye_hsr_metalfix/eco/route_drc.rpt"
command = "make metalfix-splice-check"
says = "FAIL  router's check: Lef58EolKeepOut on M2 between _11935_ and eco_branch_6"
needs = ["build/silvereye_hsr_metalfix/eco/*"]
