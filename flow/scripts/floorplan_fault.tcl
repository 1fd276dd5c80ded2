# ==============================================================
# floorplan_fault.tcl : placed copy with a turned bank and moved pins
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
set outline base
if {[info exists ::env(OUTLINE)]} { set outline $::env(OUTLINE) }

read_db $build/place/tfoe_place.odb

# W is the die height, which both outlines share.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set W     [expr {[$die dy] / double($dbu)}]

# First snapshot bank turned upside down, pins now on its east edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# est_valid moved from the west edge to the north edge.
place_pin -pin_name est_valid -layer M5 -location [list [expr {0.5 * $W}] $W] -pin_size {0.024 0.240}

# rpt_valid moved west onto the notch's east edge, halfway up it.
set notch ""
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} { set notch $box }
}
if {$notch eq ""} {
  puts "ERROR: no notch blockage in $build/place/tfoe_place.odb"
  exit 1
}
set notch_x [expr {[$notch xMax] / double($dbu)}]
set notch_y [expr {([$notch yMin] + [$notch yMax]) / 2.0 / $dbu}]
place_pin -pin_name rpt_valid -layer M4 -location [list [expr {$notch_x + 0.120}] $notch_y] -pin_size {0.240 0.024}

# reg_irq pulled 1 um in from the east edge, at its own height.
set irq_box [[lindex [[$block findBTerm reg_irq] getBPins] 0] getBBox]
set irq_x [expr {[$die xMax] / double($dbu) - 1.120}]
set irq_y [expr {([$irq_box yMin] + [$irq_box yMax]) / 2.0 / $dbu}]
place_pin -pin_name reg_irq -layer M4 -location [list $irq_x $irq_y] -pin_size {0.240 0.024}

file mkdir build/flow/fault/$outline
write_db build/flow/fault/$outline/tfoe_fault.odb
