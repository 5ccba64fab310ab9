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
