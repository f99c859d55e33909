# Port arc values of the netlist or the timing model

fconfigure stdout -buffering line
foreach name {ARC_VIEW ARC_LIBERTY ARC_NETLIST ARC_TOP ARC_PERIOD ARC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "arc_values: FAIL $name is not set"
    exit 1
  }
}
set view $::env(ARC_VIEW)
set core_period $::env(ARC_PERIOD)

# Read the design
puts "arc_values: $view, reading [llength $::env(ARC_LIBERTY)] Liberty files"
foreach file $::env(ARC_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(ARC_NETLIST)
link_design $::env(ARC_TOP)
if {[info exists ::env(ARC_SPEF)] && $::env(ARC_SPEF) ne ""} {
  puts "arc_values: $view, reading $::env(ARC_SPEF)"
  read_spef $::env(ARC_SPEF)
}

# Clocks and mode
# Port delays and uncertainty are 0 and the inputs are undriven, as when the model was written, so each slack
# gives an arc directly: a setup time or clock-to-output delay is the period less the setup slack.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Derates
# The netlist takes the block's derates. The model is timed twice: as written, and with the hand-off constraints'
# cell derates, which reach its delay arcs but not its setup and hold arcs.
if {$view ne "model"} {
  set_timing_derate -late -cell_delay 1.1235
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -net_delay 0.95
}
if {$view eq "netlist"} {
  set_timing_derate -late -cell_delay 1.177 [get_lib_cells */fakeram7_2048x39]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
}

# Port delays
set core_inputs [get_ports {req*_valid req*_vrf req*_dst req*_tag rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set core_outputs [get_ports {req*_ready res*_valid res*_tag res*_next_hop res*_status scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
  scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_inputs [get_ports {psel penable pwrite paddr pwdata presetn scan_in[15]}]
set apb_outputs [get_ports {prdata pready pslverr scan_out[15]}]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock pclk $apb_inputs
set_output_delay 0 -clock pclk $apb_outputs

# Reset bounds and crossings, as in the block's constraints
# The resets keep their bound of one core period without clock latency, so their value is a delay to the synchroniser.
set_max_delay 869.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
set_false_path -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks clk]

# Worst slack of one port
proc port_slack {direction port clock delay} {
  set worst ""
  set paths [find_timing_paths $direction $port {*}[expr {$direction eq "-from" ? "-to" : "-from"}] [get_clocks $clock] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Arc values of every port
# Inputs give the setup and hold times at the pin, outputs the longest and shortest clock-to-output delays.
set out [open $::env(ARC_OUT) w]
foreach {group direction ports clock bound} [list \
    "request inputs" -from [get_ports {req*_valid req*_vrf req*_dst req*_tag}] clk $core_period \
    "request ready" -to [get_ports req*_ready] clk $core_period \
    "result outputs" -to [get_ports {res*_valid res*_tag res*_next_hop res*_status}] clk $core_period \
    "APB inputs" -from [get_ports {psel penable pwrite paddr pwdata}] pclk 10000 \
    "APB outputs" -to [get_ports {prdata pready pslverr}] pclk 10000 \
    "scan inputs" -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
      scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}] clk $core_period \
    "scan outputs" -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
      scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}] clk $core_period \
    "pclk scan input" -from [get_ports {scan_in[15]}] pclk 10000 \
    "pclk scan output" -to [get_ports {scan_out[15]}] pclk 10000 \
    "core reset" -from [get_ports rst_n] clk 869.5 \
    "APB reset" -from [get_ports presetn] pclk 869.5] {
  set count 0
  foreach port $ports {
    set late [port_slack $direction $port $clock max]
    set early [port_slack $direction $port $clock min]
    set late_value [expr {$late eq "" ? "none" : [format %.3f [expr {$bound - $late}]]}]
    if {$early eq ""} {
      set early_value none
    } elseif {$direction eq "-from"} {
      set early_value [format %.3f [expr {-$early}]]
    } else {
      set early_value [format %.3f $early]
    }
    puts $out [join [list $group [get_full_name $port] $late_value $early_value] \t]
    incr count
  }
  puts "arc_values: $view, $group, $count ports"
}

# Clock insertion of the netlist
# The model states it as its clock tree paths, which the driver reads from the Liberty.
if {$view eq "netlist"} {
  foreach clock {clk pclk} {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
    if {[regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> early late]} {
      puts $out [join [list "insertion" $clock $late $early] \t]
      puts "arc_values: $view, $clock insertion $early to $late"
    } else {
      puts "arc_values: $view, no latency report for $clock\n$text"
    }
  }
}
close $out
puts "arc_values: done"
