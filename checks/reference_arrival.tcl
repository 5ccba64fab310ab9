source flow/setup.tcl
set_thread_count 2
dict set corner_tags tt TT
set corner_names [list $::env(ARRIVAL_CORNER)]
set ::clock_tree_built 1
read_db $::env(ARRIVAL_DB)
read_timing_views
read_spef $::env(ARRIVAL_SPEF)
read_sdc [dict get $sdc_files func]

# REFERENCE REGISTERS
# The midpoint of early and late arrival, as the port budgets count it
foreach name $::env(ARRIVAL_PINS) {
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts [format "arrival %s %s %.2f" $::env(ARRIVAL_CORNER) $name [expr {($late + $early) / 2}]]
}
