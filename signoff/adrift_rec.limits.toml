# ADRIFT-REC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# 4 mW for each active SRAM in IR analysis
[power.macro_mw]
fakeram_256x64 = 4.0
fakeram7_64x256 = 4.0

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.0563]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 3.752
uncertainty_ns = [0.008, 0.1126]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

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

# every other port in functional mode: 40% of its clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift: every port against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained workload: one merged 256-bit data flit per root cycle
[[goal]]
figure = "bench_merged_flits_per_kcycle"
min = 1000

# later copy's last flit at the west port register to the merged request at the east port
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline fixed at RTL freeze: die 267.894 x 191.970 um, 1.4:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 51427.0
max = 51428.2
