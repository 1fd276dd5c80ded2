# ==============================================================
# eco.tcl : net names apart from instances on the routed database
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
file mkdir $build/eco

read_db $build/route/tfoe_route.odb
set block [ord::get_db_block]

# A net that shares its driver's instance name makes the written
# netlist illegal and its SPEF node ambiguous, so it takes a suffix.
# The clock tree stage names such nets apart since run cts-4, so a
# fresh build renames nothing here. No wire or cell changes.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

write_db $build/eco/tfoe_eco.odb
