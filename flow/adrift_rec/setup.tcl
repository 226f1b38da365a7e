# ADRIFT-REC block settings

# design
set top adrift_rec
set npairs $::env(NPAIRS)
set units {
    clock_reset
    mesh_ingress
    match_table
    payload_buffer
    compare_merge
    pacing
    gearbox
    axi_port
    response_buffer
    cfg_bridge
    cfg_regs
    divergence_log
}

# synthesis
# Every register must have a scan twin, so the falling-edge, asynchronous,
# Q-output and latch cells stay out. The weakest sizes crowd the pins of the
# 7.5-track rows and are left to repair. SLVT is kept for the clock cells
# that the RTL places. AO332x1 is left out because the router's timer and the
# sign-off timer disagree on it by about 19 ps at SS, which put the block's
# timing models that far from its own port timing.
set dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASR* DHLx* DLLx* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_SL
    AO332x1_*
}

# floorplan
# The core outline is fixed at RTL freeze. It was sized from the frozen RTL's
# synthesized cells and macros (27,171 um2) at 54% utilization and 1.4:1, on
# the row height and site width.
set aspect 1.4
set core_width 265.734
set core_height 189.81
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# macro keep-outs, pin side and other sides, in um
# Every SRAM pin is on the west edge in M4. The pin side keeps about one
# micron of routing room for each pin per micron of edge (139 pins on 42 um,
# 521 pins on 46.8 um). The other sides keep the tap rows' margin.
set macro_keepout {
    fakeram_256x64 {3.5 2.0}
    fakeram7_64x256 {11.5 2.0}
}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement
set placement_density 0.62
set density_limit 0.65
