# ==============================================================
# tfoe_reduced_eco1.toml : sign-off configuration of ECO 1
# ==============================================================

include  = ["signoff/tfoe_reduced_eco1.limits.toml", "signoff/tfoe_common.toml"]
design   = "build/tfoe_reduced_eco1/source/design.json"
patience = 4

[files]
synth = "build/tfoe_reduced_eco1/synth/1_synth.v"
odb   = "build/tfoe_reduced_eco1/final/final.odb"
gds   = "build/tfoe_reduced_eco1/final/final.gds"

# --------------------------------------------------------------
# Comparison with the reduced outline's final database
# --------------------------------------------------------------

# The patch replaces the request hold register, whose new cell has an
# asynchronous clear and no scan pins. Its old scan flop is removed;
# the new flop, the AO22 and inverter that form its scan mux on
# scan_en, and the tie of its set pin are added. Fill is taken out in
# a window around the old flop to make room and put back afterwards.
[frozen]
start  = "build/tfoe_reduced/final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_reg_port/held_request$_SDFF_PP0_", "u_reg_port/held_request$_DFF_PN0_",
          "u_reg_port/held_request_scan_mux", "u_reg_port/held_request_scan_inv",
          "u_reg_port/held_request_tie", "FILLER_*", "ECO1_FILLER_*"]
reason = "ECO 1 replaces u_reg_port.held_request by a flop with an asynchronous clear, kept in its scan chain by a mux on scan_en, with its set pin tied; fill is removed around it and placed again"

# --------------------------------------------------------------
# ECO targets
# --------------------------------------------------------------

# Set from the patch before the first run: the flop, the AO22 and the
# inverter of its scan mux and the tie are added, the old scan flop is
# removed, and no start cell moves.
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The stage routes afresh the 9 nets of the patch and the 15 nets of
# the cells beside the new ones, 24 in all. The detailed router also
# rips up nets whose wires cross its windows around them.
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
