# ==============================================================
# finish.tcl : fill, final database, netlist and DEF
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }

file mkdir $build/final
read_db $build/eco/tfoe_eco.odb
set block [ord::get_db_block]

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
source flow/scripts/check_supplies.tcl

# Every row must be full. A row's length less what cells and hard
# blockages (macro halos among them) cover is its empty span.
proc covered_length {intervals} {
  set total 0
  set reach -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$high <= $reach} continue
    set total [expr {$total + $high - max($low, $reach)}]
    set reach $high
  }
  return $total
}

set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockage_boxes [$blockage getBBox] }
}

set row_spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set empty_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  if {[dict exists $row_spans [$box yMin]]} { set spans [dict get $row_spans [$box yMin]] }
  foreach blocked $blockage_boxes {
    if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
    lappend spans [list [$blocked xMin] [$blocked xMax]]
  }
  set clipped {}
  foreach span $spans {
    lassign $span low high
    set low  [expr {max($low, [$box xMin])}]
    set high [expr {min($high, [$box xMax])}]
    if {$high > $low} { lappend clipped [list $low $high] }
  }
  if {[covered_length $clipped] < [$box dx]} { incr empty_rows }
}
if {$empty_rows > 0} {
  puts "ERROR: $empty_rows rows have empty sites after fill"
  exit 1
}
puts "Every row is filled"

# --------------------------------------------------------------
# Final database and netlist
# --------------------------------------------------------------

write_db $build/final/final.odb

# Fill and taps have no function and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/final/final.v

# The notch obstructions are taken out of the DEF for streaming only.
# The final database keeps them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final/final.def
