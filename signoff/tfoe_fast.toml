# ==============================================================
# tfoe_fast.toml : sign-off configuration of the speed grade
# ==============================================================

include  = ["signoff/tfoe_fast.limits.toml", "signoff/tfoe_common.toml"]
design   = "build/tfoe_fast/source/design.json"
patience = 4

[files]
synth = "build/tfoe_fast/synth/1_synth.v"
odb   = "build/tfoe_fast/final/final.odb"
gds   = "build/tfoe_fast/final/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

# The grade's file sets the core period, and every bound of one core
# period in the mode files follows it.
[[mode]]
name = "func"
sdc  = ["constraints/tfoe_fast.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfoe_fast.sdc", "constraints/shift.sdc"]

# --------------------------------------------------------------
# Comparison with the tapeout level's final database
# --------------------------------------------------------------

# The grade is a drop-in for the tapeout level: its own logic,
# placement and clock tree inside the same outline and pins.
[frozen]
start  = "build/tfoe_reduced_eco1/final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces tfoe_reduced_eco1 in the chip with only the clock changed, so its ports, pins, pin order and outline stay as they are"

# --------------------------------------------------------------
# Generated views
# --------------------------------------------------------------

[[rebuilt]]
committed = "views/tfoe_fast.lef"
built     = "build/tfoe_fast/views/tfoe_fast.lef"

[[rebuilt]]
committed = "views/tfoe_fast.pins"
built     = "build/tfoe_fast/views/tfoe_fast.pins"
