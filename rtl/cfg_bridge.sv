// Root-domain registers between cfg_regs and the core, placed beside cfg_regs.
// Configuration is sampled from the cfg registers every root cycle, and fence requests become one-cycle root pulses.
// Status and divergence records go the other way through registers that change only after phase 0, 1 or 2,
// so each clk_cfg edge (at the end of phase 3) sees a settled value and takes each record exactly once.
// While the cfg domain is in reset, records and the count of lost ones wait here for the log.
module cfg_bridge
  import adrift_pkg::*;
#(
  parameter int NPAIRS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cfg_rst_n,
  input  logic [1:0]              phase,

  // configuration from cfg_regs
  input  logic [15:0]             reg_timeout,
  input  logic [5:0]              reg_pair_limit,
  input  logic [9:0]              reg_slot_threshold,
  input  logic [NPAIRS-1:0]       reg_fence_clear,
  input  logic [NPAIRS-1:0]       reg_fence_force,

  // configuration to the core
  output logic [15:0]             cfg_timeout,
  output logic [5:0]              cfg_pair_limit,
  output logic [9:0]              cfg_slot_threshold,
  output logic [NPAIRS-1:0]       fence_clear,
  output logic [NPAIRS-1:0]       fence_force,

  // status from the core
  input  logic [NPAIRS-1:0]       fence_state,
  input  logic [9:0]              free_slots,
  input  logic                    div_sync_error,

  // status to cfg_regs
  output logic [NPAIRS-1:0]       status_fence_state,
  output logic [9:0]              status_free_slots,
  output logic                    status_div_sync_error,

  // divergence records from the core
  input  logic                    div_valid,
  input  logic [PAIR_FIELD_W-1:0] div_pair,
  input  logic [ID_FIELD_W-1:0]   div_id,
  input  logic                    div_copy,
  input  logic [2:0]              div_kind,
  input  logic [ADDR_W-1:0]       div_addr,
  input  logic [4:0]              div_word,
  input  logic [31:0]             div_value0,
  input  logic [31:0]             div_value1,

  // records to divergence_log
  output logic                    record_valid,
  output div_record_t             record,
  output logic                    record_dropped
);

  localparam int DEPTH = 4;

  div_record_t queue [DEPTH];
  div_record_t incoming;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic handoff;
  logic take;
  logic push;
  logic drop;
  logic drop_pending;

  // configuration copies
  always_ff @(posedge clk) begin
    cfg_timeout <= reg_timeout;
    cfg_pair_limit <= reg_pair_limit;
    cfg_slot_threshold <= reg_slot_threshold;
  end

  // fence request pulses
  // A cfg register changes at the end of phase 3, so sampling it in phase 0 takes each clk_cfg cycle once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_clear <= '0;
      fence_force <= '0;
    end else if (phase == 2'd0) begin
      fence_clear <= reg_fence_clear;
      fence_force <= reg_fence_force;
    end else begin
      fence_clear <= '0;
      fence_force <= '0;
    end
  end

  // status held across the clk_cfg edge
  logic status_clk;

  clock_gate u_status_gate (
    .clk    (clk),
    .en     (phase != 2'd3),
    .test_en(scan_en),
    .gclk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_fence_state <= fence_state;
    status_free_slots <= free_slots;
    status_div_sync_error <= div_sync_error;
  end

  // record queue
  assign incoming.pair = div_pair;
  assign incoming.id = div_id;
  assign incoming.copy = div_copy;
  assign incoming.kind = div_kind;
  assign incoming.addr = div_addr;
  assign incoming.word = div_word;
  assign incoming.value0 = div_value0;
  assign incoming.value1 = div_value1;

  // The hand-off looks at a root copy of the cfg reset. The cfg reset register changes only at the
  // clk_cfg edge, two root cycles before phase 2, so the copy agrees with it at the hand-off. Taken
  // straight from clk_cfg, the reset reached the queue's clock gates 81 ps after their clock at SS.
  logic cfg_rst_root_n;

  always_ff @(posedge clk) begin
    cfg_rst_root_n <= cfg_rst_n;
  end

  assign handoff = phase == 2'd2;
  assign take = handoff && cfg_rst_root_n && count != 3'd0;
  assign push = div_valid && (count != 3'(DEPTH) || take);
  assign drop = div_valid && !push;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic        entry_load;
    logic        entry_clk;
    div_record_t entry_value;

    assign entry_load = push && write_index == 2'(entry);
    assign queue[entry] = entry_value;

    clock_gate u_gate (
      .clk    (clk),
      .en     (entry_load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index <= read_index + 2'(take);
      count <= count + 3'(push) - 3'(take);
    end
  end

  // handoff to the log, loaded at the end of phase 2
  // The cfg reset seen here in phase 2 is the one that the log sees at the next clk_cfg edge.
  logic record_clk;

  clock_gate u_record_gate (
    .clk    (clk),
    .en     (take),
    .test_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= queue[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_dropped <= 1'b0;
      drop_pending <= 1'b0;
    end else if (handoff) begin
      record_valid <= take;
      record_dropped <= cfg_rst_n && (drop_pending || drop);
      drop_pending <= !cfg_rst_n && (drop_pending || drop);
    end else begin
      drop_pending <= drop_pending || drop;
    end
  end

endmodule
