# Finish: fillers, final database, DEF and netlist, then extracted timing and SPEF

set from_stage 5_reserved
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# fillers
# Plain fillers only: the decap cells carry M1 inside, which the routed wires beside them do not allow for.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# A Verilog netlist cannot give a net and a cell one name, and sign-off reads the netlist of this DEF.
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes] > 0} {
    error "[llength $clashes] nets have the name of a cell, such as [lrange $clashes 0 2]"
}

# The router's patches are lost in extraction, so everything is written before it.
save_stage 6_final
write_verilog $layout_dir/6_final.v

# extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
set timing_report $layout_dir/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -corner ss -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -corner ff -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach corner $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
        puts [format "final: worst %s slack at %s: %.1f ps" $delay $corner [get_property $path slack]]
    }
}
report_tns -digits 1
report_design_area

# cell count and SLVT share, fillers and taps aside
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
puts [format "final: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
