source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_place

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well apart from the registers
# that they exchange data with, so their clock pins leave the clock net now and join the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk] < 0} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "CTS [llength $macro_clock_pins] macro clock pins taken off the clock net"

# MACRO CLOCK GATES
# A gate that drives macro clock pins leaves the clock net as well. It is hung on the register tree
# below as the macros' own leaf buffers are, so that the macro clock still arrives at the same time.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set drives_macro 0
  foreach iterm [$gated_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set drives_macro 1 }
  }
  if {!$drives_macro} continue
  lappend macro_gates $inst
  [$inst findITerm CLK] disconnect
}
if {[llength $macro_gates]} {
  puts "CTS [llength $macro_gates] macro clock gates taken off the clock net"
}

# CLOCK GATES
# A level whose tree is built of cells of another Vt than the synthesized clock gates gives the gates
# that Vt too, so that gated branches keep pace with the others. The macro gates keep their own drive.
if {[info exists clock_gate_master]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_gates $inst] >= 0} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "CTS $swapped clock gates made $clock_gate_master"
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree runs, and not at the platform's average layer
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Driver of a net, and whether clk reaches the net through buffers alone
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc ungated_from_clk {net} {
  while {$net ne "NULL"} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk] >= 0} { return 1 }
    set driver [clock_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Leaf buffers of the ungated tree: they drive scan flop clock pins and come from clk through buffers alone
set leaves {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
  }
  if {!$flops} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {![ungated_from_clk $net]} continue
  lassign [$driver getLocation] x y
  lappend leaves [list $driver $x $y]
}
puts "CTS [llength $leaves] ungated leaf buffers"

# Each macro gets a leaf buffer of its own at its clock pins. It hangs on the branch of the nearest
# ungated leaf buffer, at the level of that branch whose arrival comes nearest to the registers' mean
# latency less the macro clock advance; the advance gives the read paths from the macros some time.
proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

estimate_parasitics -placement
set latencies {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $macro_clock_advance}]
puts [format "CTS mean clk register latency %.1f ps, macro target %.1f ps" [expr {$target + $macro_clock_advance}] $target]

set macro_leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
set pins_of {}
foreach iterm $macro_clock_pins {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set macro_leaf_count 0
dict for {name iterms} $pins_of {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]

  set sibling ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set sibling $driver
      set best_distance $distance
    }
  }

  # The buffer stands just outside the halo on the pin edge, and legalization moves it to a free site
  set clear [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $clear - [$macro_leaf_master getWidth] : [$box xMax] + $clear}]
  set buffer [odb::dbInst_create $block $macro_leaf_master "clkbuf_macro_[incr macro_leaf_count]"]
  set leaf_net [odb::dbNet_create $block "clknet_macro_$macro_leaf_count"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $iterms { $iterm connect $leaf_net }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set probe "$name/[[[lindex $iterms 0] getMTerm] getName]"

  set best ""
  set best_error 1e18
  set branch [[$sibling findITerm A] getNet]
  while {$branch ne "NULL"} {
    [$buffer findITerm A] connect $branch
    estimate_parasitics -placement
    set arrival [clock_arrival $probe]
    if {abs($arrival - $target) < $best_error} {
      set best $branch
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
    set driver [clock_driver $branch]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set branch [[$driver findITerm A] getNet]
  }
  [$buffer findITerm A] connect $best
  puts [format "CTS %s clocked by %s from %s at %.1f ps, beside %s" $name [$buffer getName] [$best getName] $best_arrival [$sibling getName]]
}

# Each macro gate stands beside the pin that it drives, behind a buffer of its own that stands beside
# the driver of the branch that it hangs on. The upper branches then carry one small input and a short
# stub for each gate, and the buffer drives the long wire to the gate's large clock pin. The buffer's
# drive also steps the arrival more finely than the tree's levels do. Of the levels of the nearest
# ungated leaf's branch and the drives, the pair whose arrival at the macro pin comes nearest to the
# same target is kept.
set gate_count 0
foreach gate $macro_gates {
  set pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]

  set sibling ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set sibling $driver
      set best_distance $distance
    }
  }

  set clear [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $clear - [[$gate getMaster] getWidth] : [$box xMax] + $clear}]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  set probe "[[$pin getInst] getName]/[[$pin getMTerm] getName]"

  set front_masters [lmap name $macro_gate_buffers { [ord::get_db] findMaster $name }]
  set front [odb::dbInst_create $block [lindex $front_masters 0] "clkbuf_macro_gate_[incr gate_count]"]
  set front_net [odb::dbNet_create $block "clknet_macro_gate_$gate_count"]
  $front_net setSigType CLOCK
  [$front findITerm Y] connect $front_net
  [$gate findITerm CLK] connect $front_net
  $front setPlacementStatus PLACED

  set best ""
  set best_error 1e18
  set branch [[$sibling findITerm A] getNet]
  while {$branch ne "NULL"} {
    set driver [clock_driver $branch]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lassign [$driver getLocation] driver_x driver_y
    $front setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
    [$front findITerm A] connect $branch
    foreach master $front_masters {
      $front swapMaster $master
      estimate_parasitics -placement
      set arrival [clock_arrival $probe]
      if {abs($arrival - $target) < $best_error} {
        set best [list $branch $master $driver_x $driver_y [[$driver getMaster] getWidth]]
        set best_error [expr {abs($arrival - $target)}]
        set best_arrival $arrival
      }
    }
    [$front findITerm A] disconnect
    set branch [[$driver findITerm A] getNet]
  }
  lassign $best branch master driver_x driver_y driver_width
  $front swapMaster $master
  $front setLocation [expr {$driver_x + $driver_width}] $driver_y
  [$front findITerm A] connect $branch
  puts [format "CTS %s gated by %s behind %s %s on %s at %.1f ps, beside %s" $probe [$gate getName] \
    [$front getName] [$master getName] [$branch getName] $best_arrival [$sibling getName]]
}

# Later gates load the branches of earlier ones, so the arrivals are read again once all are hung
if {[llength $macro_gates]} {
  estimate_parasitics -placement
  set errors {}
  foreach gate $macro_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set arrival [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend errors [expr {$arrival - $target}]
    }
  }
  puts [format "CTS gated macro clock pins from %.1f to %.1f ps off the target" \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
global_connect
detailed_placement

# PORT BUDGETS AND REPAIR
# The constraints are read again behind the tree, so that the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# PORT REGISTERS
# The port budgets count from the mean clock arrival at the port registers, and each of them must lie
# within 30 ps of that mean. The tree builder balances all sinks together, not these, so a leaf buffer
# whose port registers arrive late is hung again further up its own branch, at the level whose
# arrival comes nearest to the mean. Early leaves are left alone: none has been seen.
proc port_clock_pins {} {
  set functional {rast_* desc_* wave_* ahb_*}
  set pins {}
  set from_inputs [find_timing_paths -from [get_ports -filter "direction == input" $functional] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach path $from_inputs {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { dict set pins [get_full_name $pin] $pin }
  }
  set to_outputs [find_timing_paths -to [get_ports -filter "direction == output" $functional] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach path $to_outputs {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] { dict set pins [get_full_name $pin] $pin }
  }
  set clk_pins {}
  dict for {name pin} $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} { lappend clk_pins $pin }
  }
  return $clk_pins
}

proc port_arrivals {pins} {
  set arrivals {}
  foreach pin $pins { lappend arrivals [get_property $pin arrival_max_rise] }
  return $arrivals
}

set port_pins [port_clock_pins]
set arrivals [port_arrivals $port_pins]
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "CTS %d clk port registers, mean arrival %.1f ps, from %.1f to %.1f ps" [llength $port_pins] \
  $port_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

set late_leaves {}
foreach pin $port_pins arrival $arrivals {
  if {$arrival - $port_mean <= $port_late_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [clock_driver [$iterm getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict lappend late_leaves [$driver getName] [get_full_name $pin]
}

dict for {name pin_names} $late_leaves {
  set leaf [$block findInst $name]
  set probe [lindex $pin_names 0]
  set start_arrival [clock_arrival $probe]
  set best [[$leaf findITerm A] getNet]
  set best_error [expr {abs($start_arrival - $port_mean)}]
  set best_arrival $start_arrival
  set branch $best
  while 1 {
    set driver [clock_driver $branch]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set branch [[$driver findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $branch
    estimate_parasitics -placement
    set arrival [clock_arrival $probe]
    if {abs($arrival - $port_mean) < $best_error} {
      set best $branch
      set best_error [expr {abs($arrival - $port_mean)}]
      set best_arrival $arrival
    }
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "CTS %s (%d port registers) from %.1f to %.1f ps, on %s" $name [llength $pin_names] \
    $start_arrival $best_arrival [$best getName]]
}
set arrivals [port_arrivals $port_pins]

# A leaf behind a clock gate climbs no higher than the gate. A gate whose port registers still arrive
# late is hung behind a buffer of its own on a higher level of its branch, since one level up without
# one moves its registers by some 70 ps. Of the levels and the drives, the pair that brings the gate's
# latest port register nearest to the mean is kept, unless staying put is nearer.
set late_gates {}
foreach pin $port_pins arrival $arrivals {
  if {$arrival - $port_mean <= $port_late_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
  dict lappend late_gates [$driver getName] [get_full_name $pin]
}

proc latest_arrival {pin_names} {
  tcl::mathfunc::max {*}[lmap name $pin_names { clock_arrival $name }]
}

set port_gate_masters [lmap name $port_gate_buffers { [ord::get_db] findMaster $name }]
set port_gate_count 0
dict for {name pin_names} $late_gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set start_arrival [latest_arrival $pin_names]
  set best ""
  set best_error [expr {abs($start_arrival - $port_mean)}]
  set best_arrival $start_arrival

  lassign [$gate getLocation] gate_x gate_y
  set front [odb::dbInst_create $block [lindex $port_gate_masters 0] "clkbuf_port_gate_[incr port_gate_count]"]
  set front_net [odb::dbNet_create $block "clknet_port_gate_$port_gate_count"]
  $front_net setSigType CLOCK
  [$front findITerm Y] connect $front_net
  $clock_pin disconnect
  $clock_pin connect $front_net
  $front setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
  $front setPlacementStatus PLACED

  set branch $leaf_net
  while 1 {
    set driver [clock_driver $branch]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set branch [[$driver findITerm A] getNet]
    [$front findITerm A] connect $branch
    foreach master $port_gate_masters {
      $front swapMaster $master
      estimate_parasitics -placement
      set arrival [latest_arrival $pin_names]
      if {abs($arrival - $port_mean) < $best_error} {
        set best [list $branch $master]
        set best_error [expr {abs($arrival - $port_mean)}]
        set best_arrival $arrival
      }
    }
    [$front findITerm A] disconnect
  }
  if {$best eq ""} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    odb::dbInst_destroy $front
    odb::dbNet_destroy $front_net
    set place "left on [$leaf_net getName]"
  } else {
    lassign $best branch master
    $front swapMaster $master
    [$front findITerm A] connect $branch
    set place "behind [$front getName] [$master getName] on [$branch getName]"
  }
  estimate_parasitics -placement
  puts [format "CTS clock gate %s (%d late port registers) from %.1f to %.1f ps, %s" $name [llength $pin_names] \
    $start_arrival $best_arrival $place]
}
set arrivals [port_arrivals $port_pins]
puts [format "CTS clk port registers now from %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# PORT BUFFERS
# A level that sets keep_port_buffers holds the buffer behind each input port. Setup repair at this
# stage once removed the one on rst_n, which left the port on a flop's D pin (lowpower-6).
if {[info exists keep_port_buffers]} {
  set kept 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "CTS $kept input port buffers kept"
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

# LARGE TREE BUFFERS AT THE GRID
# A level that lists tree buffer masters in strap_buffers moves each such buffer of the clock tree (one
# that drives a clock net; timing repair's buffers of the same masters stay) next to the nearest M5
# strap in its own row segment. A row's M2 rail reaches the grid only where an M5 strap crosses it,
# so a large buffer at the end of a segment beside a macro drew its current over the rail's whole
# cantilever (1.24% static drop at clkbuf_1_0__f_clk, 5.9 um from the strap, low-power level). A level
# may also list tree buffers by instance name in strap_buffer_names.
if {[info exists strap_buffers]} {
  if {![info exists strap_buffer_names]} { set strap_buffer_names {} }
  set site_width_dbu [ord::microns_to_dbu $site_width]
  set strap_origin [ord::microns_to_dbu [expr {$core_margin + [dict get $strap_m5 offset]}]]
  set strap_pitch [ord::microns_to_dbu [dict get $strap_m5 pitch]]
  set reach [ord::microns_to_dbu $strap_buffer_reach]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $strap_buffers {
      if {[string match $pattern $master]} { set listed 1 }
    }
    foreach pattern $strap_buffer_names {
      if {[string match $pattern [$inst getName]]} { set listed 1 }
    }
    if {!$listed} continue
    set tree 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ni {"" NULL} && [$net getSigType] eq "CLOCK"} { set tree 1 }
    }
    if {!$tree} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set row $row_box
      }
    }
    if {$row eq ""} continue
    set best ""
    set first [expr {int(ceil(double([$row xMin] - $strap_origin) / $strap_pitch))}]
    for {set k $first} {$strap_origin + $k * $strap_pitch <= [$row xMax]} {incr k} {
      set strap [expr {$strap_origin + $k * $strap_pitch}]
      if {$best eq "" || abs($strap - $centre) < abs($best - $centre)} { set best $strap }
    }
    if {$best eq "" || abs($best - $centre) <= $reach} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {$best - $width / 2}]
    set x [expr {max([$row xMin], min([$row xMax] - $width, $x))}]
    set x [expr {[$row xMin] + (($x - [$row xMin]) / $site_width_dbu) * $site_width_dbu}]
    puts [format "CTS %s %s moved from %.3f to %.3f um, next to the M5 strap at %.3f um" [$inst getName] $master \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $best]]
    $inst setLocation $x [$box yMin]
  }
}

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 4_1_cts
