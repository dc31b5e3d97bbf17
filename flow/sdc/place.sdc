# The flow leaves test_mode and scan_en free, so that repair also sees the shift and bypass paths.
set clk_period 1017.253
set aclk_period 2034.505
source [file join [file dirname [info script]] common.sdc]
