# Where the margin is: worst paths at one corner, and what the hold and clock-tree buffers serve

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set corner $::env(CORNER)
if {$corner ni {ss ff}} {
    error "CORNER must be ss or ff, not '$corner'"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# routed block and this corner's libraries
read_db $layout_dir/6_final.odb
foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
set constraints_copy $report_dir/constraints_$corner.sdc

# register that the port delays count from, as the constraints in force name it, against the mean
proc port_reference {spef} {
    write_sdc -no_timestamp $::constraints_copy
    set file [open $::constraints_copy]
    set text [read $file]
    close $file
    if {![regexp {\-reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} $text -> word]} {
        error "the constraints name no reference register for the ports"
    }
    set name [lindex $word 0]
    set reference [get_pins $name]
    set arrival [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
    puts [format "margin: ports on %s count from %s, %+.1f ps from the mean" [file tail $spef] $name \
        [expr {$arrival - [mean_clock_arrival clk]}]]
}

# The constraints resolve the mean once, when they are read. Each later extraction reads them again,
# and then itself once more, as sign-off does, so that no load is kept from the reading before.
proc read_extraction {spef} {
    read_spef $spef
    read_sdc $::sdc_file
    read_spef $spef
    port_reference $spef
}

# The port budgets follow the clock arrivals of the built tree, so the wires come before the constraints.
read_spef $::env(SPEF)
read_sdc $sdc_file
read_spef $::env(SPEF)
port_reference $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed length of a net by layer, in um
proc net_wire {net} {
    if {[info exists ::wire_cache($net)]} {
        return $::wire_cache($net)
    }
    set lengths [dict create]
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set long [expr {max([$shape getDX], [$shape getDY])}]
            set short [expr {min([$shape getDX], [$shape getDY])}]
            dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
        }
    }
    set ::wire_cache($net) [dict map {layer length} $lengths { expr {double($length) / $::dbu} }]
    return $::wire_cache($net)
}

# Clock latencies of a path's two ends, as timed for its check, and the skew between them: launch,
# capture, capture minus launch, the CRPR credit and the tree's own skew. Capture minus launch puts
# the late derate on one side and the early one on the other, and the CRPR credit gives back what
# the two clock paths share; the timer gives that credit a negative sign for hold. The tree's own
# skew takes both latencies with the launch's derate.
proc clock_columns {path delay} {
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set crpr [format %.1f [expr {abs([$path crpr]) * 1e12}]]
    set start [[lindex [$path points] 0] pin]
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
        return [list "" [format %.1f $capture] "" $crpr ""]
    }
    set inst [get_full_name [get_property $start instance]]
    set clock_pin [get_pins -quiet $inst/CLK]
    if {$clock_pin eq ""} {
        set clock_pin [get_pins -quiet $inst/clk]
    }
    set launch [get_property $clock_pin arrival_${delay}_rise]
    set capture_same [get_property [[$path target_clk_path] pin] arrival_${delay}_rise]
    return [list [format %.1f $launch] [format %.1f $capture] [format %.1f [expr {$capture - $launch}]] $crpr \
        [format %.1f [expr {$capture_same - $launch}]]]
}

# One line a path: slack, ends, logic cells after the start, nets with their routed length by layer,
# and the clock latencies of both ends
proc write_paths {file_name paths delay} {
    set file [open $file_name w]
    puts $file [join {rank slack_ps start end cells nets wire_um layers launch_ps capture_ps skew_ps crpr_ps tree_skew_ps} \t]
    set rank 0
    foreach path $paths {
        incr rank
        set points [$path points]
        set start [[lindex $points 0] pin]
        set cells 0
        set nets {}
        set layers [dict create]
        set index 0
        foreach point $points {
            set pin [$point pin]
            if {$index == 0 || [get_property $pin direction] eq "output"} {
                if {$index > 0} {
                    incr cells
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && [get_full_name $net] ni $nets} {
                    lappend nets [get_full_name $net]
                    dict for {layer length} [net_wire $net] {
                        if {![dict exists $layers $layer]} {
                            dict set layers $layer 0.0
                        }
                        dict set layers $layer [expr {[dict get $layers $layer] + $length}]
                    }
                }
            }
            incr index
        }
        set wire [tcl::mathop::+ 0.0 {*}[dict values $layers]]
        set layer_text [join [lmap layer [lsort [dict keys $layers]] {
            format %s=%.1f $layer [dict get $layers $layer] }] ,]
        puts $file [join [list $rank [format %.1f [get_property $path slack]] [get_full_name $start] \
            [get_full_name [$path pin]] $cells [llength $nets] [format %.1f $wire] $layer_text \
            {*}[clock_columns $path $delay]] \t]
    }
    close $file
}

proc worst_paths {delay count} {
    set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    return [lrange $paths 0 [expr {$count - 1}]]
}

proc report_paths {file_name delay count title} {
    set file [open $file_name w]
    puts $file "$title\n"
    close $file
    report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout net} -digits 1 >> $file_name
}

proc pin_kind {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return port
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "SI"} {
        return scan_in
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return clock_gate
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        return register
    }
    return logic
}

# root of the clock branch that feeds a buffer: the clock port or a clock gate
proc tree_of {inst} {
    set net [[$inst findITerm A] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return gated
        }
        set net [[$driver findITerm A] getNet]
    }
    return port
}

# Each SRAM's clock arrival, and the worst slack of this corner's check at its inputs and from its outputs
proc write_srams {file_name delay} {
    set file [open $file_name w]
    puts $file [join {sram clock_ps inputs_ps outputs_ps} \t]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {![string match */clk [get_full_name $pin]]} {
                lappend inputs [get_property $pin slack_$delay]
            }
        }
        set outputs [lindex [find_timing_paths -from [get_cells $name] -path_delay $delay] 0]
        puts $file [join [list $name [format %.1f [get_property [get_pins $name/clk] arrival_${delay}_rise]] \
            [format %.1f [tcl::mathfunc::min {*}$inputs]] \
            [expr {$outputs eq "" ? "" : [format %.1f [get_property $outputs slack]]}]] \t]
    }
    close $file
}

if {$corner eq "ss"} {
    # setup on the block's own extraction
    write_paths $report_dir/setup_own.tsv [worst_paths max 10] max
    report_paths $report_dir/setup_own.rpt max 10 "Setup at SS on [file tail $::env(SPEF)], 10 worst endpoints"
    puts [format "margin: setup ss %s: worst %.1f ps" [file tail $::env(SPEF)] [worst_slack -max]]
    write_srams $report_dir/srams_ss.tsv max

    # setup with a wire on every reserved M7 track, its coupling counted twice
    # The fill nets are not in the database, so the timer's warning on each of them is silenced.
    suppress_message STA 1650
    read_extraction $::env(FILLED_SPEF)
    set filled_paths [worst_paths max 10]
    write_paths $report_dir/setup_filled.tsv $filled_paths max
    report_paths $report_dir/setup_filled.rpt max 10 "Setup at SS on [file tail $::env(FILLED_SPEF)], 10 worst endpoints"
    puts [format "margin: setup ss %s: worst %.1f ps" [file tail $::env(FILLED_SPEF)] [worst_slack -max]]

    # the same endpoints on the block's own extraction
    set ends [lmap path $filled_paths { get_full_name [$path pin] }]
    read_extraction $::env(SPEF)
    set file [open $report_dir/setup_filled_own.tsv w]
    puts $file [join {end slack_ps} \t]
    foreach end $ends {
        puts $file [join [list $end [format %.1f [get_property [get_pins $end] slack_max]]] \t]
    }
    close $file
}

if {$corner eq "ff"} {
    write_paths $report_dir/hold_ff.tsv [worst_paths min 5] min
    report_paths $report_dir/hold_ff.rpt min 5 "Hold at FF on [file tail $::env(SPEF)], 5 worst endpoints"
    puts [format "margin: hold ff %s: worst %.1f ps" [file tail $::env(SPEF)] [worst_slack -min]]
    write_srams $report_dir/srams_ff.tsv min

    # hold buffers
    # Hold repair names its buffers holdN. Each is put down to the worst hold path through it.
    set file [open $report_dir/hold_buffers.tsv w]
    puts $file [join {buffer cell slack_ps start_kind end_kind logic_cells launch_ps capture_ps skew_ps crpr_ps tree_skew_ps
        start end} \t]
    set hold_count 0
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        incr hold_count
        set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min] 0]
        if {$path eq ""} {
            puts $file [join [list [$inst getName] [[$inst getMaster] getName] "" none none "" "" "" "" "" "" "" ""] \t]
            continue
        }
        set points [$path points]
        set start [[lindex $points 0] pin]
        set end [$path pin]
        set logic 0
        foreach point [lrange $points 1 end] {
            set pin [$point pin]
            if {[get_property $pin direction] eq "output" && ![regexp {^hold\d+$} [get_full_name [get_property $pin instance]]]} {
                incr logic
            }
        }
        puts $file [join [list [$inst getName] [[$inst getMaster] getName] [format %.1f [get_property $path slack]] \
            [pin_kind $start] [pin_kind $end] $logic {*}[clock_columns $path min] [get_full_name $start] \
            [get_full_name $end]] \t]
    }
    close $file
    puts "margin: $hold_count hold buffers"

    # clock-tree buffers
    # The tree builder names its buffers clkbuf_*. Each is counted by the cells that it drives and by
    # whether its branch starts at the clock port or behind a clock gate.
    set file [open $report_dir/clock_buffers.tsv w]
    puts $file [join {buffer cell tree buffers registers logic_gates sram_gates srams other} \t]
    set clock_count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        incr clock_count
        set output [[$inst findITerm Y] getNet]
        set counts [dict create buffers 0 registers 0 logic_gates 0 sram_gates 0 srams 0 other 0]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                dict incr counts srams
            } elseif {[string match clkbuf_* [$load getName]]} {
                dict incr counts buffers
            } elseif {[string match ICG* [$master getName]]} {
                set kind logic_gates
                foreach gated_load [[[$load findITerm GCLK] getNet] getITerms] {
                    if {[[[$gated_load getInst] getMaster] isBlock]} {
                        set kind sram_gates
                    }
                }
                dict incr counts $kind
            } elseif {[$load findITerm CLK] ne "NULL" && [[$load findITerm CLK] getNet] eq $output} {
                dict incr counts registers
            } else {
                dict incr counts other
            }
        }
        puts $file [join [list [$inst getName] [[$inst getMaster] getName] [tree_of $inst] {*}[dict values $counts]] \t]
    }
    close $file
    puts "margin: $clock_count clock-tree buffers"
}
