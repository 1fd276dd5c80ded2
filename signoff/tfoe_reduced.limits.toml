# ==============================================================
# tfoe_reduced.limits.toml : limits of the reduced outline
# ==============================================================

include = "signoff/tfoe.limits.toml"

# The east edge moves in by 4% of the base width: 0.96 W x W with
# W = 207.36 um, as a bounding box.
[[goal]]
figure = "die_area_um2"
max    = 41280
