source [file join [file dirname [info script]] setup.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
set final_dir $build_dir/final
set reports $build_dir/reports
file mkdir $reports

read_db $final_dir/final.odb
read_timing_views
read_spef $final_dir/final.spef
read_constraints $mode

# TIMING
set prefix $reports/final_${mode}
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > ${prefix}_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
report_clock_skew -digits 1 > ${prefix}_skew.rpt

set summary [open ${prefix}_summary.rpt w]
foreach scene {ss ff} {
  puts $summary "setup_wns_$scene [worst_slack -max -scene $scene]"
  puts $summary "setup_tns_$scene [total_negative_slack -max -scene $scene]"
  puts $summary "hold_wns_$scene [worst_slack -min -scene $scene]"
  puts $summary "hold_tns_$scene [total_negative_slack -min -scene $scene]"
}

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set hold_cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match HB* $name]} { incr hold_cells }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "instances [llength [$block getInsts]]"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "hold_buffers $hold_cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
