source [file join [file dirname [info script]] setup.tcl]
load_stage 2_4_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse M5 straps, M6 and M7 straps, and an M8/M9 mesh whose M9 straps are the
# block's supply pins. M6 and M8 both run east-west, so the M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# A level whose supply pins must also meet the top's mesh when mirrored puts its M9 straps every half
# pitch, alternating VDD and VSS, on positions that are symmetric about the die's vertical centre line
# (a strap in the middle, or half a step from it), so that MY maps each strap onto one of its own net
if {[info exists mirrored_supply_pins] && $mirrored_supply_pins} {
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
  set core_llx [ord::dbu_to_microns [$core xMin]]
  set step [expr {[dict get $strap_m9 pitch] / 2}]
  set first [expr {$middle - $step * floor(($middle - $core_llx - [dict get $strap_m9 width] / 2) / $step)}]
  dict set strap_m9 spacing [expr {$step - [dict get $strap_m9 width]}]
  dict set strap_m9 offset [format %.3f [expr {$first - $core_llx}]]
  puts "PDN M9 straps every $step um from [format %.3f $first] um, offset [dict get $strap_m9 offset] um from the core"
}

foreach {layer settings} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 to M7 and from M8 to M9 break the cut spacing rules, so their cut pitch is widened
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Dense M5 straps over each macro land on its M4 supply stripes, which run east-west in every allowed orientation
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap_m5 width] -spacing [dict get $macro_strap_m5 spacing] \
  -pitch [dict get $macro_strap_m5 pitch] -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/2_5_pdn_$net.rpt
}

save_stage 2_5_pdn
