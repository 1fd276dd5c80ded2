# ==============================================================
# clock_report.tcl : insertion delay and port register clock spread
# ==============================================================

set database_file build/tfoe/cts/tfoe_cts.odb
if {[info exists ::env(CHECK_DB)]} { set database_file $::env(CHECK_DB) }

proc give_up {message} {
  puts "ERROR: $message"
  puts "CLOCK REPORT FAIL"
  exit 1
}

# --------------------------------------------------------------
# Database, SS corner and constraints
# --------------------------------------------------------------

if {![file readable $database_file]} { give_up "cannot read $database_file" }
read_db $database_file
source flow/scripts/libraries.tcl
source $platform_dir/setRC.tcl

# The SDC propagates the clocks only once the tree is built.
set clock_tree_built 1
if {[info exists ::env(SDC_PREFIX)]} {
  foreach file $::env(SDC_PREFIX) { read_sdc $file }
}
read_sdc constraints/func.sdc

# Extracted wires when a SPEF is given, else placement estimates
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file readable $::env(CHECK_SPEF)]} { give_up "cannot read $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# A clock pin's arrival includes the clock network even while the
# clock is ideal, which the timed paths then ignore. An ideal clock is
# therefore refused rather than measured.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { give_up "[get_name $clock] is still ideal after the SDC" }
}

# --------------------------------------------------------------
# Insertion delay
# --------------------------------------------------------------

# Arrivals are the late rising arrivals at the register clock pins,
# taken from the clock's rising edge at zero.
set arrivals [dict create]
set means [dict create]

puts "Clock report of $database_file, SS corner, propagated clocks"
puts ""
puts [format "  %-10s %9s %10s %10s %10s" Clock Registers "Min ps" "Mean ps" "Max ps"]
foreach clock_name {core_clk reg_clk} {
  set pins [all_registers -clock [get_clocks $clock_name] -clock_pins]
  if {[llength $pins] == 0} { give_up "no register is clocked by $clock_name" }

  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { give_up "no arrival at [get_full_name $pin]" }
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set arrivals $clock_name $instance $arrival
    lappend values $arrival
  }

  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict set means $clock_name $mean
  puts [format "  %-10s %9d %10.1f %10.1f %10.1f" $clock_name [llength $values] \
          [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------

# The registers of a port are the first registers behind its inputs
# and the last registers ahead of its outputs.
proc port_registers {inputs outputs} {
  set names {}
  if {[llength $inputs] > 0} {
    foreach inst [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
      lappend names [get_full_name $inst]
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $names]
}

# The scan side holds the first and last register of every core_clk
# chain, which take scan_in and drive scan_out.
set sides {
  west  {est_valid est_data[*] est_side[*]} {est_ready}
  north {rpt_ready}                         {rpt_valid rpt_data[*]}
  scan  {scan_in[*]}                        {scan_out[*]}
}

# 5% of the core period, given by the speed grade where it differs
set limit 45.2
if {[info exists ::env(PORT_SPREAD_LIMIT)]} { set limit $::env(PORT_SPREAD_LIMIT) }
set core_arrivals [dict get $arrivals core_clk]
set mean [dict get $means core_clk]
set failures 0

puts ""
puts [format "  Port registers on core_clk against the mean arrival of %.1f ps" $mean]
puts [format "  %-6s %9s %10s %10s %8s %7s  %s" Port Registers "Early ps" "Late ps" Spread Limit Result]
foreach {side inputs outputs} $sides {
  set offsets {}
  set worst ""
  set worst_offset 0.0
  foreach name [port_registers $inputs $outputs] {
    if {![dict exists $core_arrivals $name]} continue
    set offset [expr {[dict get $core_arrivals $name] - $mean}]
    lappend offsets $offset
    if {abs($offset) >= abs($worst_offset)} {
      set worst $name
      set worst_offset $offset
    }
  }
  set count [llength $offsets]
  if {$count == 0} { give_up "no core_clk register found at the $side port" }

  set early  [tcl::mathfunc::min {*}$offsets]
  set late   [tcl::mathfunc::max {*}$offsets]
  set spread [expr {max(abs($early), abs($late))}]
  set result PASS
  if {$spread > $limit} {
    set result FAIL
    incr failures
  }
  puts [format "  %-6s %9d %+10.1f %+10.1f %8.1f %7.1f  %s" $side $count $early $late $spread $limit $result]
  puts [format "         furthest: %s at %+.1f ps" $worst $worst_offset]
}

if {$failures > 0} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
