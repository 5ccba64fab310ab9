source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_grt
set reports $build_dir/reports
file mkdir $reports
set_thread_count $route_threads

# GLOBAL ROUTES
# They are rebuilt here from the saved placement, which gives the same routes as the last stage. Global
# routing stops on overflow, and detailed routing starts only with setup within reach on these routes.
global_route
estimate_parasitics -global_routing
set setup [worst_slack -max]
if {$setup < $route_setup_floor} {
  error [format "setup slack %.1f ps on the global routes is below %.1f ps; detailed routing would not close it" $setup $route_setup_floor]
}

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1

# ANTENNAS
if {[check_antennas -report_file $reports/5_2_route_antenna.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/5_2_route_drc.rpt
}

save_stage 5_2_route
