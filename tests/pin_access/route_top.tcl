set platform_dir $::env(PLATFORM_DIR)
set pin_dir $::env(PIN_DIR)
set_thread_count 4

# VIEWS AND NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PIN_BLOCK_LEF)
read_verilog $pin_dir/pinaccess_top.v
link_design pinaccess_top

# FLOORPLAN
# The margin is a multiple of 0.576 um, the least common multiple of the M2 to M7 pitches, so that a
# block placed at R0 on an origin of that kind keeps its own tracks on the top's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[$block findInst u_block] getMaster]
set margin 25.344
set die_width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set die_height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl

# BLOCK AND BUFFER RING
place_inst -name u_block -location [list $::env(PIN_ORIGIN_X) $::env(PIN_ORIGIN_Y)] \
  -orientation $::env(PIN_ORIENTATION) -status FIRM
set block_box [[$block findInst u_block] getBBox]
puts "block $::env(PIN_ORIENTATION) at [$block_box xMin] [$block_box yMin]"

# The ring is laid out for a block whose placed box starts at the origin, in every orientation
set origin [list [expr {round($::env(PIN_ORIGIN_X) * $dbu)}] [expr {round($::env(PIN_ORIGIN_Y) * $dbu)}]]
if {[list [$block_box xMin] [$block_box yMin]] ne $origin} {
  error "block box starts at [$block_box xMin] [$block_box yMin], not at the origin $origin"
}

source $pin_dir/ring.tcl
detailed_placement
check_placement -verbose

# The placement is kept apart, as the router stops without a layout when a pin has no access
write_def $pin_dir/placed.def

# ROUTING
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $pin_dir/congestion.rpt -verbose
detailed_route -output_drc $pin_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}
puts "unrouted nets: $unrouted"

write_def $pin_dir/pinaccess_top.def
write_db $pin_dir/pinaccess_top.odb
