# Clock, port and hold figures of the routed block at one corner, for the integration notes

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# The layout stages never load the typical corner, which sign-off uses for power and clock slew.
if {![info exists corner_libs(tt)]} {
    set corner_libs(tt) [concat \
        [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_TT_nldm_*.lib.gz] \
        [list $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib]]
}

set corner $::env(CORNER)
if {![info exists corner_libs($corner)]} {
    error "CORNER must be one of [lsort [array names corner_libs]], not '$corner'"
}
set spef [setting_from_env SPEF $layout_dir/6_final.spef]
set report [open $::env(REPORT).new w]

proc figure {text} {
    puts $::report $text
    puts "figures: $text"
}

# routed block and this corner's libraries
# One corner a session, as for the hand-off views.
read_db $layout_dir/6_final.odb
foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty $lib
}
# A filled extraction names fill nets that the routed database lacks.
suppress_message STA 1650
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set period [get_property [get_clocks clk] period]

figure "corner $corner, layout $layout_dir/6_final.odb, parasitics $spef, constraints $::env(SDC)"
figure "clock period [format %.1f $period] ps"

# clock arrivals
# Each sink's arrival is taken midway between its early and late arrival, so the derates cancel.
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set arrival [dict create]
set clock_pin_of [dict create]
set sinks(flop) {}
set sinks(sram) {}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set kind [expr {[get_property $instance ref_name] in $macro_masters ? "sram" : "flop"}]
    lappend sinks($kind) $pin
    dict set arrival [get_full_name $pin] [rise_arrival $pin]
    dict set clock_pin_of [get_full_name $instance] [get_full_name $pin]
}

proc spread {pins} {
    set times [lmap pin $pins { dict get $::arrival [get_full_name $pin] }]
    set sorted [lsort -real $times]
    list [llength $times] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

lassign [spread $sinks(flop)] count low high mean
set flop_mean $mean
figure [format "clock flops: %d pins, insertion min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
    $count $low $mean $high [expr {$high - $low}]]

lassign [spread $sinks(sram)] count low high mean
set line [format "clock srams: %d pins, insertion min %.1f, mean %.1f, max %.1f ps" $count $low $mean $high]
figure [format "%s, from the flops' mean %+.1f to %+.1f ps" $line [expr {$low - $flop_mean}] [expr {$high - $flop_mean}]]

foreach pin [lsort -command {apply {{a b} {
        expr {[dict get $::arrival [get_full_name $a]] < [dict get $::arrival [get_full_name $b]] ? -1 : 1}
    }}} $sinks(sram)] {
    figure [format "clock sram %s %.1f ps" [get_full_name $pin] [dict get $arrival [get_full_name $pin]]]
}

# port groups
set groups [dict create \
    "west inputs" [get_ports -filter "direction == input" [lsearch -all -inline -not $west_pins clk]] \
    "west outputs" [get_ports -filter "direction == output" $west_pins] \
    "east inputs" [get_ports -filter "direction == input" $east_pins] \
    "east outputs" [get_ports -filter "direction == output" $east_pins]]

# flops at the ports
# Those that capture from an input or launch to an output. The port budgets count from the flops' mean.
set data_inputs [concat [dict get $groups "west inputs"] [dict get $groups "east inputs"]]
set data_outputs [concat [dict get $groups "west outputs"] [dict get $groups "east outputs"]]
set port_flops {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance]} {
        lappend port_flops [dict get $clock_pin_of $instance]
    }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[dict exists $arrival [get_full_name $pin]]} {
        lappend port_flops [get_full_name $pin]
    }
}
set port_flops [lsort -unique $port_flops]
set offsets [lmap name $port_flops { expr {[dict get $arrival $name] - $flop_mean} }]
set offsets [lsort -real $offsets]
figure [format "clock port flops: %d, from the flops' mean %+.1f to %+.1f ps" \
    [llength $port_flops] [lindex $offsets 0] [lindex $offsets end]]

# port arcs
# Input arcs are counted from the edge at the clk pin, as a timing model holds them: setup is the
# data delay into the block less the capturing clock's lead, and hold the other way round. An
# output's arc is its arrival after that edge. Slack is against the budget of the SDC.
proc point_times {path} {
    set points [get_property $path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    list [get_property $first arrival] [get_property $last arrival] [get_property $last required]
}

proc worst_path {delay args} {
    lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0
}

# The timer keeps the clock's uncertainty to itself, so it is read off a path report.
proc uncertainty {delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -digits 4]
    if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} {
        error "no clock uncertainty in the $delay path report"
    }
    return [expr {abs($value)}]
}
set setup_uncertainty [uncertainty max]
set hold_uncertainty [uncertainty min]
figure [format "clock uncertainty setup %.1f ps, hold %.1f ps" $setup_uncertainty $hold_uncertainty]

proc input_arcs {label ports} {
    global period setup_uncertainty hold_uncertainty
    set path [worst_path max -from $ports]
    if {$path eq ""} {
        figure "port $label: no timed path"
        return
    }
    lassign [point_times $path] start end required
    set setup [expr {($end - $start) - ($required - $period) - $setup_uncertainty}]
    set line [format "port %s: setup slack %.1f ps at %s, setup %.1f ps" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] $setup]
    set path [worst_path min -from $ports]
    lassign [point_times $path] start end required
    set hold [expr {$required - $hold_uncertainty - ($end - $start)}]
    figure [format "%s; hold slack %.1f ps at %s, hold %.1f ps" $line [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] $hold]
}

proc output_arcs {label ports} {
    set path [worst_path max -to $ports]
    if {$path eq ""} {
        figure "port $label: no timed path"
        return
    }
    lassign [point_times $path] start end required
    set line [format "port %s: setup slack %.1f ps at %s, latest %.1f ps" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $end]
    set path [worst_path min -to $ports]
    lassign [point_times $path] start end required
    figure [format "%s; hold slack %.1f ps at %s, earliest %.1f ps" $line [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $end]
}

dict for {label ports} $groups {
    if {[string match "* inputs" $label]} {
        input_arcs $label $ports
    } else {
        output_arcs $label $ports
    }
}

# whole block
foreach {delay kind} {max setup min hold} {
    set path [worst_path $delay]
    figure [format "worst %s slack %.1f ps, %s to %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

close $report
file rename -force $::env(REPORT).new $::env(REPORT)
