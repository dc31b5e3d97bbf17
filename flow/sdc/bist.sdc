# MODE
# BIST runs with both test controls low. The BIST mux select is a register, so both legs of every macro mux
# are timed here as in func, and the mode differs only in which logic toggles.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set clk_period 1017.253
set aclk_period 2034.505
source [file join [file dirname [info script]] common.sdc]
