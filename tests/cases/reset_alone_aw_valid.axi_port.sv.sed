# The AW valid register loses its clk_mem reset, as under a clock gate whose enable leaves the reset out, so a write on offer stays on offer through a mem reset.
/^      axi_awvalid <= 1'b0;$/d
