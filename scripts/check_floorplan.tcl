# ==============================================================
# check_floorplan.tcl : placed database held to the floorplan plan
# ==============================================================

set outline base
if {[info exists ::env(CHECK_OUTLINE)]} { set outline $::env(CHECK_OUTLINE) }
if {$outline ni {base reduced}} {
  puts "ERROR: outline '$outline' is neither base nor reduced"
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}

set database_file [dict get {base build/tfoe/place/tfoe_place.odb reduced build/tfoe_reduced/place/tfoe_place.odb} $outline]
if {[info exists ::env(CHECK_DB)]} { set database_file $::env(CHECK_DB) }
if {![file readable $database_file]} {
  puts "ERROR: cannot read $database_file"
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}

read_db $database_file

# The height is W in both outlines, since only the east edge moves.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set W     [expr {[$die dy] / double($dbu)}]
# Snapping to sites, rows and the SRAM pin tracks moves edges by up to
# 0.6 um from their fractions of W.
set tolerance 0.6

set failures 0
set checks 0
proc verdict {name faults} {
  incr ::checks
  if {[llength $faults] == 0} {
    puts [format "PASS  %s" $name]
    return
  }
  incr ::failures
  puts [format "FAIL  %s" $name]
  foreach fault [lrange $faults 0 9] { puts "        $fault" }
  if {[llength $faults] > 10} { puts "        and [expr {[llength $faults] - 10}] more" }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc inside {box x1 y1 x2 y2} {
  set slack $::tolerance
  return [expr {[um [$box xMin]] >= $x1 * $::W - $slack && [um [$box xMax]] <= $x2 * $::W + $slack &&
                [um [$box yMin]] >= $y1 * $::W - $slack && [um [$box yMax]] <= $y2 * $::W + $slack}]
}

proc width {box} {
  return [um [expr {[$box xMax] - [$box xMin]}]]
}

proc height {box} {
  return [um [expr {[$box yMax] - [$box yMin]}]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

puts "Floorplan check of $database_file, $outline outline, W = $W um"

# --------------------------------------------------------------
# Die
# --------------------------------------------------------------

# The reduced east edge is 0.96W rounded down to the 1 nm grid.
switch $outline {
  base    { set east_edge [$die yMax] }
  reduced { set east_edge [expr {int(floor(0.96 * $W * 1000 + 1e-6)) * $dbu / 1000}] }
}

set faults {}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend faults [format "die starts at (%.3f, %.3f), not at the origin" [um [$die xMin]] [um [$die yMin]]]
}
if {[$die xMax] != $east_edge} {
  lappend faults [format "die is %.3f um wide, not %.3f um as the %s outline" [um [$die dx]] [um $east_edge] $outline]
}
verdict "die of the $outline outline" $faults

# Cells from global placement are off the site grid. Where cells lie is
# judged only once every cell is on a site, after detailed placement.
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x % round(0.054 * $dbu) != 0 || $y % round(0.270 * $dbu) != 0} { set legal 0; break }
}
if {!$legal} { puts "      cells are not on sites yet, so their positions are not judged" }

proc judged {inst} {
  return [expr {[$inst isPlaced] && ($::legal || [[$inst getMaster] isBlock])}]
}

# --------------------------------------------------------------
# Utilization
# --------------------------------------------------------------

# The plan sizes W so that the scan netlist and the macros fill half of
# the notched core. From there cells may grow by 15%, and the base
# outline may reach 52%, which keeps the reduced outline at 56%.
proc instance_area {block} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $taps $macros]
}

set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db build/tfoe/scan/tfoe_scan.odb
lassign [instance_area [[$scan_db getChip] getBlock]] scan_cells scan_taps scan_macros
lassign [instance_area $block] placed_cells placed_taps placed_macros

# W is sized on the base core in both outlines. The reduced core is
# 0.855 W^2 and may reach 56%.
set core_share [dict get {base 0.895 reduced 0.855} $outline]
set utilization_limit [dict get {base 52.0 reduced 56.0} $outline]
set planned [expr {100.0 * ($scan_cells + $scan_macros) / (0.895 * $W * $W)}]
set placed  [expr {100.0 * ($placed_cells + $placed_taps + $placed_macros) / ($core_share * $W * $W)}]
set growth  [expr {100.0 * ($placed_cells / $scan_cells - 1.0)}]
puts [format "      planned %.1f%%, placed %.1f%% of %.3f W^2 with taps, cell growth %.1f%%" \
  $planned $placed $core_share $growth]

set faults {}
if {abs($planned - 50.0) > 1.5} { lappend faults [format "scan netlist fills %.1f%% of the notched core, not 50%%" $planned] }
if {$growth > 15.0} { lappend faults [format "cell area grew %.1f%% from the scan netlist" $growth] }
if {$placed > $utilization_limit} {
  lappend faults [format "placed utilization is %.1f%%, above %.0f%%" $placed $utilization_limit]
}
verdict "utilization at the planned value" $faults

# --------------------------------------------------------------
# Notch, strip and keep-outs
# --------------------------------------------------------------

set notch ""
set notch_found 0
set strip_found 0
set halos [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] ne "NULL"} {
    dict set halos [[$blockage getInstance] getName] $box
    continue
  }
  if {[$blockage isSoft]} continue
  if {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax] &&
      abs([width $box] - 0.30 * $W) <= $tolerance && abs([height $box] - 0.35 * $W) <= $tolerance} {
    set notch $box
    set notch_found 1
  }
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax] &&
      abs([width $box] - 0.04 * $W) <= $tolerance} {
    set strip_found 1
  }
}

set faults {}
if {!$notch_found} {
  lappend faults "no hard placement blockage of 0.30W by 0.35W at the northwest corner"
} else {
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] &&
        [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] ni $blocked} { lappend faults "no routing blockage on [$layer getName] over the notch" }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} { lappend faults "row [$row getName] enters the notch" }
  }
  foreach inst [$block getInsts] {
    if {[judged $inst] && [overlaps [$inst getBBox] $notch]} { lappend faults "[$inst getName] lies in the notch" }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire $notch]} {
          lappend faults "[$net getName] strap on [[$wire getTechLayer] getName] enters the notch"
          break
        }
      }
    }
  }
}
verdict "notch blockage" $faults

if {$outline eq "base"} {
  set faults {}
  if {!$strip_found} { lappend faults "no placement blockage over the east strip" }
  set strip_x [expr {0.96 * $W + $tolerance}]
  foreach inst [$block getInsts] {
    if {[judged $inst] && [um [[$inst getBBox] xMax]] > $strip_x} { lappend faults "[$inst getName] lies east of 0.96W" }
  }
  verdict "east strip kept free" $faults
}

# The reduced die ends at 0.96W, so nothing may pass it. Global
# placement leaves cells up to about 50 nm past the core edge, which
# detailed placement removes, so cells are judged as elsewhere.
if {$outline eq "reduced"} {
  set faults {}
  foreach row [$block getRows] {
    if {[[$row getBBox] xMax] > $east_edge} { lappend faults "row [$row getName] ends east of 0.96W" }
  }
  foreach inst [$block getInsts] {
    if {[judged $inst] && [[$inst getBBox] xMax] > $east_edge} { lappend faults "[$inst getName] lies east of 0.96W" }
  }
  foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box xMax] != $east_edge} {
        lappend faults [format "%s at x = %.3f um is not on the east edge at %.3f um" \
          [$bterm getName] [um [$box xMax]] [um $east_edge]]
      }
    }
  }
  verdict "nothing east of 0.96W, east pins on the new edge" $faults
}

set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $halos [$inst getName]]} {
    lappend faults "[$inst getName] has no keep-out"
    continue
  }
  set halo [dict get $halos [$inst getName]]
  set box [$inst getBBox]
  if {[$halo xMin] >= [$box xMin] || [$halo xMax] <= [$box xMax] || [$halo yMin] >= [$box yMin] || [$halo yMax] <= [$box yMax]} {
    lappend faults "keep-out of [$inst getName] does not surround it"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![judged $inst]} continue
  set box [$inst getBBox]
  dict for {name halo} $halos {
    if {[overlaps $box $halo]} { lappend faults "[$inst getName] sits in the keep-out of $name" }
  }
}
verdict "macro keep-outs" $faults

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

set sides {
  est_*      west  0.05 0.60
  rpt_*      north 0.35 0.90
  reg_*      east  0.10 0.80
  scan_*     south 0.60 0.90
  core_*     south 0.60 0.90
  test_mode  south 0.60 0.90
}

set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {pattern side from to} $sides {
    if {[string match $pattern $name]} { set rule [list $side $from $to]; break }
  }
  if {$rule eq ""} { lappend faults "$name has no side in the plan"; continue }
  lassign $rule side from to
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend faults "$name is not placed"; continue }
  set box [[lindex $pins 0] getBBox]
  set x [expr {[um [$box xMin]] + [width $box] / 2.0}]
  set y [expr {[um [$box yMin]] + [height $box] / 2.0}]
  switch $side {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
  }
  if {!$on_edge || $along < $from * $W || $along > $to * $W} {
    lappend faults [format "%s at (%.2f, %.2f) is off the %s span %.2fW to %.2fW" $name $x $y $side $from $to]
  }
}
verdict "pins on their sides and spans" $faults

# A pin box that reaches the notch, its edges included, fails. Supply
# pins count too. Without a notch blockage the planned notch is used.
if {$notch_found} {
  set notch_box [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]
} else {
  set notch_box [list 0 [expr {round(0.65 * $W * $dbu)}] [expr {round(0.30 * $W * $dbu)}] [$die yMax]]
}
lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1

set faults {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] < $notch_x0 || [$box xMin] > $notch_x1 || [$box yMax] < $notch_y0 || [$box yMin] > $notch_y1} continue
      if {[$box xMin] <= $notch_x1 && [$box xMax] >= $notch_x1} {
        set where "on the notch's east edge"
      } elseif {[$box yMin] <= $notch_y0 && [$box yMax] >= $notch_y0} {
        set where "on the notch's south edge"
      } else {
        set where "in the notch"
      }
      lappend faults [format "%s at (%.3f, %.3f) on %s is %s" [$bterm getName] \
        [um [$box xMin]] [um [$box yMin]] [[$box getTechLayer] getName] $where]
    }
  }
}
verdict "no pin on the notch edges" $faults

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

set regions {
  fakeram_256x64  {{0.08 0.00 0.58  0.44} 14.0}
  fakeram7_256x34 {{0.30 0.60 0.886 0.82} 10.0}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# The SRAM pins lie on the west edge of the master, so an upright bank
# opens to the west and a mirrored one to the east.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} { return [list east [$box xMax]] }
  return [list west [$box xMin]]
}

set faults {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is [$inst getOrient]"; continue }
  if {![dict exists $regions $master]} { lappend faults "$name is an unplanned $master"; continue }
  lassign [dict get $regions $master] region channel
  if {![inside $box {*}$region]} {
    lappend faults [format "%s at (%.2f, %.2f) is outside its region" $name [um [$box xMin]] [um [$box yMin]]]
  }
  if {[$box xMin] % round(0.054 * $dbu) != 0 || [$box yMin] % round(0.270 * $dbu) != 0} {
    lappend faults "$name is off the placement grid"
  }

  # The channel in front of the pins must be clear and end on the pin
  # edge of the facing bank.
  lassign [pin_edge $inst] side edge
  set facing ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    lassign [pin_edge $other] other_side other_edge
    set gap [expr {$side eq "west" ? [um [expr {$edge - [$other_box xMax]}]] : [um [expr {[$other_box xMin] - $edge}]]}]
    if {$gap < 0} continue
    if {$gap < $channel - 0.1} {
      lappend faults [format "%s has %s only %.2f um in front of its pins" $name [$other getName] $gap]
    } elseif {$gap <= $channel + 0.2 && $other_side ne $side} {
      set facing [$other getName]
    }
  }
  if {$facing eq ""} { lappend faults "$name faces no bank across a $channel um channel" }
}
verdict "macros upright or mirrored, facing channels, in their regions" $faults

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

# Each link is traced back from a scan input through any buffers that
# placement added, to the QN pin or the port that drives it.
proc chain_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc chain_load {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [chain_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set chains {}
set chain_file [open build/tfoe/scan/tfoe_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock $length {}]
    continue
  }
  lset chains end 3 [concat [lindex $chains end 3] [list [string map {[ \\[ ] \\]} $line]]]
}
close $chain_file

set faults {}
set core_lengths {}
set listed [dict create]
if {[llength $chains] != 16} { lappend faults "[llength $chains] chains, not 16" }
foreach chain $chains {
  lassign $chain index clock length flops
  if {$clock ne [expr {$index < 15 ? "core_clk" : "reg_clk"}]} { lappend faults "chain $index is on $clock" }
  if {$clock eq "core_clk"} { lappend core_lengths [llength $flops] }
  set previous "scan_in\[$index\]"
  foreach name $flops {
    dict set listed $name $index
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend faults "chain $index: $name is missing"; break }
    set driver [chain_driver [$inst findITerm SI]]
    if {$driver ne $previous} { lappend faults "chain $index: $name shifts from '$driver', not $previous" }
    set previous "$name/QN"
  }
  set last [$block findInst [lindex $flops end]]
  if {$last ne "NULL" && [chain_load [[$last findITerm QN] getNet]] ne "scan_out\[$index\]"} {
    lappend faults "chain $index does not end on scan_out\[$index\]"
  }
  if {[string match {*/stage1*} [lindex $flops end]]} { lappend faults "chain $index ends on a synchronizer first stage" }
}
if {[llength $core_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 4} { lappend faults "core chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops" }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $listed [$inst getName]]} {
    lappend faults "[$inst getName] is in no chain"
  }
  if {[regexp {^DFFH} $master]} { lappend faults "[$inst getName] is a $master without scan" }
}
verdict "16 chains with the planned membership" $faults

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

# The flow's router settings and every signal pin stay on M1 to M7.
set faults {}
set order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
foreach script [glob flow/scripts/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {line bottom top} [regexp -all -inline {set_routing_layers\s+-signal\s+(M\d)-(M\d)} $text] {
    if {[lsearch $order $top] > [lsearch $order M7]} { lappend faults "[file tail $script] routes signals up to $top" }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $order $layer] > [lsearch $order M7]} { lappend faults "[$bterm getName] has a pin on $layer" }
    }
  }
}
verdict "signal routing on M1 to M7" $faults

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures of $checks checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
