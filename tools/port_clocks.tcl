source flow/setup.tcl
set_thread_count 4
set corner_names [list $::env(CLOCK_CORNER)]
set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
read_timing_views
read_constraints func
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} { read_spef $::env(CLOCK_SPEF) }

# PORT REGISTERS
# Scan, clock and reset ports are left out: scan_en reaches every flop, and the resets only their
# synchronizers. A level that holds every flop to the port registers' bound, as the sign-off does in
# the functional mode, sets CLOCK_WITH_SCAN_ENABLE to 1 and takes scan_en in.
set functional {rast_* desc_* wave_* ahb_*}
if {[info exists ::env(CLOCK_WITH_SCAN_ENABLE)] && $::env(CLOCK_WITH_SCAN_ENABLE)} {
  lappend functional scan_en
}
set inputs [get_ports -filter "direction == input" $functional]
set outputs [get_ports -filter "direction == output" $functional]

set clock_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set instance [get_cells -of_objects [get_property $path endpoint]]
  foreach pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] { dict set clock_pins [get_full_name $pin] $pin }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] { dict set clock_pins [get_full_name $pin] $pin }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $::env(CLOCK_CORNER)"
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] propagated [get_property $clock is_propagated]"
}
dict for {name pin} $clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "$name is clocked by [llength $clocks] clocks" }
  puts $report [format "register %s %s %.2f" [get_name [lindex $clocks 0]] $name [get_property $pin arrival_max_rise]]
}
close $report
