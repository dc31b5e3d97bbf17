source [file join [file dirname [info script]] setup.tcl]

read_db $build/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reserved [$tech findLayer $reserved_layer]

# M7 RESERVATION
# The top level routes its buses over the block on the reserved M7 bands, so the abstract leaves the bands open
# and obstructs every other M7 track. The routing blockages of the floorplan are swapped for their complement in
# this session only.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
}
if {![llength $bands]} { error "final.odb has no $reserved_layer routing blockages" }
set left [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_left band_right
    if {$band_left > $left} {
        odb::dbObstruction_create $block $reserved $left [$die yMin] $band_left [$die yMax]
    }
    set left $band_right
}
if {$left < [$die xMax]} {
    odb::dbObstruction_create $block $reserved $left [$die yMin] [$die xMax] [$die yMax]
}
puts "Abstract: [llength $bands] reserved $reserved_layer bands left open"

# LOWER LAYERS
# The metals below M7 and the cells' implant layers are obstructed over the whole die, which keeps the abstract
# small. M8 and M9 keep the exact supply straps and leave room for the top level's grid.
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING IMPLANT}} continue
    if {[$layer getRoutingLevel] >= [$reserved getRoutingLevel]} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

file mkdir $build/views
write_abstract_lef $build/views/corvallis_afc.lef
