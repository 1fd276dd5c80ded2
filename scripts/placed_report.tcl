# ==============================================================
# placed_report.tcl : placed timing by unit, ports and SRAM inputs
# ==============================================================

set database_file $::env(CHECK_DB)
set report_file   $::env(CHECK_REPORT)

proc give_up {message} {
  puts "ERROR: $message"
  puts "PLACED REPORT FAIL"
  exit 1
}

if {![file readable $database_file]} { give_up "cannot read $database_file" }
read_db $database_file
source flow/scripts/corners.tcl
source $platform_dir/setRC.tcl
source flow/scripts/read_constraints.tcl
estimate_parasitics -placement

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set lines {}
proc say {text} { lappend ::lines $text }

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

lassign [corner_slack ss max] setup_worst setup_total
lassign [corner_slack ss min] hold_ss_worst hold_ss_total
lassign [corner_slack ff min] hold_ff_worst hold_ff_total
say [format "Setup at SS      worst %8.1f ps   total %10.1f ps" $setup_worst $setup_total]
say [format "Hold at SS       worst %8.1f ps   total %10.1f ps   ideal clocks" $hold_ss_worst $hold_ss_total]
say [format "Hold at FF       worst %8.1f ps   total %10.1f ps   ideal clocks" $hold_ff_worst $hold_ff_total]

# --------------------------------------------------------------
# Setup by unit
# --------------------------------------------------------------

# Endpoints within 50 ps of failing, grouped by the units of their
# launch and capture, with the SRAM inputs and the ports apart.
proc unit_of_pin {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "port $name" }
  set unit [lindex [split $name /] 0]
  regsub {^u_} $unit {} unit
  return $unit
}

set groups [dict create]
set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 50]
foreach path $paths {
  set start [unit_of_pin [get_property $path startpoint]]
  set end   [get_property $path endpoint]
  set capture [unit_of_pin $end]
  set cell [get_cells -quiet -of_objects $end]
  if {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]} { set capture "$capture SRAM" }
  if {$cell ne "" && [string match ICG* [get_property $cell ref_name]] && [get_property $end name] eq "ENA"} {
    set capture "$capture clock gate"
  }
  regsub {^port (\w+).*$} $start {port \1} start
  regsub {^port (\w+).*$} $capture {port \1} capture
  set key "$start -> $capture"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]] }
  lassign [dict get $groups $key] count worst from to
  if {$slack < $worst} {
    set worst $slack
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name $end]
  }
  dict set groups $key [list [incr count] $worst $from $to]
}

say ""
say [format "%-44s %9s %10s  %s" "Launch -> capture (slack under 50 ps)" Endpoints "Worst ps" "Worst path"]
foreach entry [lsort -real -index {1 1} [lmap {key value} $groups {list $key $value}]] {
  lassign $entry key value
  lassign $value count worst from to
  say [format "%-44s %9d %10.1f  %s -> %s" $key $count $worst $from $to]
}

# --------------------------------------------------------------
# Ports and SRAM inputs
# --------------------------------------------------------------

# The time inside the block counts the capture register's setup.
say ""
say [format "%-28s %10s %12s" "Group" "Worst ps" "Inside ps"]
set period [get_property [get_clocks core_clk] period]
foreach {label from to budget} {
  "rpt_ready in"            {rpt_ready}                         {} 450
  "est_* in"                {est_valid est_data[*] est_side[*]} {} 360
  "rpt_valid, rpt_data out" {}                                  {rpt_valid rpt_data[*]} 450
  "est_ready out"           {}                                  {est_ready} 360
} {
  if {[llength $from] > 0} {
    set path [find_timing_paths -path_delay max -scenes ss -from [get_ports $from]]
  } else {
    set path [find_timing_paths -path_delay max -scenes ss -to [get_ports $to]]
  }
  if {[llength $path] == 0} { give_up "no path for $label" }
  set slack [get_property [lindex $path 0] slack]
  say [format "%-28s %10.1f %12.1f" $label $slack [expr {$period - 27 - $budget - $slack}]]
}

# The group comes from the placed SDC of the speed grade.
if {![info exists sram_inputs]} { give_up "no path group of SRAM inputs: the placed SDC was not read" }
set sram_paths [find_timing_paths -path_delay max -scenes ss -path_group sram_inputs -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
if {[llength $sram_paths] == 0} { give_up "no path in the group sram_inputs" }
set sram_worst 1e9
foreach path $sram_paths { set sram_worst [expr {min($sram_worst, [get_property $path slack])}] }
say [format "%-28s %10.1f %12s   %d endpoints" "SRAM inputs and gate enables" $sram_worst - [llength $sram_paths]]

# --------------------------------------------------------------
# Cells and area
# --------------------------------------------------------------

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
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set side [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_area [expr {0.855 * $side * $side}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

say ""
say [format "Cells            %8d" $cells]
say [format "SLVT share       %8.2f %%" [expr {100.0 * $slvt / $cells}]]
say [format "Cell and tap     %8.1f um2" $cell_area]
say [format "Utilization      %8.2f %%" $utilization]

# The growth that the clock tree, routing and repair added to the
# tapeout level in release 1.1, in um2 of cells and taps
if {[info exists ::env(CHECK_GROWTH)]} {
  set projected [expr {100.0 * ($cell_area + $::env(CHECK_GROWTH) + $macro_area) / $core_area}]
  say [format "With growth      %8.2f %%   (%.1f um2 added, as in release 1.1)" $projected $::env(CHECK_GROWTH)]
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "PLACED REPORT PASS"
