# Paths through the step-limit ECO's logic on the final database: setup at SS and hold at FF, with the
# root register's clock net

set from_stage 6_final
set corners {ss ff}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
    read_spef -corner $corner $layout_dir/6_final.spef
}

set new_nets [get_nets step_limit_*]
set new_flops [get_cells u_intake.limit_minus_one_q*]
set report $::env(REPORT)
report_checks -path_delay max -corner ss -through $new_nets -group_path_count 6 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -corner ss -from $new_flops -group_path_count 4 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -to [get_pins -of_objects $new_flops -filter "direction == input"] \
    -group_path_count 6 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -through $new_nets -group_path_count 6 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report

foreach {label delay corner objects} [list \
        "setup at SS through the new nets" max ss [list -through $new_nets] \
        "setup at SS from the new register bits" max ss [list -from $new_flops] \
        "hold at FF into the new register bits" min ff [list -to [get_pins -of_objects $new_flops -filter "direction == input"]] \
        "hold at FF through the new nets" min ff [list -through $new_nets]] {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$objects] 0]
    puts [format "eco report: %s: %.1f ps, %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set clock_pins [get_pins -of_objects [get_cells {u_intake.root* u_intake.limit_minus_one_q*}] -filter "name == CLK"]
set worst_slew 0
foreach pin $clock_pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "eco report: root register gate, %d sinks, worst slew at SS %.1f ps" [llength $clock_pins] $worst_slew]
