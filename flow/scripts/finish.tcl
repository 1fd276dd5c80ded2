# ==============================================================
# finish.tcl : fill, final database and hand-off views
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# A session with VIEW_CORNER set writes that corner's views from the
# final database. Without it, the session builds the final database.
if {![info exists ::env(VIEW_CORNER)]} {
  file mkdir $build/final
  read_db $build/eco/tfoe_eco.odb
  set block [ord::get_db_block]

  # ------------------------------------------------------------
  # Fill
  # ------------------------------------------------------------

  # Plain fillers only. Decap cells placed after routing can break
  # spacing to the wires.
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
  source flow/scripts/check_supplies.tcl

  # Every row must be full. A row's length less what cells and hard
  # blockages (macro halos among them) cover is its empty span.
  proc covered_length {intervals} {
    set total 0
    set reach -1
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      if {$high <= $reach} continue
      set total [expr {$total + $high - max($low, $reach)}]
      set reach $high
    }
    return $total
  }

  set blockage_boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockage_boxes [$blockage getBBox] }
  }

  set row_spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set empty_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    if {[dict exists $row_spans [$box yMin]]} { set spans [dict get $row_spans [$box yMin]] }
    foreach blocked $blockage_boxes {
      if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
      lappend spans [list [$blocked xMin] [$blocked xMax]]
    }
    set clipped {}
    foreach span $spans {
      lassign $span low high
      set low  [expr {max($low, [$box xMin])}]
      set high [expr {min($high, [$box xMax])}]
      if {$high > $low} { lappend clipped [list $low $high] }
    }
    if {[covered_length $clipped] < [$box dx]} { incr empty_rows }
  }
  if {$empty_rows > 0} {
    puts "ERROR: $empty_rows rows have empty sites after fill"
    exit 1
  }
  puts "Every row is filled"

  # ------------------------------------------------------------
  # Final database and netlist
  # ------------------------------------------------------------

  write_db $build/final/final.odb

  # Fill and taps have no function and stay out of the netlist.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $build/final/final.v

  # The notch obstructions are taken out of the DEF for streaming only.
  # The final database keeps them.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $build/final/final.def
  exit 0
}

# --------------------------------------------------------------
# Views of one corner
# --------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set suffix [string toupper $corner]
set views  $build/views
file mkdir $views

read_db $build/final/final.odb

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x34.lib

# The model is written without the port driving cell, which
# write_timing_model would otherwise add into every arc (about 25 ps).
set handle [open constraints/func.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set model_sdc $views/tfoe_model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/tfoe_$corner.spef
read_spef $views/tfoe_$corner.spef

# The model carries the tree's latency from the port, and no source
# latency on top of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tfoe_$corner -cell_name tfoe $views/tfoe_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/tfoe.lef
}
