# ==============================================================
# tfoe_reduced.toml : sign-off configuration of the reduced outline
# ==============================================================

include  = ["signoff/tfoe_reduced.limits.toml", "signoff/tfoe_common.toml", "signoff/tfoe_modes.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/tfoe/synth/1_synth.v"
odb   = "build/tfoe_reduced/final/final.odb"
gds   = "build/tfoe_reduced/final/final.gds"

# --------------------------------------------------------------
# Pin comparison with the base outline
# --------------------------------------------------------------

# The reduced outline is placed and routed afresh from the base
# outline's scan netlist, so only ports, logic and pins are compared.
# The east pins move with the edge and are excepted here, which also
# takes them out of the order comparison, so their y and order are
# compared by make pin-compare on the two outlines' pin lists.
[frozen]
start  = "build/tfoe/final/final.odb"
keep   = ["ports", "logic", "pins", "pin_order"]
except = ["reg_*"]
reason = "the east edge moves in by 0.04W, and the register port pins move with it"

# --------------------------------------------------------------
# Generated views
# --------------------------------------------------------------

[[rebuilt]]
committed = "views/tfoe_reduced.lef"
built     = "build/tfoe_reduced/views/tfoe_reduced.lef"

[[rebuilt]]
committed = "views/tfoe_reduced.pins"
built     = "build/tfoe_reduced/views/tfoe_reduced.pins"
