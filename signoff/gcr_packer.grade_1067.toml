# ------------------------------------------------------------------------------
# gcr_packer.grade_1067.toml: modes of the 1.067 GHz grade (releases 1.0 to 1.4)
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gcr_packer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcr_packer_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in the functional mode
# ------------------------------------------------------------------------------
# The limits budget the scan ports only in shift. In func scan_in is not
# selected and scan_out shows the last flop of each chain, so both keep a
# half-period budget against clk, as the functional SDC writes it.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.468]
output_ns = [0.0, 0.468]
