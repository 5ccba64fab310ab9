source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_3_route_eco

# FILLER CELLS
# Every row is filled, with fillers of the implant beside them, so that wells and rails run unbroken from tap to tap
filler_placement $filler_cells
global_connect
check_placement

save_stage 5_4_fill
