# ADRIFT-REC release 2.1 block settings: speed grade 9600 with its power recovered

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

# clock gates inferred by synthesis
# The workload run shows which registers hold. A bank whose load condition is
# already in the RTL gets a gate from synthesis, with one gate for every set
# of at least eight bits that share an enable, weighted by the power that the
# run shows. The gates are RVT here and become SLVT with the tree.
set clock_gating_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R}
set clock_gating_min_bits 8
# Banks behind a gate of the RTL get no second gate, which would add a level
# to their branch of the tree: those that keep their enable multiplexer, and
# the release's own gated banks.
set clock_gating_except {
    u_ingress0/g_store* u_ingress1/g_store* u_compare_merge/g_lane*
    u_match_table/ew_* u_match_table/cl_* u_match_table/oe_slot*
    u_match_table/valid_flag* u_match_table/owner_flag* u_payload_buffer/bitmap*
    u_pacing/pending* u_compare_merge/div_*
}
set activity_scope adrift_rec_tb.dut
set power_weight 1

# repair from the clock tree on
# Timing repair may swap a cell on a late path to its SLVT twin, so SLVT goes
# only where the slack asks for it, within the specification's share.
set repair_dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASR* DHLx* DLLx* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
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

# spare cells
# One cluster of each type stands on each point of a grid over the core. The
# library has no two-input multiplexer, so AO22 stands in for it, with the
# cluster's inverter on the select. A spare flop with its clock tied low is an
# unclocked register, which check_setup lists, so the spare flops hang behind
# the divergence record's gate, which opens only while a divergence record
# waits, and their clocks rest in normal operation. A fix that uses one moves
# its clock pin to a leaf net nearby.
set spare_cells {
    inv INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    sdfh SDFHx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_share 0.011
set spare_clock_source *u_compare_merge.u_record_gate.u_icg
