source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_place"}]
set mode $::env(MODE)
read_db $build/$stage.odb
read_constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$flow_dir/sdc/$mode.sdc"}]
set_parasitics
estimate_parasitics -placement

# OpenSTA passes no edge through an ICG whose SE is held at 1, as in shift mode, and leaves the gated
# registers unclocked. Sign-off times them through the gate, so this session declares the gated clock too.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    create_generated_clock -name [get_full_name $gate]_gclk -source [get_ports clk] -divide_by 1 $output
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]

# check_setup does not report ports, so every port with a timing path is asked for an unconstrained one.
set loose {}
foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $side $port -unconstrained -group_path_count 1] {
        if {[$path is_unconstrained]} { lappend loose [get_full_name $port] }
    }
}
if {[llength $loose]} {
    append findings "\n[llength $loose] unconstrained ports: [lrange $loose 0 19]"
    set findings [string trim $findings]
}

file mkdir $build/reports
set out [open $build/reports/constraints_$mode.rpt w]
puts $out [expr {$findings eq "" ? "check_setup clean" : $findings}]
close $out
if {$findings ne ""} {
    puts $findings
    error "constraints of mode $mode leave endpoints or ports unconstrained"
}
puts "Constraints of mode $mode: check_setup clean"
