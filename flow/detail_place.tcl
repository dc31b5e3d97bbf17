source [file join [file dirname [info script]] setup.tcl]

read_db $build/global_place.odb
read_constraints $flow_dir/sdc/place.sdc
set_parasitics
dont_use_cells

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Hold is left to the clock tree stage, where the macro clock pins are moved off the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
detailed_placement
optimize_mirroring
check_placement

# Buffers added by the resizer come without supply connections.
global_connect

write_db $build/detail_place.odb
