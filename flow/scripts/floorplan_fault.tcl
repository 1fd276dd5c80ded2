# ==============================================================
# floorplan_fault.tcl : placed copy with a turned bank and a moved pin
# ==============================================================

read_db build/tfoe/place/tfoe_place.odb

set block [ord::get_db_block]
set W [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]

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

file mkdir build/flow/fault
write_db build/flow/fault/tfoe_fault.odb
