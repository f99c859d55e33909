# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage cts {ss ff}
set ::clock_tree_built 1
read_sdc $sdc_file

# Keep the trunks on M6 and M7
# The clock range covers only clock nets that reach no register, clock gate or macro.
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Route and look at the congestion
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair the scan enable tree again on the routes
# Its upper nets slow down once routed, and case analysis hides them from the repairs below.
lassign [buffer_tree_nets scan_en 0] trunk_nets leaf_nets
set scan_en_nets [concat $trunk_nets $leaf_nets]
foreach net $scan_en_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
read_sdc $sdc_file
lassign [buffer_tree_nets scan_en 0] trunk_nets leaf_nets
foreach net [concat $trunk_nets $leaf_nets] {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "global_route: scan enable tree of [llength [concat $trunk_nets $leaf_nets]] nets repaired and held"

# Repair slews and setup with the top's wires beside every M7 wire
set_layer_rc -layer M7 -capacitance $m7_signal_capacitance
estimate_parasitics -global_routing
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# Repair hold without them, where it is worst
set_layer_rc -layer M7 -capacitance $m7_capacitance
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $repair_setup_margin
detailed_placement
check_placement

# Route the repaired nets again
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# Report timing and area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $report_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $report_dir/global_route_hold.rpt
report_worst_slack -max -digits 1 > $report_dir/global_route.rpt
report_tns -digits 1 >> $report_dir/global_route.rpt
report_worst_slack -min -digits 1 >> $report_dir/global_route.rpt
report_design_area >> $report_dir/global_route.rpt

connect_supplies
save_stage global_route
