set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift capture bist}} { error "MODE $mode is not one of func shift capture bist" }
if {$corner ni {SS FF}} { error "CORNER $corner is not SS or FF" }

# LIBRARIES
set analysis_corners [list $corner]
source $root/flow/setup.tcl
foreach lib [get_libs asap7sc7p5t_*] {
    if {![string match *_${corner}_* [$lib name]]} { error "[$lib name] is not a $corner library" }
}

# DESIGN
read_db $::env(CHECK_DB)
switch $::env(CHECK_PARASITICS) {
    spef {
        read_spef $::env(CHECK_SPEF)
    }
    placement {
        set_parasitics
        estimate_parasitics -placement
    }
    default {
        error "CHECK_PARASITICS $::env(CHECK_PARASITICS) is not spef or placement"
    }
}

# CONSTRAINTS
# As for the timing models themselves, the SDC is read with set_driving_cell ignored.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $flow_dir/sdc/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ARCS
# The model session sets the launch or capture clock and edge of each arc with the block's own arrival or
# required time, so both sessions see the same port timing. An input delay is assumed to count from a rising
# edge; the model session checks the arrival it gets.
source $root/scripts/timing_model_arcs.tcl
set arcs {}
foreach port $::env(CHECK_INPUTS) {
    lappend arcs [list $port setup] [list $port hold]
}
foreach port $::env(CHECK_OUTPUTS) {
    lappend arcs [list $port output] [list $port output_hold]
}

set lines {}
foreach arc $arcs {
    lassign $arc port kind
    if {[llength [get_ports -quiet $port]] != 1} { error "no port $port in the block" }
    set end [worst_arc_end $kind $port]
    if {$end eq ""} {
        lappend lines "$port $kind none"
        continue
    }
    if {[is_output_arc $kind]} {
        set clock [get_name [$end target_clk]]
        set edge [expr {[[$end target_clk_edge] transition] eq "v" ? "fall" : "rise"}]
    } else {
        set clock [get_name [get_property $end startpoint_clock]]
        set edge rise
    }
    lappend lines [format "%s %s %s %s %.4f %.4f" $port $kind $clock $edge [arc_slack $end] [arc_boundary $kind $end]]
}

set out [open $::env(CHECK_FIGURES) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
