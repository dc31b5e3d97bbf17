set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/detail_place.odb
read_constraints $flow_dir/sdc/place.sdc
set_parasitics
dont_use_cells

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# SETTINGS
set min_clock_layer M4
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10.0            ;# ps, aclk mean arrival against clk at the slow corner

# MACRO CLOCK PINS
# The macros come off the clock net before the tree is built, so that the builder balances the registers
# alone. The next stage hangs them back on the register tree, ahead of the registers.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst findITerm clk] disconnect }
}

# TREES
# One tree per clock port, from LVT buffers, with the clock wires on M5 and above.
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLK AND ACLK BALANCE
# Crossings between clk and aclk are timed as synchronous, so the smaller aclk tree gets delay buffers at its root
# until its mean register arrival is within a tolerance of the clk tree's at the slow corner.
proc clock_root_net {clock_port} {
    set block [ord::get_db_block]
    return [[$block findBTerm $clock_port] getNet]
}
set clk_mean [mean_clock_arrival clk SS]
set aclk_mean [mean_clock_arrival aclk SS]
set inserted 0
while {$clk_mean - $aclk_mean > $clock_balance_tolerance && $inserted < 20} {
    set root [clock_root_net aclk]
    set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
    set location [list [expr {[$port_box xCenter] / $dbu}] [expr {([$port_box yCenter] / $dbu) + 2.0 + $inserted}]]
    insert_buffer -net [$root getName] -buffer_cell $clock_delay_buffer -location $location \
        -buffer_name aclk_balance_$inserted -net_name aclk_balance_net_$inserted
    incr inserted
    estimate_parasitics -placement
    set aclk_mean [mean_clock_arrival aclk SS]
}
puts [format "Clocks: clk mean arrival %.1f ps, aclk %.1f ps after %d balance buffers (slow corner)" \
    $clk_mean $aclk_mean $inserted]

# The macro clock pins stay off the tree until the next stage.
global_connect
write_db $build/clock_tree.odb
