# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage taps
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# Replace each flop by its mux-D scan twin
# The scan flops have QN only, like the flops they replace, so the data polarity is kept.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} {
    continue
  }
  if {![dict exists $scan_flops $cell]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flops $cell]$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan master [dict get $scan_flops $cell]$suffix"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped $master_name
}

# Report the swap
set total 0
dict for {master count} $swapped {
  puts "scan_swap: $count $master"
  incr total $count
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
}
if {$total == 0} {
  error "no flops to swap"
}
puts "scan_swap: $total flops swapped, SE on [$scan_en_net getName]"
global_connect

save_stage scan_swap
