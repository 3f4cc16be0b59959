# Cells of a layout DEF without routing, and what the floorplan pictures draw over them:
#   openroad -exit scripts/floorplan_picture.tcl, with DEF, PNG and PLAN set

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]

# picture
# The area is the die with a margin for the pin marks, so that the overlay can place its shapes.
set margin 12.0
set width [setting_from_env WIDTH 1600]
set area [list -$margin -$margin [expr {$die_x + $margin}] [expr {$die_y + $margin}]]
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Nets/Reset Nets/Scan {Nets/Tie off}
    Blockages/Routing {Instances/Physical/Fill cell} Instances/Physical/Welltap {Misc/Instances/Names}}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area $area -width $width {*}$options $::env(PNG)

set plan [open $::env(PLAN) w]
puts $plan "source [file tail $::env(DEF)]"
puts $plan "die $die_x $die_y"
puts $plan "picture $width [join $area]"

# macros by their role in the macro plan
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set role ""
    foreach {group index master pattern orientation side} $macro_plan {
        if {[regexp $pattern [$inst getName]]} {
            set role "$group $index"
        }
    }
    if {$role eq ""} {
        error "[$inst getName] matches no entry of the macro plan"
    }
    set box [$inst getBBox]
    puts $plan [format "macro %s %s %.3f %.3f %.3f %.3f" $role [$inst getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    puts $plan [format "pin %s %.3f %.3f" [$bterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# standard-cell area by bin of 8 rows square, fillers and taps left out
set bin 2.16
set bin_dbu [expr {round($bin * $dbu)}]
array set area_in_bin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set column [expr {$x0 / $bin_dbu}]} {$column * $bin_dbu < $x1} {incr column} {
        set overlap_x [expr {min($x1, ($column + 1) * $bin_dbu) - max($x0, $column * $bin_dbu)}]
        for {set row [expr {$y0 / $bin_dbu}]} {$row * $bin_dbu < $y1} {incr row} {
            set overlap_y [expr {min($y1, ($row + 1) * $bin_dbu) - max($y0, $row * $bin_dbu)}]
            set key $column,$row
            if {![info exists area_in_bin($key)]} {
                set area_in_bin($key) 0.0
            }
            set area_in_bin($key) [expr {$area_in_bin($key) + double($overlap_x) * $overlap_y}]
        }
    }
}
puts $plan "bin $bin"
foreach key [lsort [array names area_in_bin]] {
    lassign [split $key ,] column row
    puts $plan [format "cells %d %d %.4f" $column $row [expr {$area_in_bin($key) / ($dbu * $dbu)}]]
}
close $plan
puts "wrote $::env(PNG) and $::env(PLAN)"
