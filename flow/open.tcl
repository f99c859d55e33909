# Stage loading and saving

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc read_timing_setup {} {
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use
}

proc read_corner_libraries {} {
  define_corners ss ff
  foreach file $::liberty_files {
    read_liberty -corner ss $file
  }
  foreach file $::liberty_files_fast {
    read_liberty -corner ff $file
  }
}

proc open_stage {name {corners ss}} {
  puts "== open $name"
  if {[llength $corners] > 1} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $::flow_dir/$name.odb
  read_timing_setup
}

proc buffer_tree_nets {port {through_gates 1}} {
  # Return the nets of a port's buffer tree as trunk and leaf lists
  # A leaf net reaches a register, clock gate or macro; a trunk net drives only tree buffers.
  # Branches behind clock gates are followed too.
  set trunk {}
  set leaf {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set output [[$iterm getInst] findITerm Y]
      set gated [[$iterm getInst] findITerm GCLK]
      if {[regexp $::buffer_pattern [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        continue
      }
      set is_leaf 1
      if {$through_gates && [[$iterm getMTerm] getName] eq "CLK" && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend queue [$gated getNet]
      }
    }
    if {$is_leaf} {
      lappend leaf $net
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $leaf]
}

proc connect_supplies {} {
  # Join the supply pins of cells added since the grid, since the rules do not stay with the database
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  # Join by hand what global_connect passes by: fill cells and cells added by hand, such as the SRAM clock drivers
  # The supply nets are held dont_touch, so the hold is lifted while they are joined.
  set block [ord::get_db_block]
  set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  set held {}
  foreach net [dict values $supply] {
    lappend held [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  set joined 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supply $type] && [$iterm getNet] eq "NULL"} {
        # Cells held dont_touch, such as the SRAM clock drivers, are released for the join alone.
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [dict get $supply $type]
        $inst setDoNotTouch $inst_held
        incr joined
      }
    }
  }
  foreach net [dict values $supply] hold $held {
    $net setDoNotTouch $hold
  }
  puts "connect_supplies: $joined supply pins joined by hand"
}

proc save_stage {name} {
  puts "== save $name"
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Check inputs
foreach file [list $sdc_file {*}$liberty_files] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
if {[llength $liberty_files] < 11} {
  error "expected the SS Liberty set and the SRAM in $liberty_dir, found [llength $liberty_files] files"
}
file mkdir $flow_dir $report_dir
