# SPARE CELLS AND THE REVISION GROUP
# Sourced by the first placement stage of a level that sets spare_pitch, once the cells have their
# first places. It adds spare modules on a regular grid over the standard-cell rows, so that a later
# revision can be made in metal alone, and puts the revision field's tie cells side by side in one
# group near the register read logic.
#
# A module holds one cell of each kind in spare_kinds, in two rows, and a tie-low cell that drives
# every input of the module's gates and the D pins of its flops; the gates' outputs stay open. Gates
# and ties are kept from every later repair. The flops are on clk and scan_en, and are left free
# for the tree builder and for the chain stitcher, which take them as they take any other flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} { expr {int(round($value * [[ord::get_db_block] getDefUnits]))} }

# FREE ROW SPACE
# A module may stand on rows away from the macros' halos and from the fixed cells (taps, end caps)
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macro_boxes {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [um $spare_macro_clearance]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# The rows at each y, which macros may split, with their x ranges
set row_at {}
foreach row $rows {
  set box [$row getBBox]
  dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_segment {x width y} {
  global row_at
  if {![dict exists $row_at $y]} { return "" }
  foreach segment [dict get $row_at $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x + $width <= $x1} { return $segment }
  }
  return ""
}

# MODULE CELLS
set masters {}
set module_width 0
foreach kind $spare_kinds {
  set master [$db findMaster $kind]
  if {$master eq "NULL"} { error "spare kind $kind is not in the libraries" }
  lappend masters $master
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "spare tie $spare_tie is not in the libraries" }

# The kinds are dealt into spare_module_rows rows of about equal width, widest first, and the
# tie-low cell ends the first row
proc deal_rows {masters tie_master count} {
  set rows [lrepeat $count {}]
  set widths [lrepeat $count 0]
  foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
    set narrowest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $narrowest [concat [lindex $rows $narrowest] [list $master]]
    lset widths $narrowest [expr {[lindex $widths $narrowest] + [$master getWidth]}]
  }
  lset rows 0 [concat [lindex $rows 0] [list $tie_master]]
  return $rows
}
set module_rows [deal_rows $masters $tie_master $spare_module_rows]
set module_width 0
foreach row_masters $module_rows {
  set width 0
  foreach master $row_masters { incr width [$master getWidth] }
  set module_width [expr {max($module_width, $width)}]
}
set module_height [expr {$spare_module_rows * $row_height}]

# A module's place: the lower-left corner on a row, snapped to the site grid, where both of its rows
# are free. The search walks outward along the row and then to the rows above and below.
proc module_fits {x y} {
  global row_at row_height module_width macro_boxes fixed_boxes
  global spare_module_rows
  for {set level 0} {$level < $spare_module_rows} {incr level} {
    set row_y [expr {$y + $level * $row_height}]
    if {[row_segment $x $module_width $row_y] eq ""} { return 0 }
    set box [list $x $row_y [expr {$x + $module_width}] [expr {$row_y + $row_height}]]
    if {[overlaps $box $macro_boxes] || [overlaps $box $fixed_boxes]} { return 0 }
  }
  return 1
}

set row_ys [lsort -integer [dict keys $row_at]]
set row_y0 [lindex $row_ys 0]
proc snap_module {x y} {
  global row_ys row_y0 row_height site_width row_at
  set base_x [lindex [dict get $row_at $row_y0] 0 0]
  set row [expr {int(round(double($y - $row_y0) / $row_height))}]
  set x [expr {$base_x + int(round(double($x - $base_x) / $site_width)) * $site_width}]
  # Search for up to 20 um either way, nearest first
  set reach [expr {int(20.0 * [[ord::get_db_block] getDefUnits] / $site_width)}]
  set best ""
  foreach drow {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set y_try [expr {$row_y0 + ($row + $drow) * $row_height}]
    for {set step 0} {$step <= $reach} {incr step} {
      foreach sign {1 -1} {
        set x_try [expr {$x + $sign * $step * $site_width}]
        if {[module_fits $x_try $y_try]} {
          set cost [expr {hypot($x_try - $x, $y_try - $y)}]
          if {$best eq "" || $cost < [lindex $best 2]} { set best [list $x_try $y_try $cost] }
          break
        }
      }
      if {$best ne "" && $step * $site_width > [lindex $best 2]} break
    }
  }
  if {$best eq ""} { return "" }
  return [lrange $best 0 1]
}

# GRID
# Points on a square grid of spare_pitch over the core. A point on a macro is dropped, and any other
# takes the nearest free place on the rows.
set core [$block getCoreArea]
set pitch [um $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set modules {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$x_start + $i * $pitch - $module_width / 2}]
    set y [expr {$y_start + $j * $pitch - $row_height}]
    if {[overlaps [list $x $y [expr {$x + $module_width}] [expr {$y + $module_height}]] $macro_boxes]} continue
    set place [snap_module $x $y]
    if {$place eq ""} continue
    lappend modules [list [format "spare_%d_%d" $j $i] {*}$place]
  }
}

# COVER
# Grid points that fell on a macro leave gaps beside it. While some cell is farther than spare_cover
# from every module, a module is added at the free place nearest to the farthest such cell. The
# margin under the 20 um reach allows for the cells that later placement steps move.
proc module_distance {x y box} {
  lassign $box x0 y0 x1 y1
  expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}
}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set module_boxes [lmap module $modules {
  lassign $module name x y
  list $x $y [expr {$x + $module_width}] [expr {$y + $module_height}]
}]
set nearest [lmap cell $cells {
  lassign $cell x y
  set best Inf
  foreach box $module_boxes { set best [expr {min($best, [module_distance $x $y $box])}] }
  set best
}]
set cover [um $spare_cover]
set added 0
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} { set worst $distance; set worst_index $index }
    incr index
  }
  if {$worst <= $cover} break
  lassign [lindex $cells $worst_index] x y
  set place [snap_module [expr {$x - $module_width / 2}] [expr {$y - $row_height}]]
  if {$place eq ""} { error "no free place for a module near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um" }
  lassign $place x y
  set box [list $x $y [expr {$x + $module_width}] [expr {$y + $module_height}]]
  lappend modules [list [format "spare_x%d" [incr added]] $x $y]
  set nearest [lmap cell $cells distance $nearest {
    expr {min($distance, [module_distance [lindex $cell 0] [lindex $cell 1] $box])}
  }]
  if {$added > 40} { error "the cover needs more than 40 added modules" }
}

proc create_module {name x y} {
  global block module_rows row_height row_at tie_master
  set tie_inst [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie_inst findITerm L] connect $tie_net
  set cells {}
  set level 0
  foreach masters $module_rows {
    set row_y [expr {$y + $level * $row_height}]
    set orient [lindex [row_segment $x 0 $row_y] 2]
    set cell_x $x
    foreach master $masters {
      if {$master eq $tie_master} {
        set inst $tie_inst
      } else {
        set kind [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
        set inst_name ${name}_[string tolower $kind]
        set suffix 0
        while {[$block findInst $inst_name] ne "NULL"} { set inst_name ${name}_[string tolower $kind]_[incr suffix] }
        set inst [odb::dbInst_create $block $master $inst_name]
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend cells $inst
    }
    incr level
  }
  foreach inst $cells {
    if {$inst eq $tie_inst} continue
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$flop} {
        switch -- $pin {
          CLK { $iterm connect [$block findNet clk] }
          SE { $iterm connect [$block findNet scan_en] }
          D { $iterm connect $tie_net }
          default {}
        }
      } else {
        $iterm connect $tie_net
      }
    }
    # Gates are kept from every repair; a flop stays free, as the tree builder cannot hang a kept one
    if {!$flop} { $inst setDoNotTouch 1 }
  }
  $tie_inst setDoNotTouch 1
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

# Modules whose places are taken by an earlier module of the grid are dropped
set placed {}
set count 0
foreach module $modules {
  lassign $module name x y
  set box [list $x $y [expr {$x + $module_width}] [expr {$y + $module_height}]]
  if {[overlaps $box $fixed_boxes]} continue
  incr count [create_module $name $x $y]
  lappend fixed_boxes $box
  lappend placed $name
}
puts [format "SPARES %d modules of %d cells, %.2f by %.2f um, on a %.1f um grid with %d added: %d cells" \
  [llength $placed] [expr {[llength $spare_kinds] + 1}] [expr {double($module_width) / $dbu}] \
  [expr {double($module_height) / $dbu}] $spare_pitch $added $count]

# REVISION GROUP
# The tie cells of the revision field stand side by side, a bit's pair together, on two rows at the
# mean place of the cells that read them
set ties {}
foreach inst [$block getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]]} { lappend ties $inst }
}
if {[llength $ties] != 16} { error "[llength $ties] revision tie cells, not 16" }
set tie_of {}
foreach inst $ties { dict set tie_of [$inst getName] $inst }
set ties [lmap name [lsort -dictionary [dict keys $tie_of]] { dict get $tie_of $name }]
set sum_x 0
set sum_y 0
set readers 0
foreach inst $ties {
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr readers
  }
}
if {!$readers} { error "no cell reads the revision field" }
set group_width 0
foreach inst [lrange $ties 0 7] { incr group_width [[$inst getMaster] getWidth] }
set module_width $group_width
set place [snap_module [expr {$sum_x / $readers - $group_width / 2}] [expr {$sum_y / $readers - $row_height}]]
if {$place eq ""} { error "no free place for the revision group" }
lassign $place group_x group_y
foreach part [list [lrange $ties 0 7] [lrange $ties 8 15]] level {0 1} {
  set row_y [expr {$group_y + $level * $row_height}]
  set cell_x $group_x
  foreach inst $part {
    $inst setOrient [lindex [row_segment $group_x 0 $row_y] 2]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr cell_x [[$inst getMaster] getWidth]
  }
}
puts [format "REVISION group of %d tie cells at (%.2f, %.2f) um, %d readers" [llength $ties] \
  [expr {double($group_x) / $dbu}] [expr {double($group_y) / $dbu}] $readers]

global_connect
