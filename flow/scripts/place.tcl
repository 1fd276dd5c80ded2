# ==============================================================
# place.tcl : timing repair and detailed placement
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }

read_db $build/place/tfoe_global.odb
source flow/scripts/libraries.tcl
source $platform_dir/setRC.tcl
source flow/scripts/read_constraints.tcl

# Scan controls stay free during repair, as in global placement.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

estimate_parasitics -placement

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70
global_connect
source flow/scripts/check_supplies.tcl

# --------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/place/tfoe_place.odb

# --------------------------------------------------------------
# Timing
# --------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set reports $build/place

# Path and limit reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set worst_slack [sta::worst_slack -max]
set total_negative [sta::total_negative_slack -max]
set worst_hold [sta::worst_slack -min]

# Failing endpoints are grouped by the unit that holds their launch
# and capture registers, so that the RTL can be changed where it fails.
proc unit_of_pin {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  set unit [lindex [split $name /] 0]
  regsub {^u_} $unit {} unit
  return $unit
}

set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of_pin [get_property $path startpoint]] -> [unit_of_pin [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $failing $key]} { dict set failing $key [list 0 $slack] }
  lassign [dict get $failing $key] count worst
  dict set failing $key [list [incr count] [expr {min($worst, $slack)}]]
}

set unit_report [open $reports/failing_by_unit.rpt w]
puts $unit_report [format "%-48s %9s %12s" "Launch -> capture unit" Endpoints "Worst (ps)"]
foreach entry [lsort -real -index {1 1} [lmap {key value} $failing {list $key $value}]] {
  lassign $entry key value
  puts $unit_report [format "%-48s %9d %12.1f" $key {*}$value]
}
close $unit_report

# --------------------------------------------------------------
# Area and threshold voltage mix
# --------------------------------------------------------------

# Cell count and area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# Utilization is taken over the notched core of the plan, 0.895 W^2,
# or 0.855 W^2 in the reduced outline. W is the die height, which both
# outlines keep.
set side [expr {[[$block getDieArea] dy] / double($dbu)}]
set outline base
if {[info exists ::env(OUTLINE)]} { set outline $::env(OUTLINE) }
set core_area [expr {[dict get {base 0.895 reduced 0.855} $outline] * $side * $side}]

# --------------------------------------------------------------
# Congestion
# --------------------------------------------------------------

utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set route_log [utl::teeStringEnd]
set overflow "unknown"
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

set summary [open $reports/place.rpt w]
puts $summary [format "Worst setup slack     %8.1f ps" $worst_slack]
puts $summary [format "Total negative slack  %8.1f ps" $total_negative]
puts $summary [format "Worst hold slack      %8.1f ps, ideal clocks" $worst_hold]
puts $summary [format "Cells                 %8d" $cells]
puts $summary [format "SLVT share            %8.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "Cell and tap area     %8.1f um2" $cell_area]
puts $summary [format "Macro area            %8.1f um2" $macro_area]
puts $summary [format "Utilization           %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "Route overflow        %8s" $overflow]
close $summary
puts [exec cat $reports/place.rpt]
puts [exec cat $reports/failing_by_unit.rpt]

# --------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------

set ::layout_image $reports/place.png
gui::show "source flow/scripts/layout_image.tcl" false
