# Post-route repair

# Repair setup, hold and limits on extracted wires, with routing and extraction after each round
repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $route_hold_margin \
  -hold_args [list -setup_margin $repair_setup_margin] \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
