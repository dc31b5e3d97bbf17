# MODE
# Launch-on-capture pulses at the functional periods with the reset synchronizers bypassed and scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set clk_period 1017.253
set aclk_period 2034.505
source [file join [file dirname [info script]] common.sdc]
