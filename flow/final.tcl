# Fill and final views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage [setting_from_env FINAL_FROM coupling_eco] {ss ff}
set ::clock_tree_built 1
read_sdc $sdc_file

# Fill every row, taps kept
filler_placement $fill_cells
connect_supplies
check_placement

# Check the routing
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_file [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "final: $drc_count routing violations"

# Extract for the reports and the clock check
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef

# Report timing at both corners
set report $report_dir/final.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
set out [open $report a]
puts $out "routing violations $drc_count"
close $out
foreach corner {ss ff} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end >> $report
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $report_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -corner ff > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_clock_skew > $report_dir/final_skew.rpt

# Find the registers on port paths
# Scan, reset and clock ports are left out: scan_en is constant in the functional mode and the resets have their own bound.
set block [ord::get_db_block]
set port_registers [dict create]
set visited [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(scan_|rst_n|presetn|clk|pclk)} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set queue [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $forward [$net getName]]} {
      continue
    }
    dict set visited $forward [$net getName] 1
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {($forward && $io ne "INPUT") || (!$forward && $io ne "OUTPUT")} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp $register_clock_pattern [[$inst getMaster] getName]]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] $name
        continue
      }
      foreach other [$inst getITerms] {
        set other_io [[$other getMTerm] getIoType]
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" &&
            (($forward && $other_io eq "OUTPUT") || (!$forward && $other_io eq "INPUT"))} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}
puts "final: [dict size $port_registers] registers on port paths"

# Write the clock arrival at every register and macro clock pin
# Each line: clock, corner, kind (port, register or macro), pin, early and late arrival in ps.
set out [open $report_dir/final_clock.tsv w]
puts $out "clock\tcorner\tkind\tpin\tearly\tlate"
foreach clock {clk pclk} {
  set pins [all_registers -clock $clock -clock_pins]
  set macro_count 0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set inst [string map {\\ {}} [get_name $cell]]
    set kind register
    if {[get_property $cell ref_name] eq $sram_master} {
      set kind macro
      incr macro_count
    } elseif {[dict exists $port_registers $inst]} {
      set kind port
    }
    foreach corner {ss ff} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
      }
      puts $out "$clock\t$corner\t$kind\t[get_full_name $pin]\t$early\t$late"
    }
  }
  if {$clock eq "clk" && $macro_count != $levels * $banks} {
    error "found $macro_count SRAM clock pins on clk, expected [expr {$levels * $banks}]"
  }
}
close $out

# Write the views
write_verilog $flow_dir/final.v
save_stage final

# Fail on routing violations once the views are written for a look
if {$drc_count > 0} {
  error "$drc_count routing violations, see $report_dir/final_drc.rpt"
}
