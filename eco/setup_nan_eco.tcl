# NaN ECO on release 1.3's final database
# The patch logic goes between setup's flush and its entry registers, in free sites with every start
# cell locked, and the touched nets are routed again. The result is this folder's 5_route, from which
# the release's ECO, reserved-track and finish stages run.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $thread_count
file mkdir $layout_dir

set start_db [setting_from_env START_DB build/eco/layout/6_final.odb]
set start_chains [setting_from_env START_CHAINS build/eco/layout/scan_chains.txt]
set start_spef [setting_from_env START_SPEF build/eco/layout/6_final.spef]
set patch_cells [setting_from_env PATCH_CELLS build/eco/nan_patch/cells.tcl]

# design
set corners {ss ff}
define_corners {*}$corners
read_db $start_db
foreach corner $corners {
    foreach lib [concat $corner_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
    read_spef -corner $corner $start_spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $layout_dir/eco_changes.txt w]
puts $report "# NaN ECO on $start_db: kind, cell or net, master"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_inst {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    puts $::report "added $name $master"
    lappend ::added $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added {}
set touched [dict create]

# Release 1.3's ECO left every cell and net barred. The bar comes off for the edits and goes back on
# below, around the new logic.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# fillers
# They go now and come back in the finish stage, around the new cells.
remove_fillers
global_route -start_incremental

# nets at the patch's edge
# Each bit of a field reaches the four entries' registers from one flush gate, in a few bits through
# repair buffers. The same gate can also feed a node bank's write data, which must keep the bit as it
# is. The gate's net is the patch's input, and the new bit takes over the entry registers, and every
# buffer that drives nothing else, so those buffers stay where they are.
proc source_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc is_buffer_input {iterm} {
    return [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

proc buffer_output {iterm} {
    return [[[$iterm getInst] findITerm Y] getNet]
}

proc is_entry_register {iterm flops} {
    return [expr {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0}]
}

# a net whose loads are all entry registers of the bit, directly or through buffers
proc entries_only {net flops} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_entry_register $iterm $flops]} {
            continue
        }
        if {[is_buffer_input $iterm] && [entries_only [buffer_output $iterm] $flops]} {
            continue
        }
        return 0
    }
    return 1
}

proc move_entries {net canonical flops} {
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set take [is_entry_register $iterm $flops]
        if {!$take && [is_buffer_input $iterm]} {
            if {[entries_only [buffer_output $iterm] $flops]} {
                set take 1
            } else {
                incr moved [move_entries [buffer_output $iterm] $canonical $flops]
                continue
            }
        }
        if {$take} {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            connect $inst $pin $canonical
            dict set ::touched [$net getName] $net
            puts $::report "moved [$inst getName]/$pin from [$net getName] to [$canonical getName]"
            incr moved
        }
    }
    return $moved
}

set fields {origin_q[0] origin_q[1] origin_q[2] tmin_q tmax_q}
set moved 0
foreach field $fields {
    set index [lsearch -exact $fields $field]
    set sum_x 0
    set sum_y 0
    for {set bit 0} {$bit < 32} {incr bit} {
        set sources {}
        set flops {}
        for {set entry 0} {$entry < 4} {incr entry} {
            set flop [find_inst "u_setup.g_entry\[$entry\].$field\[$bit\]\$_DFF_P_"]
            lappend flops $flop
            set source [source_of [[$flop findITerm D] getNet]]
            if {$source ni $sources} {
                lappend sources $source
            }
        }
        if {[llength $sources] != 1} {
            error "$field\[$bit\] reaches the entries from [llength $sources] sources"
        }
        set source [lindex $sources 0]
        set edge(value_$index\[$bit\]) $source
        lassign [center [[$source getFirstOutput] getInst]] x y
        incr sum_x $x
        incr sum_y $y
        if {$bit == 31} {
            set output sign\[$index\]
        } elseif {$bit <= 22} {
            set output fraction_$index\[$bit\]
        } else {
            continue
        }
        set canonical [new_net setup_nan_${index}_$bit]
        incr moved [move_entries $source $canonical $flops]
        set edge($output) $canonical
        set sum_flop_x 0
        set sum_flop_y 0
        foreach flop $flops {
            lassign [center $flop] x y
            incr sum_flop_x $x
            incr sum_flop_y $y
        }
        set output_anchor($output) [list [expr {$sum_flop_x / 4}] [expr {$sum_flop_y / 4}]]

        # every entry register now takes the new bit
        foreach flop $flops {
            if {[source_of [[$flop findITerm D] getNet]] ne $canonical} {
                error "[$flop getName] does not take the canonical bit"
            }
        }
    }
    set anchor($index) [list [expr {$sum_x / 32}] [expr {$sum_y / 32}]]
}
puts "patch: $moved loads of five fields moved to the canonical bits"

# patch logic
set patch_file [open $patch_cells]
set patch_text [read $patch_file]
close $patch_file
set cell_count 0
foreach entry [split $patch_text \n] {
    if {$entry eq "" || [string index $entry 0] eq "#"} {
        continue
    }
    lassign [lindex $entry 0] name master pins
    set inst [new_inst setup_nan_cell[string trim $name _] $master]
    set patch_pins([$inst getName]) $pins
    foreach {pin net_name} $pins {
        if {[info exists edge($net_name)]} {
            set net $edge($net_name)
        } elseif {[regexp {^_([0-9]+)_$} $net_name -> number]} {
            set net [$block findNet setup_nan_net_$number]
            if {$net eq "NULL"} {
                set net [new_net setup_nan_net_$number]
            }
        } else {
            error "patch net $net_name has no place in the design"
        }
        connect $inst $pin $net
    }
    incr cell_count
}
puts "patch: $cell_count logic cells added"

# placement
# A cell that drives a canonical bit starts at the middle of its four entry registers, and every other
# patch cell at the middle of its field's flush gates, which it reads from. The detailed placer then
# moves them to free sites with every start cell locked. Five tight clusters at the flush gates crowded
# global route there (RTU runs, run 38).
proc field_of {name} {
    foreach {pin net_name} $::patch_pins($name) {
        if {[regexp {^(?:value|fraction)_([0-9])} $net_name -> index] || [regexp {^sign\[([0-9])\]} $net_name -> index]} {
            return $index
        }
    }
    return -1
}

# A cell between two patch cells takes the field of its neighbours.
set located [dict create]
set unplaced {}
foreach inst $added {
    set index [field_of [$inst getName]]
    if {$index < 0} {
        lappend unplaced $inst
        continue
    }
    set field_index([$inst getName]) $index
}
while {[llength $unplaced] > 0} {
    set left {}
    foreach inst $unplaced {
        set found -1
        foreach {pin net_name} $patch_pins([$inst getName]) {
            foreach other [array names patch_pins] {
                if {[info exists field_index($other)] && [lsearch -exact $patch_pins($other) $net_name] >= 0} {
                    set found $field_index($other)
                    break
                }
            }
            if {$found >= 0} {
                break
            }
        }
        if {$found < 0} {
            lappend left $inst
        } else {
            set field_index([$inst getName]) $found
        }
    }
    if {[llength $left] == [llength $unplaced]} {
        error "[llength $left] patch cells reach no field"
    }
    set unplaced $left
}
foreach inst $added {
    set where $anchor($field_index([$inst getName]))
    foreach {pin net_name} $patch_pins([$inst getName]) {
        if {[info exists output_anchor($net_name)]} {
            set where $output_anchor($net_name)
        }
    }
    dict set located [$inst getName] $where
    lassign $where x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set locked 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "patch: $locked start cells locked"
detailed_placement

# repair of the new logic
# Start cells and nets are barred for good, so that this stage's buffering and the later stages'
# repairs reach only what the patch brought, and release 1.3's netlist stays as it was around it.
foreach net [$block getNets] {
    if {![string match setup_nan_* [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        $inst setDoNotTouch 1
    }
}
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
foreach inst [lrange [$block getInsts] $before_repair end] {
    lappend added $inst
    dict set located [$inst getName] [center $inst]
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
puts "patch: [expr {[llength [$block getInsts]] - $before_repair}] cells added by repair"
detailed_placement
check_placement
foreach inst $added {
    lassign [center $inst] x y
    lassign [dict get $located [$inst getName]] want_x want_y
    puts $report [format "placed %s %.3f %.3f, %.1f um from its start" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {hypot($x - $want_x, $y - $want_y) / $dbu}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
global_connect
file copy -force $start_chains $layout_dir/scan_chains.txt

# routing
# New nets are routed from scratch. Start nets that gained or lost a pin keep their wires, which the
# router extends to the new pins and trims, so that the wires around them stay where they were.
set routed_new 0
set extended 0
dict for {name net} $touched {
    if {[string match setup_nan_* $name]} {
        incr routed_new
    } else {
        incr extended
    }
    puts $report "rerouted $name"
}
puts "patch: $routed_new new nets to route, $extended start nets to extend"
global_route -end_incremental
detailed_route -output_drc $layout_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/5_route_antenna.rpt
close $report

write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def

estimate_parasitics -global_routing
foreach corner $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
        puts [format "patch: worst %s slack at %s: %.1f ps" $delay $corner [get_property $path slack]]
    }
}
set timing_report $layout_dir/5_route_timing.rpt
report_checks -path_delay max -corner ss -through [get_nets setup_nan_*] -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner ff -through [get_nets setup_nan_*] -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing_report
