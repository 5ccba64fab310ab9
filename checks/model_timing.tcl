source flow/setup.tcl
set_thread_count 4
set corner $::env(MODEL_CORNER)
set corner_names [list $corner]
dict set corner_tags tt TT
set ::clock_tree_built 1
set report_file $::env(MODEL_REPORT)

read_db $::env(MODEL_DB)
read_timing_views
read_spef $::env(MODEL_SPEF)

# The block read as the sign-off's timer reads it, as the model was written
source $::env(TIMER_HOOK)

# CONSTRAINTS OF THE MODEL
# The timing model leaves out the port delays and times each port from the clock edge at its pin. A
# run-time copy of the model's constraints drops them too, and each pass below sets zero delays
# against one clock, so that the crossings' exceptions between the clocks never apply.
set sdc_copy_dir [file join [file dirname $report_file] sdc_$corner]
file mkdir $sdc_copy_dir
set sdc_copies [glob -nocomplain [file join $::env(MODEL_SDC_DIR) *.sdc]]
if {![llength $sdc_copies]} { error "no constraints in $::env(MODEL_SDC_DIR)" }
foreach sdc $sdc_copies {
  set source_file [open $sdc]
  set lines [split [read $source_file] \n]
  close $source_file
  set copy [open $sdc_copy_dir/[file tail $sdc] w]
  puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_(input|output)_delay\s}] \n]
  close $copy
}
read_sdc $sdc_copy_dir/[file tail [dict get $sdc_files func]]

# The model's arcs leave out the clock uncertainty, which the top applies on its own clocks
set_clock_uncertainty 0 [all_clocks]

set output_load 10                  ;# fF, the outputs' limit in the port budgets
set_load $output_load [all_outputs]
set input_slew 0
if {[info exists ::env(MODEL_SLEW)] && $::env(MODEL_SLEW) ne ""} {
  set input_slew $::env(MODEL_SLEW)
  set_input_transition $input_slew [all_inputs]
}

# PORTS
set clocks {clk hclk}
set skipped {clk hclk rst_n hresetn}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $skipped} { lappend inputs $port }
}
set outputs [get_ports -filter "direction == output" *]
if {![llength $inputs] || ![llength $outputs]} { error "no ports found" }

set report [open $report_file w]
puts $report "corner $corner"
puts $report "database $::env(MODEL_DB)"
puts $report "parasitics $::env(MODEL_SPEF)"
puts $report "constraints $::env(MODEL_SDC_DIR)"
puts $report "load $output_load"
puts $report "slew $input_slew"
foreach name $skipped { puts $report "skipped [get_full_name [get_ports $name]]" }
foreach port [concat $inputs $outputs] { puts $report "port [get_full_name $port] [get_property $port direction]" }

# CHECKS AT THE INPUTS
# Setup is the period less the slack and hold the negative slack, each against the capturing clock alone
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        puts $report [format "input %s %s %s %s %.3f" $name $clock $check $edge $value]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# CLOCK TO OUTPUT
# Late and early arrivals at each output, once with the block's derates and once without them
proc output_arrivals {report outputs clock derated} {
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side -group_path_count 1]
        if {![llength $paths]} continue
        puts $report [format "output %s %s %s %s %s %.3f" $name $clock $side $edge $derated \
          [get_property [lindex $paths 0] arrival]]
      }
    }
  }
}

foreach clock $clocks {
  set_output_delay 0 -clock $clock $outputs
  output_arrivals $report $outputs $clock derated
  unset_output_delay -clock $clock $outputs
}
unset_timing_derate
foreach clock $clocks {
  set_output_delay 0 -clock $clock $outputs
  output_arrivals $report $outputs $clock underated
  unset_output_delay -clock $clock $outputs
}

puts $report "end"
close $report
