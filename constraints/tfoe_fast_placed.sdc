# ==============================================================
# tfoe_fast_placed.sdc : SRAM clock lead while clocks are ideal
# ==============================================================

# Read after func.sdc by the stages before the clock tree only.

# --------------------------------------------------------------
# SRAM clock lead
# --------------------------------------------------------------

# The clock-tree stage hangs each SRAM clock gate about 60 ps ahead of
# the registers that drive the SRAM, to cover its derated hold. With
# ideal clocks that lead is modelled as a latency on the macro clock
# pins and on their gates, so that address, data, enable and gate
# enable paths are placed and repaired against the shorter budget.
set sram_lead 60.0
set sram_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64 || ref_name == fakeram7_256x34"]
set sram_clock_pins [get_pins -of_objects $sram_macros -filter "name == clk"]
set sram_gates {}
foreach pin $sram_clock_pins {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend sram_gates [get_cells -of_objects $driver]
  }
}
set sram_gate_clocks [get_pins -of_objects $sram_gates -filter "name == CLK"]
set sram_gate_enables [get_pins -of_objects $sram_gates -filter "name == ENA"]

set_clock_latency [expr {-$sram_lead}] $sram_clock_pins
set_clock_latency [expr {-$sram_lead}] $sram_gate_clocks

# --------------------------------------------------------------
# Path groups
# --------------------------------------------------------------

# SRAM inputs and the enables of their gates are reported apart.
set sram_inputs [get_pins -of_objects $sram_macros -filter "direction == input && name != clk"]
group_path -name sram_inputs -to [concat $sram_inputs $sram_gate_enables]
