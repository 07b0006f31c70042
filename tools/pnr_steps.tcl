# layout steps that use the place-and-route tool's own commands, called by these names from flow/

# setup and hold repair on the extracted wires of a routed design
proc repair_extracted_timing {setup_margin hold_margin extraction} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction
}

# layers that the router keeps one net on
proc keep_net_layers {layers net} {
    set_net_routing -layers $layers $net
}
