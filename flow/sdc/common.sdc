# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -hold 8 [get_clocks {clk aclk tck}]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $aclk_period}] [get_clocks aclk]
set_clock_uncertainty -setup 600 [get_clocks tck]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which this sets up after the tree is built.
source /opt/signoff/sdc.tcl

# CLK PILOT INPUT
set outside [at_mean_arrival clk]
set pilot_inputs [get_ports {s_axis_pilot_tdata[*] s_axis_pilot_tuser[*] s_axis_pilot_tlast s_axis_pilot_tvalid}]
set_input_delay {*}$outside -max 410 $pilot_inputs
set_input_delay {*}$outside -min 0 $pilot_inputs
set_output_delay {*}$outside -max 410 [get_ports s_axis_pilot_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_pilot_tready]

# CLK SAMPLE INPUT
set sample_inputs [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid}]
set_input_delay {*}$outside -max 460 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 460 [get_ports s_axis_sample_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_sample_tready]

# CLK DEROTATED OUTPUT
set derot_outputs [get_ports {m_axis_derot_tdata[*] m_axis_derot_tvalid}]
set_output_delay {*}$outside -max 510 $derot_outputs
set_output_delay {*}$outside -min 0 $derot_outputs
set_input_delay {*}$outside -max 510 [get_ports m_axis_derot_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_derot_tready]

# CLK SCAN AND TEST CONTROLS
set scan_budget [expr {$clk_period / 2}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ACLK REGISTER INTERFACE
set outside [at_mean_arrival aclk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -max 900 $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max 900 $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# TCK TAP
# Under IEEE 1149.1 tms and tdi change on the falling edge of tck and are sampled on the rising edge, and tdo
# changes on the falling edge for the next device to sample on the rising edge. Each budget therefore counts
# between opposite edges, which leaves 2 ns inside the block.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -clock_fall -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]

# RESETS
# Each reset is asserted asynchronously at its port and released through its own synchronizer, so it has no
# input delay. Its path to the synchronizer clears and to the gated ready and valid outputs is kept within one
# period of its domain clock, and hold does not apply to an asynchronous assertion.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TCK CROSSINGS
# The BIST start bit enters the clk domain through a two-flop synchronizer. The wire into its first stage is held
# to one clk period, so the synchronizer keeps its settling time, and hold is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The TAP captures BIST status only after it has seen done, and the flags are final before done is set. Holding
# every status bit to one clk period keeps done from reaching the TAP ahead of the flags it reports.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their own delays carry a 10% derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
