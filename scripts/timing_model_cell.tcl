set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift capture bist}} { error "MODE $mode is not one of func shift capture bist" }
if {$corner ni {SS FF}} { error "CORNER $corner is not SS or FF" }

# MODELS
# The hand-off model times the late side and the early model (_min) the early side, as the top level reads
# them. The hand-off model is read first, so the wrapper links its cell.
read_liberty -max $::env(CHECK_MODEL)
read_liberty -min $::env(CHECK_MIN_MODEL)
set library corvallis_afc_${mode}_$corner
set cell [lindex [get_lib_cells -quiet $library/corvallis_afc] 0]
if {$cell eq ""} { error "$::env(CHECK_MODEL) has no cell $library/corvallis_afc" }
set min_cell [lindex [get_lib_cells -quiet ${library}_min/corvallis_afc] 0]
if {$min_cell eq ""} { error "$::env(CHECK_MIN_MODEL) has no cell ${library}_min/corvallis_afc" }

# sta maps the early cell onto the linked one by pin and arc names, and only warns where one is missing, which
# leaves the hand-off model's own arc on the early side. Both cells must have the same pins and arcs.
proc cell_outline {cell} {
    set outline {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        lappend outline [list pin [$port name] [sta::liberty_port_direction $port]]
    }
    $ports finish
    # A clock tree path arc has no from pin.
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        lappend outline [list arcs [expr {$from eq "NULL" ? "-" : [$from name]}] [[$arcs to] name] [$arcs role]]
    }
    return $outline
}
if {[cell_outline $cell] ne [cell_outline $min_cell]} {
    error "the pins or timing arcs of $::env(CHECK_MIN_MODEL) differ from those of $::env(CHECK_MODEL)"
}

# WRAPPER
# One instance of the model, with a port of the same name and width for every pin.
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} { error "pin $name of the model is $direction" }
    set range ""
    if {[$port is_bus]} {
        set members [$port member_iterator]
        set bits {}
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
$ports finish
set wrapper $::env(CHECK_WRAPPER)
set out [open $wrapper w]
puts $out "module corvallis_afc_wrapper ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  corvallis_afc block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design corvallis_afc_wrapper
set linked [[lindex [get_lib_cells -of_objects [get_cells block]] 0] liberty_library]
if {[$linked name] ne $library} { error "the wrapper linked [$linked name]/corvallis_afc, not $library/corvallis_afc" }

# CONSTRAINTS
# The mode's own SDC, clocks, budgets, loads and derates, read with set_driving_cell ignored as for the block.
# The clocks stay ideal while it is read, because the model's clock pins would otherwise serve as reference
# pins, and an input delay with a reference pin can't be replaced below. The macro derate finds no macro
# cells here and warns.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $root/flow/sdc/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ARCS
# Each arc's port delay is first set to zero, which gives the time that the delay counts from, and then set
# so that the port sees the block's arrival or required time.
source $root/scripts/timing_model_arcs.tcl
proc set_port_delay {kind port clock edge value} {
    set options [list -clock $clock -[arc_side $kind]]
    if {$edge eq "fall"} { lappend options -clock_fall }
    if {[is_output_arc $kind]} {
        set_output_delay {*}$options $value [get_ports $port]
    } else {
        set_input_delay {*}$options $value [get_ports $port]
    }
}

set lines {}
set figures [open $::env(CHECK_FIGURES)]
foreach line [split [string trim [read $figures]] \n] {
    if {[llength $line] == 3 && [lindex $line 2] eq "none"} {
        lassign $line port kind
    } elseif {[llength $line] == 6} {
        lassign $line port kind clock edge block_slack block_boundary
    } else {
        error "unparsed line of the block figures: $line"
    }
    if {[llength [get_ports -quiet $port]] != 1} { error "no pin $port on the model" }
    if {[llength $line] == 3} {
        set end [worst_arc_end $kind $port]
        lappend lines [expr {$end eq "" ? "$port $kind none" : [format "%s %s %.4f" $port $kind [arc_slack $end]]}]
        continue
    }
    set_port_delay $kind $port $clock $edge 0.0
    set end [worst_arc_end $kind $port]
    if {$end eq ""} {
        lappend lines "$port $kind none"
        continue
    }
    set origin [arc_boundary $kind $end]
    set delay [expr {[is_output_arc $kind] ? $origin - $block_boundary : $block_boundary - $origin}]
    set_port_delay $kind $port $clock $edge $delay
    set end [worst_arc_end $kind $port]
    lappend lines [format "%s %s %.4f %.4f" $port $kind [arc_slack $end] [arc_boundary $kind $end]]
}
close $figures

set out [open $::env(CHECK_RESULTS) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
