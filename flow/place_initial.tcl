source [file join [file dirname [info script]] setup.tcl]
load_stage 2_5_pdn

# A plain first placement gives the flop positions that the scan chains are stitched by
global_placement -density $place_density

# A level with spare cells adds them here, with the revision group, before the chains are stitched
if {[info exists spare_pitch]} {
  source [file join [file dirname [info script]] spares.tcl]
}

save_stage 3_1_place_initial
