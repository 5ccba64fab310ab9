source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_scan_stitch

# TIMING-DRIVEN PLACEMENT
# Going on from the first placement keeps the flops near the places that the chains were stitched by
global_placement -timing_driven -incremental -density $place_density

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the outside driver and load never meet the logic
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# DESIGN RULES
# This also builds the buffer trees of scan_en and the synchronized resets, which reach every flop
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement
check_placement

save_stage 3_3_place
