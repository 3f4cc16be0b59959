# Hand-off views of the routed block at one corner: SPEF and Liberty, and at SS the abstract LEF

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set corner $::env(CORNER)
if {![info exists corner_libs($corner)]} {
    error "CORNER must be one of [array names corner_libs], not '$corner'"
}
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# routed block and this corner's libraries
# Only one corner is loaded: with several, the fast view takes the slow clock-to-output.
read_db $layout_dir/6_final.odb
foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty $lib
}

# parasitics
# The platform's rules hold a single process model, so both corners extract the same values.
# Couplings are kept in the SPEF for the top's own crosstalk analysis.
set spef $handoff_dir/rtu_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_parasitic_annotation

# constraints of the built tree
# The SDC has no driving cell on the inputs, because write_timing_model counts the clock port's
# driver into every arc and the top brings its own.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$corner eq "ss"} {
    write_sdc -no_timestamp $handoff_dir/rtu_func.sdc
}

foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay] 0]
    puts [format "handoff: %s worst %s slack %.1f ps" $corner $delay [get_property $path slack]]
}

# reserved tracks filled
# The SS model is timed with a wire on every reserved M7 track and that coupling counted twice, so
# that its arcs hold for every copy in the chip. The top's own wires are not in the SPEF above.
if {[info exists ::env(FILLED_SPEF)] && $::env(FILLED_SPEF) ne ""} {
    suppress_message STA 1650
    read_spef $::env(FILLED_SPEF)
    set path [lindex [find_timing_paths -path_delay max] 0]
    puts [format "handoff: %s worst max slack %.1f ps with the reserved tracks filled" $corner \
        [get_property $path slack]]
}

# timing model
write_timing_model -library_name rtu_$corner -cell_name rtu $handoff_dir/rtu_${corner}_raw.lib
puts "handoff: wrote $handoff_dir/rtu_${corner}_raw.lib and $spef"

# abstract
# The whole die is blocked on every layer in use; the M7 blockage is then cut back to the free
# tracks so that the top can use the reserved ones.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/rtu_raw.lef
    puts "handoff: wrote $handoff_dir/rtu_raw.lef"
}

# output probes
# The model keeps only two to six load points in a clock-to-output table, and behind a long output
# wire the delay bends between them, so a straight line from point to point read scan_out[80] 2 ps
# early at SS. Every output is timed here at a range of port loads, without derates like the model's
# arcs, and scripts/output_margin.py moves each table to the safe side of these arrivals.
unset_timing_derate
set probe_loads {0 2 4 7 10 15 20 30 45}
set probes [open $handoff_dir/rtu_${corner}_probes.tsv w]
foreach port [all_outputs] {
    foreach load $probe_loads {
        set_load -pin_load $load $port
        foreach delay {max min} {
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
                if {$path ne ""} {
                    puts $probes [format "%s\t%s\t%s\t%g\t%.3f" [get_full_name $port] $delay $edge $load \
                        [get_property $path arrival]]
                }
            }
        }
    }
}
close $probes
puts "handoff: wrote $handoff_dir/rtu_${corner}_probes.tsv"
