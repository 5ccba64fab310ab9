# THE COMPACT DERIVATIVE
# Read after settings.tcl when the level silvereye_hsr_compact is built. It keeps the released RTL,
# clocks and constraints in a die 12% smaller, and is built on the updated kit from synthesis on:
# PLATFORM_DIR is then the kit update's run-time copy, with the raised wire capacitance and the list
# of banned cells.

# OUTLINE
# A 3:2 die on the site and row grids whose width is 24 nm modulo the M5 pitch, so that a top can
# mirror the block (MY) and keep the north and south pins on its M5 tracks
set fixed_die {173.016 115.29}
set target_utilization 0.60
set mirrored_pin_layers {M5}

# CELL CHOICE
# No banned cell is ever used, in synthesis or in any repair
set banned_file [open $platform_dir/banned_cells.txt]
set banned_cells [split [string trim [read $banned_file]] \n]
close $banned_file
set dont_use_cells [concat $dont_use_cells $banned_cells]

# The kit's hold buffers are all banned, so hold repair uses the buffers that it allows
set hold_buffers {}

# The timing model does not follow the full adder's arc from its CON output to its SN output. With
# such an adder on the path from desc_valid, the model's setup at that port came out 14.5 ps under the
# block's own timing, as on the low-power level, so the derivative maps its adders without FAx1 too.
lappend dont_use_cells FAx1_ASAP7_75t_*

# MACROS
# The tag buffers continue the depth rows, two at the north edge and two at the south, facing east
# like the depth macros. The tables stand a fixed gap west of the FIFO column, and the wave builder
# takes the column between them and the rows' east end as well as the band between the rows.
set macro_arrangement tag_rows
set table_fifo_gap 14.0             ;# um, row segments that short or longer get their own taps
set depth_region_share 0.35
set tag_span {0.30 0.55}
set table_span {0.60 0.80}

# PINS
# North and south pins keep to M5, whose tracks the outline keeps on the top's at MY
set pin_layers_vertical {M5}

# POWER GRID
# The M9 straps, which are the supply pins, alternate VDD and VSS every 5.4 um and stand symmetric
# about the die's centre line, so that at MY each lands on the top's mesh position of its own net
set mirrored_supply_pins 1

# The same power in 88% of the released core raises the cells' current per unit area by about 14%,
# so an M5 strap goes under every M6 strap, as in the grade, and no rail is more than 2.7 um from its
# feed up to M6
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
