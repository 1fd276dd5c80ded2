# ==============================================================
# constraint_faults.tcl : lines of a constraint log that stop the flow
# ==============================================================

# A name that matches nothing is only a warning to the timer, and an
# unconstrained endpoint, a loop or a missing clock only a line of
# check_setup, which reads "There are N ..." or, for a single item,
# "There is 1 ...". Every such line is returned.
proc constraint_faults {log} {
  return [regexp -all -line -inline {^.*(?:not found|There (?:are|is) \d+).*$} $log]
}
