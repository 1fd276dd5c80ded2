# ==============================================================
# floorplan.tcl : notched die, macros, pins, taps and power grid
# ==============================================================

# Both outlines start from the base outline's scan netlist, and the
# speed grade from its own.
set scan_db build/tfoe/scan/tfoe_scan.odb
if {[info exists ::env(SCAN_DB)]} { set scan_db $::env(SCAN_DB) }
read_db $scan_db
source flow/scripts/libraries.tcl

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
set outline base
if {[info exists ::env(OUTLINE)]} { set outline $::env(OUTLINE) }

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Grids in um: placement sites, rows and the M4 track pitch of the
# SRAM pins. A macro whose origin is a multiple of 2.16 um in y has
# every M4 pin on a track.
set site_width 0.054
set row_height 0.270
set macro_step_y 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# --------------------------------------------------------------
# Die and rows
# --------------------------------------------------------------

set W [snap $::env(W) $row_height]
if {abs($W - $::env(W)) > 1e-6} { fail "W = $::env(W) is not a multiple of the row height" }

set notch_x [snap [expr {0.30 * $W}] $site_width]
set notch_y [snap [expr {0.65 * $W}] $row_height]
set strip_x [snap [expr {0.96 * $W}] $site_width]

# The core sits two rows inside the die, so that the outer rails and
# their vias stay inside it. The reduced outline gives the strip away:
# its east edge is 0.96W rounded down to the 1 nm manufacturing grid,
# and its core ends where the rows end in both outlines.
set margin [expr {2 * $row_height}]
set core_top [expr {$W - $margin}]
switch $outline {
  base    {
    set die_east  $W
    set core_east $core_top
  }
  reduced {
    set die_east  [expr {floor(0.96 * $W * 1000 + 1e-6) / 1000.0}]
    set core_east $strip_x
  }
  default { fail "unknown outline $outline" }
}
initialize_floorplan -die_area "0 0 $die_east $W" -core_area "$margin $margin $core_east $core_top" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------
# Notch and east strip
# --------------------------------------------------------------

# Rows in the notch's height start at its east edge, and every row
# ends at the strip, so that no tap or cell is ever put in either. The
# row just below the notch starts there too, because its upper rail
# would lie on the notch edge, cut off from every strap.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set x_start [lindex $origin 0]
  if {[lindex $origin 1] >= [to_dbu [expr {$notch_y - $row_height}]]} { set x_start [to_dbu $notch_x] }
  set sites [expr {([to_dbu $strip_x] - $x_start) / [to_dbu $site_width]}]
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x_start [lindex $origin 1] $orient HORIZONTAL $sites [to_dbu $site_width]
}

odb::dbBlockage_create $block 0 [to_dbu $notch_y] [to_dbu $notch_x] [to_dbu $W]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer 0 [to_dbu $notch_y] [to_dbu $notch_x] [to_dbu $W]
}

# The strip goes to the east neighbor in the reduced outline, so in
# the base outline it holds the east pins and their wires only.
if {$outline eq "base"} {
  odb::dbBlockage_create $block [to_dbu $strip_x] 0 [to_dbu $W] [to_dbu $W]
}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# Banks in index order
proc macro_banks {master pattern} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank]} {
      fail "no bank index in [$inst getName]"
    }
    lappend banks [list $bank [$inst getName]]
  }
  if {[llength $banks] != 8} { fail "expected 8 $master banks under $pattern, found [llength $banks]" }
  set names {}
  foreach bank [lsort -integer -index 0 $banks] { lappend names [lindex $bank 1] }
  return $names
}

# Each facing pair is a mirrored bank, a channel and an upright bank,
# so that both pin edges open on the channel. Pairs abut back to back.
proc place_pairs {names x y channel} {
  foreach {left right} $names {
    set inst  [[ord::get_db_block] findInst $left]
    set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
    place_macro -macro_name $left  -location [list $x $y] -orientation MY
    set x [snap_up [expr {$x + $width + $channel}] $::site_width]
    place_macro -macro_name $right -location [list $x $y] -orientation R0
    set x [snap_up [expr {$x + $width}] $::site_width]
  }
  return $x
}

# Snapshot block. Points 0 and 1 take the upper row, next to the
# conjugate product in the middle band, because the reference point 0
# is read for every product. Each point's two banks face each other.
set snapshot_banks [macro_banks fakeram_256x64 *snapshot_store*]
set snapshot_x     [snap [expr {0.08 * $W}] $site_width]
set snapshot_lower $macro_step_y
set snapshot_upper [snap_up [expr {$snapshot_lower + 42.0}] $macro_step_y]

place_pairs [lrange $snapshot_banks 0 3] $snapshot_x $snapshot_upper 14.0
place_pairs [lrange $snapshot_banks 4 7] $snapshot_x $snapshot_lower 14.0

# Correlation row, occasions west to east
set correlation_banks [macro_banks fakeram7_256x34 *correlation_store*]
set correlation_x     [snap [expr {0.30 * $W}] $site_width]
set correlation_y     [snap [expr {0.60 * $W}] $macro_step_y]

place_pairs $correlation_banks $correlation_x $correlation_y 10.0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# --------------------------------------------------------------
# Macro keep-outs
# --------------------------------------------------------------

# A hard halo keeps cells off the pin edges and the macro corners, so
# that every M4 pin has a free approach. The y halo of 1.62 um reaches
# from the lower snapshot row down to the core edge, so no short row
# is left under it.
set halo_x 1.08
set halo_y 1.62
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([to_dbu $margin], [$box xMin] - [to_dbu $halo_x])}] \
    [expr {max([to_dbu $margin], [$box yMin] - [to_dbu $halo_y])}] \
    [expr {min([to_dbu $core_top], [$box xMax] + [to_dbu $halo_x])}] \
    [expr {min([to_dbu $core_top], [$box yMax] + [to_dbu $halo_y])}] \
    $inst
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Ports are spread evenly over their span in the order given, on M4
# on the west and east edges and on M5 on the north and south edges.
proc place_ports {ports edge from to} {
  set W $::W
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0 $position]  -pin_size {0.240 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer M4 -location [list $::die_east $position] -pin_size {0.240 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer M5 -location [list $position 0]  -pin_size {0.024 0.240} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer M5 -location [list $position $W] -pin_size {0.024 0.240} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Ports by edge
set west_ports  [concat est_valid est_ready [bus est_side 8] [bus est_data 64]]
set north_ports [concat rpt_valid rpt_ready [bus rpt_data 32]]
set east_ports  [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] \
                        reg_ack [bus reg_rdata 32] reg_irq]
set south_ports [concat core_clk core_rst_n scan_en test_mode [bus scan_in 16] [bus scan_out 16]]

place_ports $west_ports  west  [expr {0.05 * $W}] [expr {0.60 * $W}]
place_ports $north_ports north [expr {0.35 * $W}] [expr {0.90 * $W}]
place_ports $east_ports  east  [expr {0.10 * $W}] [expr {0.80 * $W}]
place_ports $south_ports south [expr {0.60 * $W}] [expr {0.90 * $W}]

set placed_ports [concat $west_ports $north_ports $east_ports $south_ports]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_ports} { fail "port [$bterm getName] has no edge" }
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 runs at 10.8 um everywhere and is doubled from the west edge of
# the snapshot block to the east edge of the array, which covers both
# macro rows, since the SRAM supply pins are reached only from M5.
set m5_offset 0.300
set array_east [expr {0.886 * $W}]
set dense_start [expr {$m5_offset + 5.4 + 10.8 * ceil(($snapshot_x - $m5_offset - 5.4) / 10.8)}]
set dense_count [expr {int(($array_east - $dense_start) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset $m5_offset
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset $dense_start \
  -number_of_straps $dense_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 21.6 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart and the rule deck asks for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x34} \
  -orient {R0 MY} -halo "$halo_x $halo_y $halo_x $halo_y"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# Macro legality
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fail "[$inst getName] is [$inst getOrient]" }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [to_dbu $die_east] || [$box yMax] > [to_dbu $W]} {
    fail "[$inst getName] leaves the die"
  }
  if {[$box xMin] % [to_dbu $site_width] != 0 || [$box yMin] % [to_dbu $row_height] != 0} {
    fail "[$inst getName] is off the placement grid"
  }
  if {[$box xMax] > [to_dbu [expr {0.96 * $W}]]} { fail "[$inst getName] lies east of 0.96W" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supply connections
source flow/scripts/check_supplies.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------
# Report and database
# --------------------------------------------------------------

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch [$master getType] {
    BLOCK        { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default      { set cell_area [expr {$cell_area + $area}] }
  }
}

# Utilization is taken over the notched core of the plan, 0.895 W^2,
# or 0.855 W^2 in the reduced outline.
set core_share [dict get {base 0.895 reduced 0.855} $outline]
set core_area [expr {$core_share * $W * $W}]
set rule_side [expr {sqrt(($cell_area + $macro_area) / 0.5 / 0.895)}]

set report [open $build/floorplan/floorplan.rpt w]
puts $report [format "Outline               %8s" $outline]
puts $report [format "Die side W            %8.2f um" $W]
puts $report [format "Die                   %8.3f x %.3f um" $die_east $W]
puts $report [format "W by the 50%% rule     %8.2f um" $rule_side]
puts $report [format "Notch                 %8.2f x %.2f um" $notch_x [expr {$W - $notch_y}]]
puts $report [format "Notched core area     %8.1f um2" $core_area]
puts $report [format "Cell area             %8.1f um2" $cell_area]
puts $report [format "Tap area              %8.1f um2" $tap_area]
puts $report [format "Macro area            %8.1f um2" $macro_area]
puts $report [format "Utilization           %8.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $build/floorplan/floorplan.rpt]

write_db $build/floorplan/tfoe_floorplan.odb
