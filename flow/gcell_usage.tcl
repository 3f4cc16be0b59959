# Global-route usage and capacity of every gcell and routing layer, from a database saved after global route

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(ODB) holds no gcell grid"
}

# The router keeps its last global route in the grid: for each layer the capacity is the track
# count of the gcell, and the usage counts its wires plus the tracks that obstructions and the layer
# reserves take. A gcell is over its reserved capacity where the usage passes the capacity.
lassign [lmap name [split $signal_layers -] { [$tech findLayer $name] getRoutingLevel }] lowest highest
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend layers $layer
    }
}

set out [open $::env(USAGE) w]
puts $out "source [file tail $::env(ODB)]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
puts $out "grid_x [$grid getGridX]"
puts $out "grid_y [$grid getGridY]"
puts $out "layers [join [lmap layer $layers { list [$layer getName] [$layer getDirection] }]]"

# macros and the layers that their masters block
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set blocked {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne "NULL"} {
            lappend blocked [[$obstruction getTechLayer] getName]
        }
    }
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $blocked]"
}

# capacity and usage, one line a gcell, layer by layer
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set line "$x $y"
        foreach layer $layers {
            append line [format " %d %d" [expr {int([$grid getCapacity $layer $x $y])}] \
                [expr {int([$grid getUsage $layer $x $y])}]]
        }
        puts $out $line
    }
}
close $out
puts "gcell usage: $columns x $rows gcells, [llength $layers] layers, to $::env(USAGE)"
