# Routed block timed on given extractions: setup at SS for each of SETUP_SPEFS, or hold at FF on HOLD_SPEF

# One corner a session, as at sign-off: the port budgets count from the register nearest the mean
# clock arrival, and a session of two corners would take one register for both.
set from_stage 6_final
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
    error "CORNER must be ss or ff, not '$corner'"
}
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORT)

# coupling to the fill nets, by net, as extracted
array set fill_coupling {}
if {[info exists ::env(FILL_NETS)] && $::env(FILL_NETS) ne ""} {
    set table [open $::env(FILL_NETS)]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] net coupling
        set fill_coupling($net) $coupling
    }
    close $table
}

proc m7_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set shape [odb::dbShape]
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    set length 0
    while {[$shape_iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
            incr length [expr {[$shape yMax] - [$shape yMin]}]
        }
    }
    return [expr {double($length) / $::dbu}]
}

proc summary {kind corner delay spef} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]]
    set line [format "timing: %s %s %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" \
        $kind $corner [file tail $spef] $wns $tns $failing]
    puts $line
    return $line
}

# extractions
# The fill nets of a filled extraction are not in the routed database, so the timer's warning on each
# unknown net is silenced. The drivers left without parasitics must then match the unfilled run.
# The constraints were read before any extraction, and they resolve the mean once, when they are read:
# each extraction reads them again, and then itself once more, as sign-off does.
suppress_message STA 1650
set constraints_copy [file rootname $report]_$corner.sdc
proc read_extraction {spef} {
    read_spef $spef
    read_sdc $::sdc_file
    read_spef $spef
    port_reference $spef
}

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
    puts [format "timing: ports on %s count from %s, %+.1f ps from the mean" [file tail $spef] $name \
        [expr {$arrival - [mean_clock_arrival clk]}]]
}

# hold at FF
if {$corner eq "ff"} {
    set hold_spef $::env(HOLD_SPEF)
    read_extraction $hold_spef
    report_parasitic_annotation
    set hold_line [summary hold ff min $hold_spef]

    set file [open $report a]
    puts $file "\nHold at FF on [file tail $hold_spef], 10 worst paths\n"
    close $file
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout net} -digits 1 >> $report
    set file [open $report a]
    puts $file "\n$hold_line"
    close $file
}

# setup at SS, the first extraction in the list being the one judged
if {$corner eq "ss"} {
    set setup_spefs $::env(SETUP_SPEFS)
    set setup_lines {}
    foreach spef $setup_spefs {
        read_extraction $spef
        if {$spef eq [lindex $setup_spefs 0]} {
            report_parasitic_annotation
        }
        lappend setup_lines [summary setup ss max $spef]
        if {$spef ne [lindex $setup_spefs 0]} {
            continue
        }

        # nets of every failing path, or of the 10 worst paths where fewer fail
        set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        if {[llength $paths] < 10} {
            set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1]
        }
        set path_lines {}
        foreach path $paths {
            lappend path_lines [format "path: slack %.1f ps from %s to %s" [get_property $path slack] \
                [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
            set seen {}
            foreach point [$path points] {
                set net [get_nets -of_objects [$point pin]]
                set name [get_full_name $net]
                if {$name in $seen} {
                    continue
                }
                lappend seen $name
                if {[info exists fill_coupling($name)]} {
                    lappend path_lines [format "path:   net %s, %.1f um on M7, %s fF to fill" \
                        $name [m7_length [$block findNet $name]] $fill_coupling($name)]
                }
            }
        }
        puts [join $path_lines \n]

        set file [open $report w]
        puts $file "Setup at SS on [file tail $spef], 10 worst paths\n"
        close $file
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout net} -digits 1 >> $report
        set file [open $report a]
        puts $file "\nNets with coupling to the fill on every failing path, or on the 10 worst\n"
        puts $file [join $path_lines \n]
        close $file
    }
    set file [open $report a]
    puts $file "\n[join $setup_lines \n]"
    close $file
}
