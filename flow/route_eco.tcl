source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# A level that sets constraints_after_parasitics reads its constraints only once the first extracted
# parasitics are in, so that the port budgets count from the reference register of the routed clock
# arrivals. The others read them with the database, as the released layouts were built.
set late_constraints [info exists constraints_after_parasitics]
if {$late_constraints} {
  read_db $build_dir/5_2_route.odb
  read_timing_views
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  load_stage 5_2_route
}
set reports $build_dir/reports
file mkdir $reports
set_thread_count $route_threads
set block [ord::get_db_block]

proc extracted_timing {name} {
  global platform_dir extraction_rules build_dir late_constraints
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
  if {$late_constraints && [llength [all_clocks]] == 0} { read_constraints }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $name $setup [total_negative_slack -max] \
    $hold [total_negative_slack -min]]
  list $setup $hold
}

# TIMING ON EXTRACTED WIRES
lassign [extracted_timing 5_2_route] setup hold

# ECO ROUND
# A round runs only where the routed layout misses its targets. Only the cells that repair adds,
# resizes or moves change, and only their nets are routed again.
if {$setup < $eco_setup_target || $hold < $eco_hold_target} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_target
  repair_hold
  detailed_placement
  check_placement

  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  puts "ECO [dict size $touched] nets routed again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_route_eco_drc.rpt -verbose 1

  extracted_timing 5_3_route_eco
}

save_stage 5_3_route_eco
