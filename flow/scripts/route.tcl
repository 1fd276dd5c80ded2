# ==============================================================
# route.tcl : global route, antennas and detailed route
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
file mkdir $build/route
set reports $build/route

read_db $build/cts/tfoe_cts.odb

# --------------------------------------------------------------
# Libraries and constraints
# --------------------------------------------------------------

source flow/scripts/corners.tcl
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
source flow/scripts/read_constraints.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# M1 holds the cell pins and rails and is reached by pin access only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# The port budgets' mean clock arrival is taken when the SDC is read,
# so it is read again on the routed wires' estimate.
estimate_parasitics -global_routing
source flow/scripts/read_constraints.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
set summary [list [timing_summary "Global route"]]

# --------------------------------------------------------------
# Repair on global route wires
# --------------------------------------------------------------

# Margins over the global-route estimate: run signoff-3 read 382 ps of
# slew on one lane-1 net (limit 320) and -1.2 ps of setup behind
# rpt_ready, where route-1's own timing saw no miss. Slew and
# capacitance get 20% and setup 15 ps in hand for the detailed wires.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect
source flow/scripts/check_supplies.tcl

estimate_parasitics -global_routing
lappend summary [timing_summary "Global route after repair"]

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no
# diode, so a violation here can only be repaired by layer jumpers.
set antenna_count [check_antennas -report_file $reports/antennas_global.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only -iterations 5
  set antenna_count [check_antennas -report_file $reports/antennas_global.rpt]
}
lappend summary "Antenna violations after global route: $antenna_count"

write_db $build/route/tfoe_global_route.odb
write_guides $build/route/route.guide

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 10 \
  -or_seed 42 \
  -verbose 1

set antenna_count [check_antennas -report_file $reports/antennas_detailed.rpt]
lappend summary "Antenna violations after detailed route: $antenna_count"

# The database and DEF are written ahead of extraction, which drops
# the router's patches.
write_db $build/route/tfoe_route.odb
write_def $build/route/tfoe_route.def

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
lappend summary "Router violations: $violations"

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

# One SPEF serves both corners, since the platform has one set of
# extraction rules. It is read for each corner, because a single read
# left the FF corner on the estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route/tfoe_route.spef
read_spef -corner ss $build/route/tfoe_route.spef
read_spef -corner ff $build/route/tfoe_route.spef
source flow/scripts/read_constraints.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_spef -corner ss $build/route/tfoe_route.spef
read_spef -corner ff $build/route/tfoe_route.spef
lappend summary [timing_summary "Detailed route, extracted"]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
lappend summary "Slew violations, extracted: [sta::max_slew_violation_count]"
lappend summary "Capacitance violations, extracted: [sta::max_capacitance_violation_count]"

set handle [open $reports/route.rpt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

if {$violations > 0 || $antenna_count > 0} {
  puts "ERROR: $violations router violations and $antenna_count antenna violations are left"
  exit 1
}
