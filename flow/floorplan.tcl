source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_timing_views
read_verilog $build_dir/synth/synth.v
link_design $design
read_constraints

# AREA AFTER THE SCAN SWAP
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> plain vt] && [dict exists $scan_swaps $plain]} {
    set master [$db findMaster [dict get $scan_swaps $plain]_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CORE AND DIE
# Taps come on top of the cells: two end caps per row and one tap every tap distance, counted on a first guess of the core
set tap [$db findMaster $tap_master]
set tap_cell_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]
set guess_height [expr {sqrt(($cell_area + $macro_area) / $target_utilization / $die_aspect)}]
set guess_rows [expr {$guess_height / $row_height}]
set tap_area [expr {$guess_rows * (2 + $die_aspect * $guess_height / $tap_distance) * $tap_cell_area}]
set core_target [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]

# Solve (1.5 h - 2 m)(h - 2 m) = core area for the die height h, then snap the core to whole rows and
# sites. A level whose outline is set gives its die size as fixed_die instead, and the utilization
# printed below is then that of its netlist in that outline.
set m $core_margin
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  set rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
  set sites [expr {int(round(($die_width - 2 * $m) / $site_width))}]
} else {
  set a $die_aspect
  set b [expr {-2 * $m * ($a + 1)}]
  set c [expr {4 * $m * $m - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set rows [expr {int(ceil(($die_height - 2 * $m) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $m}]
  set die_width [expr {$a * $die_height}]
  set sites [expr {int(round(($die_width - 2 * $m) / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $m}]

puts [format "FLOORPLAN cells %.1f um2 (scan flops counted), macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_area]
puts [format "FLOORPLAN core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, aspect %.4f, utilization %.1f%%" \
  $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# A top that mirrors the block (MY) maps x to the die width less x, which keeps a layer's pins on its
# tracks only if the die width is twice the tracks' offset modulo their pitch
if {[info exists mirrored_pin_layers]} {
  foreach layer_name $mirrored_pin_layers {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] offset count pitch
    set width [ord::microns_to_dbu $die_width]
    if {($width - 2 * $offset) % $pitch} {
      error "a die [format %.3f $die_width] um wide puts mirrored $layer_name pins off their tracks"
    }
    puts "FLOORPLAN mirrored $layer_name pins stay on their tracks"
  }
}

save_stage 2_1_floorplan
