# ==============================================================
# utilization.tcl : utilization, cell growth and SLVT share
# ==============================================================

set database_file build/tfoe/final/final.odb
if {[info exists ::env(CHECK_DB)]} { set database_file $::env(CHECK_DB) }

set reference_file build/tfoe/scan/tfoe_scan.odb
if {[info exists ::env(CHECK_REFERENCE)]} { set reference_file $::env(CHECK_REFERENCE) }

set outline base
if {[info exists ::env(CHECK_OUTLINE)]} { set outline $::env(CHECK_OUTLINE) }

proc give_up {message} {
  puts "ERROR: $message"
  puts "UTILIZATION FAIL"
  exit 1
}

# --------------------------------------------------------------
# Limits
# --------------------------------------------------------------

switch $outline {
  base    { set utilization_limit 52.0 }
  reduced { set utilization_limit 56.0 }
  default { give_up "outline '$outline' is neither base nor reduced" }
}
set growth_limit 15.0
set slvt_limit   32.0

# --------------------------------------------------------------
# Databases
# --------------------------------------------------------------

# A database given with -db is used as it is.
if {[[ord::get_db] getChip] eq "NULL"} {
  if {![file readable $database_file]} { give_up "cannot read $database_file" }
  read_db $database_file
} else {
  set database_file "the -db database"
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {![file readable $reference_file]} { give_up "cannot read the reference $reference_file" }
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference_file
if {[$reference_db getChip] eq "NULL"} { give_up "$reference_file holds no design" }
set reference_block [[$reference_db getChip] getBlock]

# --------------------------------------------------------------
# Instance areas
# --------------------------------------------------------------

# Fill and decap are both LEF class CORE SPACER in this library. The
# name test also covers a decap read in as plain CORE.
proc instance_kind {master} {
  set type [$master getType]
  if {[$master isBlock]} { return macro }
  if {$type eq "CORE_WELLTAP"} { return tap }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} { return filler }
  return cell
}

proc instance_areas {block} {
  set dbu [$block getDefUnits]
  set totals [dict create cell 0.0 tap 0.0 macro 0.0 filler 0.0 cell_count 0 slvt_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [instance_kind $master]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict set totals $kind [expr {[dict get $totals $kind] + $area}]
    if {$kind eq "cell"} {
      dict incr totals cell_count
      if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr totals slvt_count }
    }
  }
  return $totals
}

set placed    [instance_areas $block]
set reference [instance_areas $reference_block]

# --------------------------------------------------------------
# Notched core
# --------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0.0} { give_up "$database_file has no core area" }

# W is the die height in both outlines. The width tells the outlines
# apart: W, or 0.96W rounded down to 1 nm in the reduced one.
set W [expr {double([$die dy]) / $dbu}]
switch $outline {
  base    { set die_width [$die dy] }
  reduced { set die_width [expr {int(floor(0.96 * $W * 1000 + 1e-6)) * $dbu / 1000}] }
}
if {[$die dx] != $die_width} {
  give_up [format "die is %.3f um wide, not %.3f um as the %s outline with W = %.2f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double($die_width) / $dbu}] $outline $W]
}

# The notch is the hard placement blockage on the northwest corner of
# the die. Only its part inside the core box is taken off.
set notches {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} { lappend notches $box }
}
if {[llength $notches] != 1} {
  give_up "found [llength $notches] placement blockages on the northwest corner, not one notch"
}
set notch [lindex $notches 0]
set notch_dx [expr {min([$notch xMax], [$core xMax]) - max([$notch xMin], [$core xMin])}]
set notch_dy [expr {min([$notch yMax], [$core yMax]) - max([$notch yMin], [$core yMin])}]
if {$notch_dx <= 0 || $notch_dy <= 0} { give_up "the notch lies outside the core box" }
set notch_area   [expr {double($notch_dx) * $notch_dy / ($dbu * $dbu)}]
set notched_core [expr {$core_area - $notch_area}]

# --------------------------------------------------------------
# Figures
# --------------------------------------------------------------

if {[dict get $reference cell] <= 0.0} { give_up "$reference_file holds no standard cells" }
if {[dict get $placed cell_count] == 0} { give_up "$database_file holds no standard cells" }

set used        [expr {[dict get $placed cell] + [dict get $placed tap] + [dict get $placed macro]}]
set utilization [expr {100.0 * $used / $notched_core}]
set growth      [expr {100.0 * ([dict get $placed cell] / [dict get $reference cell] - 1.0)}]
set slvt_share  [expr {100.0 * [dict get $placed slvt_count] / [dict get $placed cell_count]}]

puts "Utilization of $database_file, $outline outline"
puts [format "  Die                 %10.3f x %.3f um" [expr {double([$die dx]) / $dbu}] $W]
puts [format "  Core box            %10.1f um2" $core_area]
puts [format "  Notch in core       %10.1f um2" $notch_area]
puts [format "  Notched core        %10.1f um2" $notched_core]
puts [format "  Cells               %10.1f um2  %6d instances" [dict get $placed cell] [dict get $placed cell_count]]
puts [format "  Taps                %10.1f um2" [dict get $placed tap]]
puts [format "  Macros              %10.1f um2" [dict get $placed macro]]
puts [format "  Fill and decap      %10.1f um2  excluded" [dict get $placed filler]]
puts [format "  Scan netlist cells  %10.1f um2  %6d instances" [dict get $reference cell] [dict get $reference cell_count]]
puts ""

set failures 0
puts [format "  %-20s %8s %8s  %s" Figure Value Limit Result]
foreach {name value limit} [list \
    "utilization"    $utilization $utilization_limit \
    "cell growth"    $growth      $growth_limit \
    "SLVT share"     $slvt_share  $slvt_limit] {
  set result PASS
  if {$value > $limit} {
    set result FAIL
    incr failures
  }
  puts [format "  %-20s %7.2f%% %7.1f%%  %s" $name $value $limit $result]
}

if {$failures > 0} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
