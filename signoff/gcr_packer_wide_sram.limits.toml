# gcr_packer_wide_sram: the specification's limits for the packer block with 256x128 SRAM macros
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.5                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 10.0     # each active 256x128 macro: two 256x64 words per access
macro_mw.fakeram7_128x64 = 3.0      # each active 128x64 macro

# Clocks: core 1.067 GHz and register clock 533 MHz in func, both 200 MHz in shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.875

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]     # hold, setup

# Port budgets in func, by interface; each covers the handshake in the other direction
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["dst_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["len_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Tester budget in shift: half the 5 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drive and load of every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload at one live 64-byte unit per window: destination bytes per core cycle
[[goal]]
figure = "bench_bytes_per_cycle"
min = 64.0

# Outline of release 1.4: 46% starting utilization, 1.3:1
[[goal]]
figure = "die_area_um2"
max = 50000.0
