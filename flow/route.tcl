# Routing: global route with repair, then detailed route on M1 to M7

set from_stage 5_cts
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# M7 reservation
# Every reserved track must carry its blockage before the global router runs, or signal
# wires can take the top's tracks.
set die [$block getDieArea]
set group_pitch [expr {round($m7_track_pitch * $m7_reserved_every * $dbu)}]
set first_track [expr {round($m7_track_offset * $dbu)}]
set wanted [expr {([$die xMax] - $first_track) / $group_pitch + 1}]
set blocked 0
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        incr blocked
    }
}
if {$blocked != $wanted} {
    error "M7: $blocked reserved-track blockages, $wanted reserved tracks"
}
puts "M7: $blocked reserved-track blockages in place"

# global route
# Over the SRAMs, which block M1 to M4, M6 is the only layer that crosses east and west, so it and
# M7 keep a smaller reserve for detailed routing. M2 and M3 keep the platform's 25% for pin access.
foreach {layers adjustment} {M2-M3 0.25 M4-M5 0.2 M6-M7 0.1} {
    set_global_routing_layer_adjustment $layers $adjustment
}
# The router writes the congestion report only when some gcell edge is over its capacity.
set congestion_report $layout_dir/5_2_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
set route_setup_margin 5
set route_hold_margin 2
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
file delete -force $congestion_report
global_route -end_incremental
global_connect
check_placement
if {![file exists $congestion_report]} {
    set report [open $congestion_report w]
    puts $report "# global route: no gcell edge over its capacity"
    close $report
}
save_stage 5_2_grt

estimate_parasitics -global_routing
set timing_report $layout_dir/5_2_grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -corner ss -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -corner ff -fields {slew cap fanout} -digits 1 >> $timing_report
foreach corner $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
        puts [format "global route: worst %s slack at %s: %.1f ps" $delay $corner [get_property $path slack]]
    }
}
report_tns -digits 1

# detailed route
detailed_route -output_drc $layout_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/5_route_antenna.rpt
save_stage 5_route
