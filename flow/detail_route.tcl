source [file join [file dirname [info script]] setup.tcl]

read_db $build/global_route.odb
read_guides $build/global_route.guide

# SETTINGS
set min_clock_layer M4
# A trial route may stop after fewer passes (ROUTE_ITERATIONS), leaving its violations in the report.
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]

# ROUTE
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter $route_iterations -verbose 1

global_connect
write_db $build/detail_route.odb
