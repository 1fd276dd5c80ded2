# ==============================================================
# tfoe_common.toml : ports and lists of every level
# ==============================================================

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

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["est_side[7]"]
reason = "reserved sideband bit, ignored by the specification"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage1_n", "u_core_rst_sync.stage2_n"]
modes  = ["func"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_rst_sync.stage1_n", "u_reg_rst_sync.stage2_n"]
modes  = ["func"]
reason = "register-port reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reg_reset_sync.sync_out"]
reason = "register-port reset taken into core_clk by u_port_reset_sync for the core half of the crossing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.held_request", "u_reg_port.complete", "u_registers.irq_level"]
reason = "request, completion and interrupt levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.acc_addr", "u_reg_port.acc_wdata", "u_reg_port.acc_write"]
reason = "held request fields, stable from the request to the acknowledge; used only on acc_valid, which follows u_reg_port.u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held in core_clk until the next access; loaded into reg_rdata when u_reg_port.u_complete_sync rises"
