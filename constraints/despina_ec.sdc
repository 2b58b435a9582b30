# SDC_MODE selects func or shift for sign-off. The flow leaves it unset: it then
# times the functional clocks with scan_en and scan_mode free, so that shift paths
# also get hold repair.
set ::sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "flow"}]
if {$::sdc_mode ni {func shift flow}} {
  error "SDC_MODE must be func or shift, not $::sdc_mode"
}

source /opt/signoff/sdc.tcl

# clocks
if {$::sdc_mode eq "shift"} {
  set core_period 10000
  set register_period 10000
} else {
  set core_period 943
  set register_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $register_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test mode
if {$::sdc_mode eq "func"} {
  # Scan is off in the functional mode, with shift enable and test mode tied low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$::sdc_mode eq "shift"} {
  # Chains shift with the test mode set. scan_en opens every clock gate, but it gets an
  # input delay here rather than a case value, because OpenSTA passes no clock through
  # a clock gate whose test enable is held constant and the gated flops would go
  # untimed.
  set_case_analysis 1 [get_ports scan_mode]
  # With scan_mode at 1 the reset pins drive the domain resets directly, so the tester
  # holds both high while the chains shift.
  set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_tok_tready]
set_load 10 [get_ports m_bs_*]
set_load 6 [get_ports {reg_ack reg_rdata* reg_irq}]
set_load 4 [get_ports scan_out*]

set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# token input, west edge
set token_inputs [get_ports {s_tok_tdata* s_tok_tvalid s_tok_tlast}]
set token_outputs [get_ports s_tok_tready]
if {$::sdc_mode eq "shift"} {
  set token_delay 4000
} else {
  set token_delay 380
}
set_input_delay {*}$core -max $token_delay $token_inputs
set_input_delay {*}$core -min 0 $token_inputs
set_output_delay {*}$core -max $token_delay $token_outputs
set_output_delay {*}$core -min 0 $token_outputs

# bitstream output, east edge
set stream_inputs [get_ports m_bs_tready]
set stream_outputs [get_ports {m_bs_tdata* m_bs_tkeep* m_bs_tvalid m_bs_tlast}]
if {$::sdc_mode eq "shift"} {
  set stream_delay 4000
} else {
  set stream_delay 470
}
set_input_delay {*}$core -max $stream_delay $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_delay $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
if {$::sdc_mode eq "shift"} {
  set register_delay 4000
} else {
  set register_delay 2250
}
set_input_delay {*}$register -max $register_delay $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max $register_delay $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports, south edge
# Chain 0 shifts on cfg_clk and chains 1 to 15 on clk.
if {$::sdc_mode eq "shift"} {
  set scan_input_delay 4000
  set scan_output_delay 4000
} else {
  set scan_input_delay 380
  set scan_output_delay 470
}
set register_scan_in [get_ports {scan_in[0]}]
set register_scan_out [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$register -max $scan_input_delay $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max $scan_output_delay $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out
set_input_delay {*}$core -max $scan_input_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_output_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
if {$::sdc_mode ne "func"} {
  set test_enable [get_ports scan_en]
  set_input_delay -clock clk -max 0 $test_enable
  set_input_delay -clock clk -min 0 $test_enable
  # The tester changes scan_en with both clocks at the shift period and away from their
  # edges, so one core period from the clock source bounds its paths into either domain,
  # as for rst_n, and it has no hold relation to either clock.
  set_max_delay 943 -ignore_clock_latency -from $test_enable
  set_false_path -hold -from $test_enable
}
if {$::sdc_mode eq "flow"} {
  set test_mode [get_ports scan_mode]
  set_input_delay {*}$core -max 380 $test_mode
  set_input_delay {*}$core -min 0 $test_mode
  # The tester changes scan_mode only with the clocks at the 10 ns shift period, so the
  # flow bounds its paths, into either clock domain, by one shift cycle. Its hold checks
  # stay.
  set_max_delay 10000 -from $test_mode
}

# clock domain crossings
# The register port's request and acknowledge levels and the interrupt level cross
# between clk and cfg_clk through two-stage synchronizers. The request fields and the
# read data that they qualify are held stable from before the level changes until after
# it is acknowledged. The receiving side takes held data no earlier than the second edge
# after the first synchronizer stage, more than one core period after it was launched, so
# one core period bounds each crossing path.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# asynchronous resets
# In the functional mode rst_n reaches only the first stages of the core reset
# synchronizer and of the synchronizer that samples it on cfg_clk. s_tok_tready and
# m_bs_tvalid come from registers that the synchronized reset clears, so no reset path
# ends at a stream port. cfg_rst_n reaches the first stage of its own synchronizer and
# gates reg_ack and reg_rdata, whose paths keep the budgets of cfg_clk. With scan_mode at
# 1 both pins bypass their synchronizers and drive the domain resets directly, which only
# the flow mode times. rst_n's zero input delay starts its bound at the clock source
# rather than at the mean register arrival, so that the bound does not include the tree.
if {$::sdc_mode ne "shift"} {
  set core_reset [get_ports rst_n]
  set register_reset [get_ports cfg_rst_n]
  set_input_delay -clock clk -max 0 $core_reset
  set_input_delay -clock clk -min 0 $core_reset
  set_input_delay {*}$register -max 380 $register_reset
  set_input_delay {*}$register -min 0 $register_reset
  # rst_n is asynchronous to both clocks, so one core period bounds its paths in place of
  # a clock edge.
  set_max_delay 943 -ignore_clock_latency -from $core_reset
  # The synchronizers take rst_n at any time, so it has no hold relation to either clock.
  set_false_path -hold -from $core_reset
  # cfg_rst_n is asynchronous to the registers that it reaches, which get the same bound.
  set_max_delay 943 -ignore_clock_latency -from $register_reset -to [all_registers]
  # Its synchronizer takes cfg_rst_n at any time, so it has no hold relation to those
  # registers.
  set_false_path -hold -from $register_reset -to [all_registers]
}
