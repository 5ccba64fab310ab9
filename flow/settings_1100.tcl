# THE 1.1 GHZ SPEED GRADE
# Read after settings.tcl when the level silvereye_hsr_1100 is built. The grade keeps the released
# outline, pins and macros, and is built on the updated kit from synthesis on: PLATFORM_DIR is then
# the kit update's run-time copy, with the raised wire capacitance and the list of banned cells.

set sdc_files {func sdc/silvereye_hsr_1100.func.sdc shift sdc/silvereye_hsr.shift.sdc}

# OUTLINE
# The released die; rows and sites follow from it with the same core margin, and the macros and pins
# are placed on it by the same scripts
set fixed_die {184.302 122.85}

# CELL CHOICE
# No banned cell is ever used, in synthesis or in any repair
set banned_file [open $platform_dir/banned_cells.txt]
set banned_cells [split [string trim [read $banned_file]] \n]
close $banned_file
set dont_use_cells [concat $dont_use_cells $banned_cells]

# The kit's hold buffers are all banned, so hold repair uses the buffers that it allows
set hold_buffers {}

# PINS
# Each pin is copied, layer and shape, from the frozen level's pin stage
set pin_source_def build/silvereye_hsr/2_4_pins.def

# SYNTHESIS
# The grade's clock is missed by synthesis's own estimate at medium effort, so it builds at high
set synth_effort high

# CLOCK TREE
# scan_en reaches every flop, so the sign-off's port-register bound, 45.4 ps from the mean at 5% of
# the grade's period, covers the whole clk tree at every corner. The tree is built of SLVT buffers and
# the clock gates are made SLVT too: the mean insertion at SS falls from about 250 to 212 ps, which
# shrinks the OCV between branches and gives the scan_en paths into the fabric domain, whose budget
# counts from the mean arrival, about 40 ps more.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_master ICGx2_ASAP7_75t_SL

# POWER GRID
# At 1.1 GHz the first layout of the grade dropped 1.22% on VDD, against the block's 1% share, at
# the rails beside the macros' clock buffers, where the sparse M5 straps of the released grid, every
# 10.8 um, are the rails' nearest feed. The grade puts an M5 strap every 5.4 um, under every M6
# strap; the M9 straps, which are the supply pins, stay as they are.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
