# ADRIFT-REC ECO settings

# The final extraction read the reset path from rst_cfg_n into the
# divergence log's gates 5.4 ps below the ECO stage's own figure, so the
# release keeps 10 ps here.
set eco_setup_margin 10
set eco_hold_margin 3

# hold ends that repair leaves, each mended with a delay cell ahead of the pin
set eco_delay_cell HB2xp67_ASAP7_75t_R
set eco_hold_pins {}

# The first record run of the grade read -0.5 ps at SS from rst_cfg_n into
# the divergence log's count, 2.4 ps below the flow's own figure, and the pin
# buffer of rst_cfg_n took 43 ps of it as a BUFx4 in RVT. It becomes an SLVT
# buffer. The same run found an INVx1 of the scan_en tree driving ten
# inverters at 354 ps of slew at SS, over the 320 ps limit. Both modes hold
# scan_en constant, so the flow's timer gave that net no slew: the electrical
# repair runs with scan_en free, and keeps a fifth of each limit in hand.
set eco_port_buffer_cells {rst_cfg_n BUFx6f_ASAP7_75t_SL}
set eco_electrical_free_ports {scan_en}
set eco_slew_margin 20

# threshold voltage by slack
# Cells step to a slower flavour where their worst setup slack keeps 12 ps,
# which covers the 2.4 ps by which the flow read the grade's reset path above
# the sign-off figure, and 20 ps more for the step itself.
set eco_vt_margin 12
set eco_vt_reserve 20

# The tree builder sized the divergence log's entry gates up to ICGx6p67DC,
# whose 63 ps setup left the path from rst_cfg_n into them 2 to 5 ps short.
# ICGx2 drives a gate's five tree buffers with 40 ps of setup.
set eco_cell_masters {u_divergence_log.g_entry*.u_gate.u_icg ICGx2_ASAP7_75t_SL}

# Run 20's hold repair left an HB2 delay cell driving an SRAM input net at
# 330 ps of slew at SS, over the 320 ps limit, so slew is repaired again last.
set eco_slew_after_hold 1
