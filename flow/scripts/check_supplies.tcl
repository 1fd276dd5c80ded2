# ==============================================================
# check_supplies.tcl : every supply pin on its net
# ==============================================================

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unconnected] > 0} {
  puts "ERROR: [llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
  exit 1
}
