# ==============================================================
# unit_cells.tcl : cell count and area per unit after synthesis
# ==============================================================

set synth_db build/tfoe/synth/1_synth.odb
if {[info exists ::env(SYNTH_DB)]} { set synth_db $::env(SYNTH_DB) }
read_db $synth_db

set cells [dict create]
set area  [dict create]
set slvt  0
set total 0
set total_area 0.0
set macro_area 0.0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {[string first / [$inst getName]] < 0} { set unit top }
  regsub {^u_} $unit {} unit
  dict incr cells $unit
  if {![dict exists $area $unit]} { dict set area $unit 0.0 }
  dict set area $unit [expr {[dict get $area $unit] + $size}]
  incr total
  set total_area [expr {$total_area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set report [open build/tfoe/synth/unit_cells.rpt w]
puts $report [format "%-24s %8s %12s" Unit Cells "Area (um2)"]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-24s %8d %12.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
puts $report [format "%-24s %8d %12.1f" Total $total $total_area]
puts $report [format "%-24s %8s %12.1f" Macros "" $macro_area]
puts $report [format "%-24s %7.1f%%" "SLVT share" [expr {100.0 * $slvt / $total}]]
close $report
puts [exec cat build/tfoe/synth/unit_cells.rpt]
