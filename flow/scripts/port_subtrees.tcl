# ==============================================================
# port_subtrees.tcl : the base outline's port registers on the mean
# ==============================================================
#
# Runs after cts.tcl on the base outline only, on its tree database.
#
# The base outline's tree leaves whole leaves of port registers off the
# mean clock arrival: the report quantizer's registers under the north
# edge hang seven buffers below the root and came out 19 to 70 ps late,
# and the scan chain ends lay between -47 and +93 ps (run refine-2,
# scripts/clock_report.tcl on the tree of run refine-1). cts.tcl's port
# group, which moves each register or clock gate by itself, hung 143
# branches on a few tree drivers there and left them at -38.7 to
# +89.2 ps, so the base outline moves subtrees instead:
#
#   - the unit of a port register is the highest clock-tree buffer
#     whose registers are at least half port registers, else the
#     register itself; a register behind a clock gate moves at least
#     with its gate;
#   - each unit whose port registers lie more than PORT_SUBTREE_TARGET
#     ps off the mean is hung on the tree driver that centres them,
#     scored by arrival error, 0.1 ps for each um of new wire and
#     5 ps for each unit already hung on that driver in the pass; the
#     choice is measured and made twice more, and each unit ends on
#     the driver that came closest;
#   - timing is repaired again, as at the end of cts.tcl.
#
# The port registers are the core_clk registers behind the west and
# north inputs and ahead of their outputs, and the first and last
# register of every scan chain.

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
if {![info exists ::env(PORT_SUBTREE_TARGET)]} {
  puts "ERROR: PORT_SUBTREE_TARGET is not set"
  exit 1
}
set target_ps $::env(PORT_SUBTREE_TARGET)

read_db $build/cts/tfoe_cts.odb
source flow/scripts/corners.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The port budgets take the mean arrival when the SDC is read, so the
# wires are estimated first and the SDC read again.
unset -nocomplain ::env(PLACED_SDC)
set ::clock_tree_built 1
source flow/scripts/read_constraints.tcl
estimate_parasitics -placement
source flow/scripts/read_constraints.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------
# Tree
# --------------------------------------------------------------

proc is_register {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }
proc is_gate {inst}     { string match ICG* [[$inst getMaster] getName] }
proc is_buffer {inst}   { string match BUF* [[$inst getMaster] getName] }

# The clock input of a unit: a buffer's A, a gate's or register's CLK
proc clock_input {inst} {
  if {[is_buffer $inst]} { return [$inst findITerm A] }
  return [$inst findITerm CLK]
}

proc clock_driver {inst} {
  set net [[clock_input $inst] getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

# Ungated tree buffers, reached from the clock port through buffers
set tree [dict create]
set pending [list [$block findNet core_clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    dict set tree [$inst getName] $inst
    lappend pending [[$inst findITerm Y] getNet]
  }
}

# Registers and buffers below an instance, through buffers and gates
set below_registers [dict create]
set below_buffers   [dict create]
proc collect_below {inst} {
  set name [$inst getName]
  if {[dict exists $::below_registers $name]} return
  set registers {}
  set buffers {}
  set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[is_register $sink]} {
      lappend registers [$sink getName]
    } elseif {[is_buffer $sink] || [is_gate $sink]} {
      if {[is_buffer $sink]} { lappend buffers [$sink getName] }
      collect_below $sink
      lappend registers {*}[dict get $::below_registers [$sink getName]]
      lappend buffers   {*}[dict get $::below_buffers [$sink getName]]
    }
  }
  dict set ::below_registers $name $registers
  dict set ::below_buffers   $name $buffers
}

# --------------------------------------------------------------
# Port registers and their units
# --------------------------------------------------------------

set core_cells [dict create]
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  dict set core_cells [get_full_name $cell] 1
}
set port_cells [get_fanout -from [get_ports {est_valid est_data[*] est_side[*] rpt_ready scan_in[*]}] \
                  -endpoints_only -only_cells -flat]
foreach pin [get_fanin -to [get_ports {est_ready rpt_valid rpt_data[*] scan_out[*]}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} { lappend port_cells [get_cells -of_objects $pin] }
}
set port_registers [dict create]
foreach cell $port_cells {
  if {![dict exists $core_cells [get_full_name $cell]]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {![is_register $inst]} continue
  dict set port_registers [$inst getName] $inst
}

proc port_dominated {inst} {
  collect_below $inst
  set registers [dict get $::below_registers [$inst getName]]
  if {[llength $registers] == 0} { return 0 }
  set ports 0
  foreach name $registers { if {[dict exists $::port_registers $name]} { incr ports } }
  return [expr {2 * $ports >= [llength $registers]}]
}

# A gated register climbs to its gate through the gate's buffers; then
# the unit climbs through tree buffers while they are port dominated.
proc unit_of {register} {
  set unit $register
  while 1 {
    set driver [clock_driver $unit]
    if {$driver eq ""} { return "" }
    set name [$driver getName]
    if {[dict exists $::tree $name]} {
      if {[port_dominated $driver]} {
        set unit $driver
        continue
      }
      return $unit
    }
    if {[is_gate $driver] || [is_buffer $driver]} {
      set unit $driver
      continue
    }
    return ""
  }
}

set units [dict create]
dict for {name register} $port_registers {
  set unit [unit_of $register]
  if {$unit eq ""} {
    puts "ERROR: no clock tree found above $name"
    exit 1
  }
  dict lappend units [$unit getName] $name
}

proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc core_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc offsets {names mean} {
  return [lmap name $names {expr {[arrival [dict get $::port_registers $name] CLK] - $mean}}]
}

proc spread {values} {
  return [expr {max(abs([tcl::mathfunc::min {*}$values]), abs([tcl::mathfunc::max {*}$values]))}]
}

proc distance {inst_a inst_b} {
  set a [$inst_a getBBox]
  set b [$inst_b getBBox]
  return [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2 +
                abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
}

set mean [core_mean]
set all_offsets [offsets [dict keys $port_registers] $mean]
puts [format "Port registers: %d in %d units, %+.1f to %+.1f ps of the mean before" \
        [dict size $port_registers] [dict size $units] \
        [tcl::mathfunc::min {*}$all_offsets] [tcl::mathfunc::max {*}$all_offsets]]

set moved {}
dict for {unit names} $units {
  if {[spread [offsets $names $mean]] > $target_ps} { lappend moved $unit }
}
set moved_buffers 0
foreach unit $moved { if {[dict exists $tree $unit]} { incr moved_buffers } }
puts [format "Units beyond %.1f ps: %d, of which %d tree buffers" $target_ps [llength $moved] $moved_buffers]

# --------------------------------------------------------------
# Moves
# --------------------------------------------------------------

set best_error [dict create]
set best_tap   [dict create]
foreach pass {1 2 3} {
  set mean [core_mean]
  set picks [dict create]
  foreach unit_name $moved {
    set unit  [$block findInst $unit_name]
    set input [clock_input $unit]
    set names [dict get $units $unit_name]
    set values [offsets $names $mean]
    set centre [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    set tap [clock_driver $unit]
    if {![dict exists $best_error $unit_name] || abs($centre) < [dict get $best_error $unit_name]} {
      dict set best_error $unit_name [expr {abs($centre)}]
      dict set best_tap $unit_name $tap
    }
    if {$pass == 3} continue

    # A buffer never hangs below itself.
    set excluded [dict create $unit_name 1]
    if {[is_buffer $unit]} {
      collect_below $unit
      foreach name [dict get $below_buffers $unit_name] { dict set excluded $name 1 }
    }
    set input_arrival [arrival $unit [[$input getMTerm] getName]]
    set hang [expr {$input_arrival - [arrival $tap Y]}]
    set wanted [expr {$input_arrival - $centre - $hang}]
    set best ""
    set best_score 1e9
    dict for {name driver} $tree {
      if {[dict exists $excluded $name]} continue
      set load [expr {[dict exists $picks $name] ? [dict get $picks $name] : 0}]
      set score [expr {abs([arrival $driver Y] - $wanted) + 0.1 * [distance $driver $unit] / double($dbu) + 5.0 * $load}]
      if {$score < $best_score} {
        set best $driver
        set best_score $score
      }
    }
    dict incr picks [$best getName]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
  }
  estimate_parasitics -placement
}

foreach unit_name $moved {
  set input [clock_input [$block findInst $unit_name]]
  $input disconnect
  $input connect [[[dict get $best_tap $unit_name] findITerm Y] getNet]
}
estimate_parasitics -placement

set mean [core_mean]
set all_offsets [offsets [dict keys $port_registers] $mean]
set result [format "Port registers %+.1f to %+.1f ps of the mean after moving %d units" \
              [tcl::mathfunc::min {*}$all_offsets] [tcl::mathfunc::max {*}$all_offsets] [llength $moved]]
puts $result

# --------------------------------------------------------------
# Repair, as at the end of cts.tcl
# --------------------------------------------------------------

source flow/scripts/read_constraints.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source flow/scripts/check_supplies.tcl

estimate_parasitics -placement
write_db $build/cts/tfoe_cts.odb

set handle [open $build/cts/port_subtrees.rpt w]
puts $handle $result
puts $handle [timing_summary "After the moves and repair"]
close $handle
puts [exec cat $build/cts/port_subtrees.rpt]
