source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place"}]
read_db $build_dir/$stage.odb

# A case file may break the design or the settings on purpose, to see this check fail
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { ord::dbu_to_microns $value }
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

set failures 0
set report [open $build_dir/reports/check_floorplan_$stage.rpt w]
proc verdict {name problems {figure ""}} {
  set state [expr {[llength $problems] ? "FAIL" : "PASS"}]
  set line [format "%-4s %-22s %s" $state $name $figure]
  if {[llength $problems]} { append line " [join [lrange $problems 0 7] {; }]" }
  puts $::report $line
  puts $line
  if {[llength $problems]} { incr ::failures }
}

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $die_aspect) > 0.005 * $die_aspect ? [list "aspect $aspect"] : {}}] [format "%.1f x %.1f um, core %.1f x %.1f um" [um [$die dx]] [um [$die dy]] $core_width $core_height]

set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
if {$stage eq "2_5_pdn"} {
  set problems [expr {abs($utilization - 100 * $target_utilization) > 1.0 ? [list [format "%.1f%% at the start" $utilization]] : {}}]
} else {
  set problems [expr {$utilization < 100 * $target_utilization - 1.0 || $utilization > 100 * $target_utilization + 8.0 ? [list [format "%.1f%% placed" $utilization]] : {}}]
}
verdict utilization $problems [format "%.1f%% (cells, taps and macros over the core)" $utilization]

# MACROS
# Pins sit on the west edge of every kit macro, so R0 and MX face west and MY and R180 face east
proc facing {inst} { expr {[$inst getOrient] in {R0 MX} ? "west" : "east"} }
proc box {inst} {
  set b [$inst getBBox]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}
# Each group with the side its pins face and the span of the core width it must stand in
set groups [list $depth_pattern east [list 0 [expr {$depth_region_share * $core_width}]] \
                 $tag_pattern east [lmap share $tag_span { expr {$share * $core_width} }] \
                 $table_pattern west [lmap share $table_span { expr {$share * $core_width} }] \
                 $fifo_pattern east [list [expr {$core_width - $east_register_zone - 10}] $core_width]]
set problems {}
set counts {}
foreach {pattern side span} $groups {
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} continue
    dict incr counts $pattern
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend problems "[$inst getName] turned [$inst getOrient]" }
    if {[facing $inst] ne $side} { lappend problems "[$inst getName] faces [facing $inst]" }
    lassign [box $inst] x0 y0 x1 y1
    if {$x0 - $core_llx < [lindex $span 0] - 1e-3 || $x1 - $core_llx > [lindex $span 1] + 1e-3} { lappend problems "[$inst getName] outside its region" }
  }
}
foreach {pattern count} [list $depth_pattern 8 $tag_pattern 4 $table_pattern 2 $fifo_pattern 4] {
  if {![dict exists $counts $pattern] || [dict get $counts $pattern] != $count} { lappend problems "$pattern: expected $count macros" }
}
if {[llength $macros] != 18} { lappend problems "[llength $macros] macros, expected 18" }
verdict macro_orientation $problems "[llength $macros] macros"

# Each depth macro needs its channel clear to the east
set problems {}
foreach inst $macros {
  if {![string match $depth_pattern [$inst getName]]} continue
  set pins [llength [lsearch -all -exact [lmap term [[$inst getMaster] getMTerms] { $term getSigType }] SIGNAL]]
  set need [expr {$pins / ($vertical_tracks_per_um * $channel_track_share)}]
  lassign [box $inst] x0 y0 x1 y1
  foreach other $macros {
    lassign [box $other] u0 v0 u1 v1
    if {$other ne $inst && $v0 < $y1 && $y0 < $v1 && $u0 >= $x1 - 1e-3 && $u0 - $x1 < $need - 0.06} {
      lappend problems [format "%s has %.2f um, needs %.2f" [$inst getName] [expr {$u0 - $x1}] $need]
    }
  }
}
verdict depth_channels $problems

# KEEP-OUTS
# No row and no placed cell within a macro's halo
set problems {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set x0 [expr {$x0 - $macro_halo + 1e-3}]
  set y0 [expr {$y0 - $macro_halo + 1e-3}]
  set x1 [expr {$x1 + $macro_halo - 1e-3}]
  set y1 [expr {$y1 + $macro_halo - 1e-3}]
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[um [$b xMin]] < $x1 && $x0 < [um [$b xMax]] && [um [$b yMin]] < $y1 && $y0 < [um [$b yMax]]} {
      lappend problems "row [$row getName] in the halo of [$inst getName]"
      break
    }
  }
}
set inside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lassign [box $inst] a b c d
  foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    if {$a < $x1 + $macro_halo - 1e-3 && $x0 - $macro_halo + 1e-3 < $c && $b < $y1 + $macro_halo - 1e-3 && $y0 - $macro_halo + 1e-3 < $d} {
      incr inside
      break
    }
  }
}
if {$inside} { lappend problems "$inside cells placed within a macro's halo" }
verdict keep_outs $problems [format "halo %.2f um" $macro_halo]

# PINS
set middle [expr {[um [$die xMax]] / 2}]
set rules [list {rast_* desc_*} left {} {wave_*} right {} {ahb_*} top {} {hclk hresetn} top $clock_pin_window \
                {scan_*} bottom {} {clk rst_n} bottom $clock_pin_window]
set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} { lappend problems "$name pin on [[$shape getTechLayer] getName]" }
      }
    }
    continue
  }
  set wanted ""
  foreach {patterns side window} $rules {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side; set limit $window } }
  }
  if {$wanted eq ""} { lappend problems "$name has no side"; continue }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  set distances [dict create left $x right [expr {[um [$die xMax]] - $x}] bottom $y top [expr {[um [$die yMax]] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$side ne $wanted} { lappend problems "$name on the $side edge" }
  set layers [expr {$side in {left right} ? $pin_layers_horizontal : $pin_layers_vertical}]
  if {$layer ni $layers} { lappend problems "$name on $layer" }
  if {$limit ne "" && abs($x - $middle) > $limit} { lappend problems [format "%s %.1f um from the middle" $name [expr {abs($x - $middle)}]] }
  incr checked
}
verdict pin_sides $problems "$checked signal pins"

# ROUTING LAYERS
set problems {}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  set upper [[[ord::get_db_tech] findLayer [lindex [split $range -] 1]] getRoutingLevel]
  if {$upper > $top_level} { lappend problems "routing range $range goes above $top_signal_layer" }
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { lappend problems "pin layer $layer above $top_signal_layer" }
}
verdict routing_layers $problems "signals $signal_layers, clocks $clock_layers"

# SCAN CHAINS
proc net_of {inst pin} { [$inst findITerm $pin] getNet }
proc is_scan {inst} { string match SDFH* [[$inst getMaster] getName] }
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set net [net_of $inst [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}
# Loads of a net, looking through the buffers and inverters that repairs put on it
proc loads_of {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {([string match BUF* $master] || [string match INV* $master]) && [net_of $inst Y] ne "NULL"} {
        lappend pending [net_of $inst Y]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc pin_name {load} {
  expr {[string match "*dbITerm*" $load] ? [[$load getMTerm] getName] : [$load getName]}
}

# The next flop of a chain reads this flop's output on SI, or is its synchronizer second stage,
# which takes SI from its own D net behind the reset gating
proc second_stage_behind {net depth} {
  foreach load [loads_of $net] {
    if {![string match "*dbITerm*" $load]} continue
    set reader [$load getInst]
    if {[is_scan $reader]} {
      if {[pin_name $load] eq "D" && [net_of $reader SI] eq [net_of $reader D]} { return $reader }
    } elseif {$depth > 0} {
      foreach out [$reader getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set found [second_stage_behind [$out getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

proc next_in_chain {inst} {
  set net [net_of $inst QN]
  if {$net eq "NULL"} { return "" }
  foreach load [loads_of $net] {
    if {[string match "*dbITerm*" $load] && [pin_name $load] eq "SI"} { return [$load getInst] }
  }
  second_stage_behind $net 2
}

if {$stage ne "3_3_place"} {
  verdict scan_chains {} "not stitched at this stage"
} else {
  set problems {}
  set scan_total 0
  foreach inst [$block getInsts] { if {[is_scan $inst]} { incr scan_total } }
  set visited [dict create]
  set lengths {}
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set expected [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flop ""
    if {$net ne "NULL"} {
      foreach load [loads_of $net] { if {[string match "*dbITerm*" $load] && [pin_name $load] eq "SI"} { set flop [$load getInst] } }
    }
    set length 0
    set last ""
    while {$flop ne ""} {
      if {[dict exists $visited [$flop getName]]} { lappend problems "chain $chain loops at [$flop getName]"; break }
      dict set visited [$flop getName] $chain
      if {[clock_source [net_of $flop CLK]] ne $expected} { lappend problems "chain $chain holds [$flop getName] of another clock" }
      incr length
      set last $flop
      set flop [next_in_chain $flop]
    }
    lappend lengths $length
    if {$last eq ""} { lappend problems "chain $chain is empty"; continue }
    if {[string match $sync_first_stage_pattern [$last getName]]} { lappend problems "chain $chain ends on [$last getName]" }
    if {"scan_out\[$chain\]" ni [lmap load [loads_of [net_of $last QN]] { pin_name $load }]} {
      lappend problems "chain $chain does not end at scan_out\[$chain\]"
    }
  }
  if {[dict size $visited] != $scan_total} { lappend problems "[expr {$scan_total - [dict size $visited]}] scan flops are in no chain" }
  set core_lengths [lreplace $lengths $fabric_chain $fabric_chain]
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / max(1, [tcl::mathfunc::min {*}$core_lengths])}]
  if {$spread > $chain_balance_pct} { lappend problems [format "core chains differ by %.1f%%" $spread] }
  foreach inst [$block getInsts] {
    if {[is_scan $inst] && [string match $sync_first_stage_pattern [$inst getName]] && [dict exists $visited [$inst getName]]} {
      set second [next_in_chain $inst]
      if {$second eq "" || [net_of $second SI] ne [net_of $second D]} { lappend problems "[$inst getName] is not followed by its second stage" }
    }
  }
  verdict scan_chains $problems "lengths $lengths of $scan_total flops"

  # scan_en must reach every scan enable through a buffer tree of even inversion. Repair may use the
  # clock inverters (CKINVDC) there too.
  set problems {}
  set port_net [[$block findBTerm scan_en] getNet]
  set reached 0
  set pending [list [list $port_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SE"} {
        incr reached
        if {$parity} { lappend problems "[$inst getName]/SE is inverted" }
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [list [net_of $inst Y] [expr {$parity ^ [regexp {^(INV|CKINV)} $master]}]]
      } else {
        lappend problems "scan_en reaches [$inst getName]/$pin"
      }
    }
  }
  set enables 0
  foreach inst [$block getInsts] {
    if {[is_scan $inst] || [string match ICG* [[$inst getMaster] getName]]} { incr enables }
  }
  if {$reached != $enables} { lappend problems "$reached of $enables scan enables reached" }
  set port_loads [llength [$port_net getITerms]]
  if {$port_loads > 32} { lappend problems "scan_en drives $port_loads pins without buffers" }
  verdict scan_enable_tree $problems "$reached enables, $port_loads loads at the port"
}

close $report
if {$failures} { error "$failures floorplan and scan checks failed" }
