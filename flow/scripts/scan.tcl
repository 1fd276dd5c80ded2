# ==============================================================
# scan.tcl : scan flop swap and chain stitching
# ==============================================================

# The speed grade names its own synthesis and scan folders.
set synth_db build/tfoe/synth/1_synth.odb
if {[info exists ::env(SCAN_SOURCE)]} { set synth_db $::env(SCAN_SOURCE) }
set scan_dir build/tfoe/scan
if {[info exists ::env(SCAN_DIR)]} { set scan_dir $::env(SCAN_DIR) }

read_db $synth_db
source flow/scripts/libraries.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# --------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------

# Walk each clock from its port through buffers and clock gates to
# the flop clock pins.
proc clock_flops {port} {
  set found {}
  set visited [dict create]
  set queue [list [port_net $port]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found [$inst getName] }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set core_flops [clock_flops core_clk]
set reg_flops  [clock_flops reg_clk]

# --------------------------------------------------------------
# Scan flop swap
# --------------------------------------------------------------

set scan_en_net [port_net scan_en]
set kept {}
set swapped [dict create]
set scan_input [dict create]

# A flop with an asynchronous clear has no scan twin. Those named in
# SCAN_MUX_FLOPS keep their place in the chain behind a 2:1 mux on
# scan_en, built from an AO22 and an inverter, since the library has no
# plain mux. Their clear is held off in shift by the RTL's test bypass.
set mux_patterns {}
if {[info exists ::env(SCAN_MUX_FLOPS)]} { set mux_patterns $::env(SCAN_MUX_FLOPS) }
set scan_en_low ""
set muxed {}
set muxed_names {}

foreach name [concat $core_flops $reg_flops] {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  set mux_match 0
  foreach pattern $mux_patterns {
    if {[string match $pattern $name]} { set mux_match 1 }
  }
  if {$mux_match && [string match DFFASRHQN* $master]} {
    if {$scan_en_low eq ""} {
      set scan_en_low [odb::dbNet_create $block scan_en_n]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
      [$inverter findITerm A] connect $scan_en_net
      [$inverter findITerm Y] connect $scan_en_low
    }
    set d_pin   [$inst findITerm D]
    set d_net   [$d_pin getNet]
    set mux_net [odb::dbNet_create $block ${name}_scan_d]
    set mux     [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${name}_scan_mux]
    [$mux findITerm A1] connect $scan_en_net
    [$mux findITerm B1] connect $scan_en_low
    [$mux findITerm B2] connect $d_net
    [$mux findITerm Y]  connect $mux_net
    $d_pin disconnect
    $d_pin connect $mux_net
    output_net $inst QN
    dict set swapped $name $inst
    dict set scan_input $name [$mux findITerm A2]
    lappend muxed "$name $master"
    lappend muxed_names $name
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend kept "$name $master"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} { fail "no scan twin for $master" }

  set d_net   [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net  [output_net $inst QN]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D]   connect $d_net
  [$scan_inst findITerm CLK] connect $clk_net
  [$scan_inst findITerm QN]  connect $qn_net
  [$scan_inst findITerm SE]  connect $scan_en_net
  dict set swapped $name $scan_inst
  dict set scan_input $name [$scan_inst findITerm SI]
}

foreach pattern $mux_patterns {
  set found 0
  foreach name $muxed_names {
    if {[string match $pattern $name]} { set found 1 }
  }
  if {!$found} { fail "no flop with an asynchronous clear matches $pattern" }
}

# --------------------------------------------------------------
# Chain order
# --------------------------------------------------------------

# Units in data-flow order
set unit_order {
  ingest snapshot_store conj_product correlator_array correlation_store
  occasion_combiner peak_search tracking_filter report_quantizer
  sequencer registers reg_port core_reset_sync port_reset_sync reg_reset_sync
}

proc unit_of {name} {
  set top [lindex [split $name /] 0]
  regsub {^u_} $top {} top
  if {[string first / $name] < 0} { return "" }
  return $top
}

proc ordered {names unit_order} {
  set by_unit [dict create]
  foreach name $names { dict lappend by_unit [unit_of $name] $name }
  set order {}
  foreach unit $unit_order {
    if {[dict exists $by_unit $unit]} {
      lappend order {*}[lsort -dictionary [dict get $by_unit $unit]]
      dict unset by_unit $unit
    }
  }
  foreach unit [lsort [dict keys $by_unit]] {
    puts "Scan: unit '$unit' is not in the unit order, stitched last"
    lappend order {*}[lsort -dictionary [dict get $by_unit $unit]]
  }
  return $order
}

set core_scan {}
foreach name $core_flops {
  if {[dict exists $swapped $name]} { lappend core_scan $name }
}
set reg_scan {}
foreach name $reg_flops {
  if {[dict exists $swapped $name]} { lappend reg_scan $name }
}
set core_scan [ordered $core_scan $unit_order]
set reg_scan  [ordered $reg_scan $unit_order]

# A chain may not end on the first stage of a synchronizer, because
# scan_out would then carry a possibly metastable level. The cut moves
# past the stage instead.
set first_stage {*/stage1*}

# Balanced core chains
set core_chains 15
set total [llength $core_scan]
set chains {}
set start 0
for {set i 0} {$i < $core_chains} {incr i} {
  set end [expr {($total * ($i + 1)) / $core_chains - 1}]
  if {$end < $start} { set end $start }
  while {$end < $total - 1 && [string match $first_stage [lindex $core_scan $end]]} {
    incr end
  }
  lappend chains [list core_clk [lrange $core_scan $start $end]]
  set start [expr {$end + 1}]
}
lappend chains [list reg_clk $reg_scan]

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------

set tie_nets {}
set index 0
foreach chain $chains {
  lassign $chain clock flops
  if {[llength $flops] == 0} { fail "chain $index is empty" }
  if {[string match $first_stage [lindex $flops end]]} {
    fail "chain $index ends on synchronizer stage [lindex $flops end]"
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach name $flops {
    set inst [dict get $swapped $name]
    [dict get $scan_input $name] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low through a port buffer. The buffer stays
  # as the port driver and takes the chain end instead of the tie.
  set out_net [port_net "scan_out\[$index\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$driver findITerm Y] connect $out_net
  }
  set driver_input [$driver findITerm A]
  if {$driver_input eq "NULL"} { fail "scan_out\[$index\] is driven by [[$driver getMaster] getName]" }
  if {[$driver_input getNet] ne "NULL"} { lappend tie_nets [$driver_input getNet] }
  $driver_input disconnect
  $driver_input connect $previous
  incr index
}

# Unused tie cells
foreach net [lsort -unique $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# --------------------------------------------------------------
# Outputs
# --------------------------------------------------------------

file mkdir $scan_dir

# Names are written as the netlist spells them, without the database's
# escapes in front of brackets.
set chain_file [open $scan_dir/tfoe_chains.txt w]
puts $chain_file "# Scan chains of tfoe, one block per chain, flops in shift order from scan_in."
puts $chain_file "# Every cell is SDFH with a QN output, so each stage inverts the shifted bit."
puts $chain_file "# chain INDEX CLOCK LENGTH"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  puts $chain_file "chain $index $clock [llength $flops]"
  foreach name $flops { puts $chain_file [string map {\\ {}} $name] }
  incr index
}
close $chain_file

# Scan report
set report [open $scan_dir/scan.rpt w]
puts $report "Scan flops       [dict size $swapped]"
puts $report "Core flops       [llength $core_scan]"
puts $report "Register flops   [llength $reg_scan]"
puts $report "Left unscanned   [llength $kept]"
foreach line $kept { puts $report "  $line" }
if {[llength $muxed] > 0} {
  puts $report "Behind a scan mux [llength $muxed]"
  foreach line $muxed { puts $report "  $line" }
}
set index 0
foreach chain $chains {
  lassign $chain clock flops
  puts $report [format "Chain %2d  %-8s %5d" $index $clock [llength $flops]]
  incr index
}
close $report
puts [exec cat $scan_dir/scan.rpt]

foreach line $kept {
  if {![string match *DFFASRHQN* $line]} { fail "flop without scan twin: $line" }
}

# Scan netlist and database
write_db $scan_dir/tfoe_scan.odb
write_verilog $scan_dir/tfoe_scan.v
