# ==============================================================
# global_place.tcl : port buffers and global placement
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }

read_db $build/floorplan/tfoe_floorplan.odb
source flow/scripts/libraries.tcl
source $platform_dir/setRC.tcl
source flow/scripts/read_constraints.tcl

# Scan controls are left free in the flow, so that the scan enable and
# test mode ports get their port buffers and their nets are repaired
# like any other. The reports put functional mode back.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# --------------------------------------------------------------
# Buffers
# --------------------------------------------------------------

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_connect
source flow/scripts/check_supplies.tcl

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Slack after global placement
report_worst_slack -max
report_tns

write_db $build/place/tfoe_global.odb
