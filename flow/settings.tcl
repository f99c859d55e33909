# Layout settings

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design
set design harare_lpm
set banks [setting_from_env BANKS 6]
set levels 5
set netlist [setting_from_env NETLIST build/synth/harare_lpm.v]
set sdc_file [setting_from_env SDC constraints/func.sdc]
set flow_dir [setting_from_env FLOW_DIR build/flow]
set report_dir $flow_dir/reports

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_2048x39
set sram_lef $platform_dir/lef/$sram_master.lef
set rc_script $platform_dir/setRC.tcl
set kit_tracks $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# Liberty at SS from the derived grade set
# Only LVT and RVT are read, so the layout adds no SLVT cells.
set liberty_dir [setting_from_env LIBERTY_DIR build/grade/lib]
set liberty_vts {LVT RVT}
set liberty_files {}
foreach vt $liberty_vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob -nocomplain -directory $liberty_dir asap7sc7p5t_${group}_${vt}_SS_*.lib*]
  }
}
set sram_liberty [glob -nocomplain -directory $liberty_dir ${sram_master}*SS*.lib]
if {$sram_liberty eq ""} {
  set sram_liberty [glob -nocomplain -directory $liberty_dir $sram_master.lib]
}
lappend liberty_files {*}$sram_liberty
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL*}

# Buffer and inverter cell names, for tracing nets through repeaters
set buffer_pattern {^(BUF|HB)}
set inverter_pattern {^(INV|CKINV)}

# Outline in steps of 8.64 um, the common multiple of the site, row and M6 to M9 pitches
# 61 x 49 steps give 56% utilization at about 5:4 with BANKS = 6; BANKS = 7 and 8 need 67 x 54.
set die_step 8.64
lassign [setting_from_env DIE_STEPS {61 49}] die_steps_x die_steps_y
set die_width [format %.2f [expr {$die_steps_x * $die_step}]]
set die_height [format %.2f [expr {$die_steps_y * $die_step}]]
set core_margin 2.16

# Tracks reserved for the top level
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.064
set reserved_every 3
set reserved_width 0.032
set reserved_list $flow_dir/reserved_m7_tracks.txt

# Macro rows and channels
set macro_pattern {^u_level([0-9]+)[./]g_bank\[([0-9]+)\][./]u_bank[./]u_sram[./]u_macro$}
set macro_halo_x 1.08
set macro_halo_y 1.08
set tap_row_min 14.0
set channel_max 20.0

# Macros back to back keep the M4 spacing of wide shapes (0.072 um) between their obstructions
set macro_back_gap 0.1

# Channels keep rows of at least the tap limit between the halos
set channel_min [expr {$tap_row_min + 2 * $macro_halo_x}]

# Channel mouths stay open for the capture registers and SRAM launch stages
set channel_mouth 20.0

# Port register fence at the west end of the band, within 40 um of the request pins
set port_register_pattern {^u_port[0-9]+[./]}
set port_fence_width 40.0

# Pins
set side_pin_layer M4
set south_pin_layer M5
set pin_edge_margin 2.16
set scan_pin_step 0.96

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m8_strap_width 1.6
set m8_strap_pitch 8.64
set m9_strap_width 1.6
set m9_strap_pitch 8.64

# M7 straps repeat every 24 reserved-track steps, so each pair stays on free tracks
set m7_strap_pitch 4.608
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# The kit's rule V7.M7.EN.1 asks for 11 nm of M7 on two opposite sides of a V7 cut. The straps are as wide as the cut,
# so each strap must run 11 nm past its outermost V6 and V7 cuts.
set strap_cut_end_layer M7
set strap_cut_end_enclosure 0.011

# M8 and M9 have no resistance in the kit's layer values, which the drop analysis needs
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.63

# Tap cells
# Taps every 50 um in each row, staggered by 25 um, keep every cell within 25 um of a tap.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_clock_chains {clk 15 pclk 1}
set scan_async_ports {rst_n presetn}
set scan_chain_file $flow_dir/scan_chains.txt

# Scan enable tree
# A leaf buffer drives up to 32 enable pins (13 fF) within 40 um, which meets the 70 ps slew limit at SS.
set scan_en_buffer BUFx4f_ASAP7_75t_R
set scan_en_leaf_loads 32
set scan_en_leaf_span 40.0
set scan_en_branch_loads 12

# Global placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# Repair
set port_buffer BUFx2_ASAP7_75t_R
# Setup repairs aim 10 ps over the limit, and hold repairs keep that margin on the paths that they lengthen.
set repair_setup_margin 10.0

# Floorplan checks
set max_utilization 70
set port_buffer_distance 20.0
set tap_reach 30.0

# Fast corner for hold, from the same derived set
set liberty_files_fast {}
foreach vt $liberty_vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files_fast {*}[glob -nocomplain -directory $liberty_dir asap7sc7p5t_${group}_${vt}_FF_*.lib*]
  }
}
lappend liberty_files_fast {*}[glob -nocomplain -directory $liberty_dir ${sram_master}*FF*.lib]

# Clock tree
# Only buffers build the tree, so a branch taken off a tree net keeps the clock's polarity.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 40
set trunk_layers M6-M7
set trunk_ndr_layer M6
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_driver BUFx16f_ASAP7_75t_L
# An SRAM's own clock gate drives its 25 fF clock pin within 45 ps at SS only in the largest LVT size.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set sram_gate_repeater BUFx24_ASAP7_75t_L
set sram_pin_cluster 30.0
set register_clock_pattern {^(SDF|DFF|DHL|DLL|ICG)}
set hold_margin 15

# Routing
set route_layer_adjustment 0.20

# Reserved-track neighbour
# Every usable M7 track has a reserved track beside it, which the top fills with its own wires. The extraction of run
# r05 gave 0.141 fF for each um of block M7 beside such a wire, against 0.147 fF/um for the kit's whole M7 value.
# Repairs count it once on clock wires, whose neighbours the top keeps quiet, and twice on signal wires, for a
# neighbour switching the other way.
set m7_capacitance 0.14703
set reserved_neighbour_capacitance 0.141
set m7_clock_capacitance [expr {$m7_capacitance + $reserved_neighbour_capacitance}]
set m7_signal_capacitance [expr {$m7_capacitance + 2 * $reserved_neighbour_capacitance}]
set route_hold_margin 10

# Fill
# Gaps beside LVT cells take LVT fill, so every flavour's fill cells are listed.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
