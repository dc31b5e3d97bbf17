source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
read_db $build/$stage.odb
read_constraints $flow_dir/sdc/place.sdc
set_parasitics
estimate_parasitics -placement
file mkdir $build/reports

# TIMING
set out [open $build/reports/timing.rpt w]
puts $out "Stage $stage, slow corner, 5% derates, uncertainty from the SDC, placement parasitics"
puts $out [format "%-8s %12s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk aclk tck} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} { set worst NaN }
    puts $out [format "%-8s %12.1f %12.1f %10d" $clock $worst $total $failing]
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $build/reports/paths.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/electrical.rpt

# UTILIZATION
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 scan 0.0]
set vt_area [dict create L 0.0 R 0.0 SL 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    set kind [expr {[string match TAPCELL* $name] ? "taps" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {[string match SDFH* $name]} { dict set areas scan [expr {[dict get $areas scan] + $area}] }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] && $kind eq "cells"} {
        dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
    }
}
set out [open $build/reports/utilization.rpt w]
puts $out "Stage $stage"
puts $out [format "core             %10.1f um2" $core_area]
dict for {kind area} $areas { puts $out [format "%-16s %10.1f um2" $kind $area] }
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts $out [format "utilization      %10.4f" [expr {$used / $core_area}]]
set logic [expr {[dict get $areas cells] + [dict get $areas taps]}]
puts $out [format "cell density     %10.4f outside the macros" [expr {$logic / ($core_area - [dict get $areas macros])}]]
dict for {vt area} $vt_area {
    puts $out [format "%-16s %10.4f of the cell area" "${vt}VT share" [expr {$area / [dict get $areas cells]}]]
}
close $out

# PICTURE
write_def $build/$stage.def
