set root [file dirname [file dirname [file normalize [info script]]]]
set case $::env(CHECK_CASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set variant $::env(CHECK_VARIANT)
if {$case ni {model flat}} { error "CHECK_CASE $case is not model or flat" }
if {$variant ni {plain loaded}} { error "CHECK_VARIANT $variant is not plain or loaded" }
if {$mode ni {func shift capture bist}} { error "MODE $mode is not one of func shift capture bist" }
if {$corner ni {SS FF}} { error "CORNER $corner is not SS or FF" }

# LIBRARIES
if {[info commands set_thread_count] eq ""} { proc set_thread_count {count} {} }
set analysis_corners [list $corner]
source $root/flow/setup.tcl
if {$case eq "model"} {
    set library corvallis_afc_${mode}_$corner
    read_liberty -max $views/$library.lib
    read_liberty -min $views/${library}_min.lib
    if {[llength [get_lib_cells -quiet $library/corvallis_afc]] == 0} { error "no cell $library/corvallis_afc" }
}

# TOP LEVEL
# scripts/model_top.py writes both top levels with the same top cells and net names. The loaded variant adds
# a CKINVDCx20 input on every timed block pin net.
set suffix [expr {$variant eq "loaded" ? "_loaded" : ""}]
read_verilog $out/top_$case$suffix.v
link_design corvallis_afc_top
if {$case eq "flat"} {
    read_spef $out/corvallis_afc_top${suffix}_$corner.spef
    # Open outputs, the top clock ports and the nets of unused block inputs have no parasitics. Any other driver
    # without them is an error.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {[regexp {^Found (\d+) partially} $name -> partial] && $partial > 0} {
            error "$partial drivers are partially annotated"
        }
        if {$name eq "" || [string match "Found *" $name] || $name in {top_clk top_aclk top_tck}} continue
        incr unannotated
        # sta gives an open pin the net NULL.
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net in {"" NULL}} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match load_*/A [get_full_name $load]]} {
                error "driver $name of a loaded net has no parasitics"
            }
        }
    }
    puts "parasitics: $unannotated unannotated drivers, none of them on a net into the block"
    # The clock buffer must see the wire of the block's clk net, not only the pin loads.
    with_output_to_variable text { report_net -digits 4 clk }
    puts $text
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> total] || $total < 10.0} {
        error "clk net of the block is not annotated (total capacitance [expr {[info exists total] ? $total : "?"}])"
    }
} else {
    set linked [[lindex [get_lib_cells -of_objects [get_cells u_block]] 0] liberty_library]
    if {[$linked name] ne $library} { error "u_block linked [$linked name], not $library" }
}

set pins {}
set source [open $out/top_pins.txt]
foreach line [split [string trim [read $source]] \n] {
    if {[llength $line] != 4} { error "unparsed line of top_pins.txt: $line" }
    lappend pins $line
}
close $source

# CLOCKS
# The periods and case values come from the mode's SDC, the rest repeats common.sdc, whose port budgets are
# replaced here by the top-level flops.
set sdc [open $views/$mode.sdc]
set mode_text [read $sdc]
close $sdc
foreach variable {clk_period aclk_period} {
    if {![regexp "\\nset $variable (\[0-9.\]+)" "\n$mode_text" -> value]} { error "$mode.sdc sets no $variable" }
    set $variable $value
}
create_clock -name clk -period $clk_period [get_ports top_clk]
create_clock -name aclk -period $aclk_period [get_ports top_aclk]
create_clock -name tck -period 20000 [get_ports top_tck]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk tck}]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $aclk_period}] [get_clocks aclk]
set_clock_uncertainty -setup 600 [get_clocks tck]

# MODE
# A held port's launch flop output carries the constant in both cases.
set cases [regexp -all -inline -line {^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]\s*$} $mode_text]
if {[llength $cases] / 3 != [llength [regexp -all -inline -line {^set_case_analysis.*$} $mode_text]]} {
    error "$mode.sdc has a set_case_analysis line of another form"
}
foreach {all value port} $cases {
    set index [lsearch -exact -index 0 $pins $port]
    if {$index < 0 || [lindex $pins $index 1] ne "input"} { error "no launch flop for $port" }
    set_case_analysis $value [get_pins [lindex $pins $index 3]]
}

# EXCEPTIONS
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The model has no macro cells. Its setup and hold values were fitted to slacks that already had this derate.
if {$case eq "flat"} {
    set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# FIGURES
# An input is timed from its launch flop and an output to its catch flop, which only the block pin connects.
proc worst_slack {kind pin side} {
    set instance [file dirname $pin]
    if {$kind eq "input"} {
        set ends [list -from [get_pins $instance/CLK]]
    } else {
        set ends [list -to [get_pins $pin]]
    }
    set worst none
    foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path is_unconstrained]} continue
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} { error "slack '$slack' through $pin" }
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
}
set lines {}
foreach entry $pins {
    lassign $entry bit kind clock pin
    if {$kind eq "tie"} continue
    lappend lines "$bit $kind setup [worst_slack $kind $pin max]"
    lappend lines "$bit $kind hold [worst_slack $kind $pin min]"
}
set figures [open $::env(CHECK_FIGURES) w]
puts $figures [join $lines \n]
close $figures
puts "figures: [llength $lines]"

# PATHS
if {[info exists ::env(CHECK_REPORT)]} {
    foreach bit $::env(CHECK_REPORT) {
        set index [lsearch -exact -index 0 $pins $bit]
        if {$index < 0} { error "CHECK_REPORT names $bit, which is no timed port" }
        lassign [lindex $pins $index] bit kind clock pin
        set ends [expr {$kind eq "input" ? [list -from [get_pins [file dirname $pin]/CLK]] : [list -to [get_pins $pin]]}]
        foreach side {max min} {
            puts "PATH $bit $side"
            report_checks {*}$ends -path_delay $side -format full_clock_expanded \
                -fields {slew cap input_pins} -digits 2
        }
    }
}
