source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set die_width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$die_width / 2}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  if {![llength $names]} { error "no port matches $args" }
  return $names
}

proc window {centre half} {
  format "%.3f-%.3f" [expr {$centre - $half}] [expr {$centre + $half}]
}

# WEST EDGE
# The rasterizer and descriptor pins stay in the band between the depth macro rows, so that their
# wires reach the input registers without crossing a macro.
set core_middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
set south_top 0
set north_bottom 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $depth_pattern [$inst getName]]} continue
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  if {$top < $core_middle} {
    set south_top [expr {max($south_top, $top)}]
  } else {
    set north_bottom [expr {min($north_bottom, $bottom)}]
  }
}
set band [format "%.3f-%.3f" [expr {$south_top + $macro_halo}] [expr {$north_bottom - $macro_halo}]]
set_io_pin_constraint -pin_names [ports rast_* desc_*] -region left:$band

# EAST EDGE
set_io_pin_constraint -pin_names [ports wave_*] -region right:*

# NORTH EDGE
set_io_pin_constraint -pin_names [ports ahb_*] -region top:[window $middle [expr {$die_width / 6}]]
set_io_pin_constraint -pin_names [ports hclk hresetn] -region top:[window $middle $clock_pin_window]

# SOUTH EDGE
# Each chain's scan_in and scan_out sit together at one of eight evenly spaced places, clear of the
# clock window in the middle; the stitch assigns chains to places by position.
set_io_pin_constraint -pin_names [ports clk rst_n scan_en] -region bottom:[window $middle $clock_pin_window]
set scan_places [expr {$core_chains + 1}]
for {set chain 0} {$chain < $scan_places} {incr chain} {
  set centre [expr {$core_llx + ($core_urx - $core_llx) * ($chain + 0.5) / $scan_places}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] -region bottom:[window $centre 2.0]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage 2_4_pins
