source [file join [file dirname [info script]] setup.tcl]
set view_threads 4
set_thread_count $view_threads
set ::clock_tree_built 1
set view $::env(VIEW)
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir

# ABSTRACT AND COPIES
# Every layer in use is closed over the whole block, and the routing layers keep a window at each pin:
# the pin grown by the layer's spacing. The top then reaches a signal pin only along its own track from
# outside the edge, and its metal inside the block stays on the pin.
if {$view eq "abstract"} {
  read_db $final_dir/final.odb
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_side [expr {max([$die dx], [$die dy])}]
  set occupied_file $build_dir/$design.occupied.lef
  write_abstract_lef -bloat_occupied_layers $occupied_file

  # Windows
  # A supply strap is wide and runs the height of the block, so its window keeps the spacing of a wide
  # shape and runs on to both ends of the block, where the strap stops short of the edge. The top's mesh
  # can then come onto the strap on M9 from outside.
  set windows [dict create]
  set signal_layers [dict create]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        if {$supply && [$layer hasV55SpacingRules]} {
          set spacing [$layer findV55Spacing $die_side $die_side]
        }
        set x0 [expr {max([$box xMin] - $spacing, [$die xMin])}]
        set y0 [expr {max([$box yMin] - $spacing, [$die yMin])}]
        set x1 [expr {min([$box xMax] + $spacing, [$die xMax])}]
        set y1 [expr {min([$box yMax] + $spacing, [$die yMax])}]
        if {$supply && [$box getDY] > [$box getDX]} {
          set y0 [$die yMin]
          set y1 [$die yMax]
        } elseif {$supply} {
          set x0 [$die xMin]
          set x1 [$die xMax]
        } elseif {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]
            && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
          error "pin [$bterm getName] does not reach the block edge, and the cover would close it in"
        } else {
          dict set signal_layers [$layer getName] [$layer getWidth]
        }
        dict lappend windows [$layer getName] [odb::newSetFromRect $x0 $y0 $x1 $y1]
      }
    }
  }

  # Cover
  # On a layer with signal pins the cover is given the layer's minimum width as its rule width.
  # The router would otherwise ask the spacing of a wide shape, 72 nm on M4 to M7, from the edges of
  # each window. The block's own metal within that distance of its edge is the pins and the wiring
  # on their tracks, all of minimum width.
  set dbu [$block getDbUnitsPerMicron]
  set occupied [open $occupied_file]
  set lines [split [string trimright [read $occupied] \n] \n]
  close $occupied
  set abstract [open $views_dir/$design.lef w]
  set in_obstruction 0
  set covered 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer_name]} {
      set covered [expr {[[$tech findLayer $layer_name] getType] eq "ROUTING"}]
      if {$covered && [dict exists $signal_layers $layer_name]} {
        set rule_width [expr {[dict get $signal_layers $layer_name] / double($dbu)}]
        puts $abstract "${indent}LAYER $layer_name DESIGNRULEWIDTH $rule_width ;"
      } else {
        puts $abstract $line
      }
      if {$covered} {
        set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        if {[dict exists $windows $layer_name]} {
          set cover [odb::subtractSet $cover [odb::orSets [dict get $windows $layer_name]]]
        }
        foreach rect [odb::getRectangles $cover] {
          set corners {}
          foreach corner [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
            lappend corners [expr {$corner / double($dbu)}]
          }
          puts $abstract "     RECT  [join $corners] ;"
        }
      }
      continue
    } elseif {$in_obstruction && $covered} {
      continue
    }
    puts $abstract $line
  }
  close $abstract
  file delete $occupied_file

  foreach suffix {gds v spef odb def} {
    file copy -force $final_dir/final.$suffix $views_dir/$design.$suffix
  }
  exit
}

# PLAIN CONSTRAINTS
# The sources find the port budgets' reference register with a procedure of the sign-off installation,
# which the top does not have. Each mode is written out resolved on the routed block, all three corners
# loaded, so the reference register is the one nearest the mean clock arrival at every corner.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  dict set corner_tags tt TT
  set corner_names {ss tt ff}
  read_db $final_dir/final.odb
  read_timing_views
  foreach corner $corner_names {
    read_spef -corner $corner $final_dir/final.spef
  }
  read_sdc [dict get $sdc_files $mode]
  write_sdc -no_timestamp $views_dir/$design.$mode.sdc
  exit
}

# CONSTRAINTS WITHOUT THE INPUT DRIVER
# The timing model would count the driving cell into every input arc, and the top counts its own
# drivers, so the model reads a run-time copy of the constraints with the set_driving_cell lines left out
set view_sdc_dir $build_dir/views_sdc/$view
file mkdir $view_sdc_dir
foreach sdc [glob sdc/*.sdc] {
  set source_file [open $sdc]
  set lines [split [read $source_file] \n]
  close $source_file
  set copy [open $view_sdc_dir/[file tail $sdc] w]
  puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $copy
}

# TIMING MODEL
# One corner a session, or the fast model takes the slow corner's clock-to-output. The model's checks
# carry the constraints' derates but its delay arcs do not, so the top must derate the block as its own cells.
dict set corner_tags tt TT
set corner_names [list $view]
read_db $final_dir/final.odb
read_timing_views
read_spef $final_dir/final.spef
read_sdc $view_sdc_dir/[file tail [dict get $sdc_files func]]

# The model stands for the block in the top's timer, which takes the inputs of a gate one at a time as
# the sign-off does; the layout tool's own setting that makes its timer read so is in the hook
source $::env(TIMER_HOOK)
write_timing_model -corner $view -library_name ${design}_$view $views_dir/${design}_$view.lib
