# ------------------------------------------------------------------------------
# gcr_packer.common.toml: sign-off settings shared by every level and grade
# ------------------------------------------------------------------------------
related_clocks = [["clk", "reg_clk"]]

# ------------------------------------------------------------------------------
# Macros with the project's own simulation models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, so scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and enters its own two-flop reset synchronizer"

# The shift mode now times scan_en, so the search reaches the flops' data
# inputs, where the bypassed synchronizers let the reset pins in.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "with scan_mode at 1 each reset synchronizer is bypassed and the pins reset their domains directly; the tester holds both pins high in shift and capture unless it means to reset (gcr_packer interface, section 2.2)"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to clk flops"

[[allow]]
what   = "constant_output"
names  = ["dst_tkeep", "axil_rresp"]
reason = "a destination page is always 256 full beats, and every register read is answered OKAY"

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"
