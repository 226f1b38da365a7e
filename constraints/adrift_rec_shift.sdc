# ADRIFT-REC scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test controls
# test_mode selects scan_clk at the test mux, so every register, clock gate and
# SRAM runs on the one shift clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en holds every scan flop on its scan input and opens every clock gate,
# the two divider gates included.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports axi_* -filter "direction == output"]
set_load 10 [get_ports cfg_* -filter "direction == output"]

# Every port is timed against scan_clk, from the mean clock arrival at the
# registers.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# ports
set data_in [get_ports {mesh_* axi_* cfg_* div_sync rst_* scan_in* test_mode scan_en} \
    -filter "direction == input"]
set_input_delay {*}$scan_clock -max 3000 $data_in
set_input_delay {*}$scan_clock -min 0 $data_in
set_output_delay {*}$scan_clock -max 3000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
