set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift capture bist}} { error "MODE $mode is not one of func shift capture bist" }
if {$corner ni {SS FF}} { error "CORNER $corner is not SS or FF" }

# LIBRARIES
# Only the corner's own Liberty is loaded, because with both corners in one session the fast model gets the slow
# clock-to-output delays.
set analysis_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
foreach lib [get_libs asap7sc7p5t_*] {
    if {![string match *_${corner}_* [$lib name]]} { error "[$lib name] is not a $corner library" }
}

# DESIGN
read_db $build/final.odb
read_spef $build/final_$corner.spef

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, which makes hold at the top level look
# better than it is. It also builds each output table on a port arrival that already holds the SDC's output
# load, so the top level's load came on top of it (9 ps pessimistic at SS on run l3-e). The mode's SDC is read
# with set_driving_cell and set_load ignored, and the top level supplies its own drive and load.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_constraints $flow_dir/sdc/$mode.sdc
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# MODEL
file mkdir $build/views
write_timing_model -library_name corvallis_afc_${mode}_$corner -cell_name corvallis_afc \
    $build/views/corvallis_afc_${mode}_$corner.lib
