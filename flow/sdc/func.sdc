# MODE
# Functional use holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set clk_period 1017.253
set aclk_period 2034.505
source [file join [file dirname [info script]] common.sdc]
