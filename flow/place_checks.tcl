source [file join [file dirname [info script]] setup.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Every query of the constraints is recorded, to find the names that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::plain_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_db $build_dir/3_3_place.odb
read_timing_views
read_constraints $mode
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::plain_$command $command
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0
set report [open $build_dir/reports/place_checks_$mode.rpt w]
proc verdict {name problems} {
  set line [format "%-28s %s" $name [expr {[llength $problems] ? "FAIL [llength $problems]: [join [lrange $problems 0 9] {; }]" : "PASS"}]]
  puts $::report $line
  puts $line
  if {[llength $problems]} { incr ::failures }
}

# CONSTRAINTS
verdict constraint_matches $unmatched

# An endpoint that the classic check calls unconstrained still passes if a maximum delay times it
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/place_unconstrained_$mode.rpt
set untimed {}
set stream [open $build_dir/reports/place_unconstrained_$mode.rpt]
foreach line [split [read $stream] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq "" || ![llength [find_timing_paths -path_delay max -to $pin]]} { lappend untimed $name }
}
close $stream
verdict unconstrained_endpoints $untimed

# Inputs that drive nothing (ahb_htrans[0], say) or are held by case analysis have no path to time
set no_delay {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
  if {![llength [find_timing_paths -path_delay max -from $port]]} { lappend no_delay [get_name $port] }
}
foreach port [all_outputs] {
  if {![llength [find_timing_paths -path_delay max -to $port]]} { lappend no_delay [get_name $port] }
}
verdict untimed_ports $no_delay

# MACROS
# Macros and supplies do not depend on the mode, so they are checked with the functional constraints alone
if {$mode eq "func"} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend illegal "$name is turned ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name leaves the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
  verdict macros_legal $illegal

  # SUPPLIES
  set open_supply {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend open_supply "$net grid: $message" }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} { lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  verdict supplies_connected $open_supply
}

close $report
if {$failures} { error "$failures placement checks failed in $mode" }
