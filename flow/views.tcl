source [file join [file dirname [info script]] setup.tcl]
set view_threads 4
set_thread_count $view_threads
set ::clock_tree_built 1
set view $::env(VIEW)
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir

# ABSTRACT AND COPIES
# Every layer in use is closed beyond a band along the edges, where the shapes stay as they are, so
# the top sees the real wiring next to its pins and only the supply straps on M9
set abstract_edge_band 2.0          ;# um
if {$view eq "abstract"} {
  read_db $final_dir/final.odb

  # The band's shapes are written without growth. Grown, they merged into obstructions wider than
  # the pins, and the router then held the top's wires at wide-metal spacing from every pin.
  write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_band $views_dir/$design.lef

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

write_timing_model -corner $view -library_name ${design}_$view $views_dir/${design}_$view.lib
