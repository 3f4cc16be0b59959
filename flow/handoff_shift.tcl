# Hand-off SDC of the shift mode: the routed block at SS, timed with the shift constraints, written as
# timed so that the port delays name the reference flop and the file stands without the helper script
# that the source SDC calls. A session of its own, so that no func constraint stays behind.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $layout_dir/6_final.odb
foreach lib [concat $corner_libs(ss) $macro_libs] {
    read_liberty $lib
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $handoff_dir/rtu_shift.sdc

foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay] 0]
    puts [format "handoff: shift ss worst %s slack %.1f ps" $delay [get_property $path slack]]
}
puts "handoff: wrote $handoff_dir/rtu_shift.sdc"
