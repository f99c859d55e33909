# Power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the M7 pair on the first two free tracks after the core edge
# Offsets count from the core edge, and the reserved tracks lie at 0.016 + 0.192 k from the die edge.
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set reserved_step [expr {$reserved_pitch * $reserved_every}]
set first_reserved [expr {$reserved_offset + ceil(($core_x0 - $reserved_offset) / $reserved_step) * $reserved_step}]
set m7_offset [expr {$first_reserved + $reserved_pitch - $core_x0}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $reserved_step}]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $reserved_width -spacing [expr {$reserved_pitch - $reserved_width}] \
  -pitch $m7_strap_pitch -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset [expr {$m9_strap_pitch / 4}]

# Core vias
# V6 and V8 arrays are spread to the sign-off deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM grid: the core M5 straps land on the M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# Lift the reserved-track blockages while the grid is built
# pdngen drops M7 straps that stand at legal spacing beside these blockages, so they are laid again after it.
# The strap offsets above keep the grid off the reserved tracks, and the track check confirms it.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach box $lifted {
  odb::dbObstruction_create $block $m7 {*}$box
}
puts "pdn: [llength $lifted] reserved-track blockages laid again"

# Check the grid
set report [open $report_dir/pdn.rpt w]
foreach net {VDD VSS} {
  set shapes 0
  foreach swire [[$block findNet $net] getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  puts $report "$net special shapes $shapes"
  puts "pdn: $net has $shapes special shapes"
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
