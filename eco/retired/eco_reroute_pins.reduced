# eco_reroute_pins.reduced : pins whose nets the reduced outline's ECO
# round routes afresh from its first attempt
#
# Retired: the flow no longer reads this file. It served the netlist of
# releases 1.0 and 1.1, where flow/scripts/eco.sh read it as
# flow/eco_reroute_pins.reduced; it runs at commit 4eedf73 (release
# 1.1), by make signoff there. The netlist of the fits on A is laid out
# without it, and a DRT-1231 stop adds its pin by itself (eco.sh).
#
# Run reduced-1 (runs/reduced-1.rst) stopped on DRT-1231 (a pin without
# an access point) at these two pins, in this order, and routed clean at
# its third attempt, with both named. Naming them here makes the first
# attempt equal to that third one. A new stop still adds its pin and
# starts another attempt.
u_correlator_array/g_lane\[2\].u_lane/k3\[17\]$_SDFF_PP0_/SE
u_correlator_array/g_lane\[6\].u_lane/term_valid$_SDFF_PP0_/SI
