// Root clock mux, clk_mem and clk_cfg dividers, and the reset entry registers.
// The divided clocks are root pulses passed by two clock gates that a free-running phase counter enables.
// The counter has no reset. It takes its phase from div_sync while the mem and cfg resets are both asserted,
// and after that it ignores div_sync, so a root reset alone never disturbs the divided clocks.
module clock_reset (
  input  logic       clk_root,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       div_sync,
  input  logic       rst_root_n,
  input  logic       rst_mem_n,
  input  logic       rst_cfg_n,
  output logic       clk_root_g,
  output logic       clk_mem_g,
  output logic       clk_cfg_g,
  output logic       rst_root_n_q,
  output logic       rst_mem_n_q,
  output logic       rst_cfg_n_q,
  output logic [1:0] phase,
  output logic       div_sync_error
);

  logic div_sync_q;
  logic rst_mem_n_root_q;
  logic rst_cfg_n_root_q;
  logic loading;
  logic mem_enable;
  logic cfg_enable;

  // root test mux
  clock_mux u_root_mux (
    .clk_root(clk_root),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_root_g)
  );

  // port registers on the root clock
  always_ff @(posedge clk_root_g) begin
    div_sync_q <= div_sync;
    rst_root_n_q <= rst_root_n;
    rst_mem_n_root_q <= rst_mem_n;
    rst_cfg_n_root_q <= rst_cfg_n;
  end

  // phase counter
  // A div_sync pulse taken in at a root edge marks that edge as a clk_cfg edge, so the cycle after it has phase 0.
  assign loading = !rst_mem_n_root_q && !rst_cfg_n_root_q;

  always_ff @(posedge clk_root_g) begin
    if (loading && div_sync_q) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // late div_sync check
  always_ff @(posedge clk_root_g) begin
    if (!rst_root_n_q) begin
      div_sync_error <= 1'b0;
    end else if (!loading && div_sync_q && phase != 2'd0) begin
      div_sync_error <= 1'b1;
    end
  end

  // divider gates
  // Each gate passes the root pulse at the end of a cycle whose phase enables it: clk_mem after phases 1 and 3,
  // clk_cfg after phase 3. In shift mode scan_en opens both gates.
  assign mem_enable = phase[0];
  assign cfg_enable = phase[0] && phase[1];

  clock_divider u_mem_divider (
    .clk(clk_root_g),
    .en(mem_enable),
    .test_en(scan_en),
    .gclk(clk_mem_g)
  );

  clock_divider u_cfg_divider (
    .clk(clk_root_g),
    .en(cfg_enable),
    .test_en(scan_en),
    .gclk(clk_cfg_g)
  );

  // reset entry registers on their own clocks
  always_ff @(posedge clk_mem_g) begin
    rst_mem_n_q <= rst_mem_n;
  end

  always_ff @(posedge clk_cfg_g) begin
    rst_cfg_n_q <= rst_cfg_n;
  end

endmodule
