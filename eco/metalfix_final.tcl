# Final views of revision 2 from the spliced DEF: database, DEF, netlist and parasitics, as the flow's
# final stage writes them
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_physical_views
read_def $::env(ECO_DEF)
read_timing_views
read_constraints
set final_dir $build_dir/final
file mkdir $final_dir

# DATABASE, DEF AND NETLIST
write_db $final_dir/final.odb
write_def $final_dir/final.def
set physical_only [lsort -unique [concat $filler_cells $tap_master]]
write_verilog -remove_cells $physical_only $final_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $final_dir/final.spef
