# Placement: global placement, scan stitching, scan_en tree, design repair, detailed placement

set from_stage 3_scan
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits {x y item} triples into groups of at most limit by halving along the wider side.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

proc repeater_kind {master} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        return ""
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    return ""
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# global placement
# Timing still weights the nets, but the placer's own buffers and sizes are not kept. Kept, they left
# some 7,200 buffers after the clock tree, where the design and setup repairs below need about 5,100.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
save_stage 4_1_global

# output ports
# Outputs are buffered ahead of stitching: scan_out is still tied low then, so it is passed
# over, and each chain's end cell becomes its port buffer.
buffer_ports -outputs

# scan chains
# Flops are cut into horizontal stripes of equal count, one stripe a chain, taken from the bottom
# in the order of the scan_in pins. Each chain runs east along the lower half of its stripe and
# back west along the upper half, so it starts and ends near its own pins on the west edge.
set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend scan_ins [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set chain_order [lmap entry [lsort -integer -index 1 $scan_ins] { lindex $entry 0 }]
set chain_count [llength $chain_order]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops [list {*}[center_of $inst] $inst]
    }
}
set flop_count [llength $flops]
if {$chain_count == 0 || $flop_count > $chain_count * $max_chain_length} {
    error "$flop_count scan flops do not fit in $chain_count chains of $max_chain_length"
}

set by_height [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set inverter [$db findMaster $scan_inverter]
set end_buffer [$db findMaster $scan_buffer]
set old_drivers {}
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain length inverting_flops then, per flop: name, inversions between scan_in and its SI"
set lengths {}
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set chain [lindex $chain_order $stripe]
    set length [expr {$base + ($stripe < $extra ? 1 : 0)}]
    set members [lrange $by_height $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

    set half [expr {$length / 2}]
    set outward [lsort -integer -index 0 [lrange $members 0 $half-1]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $members $half end]]
    set order {}
    set rising {}
    foreach member [concat $outward $homeward] {
        # Falling-edge flops go first, so that every capture in a shift sees the value of the cycle before.
        if {[string match SDFL* [[[lindex $member 2] getMaster] getName]]} {
            lappend order [lindex $member 2]
        } else {
            lappend rising [lindex $member 2]
        }
    }
    lappend order {*}$rising

    set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
    set inversions 0
    set lines {}
    foreach flop $order {
        [$flop findITerm SI] connect $net
        lappend lines "  [$flop getName] $inversions"
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $net
        }
        set inversions [expr {1 - $inversions}]
    }

    # Every flop inverts, so a chain of odd length ends on an inverter and every chain
    # gives back at scan_out what went in at scan_in.
    set out_net [[$block findBTerm $scan_out_port\[$chain\]] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    set end_master [expr {$inversions ? $inverter : $end_buffer}]
    set end_cell [odb::dbInst_create $block $end_master scan_end_$chain]
    [$end_cell findITerm A] connect $net
    [$end_cell findITerm Y] connect $out_net
    place_near $end_cell {*}[center_of [lindex $order end]]

    puts $report "chain $chain $length $inversions"
    puts $report [join $lines \n]
}
close $report

# The RTL ties scan_out low. Drivers left with no load go, and so do tie cells that fed only them.
set removed 0
foreach inst [lsort -unique $old_drivers] {
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loaded 1
        }
    }
    if {!$loaded} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts [format "scan: %d flops in %d chains of %d to %d, %d old scan_out drivers removed" \
    $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $removed]

# scan_en tree
# The enable reaches every scan flop and clock gate. Buffers and inverter pairs that
# timing-driven placement put on it are taken out first. Sinks are then grouped by place,
# each group behind one buffer at its centre, level after level until the port drives few enough.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set sinks {}
set old_buffers {}
set pending [list $enable_net 0]
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [repeater_kind [[$inst getMaster] getName]]
        if {$kind ne ""} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "inverter")}]
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable_net
}
foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set loads [lmap iterm $sinks { list {*}[center_of [$iterm getInst]] $iterm }]
set tree_buffer [$db findMaster $scan_enable_buffer]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    set index 0
    foreach group [split_groups $loads $scan_enable_fanout] {
        set name scan_en_tree_${level}_$index
        set buffer [odb::dbInst_create $block $tree_buffer $name]
        set branch [odb::dbNet_create $block scan_en_branch_${level}_$index]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $enable_net
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        place_near $buffer $x $y
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set loads $next
    incr level
}
global_connect
puts "scan_en: [llength $sinks] sinks, [llength $old_buffers] placement buffers removed, $buffers buffers in $level levels"
save_stage 4_2_stitched

# input ports and design rules
estimate_parasitics -placement
buffer_ports -inputs
repair_design
global_connect
save_stage 4_3_repair

# detailed placement
detailed_placement

# setup repair at the slow corner
# The clock is still ideal here. The margin covers what the tree and the routes take later.
set place_setup_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
global_connect
check_placement
save_stage 4_place

# timing at the slow corner
estimate_parasitics -placement
set timing_report $layout_dir/4_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins nets} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins nets} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_wns -digits 3
report_design_area

# Paths that repair left short go to the RTL's owners, start and end only.
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max 0]
set paths_file [open $layout_dir/paths_place.txt w]
puts $paths_file "# slack_ps startpoint endpoint, worst setup paths after placement repair at SS"
foreach path $paths {
    puts $paths_file [format "%.1f %s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_file
puts "paths short of setup after placement: [llength $paths]"
