# Fits the setup and hold values of a timing model written by flow/timing_model.tcl to the block's slacks under
# the SDC's derates, and writes the hand-off model. Its clock-to-output tables are fitted to the block's output
# hold slacks for the early model (_min). Run in sta, with MODE, CORNER and BUILD set.
set flow_dir [file dirname [file normalize [info script]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set build $::env(BUILD)
if {$mode ni {func shift capture bist}} { error "MODE $mode is not one of func shift capture bist" }
if {$corner ni {SS FF}} { error "CORNER $corner is not SS or FF" }
set name corvallis_afc_${mode}_$corner
set raw $build/views_raw/$name.lib
set figures $build/views_raw/block_${mode}_$corner.txt

# MODEL
# One instance of the model, in a top module with a port of the same name and width for each of its pins.
read_liberty $raw
set cell [lindex [get_lib_cells -quiet $name/corvallis_afc] 0]
if {$cell eq ""} { error "$raw has no cell $name/corvallis_afc" }
set names {}
set declarations {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} { error "pin [$port name] of the model is $direction" }
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names [$port name]
    lappend declarations "  $direction $range[$port name];"
}
$ports finish
set top $build/views_raw/top_${mode}_$corner.v
set out [open $top w]
puts $out "module model_top ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  corvallis_afc block ([join [lmap port $names {string cat .$port ($port)}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
link_design model_top

# CONSTRAINTS
# The mode's SDC with its derates, as the top level would apply it, read with set_driving_cell and set_load
# ignored as for the model itself. The clocks stay ideal while it is read, since the model's clock pins would
# otherwise serve as reference pins for the port delays, which are set again below.
foreach command {set_driving_cell set_load} {
    rename $command sdc_$command
    proc $command {args} {}
}
source $flow_dir/sdc/$mode.sdc
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# FIT
# Each value's port gets an input delay that gives it the block's data arrival, and the value is then moved by
# the model's slack less the block's: a larger setup or hold value lowers the slack by as much.
proc model_end {port check transition launch clock edge} {
    set side [expr {$check eq "hold" ? "min" : "max"}]
    set ends [find_timing_paths -${transition}_from [get_ports $port] -${edge}_to [get_clocks $clock] \
        -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay]} continue
        if {[get_name [get_property $end startpoint_clock]] ne $launch} continue
        return $end
    }
    error "$port: no $check path to the $edge edge of $clock in the model"
}

set in [open $figures]
set shifts {}
set output_figures {}
foreach line [split [string trim [read $in]] \n] {
    if {[string match #* $line]} continue
    if {[llength $line] == 8} {
        lappend output_figures $line
        continue
    }
    if {[llength $line] != 7} { error "unparsed line of $figures: $line" }
    lassign $line pin related type transition launch block_slack block_arrival
    if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} { error "timing type $type in $figures" }
    # The reset inputs have no input delay, and the SDC bounds them with set_max_delay alone, which the top
    # level's own constraints replace: their values stay as written.
    if {$launch eq "unclocked"} {
        dict set shifts [list $pin $related $type $transition] 0.0
        continue
    }
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
    set side [expr {$check eq "hold" ? "-min" : "-max"}]
    set_input_delay -clock $launch $side 0.0 [get_ports $pin]
    set end [model_end $pin $check $transition $launch $related $edge]
    set origin [get_property [lindex [get_property $end points] 0] arrival]
    set_input_delay -clock $launch $side [expr {$block_arrival - $origin}] [get_ports $pin]
    set end [model_end $pin $check $transition $launch $related $edge]
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    if {abs($arrival - $block_arrival) > 0.01} { error "$pin: arrival $arrival in the model, $block_arrival in the block" }
    dict set shifts [list $pin $related $type $transition] [expr {[get_property $end slack] - $block_slack}]
}
close $in
if {[llength $output_figures] == 0} { error "no output hold figures in $figures" }

# OUTPUT HOLD
# The top level reads the early arrival at an output from the same clock-to-output table as the late arrival,
# and the table comes from the late path. Each port's -min output delay is set to give the block's required
# time, and the early model's table is then moved by the block's hold slack less the model's. The top level
# scales the table by its early derate, so the move is divided by the derate that the arc gets here, taken
# from the arc's delay with and without it.
proc output_hold_end {port transition clock edge} {
    set ends [find_timing_paths -${edge}_from [get_clocks $clock] -${transition}_to [get_ports $port] \
        -path_delay min -group_path_count 100 -endpoint_path_count 100 -sort_by_slack]
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_output_delay]} continue
        if {[[get_property $end startpoint] is_top_level_port]} continue
        return $end
    }
    error "$port: no hold path from the $edge edge of $clock in the model"
}

set table_shifts {}
set table_lines {}
foreach line $output_figures {
    lassign $line pin related type transition capture capture_edge block_slack block_required
    if {$type ni {rising_edge falling_edge}} { error "timing type $type in $figures" }
    set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set options [list -clock $capture -min]
    if {$capture_edge eq "fall"} { lappend options -clock_fall }
    set_output_delay {*}$options 0.0 [get_ports $pin]
    set end [output_hold_end $pin $transition $related $edge]
    set origin [sta::time_sta_ui [$end data_required_time]]
    set_output_delay {*}$options [expr {$origin - $block_required}] [get_ports $pin]
    set end [output_hold_end $pin $transition $related $edge]
    set required [sta::time_sta_ui [$end data_required_time]]
    if {abs($required - $block_required) > 0.01} { error "$pin: required $required in the model, $block_required in the block" }
    set model_slack [get_property $end slack]

    set clock_pin [lindex [[get_pins block/$related] vertices] 0]
    set clock_arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $clock_pin $edge min] arrival]]
    set derated [expr {[get_property [lindex [get_property $end points] 0] arrival] - $clock_arrival}]
    set arcs [get_timing_edges -from [get_pins block/$related] -to [get_pins block/$pin]]
    if {[llength $arcs] != 1} { error "$pin: [llength $arcs] timing arcs from $related in the model" }
    set delay [get_property $arcs delay_min_$transition]
    set derate [expr {$derated / $delay}]
    if {$derate < 0.5 || $derate > 1.5} { error "$pin: early derate $derate from $derated ps over $delay ps" }

    set shift [expr {($block_slack - $model_slack) / $derate}]
    dict set table_shifts [list $pin $related $type $transition] $shift
    lappend table_lines [format "%s %s %s cell_%s %.2f %.2f %.4f %.5f" $pin $related $type $transition $block_slack \
        $model_slack $derate $shift]
}

# MODEL WITH THE FITTED VALUES
set in [open $raw]
set lines [split [read $in] \n]
close $in
set out [open $build/views/$name.lib w]
set report [open $build/views_raw/fit_${mode}_$corner.txt w]
puts $report "# Setup and hold values of $name fitted to the block's derated slacks, generated by flow/timing_model_fit.tcl:"
puts $report "# pin, related clock, timing type, data transition, value as written and as fitted (ps)."
set pin ""
set related ""
set type ""
set key ""
set done 0
set largest 0.0
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> found]} { set pin $found; set related ""; set type "" }
    if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> found]} { set related $found }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> found]} { set type $found }
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} { set key [list $pin $related $type $transition] }
    if {$key ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
        if {![dict exists $shifts $key]} { error "no block figure for [join $key { }]" }
        set shift [dict get $shifts $key]
        set fitted [expr {$value + $shift}]
        puts $report [format "%s %s %s %s %.5f %.5f" {*}$key $value $fitted]
        set line [format "%s%.5f%s" $head $fitted $tail]
        set largest [expr {max($largest, abs($shift))}]
        incr done
        set key ""
    }
    puts $out $line
}
close $out
close $report
if {$done != [dict size $shifts]} { error "fitted $done values of [dict size $shifts]" }
puts [format "Model: %s, %d setup and hold values fitted, moved by up to %.2f ps" $name $done $largest]

# EARLY MODEL
# The hand-off model with its own library name and the moved clock-to-output tables. Its transition tables,
# checks and pins stay as they are, because the top level must map it onto the hand-off cell arc for arc.
set in [open $build/views/$name.lib]
set lines [split [read $in] \n]
close $in
set out [open $build/views/${name}_min.lib w]
set report [open $build/views_raw/fit_min_${mode}_$corner.txt w]
puts $report "# Clock-to-output tables of ${name}_min fitted to the block's derated output hold slacks, generated by\
    flow/timing_model_fit.tcl:"
puts $report "# pin, related clock, timing type, table, block and model hold slack (ps), early derate, shift (ps)."
puts $report [join $table_lines \n]
close $report
set pin ""
set related ""
set type ""
set key ""
set done 0
set renamed 0
foreach line $lines {
    if {[regexp {^library \(([^)]+)\) \{$} $line -> library] && $library eq $name} {
        set line "library (${name}_min) \{"
        incr renamed
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> found]} { set pin $found; set related ""; set type "" }
    if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> found]} { set related $found }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> found]} { set type $found }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> transition] && $type in {rising_edge falling_edge}} {
        set key [list $pin $related $type $transition]
    }
    if {$key ne "" && [regexp {^(\s*values\(")([-0-9.eE+, ]+)("\);\s*)$} $line -> head values tail]} {
        if {![dict exists $table_shifts $key]} { error "no output hold figure for [join $key { }]" }
        set shift [dict get $table_shifts $key]
        set moved [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }]
        set line "$head[join $moved ,]$tail"
        incr done
        set key ""
    }
    if {$key ne "" && [regexp {^\s*\}} $line]} { error "[join $key { }]: no values line of the form written by the model" }
    puts $out $line
}
close $out
if {$renamed != 1} { error "library $name named $renamed times in $build/views/$name.lib" }
if {$done != [dict size $table_shifts]} { error "fitted $done clock-to-output tables of [dict size $table_shifts]" }
set moves [dict values $table_shifts]
puts [format "Model: %s_min, %d clock-to-output tables fitted, moved by %.2f to %.2f ps" $name $done \
    [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves]]
