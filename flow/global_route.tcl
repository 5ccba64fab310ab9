source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_1_cts
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# TIMING ON THE ROUTES
# Repairs run inside an incremental session, so only the nets that they touch are routed again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing unless that changes
if {[check_antennas -report_file $reports/5_1_grt_antenna.rpt]} {
  repair_antennas -jumper_only
}

save_stage 5_1_grt
