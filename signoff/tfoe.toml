# ==============================================================
# tfoe.toml : sign-off configuration of the base outline
# ==============================================================

include  = ["signoff/tfoe.limits.toml", "signoff/tfoe_common.toml", "signoff/tfoe_modes.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/tfoe/synth/1_synth.v"
odb   = "build/tfoe/final/final.odb"
gds   = "build/tfoe/final/final.gds"

# --------------------------------------------------------------
# Generated views
# --------------------------------------------------------------

[[rebuilt]]
committed = "views/tfoe.lef"
built     = "build/tfoe/views/tfoe.lef"

[[rebuilt]]
committed = "views/tfoe.pins"
built     = "build/tfoe/views/tfoe.pins"
