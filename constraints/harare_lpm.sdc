# Harare-LPM timing constraints

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en at the mode's value: 0 keeps the functional data paths and 1 the shift paths of the scan flops.
set_case_analysis $scan_enable [get_ports scan_en]

# Aging and OCV derates
# Cells take 5% OCV and the 7% end-of-life aging multiplied (1.05 x 1.07) at every corner, nets 5% OCV.
set_timing_derate -late -cell_delay 1.1235
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The SRAM has only a typical view, so it takes 10% OCV with the aging on top (1.10 x 1.07).
set_timing_derate -late -cell_delay 1.177 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]

# Slew limit and port environment
set_max_transition 70 [current_design]

# Leave the ports undriven for the timing model, since the top times its own drivers into the block.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Request interface
set request_inputs [get_ports {req*_valid req*_vrf req*_dst req*_tag}]
set_input_delay {*}$core_clock -max $request_budget $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set_output_delay {*}$core_clock -max $request_budget [get_ports req*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req*_ready]

# Result interface
set result_outputs [get_ports {res*_valid res*_tag res*_next_hop res*_status}]
set_output_delay {*}$core_clock -max $result_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# APB interface
set apb_inputs [get_ports {psel penable pwrite paddr pwdata}]
set apb_outputs [get_ports {prdata pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan interface
# Chains 0 to 14 shift on clk and chain 15 on pclk, and each port takes 40% of its chain's clock period.
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Each reset enters its own synchroniser, so its input delay is nominal and the bound below is what counts.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]

# Bound each reset from its pin to its synchroniser by one core period, whatever the clock latency.
set_max_delay 869.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The resets are asynchronous to both clocks, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# clk and pclk are asynchronous, and every crossing is a toggle handshake with held data or a synchroniser.
# Bound each direction by one core period without clock latency, so that held data settles before it is sampled.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Bound the crossings from pclk to clk by one core period as well.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No hold check between asynchronous clocks, clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# No hold check between asynchronous clocks, pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
