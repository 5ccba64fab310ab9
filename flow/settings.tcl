# DESIGN AND PATHS
set design silvereye_hsr
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_files {func sdc/silvereye_hsr.func.sdc shift sdc/silvereye_hsr.shift.sdc}

# CELL LIBRARIES
set cell_vts {L R SL}
set macro_masters {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64}
set corner_names {ss ff}
set corner_tags {ss SS ff FF}

# Every flop needs a scan twin, so Q-output, set/reset flops and latches stay out, as do the platform's x1p and xp cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# SYNTHESIS
set slvt_limit_pct 35.0
set synth_effort medium

# FLOORPLAN
set target_utilization 0.52
set die_aspect 1.5                  ;# width over height

# The outline joined the targets at the RTL freeze, where the first netlist at 52% gave this die, and
# every level that keeps it reads it here, so later RTL changes leave the die, pins and macros in place
set fixed_die {184.302 122.85}
set core_margin 1.08                ;# four rows, twenty sites
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# SCAN
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains 7
set fabric_chain 7
set chain_balance_pct 10.0
set scan_band 5.0                    ;# um, height of the serpentine bands
set sync_first_stage_pattern *first_stage*

# MACROS
# Channels follow from the pins on the facing edge: each pin takes one vertical track, and half of the
# M3, M5 and M7 tracks are left to the pins after power straps and the slices' own wiring.
set vertical_tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set channel_track_share 0.5
set macro_halo 1.08
set depth_region_share [expr {1.0 / 3}]
set tag_column_share 0.40
set table_column_share 0.68
set tag_span {0.25 0.6}              ;# shares of the core width that the floorplan check allows
set table_span {0.5 0.85}
set east_register_zone 20.0
set depth_pattern u_depth.*
set tag_pattern u_tagbuf.*
set table_pattern u_prim.*
set fifo_pattern u_wave_out.*
set wave_output_pattern u_wave_out.*

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_window 10.0           ;# um either side of the edge middle

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
# Straps are sized for the block's share of the static drop, 1% of the supply, with each macro drawing
# up to 12 mA. A macro's current climbs its dense M5 straps to M6 straps at most 2.7 um away, and wide
# M6 and M7 straps and M8 straps every 5.4 um carry it to the M9 pins. The sparse grid of the first
# layouts dropped 12% at the macros.
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.7}
set strap_m6 {width 0.576 spacing 0.096 pitch 5.4 offset 2.7}
set strap_m7 {width 0.544 spacing 0.5 pitch 5.4 offset 2.7}
set strap_m8 {width 1.6 spacing 1.0 pitch 5.4 offset 2.7}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 5.4}
set macro_strap_m5 {width 0.216 spacing 0.072 pitch 1.25 offset 0.4}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set route_threads 8
set route_setup_floor -10.0         ;# ps, worst setup slack on the global routes
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules rcx_patterns.rules
set eco_setup_target 10             ;# ps, on extracted wires
set eco_hold_target 10              ;# ps, on extracted wires

# PLACEMENT
set place_threads 8
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30               ;# ps
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set macro_clock_advance 20          ;# ps
set port_late_limit 15              ;# ps over the port registers' mean, leaving room for routing
set port_gate_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}  ;# a late port clock gate's own buffer
set setup_margin 20                 ;# ps
# Flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone, so the
# block keeps that much over the 8 ps uncertainty
set hold_margin 10                  ;# ps
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# LEVELS
# A level built beside the released ones, such as a speed grade, names files of its own settings
# in LEVEL_SETTINGS, read in order after these so that they can replace any of them
if {[info exists ::env(LEVEL_SETTINGS)]} {
  foreach level_settings $::env(LEVEL_SETTINGS) {
    source $level_settings
  }
}
