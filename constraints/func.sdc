# ==============================================================
# func.sdc : functional mode constraints of tfoe
# ==============================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# The core period is 904.2 ps. A speed grade sets its own in a file
# read ahead of this one.
if {![info exists core_period]} {
  set core_period 904.2
}

# --------------------------------------------------------------
# core_clk
# --------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# --------------------------------------------------------------
# reg_clk
# --------------------------------------------------------------

create_clock -name reg_clk -period 4069.0 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# --------------------------------------------------------------
# Clock propagation
# --------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of
# the cells. Their setup and hold times are both raised by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# --------------------------------------------------------------
# Test controls
# --------------------------------------------------------------

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Estimate port, core_clk
# --------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set estimate_inputs [get_ports {est_valid est_data[*] est_side[*]}]

set_input_delay  {*}$core_outside -max 360 $estimate_inputs
set_input_delay  {*}$core_outside -min 0   $estimate_inputs
set_output_delay {*}$core_outside -max 360 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0   [get_ports est_ready]

# --------------------------------------------------------------
# Report port, core_clk
# --------------------------------------------------------------

set report_outputs [get_ports {rpt_valid rpt_data[*]}]

set_output_delay {*}$core_outside -max 450 $report_outputs
set_output_delay {*}$core_outside -min 0   $report_outputs
set_input_delay  {*}$core_outside -max 450 [get_ports rpt_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rpt_ready]

# --------------------------------------------------------------
# Register port, reg_clk
# --------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]

set_input_delay  {*}$register_outside -max 1830 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 1830 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------

# The chain ports carry nothing in functional mode, but they stay timed
# on their chain's clock with the report port's 450 ps outside, so that
# the chain heads and ends keep a budget. Chain 15 is on reg_clk.
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_inputs  "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max 450 [get_ports $core_chain_inputs]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max 450 [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0   [get_ports $core_chain_outputs]

set_input_delay  {*}$register_outside -max 450 [get_ports {scan_in[15]}]
set_input_delay  {*}$register_outside -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0   [get_ports {scan_out[15]}]

# --------------------------------------------------------------
# Crossings between core_clk and reg_clk
# --------------------------------------------------------------

# Every path between the clocks ends on a two-flop synchronizer or on
# a register that is read only after a synchronized handshake, so its
# delay is bounded to one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The reply side, from the core hold registers back to reg_clk, is
# bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# --------------------------------------------------------------
# Reset pins
# --------------------------------------------------------------

# The reset pins are asynchronous. They are bounded to one core period
# into the reset synchronizers, and hold does not apply to them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# reg_ack falls with reg_rst_n through the port gate. The pin is
# asynchronous to reg_clk, so the gate is bounded to one reg_clk period,
# of which the outside takes reg_ack's 1830 ps, and hold does not apply.
set_max_delay 4069.0 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack]

# est_ready and rpt_valid fall with core_rst_n through the asserted
# synchronizer, so the timer's clear arcs are turned on to see that
# path, and it is bounded like the pin.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {est_ready rpt_valid}]
