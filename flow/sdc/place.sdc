# MODE
# Placement and repair work on the functional view. Left free, scan_en and test_mode were timed
# as 1 ns inputs into every scan flop and reset mux, which only the 10 ns shift mode has.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set clk_period 1017.253
set aclk_period 2034.505
source [file join [file dirname [info script]] common.sdc]
