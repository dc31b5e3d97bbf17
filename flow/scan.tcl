source [file join [file dirname [info script]] setup.tcl]

read_db $build/taps.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# The scan flops have no asynchronous reset, so only DFFHQN flops are swapped, each for the SDFH of the same
# drive and threshold. Both keep D, CLK and QN. SE goes to scan_en, and SI is tied to the flop's own D net
# until the chains are stitched after global placement, which costs no tie cells and keeps shift paths real.
# The TAP must run while the chains shift, and a synchronizer stage must never take scan data.
set unscanned {^(u_tap|u_core_reset|u_axil_reset|u_bist_start_sync)/}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavor]} continue
    if {[regexp $unscanned [$inst getName]]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm D] getNet]
    incr swapped
}
global_connect
puts "Scan: $swapped flops swapped, $kept kept off the chains"

write_db $build/scan.odb
