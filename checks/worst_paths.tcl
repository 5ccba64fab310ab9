source flow/setup.tcl
set_thread_count 4
# Five worst paths of a routed level for its release record: setup at SS overall, setup at SS from
# register to register on clk, and hold at FF, each corner in a session of its own
set corner $::env(PATHS_CORNER)
set corner_names [list $corner]
set ::clock_tree_built 1
read_db $::env(PATHS_DB)
read_timing_views
read_constraints func
read_spef $::env(PATHS_SPEF)

proc list_paths {out title paths} {
  puts $out $title
  if {![llength $paths]} { error "no path for: $title" }
  foreach path $paths {
    puts $out [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set out [open $::env(PATHS_REPORT) w]
puts $out "corner $corner, database $::env(PATHS_DB), parasitics $::env(PATHS_SPEF)"
if {$corner eq "ss"} {
  list_paths $out "worst setup, five in each path group, one path an endpoint" \
    [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set registers [all_registers -clock clk -edge_triggered]
  list_paths $out "worst setup from a clk register to a clk register, one path an endpoint" \
    [find_timing_paths -from [all_registers -clock clk -clock_pins] -to [all_registers -clock clk -data_pins] \
      -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
} else {
  list_paths $out "worst hold, five in each path group, one path an endpoint" \
    [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
}
close $out
