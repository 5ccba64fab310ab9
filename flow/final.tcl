source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_4_fill
set final_dir $build_dir/final
file mkdir $final_dir

# DATABASE, DEF AND NETLIST
# These are written ahead of the extraction, which drops the router's patches from the database
write_db $final_dir/final.odb
write_def $final_dir/final.def
set physical_only [lsort -unique [concat $filler_cells $tap_master]]
write_verilog -remove_cells $physical_only $final_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $final_dir/final.spef
