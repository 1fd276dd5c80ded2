# ==============================================================
# density_map.tcl : placement density in bins and north band
# ==============================================================

set database_file build/tfoe/place/tfoe_place.odb
if {[info exists ::env(CHECK_DB)]} { set database_file $::env(CHECK_DB) }
set bin_size 10.0
if {[info exists ::env(BIN_SIZE)]} { set bin_size $::env(BIN_SIZE) }

proc give_up {message} {
  puts "ERROR: $message"
  puts "DENSITY MAP FAIL"
  exit 1
}

if {![file readable $database_file]} { give_up "cannot read $database_file" }
read_db $database_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# --------------------------------------------------------------
# Bins
# --------------------------------------------------------------

set bin [expr {round($bin_size * $dbu)}]
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set bin_rows [expr {int(ceil(double([$die yMax]) / $bin))}]

# Area of a box that falls in each bin, added to an array.
proc spread {array_name box_x0 box_y0 box_x1 box_y1} {
  upvar $array_name area
  global bin
  for {set column [expr {$box_x0 / $bin}]} {$column * $bin < $box_x1} {incr column} {
    set x0 [expr {max($box_x0, $column * $bin)}]
    set x1 [expr {min($box_x1, ($column + 1) * $bin)}]
    for {set row [expr {$box_y0 / $bin}]} {$row * $bin < $box_y1} {incr row} {
      set y0 [expr {max($box_y0, $row * $bin)}]
      set y1 [expr {min($box_y1, ($row + 1) * $bin)}]
      if {$x1 > $x0 && $y1 > $y0} {
        set key $column,$row
        if {![info exists area($key)]} { set area($key) 0.0 }
        set area($key) [expr {$area($key) + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
}

# Site area: each row less the spans that macros and hard placement
# blockages cover, merged so that a halo under a macro counts once.
set covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend covers [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend covers [$blockage getBBox] }
}
array set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach cover $covers {
    if {[$cover yMax] <= [$box yMin] || [$cover yMin] >= [$box yMax]} continue
    lappend spans [list [$cover xMin] [$cover xMax]]
  }
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} { spread sites $reach [$box yMin] [expr {min($low, [$box xMax])}] [$box yMax] }
    set reach [expr {max($reach, $high)}]
    if {$reach >= [$box xMax]} break
  }
  if {$reach < [$box xMax]} { spread sites $reach [$box yMin] [$box xMax] [$box yMax] }
}

# Standard-cell area, taps included and fill left out
array set cells {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} { give_up "[$inst getName] is not placed" }
  set box [$inst getBBox]
  spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr cell_count
}
if {$cell_count == 0} { give_up "no placed standard cell in $database_file" }

# --------------------------------------------------------------
# Densities
# --------------------------------------------------------------

# A bin counts when at least a quarter of it is free sites, so that
# slivers beside macros do not dominate the maximum.
set counted 0
set worst 0.0
set worst_bin ""
array set histogram {50 0 60 0 70 0 80 0 90 0}
array set density {}
for {set row 0} {$row < $bin_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set free 0.0
    if {[info exists sites($key)]} { set free $sites($key) }
    if {$free < 0.25 * $bin * $bin} continue
    set used 0.0
    if {[info exists cells($key)]} { set used $cells($key) }
    set density($key) [expr {100.0 * $used / $free}]
    incr counted
    foreach step {50 60 70 80 90} {
      if {$density($key) > $step} { incr histogram($step) }
    }
    if {$density($key) > $worst} {
      set worst $density($key)
      set worst_bin [format "(%.0f, %.0f) um" [expr {$column * $bin_size}] [expr {$row * $bin_size}]]
    }
  }
}

# North band: east of the notch and above the highest macro, up to
# 0.96W, where the rows end in both outlines. The band's rows start at
# the notch's east edge.
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}] }
}
if {$macro_top == 0} { give_up "no macro in $database_file" }
set band_sites 0.0
set band_cells 0.0
set band_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $macro_top} continue
  set band_sites [expr {$band_sites + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $macro_top} continue
  set band_cells [expr {$band_cells + double([$box getDX]) * [$box getDY]}]
  incr band_count
}
if {$band_sites == 0} { give_up "no row above the macros" }

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

puts [format "Database         %s" $database_file]
puts [format "Bin              %.1f um, %d bins with free sites" $bin_size $counted]
puts [format "Worst bin        %.1f %% at %s" $worst $worst_bin]
foreach step {50 60 70 80 90} {
  puts [format "Bins over %2d %%   %d" $step $histogram($step)]
}
puts [format "North band       from y = %.2f um, %d cells, %.1f %% of its sites" \
  [expr {double($macro_top) / $dbu}] $band_count [expr {100.0 * $band_cells / $band_sites}]]

# Map with north at the top, one digit a bin (density in tens of
# percent, 9 for 90% and more), '.' for a bin without free sites.
puts "Map (tens of percent, north up):"
for {set row [expr {$bin_rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists density($column,$row)]} {
      append line [expr {min(9, int($density($column,$row) / 10))}]
    } else {
      append line .
    }
  }
  puts "  $line"
}
puts "DENSITY MAP DONE"
