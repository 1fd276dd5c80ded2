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
#     register itself, or its clock gate if that gate's registers are
#     at least half port registers; a unit inside another moves on
#     its own, since the passes measure again after each move;
#   - each unit whose port registers lie more than PORT_SUBTREE_TARGET
#     ps off the mean is hung on the tree driver that centres them,
#     scored by arrival error, 0.1 ps for each um of new wire and
#     5 ps for each unit already hung on that driver in the pass; the
#     choice is measured and made twice more, and each unit ends on
#     the driver that came closest, or all go back if the spread
#     came out wider than before;
#   - a port register still more than PORT_SUBTREE_TARGET ps early,
#     such as a scan chain end inside a correlator lane's gated
#     subtree, gets up to four BUFx4 in front of its clock pin;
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

# Ungated tree buffers, reached from the clock port through buffers.
# The ingest gate's delay stages that cts.tcl placed set the west port
# registers' arrival, so nothing else hangs on them. The SRAM pair
# buffers can take a unit, whose small load the hold repair after the
# moves covers.
set tree [dict create]
set fixed_drivers [dict create]
set pending [list [$block findNet core_clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    dict set tree [$inst getName] $inst
    if {[string match ingest_clock_delay_* [$inst getName]]} {
      dict set fixed_drivers [$inst getName] 1
    }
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

# The unit climbs through tree buffers while they are port dominated.
# A gated register stays by itself unless its gate is port dominated,
# since it cannot leave the gate's subtree.
proc gate_above {inst} {
  while 1 {
    set driver [clock_driver $inst]
    if {$driver eq "" || [dict exists $::tree [$driver getName]]} { return "" }
    if {[is_gate $driver]} { return $driver }
    if {![is_buffer $driver]} { return "" }
    set inst $driver
  }
}

proc unit_of {register} {
  set unit $register
  set gate [gate_above $register]
  if {$gate ne ""} {
    if {![port_dominated $gate]} { return $register }
    set unit $gate
  }
  while 1 {
    set driver [clock_driver $unit]
    if {$driver eq ""} { return "" }
    if {![dict exists $::tree [$driver getName]] || ![port_dominated $driver]} { return $unit }
    set unit $driver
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

# True if the unit lies on the path from the driver up to the root
proc hangs_below {driver unit} {
  set inst $driver
  while {$inst ne ""} {
    if {[$inst getName] eq [$unit getName]} { return 1 }
    set inst [clock_driver $inst]
  }
  return 0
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

# A register behind a gate keeps its gate and can only be delayed.
set moved {}
dict for {unit names} $units {
  set inst [$block findInst $unit]
  if {[is_register $inst] && [gate_above $inst] ne ""} continue
  if {[spread [offsets $names $mean]] > $target_ps} { lappend moved $unit }
}
set moved_buffers 0
foreach unit $moved { if {[dict exists $tree $unit]} { incr moved_buffers } }
puts [format "Units beyond %.1f ps: %d, of which %d tree buffers" $target_ps [llength $moved] $moved_buffers]

# --------------------------------------------------------------
# Moves
# --------------------------------------------------------------

set before_spread [spread $all_offsets]
set original_tap [dict create]
foreach unit_name $moved { dict set original_tap $unit_name [clock_driver [$block findInst $unit_name]] }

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

    set input_arrival [arrival $unit [[$input getMTerm] getName]]
    set hang [expr {$input_arrival - [arrival $tap Y]}]
    set wanted [expr {$input_arrival - $centre - $hang}]
    set best ""
    set best_score 1e9
    dict for {name driver} $tree {
      if {[dict exists $fixed_drivers $name] || [hangs_below $driver $unit]} continue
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

# The best taps of different passes can close a loop, so each is
# checked against the units already placed.
proc hang_units {taps} {
  foreach unit_name [dict keys $taps] {
    set input [clock_input [$::block findInst $unit_name]]
    $input disconnect
  }
  foreach unit_name [dict keys $taps] {
    set unit [$::block findInst $unit_name]
    set tap  [dict get $taps $unit_name]
    if {[hangs_below $tap $unit]} {
      set tap [dict get $::original_tap $unit_name]
      if {[hangs_below $tap $unit]} {
        puts "ERROR: no tap for $unit_name that keeps the tree free of loops"
        exit 1
      }
    }
    [clock_input $unit] connect [[$tap findITerm Y] getNet]
  }
  estimate_parasitics -placement
}

hang_units $best_tap
set mean [core_mean]
set all_offsets [offsets [dict keys $port_registers] $mean]
if {[spread $all_offsets] > $before_spread} {
  puts [format "Moves widened the spread to %.1f ps: every unit goes back" [spread $all_offsets]]
  hang_units $original_tap
  set mean [core_mean]
  set all_offsets [offsets [dict keys $port_registers] $mean]
}
puts [format "Port registers %+.1f to %+.1f ps of the mean after moving %d units" \
        [tcl::mathfunc::min {*}$all_offsets] [tcl::mathfunc::max {*}$all_offsets] [llength $moved]]

# --------------------------------------------------------------
# Delay on early registers
# --------------------------------------------------------------

set delay_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set delays 0
set index 0
foreach name [dict keys $port_registers] {
  set register [dict get $port_registers $name]
  for {set stage 0} {$stage < 4} {incr stage} {
    set mean [core_mean]
    if {[arrival $register CLK] - $mean >= -$target_ps} break
    set box [$register getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set net [[$register findITerm CLK] getNet]
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins "[$register getName]/CLK"] -location $location \
      -buffer_name port_clock_delay_$index -net_name port_clock_delay_net_$index
    [[$register findITerm CLK] getNet] setSigType CLOCK
    incr index
    incr delays
    estimate_parasitics -placement
  }
}

set mean [core_mean]
set all_offsets [offsets [dict keys $port_registers] $mean]
set result [format "Port registers %+.1f to %+.1f ps of the mean after moving %d units and %d delay buffers" \
              [tcl::mathfunc::min {*}$all_offsets] [tcl::mathfunc::max {*}$all_offsets] [llength $moved] $delays]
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
