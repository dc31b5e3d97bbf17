set script [file normalize [info script]]

proc fail {message} {
    puts stderr "ir_layers: ERROR $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# The sign-off script is never sourced, because it runs the analysis itself. Its "set ::so::" lines are
# evaluated one at a time in a safe interpreter that knows only set and list.
proc read_signoff_inputs {file net_name} {
    if {![file readable $file]} { fail "cannot read $file" }
    set parser [interp create -safe]
    foreach command [$parser eval {info commands}] {
        if {$command ni {set list}} { $parser hide $command }
    }

    set inputs [dict create]
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {![string match "set ::so::*" $line]} { continue }
        if {![regexp {^set ::so::(\w+) (["\[].*)$} $line -> name text] || ![info complete $text]
                || [catch {$parser eval "set value $text"} value]} {
            fail "$file line $number is not a plain set ::so:: line: [string range $line 0 80]"
        }
        dict set inputs $name $value
    }
    close $channel
    interp delete $parser

    foreach name {net volts ohms sources odb watts} {
        if {![dict exists $inputs $name]} { fail "$file sets no ::so::$name" }
    }
    if {[dict get $inputs net] ne $net_name} { fail "$file analyzes net [dict get $inputs net], not $net_name" }
    if {![string is double -strict [dict get $inputs volts]] || [dict get $inputs volts] <= 0} {
        fail "$file has supply voltage '[dict get $inputs volts]'"
    }
    foreach name {ohms watts} {
        set values [dict get $inputs $name]
        if {[llength $values] == 0 || [llength $values] % 2} { fail "$file ::so::$name is not a name and value list" }
        foreach {key value} $values {
            if {![string is double -strict $value] || $value < 0} { fail "$file ::so::$name gives $key '$value'" }
        }
    }
    if {[llength [dict get $inputs sources]] == 0} { fail "$file has no sources" }
    foreach source [dict get $inputs sources] {
        if {[llength $source] != 2 || [llength [lindex $source 1]] != 4} { fail "$file has source '$source'" }
        foreach coordinate [lindex $source 1] {
            if {![string is integer -strict $coordinate]} { fail "$file has source '$source'" }
        }
    }
    if {![file readable [dict get $inputs odb]]} { fail "cannot read database [dict get $inputs odb]" }
    return $inputs
}

set ir_dir [file normalize [need_env IR_DIR]]
set net_name [need_env IR_NET]
if {![file isdirectory $ir_dir]} { fail "no sign-off IR folder $ir_dir" }
set inputs [read_signoff_inputs $ir_dir/$net_name.tcl $net_name]
set ohms [dict get $inputs ohms]
set ideal_scale 1e-4

# ANALYSIS RUN
# Each run is a process of its own started by the table run below, with IR_IDEAL naming the layers to make
# near ideal (empty for the baseline). The steps are those of the sign-off script.
if {[info exists ::env(IR_IDEAL)]} {
    foreach layer $::env(IR_IDEAL) {
        if {![dict exists $ohms $layer]} { fail "layer $layer has no sign-off resistance" }
    }

    read_db [dict get $inputs odb]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "net $net_name is not in the database" }

    dict for {layer value} $ohms {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} { fail "layer $layer is not in the technology" }
        if {$layer in $::env(IR_IDEAL)} { set value [expr {$value * $ideal_scale}] }
        $tech_layer setResistance $value
    }

    set volts [dict get $inputs volts]
    foreach other [$block getNets] {
        if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }

    set watts [dict get $inputs watts]
    set powered 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $watts $name]} {
            psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
            incr powered
        }
    }
    puts "ir_layers: instances with power $powered of [dict size $watts]"
    if {$powered == 0} { fail "no instance of the power list is in the database" }

    # The solver feeds a net over all of its pins. The pins become plain stripes and the bumps the only pin.
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net signoff_source] }
    set pin [odb::dbBPin_create $port]
    foreach source [dict get $inputs sources] {
        odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
    }
    $pin setPlacementStatus FIRM

    # The resistance map that the solver used is printed, so the table run can check every layer.
    set_debug_level PSM resistance 1
    analyze_power_grid -net $net_name
    puts "ir_layers: analysis finished"
    exit 0
}

# TABLE RUN
set report [file normalize [need_env IR_REPORT]]
set run_dir [file rootname $report]
file mkdir $run_dir

set signoff_log $ir_dir/$net_name.log
if {![file readable $signoff_log]} { fail "cannot read $signoff_log" }
set channel [open $signoff_log]
set text [read $channel]
close $channel
if {![regexp -line {^Worstcase IR drop: *(\S+) V$} $text -> signoff_drop]
        || ![regexp -line {^Percentage drop *: *(\S+) %$} $text -> signoff_percent]
        || ![string is double -strict $signoff_drop] || ![string is double -strict $signoff_percent]} {
    fail "$signoff_log has no worst drop or percentage"
}

# LAYER GROUPS
set groups {
    rails      "M1, M2 and V1 (rails)"       {M1 M2 V1}
    rail_vias  "V2 to V4 (rail via stacks)"  {V2 V3 V4}
    m4         "M4"                          {M4}
    m5         "M5 and V5"                   {M5 V5}
    m6         "M6 and V6"                   {M6 V6}
    m7         "M7 and V7"                   {M7 V7}
    m8         "M8 and V8"                   {M8 V8}
    m9         "M9"                          {M9}
}
if {[dict exists $ohms V0] && [dict get $ohms V0] > 0} {
    lset groups 2 {M1 M2 V1 V0}
    lset groups 1 "M1, M2, V1 and V0 (rails)"
}
set grouped {}
foreach {key label layers} $groups {
    foreach layer $layers {
        if {![dict exists $ohms $layer] || [dict get $ohms $layer] <= 0} {
            fail "group $label: layer $layer has no sign-off resistance"
        }
        lappend grouped $layer
    }
}
set held {}
dict for {layer value} $ohms {
    if {$value > 0 && $layer ni $grouped} { lappend held $layer }
}

# MEMORY AND TIME LIMITS
# A detailed route can share the machine, so every run waits until enough memory is free.
set min_free_gb 15
set max_wait_s 7200
set run_timeout_s [expr {[info exists ::env(IR_TIMEOUT)] ? $::env(IR_TIMEOUT) : 3600}]
set openroad [info nameofexecutable]

proc wait_for_memory {} {
    global min_free_gb max_wait_s
    set waited 0
    while 1 {
        if {[catch {exec free -g} free] || ![regexp -line {^Mem:(?:\s+\d+){5}\s+(\d+)$} $free -> available]} {
            fail "cannot read the free memory: $free"
        }
        if {$available >= $min_free_gb} { return }
        if {$waited >= $max_wait_s} { fail "only $available GB free after waiting $waited s" }
        puts "ir_layers: $available GB free, waiting for $min_free_gb GB"
        after 60000
        incr waited 60
    }
}

# Each run's worst drop is read at full precision from its metrics file. It must agree with the 3-digit
# report line of the same run, and the solver's resistance map must be the one that was asked for.
proc analyze {name ideal} {
    global openroad script run_dir run_timeout_s ohms ideal_scale net_name
    wait_for_memory
    set log $run_dir/$name.log
    set metrics $run_dir/$name.json
    file delete $log $metrics
    set ::env(IR_IDEAL) $ideal
    set start [clock milliseconds]
    set status [catch {
        exec /usr/bin/time -f "ir_layers: peak memory %M kB" timeout $run_timeout_s \
            $openroad -no_init -no_splash -threads 1 -metrics $metrics -exit $script >& $log
    } message]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    unset ::env(IR_IDEAL)
    if {$status} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
            fail "run $name timed out after $run_timeout_s s, see $log"
        }
        fail "run $name failed ($message), see $log"
    }

    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![string match "*ir_layers: analysis finished*" $text]} { fail "run $name did not finish, see $log" }
    if {![regexp -line {^Worstcase IR drop: *(\S+) V$} $text -> printed] || ![string is double -strict $printed]
            || $printed <= 0} {
        fail "run $name gives no worst drop, see $log"
    }
    if {![regexp {peak memory (\d+) kB} $text -> peak_kb]} { fail "run $name gives no peak memory, see $log" }

    if {![file readable $metrics]} { fail "run $name wrote no metrics file" }
    set channel [open $metrics]
    set json [read $channel]
    close $channel
    set key "design_powergrid__drop__worst__net:${net_name}__corner:default"
    if {![regexp "\"$key\"\\s*:\\s*(\[-+0-9.eE\]+)" $json -> drop] || ![string is double -strict $drop] || $drop <= 0} {
        fail "run $name has no worst drop in $metrics"
    }
    set step [expr {0.005 * pow(10, floor(log10($printed)))}]
    if {abs($drop - $printed) > 1.01 * $step} { fail "run $name: metric drop $drop V against reported $printed V" }

    set checked {}
    foreach {line layer value} [regexp -all -inline -line {^  (\w+): (\S+) Ohm per (?:square|cut)$} $text] {
        if {![dict exists $ohms $layer]} { continue }
        set want [dict get $ohms $layer]
        if {$layer in $ideal} { set want [expr {$want * $ideal_scale}] }
        if {abs($value - $want) > 1e-9 * max(abs($want), 1e-12)} {
            fail "run $name: solver used $value ohm on $layer, not $want"
        }
        dict set checked $layer 1
    }
    if {[dict size $checked] != [dict size $ohms]} {
        fail "run $name: solver resistance map covers [dict size $checked] of [dict size $ohms] layers"
    }

    puts [format "ir_layers: %-10s worst drop %.3f mV  %.0f s  %.1f GB" $name [expr {$drop * 1e3}] $seconds \
        [expr {$peak_kb / 1048576.0}]]
    return [list $drop $seconds $peak_kb]
}

# BASELINE
lassign [analyze baseline {}] baseline seconds peak_kb
set volts [dict get $inputs volts]
if {abs($baseline - $signoff_drop) > 1e-4} {
    fail [format "baseline worst drop %.3f mV disagrees with sign-off %.3f mV" [expr {$baseline * 1e3}] \
        [expr {$signoff_drop * 1e3}]]
}
set rows [list [list "Sign-off resistances" - $baseline $seconds $peak_kb]]

# GROUP RUNS
foreach {key label layers} $groups {
    lassign [analyze $key $layers] drop seconds peak_kb
    lappend rows [list $label [join $layers ,] $drop $seconds $peak_kb]
}

# REPORT
set lines {}
lappend lines "Static IR drop by layer group, net $net_name"
lappend lines "Sign-off run $ir_dir"
lappend lines [format "Supply %.3f V, group layers at %g of their sign-off resistance in turn" $volts $ideal_scale]
lappend lines ""
lappend lines [format "Baseline worst drop %.3f mV, %.2f %% of supply (sign-off report %.3g V, %.2f %%)" \
    [expr {$baseline * 1e3}] [expr {100 * $baseline / $volts}] $signoff_drop $signoff_percent]
lappend lines ""
lappend lines [format "%-30s %-12s %12s %10s %8s %8s" Group Layers "Drop (mV)" "Fall (mV)" "Run (s)" "Mem (GB)"]
foreach row $rows {
    lassign $row label layers drop seconds peak_kb
    lappend lines [format "%-30s %-12s %12.3f %10.3f %8.0f %8.1f" $label $layers [expr {$drop * 1e3}] \
        [expr {($baseline - $drop) * 1e3}] $seconds [expr {$peak_kb / 1048576.0}]]
}
lappend lines ""
lappend lines "Held at sign-off resistance in every run: [expr {[llength $held] ? [join $held {, }] : {none}}]"

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
