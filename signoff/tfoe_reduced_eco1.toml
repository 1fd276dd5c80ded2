# ==============================================================
# tfoe_reduced_eco1.toml : sign-off configuration of ECO 1
# ==============================================================

include  = ["signoff/tfoe_reduced_eco1.limits.toml", "signoff/tfoe_common.toml", "signoff/tfoe_modes.toml"]
design   = "build/tfoe_reduced_eco1/source/design.json"
patience = 4

[files]
synth = "build/tfoe_reduced_eco1/synth/1_synth.v"
odb   = "build/tfoe_reduced_eco1/final/final.odb"
gds   = "build/tfoe_reduced_eco1/final/final.gds"

# --------------------------------------------------------------
# Comparison with the reduced outline's final database
# --------------------------------------------------------------

# The patch replaces the request hold register, under its own name, by
# a flop with an asynchronous clear and no scan pins. Its scan mux (an
# AO22 and an inverter on scan_en) and the tie of its set pin are new
# gates that change no register's function, so the check counts them
# as added cells and not as changes, and it leaves fill out.
[frozen]
start  = "build/tfoe_reduced/final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_reg_port/held_request$_SDFF_PP0_"]
reason = "ECO 1 replaces u_reg_port.held_request by a flop with an asynchronous clear from reg_rst_sync_n, so that no request sampled after reg_rst_n falls is executed"

# --------------------------------------------------------------
# ECO targets
# --------------------------------------------------------------

# Set from the patch: the replaced register keeps its name, so it counts
# as one cell resized and moved (legalized beside its old place), and its
# scan mux (an AO22 and an inverter) and tie as three cells added. No
# other start cell moves, and none is removed. Run eco1-1, whose new flop
# had the patched netlist's name, counted the same four cells as four
# added and one removed.
[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 1

# Set before run eco1-1 from the 24 nets that its stage routed afresh
# (the 9 nets of the patch and the 15 of the cells beside the new
# ones), with room for the nets that the detailed router rips up near
# them. The stage routes the patch's nets afresh and holds every other
# routed net while the router works, but for the nets with a wire
# within 0.3 um of a new cell or of the patch's route guides, which it
# leaves to the router (flow/scripts/hold_wires.tcl).
[[goal]]
figure = "nets_rerouted"
max    = 60

# --------------------------------------------------------------
# Generated views
# --------------------------------------------------------------

[[rebuilt]]
committed = "views/tfoe_reduced_eco1.lef"
built     = "build/tfoe_reduced_eco1/views/tfoe_reduced_eco1.lef"

[[rebuilt]]
committed = "views/tfoe_reduced_eco1.pins"
built     = "build/tfoe_reduced_eco1/views/tfoe_reduced_eco1.pins"
