# ECO on the routed design: setup, hold and limits on extracted wires, with the touched nets routed again

set from_stage 5_route
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

proc report_stage {label} {
    foreach corner $::corners {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
            puts [format "%s: worst %s slack at %s: %.1f ps" $label $delay $corner [get_property $path slack]]
        }
    }
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# router hook
# The repair itself is the router's own, so it stands with the tool bindings.
source [file join [file dirname [file dirname [file normalize [info script]]]] tools pnr_eco.tcl]

# Sign-off read FF hold 1.7 ps below this stage's figure on run 07, and the top's flat timing
# reads hold inside a block 4 to 6 ps worse again, so hold is repaired to 8 ps here.
set eco_setup_margin 0
set eco_hold_margin 8
eco_repair_routed $eco_setup_margin $eco_hold_margin $extract_args $layout_dir/5_eco_drc.rpt

# Patches of the router are lost in extraction, so the database is saved first.
eco_route_check $layout_dir/5_eco_drc.rpt
check_antennas -report_file $layout_dir/5_eco_antenna.rpt
global_connect
save_stage 5_eco

extract_parasitics {*}$extract_args
write_spef $layout_dir/5_eco.spef
read_spef $layout_dir/5_eco.spef
report_stage "after ECO"
