source [file join [file dirname [info script]] setup.tcl]

read_physical
read_verilog $build/synth.v
link_design corvallis_afc
read_constraints $flow_dir/sdc/place.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE SIZE
# Taps are not placed yet, so their area is bounded from above by one tap every tap distance and an endcap at
# each end of every row.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set height [expr {sqrt($core_area / $target_aspect)}]
    set width [expr {$height * $target_aspect}]
    set taps [expr {($height / $row_height) * (2 + $width / $tap_distance)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}
# Both heights next to the ideal one are tried, with the width set from the aspect, and the one nearer the
# target utilization is kept.
set best {}
foreach rounding {floor ceil} {
    set candidate_height [expr {[tcl::mathfunc::$rounding [expr {$height / $height_step}]] * $height_step}]
    set candidate_width [expr {round($candidate_height * $target_aspect / $width_step) * $width_step}]
    set candidate_taps [expr {($candidate_height / $row_height) * (2 + $candidate_width / $tap_distance)}]
    set utilization [expr {($cell_area + $macro_area + $candidate_taps * $tap_area) / ($candidate_width * $candidate_height)}]
    set miss [expr {abs($utilization - $target_utilization)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $candidate_width $candidate_height] }
}
lassign $best miss width height
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, taps about %.0f, core %.3f x %.3f um" \
    $cell_area $macro_area $taps $width $height]

set row_length [expr {9 * 16.72 + 5 * $channel_width}]
if {$row_length > $width} {
    error [format "macro row of %.2f um does not fit a core %.2f um wide" $row_length $width]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $width}]
set core_ury [expr {$core_margin + $height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# MACRO ROW
proc macros_matching {macros master pattern} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set pilots [macros_matching $macros $pilot_master $pilot_pattern]
set pings {}
set pongs {}
foreach name $pilots {
    if {[regexp $ping_regexp $name]} { lappend pings $name }
    if {[regexp $pong_regexp $name]} { lappend pongs $name }
}
set tap_store [macros_matching $macros $pilot_master $tap_store_pattern]
set profile [macros_matching $macros $profile_master *]
if {[llength $pings] != 4 || [llength $pongs] != 4 || [llength $tap_store] != 1 || [llength $profile] != 1} {
    error "macro query found pings {$pings} pongs {$pongs} tap store {$tap_store} profile {$profile}"
}

# Macro origins are kept on the 0.054 um site grid in x. In y the row top is the core top, and the height step
# keeps the bottom on the M4 track grid.
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set macro_y [expr {$core_ury - 84.0}]
set x $core_llx
set channels {}
foreach ping $pings pong $pongs {
    place_macro -macro_name $ping -location [list $x $macro_y] -orientation MY -exact
    set channel_x [expr {$x + 16.72}]
    set x [snap [expr {$channel_x + $channel_width}] 0.054]
    lappend channels [list $channel_x $x]
    place_macro -macro_name $pong -location [list $x $macro_y] -orientation R0 -exact
    set x [snap [expr {$x + 16.72}] 0.054]
}
place_macro -macro_name [lindex $tap_store 0] -location [list $x $macro_y] -orientation MY -exact
set channel_x [expr {$x + 16.72}]
lappend channels [list $channel_x [expr {$channel_x + $channel_width}]]

# PROFILE MACRO
set band_middle [expr {($core_lly + $macro_y) / 2}]
set profile_x [snap [expr {$core_urx - $profile_east_gap - 14.63}] 0.054]
set profile_y [snap [expr {$band_middle - 3.0}] $height_step]
place_macro -macro_name [lindex $profile 0] -location [list $profile_x $profile_y] -orientation R0 -exact

# CHANNEL BLOCKAGES
# The channels carry their pair's BIST mux, write registers and read mux, so they are only partly blocked, to
# leave room for buffering and for the macro pins' routes.
foreach channel $channels {
    lassign $channel left right
    create_blockage -region [list $left $macro_y $right $core_ury] -max_density [expr {int($channel_density * 100)}]
}

# M7 RESERVATION
# One third of the M7 tracks is kept for the top level's buses. The tracks are blocked in bands of 48 of every
# 144, across the whole die, and the last partial period keeps the same share.
set m7 [[ord::get_db] getTech]
set m7 [$m7 findLayer $reserved_layer]
set die_width [expr {$core_urx + $core_margin}]
set die_height [expr {$core_ury + $core_margin}]
set track_count [expr {int(floor(($die_width - 0.016) / 0.064)) + 1}]
set band_tracks [expr {round($reserved_period_tracks * $reserved_share)}]
set band_offset [expr {($reserved_period_tracks - $band_tracks) / 2}]
set first 0
while {$first < $track_count} {
    set period [expr {min($reserved_period_tracks, $track_count - $first)}]
    set blocked [expr {$period == $reserved_period_tracks ? $band_tracks : round($period * $reserved_share)}]
    set start [expr {$first + ($period - $blocked) / 2}]
    set left [expr {0.016 + 0.064 * $start - 0.032}]
    set right [expr {0.016 + 0.064 * ($start + $blocked - 1) + 0.032}]
    odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] \
        [expr {round($die_height * $dbu)}]
    incr first $period
}

# PINS
set band_top [expr {$macro_y - 2.0}]
set west_list {}
set east_list {}
set centre_list {}
set south_list {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set side south
    foreach pattern $west_pins { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east_pins { if {[string match $pattern $name]} { set side east } }
    if {$name in $centre_pins} { set side centre }
    lappend ${side}_list $name
}
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $west_list -region [format "left:%.3f-%.3f" $core_lly $band_top]
set_io_pin_constraint -pin_names $east_list -region [format "right:%.3f-%.3f" $core_lly $band_top]
set_io_pin_constraint -pin_names $centre_list \
    -region [format "bottom:%.3f-%.3f" [expr {$centre - $centre_span / 2}] [expr {$centre + $centre_span / 2}]]
set_io_pin_constraint -pin_names $south_list -region [format "bottom:%.3f-%.3f" $core_llx $core_urx]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 0.096

file mkdir $build/reports
set report [open $build/reports/floorplan.rpt w]
puts $report [format "cell area        %.1f um2" $cell_area]
puts $report [format "macro area       %.1f um2" $macro_area]
puts $report [format "core             %.3f x %.3f um" $width $height]
puts $report [format "die              %.3f x %.3f um" $die_width $die_height]
puts $report [format "macro row        %.2f um at y %.3f" $row_length $macro_y]
close $report

write_db $build/floorplan.odb
