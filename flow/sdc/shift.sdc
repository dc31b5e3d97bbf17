# MODE
# Scan shift runs both scan clocks at 10 ns with the chains selected.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set clk_period 10000
set aclk_period 10000
source [file join [file dirname [info script]] common.sdc]
