# ADRIFT-REC speed grade 9600, functional mode (ps, fF)

# clk_root
create_clock -name clk_root -period 833 [get_ports clk_root]
set_clock_uncertainty -setup 25 [get_clocks clk_root]
set_clock_uncertainty -hold 8 [get_clocks clk_root]

# clk_mem and clk_cfg
# The divided clocks are root pulses passed by the two divider clock gates, so
# they are generated clocks of clk_root at the test mux output, and every path
# between the three clocks stays a synchronous single-cycle path. A generated
# clock keeps its master's domain and source latency, where a second primary
# clock would open a crossing (FPGA Timing Constraints Usage Guide, final
# chapter, section 2.3).
set root_mux_out [get_pins -hierarchical *u_root_mux*u_mux/Y]
set mem_gate_out [get_pins -hierarchical *u_mem_divider*u_icg/GCLK]
set cfg_gate_out [get_pins -hierarchical *u_cfg_divider*u_icg/GCLK]

create_generated_clock -name clk_mem -source $root_mux_out -master_clock clk_root \
    -edges {1 2 5} $mem_gate_out
set_clock_uncertainty -setup 50 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

create_generated_clock -name clk_cfg -source $root_mux_out -master_clock clk_root \
    -edges {1 2 9} $cfg_gate_out
set_clock_uncertainty -setup 100 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# test controls
# test_mode selects clk_root at the test mux and is tied low by the chip in
# functional mode.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift, so every scan flop takes its functional
# data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports axi_* -filter "direction == output"]
set_load 10 [get_ports cfg_* -filter "direction == output"]

# Port delays are the neighbours' own timing (router, memory controller, AHB
# fabric), as Digital Circuit Timing Analysis, chapter 2, Timing Paths, takes
# them from the neighbour's data sheet. They count from the mean clock arrival
# at our registers, so the port delay helper is read after the case analysis
# and loads.
# The neighbours' figures do not shrink with our period, so the grade keeps
# release 1.1's delays in ps and the block's own share of each cycle shrinks.
source /opt/signoff/sdc.tcl

# mesh links and pacing
set root_clock [at_mean_arrival clk_root]
set mesh_in [get_ports mesh_* -filter "direction == input"]
set mesh_out [get_ports mesh_* -filter "direction == output"]
set_input_delay {*}$root_clock -max 375 $mesh_in
set_input_delay {*}$root_clock -min 0 $mesh_in
set_output_delay {*}$root_clock -max 375 $mesh_out
set_output_delay {*}$root_clock -min 0 $mesh_out

# divider sync and resets
# The divider samples all three resets on clk_root to find its load window,
# so each reset is timed against clk_root, the fastest clock that reads it.
set_input_delay {*}$root_clock -max 470 [get_ports div_sync]
set_input_delay {*}$root_clock -min 0 [get_ports div_sync]
set resets [get_ports {rst_root_n rst_mem_n rst_cfg_n}]
set_input_delay {*}$root_clock -max 375 $resets
set_input_delay {*}$root_clock -min 0 $resets

# test ports
set test_in [get_ports {scan_in* scan_clk test_mode scan_en}]
set_input_delay {*}$root_clock -max 375 $test_in
set_input_delay {*}$root_clock -min 0 $test_in
set_output_delay {*}$root_clock -max 375 [get_ports scan_out*]
set_output_delay {*}$root_clock -min 0 [get_ports scan_out*]

# AXI4 manager port
set mem_clock [at_mean_arrival clk_mem]
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$mem_clock -max 845 $axi_in
set_input_delay {*}$mem_clock -min 0 $axi_in
set_output_delay {*}$mem_clock -max 845 $axi_out
set_output_delay {*}$mem_clock -min 0 $axi_out

# AHB-Lite configuration port
set cfg_clock [at_mean_arrival clk_cfg]
set ahb_in [get_ports cfg_* -filter "direction == input"]
set ahb_out [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_clock -max 2060 $ahb_in
set_input_delay {*}$cfg_clock -min 0 $ahb_in
set_output_delay {*}$cfg_clock -max 2060 $ahb_out
set_output_delay {*}$cfg_clock -min 0 $ahb_out

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
