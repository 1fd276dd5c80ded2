# ==============================================================
# tfoe_modes.toml : modes of the levels at 1105.92 MHz
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
