set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/flow"}]
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/scan_stitch.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "[file dirname $checked_db]/scan_chains.txt"}]

# TARGETS
set want_chains 16
set want_balance 0.02
set want_domains {clk aclk}
set synchronizer_stage {/meta\W}

set failures 0
proc report {name passed detail} {
    global failures
    puts [format "%-5s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}
proc finish {} {
    global failures
    puts [expr {$failures ? "SCAN CHECK FAILED: $failures checks" : "SCAN CHECK PASSED"}]
    exit [expr {$failures ? 1 : 0}]
}
proc first_few {items} {
    return [expr {[llength $items] > 5 ? "[lrange $items 0 4] and [expr {[llength $items] - 5}] more" : $items}]
}

if {![file exists $checked_db] || [catch {read_db $checked_db} message]} {
    report database 0 "cannot read $checked_db"
    finish
}
set block [ord::get_db_block]

proc driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Buffers and inverters may be added on the chains and the scan enable by repair, and clock buffers and the
# clock gate on the clock nets, so every net is followed back through them to its source.
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port [$term getName] $inversions] }
        }
        set output [driver $net]
        if {$output eq "NULL"} { return [list none "" $inversions] }
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB[0-9]|CKINV|INV)} $master kind]} {
            if {[string match *INV $kind]} { incr inversions }
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin $output $inversions]
        }
    }
    return [list none "" $inversions]
}

set roots {}
proc domain {inst} {
    global roots
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    if {![dict exists $roots $net]} {
        lassign [source_of $net] kind name
        dict set roots $net [expr {$kind eq "port" ? $name : ""}]
    }
    return [dict get $roots $net]
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
if {[llength $scan_flops] == 0} {
    report flops 0 "no scan flops in $checked_db"
    finish
}

set off_enable {}
set off_clock {}
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    lassign [expr {$net eq "NULL" ? {none "" 0} : [source_of $net]}] kind name inversions
    if {$kind ne "port" || $name ne "scan_en" || $inversions % 2} { lappend off_enable [$inst getName] }
    if {[domain $inst] ni $want_domains} { lappend off_clock [$inst getName] }
}
report enable [expr {[llength $off_enable] == 0}] [expr {[llength $off_enable] ? \
    "[llength $off_enable] SE pins not on scan_en: [first_few $off_enable]" : "[llength $scan_flops] SE pins on scan_en"}]
report clocks [expr {[llength $off_clock] == 0}] [expr {[llength $off_clock] ? \
    "[llength $off_clock] flops not clocked from clk or aclk: [first_few $off_clock]" : "every scan flop on clk or aclk"}]

# CHAIN TRACE
# Each chain is read from its scan_out back through QN and SI of the flops and Q and D of the latches until a
# port is reached. The elements are kept in shift order.
set chains {}
set broken {}
set gated {}
set visits {}
set limit [expr {2 * [llength $scan_flops]}]
for {set index 0} {$index < $want_chains} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set elements {}
    set inversions 0
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set status [expr {$port eq "NULL" ? "has no port scan_out\[$index\]" : ""}]
    set input "scan_out\[$index\]"
    while {$status eq ""} {
        if {[llength $elements] > $limit} {
            set status "loops"
            break
        }
        lassign [source_of $net] kind found passed
        incr inversions $passed
        if {$kind eq "port"} {
            set status [expr {$found eq "scan_in\[$index\]" ? "complete" : "starts at $found"}]
            break
        }
        if {$kind eq "none"} {
            set status "is open at $input"
            break
        }
        set inst [$found getInst]
        set master [[$inst getMaster] getName]
        set pin [[$found getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            set elements [linsert $elements 0 [list flop $inst]]
            incr inversions
            set scan_pin SI
        } elseif {[string match DLL* $master] && $pin eq "Q"} {
            set elements [linsert $elements 0 [list latch $inst]]
            set scan_pin D
        } elseif {[llength $elements] == 0 && [string match AND2* $master] && $pin eq "Y"} {
            # The scan-out gate: its B input must come from test_mode without inversion.
            lassign [source_of [[$inst findITerm B] getNet]] gate_kind gate_name gate_inversions
            if {$gate_kind ne "port" || $gate_name ne "test_mode" || $gate_inversions % 2} {
                set status "has a gate [$inst getName] whose B input is not test_mode"
                break
            }
            lappend gated $index
            set scan_pin A
        } else {
            set status "reaches [$inst getName] ($master/$pin)"
            break
        }
        set net [[$inst findITerm $scan_pin] getNet]
        set input "[$inst getName]/$scan_pin"
        dict incr visits $inst
    }
    if {$status ne "complete"} { lappend broken "chain $index $status" }
    lappend chains [list $elements [expr {$inversions % 2}]]
}
report chains [expr {[llength $broken] == 0}] [expr {[llength $broken] ? [join $broken ", "] : \
    "$want_chains chains, each from scan_in to scan_out of the same index"}]
# The ECO stage adds the scan-out gates, so they are required on the final database only (CHECK_GATES=1).
set ungated {}
for {set index 0} {$index < $want_chains} {incr index} {
    if {$index ni $gated} { lappend ungated "scan_out\[$index\]" }
}
if {[info exists ::env(CHECK_GATES)] && $::env(CHECK_GATES)} {
    report gate [expr {[llength $ungated] == 0}] [expr {[llength $ungated] ? \
        "[llength $ungated] scan outputs without an AND gate on test_mode: [first_few $ungated]" : \
        "every scan_out behind an AND gate on test_mode"}]
}

# BALANCE
set lengths {}
foreach chain $chains {
    lappend lengths [llength [lsearch -all -index 0 [lindex $chain 0] flop]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
report balance [expr {$longest > 0 && $spread <= $want_balance}] \
    [format "lengths %d to %d, spread %.2f%% of the longest, limit %.0f%%" $shortest $longest [expr {100 * $spread}] \
    [expr {100 * $want_balance}]]

# COVERAGE
set missing {}
set repeated {}
foreach inst $scan_flops {
    set count [expr {[dict exists $visits $inst] ? [dict get $visits $inst] : 0}]
    if {$count == 0} { lappend missing [$inst getName] }
    if {$count > 1} { lappend repeated [$inst getName] }
}
set notes {}
if {[llength $missing]} { lappend notes "[llength $missing] on no chain: [first_few $missing]" }
if {[llength $repeated]} { lappend notes "[llength $repeated] on more than one: [first_few $repeated]" }
report coverage [expr {[llength $notes] == 0}] [expr {[llength $notes] ? [join $notes ", "] : \
    "every one of the [llength $scan_flops] scan flops on exactly one chain"}]

# LOCKUP LATCHES
# Where the domain changes between two flops, a negative-level latch clocked from the launching domain must sit
# between them.
set crossings 0
set latches 0
set faults {}
for {set index 0} {$index < $want_chains} {incr index} {
    set launch ""
    set between {}
    foreach element [lindex $chains $index 0] {
        lassign $element kind inst
        if {$kind eq "latch"} {
            lappend between $inst
            incr latches
            continue
        }
        if {$launch ne "" && [domain $launch] ne [domain $inst]} {
            incr crossings
            set held 0
            foreach latch $between {
                if {[domain $latch] eq [domain $launch]} { set held 1 }
            }
            if {!$held} { lappend faults "chain $index [$launch getName] to [$inst getName]" }
        }
        set launch $inst
        set between {}
    }
}
report lockup [expr {[llength $faults] == 0}] [expr {[llength $faults] ? \
    "[llength $faults] clk/aclk changes without a lockup latch: [first_few $faults]" : \
    "$crossings clk/aclk changes, $latches lockup latches"}]

# CHAIN ENDS
set ends {}
for {set index 0} {$index < $want_chains} {incr index} {
    set last [lindex [lsearch -all -inline -index 0 [lindex $chains $index 0] flop] end 1]
    if {$last ne "" && [regexp $synchronizer_stage [$last getName]]} { lappend ends "chain $index [$last getName]" }
}
report ends [expr {[llength $ends] == 0}] [expr {[llength $ends] ? "on a synchronizer first stage: [join $ends ", "]" : \
    "no chain ends on a synchronizer first stage"}]

# HAND-OFF FILE
# The chain file must list the same elements in the same order, with the lengths and parities traced here.
set differences {}
if {![file readable $chain_file]} {
    lappend differences "no file $chain_file"
} else {
    set file [open $chain_file]
    set index ""
    while {[gets $file line] >= 0} {
        if {[string match #* $line]} continue
        if {[regexp {^chain (\d+) in (\S+) out (\S+) length (\d+) latches \d+ parity ([01])$} $line -> \
            index input output length parity]} {
            set listed($index) {}
            set listed_ends($index) [list $input $output]
            set listed_length($index) $length
            set listed_parity($index) $parity
        } elseif {[regexp {^  (flop|latch) (\S+) (\S+)$} $line -> kind name clock] && $index ne ""} {
            lappend listed($index) [list $kind $name]
        } elseif {$line ne "end"} {
            lappend differences "unparsed line '$line'"
            break
        }
    }
    close $file
    if {[array size listed] != $want_chains} { lappend differences "[array size listed] chains listed" }
    for {set index 0} {$index < $want_chains} {incr index} {
        if {![info exists listed($index)]} continue
        set traced {}
        foreach element [lindex $chains $index 0] {
            lappend traced [list [lindex $element 0] [[lindex $element 1] getName]]
        }
        if {$traced ne $listed($index)} { lappend differences "chain $index elements differ" }
        if {$listed_ends($index) ne [list "scan_in\[$index\]" "scan_out\[$index\]"]} {
            lappend differences "chain $index ports $listed_ends($index)"
        }
        if {$listed_length($index) != [lindex $lengths $index]} {
            lappend differences "chain $index length $listed_length($index), traced [lindex $lengths $index]"
        }
        if {$listed_parity($index) != [lindex $chains $index 1]} {
            lappend differences "chain $index parity $listed_parity($index), traced [lindex $chains $index 1]"
        }
    }
}
report handoff [expr {[llength $differences] == 0}] [expr {[llength $differences] ? [first_few $differences] : \
    "[file tail $chain_file] matches the netlist"}]

finish
