# ==============================================================
# tfoe_reduced_eco1.limits.toml : limits of the reduced outline's ECO 1
# ==============================================================

# A functional ECO on the reduced outline's routed database is held to
# the reduced outline's limits, die area included.
include = "signoff/tfoe_reduced.limits.toml"
