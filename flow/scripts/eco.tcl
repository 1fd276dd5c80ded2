# ==============================================================
# eco.tcl : repair round on the routed database
# ==============================================================
#
# Reads the routed database with its extracted SPEF at SS and FF. If
# any slew or capacitance limit, or setup or hold in functional mode,
# is missed, the round repairs it on the routed design:
#
#   - every placed cell is locked, so that only new and resized cells
#     move in legalisation;
#   - repair_design, repair_timing -setup and -hold, each with a
#     margin, since sign-off extracts afresh;
#   - the wires of every net on a new, resized or moved cell are
#     destroyed, and so are those of the net on any pin named in the
#     file $build/eco/reroute_pins (one pin a line; see below) and,
#     once that file exists, those of the cells next to a changed one;
#   - incremental global and detailed route, extraction, and the
#     same checks again.
#
# A detailed route on a routed block can stop with DRT-1231 (a pin
# without an access point) on a net that the round did not touch.
# flow/scripts/eco.sh then adds that pin to reroute_pins and runs the
# round again from the routed database, at most three times in all. It
# starts the file with the pins of flow/eco_reroute_pins.OUTLINE, where
# an earlier run of the outline stopped.
#
# With nothing missed, the database passes through with no change
# beyond net names.

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
set reports $build/eco
file mkdir $reports

read_db $build/route/tfoe_route.odb
set block [ord::get_db_block]

# --------------------------------------------------------------
# Net names
# --------------------------------------------------------------

# A net that shares its driver's instance name makes the written
# netlist illegal and its SPEF node ambiguous, so it takes a suffix.
# The clock tree stage names such nets apart, so a fresh build
# renames nothing here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# --------------------------------------------------------------
# Libraries, constraints and parasitics
# --------------------------------------------------------------

source flow/scripts/corners.tcl
source $platform_dir/setRC.tcl

# The port budgets' mean clock arrival is taken when the SDC is read,
# so the SPEF comes first. The SDC's loads then need it read again.
set ::clock_tree_built 1
read_spef -corner ss $build/route/tfoe_route.spef
read_spef -corner ff $build/route/tfoe_route.spef
source flow/scripts/read_constraints.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_spef -corner ss $build/route/tfoe_route.spef
read_spef -corner ff $build/route/tfoe_route.spef

# The margins that decide whether a round is needed are the ones that
# it repairs with: sign-off's own extraction read up to 4 ps worse
# than the flow's SPEF on run route-1.
set setup_margin 10
set hold_margin  10
set slew_margin  10

# Counts of misses, with the functional-mode slack at each corner.
proc misses {} {
  global setup_margin hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  lassign [corner_slack ss max] setup_worst setup_total
  lassign [corner_slack ss min] hold_ss_worst hold_ss_total
  lassign [corner_slack ff min] hold_ff_worst hold_ff_total
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # OpenSTA reports in the library's time unit, ps for ASAP7.
  return [dict create \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup       [expr {$setup_worst < $setup_margin}] \
    hold        [expr {min($hold_ss_worst, $hold_ff_worst) < $hold_margin}] \
    setup_worst $setup_worst \
    hold_worst  [expr {min($hold_ss_worst, $hold_ff_worst)}]]
}

proc describe {title found} {
  return [format "%s\n  slew violations %d, capacitance violations %d\n  setup at SS worst %.1f ps, hold worst %.1f ps" \
    $title [dict get $found slew] [dict get $found capacitance] \
    [dict get $found setup_worst] [dict get $found hold_worst]]
}

set found [misses]
set summary [list [describe "Routed database, route SPEF" $found]]
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.rpt

# Registers hung straight on a clock net that also drives clock
# buffers, as the port group can leave them, see the long wire of an
# upper tree level, and a register that placement left far from its
# leaf buffer sees the leaf's long wire (run refine-1: 110.7 ps at TT,
# 68 um from its BUFx12). Where a register's clock slew at SS is over
# CLOCK_SINK_SLEW ps, the slow registers of that net get a buffer of
# their own beside them. On a leaf net they must be fewer than half of
# its registers, since a leaf whose registers are all slow is one
# buffer short, which a buffer in series does not mend. Sign-off holds
# clock pins to 60 ps at TT, where slews are about 8% below SS.
#
# A buffer in series delays its registers by its own delay. The port
# registers are held within 5% of the period of the mean arrival, and
# the port group of the clock-tree stage hangs them on upper tree
# levels to centre them, so a series buffer pushed them out (run
# refine-2: u_report_quantizer/read_pointer of the speed grade at
# +42.1 ps against 40.7). The slow port registers of a net on the
# ungated tree therefore get a buffer of their own, which is hung on
# the tree driver that centres them on the mean, as the port group
# chooses: by the driver's arrival plus the buffer's delay, and 0.1 ps
# for every um of new clock wire.

# The ungated core tree: every buffer reached from the clock port
# through buffers alone.
set tree_drivers {}
set tree_names [dict create]
set pending [list [$block findNet core_clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend tree_drivers $inst
    dict set tree_names [$inst getName] 1
    lappend pending [[$inst findITerm Y] getNet]
  }
}

# The port registers, as the clock-tree stage's port group and the
# clock report take them: the core_clk registers behind the west and
# north inputs and ahead of their outputs, and the first and last
# register of every scan chain.
set port_registers [dict create]
set port_cells [get_fanout -from [get_ports {est_valid est_data[*] est_side[*] rpt_ready scan_in[*]}] \
                  -endpoints_only -only_cells -flat]
foreach pin [get_fanin -to [get_ports {est_ready rpt_valid rpt_data[*] scan_out[*]}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} { lappend port_cells [get_cells -of_objects $pin] }
}
set core_cells [dict create]
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  dict set core_cells [get_full_name $cell] 1
}
foreach cell $port_cells {
  if {![dict exists $core_cells [get_full_name $cell]]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  dict set port_registers [$inst getName] 1
}
if {[dict size $port_registers] == 0} {
  puts "ERROR: no port register found"
  exit 1
}

proc core_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Offsets of the port registers from the mean, the furthest first.
proc port_spread {} {
  set mean [core_mean]
  set worst_name ""
  set worst 0.0
  foreach name [dict keys $::port_registers] {
    set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

lassign [port_spread] worst worst_name
lappend summary [format "  port register furthest from the mean at SS: %+.1f ps (%s)" $worst $worst_name]

set splits [dict create]
set port_splits [dict create]
if {[info exists ::env(CLOCK_SINK_SLEW)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers 0
    set slow {}
    set slow_ports {}
    set on_tree [expr {[$net getFirstOutput] ne "NULL"
                       && [dict exists $tree_names [[[$net getFirstOutput] getInst] getName]]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        incr buffers
        continue
      }
      if {![regexp {^(DFF|SDF)} [$master getName]]} continue
      incr registers
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max_rise] > $::env(CLOCK_SINK_SLEW)} {
        if {$on_tree && [dict exists $port_registers [[$iterm getInst] getName]]} {
          lappend slow_ports $iterm
        } else {
          lappend slow $iterm
        }
      }
    }
    set count [expr {[llength $slow] + [llength $slow_ports]}]
    if {$count == 0} continue
    if {$buffers > 0 || 2 * $count < $registers} {
      if {[llength $slow] > 0} { dict set splits [$net getName] $slow }
      if {[llength $slow_ports] > 0} { dict set port_splits [$net getName] $slow_ports }
    } else {
      puts "Clock net [$net getName]: $count of $registers registers over $::env(CLOCK_SINK_SLEW) ps, not split"
    }
  }
}

set needed [expr {[dict get $found slew] > 0 || [dict get $found capacitance] > 0 \
                  || [dict get $found setup] || [dict get $found hold] || [dict size $splits] > 0
                  || [dict size $port_splits] > 0}]

if {!$needed} {
  lappend summary "No miss within the margins: no repair round"
  write_db $build/eco/tfoe_eco.odb
  file copy -force $build/route/tfoe_route.spef $build/eco/tfoe_eco.spef
  set handle [open $reports/eco.rpt w]
  puts $handle [join $summary \n]
  close $handle
  puts [join $summary \n]
  exit 0
}

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Each cell's master and place before the round.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -start_incremental

# A buffer at the centre of the registers that it takes
proc split_buffer {name iterms suffix} {
  global block
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set dbu [$block getDefUnits]
  set location [list [expr {$x / [llength $iterms] / double($dbu)}] [expr {$y / [llength $iterms] / double($dbu)}]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -net [get_nets $name] -load_pins $pins \
    -location $location -buffer_name ${name}_$suffix -net_name ${name}_${suffix}_net
  # With one load pin the tool may name the buffer itself, so the
  # buffer is found as the driver of the registers' new net.
  set net [[lindex $iterms 0] getNet]
  $net setSigType CLOCK
  return [[$net getFirstOutput] getInst]
}

proc distance {inst_a inst_b} {
  set a [$inst_a getBBox]
  set b [$inst_b getBBox]
  return [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2 +
                abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
}

# The points where a port buffer can be hung: the driver and every
# sink pin of each net of the ungated tree, with their arrivals on the
# routed wires before any buffer is added.
set mean_before [core_mean]
set tree_points {}
foreach driver $tree_drivers {
  set net [[$driver findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$inst getBBox]
    lappend tree_points [list [$net getName] [$inst getName] [get_property $pin arrival_max_rise] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

dict for {name iterms} $splits {
  split_buffer $name $iterms split
}

# Each port buffer is put in series first, which gives its delay to
# its registers (its new net has no wire yet). It is then hung on the
# tree net, at the point whose arrival plus that delay centres them on
# the mean, with 0.1 ps added for every um from that point to the
# buffer. The registers that the buffer takes are no such point.
set dbu [$block getDefUnits]
dict for {name iterms} $port_splits {
  set moving [dict create]
  foreach iterm $iterms { dict set moving [[$iterm getInst] getName] 1 }
  set series_point [[[$block findNet $name] getFirstOutput] getInst]
  set buffer [split_buffer $name $iterms port_split]
  set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  set hangs {}
  foreach iterm $iterms {
    lappend hangs [expr {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise] - $input_arrival}]
  }
  set hang [expr {([tcl::mathfunc::min {*}$hangs] + [tcl::mathfunc::max {*}$hangs]) / 2.0}]
  set box [$buffer getBBox]
  set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffer_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_score 1e9
  foreach point $tree_points {
    lassign $point net_name inst_name arrival x y
    if {[dict exists $moving $inst_name]} continue
    set centre [expr {$arrival + $hang - $mean_before}]
    set reach [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    set score [expr {abs($centre) + 0.1 * $reach}]
    if {$score < $best_score} {
      set best $point
      set best_score $score
      set best_centre $centre
      set best_reach $reach
    }
    if {$inst_name eq [$series_point getName] && $net_name eq $name} { set series_centre $centre }
  }
  lassign $best net_name inst_name
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $net_name]
  lappend summary [format "Port registers split from %s: %d on %s, hung on %s at %s (centre %+.1f ps, in series %+.1f ps, buffer %.1f ps, %.1f um from the point)" \
    $name [llength $iterms] [$buffer getName] $net_name $inst_name $best_centre $series_centre $hang $best_reach]
}
if {[dict size $splits] + [dict size $port_splits] > 0} {
  lappend summary "Clock branches split for sink slew: [dict size $splits] in series, [llength [concat {*}[dict values $splits]]] registers; [dict size $port_splits] of port registers, [llength [concat {*}[dict values $port_splits]]] registers"
}

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location status
  if {$status ne "PLACED"} continue
  if {[[$inst getMaster] getName] ne $master} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on every new, resized or moved cell, and those named by the
# stage after a DRT-1231 stop.
set changed_insts 0
set changed {}
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
  }
  incr changed_insts
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] $net
  }
}

# A new or moved cell can take the access points of a neighbor's pins,
# and the router then stops with DRT-1231 on a net that the round did
# not touch. After such a stop, the nets of every cell within half a
# micron of a changed cell, in its row or the rows above and below, are
# routed afresh too. The first attempt leaves them, since every net
# routed again adds to the router's work and to its rip-ups.
set extra_file $reports/reroute_pins
set reach [expr {[$block getDefUnits] / 2}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbors 0
if {![file exists $extra_file]} { set changed {} }
foreach inst $changed {
  set box [$inst getBBox]
  foreach row_y [list [expr {[$box yMin] - $row_pitch}] [$box yMin] [expr {[$box yMin] + $row_pitch}]] {
    if {![dict exists $by_row $row_y]} continue
    foreach entry [dict get $by_row $row_y] {
      lassign $entry x_min x_max other
      if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $reroute [$net getName]]} continue
        dict set reroute [$net getName] $net
        incr neighbors
      }
    }
  }
}

set extra 0
if {[file exists $extra_file]} {
  set handle [open $extra_file]
  foreach pin_name [split [string trim [read $handle]] \n] {
    if {$pin_name eq ""} continue
    set raw_name $pin_name
    # The router prints the pin with escaped brackets.
    set pin_name [string map {\\ ""} $pin_name]
    set slash [string last / $pin_name]
    # The database may keep the escapes or not: both are tried.
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $raw_name 0 [expr {[string last / $raw_name] - 1}]]]
    }
    if {$inst eq "NULL"} {
      puts "ERROR: the cell of pin $pin_name in $extra_file is not in the design"
      exit 1
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    dict set reroute [$net getName] $net
    incr extra
  }
  close $handle
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
lappend summary "Cells new, resized or moved: $changed_insts"
lappend summary "Nets whose wires were destroyed: $destroyed ($neighbors of neighboring cells, $extra named after a DRT-1231 stop)"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
global_connect
source flow/scripts/check_supplies.tcl

detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -drc_report_iter_step 10 \
  -or_seed 42 \
  -verbose 1

set antenna_count [check_antennas -report_file $reports/antennas.rpt]
write_db $build/eco/tfoe_eco.odb

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
lappend summary "Router violations: $violations"
lappend summary "Antenna violations: $antenna_count"

# --------------------------------------------------------------
# Extracted timing after the round
# --------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco/tfoe_eco.spef
read_spef -corner ss $build/eco/tfoe_eco.spef
read_spef -corner ff $build/eco/tfoe_eco.spef
source flow/scripts/read_constraints.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_spef -corner ss $build/eco/tfoe_eco.spef
read_spef -corner ff $build/eco/tfoe_eco.spef

# The stage's test of a miss reads the four figures after "After the
# round", so the port registers' line comes ahead of them.
set found [misses]
lassign [port_spread] worst worst_name
lappend summary [format "Extracted, port register furthest from the mean at SS: %+.1f ps (%s)" $worst $worst_name]
lappend summary [describe "After the round, extracted" $found]
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_after.rpt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt

set handle [open $reports/eco.rpt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

# A miss that the round leaves is for sign-off to judge and the
# pending list to carry; a routing fault stops the flow.
if {$violations > 0 || $antenna_count > 0} {
  puts "ERROR: $violations router violations and $antenna_count antenna violations are left"
  exit 1
}
