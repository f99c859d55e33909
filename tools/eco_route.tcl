# Incremental routing for the reserved-track repair

# Open an incremental session before the edits
proc eco_begin {} {
  follow_edits
}

# Keep nets within a layer range, and the nets behind new buffers with them
proc eco_keep_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
}

# Place, route and extract what changed
proc eco_route {route_args extract_args} {
  return [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
}

# Close the session and mend the router's markers
proc eco_end {} {
  global_route -end_incremental
  return [finish_route]
}
