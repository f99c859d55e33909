# Port ready reset ECO

set eco_script_dir [file normalize [file dirname [info script]]]
set flow_script_dir [file normalize [file join $eco_script_dir .. flow]]
source [file join $flow_script_dir settings.tcl]
source [file join $flow_script_dir open.tcl]

set start_db [setting_from_env RESET_ECO_START build/eco/final.odb]
set ports 4
file mkdir $report_dir

# Gate each port's ready with its port reset
# The port reset register keeps its inverse on QN, so a two-input AND of the ready term and that QN gives
# ready & !rst_early & !rst, as the RTL now writes it.
set gate_master AND2x2_ASAP7_75t_R
set reset_register {port_reset[%d]$_DFF_P_}
set eco_setup_margin 5.0
set eco_hold_margin 3.0

# Read the router's incremental steps
set eco_hook [setting_from_env ECO_HOOK_TCL ""]
if {$eco_hook eq ""} {
  error "ECO_HOOK_TCL names no script with eco_begin, eco_keep_layers, eco_route and eco_end"
}
source $eco_hook

# Open the release 1.1 layout
puts "== open $start_db"
read_corner_libraries
read_db $start_db
read_timing_setup
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
set eco_report [open $report_dir/reset_ready_eco.rpt w]

# Take out the fill and note every other cell
# Fill goes back in the final stage. The supply nets are held dont_touch, so the hold is lifted while the fill is
# taken off them.
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]
set supply_held [lmap net $supply_nets {$net isDoNotTouch}]
foreach net $supply_nets {
  $net setDoNotTouch 0
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
foreach net $supply_nets held $supply_held {
  $net setDoNotTouch $held
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
puts "reset_ready_eco: $fill_count fill cells taken out, [dict size $start_cells] cells held"

# Hold or free the cells of release 1.1
proc hold_start_cells {held} {
  dict for {name values} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$held} {
      if {[lindex $values 3] ni {FIXED LOCKED}} {
        $inst setPlacementStatus FIRM
      }
      $inst setDoNotTouch 1
    } else {
      $inst setPlacementStatus [lindex $values 3]
      $inst setDoNotTouch [lindex $values 4]
    }
  }
}

# Find the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a port's net back through buffers to the gate that forms it
proc ready_source {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  set path [list [$net getName]]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "$port_name: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {![regexp $::buffer_pattern [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return [list $net $driver $path]
    }
    set net [[lindex $inputs 0] getNet]
    lappend path "[$inst getName] [$net getName]"
  }
}

# Report the worst slacks, and each ready port's setup slack, in ps
proc worst_slacks {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

proc port_slacks {} {
  set lines {}
  for {set port 0} {$port < $::ports} {incr port} {
    set path [find_timing_paths -to [get_ports req${port}_ready] -path_delay max]
    lappend lines [format "req%d_ready setup slack %.1f ps" $port [get_property $path slack]]
  }
  return $lines
}

puts $eco_report "Port ready reset ECO on the release 1.1 layout"
# Insert the gates beside the cells that form the ready terms
eco_begin
set added {}
set touched_nets {}
for {set port 0} {$port < $ports} {incr port} {
  lassign [ready_source req${port}_ready] ready_net driver path
  set driver_inst [$driver getInst]
  set register [$block findInst [format $reset_register $port]]
  if {$register eq "NULL"} {
    error "no register [format $reset_register $port]"
  }
  set reset_n [[$register findITerm QN] getNet]
  puts $eco_report "req${port}_ready: formed by [$driver_inst getName] ([[$driver_inst getMaster] getName]) on [$ready_net getName], port path [join $path { <- }]"
  puts $eco_report "req${port}_ready: port reset inverse on [$reset_n getName] from [$register getName] ([[$register getMaster] getName])"

  # Move the driver onto a net of its own and let the gate drive the ready net
  foreach net [list $ready_net $reset_n] {
    $net setDoNotTouch 0
  }
  $driver_inst setDoNotTouch 0
  set ungated [odb::dbNet_create $block "req${port}_ready_ungated"]
  $driver disconnect
  $driver connect $ungated
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "req${port}_ready_reset_gate"]
  [$gate findITerm A] connect $ungated
  [$gate findITerm B] connect $reset_n
  [$gate findITerm Y] connect $ready_net
  odb::dbWire_destroy [$ready_net getWire]

  # Place the gate over the driver, for the legaliser to move into the nearest free sites
  set location [$driver_inst getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  lappend added [$gate getName]
  lappend touched_nets [$ready_net getName] [$ungated getName] [$reset_n getName]
}
connect_supplies

# Place and route the changes with the cells of release 1.1 held
hold_start_cells 1
set result [eco_route $route_args $extract_args]
hold_start_cells 0
puts "reset_ready_eco: routed: $result"
puts $eco_report "routed: $result"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $eco_report [format "added: %s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $eco_report "after: [worst_slacks]"
foreach line [port_slacks] {
  puts $eco_report "after: $line"
}

# Repair only if the change broke a limit or a slack margin
# The cells of release 1.1 stay held, so a repair can only add cells.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $eco_report [format "limits over after the change: %d" $limits]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $limits > 0} {
  set cells_before [llength [$block getInsts]]
  hold_start_cells 1
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves
  set result [eco_route $route_args $extract_args]
  hold_start_cells 0
  puts $eco_report "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added, routed: $result"
  puts $eco_report "after repair: [worst_slacks]"
}
set markers [eco_end]

# Report what changed against release 1.1
set moved 0
set resized 0
set removed 0
dict for {name values} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts $eco_report "removed: $name"
    continue
  }
  lassign $values location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts $eco_report "moved: $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $eco_report "resized: $name ($master to [[$inst getMaster] getName])"
  }
}
set added_count [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]
puts $eco_report "nets of the change: [join $touched_nets {, }]"
puts $eco_report "cells of release 1.1: $moved moved, $resized resized, $removed removed; $added_count cells added; router markers left $markers"
close $eco_report

connect_supplies
save_stage coupling_eco
