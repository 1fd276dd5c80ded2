# ==============================================================
# corners.tcl : slow and fast Liberty views and corner slack
# ==============================================================

# Setup is judged at SS, hold at SS and FF. The SRAMs have a typical
# view only, which both corners read.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x34.lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Worst slack and total negative slack of one scene.
proc corner_slack {scene min_max} {
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  return [list $worst $total]
}

# Setup at SS and hold at both corners in functional mode, as lines
# under a title. The scan ports are left free again afterwards, so
# that repair still sees the shift paths.
proc timing_summary {title} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set lines [list $title]
  foreach {scene min_max label} {ss max "Setup at SS" ss min "Hold at SS" ff min "Hold at FF"} {
    lassign [corner_slack $scene $min_max] worst total
    lappend lines [format "  %-12s worst %8.1f ps   total %10.1f ps" $label $worst $total]
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  return [join $lines \n]
}
