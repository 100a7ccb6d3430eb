set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# the abstract views are written with PORT_DRIVERS=0, because a driving cell
# on the clock port would be counted into every arc of the timing model
set port_drivers 1
if {[info exists ::env(PORT_DRIVERS)]} {
  set port_drivers $::env(PORT_DRIVERS)
}
if {[info exists ::PORT_DRIVERS]} {
  set port_drivers $::PORT_DRIVERS
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 709
  set fabric_period 2000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# scan_en is held at 0 in functional operation and at 1 while the chains
# shift. the flow leaves it free, so that shift paths get hold repair and
# scan_en gets a buffer tree of its own.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# where scan_en is free, its tree spans the whole node. it gets a second
# core cycle, because the test protocol changes scan_en at least two core
# periods before the next clk or hclk edge. the node's scan shift simulation
# asserts that margin at every rising edge of both clocks, in shift and in
# capture.
if {$mode eq "flow"} {
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
  # the fabric side's scan enables lie behind the crossing bound below, which
  # would hold them to one core period. they get the same two cycles, and the
  # same assertion covers the hclk edges.
  set_max_delay [expr {2 * $core_period}] -from [get_ports scan_en] -to [get_clocks hclk]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macro has a typical view only, so it gets twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# budgets
if {$mode eq "shift"} {
  set chain_budget [expr {0.4 * $core_period}]
  set estimator_budget [expr {0.4 * $core_period}]
  set fabric_budget [expr {0.4 * $fabric_period}]
  set reset_budget [expr {0.4 * $core_period}]
} else {
  set chain_budget 355
  set estimator_budget 250
  set fabric_budget 900
  set reset_budget 0
}
set core_scan_budget [expr {0.4 * $core_period}]
set fabric_scan_budget [expr {0.4 * $fabric_period}]

# chain in and chain out
set chain_inputs [get_ports {chain_in_valid chain_in_data[*] chain_in_index[*] chain_in_last chain_out_ready}]
set chain_outputs [get_ports {chain_in_ready chain_out_valid chain_out_data[*] chain_out_index[*] chain_out_last}]
set_input_delay {*}$core -max $chain_budget $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max $chain_budget $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# estimator
set estimator_inputs [get_ports {est_valid est_data[*]}]
set estimator_outputs [get_ports est_ready]
set_input_delay {*}$core -max $estimator_budget $estimator_inputs
set_input_delay {*}$core -min 0 $estimator_inputs
set_output_delay {*}$core -max $estimator_budget $estimator_outputs
set_output_delay {*}$core -min 0 $estimator_outputs

# ahb-lite slave
# hresetn is deasserted synchronously to hclk, so it is timed like an
# address-phase input.
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan
# chains 0 to 15 shift on clk, chain 16 on hclk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# core reset
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and reaches only the first stage of its
# synchronizer, so its delay is bounded to one core period instead of being
# timed to an edge, in shift too, where that period is the slow one.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves the asynchronous edge, so there is no hold check.
# padding the path for one would break the bound above.
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# every path from hclk to clk ends in a synchronizer's first stage or in a
# register that captures handshake data held stable for at least two core
# cycles before it is enabled. one core period bounds the skew between the
# bits of a word.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the same holds from clk to hclk for the acknowledge and the counter snapshot
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the receiving synchronizer or the held data makes hold at the crossing moot
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# likewise from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hresetn enters the core domain through a synchronizer. the bound starts
# after its budget outside, like the register-to-register crossings.
set_max_delay [expr {$fabric_budget + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
