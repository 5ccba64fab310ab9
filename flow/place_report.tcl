source [file join [file dirname [info script]] setup.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
load_stage 3_3_place $mode
set reports $build_dir/reports
file mkdir $reports

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/place_${mode}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/place_${mode}_hold.rpt
report_failing_paths -format tsv -scene ss -max_count 200 -file $reports/place_${mode}_failing.tsv
check_setup -verbose > $reports/place_${mode}_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_${mode}_limits.rpt

# Paths that the budgets name: the depth loop into D3, the shader port, the block inputs and scan_en
set named [dict create \
  depth_loop [list -to [get_pins -hierarchical u_depth.*d3_word*/D]] \
  shader_port [list -through [get_ports {wave_credit wave_valid wave_data*}]] \
  block_inputs [list -from [get_ports {rast_* desc_*}]] \
  scan_enable [list -from [get_ports scan_en]]]
set paths [open $reports/place_${mode}_named.rpt w]
set summary [open $reports/place_${mode}_summary.rpt w]
dict for {name selection} $named {
  set found [find_timing_paths -path_delay max -scenes ss {*}$selection -sort_by_slack -group_path_count 1]
  if {![llength $found]} continue
  puts $summary "setup_wns_$name [get_property [lindex $found 0] slack]"
  puts $paths "== $name"
  close $paths
  report_checks -path_delay max -scenes ss {*}$selection -digits 1 -fields {capacitance fanout} >> $reports/place_${mode}_named.rpt
  set paths [open $reports/place_${mode}_named.rpt a]
}
close $paths
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_delay max -scenes ss -to [get_clocks $clock] -sort_by_slack -group_path_count 1]
  puts $summary "setup_wns_$clock [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]"
}
puts $summary "setup_wns [worst_slack -max -scene ss]"
puts $summary "setup_tns [total_negative_slack -max -scene ss]"
puts $summary "hold_wns_ff [worst_slack -min -scene ff]"
puts $summary "hold_tns_ff [total_negative_slack -min -scene ff]"

# INSTANCES
set kinds {}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} { incr slvt }
  }
  set kind [switch -glob -- $master {
    fake* { list macros }
    TAPCELL* { list taps }
    SDFH* { list scan_flops }
    ICG* { list clock_gates }
    BUF* - INV* { list buffers_inverters }
    TIE* { list ties }
    default { list logic }
  }]
  dict incr kinds $kind
}
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
dict for {kind count} $kinds { puts $summary "  $kind $count" }
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# CONGESTION
if {$mode eq "func"} {
  puts $summary "routable [check_routability -allow_congestion -report_file $reports/place_congestion.rpt]"
  global_route -allow_congestion -verbose
}
close $summary
