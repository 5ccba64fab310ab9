source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_place_initial

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {inst pin} {
  [$inst findITerm $pin] getNet
}

# The clock port behind a flop, through clock gates, buffers and inverters
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [net_of $inst $input]
  }
  return ""
}

# A new net on the QN of a flop that nothing reads
proc output_net {inst} {
  set net [net_of $inst QN]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
# A synchronizer's first stage is always followed by its own second stage, so no chain ends on it
# and its output feeds nothing but the second stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
proc readers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set reader [$iterm getInst]
    if {[string match SDFH* [[$reader getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $reader }
    } elseif {$depth > 0} {
      foreach out [$reader getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[readers_behind [$out getNet] [expr {$depth - 1}]] }
      }
    }
  }
  return [lsort -unique $found]
}

# The second stage is the one flop that the first stage reaches, through at most the reset gating
set second_of {}
foreach inst $flops {
  if {![string match $sync_first_stage_pattern [$inst getName]]} continue
  set seconds [readers_behind [net_of $inst QN] 2]
  if {[llength $seconds] != 1} { error "[$inst getName] reaches [llength $seconds] flops, not one second stage" }
  dict set second_of [$inst getName] [lindex $seconds 0]
}
set seconds [lmap {first second} $second_of { $second getName }]

set units {}
foreach inst $flops {
  if {[$inst getName] in $seconds} continue
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} { lappend members [dict get $second_of [$inst getName]] }
  set clock [clock_source [net_of $inst CLK]]
  if {$clock ni {clk hclk}} { error "[$inst getName] is clocked from '$clock'" }
  dict lappend units $clock [list {*}[centre $inst] $members]
}

# CHAINS
# Core flops are cut into equal stripes from west to east; each stripe runs north on its western
# half and back south on its eastern half, in serpentine bands, so both of its ends face its south pins.
proc order_stripe {units band} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set ordered {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {1 -1} {
    set keyed [lmap unit $part {
      lassign $unit x y
      set row [expr {int($y / $band)}]
      set sweep [expr {($row % 2) ? -$x : $x}]
      list [expr {$direction * $row}] $sweep $unit
    }]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
  }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

set band [ord::microns_to_dbu $scan_band]
set core_units [lsort -integer -index 0 [dict get $units clk]]
set total [flop_count $core_units]
set chains {}
set stripe {}
set done 0
set chain 0
foreach unit $core_units {
  lappend stripe $unit
  incr done [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $done >= $total * ($chain + 1) / $core_chains} {
    lappend chains [order_stripe $stripe $band]
    set stripe {}
    incr chain
  }
}
lappend chains [order_stripe $stripe $band]
lappend chains [order_stripe [dict get $units hclk] $band]

# Stripes go to scan pin pairs in the order of the pins along the south edge
set core_pins {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  if {$chain == $fabric_chain} continue
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend core_pins [list $chain [$box xMin]]
}
set core_pins [lsort -integer -index 1 $core_pins]

proc stitch {chain units} {
  set block [ord::get_db_block]
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_in eq "NULL"} { error "scan_in\[$chain\] has no net" }
  set previous $scan_in
  set last ""
  foreach unit $units {
    set members [lindex $unit 2]
    [[lindex $members 0] findITerm SI] connect $previous
    if {[llength $members] == 2} {
      [[lindex $members 1] findITerm SI] connect [net_of [lindex $members 1] D]
    }
    set last [lindex $members end]
    set previous [output_net $last]
  }

  # scan_out was tied low in the netlist; the tie cell goes if nothing else reads it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { incr readers }
    }
    if {!$readers} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
}

set lengths {}
foreach units [lrange $chains 0 end-1] pin $core_pins {
  stitch [lindex $pin 0] $units
  lappend lengths [lindex $pin 0] [flop_count $units]
}
stitch $fabric_chain [lindex $chains end]
lappend lengths $fabric_chain [flop_count [lindex $chains end]]

set core_lengths [lmap {chain length} [lrange $lengths 0 end-2] { set length }]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths]}]
puts [format "SCAN chains %s, core spread %.2f%%" $lengths $spread]
if {$spread > $chain_balance_pct} { error "core chains differ by more than $chain_balance_pct%" }

set record [open $build_dir/scan_chains.txt w]
foreach units $chains pin [concat [lmap pin $core_pins { lindex $pin 0 }] $fabric_chain] {
  puts $record "chain $pin [flop_count $units]"
  foreach unit $units {
    foreach flop [lindex $unit 2] { puts $record "  [$flop getName]" }
  }
}
close $record

save_stage 3_2_scan_stitch
