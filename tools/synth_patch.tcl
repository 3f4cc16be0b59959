# ECO patch logic: gatesyn tools/synth_patch.tcl SOURCE TOP SDC NETLIST

lassign $argv source top sdc netlist

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# as in the block's synthesis
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFL* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}
set_design_rules -no_loops

read_rtl -top $top $source
link_design $top
read_sdc $sdc
synthesize
write_netlist $netlist
report_cell_usage -flat
report_checks
