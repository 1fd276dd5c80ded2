# ==============================================================
# views.tcl : timing model and abstract of one corner
# ==============================================================

set build build/tfoe
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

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
