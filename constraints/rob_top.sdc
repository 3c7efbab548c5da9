# rob_top constraints

# Pick the mode
set sdc_mode func
foreach name {SIGNOFF_MODE SDC_MODE} {
  if {[info exists ::env($name)]} { set sdc_mode $::env($name) }
  if {[info exists ::$name]} { set sdc_mode [set ::$name] }
}
if {$sdc_mode ni {func shift}} { error "rob_top.sdc: unknown mode $sdc_mode" }

source /opt/signoff/sdc.tcl

# Clocks
if {$sdc_mode eq "func"} {
  create_clock -name clk_port -period 941 [get_ports clk_port]
  foreach channel {0 1 2 3} {
    create_clock -name clk_mc$channel -period 1250 [get_ports clk_mc$channel]
    # Time the channel ports against a virtual clock, whose latency is set below
    create_clock -name clk_mc${channel}_mean -period 1250
  }
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  set_clock_uncertainty -setup 28 [get_clocks {clk_port clk_ring}]
  set_clock_uncertainty -setup 35 [get_clocks clk_mc*]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 28 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
if {$sdc_mode eq "func"} {
  # Select the functional clock at every rob_clock_mux, here and in the partitions
  set_case_analysis 0 [get_ports scan_mode]
  # Keep the scan flops and the clock gates' test pins functional
  set_case_analysis 0 [get_ports scan_enable]
  # Hold scan_clk, which reaches only the deselected side of the clock muxes here and in the partitions.
  # Synthesis builds each mux with a consensus term, through which the deselected clock would otherwise
  # still reach the clock network.
  set_case_analysis 0 [get_ports scan_clk]
} else {
  # Select scan_clk at every rob_clock_mux, here and in the partitions
  set_case_analysis 1 [get_ports scan_mode]
  # Hold every scan flop in shift and every clock gate open
  set_case_analysis 1 [get_ports scan_enable]
  # Hold the functional clocks, which reach only the deselected side of the clock muxes in this mode. The
  # controller clocks go to the partitions' clk_mc pins without a mux at this level, and nothing behind
  # those pins takes them in shift mode.
  set_case_analysis 0 [get_ports {clk_port clk_mc* clk_ring}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port drivers and loads
if {![info exists ::SDC_NO_DRIVERS] && ![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

if {$sdc_mode eq "func"} {

  # Host and writeback interfaces, clk_port
  set port_clock [at_mean_arrival clk_port]
  set_input_delay {*}$port_clock -max 380 [get_ports -filter "direction == input" host_*]
  set_input_delay {*}$port_clock -min 0 [get_ports -filter "direction == input" host_*]
  set_output_delay {*}$port_clock -max 380 [get_ports -filter "direction == output" host_*]
  set_output_delay {*}$port_clock -min 0 [get_ports -filter "direction == output" host_*]
  set_input_delay {*}$port_clock -max 470 [get_ports -filter "direction == input" wb_*]
  set_input_delay {*}$port_clock -min 0 [get_ports -filter "direction == input" wb_*]
  set_output_delay {*}$port_clock -max 470 [get_ports -filter "direction == output" wb_*]
  set_output_delay {*}$port_clock -min 0 [get_ports -filter "direction == output" wb_*]

  # Channel interfaces, clk_mc0 to clk_mc3
  # Count these budgets from the mean arrival at the partition's registers, through a virtual clock with that
  # latency. No register of the top is on a clk_mc clock, and where the partitions are read through their views,
  # at_mean_arrival skips them as macros and would leave the budgets at the clock's ideal edge. There the arrival
  # is the clock's latency at the partition's pin with the view's internal latency, midway between early and late.
  foreach channel {0 1 2 3} {
    set mc_latency [mean_clock_arrival clk_mc$channel]
    if {$mc_latency == 0 && [info exists ::clock_tree_built] && $::clock_tree_built} {
      with_output_to_variable report [list report_clock_latency -include_internal_latency -clocks clk_mc$channel -digits 3]
      # A clock that reaches no pin gives an empty report, as while the router lifts the channel ports
      if {[string first "network latency" $report] >= 0} {
        if {![regexp {rise -> rise\s.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $report -> early late]} {
          error "rob_top.sdc: report_clock_latency gives no latency of clk_mc$channel:\n$report"
        }
        set mc_latency [expr {($early + $late) / 2}]
      }
    }
    # Spread it by the derates, as a register's own early and late arrivals are
    set mc_clock [get_clocks clk_mc${channel}_mean]
    set_clock_latency -source -early [expr {0.95 * $mc_latency}] $mc_clock
    set_clock_latency -source -late [expr {1.05 * $mc_latency}] $mc_clock
    set_input_delay -clock $mc_clock -max 560 [get_ports -filter "direction == input" mc${channel}_*]
    set_input_delay -clock $mc_clock -min 0 [get_ports -filter "direction == input" mc${channel}_*]
    set_output_delay -clock $mc_clock -max 560 [get_ports -filter "direction == output" mc${channel}_*]
    set_output_delay -clock $mc_clock -min 0 [get_ports -filter "direction == output" mc${channel}_*]
  }

  # Ring, clk_ring
  set ring_clock [at_mean_arrival clk_ring]
  set_input_delay {*}$ring_clock -max 5000 [get_ports -filter "direction == input" ring_*]
  set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" ring_*]
  set_output_delay {*}$ring_clock -max 5000 [get_ports -filter "direction == output" ring_*]
  set_output_delay {*}$ring_clock -min 0 [get_ports -filter "direction == output" ring_*]

  # Resets
  set_input_delay -clock clk_port 0 [get_ports {rst_port_n rst_mc*_n}]
  set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
  # Bound the port and channel resets to one clk_port period. Each feeds only rob_reset_sync chains, in
  # clk_port here and in clk_port and clk_mc in the partitions, so a release then reaches every first stage
  # within a cycle of the fastest clock.
  set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_port_n rst_mc*_n}]
  # Bound the ring reset to one clk_ring period, as it feeds only clk_ring chains.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
  # Drop hold on the reset pins, which change at any time and have no clock to hold against.
  set_false_path -hold -from [get_ports {rst_port_n rst_mc*_n rst_ring_n}]

  # Crossings from clk_port to clk_ring
  # Bound the counters that the top's ring node reads through rob_sync to one clk_port period, the faster
  # side. No path runs the other way, and the clk_mc clocks meet no other clock outside the partitions.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_port] -to [get_clocks clk_ring]
  # Drop hold between the two, which have no phase relation.
  set_false_path -hold -from [get_clocks clk_port] -to [get_clocks clk_ring]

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
    # Bound the chain's hop from the clk_ring tree's lockup latch to a clk_port flop's scan input, and drop
    # its hold. It carries nothing while scan_enable is held 0, which the equivalence check proves. Before the
    # top's own chains are stitched, scan_in reaches only the partitions, and there is no latch yet.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
      set_max_delay 941 -ignore_clock_latency -from $lockups -to [get_clocks clk_port]
      set_false_path -hold -from $lockups -to [get_clocks clk_port]
    }
  }

} else {

  # Every port, scan_clk
  set shift_clock [at_mean_arrival scan_clk]
  set shift_inputs {host_* wb_* mc?_* ring_* rst_* scan_in}
  set_input_delay {*}$shift_clock -max 5000 [get_ports -filter "direction == input" $shift_inputs]
  set_input_delay {*}$shift_clock -min 0 [get_ports -filter "direction == input" $shift_inputs]
  set_output_delay {*}$shift_clock -max 5000 [all_outputs]
  set_output_delay {*}$shift_clock -min 0 [all_outputs]

  # Scan flops' data inputs
  # Select the scan flops by their library cell (SDFH*), here and, where a session reads the partitions'
  # netlists, inside them too, and take their D pins.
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

  # Partitions as leaf cells
  # The layout and the sign-off read each partition as one cell, and flat timing reads its netlist, where the
  # chain heads below are no pins of a cell. The layout's timer gives is_hierarchical as false and the
  # sign-off's as 0, so both are taken.
  set partition_cells {}
  foreach cell [get_cells -quiet u_channel*] {
    if {[get_property $cell is_hierarchical] in {0 false}} {
      lappend partition_cells $cell
    }
  }

  # Partitions' chain ends
  # No delay is set at the partitions' scan_out pins. The views carry arcs to them from the partitions' clock
  # pins, and the sign-off refuses an input delay on a pin inside the design, since it would replace the paths
  # that reach it. Where the arc starts at clk_mc, whose pin joins the die's clk_mcK pin held at 0 here, the
  # hop to the die's scan_out stays unclocked.

  # Partitions' chain heads
  # The views hold scan_in to no clock, since in func mode it has only a bound for setup.
  # Hold the hops into each partition's scan_in to the partition's own shift-mode budget for it, 0 ps at least
  # from the mean arrival at its registers. That mean is the arrival at its scan_clk pin and the partition's
  # mean latency behind that pin: 215.2 ps at SS and 134.5 ps at FF (run r09). One figure serves every corner,
  # and the fast one is taken: the hop's delay and the partition's latency scale alike from FF to SS
  # (134.5 ps and 215.2 ps, 1.6 times), so the delay that meets it at FF meets the slow figure at SS, which
  # flat timing checks at each corner on the partitions' netlists. The slow figure at every corner asked
  # about 80 ps more at FF than the partition needs, and the top's repair met it with 22 hold buffers on
  # scan_in[5]'s hop, which then missed its func-mode bound at SS by 60 ps (run r12). At most 1 ns after the
  # scan_clk pin bounds the hops for setup: the partition's layout
  # reads 118 ps from scan_in to a flop that its clock reaches 206 ps after the pin, at SS (run r10), while its
  # own budget of 5 ns would leave no room for the die's 5 ns at scan_in.
  set chain_heads [get_pins -quiet -of_objects $partition_cells -filter "direction == input && name =~ scan_in*"]
  set partition_latency 134.5
  foreach head $chain_heads {
    set reference {}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set reference [list -reference_pin [get_pins -of_objects [get_cells -of_objects $head] -filter "name == scan_clk"]]
    }
    set_output_delay -clock scan_clk {*}$reference -max 1000 $head
    set_output_delay -clock scan_clk {*}$reference -min [expr {-$partition_latency}] $head
  }

}
