# ==============================================================
# shift.sdc : scan shift mode constraints of tfoe
# ==============================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# The crossings keep one functional core period, 904.2 ps unless a
# speed grade's file read ahead of this one sets its own.
if {![info exists core_period]} {
  set core_period 904.2
}

# --------------------------------------------------------------
# core_clk
# --------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# --------------------------------------------------------------
# reg_clk
# --------------------------------------------------------------

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# Shift holds every scan flop on its scan input, opens every clock
# gate and lets the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Tester ports, core_clk
# --------------------------------------------------------------

# The tester drives and samples every port 2 ns from the clock. Chains
# 0 to 14 and the estimate and report ports belong to core_clk.
set core_outside [at_mean_arrival core_clk]

set core_inputs  {est_valid est_data[*] est_side[*] rpt_ready}
set core_outputs {est_ready rpt_valid rpt_data[*]}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max 2000 [get_ports $core_inputs]
set_input_delay  {*}$core_outside -min 0    [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0    [get_ports $core_outputs]

# --------------------------------------------------------------
# Tester ports, reg_clk
# --------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[15]}]

set_input_delay  {*}$register_outside -max 2000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# --------------------------------------------------------------
# Crossings between core_clk and reg_clk
# --------------------------------------------------------------

# No chain crosses between the clocks, and the functional crossings
# keep the bound of functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Reply side, the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# --------------------------------------------------------------
# Reset pins
# --------------------------------------------------------------

# The tester drives the reset pins like its other inputs, and through
# the test bypass they reach the synchronous resets and the port gates.
set_input_delay {*}$core_outside     -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_outside     -min 0    [get_ports core_rst_n]
set_input_delay {*}$register_outside -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0    [get_ports reg_rst_n]

# Chains shift with both resets held inactive, so the pins are constant
# in this mode. Reset is applied between shifts, in capture, never while
# the clocks shift the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]
