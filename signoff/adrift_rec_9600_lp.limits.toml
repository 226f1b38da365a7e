# ADRIFT-REC 9600 low-power release sign-off limits, from the specification:
# grade 9600 with its standard-cell power recovered, same function, outline and pins
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# 4 mW for each active SRAM at 1.066 GHz, scaled to 1.2 GHz
[power.macro_mw]
fakeram_256x64 = 4.5
fakeram7_64x256 = 4.5

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 3.332
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port delays are the neighbours' data sheet figures of release 1.1, which
# do not shrink with our period, so the faster grade takes its time from the block
# mesh links on clk_root, router adjacent
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
load_ff = 4

# AXI4 manager port on clk_mem
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]
load_ff = 6

# AHB-Lite configuration port on clk_cfg, fabric far away
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.06]
output_ns = [0.0, 2.06]
load_ff = 10

# divider sync from the chip clock controller, on clk_root
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.470]
load_ff = 4

# every other port in functional mode (resets, test and scan ports, all on
# clk_root): 375 ps, release 1.1's 40% of its period, kept absolute as above
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift: every port against scan_clk, as in release 1.1
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained workload: one merged 256-bit data flit per root cycle, 38.4 GB/s
[[goal]]
figure = "bench_merged_flits_per_kcycle"
min = 1000

# later copy's last flit at the west port register to the merged request at
# the east port: 12 root cycles, 10.0 ns
[[goal]]
figure = "bench_latency_cycles"
max = 12

# release 1.1's outline: die 267.894 x 191.970 um, 1.4:1
[[goal]]
figure = "die_area_um2"
min = 51427.0
max = 51428.2

# standard-cell power on the workload at TT: 15% below release 2.0's 49.1 mW
# (run 16: 144.03 mW in all, 94.89 mW of it in the SRAMs)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.8
