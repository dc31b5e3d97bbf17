source [file join [file dirname [info script]] setup.tcl]

read_db $build/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]

proc centre {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A clock net is followed back through buffers and clock gates to its port, so the fitter flops behind the
# clock gate belong to clk.
proc clock_root {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set source [driver $net]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    if {$net eq "NULL"} { return "" }
    return [[lindex [$net getBTerms] 0] getName]
}

# The port's old source is checked to be a tie cell, or buffers of one, and is removed as far back as it has
# no other loads.
proc remove_constant {net} {
    set probe $net
    while {1} {
        set source [driver $probe]
        set master [expr {$source eq "NULL" ? "none" : [[[$source getInst] getMaster] getName]}]
        if {[string match TIE* $master]} break
        if {![regexp {^(BUF|HB)} $master]} { error "[$net getName] is driven by $master, not by a constant" }
        set probe [[[$source getInst] findITerm A] getNet]
    }
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[driver $net] getInst]
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$upstream eq "NULL"} break
        set net $upstream
    }
}

# SCAN FLOPS
set flops {}
set domains {}
set root_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $root_of $clock]} { dict set root_of $clock [clock_root $clock] }
    set domain [dict get $root_of $clock]
    if {$domain ni {clk aclk}} {
        error "[$inst getName] is clocked from '$domain', not from clk or aclk"
    }
    lassign [centre [$inst getBBox]] x y
    lappend flops [list [$inst getName] $x $y 1 $domain]
    dict lappend domains $domain [lindex $flops end]
}
set total [llength $flops]
set chain_length [expr {$total / $scan_chains}]

# PARTITION
# The core is cut in halves of equal flop count, across the longer side each time, until there is one part
# per chain. A clock domain small enough for one chain goes in as a single item at its centroid, so that it
# ends up whole in one chain and needs one lockup latch.
set items {}
dict for {domain members} $domains {
    if {[llength $members] >= $chain_length} {
        lappend items {*}$members
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend items [list $domain [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $domain]
}

proc bisect {items parts} {
    if {$parts == 1} { return [list $items] }
    set weight 0
    foreach item $items { incr weight [lindex $item 3] }
    set lower_parts [expr {$parts / 2}]
    set target [expr {round(double($weight) * $lower_parts / $parts)}]

    set spans {}
    foreach axis {1 2} {
        set values [lsort -real [lmap item $items { lindex $item $axis }]]
        lappend spans [expr {[lindex $values end] - [lindex $values 0]}]
    }
    set axis [expr {[lindex $spans 0] >= [lindex $spans 1] ? 1 : 2}]

    # A group heavier than the room left moves to the upper part, and lighter items after it fill the lower.
    set lower {}
    set upper {}
    set filled 0
    foreach item [lsort -real -index $axis $items] {
        if {$filled + [lindex $item 3] <= $target} {
            lappend lower $item
            incr filled [lindex $item 3]
        } else {
            lappend upper $item
        }
    }
    return [concat [bisect $lower $lower_parts] [bisect $upper [expr {$parts - $lower_parts}]]]
}
set parts [bisect $items $scan_chains]

# SERPENTINE ORDER
# Every chain is ordered along stripes of alternating direction. Both stripe directions, the four start
# corners and three stripe pitches are tried, and the shortest wire from the entry point is kept.
proc serpentine {flops pitch swap flip_x flip_y} {
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        if {$swap} { lassign [list $y $x] x y }
        if {$flip_x} { set x [expr {-$x}] }
        if {$flip_y} { set y [expr {-$y}] }
        set stripe [expr {int(floor($y / $pitch))}]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

proc wire_length {flops from to} {
    set wire 0.0
    set point $from
    foreach flop $flops {
        set next [lrange $flop 1 2]
        set wire [expr {$wire + [distance $point $next]}]
        set point $next
    }
    if {$to ne ""} { set wire [expr {$wire + [distance $point $to]}] }
    return $wire
}

proc best_serpentine {flops from to} {
    set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    set ys [lsort -real [lmap flop $flops { lindex $flop 2 }]]
    set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
    set pitch [expr {sqrt(3.0 * $area / [llength $flops])}]
    set best {}
    foreach scale {0.6 1.0 1.6} {
        foreach swap {0 1} {
            foreach flip_x {0 1} {
                foreach flip_y {0 1} {
                    set order [serpentine $flops [expr {$pitch * $scale}] $swap $flip_x $flip_y]
                    set wire [wire_length $order $from $to]
                    if {$best eq "" || $wire < [lindex $best 0]} { set best [list $wire $order] }
                }
            }
        }
    }
    return $best
}

set synchronizer_stage {/meta\W}
set orders {}
set wire_total 0.0
for {set index 0} {$index < $scan_chains} {incr index} {
    set entry [centre [[$block findBTerm "scan_in\[$index\]"] getBBox]]
    set exit [centre [[$block findBTerm "scan_out\[$index\]"] getBBox]]

    set groups {}
    foreach item [lindex $parts $index] {
        if {[lindex $item 0] eq [lindex $item 4]} {          ;# a whole domain
            dict set groups [lindex $item 4] [dict get $domains [lindex $item 4]]
        } else {
            dict lappend groups [lindex $item 4] $item
        }
    }

    # Each domain forms one run, and both run orders are tried when a chain holds two domains.
    set best {}
    foreach first [dict keys $groups] {
        set sequence [concat $first [lsearch -all -inline -not -exact [dict keys $groups] $first]]
        set point $entry
        set order {}
        foreach domain $sequence {
            set to [expr {$domain eq [lindex $sequence end] ? $exit : ""}]
            set run [lindex [best_serpentine [dict get $groups $domain] $point $to] 1]
            lappend order {*}$run
            set point [lrange [lindex $run end] 1 2]
        }
        set wire [wire_length $order $entry $exit]
        if {$best eq "" || $wire < [lindex $best 0]} { set best [list $wire $order] }
    }
    set order [lindex $best 1]

    # The last flop drives scan_out, so a synchronizer first stage there trades places with the nearest
    # ordinary flop of its own domain.
    set last [expr {[llength $order] - 1}]
    if {[regexp $synchronizer_stage [lindex $order $last 0]]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $order $other]
            if {![regexp $synchronizer_stage [lindex $candidate 0]] && [lindex $candidate 4] eq [lindex $order $last 4]} {
                set order [lreplace $order $other $other [lindex $order $last]]
                set order [lreplace $order $last $last $candidate]
                break
            }
        }
    }

    lappend orders $order
    set wire_total [expr {$wire_total + [wire_length $order $entry $exit]}]
}

# STITCHING
# Each SI moves from its own D net to the previous element's output. A lockup latch, clocked by the
# launching flop's own clock net, is placed beside that flop wherever the chain changes clock domain.
set latches 0
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Scan chains of corvallis_afc, generated by flow/scan_stitch.tcl from the globally placed database."
puts $chain_file "# Each chain lists its elements in shift order from scan_in to scan_out, one per line, as"
puts $chain_file "# \"flop INSTANCE CLOCK_NET\" or \"latch INSTANCE CLOCK_NET\", with instance names as in the database."
puts $chain_file "# A scan flop shifts from SI to QN and inverts, and a lockup latch does not. Parity is the number of"
puts $chain_file "# inversions from scan_in to scan_out modulo 2, so with parity 1 scan_out returns the complement of"
puts $chain_file "# the bit shifted in LENGTH clock cycles before. Length counts the flops only."
for {set index 0} {$index < $scan_chains} {incr index} {
    set order [lindex $orders $index]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous ""
    set elements {}
    foreach flop $order {
        set inst [$block findInst [lindex $flop 0]]
        if {$previous ne "" && [lindex $previous 4] ne [lindex $flop 4]} {
            set launch [$block findInst [lindex $previous 0]]
            regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> flavor
            set name scan_lockup_${index}_$latches
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavor] $name]
            set clock [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $clock
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            lassign [$launch getLocation] x y
            $latch setOrient [$launch getOrient]
            $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
            $latch setPlacementStatus PLACED
            lappend elements "latch $name [$clock getName]"
            incr latches
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        lappend elements "flop [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
        set previous $flop
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    $port disconnect
    remove_constant $port_net
    $port connect $net

    set flop_count [llength $order]
    puts $chain_file "chain $index in scan_in\[$index\] out scan_out\[$index\] length $flop_count\
        latches [expr {[llength $elements] - $flop_count}] parity [expr {$flop_count % 2}]"
    foreach element $elements { puts $chain_file "  $element" }
    puts $chain_file "end"
}
close $chain_file
global_connect

set lengths [lmap order $orders { llength $order }]
puts [format "Scan: %d chains, lengths %d to %d, %d of %d flops stitched, lockup latches %d, chain wire %.1f mm" \
    $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathop::+ {*}$lengths] $total \
    $latches [expr {$wire_total / 1000}]]

write_db $build/scan_stitch.odb
