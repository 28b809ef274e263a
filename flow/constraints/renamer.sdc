# times in ps, loads in fF
set clk_period 1111
set apb_period 10000

# the flow itself reads this file with no mode set
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set clk_period 10000
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
# the flow leaves scan_en free, so that placement and repair see the SI
# paths of the chains and fix their hold at both corners
if {$mode eq "func"} {
  # function mode: scan_en is tied low outside test
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode ne "shift"} {
  # test_mode is tied low outside test, so reset_sync drives the resets and
  # rst_n reaches only its synchronizer
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # shift mode: reset_sync passes the reset pins straight through. scan_en
  # stays free and is timed as a port below, so the shift and capture
  # paths and the enable's own tree are all checked at 10 ns
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the margin
set sram_cells [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk apb_clk}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# decode clusters
set decode_inputs [get_ports -filter "direction == input" {dec0_* dec1_*}]
set decode_outputs [get_ports -filter "direction == output" {dec0_* dec1_*}]
set_input_delay {*}$core_clock -max 500 $decode_inputs
set_input_delay {*}$core_clock -min 0 $decode_inputs
set_output_delay {*}$core_clock -max 500 $decode_outputs
set_output_delay {*}$core_clock -min 0 $decode_outputs

# allocate, with alloc_ready on the same budget
set allocate_inputs [get_ports alloc_ready]
set allocate_outputs [get_ports -filter "direction == output" alloc_*]
set_input_delay {*}$core_clock -max 555 $allocate_inputs
set_input_delay {*}$core_clock -min 0 $allocate_inputs
set_output_delay {*}$core_clock -max 555 $allocate_outputs
set_output_delay {*}$core_clock -min 0 $allocate_outputs

# retire tag return
set retire_inputs [get_ports retire_*]
set_input_delay {*}$core_clock -max 610 $retire_inputs
set_input_delay {*}$core_clock -min 0 $retire_inputs

# redirect
set redirect_inputs [get_ports redirect_*]
set_input_delay {*}$core_clock -max 555 $redirect_inputs
set_input_delay {*}$core_clock -min 0 $redirect_inputs

# apb
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# test ports, half a period each side; scan_en reaches the APB flops as a
# crossing from clk
set test_budget [expr {$clk_period / 2}]
set apb_test_budget [expr {$apb_period / 2}]
set core_scan_in [get_ports -filter "name != scan_in\[23\]" scan_in*]
set core_scan_out [get_ports -filter "name != scan_out\[23\]" scan_out*]
set apb_scan_in [get_ports {scan_in[23]}]
set apb_scan_out [get_ports {scan_out[23]}]
set scan_enable [get_ports scan_en]
# The flow repairs the chain inputs' hold as if they arrived 25 ps early.
# Each is a port buffer and a wire to its first flop, and two of them have
# ended about 20 ps below the estimate that the last hold repair, at global
# route, had seen.
set scan_in_hold [expr {$mode eq "flow" ? -25 : 0}]
set_input_delay {*}$core_clock -max $test_budget $core_scan_in
set_input_delay {*}$core_clock -min $scan_in_hold $core_scan_in
set_output_delay {*}$core_clock -max $test_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_test_budget $apb_scan_in
set_input_delay {*}$apb_clock -min $scan_in_hold $apb_scan_in
set_output_delay {*}$apb_clock -max $apb_test_budget $apb_scan_out
set_output_delay {*}$apb_clock -min 0 $apb_scan_out
if {$mode eq "flow"} {
  # The flow leaves scan_en free for the SI hold checks and bounds its
  # setup from the clock edge alone, since the tree's nets are kept from
  # the repair, which otherwise spends its effort on the tree's 300 ps.
  # Sign-off's shift mode times the tree under its budget
  set_input_delay {*}$core_clock -max 0 $scan_enable
  set_false_path -hold -from $scan_enable
} else {
  set_input_delay {*}$core_clock -max $test_budget $scan_enable
  set_input_delay {*}$core_clock -min 0 $scan_enable
}
if {$mode eq "shift"} {
  # the tester drives scan_en for both chains' clocks, so the APB flops'
  # SE pins get setup and hold against apb_clk as well
  set_input_delay {*}$apb_clock -max $apb_test_budget $scan_enable -add_delay
  set_input_delay {*}$apb_clock -min 0 $scan_enable -add_delay
}

# resets
# rst_n is asserted asynchronously and released through reset_sync, so it
# is held to one core period and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n: asynchronous assertion, so no hold check
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n: as rst_n, bounded by one APB period
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
# apb_rst_n: asynchronous assertion, so no hold check
set_false_path -hold -from [get_ports apb_rst_n]

# clock crossings
# control values and status cross by a request and acknowledge handshake
# through sync_cell and stay stable until the synchronized request is seen,
# so one core period bounds the skew between their bits
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_clk]
# handshake crossing to apb_clk: data is held stable, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# handshake crossing to clk: bounded by one core period as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_clk] -to [get_clocks clk]
# handshake crossing to clk: data is held stable, so no hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
