set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} { error "CORNER is $corner, not SS or FF" }
set analysis_corners [list $corner]
source $root/flow/setup.tcl

# A setup.tcl that ignores analysis_corners reads the slow libraries, so the corner is checked on what was loaded.
set cell_libraries [get_libs asap7sc7p5t_*]
if {[llength $cell_libraries] == 0} { error "no standard-cell libraries loaded" }
foreach library $cell_libraries {
    if {![string match *_${corner}_* [get_name $library]]} { error "corner $corner, but [get_name $library] is loaded" }
}

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/cts.odb"}]
read_db $check_db
read_constraints $flow_dir/sdc/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

# ARRIVALS
# Late arrival of the active edge at each clock pin, less the time of the clock edge that triggers it, so a
# register clocked on the falling edge of tck counts from 10 ns. DFFL and SDFL flops take the falling pin edge.
proc insertion_delays {pins edge_time} {
    set delays {}
    foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set transition [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
        set arrival [get_property $pin arrival_max_$transition]
        if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
        lappend delays [list [get_full_name $pin] $master [expr {$arrival - $edge_time}]]
    }
    return $delays
}

set macro_masters [list $pilot_master $profile_master]
set rows {}
set macro_rows {}
foreach clock_name {clk aclk tck} {
    set clock [get_clocks $clock_name]
    set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set delays [concat \
        [insertion_delays [all_registers -rise_clock $clock_name -clock_pins -edge_triggered] 0.0] \
        [insertion_delays [all_registers -fall_clock $clock_name -clock_pins -edge_triggered] $fall_time]]
    set registers {}
    set macros {}
    foreach delay $delays {
        lassign $delay pin master value
        if {$master in $macro_masters} { lappend macros [list $pin $value] } else { lappend registers $value }
    }
    if {[llength $registers] == 0} { error "no registers on clock $clock_name" }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend rows [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock_name [llength $registers] $low $mean $high \
        [expr {$high - $low}]]
    foreach macro [lsort -index 0 $macros] {
        lassign $macro pin delay
        lappend macro_rows [format "%-44s %-6s %9.1f %9.1f" $pin $clock_name $delay [expr {$delay - $mean}]]
    }
}

# TABLE
set lines [list "Clock insertion delay, corner $corner, func constraints, $parasitics, propagated clocks (ps)" \
    [format "%-6s %9s %9s %9s %9s %9s" clock registers min mean max skew] {*}$rows "" \
    "SRAM clock pins against the register mean of their clock (ps, negative is early)" \
    [format "%-44s %-6s %9s %9s" pin clock arrival offset] {*}$macro_rows]
puts [join $lines \n]

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] { incr macro_count [[$inst getMaster] isBlock] }
if {[llength $macro_rows] != $macro_count} { error "[llength $macro_rows] SRAM clock pins clocked, of $macro_count macros" }
file mkdir $build/reports
set out [open $build/reports/clock_[string tolower $corner].rpt w]
puts $out [join $lines \n]
close $out
