source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc signal_pins {inst} {
  llength [lsearch -all -exact [lmap term [[$inst getMaster] getMTerms] { $term getSigType }] SIGNAL]
}

# A channel holds one vertical track for each pin of the edge that faces it, on the share of tracks left to them
proc channel_width {pins} {
  global vertical_tracks_per_um channel_track_share site_width
  set width [expr {$pins / ($vertical_tracks_per_um * $channel_track_share)}]
  expr {ceil($width / $site_width) * $site_width}
}

# Each macro is put exactly where its M4 pins sit on M4 tracks and its edges on the site grid, rounding
# towards the inside of the core so that a macro at an edge stays within it
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_offset m4_count m4_pitch
set m4_offset [ord::dbu_to_microns $m4_offset]
set m4_pitch [ord::dbu_to_microns $m4_pitch]
proc put {inst x y orientation} {
  global core_llx core_lly core_urx core_ury site_width m4_pitch m4_offset
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set pin [lindex [lsearch -all -inline -exact -index 1 [lmap term [$master getMTerms] { list $term [$term getSigType] }] SIGNAL] 0 0]
  set box [[lindex [$pin getMPins] 0] getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$orientation in {MX R180}} { set pin_y [expr {$height - $pin_y}] }

  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
  set track [expr {($y + $pin_y - $m4_offset) / $m4_pitch}]
  set track [expr {$y + $height > ($core_lly + $core_ury) / 2 ? floor($track + 1e-6) : ceil($track - 1e-6)}]
  set y [expr {$track * $m4_pitch + $m4_offset - $pin_y}]
  if {$x < $core_llx - 1e-6 || $x + $width > $core_urx + 1e-6 || $y < $core_lly - 1e-6 || $y + $height > $core_ury + 1e-6} {
    error "[$inst getName] does not fit in the core at ($x, $y)"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc expect_count {list count what} {
  if {[llength $list] != $count} {
    error "found [llength $list] $what macros, expected $count"
  }
}

# FIFO COLUMN
# One column in the east with pins facing east, leaving the east register zone for the output stage
set fifo [macros_of fakeregfile_32x46 $fifo_pattern]
expect_count $fifo 4 "wave FIFO"
lassign [size_of [lindex $fifo 0]] fifo_width fifo_height
set fifo_x [expr {$core_urx - $east_register_zone - $fifo_width}]

# DEPTH MACROS
# Two rows of four along the north and south edges of the western third, all pin edges facing east into
# the channel that holds their own slice; the south row is the north row mirrored.
set depth [macros_of fakeregfile_64x64 $depth_pattern]
expect_count $depth 8 depth
lassign [size_of [lindex $depth 0]] depth_width depth_height
set depth_channel [channel_width [signal_pins [lindex $depth 0]]]
set depth_pitch [expr {$depth_width + $depth_channel}]
if {4 * $depth_pitch > $depth_region_share * $core_width} {
  error "four depth macros and channels ([expr {4 * $depth_pitch}] um) do not fit the western third"
}
foreach inst [lrange $depth 0 3] column {0 1 2 3} {
  put $inst [expr {$core_llx + $column * $depth_pitch}] [expr {$core_ury - $depth_height}] MY
}
foreach inst [lrange $depth 4 7] column {0 1 2 3} {
  put $inst [expr {$core_llx + $column * $depth_pitch}] $core_lly R180
}

# TAG MACROS
set tags [macros_of fakeregfile_64x64 $tag_pattern]
expect_count $tags 4 tag
lassign [size_of [lindex $tags 0]] tag_width tag_height
if {[info exists macro_arrangement] && $macro_arrangement eq "tag_rows"} {
  # Two more columns of each depth row, as the depth macros are placed and for the same reason: the
  # writes come from the slices beside them, and the reads leave east through the channels
  set tag_channel [channel_width [signal_pins [lindex $tags 0]]]
  set tag_pitch [expr {$tag_width + $tag_channel}]
  set tag_x [expr {$core_llx + 4 * $depth_pitch}]
  foreach inst $tags column {0 1 0 1} row {north north south south} {
    if {$row eq "north"} {
      put $inst [expr {$tag_x + $column * $tag_pitch}] [expr {$core_ury - $tag_height}] MY
    } else {
      put $inst [expr {$tag_x + $column * $tag_pitch}] $core_lly R180
    }
  }
  set rows_end [expr {$tag_x + 2 * $tag_pitch}]
  set tag_gap $tag_channel
} else {
  # One column in the middle, pins facing east to the matcher; the spare height is shared out between
  # them so that the tag writes from the depth unit can pass on the lower layers.
  set tag_gap [expr {($core_height - 4 * $tag_height) / 3}]
  if {$tag_gap < 2 * $macro_halo} {
    error "the tag column needs [expr {4 * $tag_height + 6 * $macro_halo}] um of core height"
  }
  set tag_x [expr {$core_llx + $tag_column_share * $core_width}]
  foreach inst $tags row {0 1 2 3} {
    put $inst $tag_x [expr {$core_lly + $row * ($tag_height + $tag_gap)}] MY
  }
}

# PRIMITIVE TABLES
# Unturned, at the north and south edges of the wave builder's region, with their pin edges facing west
# into it. Where the tables stand a set gap west of the FIFO column, the gap is checked against the
# rows' east end as well.
set tables [macros_of fakeram_256x64 $table_pattern]
expect_count $tables 2 "primitive table"
lassign [size_of [lindex $tables 0]] table_width table_height
if {[info exists table_fifo_gap]} {
  set table_x [expr {$fifo_x - $table_fifo_gap - $table_width}]
  if {[info exists rows_end] && $table_x - $rows_end < $table_fifo_gap} {
    error [format "the tables stand %.2f um east of the macro rows, less than %.2f" [expr {$table_x - $rows_end}] $table_fifo_gap]
  }
} else {
  set table_x [expr {$core_llx + $table_column_share * $core_width}]
}
put [lindex $tables 0] $table_x [expr {$core_ury - $table_height}] R0
put [lindex $tables 1] $table_x $core_lly MX

# WAVE FIFO
# The gaps above, between and below the column are equal, for the wave words that pass it on their way in
set fifo_gap [expr {($core_height - 4 * $fifo_height) / 5}]
foreach inst $fifo row {0 1 2 3} {
  put $inst $fifo_x [expr {$core_lly + $fifo_gap + $row * ($fifo_height + $fifo_gap)}] MY
}

# OUTPUT STAGE
# The wave output registers, credit counter and FIFO pointers are held to the zone between the FIFO
# pin edges and the east pins, so the 350 ps left inside the block for the shader port is not spent on wire.
set region [odb::dbRegion_create $block wave_output]
odb::dbBox_create $region [ord::microns_to_dbu [expr {$fifo_x + $fifo_width + $macro_halo}]] [ord::microns_to_dbu $core_lly] \
  [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $core_ury]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region wave_output]
set members 0
foreach inst [$block getInsts] {
  if {[string match $wave_output_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} { error "no instance matches $wave_output_pattern" }

puts [format "MACROS depth channel %.3f um, tag gap %.3f um, fifo gap %.3f um, %d output stage cells" $depth_channel $tag_gap $fifo_gap $members]

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_3_macros
