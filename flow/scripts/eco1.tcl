# ==============================================================
# eco1.tcl : functional ECO 1 on the reduced routed database
# ==============================================================

set build $::env(BUILD)
set start $::env(ECO_START)
set reports $build/eco
file mkdir $reports

read_db $start
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source flow/scripts/corners.tcl
source $platform_dir/setRC.tcl

# --------------------------------------------------------------
# Fill out of the patch window
# --------------------------------------------------------------

# Fill is taken out only in a window around the registers that the
# patch replaces, so the new cells land next to the old one and fill
# elsewhere stays as it was.
set window_x [expr {8 * $dbu}]
set window_y [expr {3 * 270 * $dbu / 1000}]
set patch_handle [open $reports/patch.tcl]
set patch [read $patch_handle]
close $patch_handle
set windows {}
foreach {match name} [regexp -all -inline {set old \[\$block findInst \{([^\}]*)\}\]} $patch] {
  set box [[$block findInst $name] getBBox]
  lappend windows [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] \
                        [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x_low y_low x_high y_high
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    odb::dbInst_destroy $inst
    incr fill_removed
    break
  }
}
puts "Fill cells removed in the patch window: $fill_removed"

# --------------------------------------------------------------
# Edit
# --------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $reports/patch.tcl

# A replaced register keeps its name, so a new cell is one with a new
# name or a new master.
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_insts $inst
  }
}

# --------------------------------------------------------------
# Legalization of the new cells
# --------------------------------------------------------------

# Every start cell is locked, so only the new ones move. A site of
# padding on each side keeps them from abutting a start cell, so that
# no start cell's pin access changes.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set new_cells [get_cells [lmap inst $new_insts { $inst getName }]]
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lsearch -exact $new_insts $inst] >= 0} continue
  if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}
puts "Start cells moved in legalization: $moved"

# --------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------

# Only the nets of the new cells are routed afresh. Release 1.0's ECO
# round stopped on untouched nets far from its new cells (run eco1-1),
# so routing the neighbours' nets afresh as well buys nothing and adds
# to what the router rips up.
set reroute [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Nets routed afresh: [dict size $reroute], $destroyed with wires destroyed"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
global_connect
source flow/scripts/check_supplies.tcl

# Every other routed net is held while the router works, so that it
# routes the patch's nets around them and rips up none of them (run
# refine-2's round, without this, left 53 more nets rerouted). A net
# with a wire over or within a margin of a new cell is left to the
# router, since the new cells' pins and blockages may overlap it: with
# those nets held as well, the round of run refine-3 reported no
# violation, but sign-off's LVS found two shorts through the new flop.
set hold_margin [expr {$dbu * 3 / 10}]
set free_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend free_boxes [list [expr {[$box xMin] - $hold_margin}] [expr {[$box yMin] - $hold_margin}] \
                           [expr {[$box xMax] + $hold_margin}] [expr {[$box yMax] + $hold_margin}]]
}
# The router does not check every rule against a held net's shapes:
# with only the new cells' nets left to it, sign-off found two M3 corner
# spacing violations between the patch's new wires and held wires (run
# refine-3). Every net with a wire within the margin of the patch's
# route guides, inside which its new wires lie, is left to the router
# too, so that it checks and repairs the spacing to them.
source flow/scripts/hold_wires.tcl
set free_boxes [concat $free_boxes [guide_boxes $block [dict keys $reroute] $hold_margin]]
set held [hold_wires $block [dict keys $reroute] $free_boxes]
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -drc_report_iter_step 10 \
  -or_seed 42 \
  -verbose 1
set stray_wires [release_wires $held]

set antenna_count [check_antennas -report_file $reports/antennas.rpt]

# The window is filled again under names of its own, so that no name
# of the start's fill is taken twice.
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
source flow/scripts/check_supplies.tcl
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
write_db $build/eco/tfoe_eco.odb

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco/tfoe_eco.spef
set ::clock_tree_built 1
read_spef -corner ss $build/eco/tfoe_eco.spef
read_spef -corner ff $build/eco/tfoe_eco.spef
source flow/scripts/read_constraints.tcl
read_spef -corner ss $build/eco/tfoe_eco.spef
read_spef -corner ff $build/eco/tfoe_eco.spef

lassign [corner_slack ss max] setup_worst setup_total
lassign [corner_slack ss min] hold_ss_worst hold_ss_total
lassign [corner_slack ff min] hold_ff_worst hold_ff_total
foreach inst $new_insts {
  if {[[$inst getMaster] findMTerm RESETN] eq "NULL"} continue
  # Recovery at the clear covers its release only. The falling pin is
  # bounded through the flop's clear arc, up to the core synchronizer.
  set clear_pin [get_pins "[$inst getName]/RESETN"]
  report_checks -path_delay max -scenes ss -to $clear_pin -format full_clock_expanded -digits 1 > $reports/clear_paths.rpt
  report_checks -path_delay max -scenes ss -from [get_ports reg_rst_n] -through $clear_pin -digits 1 >> $reports/clear_paths.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/hold_paths.rpt

set summary [list \
  "Fill cells removed in the patch window: $fill_removed" \
  "Cells added: [llength $new_insts]" \
  "Start cells moved in legalization: $moved" \
  "Nets routed afresh: [dict size $reroute]" \
  "Nets held: [expr {[llength $held] / 2}], of which given a wire by the router: $stray_wires" \
  "Router violations: $violations" \
  "Antenna violations: $antenna_count" \
  [format "Setup at SS worst %.1f ps, hold worst %.1f ps at SS and %.1f ps at FF" \
     $setup_worst $hold_ss_worst $hold_ff_worst]]
set handle [open $reports/eco.rpt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

if {$violations > 0 || $antenna_count > 0 || $moved > 0 || $stray_wires > 0} {
  puts "ERROR: $violations router violations, $antenna_count antenna violations, $moved start cells moved,\
 $stray_wires held nets given a wire by the router"
  exit 1
}
