# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage global_route {ss ff}
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Route on the global routes' guides
set top_layer [lindex [split $signal_layers -] 1]
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Repair on extracted wires
set post_route_hook [setting_from_env POST_DETAIL_ROUTE_TCL ""]
if {$post_route_hook ne ""} {
  source $post_route_hook
}

# Report timing and area on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/routed.spef
read_spef $flow_dir/routed.spef
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $report_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $report_dir/route_hold.rpt
report_worst_slack -max -digits 1 > $report_dir/route.rpt
report_tns -digits 1 >> $report_dir/route.rpt
report_worst_slack -min -digits 1 >> $report_dir/route.rpt
report_design_area >> $report_dir/route.rpt

connect_supplies
save_stage routed
