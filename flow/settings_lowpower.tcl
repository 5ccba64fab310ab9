# THE LOW-POWER LEVEL
# Read after settings.tcl when the level silvereye_hsr_lowpower is built. It keeps the released
# outline, pins, supply pins and macro places, with the macro clock gates of its RTL patch, and is
# built on the updated kit from synthesis on: PLATFORM_DIR is then the kit update's run-time copy,
# with the raised wire capacitance and the list of banned cells.

# OUTLINE
set fixed_die {184.302 122.85}

# CELL CHOICE
# No banned cell is ever used, in synthesis or in any repair
set banned_file [open $platform_dir/banned_cells.txt]
set banned_cells [split [string trim [read $banned_file]] \n]
close $banned_file
set dont_use_cells [concat $dont_use_cells $banned_cells]

# The kit's hold buffers are all banned, so hold repair uses the buffers that it allows
set hold_buffers {}

# The timing model does not follow the full adder's arc from its CON output to its SN output. Where
# such an adder lay on the path from desc_valid, the model's setup at that port came out 15 ps under
# the block's own timing, so the level maps its adders without FAx1.
lappend dont_use_cells FAx1_ASAP7_75t_*

# SYNTHESIS
# At medium effort the netlist started at 53.2% of the released core, over the 52% target's one-point
# band; high effort maps 0.8% less area and starts at about 52.8%
set synth_effort high

# CLOCK TREE BUFFERS AT THE GRID
set strap_buffers {BUFx16f_ASAP7_75t_* BUFx24_ASAP7_75t_*}
set strap_buffer_reach 2.7          ;# um from an M5 strap, a quarter of the strap pitch
# The macro gates' front buffers hang beside a branch driver, which the rule may then move to its strap.
# Left where they stood, several side by side about 5 um from the nearest strap, they drew 1.09% static
# drop on VSS at clkbuf_macro_gate_17 (83.8, 109.6) um on this level and 1.0001% at
# clkbuf_macro_gate_6 (30.1, 58.3) um on the spare-cell base, over the 1% goal, so they follow the rule
set strap_buffer_names {clkbuf_macro_gate_*}

# PINS
# Each pin is copied, layer and shape, from the frozen level's pin stage
set pin_source_def build/silvereye_hsr/2_4_pins.def

# CLOCK TREE
# Each macro clock gate hangs behind a buffer of one of these drives, whichever brings the macro's
# clock nearest to its target arrival. The buffer drives the long wire to the gate's clock pin, which
# must keep a clock pin's slew, so BUFx2 is left out.
set macro_gate_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Setup repair at the clock tree stage removed the buffer behind rst_n once, so the input port buffers
# are held from there on
set keep_port_buffers 1

# HOLD REPAIR
# Slews stay at least 20% under their limits after each hold repair, where the released levels kept no
# margin (a hold buffer of the compact derivative ended at 313 of 320 ps)
set hold_slew_margin 20

# ROUTING
# The routed layout's repair reads the constraints again once the parasitics are in, so that the port
# budgets count from the reference register that the extracted clock arrivals give
set constraints_after_parasitics 1
