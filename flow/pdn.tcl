source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS AT THE MACROS
# The rows are cut at every macro and its halo before the grid is built, so that the M1 and M2 rails end
# there. Drawn across the whole core, the rail on the row boundary 30 nm inside the macro row's lower edge
# shorted to the M2 obstruction of every macro in the row.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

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

# The staggered bump array has a column every half bump pitch, VDD and VSS in turn, and M9 one strap under each
# column. M8 and M9 carry power alone, so their straps are as wide as the layers allow, and M8 has eight straps
# of each rail per bump pitch. With two 1.6 um M8 straps, current reached the cells beyond the last bump column
# along M8 and the rails (run signoff-l3-a).
# The profile macro draws the most current per area, so a VDD and a VSS strap of M8 run along its upper and
# lower edges. Stripe offsets give the centre of the first stripe, which is VSS.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $profile_master} { set profile_box [$inst getBBox] }
}
set core_lly [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
set profile_middle [expr {([$profile_box yMin] + [$profile_box yMax]) / 2.0 / [$block getDefUnits]}]
set m8_pitch [expr {$bump_pitch / 8}]
set m8_offset [expr {fmod($profile_middle - $core_lly - $m8_pitch / 4 + $m8_pitch, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $top_strap_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $top_strap_width}] -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock vias between the upper straps break the cut spacing of V6, V7 and V8, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The pilot macros take M5 over their M4 pins. The profile macro sits in the logic band under one M6 strap of
# the core grid, which carried its whole current sideways to the M7 straps and gave the worst drop of the
# block (run signoff-l3-a), so its own grid adds dense M5 and M6 and joins M7 directly. Its M6 reaches past
# the macro's sides to the M7 straps on either side.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $pilot_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name profile -voltage_domains CORE -macro -cells [list $profile_master] \
    -halo [list $profile_grid_reach $macro_halo $profile_grid_reach $macro_halo]
add_pdn_stripe -grid profile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid profile -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid profile -layers {M2 M5}
add_pdn_connect -grid profile -layers {M4 M5}
add_pdn_connect -grid profile -layers {M5 M6}
add_pdn_connect -grid profile -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $build/pdn.odb
