# Step-limit ECO on release 1.2's final database
# The patch logic and the 12 register bits go into free rows with every start cell locked, the
# constant compares that lose their load come out, and the touched nets are routed again. The result
# is the ECO folder's 5_route, from which the release's ECO, reserved-track and finish stages run.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $thread_count
file mkdir $layout_dir

set start_db [setting_from_env START_DB build/layout/6_final.odb]
set start_chains [setting_from_env START_CHAINS build/layout/scan_chains.txt]
set start_spef [setting_from_env START_SPEF build/layout/6_final.spef]
set patch_cells [setting_from_env PATCH_CELLS build/eco/patch/cells.tcl]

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
puts $report "# step-limit ECO on $start_db: kind, cell or net, master"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc net_of {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin has no net"
    }
    return $net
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

set added {}
set touched [dict create]

# The root register's clock arrival is taken before its gate gains the new bits.
proc clock_arrival {inst} {
    return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_min_rise]
}
set root_arrival [clock_arrival [find_inst {u_intake.root[0]$_DFF_P_}]]
puts [format "patch: root register clocked at %.1f ps, early arrival" $root_arrival]

# fillers
# They go now and come back in the finish stage, around the new cells.
remove_fillers
global_route -start_incremental

# nets at the patch's edge
# The root register takes ~rst and the head's data through an AND2. Behind the repair buffers all ten
# gates share one source, the intake's reset inverted, and the new gates take root[0]'s copy of it.
proc source_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set shared {}
for {set bit 0} {$bit < 10} {incr bit} {
    set driver [[net_of "u_intake.root\[$bit\]\$_DFF_P_" D] getFirstOutput]
    set sources {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            set source [source_of [$iterm getNet]]
            lappend sources [$source getName]
            if {$bit == 0} {
                set copy([$source getName]) [$iterm getNet]
            }
        }
    }
    if {$bit == 0} {
        set shared $sources
    } else {
        set shared [lmap net $shared { if {$net ni $sources} continue; set net }]
    }
}
if {[llength $shared] != 1} {
    error "the root register's D gates share [llength $shared] sources: $shared"
}
set reset_copy $copy([lindex $shared 0])
puts "patch: intake reset, inverted, from net [lindex $shared 0], taken at [$reset_copy getName]"

for {set bit 0} {$bit < 12} {incr bit} {
    set edge(head_data_n\[$bit\]) [net_of "u_intake.head_data\[[expr {$bit + 10}]\]\$_DFF_P_" QN]
    set edge(limit_n\[$bit\]) [new_net step_limit_n_$bit]
    set edge(limit_d\[$bit\]) [new_net step_limit_d_$bit]
}
for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 13} {incr bit} {
        set edge(steps_$lane\[$bit\]) [net_of "g_lane\[$lane\].u_lane.u_store.g_entry\[0\].steps_q\[$bit\]\$_DFF_P_" D]
    }
    set edge(limit_reached\[$lane\]) [new_net step_limit_reached_$lane]
}

# A buffer of its own keeps the new gates' load off the root register's reset.
set edge(reset_n) [new_net step_limit_reset_n]
set reset_buffer [new_inst step_limit_reset_buffer BUFx2_ASAP7_75t_L]
connect $reset_buffer A $reset_copy
connect $reset_buffer Y $edge(reset_n)

# old compares
# Each lane's flight limit bit in stage 3 leaves its constant compares, and every cell that then
# drives nothing is removed, back to the first one with another load.
set limit_flops {}
set dead_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
    set flop [find_inst "g_lane\[$lane\].u_lane.g_flight\[3\].g_true.flight_stage_q\[118\]\$_DFF_P_"]
    set d [$flop findITerm D]
    lappend dead_nets [$d getNet]
    $d disconnect
    connect $flop D $edge(limit_reached\[$lane\])
    lappend limit_flops $flop
}

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed 0
while {[llength $dead_nets] > 0} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[has_load $net]} {
        dict set touched [$net getName] $net
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            error "[$inst getName] ([$master getName]) would lose its only load"
        }
        set outputs_dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net \
                    && [has_load [$iterm getNet]]} {
                set outputs_dead 0
            }
        }
        if {!$outputs_dead} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
                lappend dead_nets $input_net
            }
        }
        puts $report "removed [$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        incr removed
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "patch: $removed cells of the constant compares removed"

# register bits
# They hang on the root register's gate and scan enable.
set root_flop {u_intake.root[0]$_DFF_P_}
set clock_net [net_of $root_flop CLK]
set scan_enable_net [net_of $root_flop SE]
set flops {}
for {set bit 0} {$bit < 12} {incr bit} {
    set flop [new_inst "u_intake.limit_minus_one_q\\\[$bit\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_L]
    connect $flop CLK $clock_net
    connect $flop SE $scan_enable_net
    connect $flop D $edge(limit_d\[$bit\])
    connect $flop QN $edge(limit_n\[$bit\])
    lappend flops $flop
}

# scan chains
# Each bit joins its own chain of the even length, so the chains stay balanced, and an inverter after
# it keeps the chain's polarity. The root register's gate is late on the tree, so a link into a new
# bit from an early flop needs hold delay in shift. The bit therefore goes in after the flop whose
# clock at FF comes least ahead of the root register's, with each um of distance counted as 0.5 ps,
# and takes the link through a buffer of its own, on which the hold repair can add more.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 10} {incr bit} {
    lassign [center [find_inst "u_intake.root\[$bit\]\$_DFF_P_"]] x y
    incr sum_x $x
    incr sum_y $y
}
set anchor(intake) [list [expr {$sum_x / 10}] [expr {$sum_y / 10}]]

set chain_file [open $start_chains]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set lengths {}
foreach line $chain_lines {
    if {[lindex $line 0] eq "chain"} {
        lappend lengths [lindex $line 2]
    }
}
set even_length [tcl::mathfunc::min {*}$lengths]
if {$even_length % 2 != 0 || [tcl::mathfunc::max {*}$lengths] != $even_length + 1} {
    error "chains of $even_length to [tcl::mathfunc::max {*}$lengths] flops, where an even shortest one was expected"
}

set candidates {}
set chain -1
for {set position 0} {$position < [llength $chain_lines]} {incr position} {
    set fields [lindex $chain_lines $position]
    if {[lindex $fields 0] eq "chain"} {
        if {$chain >= 0 && $length == $even_length} {
            lappend candidates [list $chain $best_distance $best_position]
        }
        lassign [lrange $fields 1 2] chain length
        set best_distance inf
        set best_position -1
        continue
    }
    set next [lindex $chain_lines [expr {$position + 1}]]
    if {$next eq "" || [lindex $next 0] eq "chain"} {
        continue
    }
    set flop [find_inst [lindex $fields 0]]
    lassign [center $flop] x y
    set distance [expr {hypot($x - [lindex $anchor(intake) 0], $y - [lindex $anchor(intake) 1])}]
    set ahead [expr {max(0.0, $root_arrival - [clock_arrival $flop])}]
    set score [expr {$ahead + 0.5 * $distance / $dbu}]
    if {$score < $best_distance} {
        set best_distance $score
        set best_position $position
    }
}
if {$length == $even_length} {
    lappend candidates [list $chain $best_distance $best_position]
}
set chosen [lrange [lsort -real -index 1 $candidates] 0 11]
if {[llength $chosen] < 12} {
    error "only [llength $chosen] chains of $even_length flops"
}

# Insertions go from the bottom of the list up, so the positions above stay valid.
set inverters {}
foreach entry [lsort -integer -decreasing -index 2 $chosen] flop [lreverse $flops] {
    lassign $entry chain distance position
    set next_line [lindex $chain_lines [expr {$position + 1}]]
    set next_si [[find_inst [lindex $next_line 0]] findITerm SI]
    set link [$next_si getNet]
    set parity [lindex $next_line end]
    $next_si disconnect
    set bit [lsearch -exact $flops $flop]
    set delay [new_inst step_limit_scan_delay_$bit BUFx2_ASAP7_75t_L]
    connect $delay A $link
    set delayed [new_net step_limit_scan_in_$bit]
    connect $delay Y $delayed
    connect $flop SI $delayed
    set inverter [new_inst step_limit_scan_inverter_$bit INVx1_ASAP7_75t_L]
    connect $inverter A $edge(limit_n\[$bit\])
    set inverted [new_net step_limit_scan_$bit]
    connect $inverter Y $inverted
    $next_si connect $inverted
    dict set touched [$link getName] $link
    lappend inverters $inverter
    set chain_lines [linsert $chain_lines [expr {$position + 1}] "  [$flop getName] $parity"]
    for {set line $position} {$line >= 0} {incr line -1} {
        set fields [lindex $chain_lines $line]
        if {[lindex $fields 0] eq "chain"} {
            lset chain_lines $line [format "chain %d %d %d" $chain [expr {[lindex $fields 2] + 1}] [lindex $fields 3]]
            break
        }
    }
    puts "patch: bit $bit joins chain $chain after [lindex [lindex $chain_lines $position] 0], score [format %.1f $distance] ps"
}
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file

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
    set inst [new_inst step_limit_cell[string trim $name _] $master]
    set patch_pins([$inst getName]) $pins
    foreach {pin net_name} $pins {
        if {[info exists edge($net_name)]} {
            set net $edge($net_name)
        } elseif {[regexp {^_([0-9]+)_$} $net_name -> number]} {
            set net [$block findNet step_limit_net_$number]
            if {$net eq "NULL"} {
                set net [new_net step_limit_net_$number]
            }
        } else {
            error "patch net $net_name has no place in the design"
        }
        connect $inst $pin $net
    }
    incr cell_count
}
puts "patch: $cell_count logic cells and [llength $flops] register bits added"

# placement
# A patch cell that feeds one lane's compare alone starts at that lane's flight limit bit, and every
# other one, the register bits and scan inverters among them, beside the root register. The detailed
# placer then moves them to free sites with every start cell locked.
for {set lane 0} {$lane < 4} {incr lane} {
    set anchor($lane) [center [lindex $limit_flops $lane]]
}

# outputs that each patch cell reaches
set sinks [dict create]
dict for {name pins} [array get patch_pins] {
    foreach {pin net_name} $pins {
        if {[[[[find_inst $name] findITerm $pin] getMTerm] getIoType] eq "INPUT"} {
            dict lappend sinks $net_name $name
        }
    }
}
proc reaches {name} {
    if {[info exists ::reach($name)]} {
        return $::reach($name)
    }
    set found {}
    foreach {pin net_name} $::patch_pins($name) {
        if {[[[[find_inst $name] findITerm $pin] getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        if {[regexp {^limit_reached\[([0-9])\]$} $net_name -> lane]} {
            lappend found $lane
        } elseif {[string match limit_d* $net_name]} {
            lappend found intake
        } elseif {[dict exists $::sinks $net_name]} {
            foreach sink [dict get $::sinks $net_name] {
                lappend found {*}[reaches $sink]
            }
        }
    }
    set ::reach($name) [lsort -unique $found]
    return $::reach($name)
}

set located [dict create]
foreach inst $added {
    set name [$inst getName]
    if {[info exists patch_pins($name)] && [llength [reaches $name]] == 1} {
        set group [reaches $name]
    } else {
        set group intake
    }
    dict set located $name $anchor($group)
    lassign $anchor($group) x y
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
# repairs reach only what the patch brought, and release 1.2's netlist stays as it was around it.
foreach net [$block getNets] {
    if {![string match step_limit_* [$net getName]] && ![$net isSpecial]} {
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

# routing
# New nets are routed from scratch. Start nets that gained or lost a pin keep their wires, which the
# router extends to the new pins and trims, so that the wires around them stay where they were.
set routed_new 0
set extended 0
dict for {name net} $touched {
    if {[string match step_limit_* $name]} {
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
report_checks -path_delay max -corner ss -through [get_nets step_limit_*] -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $timing_report
