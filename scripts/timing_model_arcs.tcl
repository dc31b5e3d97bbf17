# ARC KINDS
# setup and hold from an input port, output (clock-to-output, late) and output_hold (early) to an output port
proc is_output_arc {kind} {
    return [expr {$kind in {output output_hold}}]
}

proc arc_side {kind} {
    return [expr {$kind in {hold output_hold} ? "min" : "max"}]
}

# PATH ENDS
# A path from an input straight to an output is neither a register check nor a clock-to-output path, so it is
# passed over here, as are set_max_delay ends.
proc worst_arc_end {kind port} {
    set side [arc_side $kind]
    set direction [expr {[is_output_arc $kind] ? "-to" : "-from"}]
    set ends [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 100 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {[$end is_unconstrained] || [$end is_path_delay]} continue
        set from_port [[get_property $end startpoint] is_top_level_port]
        if {[is_output_arc $kind]} {
            if {[$end is_output_delay] && !$from_port} { return $end }
        } elseif {![$end is_output_delay]} {
            return $end
        }
    }
    return ""
}

# Data arrival at an input port, or data required time at an output port (ps).
proc arc_boundary {kind end} {
    if {[is_output_arc $kind]} { return [sta::time_sta_ui [$end data_required_time]] }
    return [get_property [lindex [get_property $end points] 0] arrival]
}

proc arc_slack {end} {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { error "slack '$slack' of [get_full_name [get_property $end endpoint]]" }
    return $slack
}
