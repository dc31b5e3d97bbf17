set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

# TIMING ECO ON THE ROUTED DATABASE
# Setup and hold are judged on extracted parasitics of the routed design. Where either misses, the resizer
# repairs it with the unchanged cells locked, and the touched nets lose their wires for the router's next
# session. With nothing to repair the routed database passes through unchanged.
read_db $build/detail_route.odb
read_guides $build/global_route.guide
set ::clock_tree_built 1
read_constraints $flow_dir/sdc/place.sdc
set_propagated_clock [all_clocks]
set_parasitics
dont_use_cells

set block [ord::get_db_block]

# SETTINGS
set min_clock_layer M4
set setup_target 5.0                        ;# ps
# The top level's own timing of the block, with its clock drive at the pins and its wires beside the block's,
# can read hold a few ps worse than the block alone. The block therefore keeps 7 ps at the flow's extraction,
# about 6 ps at sign-off's.
set hold_margin 7.0                         ;# ps above the SDC's hold uncertainty
set hold_buffer_percent 1
set slew_margin 10                          ;# percent

# Extraction drops the router's patches from the database in memory, and a database written after it came back
# with over a million violations in the ECO route. The routed database is therefore extracted in a session of
# its own (flow/eco_extract.tcl), and its parasitics are read here for each corner, because one extraction
# annotated one corner and left the fast one with none.
proc extract_routed {} {
    global build flow_dir
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
    foreach corner {SS FF} { read_spef -corner $corner $build/eco_extracted.spef }
}

proc clock_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set latency [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    if {![dict exists $latency $clock $corner]} { error "no $clock arrival at corner $corner on $pin_name" }
    return [sta::time_sta_ui [dict get $latency $clock $corner]]
}

# Worst setup and hold slack of the paths between clk and aclk, both ways, in the view that is loaded. Paths
# from ports count with the clock of their budget. A direction without paths is left out of the result.
proc crossing_slacks {label} {
    set slacks {}
    set line "ECO: $label,"
    foreach {from to} {aclk clk clk aclk} {
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
            if {[llength $path] == 0} {
                append line " $from to $to $check none,"
                continue
            }
            set slack [get_property [lindex $path 0] slack]
            dict set slacks [list $from $to $check] $slack
            append line [format " %s to %s %s %.1f ps," $from $to $check $slack]
        }
    }
    puts [string trimright $line ,]
    return $slacks
}

# Worst slack above its margin of the crossing checks, once aclk comes earlier by the given time. Launching
# earlier adds to setup and takes from hold, and capturing earlier does the reverse.
proc crossing_worst {slacks earlier} {
    global setup_target hold_margin
    set worst 1e9
    dict for {key slack} $slacks {
        lassign $key from to check
        set sign [expr {$from eq "aclk" ? 1 : -1}]
        if {$check eq "hold"} { set sign [expr {-$sign}] }
        set margin [expr {$check eq "setup" ? $setup_target : $hold_margin}]
        set worst [expr {min($worst, $slack + $sign * $earlier - $margin)}]
    }
    return $worst
}

proc view_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $setup $hold]
}

# SLEW ON EXTRACTED WIRES AT BOTH CORNERS
# repair_design judges a net on its own wire estimate. On run signoff-l3-e it counted a 55-pin fitter net
# (u_fitter/net12404) as repaired without adding a buffer, while the extracted wire (14.9 fF) left 15 of its pins
# at up to 0.332 ns at the fast corner, whose input pin capacitance is about a fifth above the slow corner's.
# Nets whose extracted slew comes within the margin of the limit at either corner are therefore found here from
# the timer's own report, and each is split: the half of its loads on the far side from the driver, along the
# longer side of the loads' box, moves to a new buffer placed at their centre.
set slew_limit 320.0                        ;# ps, the cells' max_transition and the specification's slew limit
set split_min_loads 4                       ;# fewer loads are a drive-strength matter, left to repair_design

proc near_slew_nets {limit margin} {
    global build
    set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
    set nets {}
    foreach corner {SS FF} {
        set report $build/eco_slew_$corner.txt
        file delete -force $report
        report_check_types -max_slew -violators -scenes $corner -digits 4 > $report
        if {![file exists $report]} { error "no slew report for corner $corner" }
        set file [open $report]
        set lines [split [read $file] \n]
        close $file
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack*" $line] ||
                    [regexp {^-+$} $line]} continue
            if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin]} {
                error "unparsed line in the slew report of corner $corner: $line"
            }
            set net [get_nets -of_objects [get_pins $pin]]
            dict set nets [get_full_name $net] $net
        }
    }
    set_max_transition $limit [current_design]
    return [dict values $nets]
}

# The timer's pins are kept as objects, because names with escaped brackets differ between it and the database.
proc split_net {net index min_loads} {
    set block [ord::get_db_block]
    set net_name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} { error "slew split: no database net for $net_name" }
    # A clock net keeps its tree; the tree's own repair is the clock stage's.
    if {[$db_net getSigType] eq "CLOCK"} {
        puts "ECO: slew on clock net $net_name, left to repair_design"
        return 0
    }
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set item [list $pin $x $y]
        if {[$iterm isOutputSignal]} { set driver $item } elseif {[$iterm isInputSignal]} { lappend loads $item }
    }
    if {$driver eq "" || [llength $loads] < $min_loads} {
        puts "ECO: slew on $net_name, [llength $loads] loads, left to repair_design"
        return 0
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low { lindex $load $axis }]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high { lindex $load $axis }]] / double([llength $high])}]
    set driver_position [lindex $driver $axis]
    set far [expr {abs($driver_position - $low_mean) > abs($driver_position - $high_mean) ? $low : $high}]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) / $dbu}]
    # insert_buffer appends a number to both names.
    set buffer [insert_buffer -buffer_cell BUFx10_ASAP7_75t_R \
        -load_pins [lmap load $far { lindex $load 0 }] -location [list $x $y] \
        -buffer_name eco_slew_buf$index -net_name eco_slew_net$index]
    puts [format "ECO: slew on %s, %d loads, %d moved to %s at (%.1f, %.1f) um" \
        $net_name [llength $loads] [llength $far] [get_full_name $buffer] $x $y]
    return 1
}

extract_routed
set slew_nets [near_slew_nets $slew_limit $slew_margin]
puts [format "ECO: before, %d nets within %d%% of the %.0f ps slew limit at SS or FF" \
    [llength $slew_nets] $slew_margin $slew_limit]

# MACRO CLOCK LEAD ON EXTRACTED WIRES
# The clock stage sets the macro branch's lead on placement estimates. Its measure is the macros' input hold
# and the pilot read's setup, which are logged here on the routed wires before any repair. A macro input that
# misses hold is repaired with the rest below.
set register_mean [mean_clock_arrival clk FF]
set macro_pins {}
set pilot_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    puts [format "ECO: before, %s clocked %.1f ps ahead of the clk registers' mean at the fast corner" $name \
        [expr {$register_mean - [clock_arrival $name/clk clk FF]}]]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} { lappend macro_pins $pin }
    }
    if {[string match u_pilot_buffer/* $name]} { lappend pilot_clocks [get_pins $name/clk] }
}
# A search frees the paths of the one before, so each slack is read at once.
set path [find_timing_paths -to $macro_pins -path_delay min]
if {[llength $path] == 0} { error "no hold path to a macro input" }
set macro_hold [get_property [lindex $path 0] slack]
set path [find_timing_paths -from $pilot_clocks -path_delay max]
if {[llength $path] == 0} { error "no path from a pilot macro" }
set pilot_read [get_property [lindex $path 0] slack]
puts [format "ECO: before, macro input hold %.1f ps, pilot read setup %.1f ps" $macro_hold $pilot_read]

# CLK AND ACLK BALANCE ON EXTRACTED WIRES
# The clock stages balance the two trees on placement estimates, which make the large clk tree slower than
# its routed wires. On the routed design of run signoff-l3-a aclk reached its registers 41 ps after clk at the
# slow corner, which cost the setup of the aclk-to-clk paths and the hold of the scan ports into aclk flops.
# The balance buffers at the aclk port are taken out from the port side. Each one brings aclk earlier by its
# stage delay, which the crossing checks gain or lose by direction, so the count taken out is the one that
# leaves the largest worst margin over the crossing checks of the functional and the shift view.
set clk_mean [mean_clock_arrival clk SS]
set aclk_mean [mean_clock_arrival aclk SS]
puts [format "ECO: before, clk mean arrival %.1f ps, aclk %.1f ps (slow corner)" $clk_mean $aclk_mean]
set crossings [crossing_slacks "before, func"]
if {[dict size $crossings] != 4} { error "the functional view lacks a crossing between clk and aclk" }
read_constraints $flow_dir/sdc/shift.sdc
set_propagated_clock [all_clocks]
dict for {key slack} [crossing_slacks "before, shift"] {
    if {![dict exists $crossings $key] || $slack < [dict get $crossings $key]} { dict set crossings $key $slack }
}
read_constraints $flow_dir/sdc/place.sdc
set_propagated_clock [all_clocks]

set chain {}
set net [[$block findBTerm aclk] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match aclk_*balance_* [$buffer getName]]} break
    set stage [expr {[clock_arrival [$buffer getName]/Y aclk SS] - [clock_arrival [$buffer getName]/A aclk SS]}]
    lappend chain [list $buffer $stage]
    set net [[$buffer findITerm Y] getNet]
}
set removals {}
set best_count 0
set best_worst [crossing_worst $crossings 0.0]
set earlier 0.0
set best_earlier 0.0
set count 0
foreach link $chain {
    lassign $link buffer stage
    incr count
    set earlier [expr {$earlier + $stage}]
    set worst [crossing_worst $crossings $earlier]
    puts [format "ECO: %d balance buffers out, aclk %.1f ps earlier, worst crossing margin %.1f ps" $count $earlier $worst]
    if {$worst > $best_worst} {
        set best_worst $worst
        set best_count $count
        set best_earlier $earlier
    }
}
set removals [lmap link [lrange $chain 0 [expr {$best_count - 1}]] { lindex $link 0 }]
puts [format "ECO: %d of %d aclk balance buffers to come out, aclk %.1f ps earlier, worst crossing margin %.1f ps expected" \
    [llength $removals] [llength $chain] $best_earlier $best_worst]

lassign [view_slacks] func_setup func_hold
read_constraints $flow_dir/sdc/shift.sdc
set_propagated_clock [all_clocks]
lassign [view_slacks] shift_setup shift_hold
read_constraints $flow_dir/sdc/place.sdc
set_propagated_clock [all_clocks]
puts [format "ECO: before, func setup %.1f ps, hold %.1f ps; shift hold %.1f ps" $func_setup $func_hold $shift_hold]

# SCAN-OUT GATES
# Each chain ends on its last flop, and 12 of the 16 end on flops without a reset, so those scan_out ports were
# unknown after reset in functional use (four-state check on the final netlist of run l3-f). Each scan_out
# port buffer is fed through an AND gate with test_mode, which is 1 in shift and capture, so that the port is
# 0 in functional use. The gates are added here on the routed design: added at scan stitching, they moved
# placement enough that global routing overflowed after its repair (run l3-g).
set scan_chains 16
set test_mode_port [$block findBTerm test_mode]
set test_mode_net [$test_mode_port getNet]
set test_mode_loads [lmap iterm [$test_mode_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $test_mode_loads] != 1 || ![string match BUF* [[[[lindex $test_mode_loads 0] getInst] getMaster] getName]]} {
    error "test_mode does not reach a single port buffer"
}
set test_mode_net [[[[lindex $test_mode_loads 0] getInst] findITerm Y] getNet]
set ungated {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set source ""
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
        error "scan_out\[$index\] is not driven by a port buffer"
    }
    set feed [[$source findITerm A] getNet]
    set feeder ""
    foreach iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set feeder [$iterm getInst] } }
    if {$feeder ne "" && [string match scan_out_gate_* [$feeder getName]]} continue
    lappend ungated [list $index $source]
}
puts "ECO: before, [llength $ungated] of $scan_chains scan_out ports without a test_mode gate"

# The router runs in a session of its own on the repaired database, because beside the timer and the
# extracted parasitics it ran out of the machine's 48 GB (killed at 46.7 GB in a trial on run signoff-l3-a).
set status [open $build/eco_status.txt w]
if {[llength $ungated] == 0 && [llength $removals] == 0 && [llength $slew_nets] == 0 && $func_setup >= $setup_target && $func_hold >= $hold_margin &&
        $shift_hold >= $hold_margin} {
    puts "ECO: nothing to repair"
    puts $status "changes 0"
    close $status
    write_guides $build/eco.guide
    write_db $build/eco_repair.odb
    exit
}

# LOCK THE UNCHANGED CELLS
# Only the cells that the resizer adds or resizes may move in legalization. The macros are LOCKED already and
# must stay so, so only the cells locked here are released afterwards.
set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] 1
    }
}

# REPAIR
global_route -start_incremental
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$gate_master eq "NULL"} { error "no AND2x2_ASAP7_75t_R" }
foreach item $ungated {
    lassign $item index buffer
    set input [[$buffer findITerm A] getNet]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $gated
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
foreach buffer $removals {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# Both directions are looked at again before any repair. The nets that lost a balance buffer carry no wire until
# the router's next session, so these figures lack that wire.
if {[llength $removals] > 0} {
    crossing_slacks "after the aclk balance, func"
    read_constraints $flow_dir/sdc/shift.sdc
    set_propagated_clock [all_clocks]
    crossing_slacks "after the aclk balance, shift"
    read_constraints $flow_dir/sdc/place.sdc
    set_propagated_clock [all_clocks]
}

set split 0
foreach net $slew_nets { incr split [split_net $net $split $split_min_loads] }
# test_mode is released while the design is repaired, as at the port buffers, since the resizer leaves a
# constant net alone and the gates add 16 loads to it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
# The resizer finds no estimate for the nets that it adds here and times them without wire (EST-0027), while
# every other net keeps its extracted parasitics. The ECO route and sign-off's extraction judge the result.
# The split adds a buffer to the far loads' paths, so setup is judged again before its repair.
lassign [view_slacks] func_setup func_hold
puts [format "ECO: after the slew repair, func setup %.1f ps, hold %.1f ps" $func_setup $func_hold]
if {$func_setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -repair_tns $repair_tns -max_passes $repair_passes
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $flow_dir/sdc/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $flow_dir/sdc/place.sdc
set_propagated_clock [all_clocks]

# The new and resized cells are legalized; every other cell stays where the router left it.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
        if {[dict exists $locked $name]} { $inst setPlacementStatus PLACED }
    }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# Every net on a touched cell loses its wires, so that the router reaches the moved pins.
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "ECO: %d cells added or resized, %d nets to route again" [llength $touched] [dict size $nets]]
global_connect
global_route -end_incremental

puts $status "changes [dict size $nets]"
close $status
write_guides $build/eco.guide
write_db $build/eco_repair.odb
