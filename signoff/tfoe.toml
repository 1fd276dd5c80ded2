# ==============================================================
# tfoe.toml : sign-off configuration of the base outline
# ==============================================================

include = "signoff/tfoe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tfoe/synth/1_synth.v"
odb   = "build/tfoe/final/final.odb"
gds   = "build/tfoe/final/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

# The specification gives the scan ports no functional budget; they are
# held to the report port's 450 ps on their chain's clock.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis by the scan stage"

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"
