source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan

# FLOPS TO SCAN FLOPS
# The twin has two more pins, so each flop is rebuilt under its own name with D, CLK and QN as they were.
# SE goes to scan_en now, and SI stays open until the chains are stitched by location.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> plain vt]} continue
  if {![dict exists $scan_swaps $plain]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_swaps $plain]_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# A flop or latch left here has no scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    error "[$inst getName] ($name) is a flop without a scan twin"
  }
}
puts "SCAN swapped $swapped flops"

save_stage 2_2_scan_swap
