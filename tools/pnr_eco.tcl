# Router hook of flow/eco.tcl: the routed-design repair that this router offers

# setup, hold and limits on extracted wires, with the touched nets routed again
proc eco_repair_routed {setup_margin hold_margin extract_args drc_report} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args [list -output_drc $drc_report]
}

# violations left by the router, counted without routing
proc eco_route_check {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}
