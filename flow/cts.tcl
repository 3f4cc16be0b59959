# Clock tree: one LVT tree for registers, clock gates and SRAMs, scan chains in tree order, then setup and hold repair

set from_stage 4_place
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# SRAM clock pins
# Each SRAM hangs alone behind its own clock gate. The tree builder would give those gates a
# separate tree of their own, so the SRAM pins are taken off their gates here and put back once
# the gates sit on the register tree. Each gate first moves to the front of its SRAM's clock pin
# and gets a size that drives the pin with no buffer.
set sram_gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set halo [expr {round($macro_halo * $dbu)}]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "the clock of [$inst getName] comes from no clock gate of its own"
    }
    set gate [$driver getInst]
    $gate swapMaster $sram_gate_master
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x [expr {[$box xMin] - $halo - [$sram_gate_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    set y [expr {min([$pin yMin], [$box yMax] - [$sram_gate_master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend sram_clocks $iterm $net $gate
    $iterm disconnect
}
detailed_placement
puts "clock: [expr {[llength $sram_clocks] / 3}] SRAM clock pins taken off the tree, their gates moved to them"

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_sink_slew 50
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

foreach {iterm net gate} $sram_clocks {
    $iterm connect $net
}
global_connect

# Port budgets now follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# SRAM gates on the tree
# The tree placed each SRAM gate with the registers, so the SRAM itself was clocked a gate delay
# late and every SRAM input wanted hold buffers. Each gate now takes its clock from the branch
# above it whose arrival at the slow corner, with the gate's own delay added, comes nearest to the
# mean arrival at the registers without passing it.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach {iterm net gate} $sram_clocks {
    set gate_delay [expr {[get_property [get_pins [$gate getName]/GCLK] arrival_max_rise] -
                          [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
    set wanted [expr {$register_arrival - $gate_delay}]
    set clock_pin [$gate findITerm CLK]
    set choice [$clock_pin getNet]
    while {1} {
        set driver [driver_of $choice]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {$arrival <= $wanted} {
            break
        }
        set choice [[[$driver getInst] findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $choice
}
estimate_parasitics -placement
set late {}
foreach {iterm net gate} $sram_clocks {
    lappend late [format %.0f [expr {[get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise] - $register_arrival}]]
}
puts [format "clock: registers at %.1f ps on average at SS, SRAMs from that: %s ps" $register_arrival [join $late " "]]

source [file join [file dirname [info script]] cts_gate_branches.tcl]

# scan chains in tree order
# Stitched by place alone, neighbours in a chain hang on different branches of the tree, and
# the derates on the branches they do not share take nearly every link below hold. The flops are
# now listed in the order of a walk through the tree, and the list is cut into the chains, which
# go to the scan pins by height. Neighbours then share their leaf or at least a close branch.
# At each branch the walk visits the flops and the branches below it along a short path: nearest
# first, then shortened by 2-opt, with each branch standing at the centre of its flops. The
# nearest-first order alone left about 2,900 links over 20 um (130 mm of wire), many of them
# across the node banks.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tree_items {net} {
    global items_of centre_of
    set items {}
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            lassign [center_of $inst] x y
            lappend items [list $x $y $inst]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        } elseif {![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set branch [$output getNet]
                    tree_items $branch
                    lassign $centre_of($branch) x y flops
                    if {$flops > 0} {
                        lappend items [list $x $y $branch]
                        set sum_x [expr {$sum_x + $x * $flops}]
                        set sum_y [expr {$sum_y + $y * $flops}]
                        incr count $flops
                    }
                }
            }
        }
    }
    set items_of($net) $items
    set centre_of($net) [list [expr {$count ? $sum_x / $count : 0}] [expr {$count ? $sum_y / $count : 0}] $count]
}

proc short_path {start items} {
    set path [list $start]
    set here $start
    while {[llength $items] > 0} {
        set best 0
        set best_distance {}
        set index 0
        foreach item $items {
            set step [distance $here $item]
            if {$best_distance eq "" || $step < $best_distance} {
                set best $index
                set best_distance $step
            }
            incr index
        }
        set here [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend path $here
    }

    # 2-opt on the open path; the start stays first
    set count [llength $path]
    for {set round 0} {$round < 20} {incr round} {
        set changed 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set c [lindex $path $j]
                set before [distance $a $b]
                set after [distance $a $c]
                if {$j + 1 < $count} {
                    set d [lindex $path [expr {$j + 1}]]
                    set before [expr {$before + [distance $c $d]}]
                    set after [expr {$after + [distance $b $d]}]
                }
                if {$after < $before - 1} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set b [lindex $path [expr {$i + 1}]]
                    set changed 1
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    lrange $path 1 end
}

proc tree_walk {net x y} {
    set order {}
    foreach item [short_path [list $x $y] $::items_of($net)] {
        set object [lindex $item 2]
        if {[string match *dbNet* $object]} {
            set walked [tree_walk $object $x $y]
            lappend order {*}$walked
            if {[llength $walked] > 0} {
                lassign [center_of [lindex $walked end]] x y
            }
        } else {
            lappend order $object
            lassign $item x y
        }
    }
    return $order
}

set clock_net [[$block findBTerm clk] getNet]
tree_items $clock_net
set walk [tree_walk $clock_net 0 [expr {[[$block getDieArea] yMax] / 2}]]
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr flop_count
    }
}
if {[llength $walk] != $flop_count} {
    error "the walk through the clock tree found [llength $walk] of $flop_count scan flops"
}

set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend scan_ins [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set chain_count [llength $scan_ins]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set pieces {}
set start 0
for {set piece 0} {$piece < $chain_count} {incr piece} {
    set length [expr {$base + ($piece < $extra ? 1 : 0)}]
    set flops [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length
    set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [center_of $flop] 1 }]] / double($length)}]
    lappend pieces [list $mean_y $flops]
}
set pieces [lsort -real -index 0 $pieces]
set chain_order [lmap entry [lsort -integer -index 1 $scan_ins] { lindex $entry 0 }]

# Links of the old chains go, with the repair buffers that only fed them.
set old_drivers {}
foreach flop $walk {
    set si [$flop findITerm SI]
    set driver [driver_of [$si getNet]]
    if {$driver ne ""} {
        lappend old_drivers [[$driver getInst] getName]
    }
    $si disconnect
}

set inverter [$db findMaster $scan_inverter]
set end_buffer [$db findMaster $scan_buffer]
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain length inverting_flops then, per flop: name, inversions between scan_in and its SI"
foreach chain $chain_order entry $pieces {
    set flops [lindex $entry 1]
    set in_bterm [$block findBTerm $scan_in_port\[$chain\]]
    set head [$in_bterm getNet]
    while {1} {
        set next ""
        foreach iterm [$head getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set head $next
    }

    # The piece runs from the end nearer its scan pins, falling-edge flops first.
    set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
    set first [center_of [lindex $flops 0]]
    set last [center_of [lindex $flops end]]
    if {[lindex $last 0] + abs([lindex $last 1] - [$pin_box yMin]) <
        [lindex $first 0] + abs([lindex $first 1] - [$pin_box yMin])} {
        set flops [lreverse $flops]
    }
    set order {}
    set rising {}
    foreach flop $flops {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend order $flop
        } else {
            lappend rising $flop
        }
    }
    lappend order {*}$rising

    set net $head
    set inversions 0
    set lines {}
    foreach flop $order {
        [$flop findITerm SI] connect $net
        lappend lines "  [$flop getName] $inversions"
        set net [[$flop findITerm QN] getNet]
        set inversions [expr {1 - $inversions}]
    }

    # Every flop inverts, so a chain of odd length gets an inverter before its end cell, which is
    # always a buffer: each switching output port must be driven by one.
    set end_cell [$block findInst scan_end_$chain]
    set end_input [$end_cell findITerm A]
    set old_end [driver_of [$end_input getNet]]
    if {$old_end ne ""} {
        lappend old_drivers [[$old_end getInst] getName]
    }
    $end_input disconnect
    $end_cell swapMaster $end_buffer
    lassign [center_of [lindex $order end]] x y
    if {$inversions} {
        set end_inverter [odb::dbInst_create $block $inverter scan_end_inv_$chain]
        [$end_inverter findITerm A] connect $net
        set net [odb::dbNet_create $block scan_end_inverted_$chain]
        [$end_inverter findITerm Y] connect $net
        place_near $end_inverter $x $y
    }
    [$end_cell findITerm A] connect $net
    place_near $end_cell $x $y
    puts $report "chain $chain [llength $order] $inversions"
    puts $report [join $lines \n]
}
close $report

set removed 0
set pending [lsort -unique $old_drivers]
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_buffer $inst]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
        set driver [driver_of $input]
        if {$driver ne ""} {
            lappend pending [[$driver getInst] getName]
        }
    }
}
detailed_placement
global_connect
estimate_parasitics -placement
puts "scan: $flop_count flops in $chain_count chains in clock tree order, $removed old link buffers removed"

set link_length 0.0
set long_links 0
set previous [center_of [lindex $walk 0]]
foreach flop [lrange $walk 1 end] {
    set here [center_of $flop]
    set step [expr {[distance $previous $here] / double($dbu)}]
    set link_length [expr {$link_length + $step}]
    if {$step > 20} {
        incr long_links
    }
    set previous $here
}
puts [format "scan: links %.0f um in all, %d over 20 um" $link_length $long_links]

report_clock_skew -digits 1
save_stage 5_1_tree

# setup, then hold at both corners
set cts_setup_margin 15
set cts_hold_margin 2
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_connect
check_placement

save_stage 5_cts

# report
estimate_parasitics -placement
set timing_report $layout_dir/5_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -corner ss -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -corner ff -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach corner $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
        puts [format "worst %s slack at %s: %.1f ps" $delay $corner [get_property $path slack]]
    }
}
report_tns -digits 3
report_design_area
