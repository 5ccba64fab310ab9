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

# A level that keeps another level's pins takes each pin's layer and shape from that level's pin
# stage, as pin_source_def names it, and places none itself
if {[info exists pin_source_def]} {
  set source_file [open $pin_source_def]
  set text [read $source_file]
  close $source_file
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_text]} { error "no pins in $pin_source_def" }
  set pattern {^\s*- (\S+) \+ NET .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N$}
  set copied 0
  foreach entry [split [string trim $pin_text] ";"] {
    set entry [string trim [string map {\n " "} $entry]]
    if {$entry eq ""} continue
    if {![regexp $pattern $entry -> name layer_name x1 y1 x2 y2 x y]} { error "unread pin in $pin_source_def: $entry" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $pin_source_def is not a port here" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$copied != $ports} { error "$copied pins copied from $pin_source_def for $ports ports" }
  puts "PINS $copied pins copied from $pin_source_def"
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

save_stage 2_4_pins
