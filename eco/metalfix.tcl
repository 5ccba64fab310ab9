# REVISION 2 IN METAL ALONE
# Reads the base's final DEF, rewires the spare cells and pins that the mapping table names, routes
# only the new wiring in M2 to M5 with every other wire held, and writes the patched DEF with that
# wiring spliced in. Cells, their places, the fill and every other wire stay as they are.
#
# Inputs from the environment: ECO_BASE_DEF, ECO_MAP and ECO_OUT, the folder for its results

source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $eco_threads

set out $::env(ECO_OUT)
read_physical_views
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# MAPPING TABLE
# CONNECT rows give each pin that changes net (a spare's input leaves its tie net, an output gets a
# new net, a revision tie's reader moves to the other tie). A TAP row names the base pin at which a
# tapped net's branch starts, where the nearest one leaves no clean access.
set changes {}
set taps {}
set table [open $::env(ECO_MAP)]
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    CONNECT { lappend changes [lrange $fields 1 3] }
    TAP { dict set taps [lindex $fields 1] [lrange $fields 2 3] }
  }
}
close $table
if {![llength $changes]} { error "the mapping table has no CONNECT row" }

# REWIRING
# A net that loses a pin is routed again in full (cut); one that only gains pins keeps its wiring and
# gets a branch from its pin nearest to the new ones (tapped); a net with no wiring is new
set gained {}
set lost {}
set created {}
foreach change $changes {
  lassign $change inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name in the base" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} { error "$inst_name/$pin is on $net_name already" }
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created $net_name 1
  }
  $iterm connect $net
  dict lappend gained $net_name $iterm
}

set cut {}
set tapped {}
foreach name [lsort [dict keys $lost]] {
  if {![dict exists $created $name]} { lappend cut $name }
}
foreach name [lsort [dict keys $gained]] {
  if {[dict exists $created $name] || [dict exists $lost $name]} continue
  lappend tapped $name
}

# Layers of a net's base wiring, which the record lists; a cut net must have none above M5
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shape [odb::new_dbShape]
  set it [odb::new_dbWireShapeItr]
  $it begin $wire
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
      foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  odb::delete_dbWireShapeItr $it
  odb::delete_dbShape $shape
  return [lsort [dict keys $layers]]
}

set report [open $out/nets.tsv w]
puts $report "net\tkind\tbase_layers"
foreach name [lsort [dict keys $created]] { puts $report "$name\tnew\t" }
foreach name $cut {
  set layers [wire_layers [$block findNet $name]]
  foreach layer $layers {
    if {$layer in {V5 M6 V6 M7 V7 M8 V8 M9 V9}} { error "cut net $name has base wiring on $layer" }
  }
  puts $report "$name\tcut\t[join $layers ,]"
}
foreach name $tapped { puts $report "$name\ttapped\t[join [wire_layers [$block findNet $name]] ,]" }
close $report

foreach name $cut { odb::dbWire_destroy [[$block findNet $name] getWire] }

# PATCHED LAYOUT
# The base with the new connections and without the cut nets' wiring; the new wiring is spliced in
# from the scratch session's routing
write_def $out/patched.def

# SCRATCH SESSION
# Each tapped net gets a branch net from its base pin nearest to the new pins. The branch ends on that
# pin, which the net's held wiring already reaches, so the spliced branch joins the net there.
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set branches {}
foreach name $tapped {
  set net [$block findNet $name]
  set new_iterms [dict get $gained $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $new_iterms {
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $new_iterms]}]
  set y [expr {$sum_y / [llength $new_iterms]}]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {$iterm in $new_iterms} continue
    if {[dict exists $taps $name]} {
      lassign [dict get $taps $name] tap_inst tap_pin
      # The table holds names as the netlist writes them, which the database escapes; findInst reads both
      if {[$iterm getInst] ne [$block findInst $tap_inst] || [[$iterm getMTerm] getName] ne $tap_pin} continue
    }
    lassign [centre $iterm] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $iterm $distance] }
  }
  if {$nearest eq ""} { error "tapped net $name has no base pin to branch from" }
  set branch [odb::dbNet_create $block eco_branch_[llength $branches]]
  foreach iterm [concat [list [lindex $nearest 0]] $new_iterms] {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend branches [list [$branch getName] $name [[[lindex $nearest 0] getInst] getName]/[[[lindex $nearest 0] getMTerm] getName]]
}
set branch_file [open $out/branches.tsv w]
puts $branch_file "branch\tnet\ttap_pin"
foreach branch $branches { puts $branch_file [join $branch \t] }
close $branch_file

# HELD WIRING
# Every other net becomes special, its wiring copied shape by shape into special wires, so that the
# router sees it as fixed and never moves it
set routed [concat [dict keys $created] $cut [lmap branch $branches { lindex $branch 0 }]]
set routed_set {}
foreach name $routed { dict set routed_set $name 1 }
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
  if {[dict exists $routed_set [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set it [odb::new_dbWireShapeItr]
    $it begin $wire
    while {[$it next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::delete_dbWireShapeItr $it
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
odb::delete_dbShape $shape
puts "ECO [llength [dict keys $created]] new, [llength $cut] cut and [llength $tapped] tapped nets; $held nets held"

# ROUTING
# Only the new, cut and branch nets are left regular, so the routers see nothing else to route
set_routing_layers -signal M2-M5
global_route -guide_file $out/route.guide -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $out/route_drc.rpt \
  -droute_end_iter $eco_route_iterations -verbose 1
write_def $out/scratch_routed.def
