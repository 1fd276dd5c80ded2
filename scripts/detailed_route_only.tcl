# ==============================================================
# detailed_route_only.tcl : the route stage's detailed route alone
# ==============================================================
# A measurement, not a flow stage (runs/memory.rst section 6): it
# reads a global-route database written by flow/scripts/route.tcl and
# runs the same detailed_route command, so that the router's memory
# and result at another thread count (openroad -threads N) can be
# compared with the stage's own.
#   ROUTE_GLOBAL_DB  the stage's tfoe_global_route.odb
#   ROUTE_OUT        folder for the routed database and reports

foreach name {ROUTE_GLOBAL_DB ROUTE_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set out $::env(ROUTE_OUT)
file mkdir $out

read_db $::env(ROUTE_GLOBAL_DB)

# The same command as in flow/scripts/route.tcl.
detailed_route \
  -output_drc $out/route_drc.rpt \
  -output_maze $out/maze.log \
  -drc_report_iter_step 10 \
  -or_seed 42 \
  -verbose 1

set antenna_count [check_antennas -report_file $out/antennas_detailed.rpt]
write_db $out/tfoe_route.odb
write_def $out/tfoe_route.def
puts "Antenna violations after detailed route: $antenna_count"
