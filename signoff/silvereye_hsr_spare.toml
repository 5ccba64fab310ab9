include = "signoff/silvereye_hsr_spare.limits.toml"
name = "silvereye_hsr_spare"
design = "design_spare.json"

# The spare-cell base: the low-power level's function with spare modules and the revision field, on the
# updated kit in the released outline and pins
[files]
synth = "build/silvereye_hsr_spare/synth/synth.v"
def = "build/silvereye_hsr_spare/final/final.def"
gds = "build/silvereye_hsr_spare/final/final.gds"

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
# The level drops into the released slot of the GPU top, so it keeps the released outline and pins;
# its macros' places are held by the project's own check
[frozen]
start = "build/silvereye_hsr/final/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the spare-cell base goes into the GPU top's release 1.0 slot, with the same outline and pin positions"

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
# The locked bench again with the macro models' gated-clock check on (models/fake*.v, +macro_clock_check,
# scan_en held low): a gated macro clock pin may rise only while its port's enable is high, and a gated read
# port never to read the word written on the same edge. The depth read pins stay on the clock and are left out.
# The same runs bind a checker to every clock-gate cell (tests/clock_gates/): a gated clock may rise only
# when the cell's enable or the bench's scan_en was high while the clock was low.
[[extra_bench]]
top = "silvereye_hsr_tb"
files = ["tb/hsr_ref_model.sv", "tb/silvereye_hsr_tb.sv", "tests/clock_gates/clock_gate_check.sv"]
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
# A layout without the spare module whose loss leaves a standard cell farthest from the rest fails on reach
[[fault]]
name = "spare_module_dropped"
build = "make spare-drop-spare-module"
command = "make spare-spare-check"
says = "FAIL  reach"
needs = ["build/silvereye_hsr/*.odb", "build/silvereye_hsr/2_4_pins.def", "build/silvereye_hsr/synth/synth.v", "build/silvereye_hsr_spare/*.odb", "build/silvereye_hsr_spare/synth/synth.v", "build/silvereye_hsr_spare/rtl/*", "build/silvereye_hsr_spare/final/*"]

# A base patch that reads the revision 0x03 must fail the proof against the low-power RTL
[[fault]]
name = "spare_patch_revision_changed"
build = "sed -i 's/8.h01/8'\"'\"'h03/' spare/silvereye_hsr_spare.patch"
command = "make spare-patch-equivalence"
says = "FAIL  patch equivalence of lowpower/silvereye_hsr_lowpower.patch spare/silvereye_hsr_spare.patch, status 1"

# A depth write gate whose test enable is inverted stays open in functional mode: the locked bench
# still passes, and the macro models' gated-clock check of the extra bench must fail
[[fault]]
name = "spare_macro_clock_gate_open"
build = "patch -p1 --batch -d build/silvereye_hsr_spare/rtl < tests/macro_clocks/depth_write_gate_test_enable.patch"
command = "make spare-macro-clock-check"
says = "wclk rose with wen_in low"
needs = ["build/silvereye_hsr_spare/rtl/*"]

# A D3 register gate whose test enable is inverted at the cell (sign-off mutant 10) stays open in functional
# mode and changes only the power: the locked bench still passes, and the extra bench's clock-gate
# check must fail
[[fault]]
name = "spare_register_clock_gate_open"
build = "patch -p1 --batch -d build/silvereye_hsr_spare/rtl < tests/clock_gates/d3_gate_test_enable.patch"
command = "make spare-register-clock-check"
says = "gated clock rose with enable and scan_en low"
needs = ["build/silvereye_hsr_spare/rtl/*"]
