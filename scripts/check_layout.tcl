set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/flow"}]
if {![info exists ::env(CHECK_DB)]} { set ::env(CHECK_DB) $build/final.odb }
if {![file exists $::env(CHECK_DB)]} {
    puts [format "%-5s %-22s %s" FAIL database "no routed database $::env(CHECK_DB)"]
    puts "LAYOUT CHECK FAILED: 1 checks"
    exit 1
}

# FLOORPLAN ITEMS
# The floorplan check runs first on the routed database, utilization and pin edges included. It leaves its report
# proc, failure count, block and the M7 tracks, bands and blocked flags behind for the items below.
set layout_check 1
source $root/scripts/check_floorplan.tcl

# TARGETS
set want_slvt 0.25
set want_hold 0.08
set want_signal_tracks 0.50

# CELL MIX
# Hold buffers are the buffers the resizer adds in hold repair, which it names hold and a number in every stage,
# and every delay cell (HB), which only hold repair places. The clock tree's latency buffers (delaybuf) are part
# of the tree and are not counted.
set cells 0
set cell_area 0.0
set slvt_cells 0
set slvt_area 0.0
set hold_cells 0
set hold_area 0.0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown $name
    } elseif {$flavour eq "SL"} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
    if {[string match HB* $name] || ([string match BUF* $name] && [regexp {(^|/)hold[0-9]+$} [$inst getName]])} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    report cells.slvt 0 "no standard cells"
    report cells.hold 0 "no standard cells"
} else {
    set unknown [lsort -unique $unknown]
    set slvt_share [expr {double($slvt_cells) / $cells}]
    set detail [format "%d of %d cells SLVT (%.2f%%, limit %.0f%%), %.2f%% of the cell area" \
        $slvt_cells $cells [expr {100 * $slvt_share}] [expr {100 * $want_slvt}] [expr {100 * $slvt_area / $cell_area}]]
    if {[llength $unknown]} { append detail ", no VT flavour in [lrange $unknown 0 4]" }
    report cells.slvt [expr {$slvt_share <= $want_slvt && [llength $unknown] == 0}] $detail
    set hold_share [expr {$hold_area / $cell_area}]
    report cells.hold [expr {$hold_share < $want_hold}] \
        [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 cell area (limit under %.0f%%)" \
        $hold_cells $hold_area [expr {100 * $hold_share}] $cell_area [expr {100 * $want_hold}]]
}

# WIRE WALK
set top_layer [$tech findLayer $max_signal_layer]
set m7 [$tech findLayer $reserved_layer]
if {$top_layer eq "NULL" || $m7 eq "NULL"} { error "layer $max_signal_layer or $reserved_layer missing from the technology" }
set top_level [$top_layer getRoutingLevel]
set band_edges {}
foreach band $bands {
    lappend band_edges [expr {round([lindex $band 0] * $dbu)}] [expr {round([lindex $band 1] * $dbu)}]
}

# Bands span the die height, which m7.share has checked, so only the x extent of a shape is compared.
proc in_band {x0 x1} {
    global band_edges
    foreach {left right} $band_edges {
        if {$x0 < $right && $x1 > $left} { return 1 }
    }
    return 0
}

# Routing level and the M7 boxes (x extents) of a via master.
set via_cache [dict create]
proc via_shapes {via} {
    global via_cache m7
    if {![dict exists $via_cache $via]} {
        set extents {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} { lappend extents [$box xMin] [$box xMax] }
        }
        dict set via_cache $via [list [[$via getTopLayer] getRoutingLevel] $extents]
    }
    return [dict get $via_cache $via]
}

# Returns the highest routing level a wire reaches and the number of its M7 shapes inside a reserved band.
# The decoder hides the offsets of patch rectangles from Tcl, so they are read from the wire's own data at the
# opcode index, in the encoder's order (x1, y1, x2, y2 from the last point).
proc walk_wire {decoder wire} {
    global m7
    set end $::odb::dbWireDecoder_END_DECODE
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]
    set point $::odb::dbWireDecoder_POINT
    set point_ext $::odb::dbWireDecoder_POINT_EXT
    set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set rect $::odb::dbWireDecoder_RECT
    set rule $::odb::dbWireDecoder_RULE
    set highest 0
    set hits 0
    set on_m7 0
    set x ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $end} {
        if {$op in $starts} {
            set layer [$decoder getLayer]
            set highest [expr {max($highest, [$layer getRoutingLevel])}]
            set on_m7 [expr {$layer eq $m7}]
            set half [expr {[$layer getWidth] / 2}]
            set x ""
        } elseif {$op == $point || $op == $point_ext} {
            set coordinates [expr {$op == $point ? [$decoder getPoint] : [$decoder getPoint_ext]}]
            set next_x [lindex $coordinates 0]
            if {[llength $coordinates] == 3} { set half [expr {max($half, [lindex $coordinates 2])}] }
            if {$on_m7 && $x ne ""} {
                incr hits [in_band [expr {min($x, $next_x) - $half}] [expr {max($x, $next_x) + $half}]]
            }
            set x $next_x
        } elseif {$op in $vias} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign [via_shapes $via] via_level extents
            set highest [expr {max($highest, $via_level)}]
            foreach {left right} $extents { incr hits [in_band [expr {$x + $left}] [expr {$x + $right}]] }
            set layer [$decoder getLayer]
            set on_m7 [expr {$layer eq $m7}]
            set half [expr {[$layer getWidth] / 2}]
        } elseif {$op == $rect && $on_m7} {
            set index [$decoder getJunctionId]
            set left [expr {$x + [$wire getData $index]}]
            set right [expr {$x + [$wire getData [expr {$index + 2}]]}]
            incr hits [in_band [expr {min($left, $right)}] [expr {max($left, $right)}]]
        } elseif {$op == $rule} {
            set half [expr {[[$decoder getRule] getWidth] / 2}]
        }
    }
    return [list $highest $hits]
}

# Special wiring, straps and their vias, gives the same two figures.
proc walk_swires {net} {
    global m7
    set highest 0
    set hits 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [via_shapes $via] via_level extents
                set x [lindex [$box getViaXY] 0]
                set highest [expr {max($highest, $via_level)}]
                foreach {left right} $extents { incr hits [in_band [expr {$x + $left}] [expr {$x + $right}]] }
            } else {
                set layer [$box getTechLayer]
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
                if {$layer eq $m7} { incr hits [in_band [$box xMin] [$box xMax]] }
            }
        }
    }
    return [list $highest $hits]
}

set decoder [odb::dbWireDecoder]
set supply_level [[$tech findLayer M9] getRoutingLevel]
set routed 0
set unrouted {}
set high {}
set in_bands {}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    set highest 0
    set hits 0
    if {$wire ne "NULL"} {
        lassign [walk_wire $decoder $wire] highest hits
        if {!$special} { incr routed }
    } elseif {!$special && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
    lassign [walk_swires $net] swire_highest swire_hits
    set highest [expr {max($highest, $swire_highest)}]
    incr hits $swire_hits
    if {$highest > ($special ? $supply_level : $top_level)} {
        lappend high "[$net getName] on [[$tech findRoutingLayer $highest] getName]"
    }
    if {$hits} { lappend in_bands "[$net getName] ($hits)" }
}

# WIRES
if {[llength $unrouted]} {
    report wires.routed 0 "[llength $unrouted] nets without wires, first [lrange $unrouted 0 4]"
} else {
    report wires.routed [expr {$routed > 0}] "$routed signal nets routed"
}
if {[llength $high]} {
    report wires.top_layer 0 "[llength $high] nets above $max_signal_layer (signals) or M9 (supplies), first [lrange $high 0 4]"
} else {
    report wires.top_layer 1 "signals and clocks up to $max_signal_layer, supplies up to M9"
}
if {[llength $band_edges] == 0} {
    report wires.reserved 0 "no $reserved_layer obstructions"
} elseif {[llength $in_bands]} {
    report wires.reserved 0 "[llength $in_bands] nets with shapes in the reserved bands, first [lrange $in_bands 0 4]"
} else {
    report wires.reserved 1 "no shape of any net in the [expr {[llength $band_edges] / 2}] reserved bands"
}

# M7 TRACKS FOR SIGNALS
# A track counts as taken by a strap when a minimum-width wire on it would break the spacing to the strap, which
# for a strap this wide is the wide-metal value of the spacing table, not the minimum.
set strap_windows {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing [$box getDX] [$box getDY]]}]
            lappend strap_windows [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]
        }
    }
}
set free 0
set under_straps 0
foreach track $tracks reserved $blocked {
    set track_x [expr {round($track * $dbu)}]
    set strapped 0
    foreach {left right} $strap_windows {
        if {$track_x > $left && $track_x < $right} { set strapped 1; break }
    }
    if {$strapped && !$reserved} { incr under_straps }
    if {!$strapped && !$reserved} { incr free }
}
set total [llength $tracks]
set signal_share [expr {$total ? double($free) / $total : 0}]
report m7.signal_tracks [expr {$total > 0 && [llength $strap_windows] > 0 && $signal_share >= $want_signal_tracks}] \
    [format "%d of %d tracks free for signals (%.4f, at least %.2f), %d reserved, %d taken by %d strap pieces" \
    $free $total $signal_share $want_signal_tracks [tcl::mathop::+ 0 {*}$blocked] $under_straps \
    [expr {[llength $strap_windows] / 2}]]

puts [expr {$failures ? "LAYOUT CHECK FAILED: $failures checks" : "LAYOUT CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
