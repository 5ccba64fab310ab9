# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry twice the cell derate at every corner
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# RASTERIZER AND DESCRIPTOR PORTS
set stream_inputs [get_ports {rast_valid rast_depth* rast_mask* rast_tag* rast_addr* rast_last desc_valid desc_data*}]
set stream_outputs [get_ports {rast_ready desc_ready}]
set_input_delay {*}$core_edge -max 450 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 450 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# SHADER PORT
set_input_delay {*}$core_edge -max 650 [get_ports wave_credit]
set_input_delay {*}$core_edge -min 0 [get_ports wave_credit]
set_output_delay {*}$core_edge -max 650 [get_ports {wave_valid wave_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {wave_valid wave_data*}]

# AHB-LITE PORT
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {$clk_period / 2}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {$clk_period / 2}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max [expr {$hclk_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max [expr {$hclk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]

# scan_en is timed against the core clock alone; its paths into the fabric flops fall under the bound on core-to-fabric paths
set_input_delay {*}$core_edge -max [expr {$clk_period / 2}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# CROSSINGS
# The pin resets are asynchronous and enter only the first stage of their reset synchronizer, so the wire to it is bounded by one core period and not held
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The AHB handshake holds address, data and write flag while its request and acknowledge pass two-flop synchronizers, so only the wire skew between them is bounded, by one core period, and hold is not checked
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The returned read data and the core reset state are held or synchronized in the fabric domain in the same way, and scan_en is static while the fabric flops capture
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
