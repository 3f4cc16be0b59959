# ECO for the top's wires on the reserved M7 tracks: cells on the late paths sized up, touched nets routed again

source [file join [file dirname [info script]] settings.tcl]
set from_stage [setting_from_env ECO_FROM 5_eco]
set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# The fill nets of a filled extraction are not in this database, so the warning on each is silenced.
suppress_message STA 1650

set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
set eco_dir [setting_from_env ECO_DIR $layout_dir/5_reserved]
set eco_rounds [setting_from_env ECO_ROUNDS 3]
file mkdir $eco_dir

# router hooks
set hook [file join [file dirname $flow_dir] tools pnr_eco_reserved.tcl]
if {[file exists $hook]} {
    source $hook
}

# margins
# The setup margin applies to the extraction with the fill coupling doubled, and keeps the 20.4 ps that
# release 1.0 had there. Hold at FF is kept at the margin of the ECO stage, which leaves room for the
# top's flat timing.
set setup_margin [setting_from_env ECO_SETUP_MARGIN 21]
set hold_floor 8
set watch_band 20
set max_moves 400
set size_steps 3

# global route as in the routing stage
foreach {layers adjustment} {M2-M3 0.25 M4-M5 0.2 M6-M7 0.1} {
    set_global_routing_layer_adjustment $layers $adjustment
}

# extractions
# Each round writes its database, and the fill, the extractions and the doubling run on it in
# sessions of their own, since the fill script loads and saves whole databases.
proc run_script {script log args} {
    set saved {}
    foreach {name value} [concat [list THREADS $::thread_count] $args] {
        if {[info exists ::env($name)]} {
            lappend saved $name $::env($name)
        } else {
            lappend saved $name {}
        }
        set ::env($name) $value
    }
    set status [catch {
        exec [info nameofexecutable] -exit -no_init -no_splash -threads $::thread_count \
            [file join $::flow_dir $script] >& $log
    }]
    foreach {name value} $saved {
        if {$value eq ""} {
            unset ::env($name)
        } else {
            set ::env($name) $value
        }
    }
    if {$status} {
        error "$script failed, see $log"
    }
}

proc extract_round {dir} {
    run_script reserved_fill.tcl $dir/fill.log LAYOUT_DIR $dir
    run_script reserved_extract.tcl $dir/extract.log ODB $dir/6_final.odb SPEF $dir/6_final.spef
    run_script reserved_extract.tcl $dir/extract_filled.log ODB $dir/6_final_filled.odb \
        SPEF $dir/6_final_filled.spef
    file delete $dir/6_final_filled.odb
    set script [file join [file dirname $::flow_dir] scripts double_coupling.py]
    puts [exec python3 $script $dir/6_final_filled.spef $dir/6_final_filled_x2.spef \
        --nets $dir/fill_coupling.tsv]
}

# timing
# Setup at SS on the own, filled and doubled extractions, hold at FF on the own and filled ones.
# The design is left with the doubled extraction at SS and its own at FF, for the sizing.
proc figures {delay corner} {
    set failing [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]]
    return [list [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner] $failing]
}

proc measure {dir label} {
    read_spef -corner ss $dir/6_final.spef
    read_spef -corner ff $dir/6_final.spef
    set own_setup [figures max ss]
    set own_hold [figures min ff]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt

    read_spef -corner ss $dir/6_final_filled.spef
    read_spef -corner ff $dir/6_final_filled.spef
    set once_setup [figures max ss]
    set once_hold [figures min ff]

    read_spef -corner ss $dir/6_final_filled_x2.spef
    read_spef -corner ff $dir/6_final.spef
    set doubled_setup [figures max ss]
    report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $dir/doubled_timing.rpt

    set rows {}
    foreach {kind spef values} [list \
            setup own $own_setup setup filled $once_setup setup doubled $doubled_setup \
            hold own $own_hold hold filled $once_hold] {
        lassign $values wns tns failing
        set row [format "%-8s %-6s %-8s %8.1f %9.1f %5d" $label $kind $spef $wns $tns $failing]
        puts "eco: $row"
        lappend rows $row
    }
    set ::result($label) [list $own_setup $once_setup $doubled_setup $own_hold $once_hold]
    return $rows
}

# sizing
# Cells are sized up within their family (BUFx2 to BUFx3, SDFHx1 to SDFHx2), in the libraries
# loaded, so the Vt stays LVT. Only drivers on the late data paths are touched, never the clock tree.
proc size_family {lib_cell} {
    set name [get_name $lib_cell]
    if {![regexp {^([A-Za-z0-9]+?)x[0-9]} $name -> family]} {
        return {}
    }
    set area [get_property $lib_cell area]
    set larger {}
    foreach candidate [sta::find_equiv_cells $lib_cell] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${family}x\[0-9\]" $candidate_name]} {
            continue
        }
        if {[get_property $candidate area] <= $area} {
            continue
        }
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $candidate_name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend larger [list $candidate_name [get_property $candidate area]]
        }
    }
    return [lmap entry [lrange [lsort -real -index 1 $larger] 0 [expr {$::size_steps - 1}]] {lindex $entry 0}]
}

proc path_drivers {path} {
    set drivers {}
    foreach point [$path points] {
        set pin [$point pin]
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set lib_cell [get_property $inst liberty_cell]
        if {$lib_cell eq "NULL" || [string match ICG* [get_name $lib_cell]] \
                || [string match fakeram* [get_name $lib_cell]]} {
            continue
        }
        lappend drivers $inst
    }
    return $drivers
}

proc late_endpoints {limit} {
    set pins {}
    foreach path [find_timing_paths -path_delay max -corner ss -slack_max $limit \
            -group_path_count 1000000 -endpoint_path_count 1] {
        lappend pins [$path pin]
    }
    return $pins
}

proc score {endpoints} {
    set total 0.0
    foreach pin $endpoints {
        set slack [get_property $pin slack_max]
        if {$slack < $::setup_margin} {
            set total [expr {$total + $slack - $::setup_margin}]
        }
    }
    return $total
}

proc cell_of {inst} {
    return [get_name [get_property $inst liberty_cell]]
}

# Each move takes the single upsizing that gains most over the ends near the margin. A move that
# takes hold at FF under its floor is undone and not tried again.
proc size_round {round} {
    set watched [late_endpoints [expr {$::setup_margin + $::watch_band}]]
    set stuck {}
    set barred {}
    set changes [dict create]
    set hold_start [worst_slack -min -corner ff]
    for {set move 0} {$move < $::max_moves} {incr move} {
        set base [score $watched]
        set late {}
        foreach path [find_timing_paths -path_delay max -corner ss -slack_max $::setup_margin \
                -group_path_count 1000000 -endpoint_path_count 1] {
            if {[get_full_name [$path pin]] ni $stuck} {
                lappend late $path
            }
        }
        if {[llength $late] == 0} {
            break
        }
        set path [lindex $late 0]
        set endpoint [get_full_name [$path pin]]

        set best {}
        set best_score $base
        foreach inst [lsort -unique [path_drivers $path]] {
            set current [cell_of $inst]
            foreach candidate [size_family [get_property $inst liberty_cell]] {
                if {"$inst $candidate" in $barred} {
                    continue
                }
                replace_cell $inst $candidate
                set trial [score $watched]
                replace_cell $inst $current
                if {$trial > $best_score + 0.05} {
                    set best [list $inst $current $candidate]
                    set best_score $trial
                }
            }
        }
        if {$best eq {}} {
            lappend stuck $endpoint
            puts [format "size: round %d, %s stays at %.1f ps" $round $endpoint [get_property $path slack]]
            continue
        }

        lassign $best inst current candidate
        replace_cell $inst $candidate
        set hold [worst_slack -min -corner ff]
        if {$hold < $::hold_floor && $hold < $hold_start} {
            replace_cell $inst $current
            lappend barred "$inst $candidate"
            continue
        }
        set name [[sta::sta_to_db_inst $inst] getName]
        if {![dict exists $changes $name]} {
            dict set changes $name [list $inst $current]
        }
        puts [format "size: round %d, %s %s to %s, %.2f ps below the margin left" \
            $round [get_full_name $inst] $current $candidate [expr {-$best_score}]]
    }
    return $changes
}

# legalization and incremental route
# Sizing is searched first and replayed inside the incremental session, so that the router sees
# only the cells that stay changed.
proc rebuild_round {round changes dir} {
    set block $::block
    set sized [dict create]
    dict for {name change} $changes {
        lassign $change inst original
        dict set sized $name [list $inst [cell_of $inst]]
        replace_cell $inst $original
    }

    global_route -start_incremental
    remove_fillers
    dict for {name change} $sized {
        replace_cell {*}$change
    }

    # Every cell but the sized ones is locked, so that only those move to legal sites.
    set locked {}
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net on a sized or moved cell are destroyed, as their pins changed shape.
    set touched [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed [dict exists $sized $name]
        if {[dict get $before $name] ne [$inst getLocation]} {
            incr moved
            set changed 1
        }
        if {!$changed} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts [format "rebuild: round %d, %d cells sized, %d moved, %d nets to route again" \
        $round [dict size $sized] $moved [dict size $touched]]

    global_route -end_incremental
    detailed_route -output_drc $dir/route_drc.rpt -verbose 1
    check_antennas -report_file $dir/antenna.rpt
    global_connect
    check_placement
    if {[info commands eco_wiring_faults] ne ""} {
        set faults [eco_wiring_faults]
        if {$faults > $::wiring_faults_before} {
            error "round $round: $faults wiring faults after the route, $::wiring_faults_before before the ECO"
        }
    }
}

# connectivity guard
# Sizing must leave every net on the same pins, or the extraction of the round before would
# not fit the netlist that the repair timed.
proc connectivity {} {
    set lines {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend lines "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
            }
        }
    }
    return [lsort $lines]
}

# rounds
# The main route can leave rings of one net on M1, which the router does not count as violations.
# A round fails only on faults that it adds.
set wiring_faults_before 0
if {[info commands eco_wiring_faults] ne ""} {
    set wiring_faults_before [eco_wiring_faults]
    puts "eco: $wiring_faults_before wiring faults before the first round"
}
set summary_rows {}
set size_log [open $eco_dir/sized.tsv w]
puts $size_log "round\tinstance\tfrom\tto"
set round_dir $eco_dir/round0
file mkdir $round_dir
file delete $round_dir/6_final.odb
file link -symbolic $round_dir/6_final.odb [file normalize $layout_dir/$from_stage.odb]
extract_round $round_dir
set summary_rows [concat $summary_rows [measure $round_dir before]]
set pins_before [connectivity]

set last before
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [lindex $result($last) 2] doubled_wns
    if {$doubled_wns >= $setup_margin} {
        break
    }
    set changes [size_round $round]
    if {[dict size $changes] == 0} {
        puts "eco: round $round found nothing to size"
        break
    }
    set round_dir $eco_dir/round$round
    file mkdir $round_dir
    rebuild_round $round $changes $round_dir
    dict for {name change} $changes {
        lassign $change inst original
        puts $size_log "$round\t[get_full_name $inst]\t$original\t[cell_of $inst]"
    }
    flush $size_log
    if {[connectivity] ne $pins_before} {
        error "round $round changed the connectivity of the netlist"
    }

    write_db $round_dir/6_final.odb
    extract_round $round_dir
    set last "round $round"
    set summary_rows [concat $summary_rows [measure $round_dir $last]]
}
close $size_log

# result
# The stage's database is written also when no round was needed, so that finish always reads it.
save_stage 5_reserved
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set file [open $eco_dir/summary.txt w]
puts $file [format "%-8s %-6s %-8s %8s %9s %5s" state check spef wns_ps tns_ps ends]
puts $file [join $summary_rows \n]
puts $file [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $file

lassign $result($last) own_setup once_setup doubled_setup own_hold once_hold
set misses {}
foreach {label values} [list "setup own" $own_setup "setup doubled" $doubled_setup \
        "hold own" $own_hold "hold filled" $once_hold] {
    if {[lindex $values 0] < 0} {
        lappend misses $label
    }
}
# A miss is left to the reserved-track timing check and to sign-off, which judge the final layout.
if {[llength $misses] > 0} {
    puts "eco: misses after $last: [join $misses {, }]"
} else {
    puts "eco: closed after $last"
}
