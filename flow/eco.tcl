source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set reports $build_dir/reports
file mkdir $reports

# FROZEN DATABASE
# The platform folder is the kit update's run-time copy, so the constraints bring the raised wire
# capacitance with them and every extraction below reads the scaled rules
read_db $::env(ECO_START)
read_timing_views
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_threads 4
set_thread_count $eco_threads
set block [ord::get_db_block]

set banned_file [open $platform_dir/banned_cells.txt]
set banned_cells [split [string trim [read $banned_file]] \n]
close $banned_file
set_dont_use $banned_cells

proc banned_instances {} {
  global block banned_cells
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} { lappend found $inst }
  }
  return $found
}

proc count_by_master {insts} {
  set counts {}
  foreach inst $insts { dict incr counts [[$inst getMaster] getName] }
  lsort -stride 2 -index 0 $counts
}

# Worst setup and hold over both corners, on wires extracted with the scaled rules
proc extracted_timing {name} {
  global platform_dir extraction_rules build_dir
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
  foreach corner {ss ff} {
    puts [format "ECO %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $name $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  list [worst_slack -max] [worst_slack -min]
}

# CHANGE TRACKING
# Each round records every cell's master and place and every net's pins. Afterwards the cells that
# kept both are locked while the others are legalized, and a net is routed again when one of its
# cells changed or moved, or when it gained or lost a pin, as the nets around a removed buffer do.
proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc pins_of {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

proc record_layout {} {
  global block placements connections
  set placements {}
  foreach inst [$block getInsts] {
    dict set placements [$inst getName] [placement_of $inst]
  }
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set connections [$net getName] [pins_of $net] }
  }
}

proc unchanged {inst} {
  global placements
  expr {[dict exists $placements [$inst getName]] && [dict get $placements [$inst getName]] eq [placement_of $inst]}
}

proc legalize_changes {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

proc route_changes {round} {
  global block connections reports
  set touched {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [pins_of $net]} {
      dict set touched [$net getName] $net
    }
  }
  puts "ECO round $round: [dict size $touched] nets routed again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_round_${round}_drc.rpt -verbose 1
}

# TIMING OF THE FROZEN LAYOUT ON THE NEW RC
lassign [extracted_timing eco_start] setup hold
set banned_before [banned_instances]
puts "ECO [llength $banned_before] banned instances at the start: [count_by_master $banned_before]"

remove_fillers
record_layout
set frozen_placements $placements
global_route -start_incremental

# BANNED CELLS
# Inverters take the smallest allowed inverter of their own threshold voltage, in place. An AOI or
# OAI becomes the AO or OA gate of the same groups, which has the same pins, followed by an inverter.
proc allowed_master {pattern} {
  global banned_cells
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![string match $pattern $name] || $name in $banned_cells} continue
      if {$best eq "" || [$master getWidth] < [$best getWidth]} { set best $master }
    }
  }
  if {$best eq ""} { error "no allowed cell matches $pattern" }
  return $best
}

proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

set banned_buffers {}
set port_buffers_resized 0
set inverters_resized 0
set gates_split 0
foreach inst $banned_before {
  set name [[$inst getMaster] getName]
  regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $name -> base vt
  if {[string match HB* $base] && [on_port $inst]} {
    # A port's own buffer that hold repair had resized; every port keeps a buffer
    $inst swapMaster [allowed_master BUFx*_ASAP7_75t_$vt]
    incr port_buffers_resized
  } elseif {[string match HB* $base]} {
    lappend banned_buffers [$inst getName]
  } elseif {$base eq "INV"} {
    $inst swapMaster [allowed_master INVx*_ASAP7_75t_$vt]
    incr inverters_resized
  } elseif {[regexp {^(AO|OA)I([0-9]+)$} $base -> kind groups]} {
    $inst swapMaster [allowed_master ${kind}${groups}x*_ASAP7_75t_$vt]
    set output [$inst findITerm Y]
    set net [$output getNet]
    $output disconnect
    incr gates_split
    set inner [odb::dbNet_create $block "eco_split_net_$gates_split"]
    $output connect $inner
    set inverter [odb::dbInst_create $block [allowed_master INVx*_ASAP7_75t_$vt] "eco_split_inv_$gates_split"]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $inverter setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $inverter setPlacementStatus PLACED
  } else {
    error "no replacement rule for $name"
  }
}
puts "ECO $inverters_resized inverters and $port_buffers_resized port buffers resized, $gates_split AOI and OAI gates split"

# The hold buffers all fall under the ban, and no allowed buffer is as slow, so they are taken out
# and hold is repaired again from the start. An empty list would remove every buffer.
if {[llength $banned_buffers]} {
  remove_buffers $banned_buffers
}
puts "ECO [llength $banned_buffers] hold buffers removed"
global_connect

# REPAIR ON THE NEW RC
repair_design
repair_timing -setup -setup_margin $eco_setup_target
repair_timing -hold -hold_margin $hold_margin
legalize_changes
route_changes 1
lassign [extracted_timing eco_round_1] setup hold

# REPAIR ON EXTRACTED WIRES
# Legalization and the new routes move hold by a few picoseconds at the port and macro inputs, so
# rounds of repair on the extracted wires follow until both checks are met
set eco_rounds 4
for {set round 2} {$round <= $eco_rounds && ($setup < $eco_setup_target || $hold < $eco_hold_target)} {incr round} {
  record_layout
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_target
  repair_timing -hold -hold_margin $hold_margin
  legalize_changes
  route_changes $round
  lassign [extracted_timing eco_round_$round] setup hold
}

# ANTENNAS
if {[check_antennas -report_file $reports/eco_antenna.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/eco_antenna_drc.rpt
}

# CHANGES
set banned_after [banned_instances]
puts "ECO [llength $banned_after] banned instances at the end: [count_by_master $banned_after]"
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_placements $name]} {
    incr added
  } elseif {[dict get $frozen_placements $name] ne [placement_of $inst]} {
    incr changed
  }
}
set removed 0
dict for {name placement} $frozen_placements {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "ECO $removed cells removed, $added added, $changed resized or moved"

# FILL
filler_placement $filler_cells
global_connect
check_placement

# FINAL VIEWS
# The database, DEF and netlist are written ahead of the extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [lsort -unique [concat $filler_cells $tap_master]] $final_dir/final.v
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $final_dir/final.spef
read_spef $final_dir/final.spef

set summary [open $reports/eco_summary.rpt w]
puts $summary "banned_before [llength $banned_before]"
puts $summary "banned_after [llength $banned_after]"
puts $summary "cells_removed $removed"
puts $summary "cells_added $added"
puts $summary "cells_changed $changed"
foreach corner {ss ff} {
  puts $summary "setup_wns_$corner [worst_slack -max -scene $corner]"
  puts $summary "setup_tns_$corner [total_negative_slack -max -scene $corner]"
  puts $summary "hold_wns_$corner [worst_slack -min -scene $corner]"
  puts $summary "hold_tns_$corner [total_negative_slack -min -scene $corner]"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
