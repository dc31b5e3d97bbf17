source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn.odb

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo
global_connect

write_db $build/taps.odb
