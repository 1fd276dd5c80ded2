# ==============================================================
# cts.tcl : clock trees and post-tree timing repair
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
file mkdir $build/cts

read_db $build/place/tfoe_place.odb

# --------------------------------------------------------------
# Libraries and constraints
# --------------------------------------------------------------

source flow/scripts/corners.tcl

# Clock nets are estimated on M5, where the tree is routed. The
# platform's clock wire is 51 ohm/um against 19 on M5.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The placed SDC's latencies on the SRAM pins stand in for the tree that
# is built here, and would outlast it in this session, so it is not read.
unset -nocomplain ::env(PLACED_SDC)
source flow/scripts/read_constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------

# Each SRAM is clocked through its own ICG. The builder would put those
# gates on a macro tree of their own, so they are taken off the clock
# before the tree is built and hung on the register tree afterwards.
# The wrappers' ICGx1 took 155 ps at SS to drive an SRAM clock pin, so
# these gates are sized up to ICGx5.
set sram_gates {}
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  [$gate findITerm CLK] disconnect
  $gate swapMaster $sram_gate_master
  lappend sram_gates [list $gate $inst]
}
puts "SRAM clock gates taken off the tree: [llength $sram_gates]"

# --------------------------------------------------------------
# Clock tree synthesis
# --------------------------------------------------------------

# Dummy loads are left out, because with two corners loaded the builder
# looks up the dummy cell in the FF library and stops on CTS-0118.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# The tree is legalized before any arrival is measured. Legalizing
# it later moved the west port registers by 17 ps.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------
# SRAM clock pins on the register tree
# --------------------------------------------------------------

# The ungated core tree is every net reached from the port through
# buffers alone. Its drivers are the places where an SRAM gate can hang.
set tree_drivers {}
set pending [list [$block findNet core_clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend tree_drivers $inst
    lappend pending [[$inst findITerm Y] getNet]
  }
}

set register_arrival [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  dict set register_arrival [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc distance {inst_a inst_b} {
  set a [$inst_a getBBox]
  set b [$inst_b getBBox]
  return [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2 +
                abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
}

# Each facing pair of SRAMs gets one BUFx8 between its two gates, so
# that the long wire from the tap ends on a buffer and not on the ICG
# clock pins. Hung straight from a tap, those pins saw up to 150 ps of
# slew at SS.
set branches [dict create]
foreach entry $sram_gates {
  lassign $entry gate ram
  if {![regexp {^(u_\w+)/g_bank\\?\[(\d+)\\?\]} [$gate getName] -> store bank]} {
    puts "ERROR: no store and bank in [$gate getName]"
    exit 1
  }
  dict lappend branches "${store}_pair[expr {$bank / 2}]" $entry
}

set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set branch_buffers {}
foreach {name entries} $branches {
  set buffer [odb::dbInst_create $block $branch_master ${name}_clock_buffer]
  set net    [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach entry $entries {
    lassign $entry gate ram
    [$gate findITerm CLK] connect $net
    set box [$gate getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
  $buffer setPlacementStatus PLACED
  lappend branch_buffers [list $buffer $entries]
}

# The SRAM clock pin is meant to lead the mean clock arrival of the
# registers that drive its inputs by 60 ps, which covers the SRAM's
# 55 ps derated hold. Each tap is scored by its arrival error plus
# 0.1 ps for every um of new clock wire. The delay from tap to SRAM
# pin is guessed first, then measured and the choice made twice more.
set sram_lead 60.0

proc driver_mean {rams} {
  set arrivals {}
  foreach ram $rams {
    set inputs [get_pins -of_objects [get_cells [$ram getName]] -filter "direction == input"]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::register_arrival $name]} { lappend arrivals [dict get $::register_arrival $name] }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc clock_mean {rams} {
  set arrivals {}
  foreach ram $rams { lappend arrivals [pin_arrival $ram clk] }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set tap_arrival [dict create]
foreach driver $tree_drivers {
  dict set tap_arrival [$driver getName] [pin_arrival $driver Y]
}

set hang_delay [dict create]
set best_error [dict create]
set best_tap   [dict create]
foreach branch $branch_buffers {
  lassign $branch buffer entries
  dict set hang_delay [$buffer getName] 90.0
}

foreach pass {1 2 3} {
  foreach branch $branch_buffers {
    lassign $branch buffer entries
    set rams [lmap entry $entries {lindex $entry 1}]
    set target [expr {[driver_mean $rams] - $sram_lead - [dict get $hang_delay [$buffer getName]]}]
    set best ""
    set best_score 1e9
    foreach driver $tree_drivers {
      set error [expr {abs([dict get $tap_arrival [$driver getName]] - $target)}]
      set score [expr {$error + 0.1 * [distance $driver $buffer] / double($dbu)}]
      if {$score < $best_score} {
        set best $driver
        set best_score $score
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [[$best findITerm Y] getNet]
  }
  estimate_parasitics -placement
  foreach branch $branch_buffers {
    lassign $branch buffer entries
    set rams [lmap entry $entries {lindex $entry 1}]
    set tap [[[$buffer findITerm A] getNet] getFirstOutput]
    set clock_arrival [clock_mean $rams]
    dict set hang_delay [$buffer getName] [expr {$clock_arrival - [pin_arrival [$tap getInst] Y]}]
    set error [expr {abs([driver_mean $rams] - $clock_arrival - $sram_lead)}]
    if {![dict exists $best_error [$buffer getName]] || $error < [dict get $best_error [$buffer getName]]} {
      dict set best_error [$buffer getName] $error
      dict set best_tap [$buffer getName] [$tap getInst]
    }
  }
}

# The passes can swing between two taps, so each branch ends on the tap
# that came closest to the lead.
foreach branch $branch_buffers {
  lassign $branch buffer entries
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[[dict get $best_tap [$buffer getName]] findITerm Y] getNet]
}
estimate_parasitics -placement

puts [format "%-48s %10s %10s %8s" "SRAM" "Clock ps" "Drivers ps" "Lead ps"]
foreach entry $sram_gates {
  lassign $entry gate ram
  set clock_arrival [pin_arrival $ram clk]
  set mean [driver_mean [list $ram]]
  puts [format "%-48s %10.1f %10.1f %8.1f" [$ram getName] $clock_arrival $mean [expr {$mean - $clock_arrival}]]
}

# --------------------------------------------------------------
# West port branch
# --------------------------------------------------------------

# The ingest gate hangs from the first level of the builder's gate tree,
# and the west port registers behind it came out up to 45 ps ahead of
# the mean. BUFx8 stages go in front of the gate, at most two, until
# the earliest of those registers is within 25 ps of the mean.
set west_registers {}
foreach inst [get_fanout -from [get_ports {est_valid est_data[*] est_side[*]}] -endpoints_only -only_cells -flat] {
  lappend west_registers [get_full_name $inst]
}
foreach pin [get_fanin -to [get_ports est_ready] -startpoints_only -flat] {
  if {![get_property $pin is_port]} { lappend west_registers [get_full_name [get_cells -of_objects $pin]] }
}

proc west_lead {} {
  set all {}
  set west {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[get_full_name [get_cells -of_objects $pin]] in $::west_registers} { lappend west $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$all] / double([llength $all]) - [tcl::mathfunc::min {*}$west]}]
}

set ingest_gate [$block findInst u_ingest/u_gate/u_icg]
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
for {set stage 0} {$stage < 2} {incr stage} {
  set lead [west_lead]
  puts [format "Earliest west port register %.1f ps ahead of the mean" $lead]
  if {$lead < 25.0} break

  set gate_clock [$ingest_gate findITerm CLK]
  set feed [$gate_clock getNet]
  # The net and the buffer must not share a name, since a SPEF node
  # written as NAME:N is then read as a pin of the buffer.
  set buffer [odb::dbInst_create $block $delay_master ingest_clock_delay_$stage]
  set net    [odb::dbNet_create $block ingest_gate_clock_$stage]
  $net setSigType CLOCK
  $gate_clock disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $gate_clock connect $net
  $buffer setLocation {*}[$ingest_gate getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts [format "Earliest west port register %.1f ps ahead of the mean" [west_lead]]

# --------------------------------------------------------------
# Port register group
# --------------------------------------------------------------

# Every level holds its port registers within 5% of its period of the
# mean arrival, which the tree alone misses. The port registers are the
# core_clk registers behind the west and north inputs and ahead of
# their outputs, and the first and last register of every scan chain,
# which take scan_in and drive scan_out. Each
# port register that is off the mean by more than PORT_GROUP_TARGET is
# moved with its whole branch: a register on the ungated tree by
# itself, one behind a clock gate by the gate. The branch is hung on
# the tree driver that centres its port registers on the mean, scored
# like the SRAM taps, and the choice is measured and made twice more.
if {[info exists ::env(PORT_GROUP_TARGET)]} {
  set port_target $::env(PORT_GROUP_TARGET)

  # Registers by their database name, which keeps the escapes that the
  # timer's names drop
  set port_inputs  [get_ports {est_valid est_data[*] est_side[*] rpt_ready scan_in[*]}]
  set port_outputs [get_ports {est_ready rpt_valid rpt_data[*] scan_out[*]}]
  set port_cells   [get_fanout -from $port_inputs -endpoints_only -only_cells -flat]
  foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} { lappend port_cells [get_cells -of_objects $pin] }
  }
  # Only core_clk registers: the reg_clk chain's ends and the clock
  # gates are left where the tree put them.
  set core_cells [dict create]
  foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    dict set core_cells [get_full_name $cell] 1
  }
  set port_registers [dict create]
  foreach cell $port_cells {
    if {![dict exists $core_cells [get_full_name $cell]]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict set port_registers [$inst getName] $inst
  }

  set tree_names [dict create]
  foreach driver $tree_drivers { dict set tree_names [$driver getName] 1 }

  # The branch of a register is the register itself on the ungated
  # tree, or the first clock gate above it.
  proc branch_of {inst} {
    set input [$inst findITerm CLK]
    while 1 {
      set driver [[[$input getNet] getFirstOutput] getInst]
      if {[dict exists $::tree_names [$driver getName]]} { return [list $inst $input] }
      if {[string match ICG* [[$driver getMaster] getName]]} { return [list $driver [$driver findITerm CLK]] }
      set inst  $driver
      set input [$driver findITerm A]
      if {$input eq "NULL"} { return "" }
    }
  }

  proc core_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  }

  proc port_offsets {insts mean} {
    set offsets {}
    foreach inst $insts {
      lappend offsets [expr {[pin_arrival $inst CLK] - $mean}]
    }
    return $offsets
  }

  set branches [dict create]
  foreach {name register} $port_registers {
    set branch [branch_of $register]
    if {$branch eq ""} {
      puts "ERROR: no clock branch found above $name"
      exit 1
    }
    lassign $branch inst input
    dict lappend branches [$inst getName] $register
  }

  set mean [core_mean]
  set moved {}
  foreach {branch names} $branches {
    set offsets [port_offsets $names $mean]
    if {max(abs([tcl::mathfunc::min {*}$offsets]), abs([tcl::mathfunc::max {*}$offsets])) > $port_target} {
      lappend moved $branch
    }
  }
  puts [format "Port registers: %d in %d branches, %d branches beyond %.1f ps of the mean" \
          [dict size $port_registers] [dict size $branches] [llength $moved] $port_target]

  set best_error [dict create]
  set best_tap   [dict create]
  foreach pass {1 2 3} {
    set mean [core_mean]
    foreach branch $moved {
      set inst  [$block findInst $branch]
      set input [lindex [branch_of [lindex [dict get $branches $branch] 0]] 1]
      set offsets [port_offsets [dict get $branches $branch] $mean]
      set centre [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0}]
      set error [expr {abs($centre)}]
      set tap [[$input getNet] getFirstOutput]
      if {![dict exists $best_error $branch] || $error < [dict get $best_error $branch]} {
        dict set best_error $branch $error
        dict set best_tap $branch [$tap getInst]
      }
      if {$pass == 3} continue

      set input_arrival [pin_arrival $inst [[$input getMTerm] getName]]
      set hang [expr {$input_arrival - [pin_arrival [$tap getInst] Y]}]
      set target [expr {$input_arrival - $centre - $hang}]
      set best ""
      set best_score 1e9
      foreach driver $tree_drivers {
        set score [expr {abs([pin_arrival $driver Y] - $target) + 0.1 * [distance $driver $inst] / double($dbu)}]
        if {$score < $best_score} {
          set best $driver
          set best_score $score
        }
      }
      $input disconnect
      $input connect [[$best findITerm Y] getNet]
    }
    estimate_parasitics -placement
  }

  foreach branch $moved {
    set input [lindex [branch_of [lindex [dict get $branches $branch] 0]] 1]
    $input disconnect
    $input connect [[[dict get $best_tap $branch] findITerm Y] getNet]
  }
  estimate_parasitics -placement

  set mean [core_mean]
  set offsets [port_offsets [dict values $port_registers] $mean]
  puts [format "Port registers %+.1f to %+.1f ps of the mean" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# The new buffers are legalized before repair.
detailed_placement

# --------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists
# only now, so the SDC is read again. The mean is taken when the SDC is
# read, so the tree's wires are estimated first. Read ahead of them, it
# came out 23 ps early on route-1, and every port path looked that
# much better than at sign-off. The SDC's loads then need a fresh
# estimate.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/scripts/read_constraints.tcl

# Scan controls stay free during repair, so that shift paths get hold
# repair too. The reports put functional mode back.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

# A hold margin of 10 ps covers the move from placement estimates to
# extracted wires at FF.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# --------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source flow/scripts/check_supplies.tcl

estimate_parasitics -placement
write_db $build/cts/tfoe_cts.odb

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set reports $build/cts
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_clock_skew -setup -scenes ss -digits 1 > $reports/clock_skew.rpt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set summary [open $reports/cts.rpt w]
foreach {scene min_max label} {ss max "Setup at SS" ss min "Hold at SS" ff min "Hold at FF"} {
  lassign [corner_slack $scene $min_max] worst total
  puts $summary [format "%-12s worst %8.1f ps   total %10.1f ps" $label $worst $total]
}
puts $summary [format "Cells        %8d" $cells]
puts $summary [format "SLVT share   %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $reports/cts.rpt]
