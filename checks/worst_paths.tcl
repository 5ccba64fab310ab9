source flow/setup.tcl
set_thread_count 4
# Five worst paths of a routed level for its release record: setup at SS overall, setup at SS from
# register to register on clk, and hold at FF, each corner in a session of its own
set corner $::env(PATHS_CORNER)
set corner_names [list $corner]
set ::clock_tree_built 1
read_db $::env(PATHS_DB)
read_timing_views

# The layout tool's own settings that make its timer read as the sign-off's
source $::env(PATHS_TIMER_HOOK)

# The port budgets take their reference register, the one nearest the mean clock arrival, from the
# arrivals at the moment the constraints are read. The SPEF is therefore read first, as the sign-off
# does. Read after the constraints, it left a register picked on bare wires, and the input ports'
# hold at FF read 3.2 ps low on the grade.
read_spef $::env(PATHS_SPEF)
read_constraints func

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

# PORT BUDGET REFERENCES
# Dozens of registers lie within a few fs of the mean, with early arrivals up to 2 ps apart, and the
# sign-off's timer can pick another one of them, so the register that this session counts from is named
foreach clock {clk hclk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} { error "no reference register for $clock" }
  puts $out [format "port budgets on %s count from %s (early %.1f ps, late %.1f ps)" $clock [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# PATH LISTS
if {$corner eq "ss"} {
  set side max
  list_paths $out "worst setup, five in each path group, one path an endpoint" \
    [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  list_paths $out "worst setup from a clk register to a clk register, one path an endpoint" \
    [find_timing_paths -from [all_registers -clock clk -clock_pins] -to [all_registers -clock clk -data_pins] \
      -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
} else {
  set side min
  list_paths $out "worst hold, five in each path group, one path an endpoint" \
    [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  list_paths $out "worst hold from a clk register to a clk register, one path an endpoint" \
    [find_timing_paths -from [all_registers -clock clk -clock_pins] -to [all_registers -clock clk -data_pins] \
      -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
}

# MACRO PATHS
# Hold into the inputs of the macros whose clock pins are gated, at both corners, and setup from the
# depth macros' read clocks, which launch the D2 cycle, at SS
set gated_inputs {}
set macro_inputs {}
foreach macro [get_cells * -filter "ref_name =~ fake*"] {
  set gated 0
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} { set gated 1 }
      }
    } else {
      lappend inputs $pin
    }
  }
  lappend macro_inputs {*}$inputs
  if {$gated} { lappend gated_inputs {*}$inputs }
}
list_paths $out "worst hold into the inputs of every macro ([llength $macro_inputs] pins)" \
  [find_timing_paths -to $macro_inputs -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $gated_inputs]} {
  list_paths $out "worst hold into the inputs of macros with gated clock pins ([llength $gated_inputs] pins)" \
    [find_timing_paths -to $gated_inputs -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
} else {
  puts $out "no macro has a gated clock pin"
}
if {$corner eq "ss"} {
  set gate_enables {}
  foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
    set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
    foreach load [get_pins -of_objects $gated_net -filter "direction == input"] {
      if {[string match fake* [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend gate_enables [get_pins -of_objects $gate -filter "name == ENA"]
        break
      }
    }
  }
  if {[llength $gate_enables]} {
    list_paths $out "worst setup into the enables of the macro clock gates ([llength $gate_enables] gates)" \
      [find_timing_paths -to $gate_enables -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  }
  set depth_reads {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == fakeregfile_64x64"] -filter "name == rclk"] {
    if {[string match u_depth.* [get_full_name $pin]]} { lappend depth_reads $pin }
  }
  if {[llength $depth_reads] != 8} { error "[llength $depth_reads] depth macro read clocks, not 8" }
  list_paths $out "worst setup from the depth macros' read clocks (D2)" \
    [find_timing_paths -from $depth_reads -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
}
# CHANGED LOGIC
# A metal-only revision names the nets of its new logic eco_*; setup at SS and hold at FF through them
set changed [get_nets -quiet eco_*]
if {[llength $changed]} {
  list_paths $out "worst [expr {$side eq "max" ? "setup" : "hold"}] through the revision's new nets ([llength $changed] nets)" \
    [find_timing_paths -through $changed -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
}
close $out

# WORST PATH OF EACH GROUP
# In the sign-off's own report format, so that the two can be read side by side
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > [file rootname $::env(PATHS_REPORT)].rpt
