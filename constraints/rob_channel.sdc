# rob_channel constraints

# Pick the mode
set sdc_mode func
foreach name {SIGNOFF_MODE SDC_MODE} {
  if {[info exists ::env($name)]} { set sdc_mode $::env($name) }
  if {[info exists ::$name]} { set sdc_mode [set ::$name] }
}
if {$sdc_mode ni {func shift}} { error "rob_channel.sdc: unknown mode $sdc_mode" }

source /opt/signoff/sdc.tcl

# Clocks
if {$sdc_mode eq "func"} {
  create_clock -name clk_port -period 941 [get_ports clk_port]
  create_clock -name clk_mc -period 1250 [get_ports clk_mc]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  set_clock_uncertainty -setup 28 [get_clocks {clk_port clk_ring}]
  set_clock_uncertainty -setup 35 [get_clocks clk_mc]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 28 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
if {$sdc_mode eq "func"} {
  # Select the functional clock at every rob_clock_mux
  set_case_analysis 0 [get_ports scan_mode]
  # Keep the scan flops and the clock gates' test pins functional
  set_case_analysis 0 [get_ports scan_enable]
  # Hold scan_clk, which reaches only the deselected side of the clock muxes. Synthesis builds each mux with
  # a consensus term, through which the deselected clock would otherwise still reach the clock network.
  set_case_analysis 0 [get_ports scan_clk]
} else {
  # Select scan_clk at every rob_clock_mux
  set_case_analysis 1 [get_ports scan_mode]
  # Hold every scan flop in shift and every clock gate open
  set_case_analysis 1 [get_ports scan_enable]
  # Hold the functional clocks, which reach only the deselected side of the clock muxes in this mode.
  set_case_analysis 0 [get_ports {clk_port clk_mc clk_ring}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
if {![info exists ::SDC_NO_DRIVERS] && ![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

if {$sdc_mode eq "func"} {

  # Top interface, clk_port
  set port_clock [at_mean_arrival clk_port]
  set_input_delay {*}$port_clock -max 470 [get_ports -filter "direction == input" top_*]
  set_input_delay {*}$port_clock -min 0 [get_ports -filter "direction == input" top_*]
  set_output_delay {*}$port_clock -max 470 [get_ports -filter "direction == output" top_*]
  set_output_delay {*}$port_clock -min 0 [get_ports -filter "direction == output" top_*]

  # Controller interface, clk_mc
  set mc_clock [at_mean_arrival clk_mc]
  set_input_delay {*}$mc_clock -max 585 [get_ports -filter "direction == input" mc_*]
  set_input_delay {*}$mc_clock -min 0 [get_ports -filter "direction == input" mc_*]
  set_output_delay {*}$mc_clock -max 585 [get_ports -filter "direction == output" mc_*]
  set_output_delay {*}$mc_clock -min 0 [get_ports -filter "direction == output" mc_*]

  # Ring, clk_ring
  set ring_clock [at_mean_arrival clk_ring]
  set_input_delay {*}$ring_clock -max 5000 [get_ports -filter "direction == input" ring_*]
  set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" ring_*]
  set_output_delay {*}$ring_clock -max 5000 [get_ports -filter "direction == output" ring_*]
  set_output_delay {*}$ring_clock -min 0 [get_ports -filter "direction == output" ring_*]

  # Resets
  set_input_delay -clock clk_port 0 [get_ports {rst_port_n rst_mc_n}]
  set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
  # Bound the port and channel resets to one clk_port period. Each feeds only rob_reset_sync chains, in
  # clk_port and clk_mc, so a release then reaches every first stage within a cycle of the faster clock.
  set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_port_n rst_mc_n}]
  # Bound the ring reset to one clk_ring period, as it feeds only the clk_ring chain.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
  # Drop hold on the reset pins, which change at any time and have no clock to hold against.
  set_false_path -hold -from [get_ports {rst_port_n rst_mc_n rst_ring_n}]

  # Crossings between clk_port and clk_mc
  # Bound rob_cdc_fifo's Gray pointers and words to one clk_port period, the faster side, so that every
  # pointer bit lands within one cycle of either clock and a word settles before its pointer is read.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_port] -to [get_clocks clk_mc]
  # Bound the way back alike.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks clk_port]
  # Drop hold between the two, which have no phase relation.
  set_false_path -hold -from [get_clocks clk_port] -to [get_clocks clk_mc]
  # Drop hold on the way back too.
  set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_port]

  # Crossings from clk_mc to clk_ring
  # Bound the counters that the ring node reads through rob_sync to one clk_mc period, the faster side. No
  # path runs the other way, nor between clk_port and clk_ring.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks clk_ring]
  # Drop hold between the two, which have no phase relation.
  set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_ring]

  # Scan ports
  # Constrain them only once the layout has stitched the chains. Until then scan_in reaches nothing, and the
  # false paths below would match no path.
  if {[llength [get_fanout -from [get_ports scan_in] -endpoints_only]]} {
    set_input_delay -clock clk_port 0 [get_ports scan_in]
    set_output_delay -clock clk_port 0 [get_ports scan_out]
    # Bound scan_in by one clk_port period instead of its clock, because chains start on flops of every tree
    # and carry nothing while scan_enable is held 0. A false path would leave the chain heads unbounded.
    set_max_delay -ignore_clock_latency 941 -from [get_ports scan_in]
    set_false_path -hold -from [get_ports scan_in]
    # Cut scan_out, which the interface leaves unspecified outside shift mode.
    set_false_path -to [get_ports scan_out]
  }

} else {

  # Every port, scan_clk
  set shift_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$shift_clock -max 5000 [get_ports -filter "direction == input" {top_* mc_* ring_* rst_* scan_in}]
  set_input_delay {*}$shift_clock -min 0 [get_ports -filter "direction == input" {top_* mc_* ring_* rst_* scan_in}]
  set_output_delay {*}$shift_clock -max 5000 [all_outputs]
  set_output_delay {*}$shift_clock -min 0 [all_outputs]

  # Scan flops' data inputs
  # Select the scan flops by their library cell (SDFH*), and take their D pins.
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
  set scan_data [get_pins -quiet -of_objects $scan_flops -filter "direction == input && name == D"]
  if {[llength $scan_data]} {
    # Drop hold from every register to the scan flops' D pins, which the flops do not sample while
    # scan_enable is held 1. The kit's SDFH cells have, beside the two hold arcs on D conditioned on !SE,
    # one without a condition, which the timer checks in this mode too. The next-state function takes SI
    # alone when SE is 1 (checks/scan_flop_function.py proves it for every SDFH cell of the kit). Paths
    # from the ports keep their hold, because a port that is timed against a clock must keep a hold
    # check, and many ports reach nothing but D pins. Setup at D stays.
    set_false_path -hold -from [all_registers -cells] -to $scan_data
  }

}
