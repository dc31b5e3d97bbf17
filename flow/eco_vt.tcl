set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

# THRESHOLD SWAP ECO ON THE ROUTED DATABASE
# Setup that the ECO's reroute leaves short is recovered by swapping cells to their SLVT twins, which have the
# same footprint and pins, so no wire changes. On run l3-l the ECO's slew repair put a BUFx3 repeater on a long
# lane net, and its routed wire left the lane's sine-to-accumulator paths 28.4 ps short at SS.
set setup_target 3.0                        ;# ps
set hold_floor 5.0                          ;# ps, worst hold that a clock leaf swap may leave
set rounds 6

exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $flow_dir/eco_vt_extract.tcl >@ stdout 2>@ stderr
read_db $build/eco.odb
set ::clock_tree_built 1
foreach corner {SS FF} { read_spef -corner $corner $build/eco_vt_extracted.spef }
read_constraints $flow_dir/sdc/place.sdc
set_propagated_clock [all_clocks]

proc worst {side} { return [sta::time_sta_ui [sta::worst_slack_cmd $side]] }
proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> stem vt]} { return "NULL" }
    if {[string match DLL* $stem] || [string match ICG* $stem]} { return "NULL" }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} { return "NULL" }
    return $twin
}
puts [format "ECO: before the threshold swap, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# DATA PATHS
# Every cell on a path within the target, flops included, goes to SLVT.
set swapped 0
for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 4 \
        -slack_max $setup_target -sort_by_slack]
    set insts {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [[get_property $point pin] instance]
            if {$inst ne "NULL"} { dict set insts [sta::sta_to_db_inst $inst] 1 }
        }
    }
    set count 0
    foreach inst [dict keys $insts] {
        set twin [slvt_twin $inst]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr count
    }
    incr swapped $count
    if {$count == 0} break
}
puts [format "ECO: %d cells to SLVT on the data paths, setup %.1f ps, hold %.1f ps" $swapped [worst max] [worst min]]

# LAUNCH CLOCK LEAVES
# Where a path is still short, the leaf buffer that clocks its launch flop goes to SLVT, and the launch comes a
# few ps earlier. The swap is undone if it leaves hold anywhere under the floor.
# The drivers are gathered first, because a new search frees the paths of the one before.
set drivers {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $setup_target -sort_by_slack] {
    set start_pin [get_property $path startpoint]
    if {[$start_pin is_top_level_port]} continue
    set clock_pin [[sta::sta_to_db_inst [$start_pin instance]] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers [$iterm getInst] 1 }
    }
}
set leaves 0
foreach driver [dict keys $drivers] {
    set twin [slvt_twin $driver]
    if {$twin eq "NULL"} continue
    set master [$driver getMaster]
    $driver swapMaster $twin
    if {[worst min] < $hold_floor} {
        $driver swapMaster $master
        puts "ECO: [$driver getName] kept at [$master getName], hold would fall under $hold_floor ps"
        continue
    }
    incr leaves
    puts [format "ECO: clock leaf %s to SLVT, setup %.1f ps, hold %.1f ps" [$driver getName] [worst max] [worst min]]
}
puts [format "ECO: after the threshold swap, %d cells and %d clock leaves, setup %.1f ps, hold %.1f ps" \
    $swapped $leaves [worst max] [worst min]]

write_db $build/eco_vt.odb
