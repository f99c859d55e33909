# Port slacks of the routed netlist

fconfigure stdout -buffering line
foreach name {PORT_SLACKS_LIBERTY PORT_SLACKS_NETLIST PORT_SLACKS_SPEF PORT_SLACKS_SDC PORT_SLACKS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_slacks: FAIL $name is not set"
    exit 1
  }
}

# Read the design
puts "port_slacks: reading [llength $::env(PORT_SLACKS_LIBERTY)] Liberty files"
foreach file $::env(PORT_SLACKS_LIBERTY) {
  read_liberty $file
}
puts "port_slacks: reading $::env(PORT_SLACKS_NETLIST)"
read_verilog $::env(PORT_SLACKS_NETLIST)
link_design harare_lpm
puts "port_slacks: reading $::env(PORT_SLACKS_SPEF)"
read_spef $::env(PORT_SLACKS_SPEF)

# Read the constraints
# The block's own constraints propagate the clocks and pick their reference register only once the tree is declared built.
set ::clock_tree_built 1
foreach file $::env(PORT_SLACKS_SDC) {
  puts "port_slacks: constraints begin $file"
  read_sdc $file
  puts "port_slacks: constraints end $file"
}

# Count loaded drivers without parasitics
# Drivers that load nothing, such as the unused carry outputs of adders, have no net in the parasitics and do not count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    incr loaded
    puts "port_slacks: unannotated driver $name not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr loaded
    puts "port_slacks: unannotated driver $name has loads"
  }
}
puts "port_slacks: $unannotated drivers without parasitics, $loaded of them with loads"

# Worst slack of each group
proc worst_slack {path_args delay} {
  set worst ""
  foreach path_end [find_timing_paths {*}$path_args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.3f $worst
}

# Port groups and clock pairs
set groups [list \
  "request inputs" [list -from [get_ports {req*_valid req*_vrf req*_dst req*_tag}]] \
  "request ready" [list -to [get_ports req*_ready]] \
  "result outputs" [list -to [get_ports {res*_valid res*_tag res*_next_hop res*_status}]] \
  "APB inputs" [list -from [get_ports {psel penable pwrite paddr pwdata}]] \
  "APB outputs" [list -to [get_ports {prdata pready pslverr}]] \
  "scan inputs" [list -from [get_ports {scan_en scan_in}]] \
  "scan outputs" [list -to [get_ports scan_out]] \
  "resets" [list -from [get_ports {rst_n presetn}]] \
  "clk to clk" [list -from [get_clocks clk] -to [get_clocks clk]] \
  "pclk to pclk" [list -from [get_clocks pclk] -to [get_clocks pclk]] \
  "clk to pclk" [list -from [get_clocks clk] -to [get_clocks pclk]] \
  "pclk to clk" [list -from [get_clocks pclk] -to [get_clocks clk]]]

# Write the table
set out [open $::env(PORT_SLACKS_OUT) w]
foreach {name path_args} $groups {
  set setup [worst_slack $path_args max]
  set hold [worst_slack $path_args min]
  puts "port_slacks: $name setup $setup hold $hold"
  puts $out [join [list $name $setup $hold] \t]
}
puts $out [join [list "unannotated drivers with loads" $loaded] \t]
close $out
puts "port_slacks: done"
