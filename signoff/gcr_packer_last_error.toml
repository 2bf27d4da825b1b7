# ------------------------------------------------------------------------------
# gcr_packer_last_error.toml: sign-off of the LAST_ERROR ECO
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer.limits.toml", "signoff/gcr_packer.common.toml", "signoff/gcr_packer.grade_1067.toml"]
design  = "eco/last_error.json"

[vars]
layout = "build/last_error/layout"

[files]
synth = "build/last_error/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------------------
# The ECO starts from the routed release 1.0 database. Only the new cells may
# be placed, and the clock tree keeps its cells, places and sinks.
[frozen]
start  = "build/layout/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.0 is with the chip top, so the ECO keeps its placement and clock tree; the excepted cells are the new LAST_ERROR flops, which are new clk sinks, and the old read-mux logic and its repair buffers, which drive nothing after the patch"

# The 29 flops of LAST_ERROR are new sinks of the clk tree, on its leaf nets.
# The cells removed are the old read-mux logic of u_registers.rdata_q that
# drives nothing after the patch, and the repair buffers that served only
# it, as build/last_error/layout/9_1_patch_removed.txt lists them with the
# filler that made room for the new cells.
except = [
    "u_queue.update_slot*", "u_queue.update_parity*", "u_registers.last_error*",
    "u_planner._09885_", "u_planner._09889_", "u_planner._09893_", "u_planner._09897_",
    "u_planner._09909_", "u_planner._09913_", "u_planner._09925_", "u_planner._09937_",
    "u_registers._1550_", "u_registers._1553_", "u_registers._1559_", "u_registers._1561_",
    "u_registers._1950_", "u_registers._1952_", "u_registers._1954_", "u_registers._1956_",
    "u_registers._1957_", "u_registers._1958_", "u_registers._1961_", "u_registers._1962_",
    "u_registers._1963_", "u_registers._1964_", "u_registers._1966_", "u_registers._1967_",
    "u_registers._1968_", "u_registers._1969_", "u_registers._1970_", "u_registers._1972_",
    "u_registers._1973_", "u_registers._1974_", "u_registers._1975_", "u_registers._1976_",
    "u_registers._1977_", "u_registers._1978_", "u_registers._1979_", "u_registers._1980_",
    "u_registers._1981_", "u_registers._1982_", "u_registers._1984_", "u_registers._1987_",
    "u_registers._1988_", "u_registers._1989_", "u_registers._1990_", "u_registers._1992_",
    "u_registers._1994_", "u_registers._1995_", "u_registers._1996_", "u_registers._1997_",
    "u_registers._1998_", "u_registers._1999_", "u_registers._2001_", "u_registers._2002_",
    "u_registers._2003_", "u_registers._2004_", "u_registers._2005_", "u_registers._2006_",
    "u_registers._2008_", "u_registers._2009_", "u_registers._2010_", "u_registers._2011_",
    "u_registers._2013_", "u_registers._2015_", "u_registers._2016_", "u_registers._2017_",
    "u_registers._2019_", "u_registers._2020_", "u_registers._2021_", "u_registers._2022_",
    "u_registers._2023_", "u_registers._2024_", "u_registers._2026_", "u_registers._2027_",
    "u_registers._2028_", "u_registers._2029_", "u_registers._2030_", "u_registers._2031_",
    "u_registers._2033_", "u_registers._2034_", "u_registers._2035_", "u_registers._2036_",
    "u_registers._2038_", "u_registers._2040_", "u_registers._2041_", "u_registers._2042_",
    "u_registers._2045_", "u_registers._2047_", "u_registers._2050_", "u_registers._2051_",
    "u_registers._2052_", "u_registers._2053_", "u_registers._2055_", "u_registers._2057_",
    "u_registers._2058_", "u_registers._2059_", "u_registers._2060_", "u_registers._2062_",
    "u_registers._2063_", "u_registers._2064_", "u_registers._2065_", "u_registers._2143_",
    "u_registers._2144_", "u_registers._2145_", "u_registers._2146_", "load_slew4941",
    "rebuffer1874", "rebuffer1970", "rebuffer1977", "rebuffer4050",
]

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# Derived in the ECO record. Cells added: 29 flops, the 161 cone cells that
# no existing net could stand for, and 36 hold buffers. Cells removed: the
# 108 that the patch leaves without a load. Nets rerouted: the patch's own
# 567 nets and 436 others that the router rewired around them.
[[goal]]
figure = "cells_added"
max    = 226

[[goal]]
figure = "cells_removed"
max    = 108

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1003

# ------------------------------------------------------------------------------
# Hand-off views of release 1.1
# ------------------------------------------------------------------------------
# views/ holds release 1.4's views. make LEVEL=last_error handoff-level builds
# release 1.1's in build/handoff_1.1, and its pin order is still equal to the
# committed one. Its other views are not, because release 1.4 has its own
# routing under the abstract, paths of the models and insertion delays in
# the SDCs.
[[rebuilt]]
committed = "views/gcr_packer_pins.csv"
built     = "build/handoff_1.1/gcr_packer_pins.csv"

