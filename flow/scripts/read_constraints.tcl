# ==============================================================
# read_constraints.tcl : functional SDC with a check on every name
# ==============================================================

# A speed grade names its period file in SDC_PREFIX, and a file that
# models the clock tree while the clocks are still ideal in PLACED_SDC.
utl::teeStringBegin
if {[info exists ::env(SDC_PREFIX)]} {
  foreach file $::env(SDC_PREFIX) { read_sdc $file }
}
read_sdc constraints/func.sdc
set clocks_ideal [expr {![info exists ::clock_tree_built] || !$::clock_tree_built}]
if {$clocks_ideal && [info exists ::env(PLACED_SDC)]} {
  foreach file $::env(PLACED_SDC) { read_sdc $file }
}

# The reset pins have no input delay, since a set_max_delay bounds
# them, so check_setup leaves out its input delay test.
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set constraint_log [utl::teeStringEnd]

# A name that matches nothing, or a line of check_setup, stops the flow.
source [file join [file dirname [info script]] constraint_faults.tcl]
set constraint_faults [constraint_faults $constraint_log]
if {[llength $constraint_faults] > 0} {
  puts "ERROR: the constraints do not hold the netlist"
  foreach line $constraint_faults { puts "  $line" }
  exit 1
}
