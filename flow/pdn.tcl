source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 pair sits in the middle of the free tracks between two reserved bands. The bands repeat every
# strap period from the die edge, and the grid's offsets count from the core edge.
set block [ord::get_db_block]
set core_llx [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
set band_tracks [expr {round($reserved_period_tracks * $reserved_share)}]
set free_middle [expr {0.016 + 0.064 * ($reserved_period_tracks - 0.5)}]
set pair_width [expr {3 * $m7_strap_width}]
set m7_offset [expr {fmod($free_middle - $pair_width / 2 - $core_llx + $strap_period, $strap_period)}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $strap_period \
    -offset $m7_offset

# Each rail gets a bump every bump pitch, so each M9 rail has one strap per bump column and M8 has two per
# bump row.
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch [expr {$bump_pitch / 2}] \
    -spacing [expr {$bump_pitch / 4 - $top_strap_width}] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $top_strap_width}] -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock vias between the upper straps break the cut spacing of V6, V7 and V8, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $pilot_master $profile_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build/pdn.odb
