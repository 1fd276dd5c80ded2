# ==============================================================
# model_compare.tcl : port slack of the flat block or its model
# ==============================================================

set side      $::env(COMPARE_SIDE)
set build     $::env(COMPARE_BUILD)
set name      $::env(COMPARE_NAME)
set work      $::env(COMPARE_WORK)
set port_file $::env(COMPARE_PORTS)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# Both sides are timed on the functional SDC with the port budgets
# counted from the clock at the block's clock port, which is what the
# model offers, and without the driving cell, which the model leaves
# out. The model side drops the derates, which would otherwise apply
# to the model's own arcs.
set constraints ""
set sdc_files constraints/func.sdc
if {[info exists ::env(SDC_PREFIX)]} { set sdc_files [concat $::env(SDC_PREFIX) $sdc_files] }
foreach file $sdc_files {
  set handle [open $file]
  append constraints [read $handle]
  close $handle
}
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[list -clock \1]} constraints
if {$side eq "model"} {
  regsub -all -line {^set_timing_derate .*$} $constraints "" constraints
  regsub -all -line {^set sram_cells .*$} $constraints "" constraints
}
set compare_sdc $work/$side.sdc
set handle [open $compare_sdc w]
puts -nonewline $handle $constraints
close $handle

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

set ::clock_tree_built 1
switch $side {
  flat {
    read_db $build/final/final.odb
    source flow/scripts/libraries.tcl
    read_spef $build/views/${name}_rcmax.spef
    read_sdc $compare_sdc
    read_spef $build/views/${name}_rcmax.spef
  }
  model {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $build/views/$name.lef
    read_liberty $build/views/${name}_ss.lib
    read_verilog $work/model_top.v
    link_design model_top
    read_sdc $compare_sdc
  }
  default { fail "unknown side $side" }
}

# --------------------------------------------------------------
# Port slack
# --------------------------------------------------------------

set handle [open $port_file]
set ports [split [string trim [read $handle]] \n]
close $handle

proc port_slack {port direction} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} { return none }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# The flat side is timed with the block's derates and again without
# them, since write_timing_model leaves them out of the model.
set derated [dict create]
if {$side eq "flat"} {
  foreach line $ports {
    lassign $line port direction
    dict set derated $port [port_slack $port $direction]
  }
  unset_timing_derate
}

set results [open $work/$side.txt w]
foreach line $ports {
  lassign $line port direction
  set slack [port_slack $port $direction]
  if {$side eq "flat"} { lappend slack [dict get $derated $port] }
  puts $results "$port $slack"
}
close $results
puts "Port slack of the $side side in $work/$side.txt"
