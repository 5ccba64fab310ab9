set clk_period 1000
set hclk_period 2500

source [file join [file dirname [info script]] silvereye_hsr.common.sdc]
