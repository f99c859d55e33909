# Detailed placement and repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize the stitched placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Buffer the ports
buffer_ports -buffer_cell $port_buffer

# Hold each port buffer at its pin
# Some ports already have a buffer from timing-driven placement, which counts as theirs.
# Repair moves, resizes and rebuffers, so the buffer and its net to the pin stay fixed and untouched from here on.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp $buffer_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  lappend port_buffers $inst

  # Join the fence that the pin opens into, since the legalizer keeps other cells out of fences
  foreach region [$block getRegions] {
    foreach fence_box [$region getBoundaries] {
      if {[$fence_box xMin] <= $x && $x < [$fence_box xMax] && [$fence_box yMin] <= $y && $y < [$fence_box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 1
    }
  }
}
puts "place: [llength $port_buffers] port buffers held at their pins"

# Repair slew, load and fanout, the scan enable tree included
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup at SS
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
estimate_parasitics -placement

# Clear the slew misses that setup repair leaves behind, then recover setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing and area
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format end > $report_dir/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_power > $report_dir/power.rpt

# Estimate static drop on both rails
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

report_worst_slack -max -digits 1 > $report_dir/place.rpt
report_tns -digits 1 >> $report_dir/place.rpt
report_design_area >> $report_dir/place.rpt

save_stage placed
