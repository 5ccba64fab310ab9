# The 1.1 GHz speed grade: the core clock at 909.1 ps, every port delay unchanged in picoseconds
set clk_period 909.1
set hclk_period 2500

source [file join [file dirname [info script]] silvereye_hsr.common.sdc]
