source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan.odb
read_constraints $flow_dir/sdc/place.sdc
set_parasitics
dont_use_cells

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Buffers added by the resizer come without supply connections.
global_connect

write_db $build/global_place.odb
