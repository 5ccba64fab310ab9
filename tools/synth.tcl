lassign $argv out_dir top sdc_file
set sources [lrange $argv 3 end]
source flow/settings.tcl
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
# Standard cells first, because the first library fixes the time unit (ps); the macros' views are in ns
set_thread_count 4
foreach vt $cell_vts {
  set tag [string map {L LVT R RVT SL SLVT} $vt]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
set_dont_use $dont_use_cells

# DESIGN
read_rtl -top $top {*}$sources
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# The clock gates are instantiated cells; keep them even where an enable looks constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
# The inner stages guide the equivalence check of the netlist against the RTL
synthesize -effort $synth_effort -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_design_area > $out_dir/synth_area.rpt

# SLVT SHARE
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} continue
  incr total
  if {[string match *_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $total}]
set report [open $out_dir/synth_vt.rpt w]
puts $report [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
close $report
if {$share > $slvt_limit_pct} {
  error [format "SLVT share %.1f%% is over the %.0f%% limit" $share $slvt_limit_pct]
}
