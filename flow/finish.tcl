set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/eco_vt.odb

# FILL
set fill_masters {}
foreach vt {L R SL} {
    foreach stem {FILLERxp5 FILLER} {
        lappend fill_masters ${stem}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement

# DATABASE, DEF AND NETLIST
write_db $build/final.odb
write_def $build/final.def

# Taps, fillers and decaps have no simulation model, so they are left out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# PARASITICS
# The platform's extraction rules hold one RC model, and the FF file is a copy of the SS one. Extraction drops
# the router's patches, which is why the database and DEF are written first.
file delete -force $build/final_SS.spef $build/final_FF.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_SS.spef
if {![file exists $build/final_SS.spef]} { error "extraction gave no parasitics; is the database routed?" }
file copy $build/final_SS.spef $build/final_FF.spef

# TIMING OF THE FINAL DATABASE
# The flow's own extraction, read back for each corner, is judged in the functional and shift views. On the
# routed design of run signoff-l3-a it gave sign-off's worst setup slack (-19.2 ps) and came within 2.3 ps of
# its hold slack at SS.
set ::clock_tree_built 1
foreach corner {SS FF} { read_spef -corner $corner $build/final_SS.spef }
foreach view {place shift} {
    read_constraints $flow_dir/sdc/$view.sdc
    set_propagated_clock [all_clocks]
    puts [format "Final: %s view, setup %.1f ps, hold %.1f ps" $view \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
read_constraints $flow_dir/sdc/place.sdc
set_propagated_clock [all_clocks]
puts [format "Final: clk mean arrival %.1f ps, aclk %.1f ps at SS; %.1f and %.1f ps at FF" \
    [mean_clock_arrival clk SS] [mean_clock_arrival aclk SS] [mean_clock_arrival clk FF] [mean_clock_arrival aclk FF]]
