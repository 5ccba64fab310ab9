set clk_period 10000
set hclk_period 10000

# SCAN SHIFT
# Hold scan_en high so that every flop takes its scan input and only the shift paths are timed at the tester clock
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] silvereye_hsr.common.sdc]
