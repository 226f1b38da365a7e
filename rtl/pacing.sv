// Per-pair pacing: pending counts, stall registers and fence state.
// Each copy of a pair counts the first copies it owns that still wait for a twin,
// and its stall bit is a register computed from that count and the free-slot count.
// A fence rises with every divergence record of its pair, and a requested clear
// waits until both copies have been answered equally often on every ID.
module pacing
  import adrift_pkg::*;
#(
  parameter int NPAIRS = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  // pending events
  input  logic [1:0]        open_valid,
  input  logic [1:0][5:0]   open_pair,
  input  logic [1:0]        match_valid,
  input  logic [1:0][5:0]   match_pair,
  input  logic              close_valid,
  input  logic              close_copy,
  input  logic [5:0]        close_pair,

  // fence events
  input  logic [2:0]        raise_valid,
  input  logic [2:0][5:0]   raise_pair,
  input  logic [1:0]        err_valid,
  input  logic [1:0]        err_ready,
  input  logic [1:0][5:0]   err_pair,
  input  logic [1:0][5:0]   err_id,
  input  logic              answer_busy,
  input  logic [NPAIRS-1:0] fence_clear,
  input  logic [NPAIRS-1:0] fence_force,

  // configuration and buffer state
  input  logic [5:0]        cfg_pair_limit,
  input  logic [9:0]        cfg_slot_threshold,
  input  logic [9:0]        free_total,

  output logic [NPAIRS-1:0] mesh_stall0,
  output logic [NPAIRS-1:0] mesh_stall1,
  output logic [NPAIRS-1:0] fence_state
);

  localparam int IDS = ids_of(NPAIRS);
  localparam logic [2:0] OVERFLOW = 3'b100;

  // pending counts
  logic [NPAIRS-1:0][5:0] pending0;
  logic [NPAIRS-1:0][5:0] pending1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending0 <= '0;
      pending1 <= '0;
    end else begin
      for (int p = 0; p < NPAIRS; p++) begin
        pending0[p] <= pending0[p]
                     + 6'(open_valid[0] && 32'(open_pair[0]) == p)
                     - 6'(match_valid[0] && 32'(match_pair[0]) == p)
                     - 6'(close_valid && !close_copy && 32'(close_pair) == p);
        pending1[p] <= pending1[p]
                     + 6'(open_valid[1] && 32'(open_pair[1]) == p)
                     - 6'(match_valid[1] && 32'(match_pair[1]) == p)
                     - 6'(close_valid && close_copy && 32'(close_pair) == p);
      end
    end
  end

  // stall registers
  logic slots_low;

  assign slots_low = free_total < cfg_slot_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_stall0 <= '0;
      mesh_stall1 <= '0;
    end else begin
      for (int p = 0; p < NPAIRS; p++) begin
        mesh_stall0[p] <= pending0[p] >= cfg_pair_limit || (pending0[p] != 6'd0 && slots_low);
        mesh_stall1[p] <= pending1[p] >= cfg_pair_limit || (pending1[p] != 6'd0 && slots_low);
      end
    end
  end

  // The stall bits must follow the pending-count registers by exactly one register.
  stall_follows_pending0 : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || mesh_stall0 == $past(stall_of(pending0, cfg_pair_limit, free_total < cfg_slot_threshold)));
  stall_follows_pending1 : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || mesh_stall1 == $past(stall_of(pending1, cfg_pair_limit, free_total < cfg_slot_threshold)));

  function automatic logic [NPAIRS-1:0] stall_of(
    input logic [NPAIRS-1:0][5:0] counts,
    input logic [5:0]             limit,
    input logic                   low
  );
    for (int p = 0; p < NPAIRS; p++) begin
      stall_of[p] = counts[p] >= limit || (counts[p] != 6'd0 && low);
    end
  endfunction

  // answer balance per ID while fenced
  logic [NPAIRS-1:0][IDS-1:0][2:0] balance;
  logic [NPAIRS-1:0][IDS-1:0]      up;
  logic [NPAIRS-1:0][IDS-1:0]      down;
  logic [1:0]                      answered;
  logic [NPAIRS-1:0]               balanced;

  assign answered = err_valid & err_ready;

  always_comb begin
    for (int p = 0; p < NPAIRS; p++) begin
      for (int i = 0; i < IDS; i++) begin
        up[p][i] = answered[0] && 32'(err_pair[0]) == p && 32'(err_id[0]) == i;
        down[p][i] = answered[1] && 32'(err_pair[1]) == p && 32'(err_id[1]) == i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance <= '0;
    end else begin
      for (int p = 0; p < NPAIRS; p++) begin
        for (int i = 0; i < IDS; i++) begin
          if (!fence_state[p]) begin
            balance[p][i] <= 3'd0;
          end else if (balance[p][i] == OVERFLOW) begin
            balance[p][i] <= OVERFLOW;
          end else if (up[p][i] && !down[p][i]) begin
            balance[p][i] <= balance[p][i] == 3'd3 ? OVERFLOW : balance[p][i] + 3'd1;
          end else if (down[p][i] && !up[p][i]) begin
            balance[p][i] <= balance[p][i] == 3'b101 ? OVERFLOW : balance[p][i] - 3'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NPAIRS; p++) begin
      balanced[p] = balance[p] == '0;
    end
  end

  // fence state
  logic [NPAIRS-1:0] raised;
  logic [NPAIRS-1:0] clear_wanted;

  always_comb begin
    raised = '0;
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < NPAIRS; p++) begin
        if (raise_valid[k] && 32'(raise_pair[k]) == p) begin
          raised[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_state <= '0;
      clear_wanted <= '0;
    end else begin
      for (int p = 0; p < NPAIRS; p++) begin
        if (raised[p]) begin
          fence_state[p] <= 1'b1;
          clear_wanted[p] <= 1'b0;
        end else if (fence_force[p]) begin
          fence_state[p] <= 1'b0;
          clear_wanted[p] <= 1'b0;
        end else if (clear_wanted[p] && balanced[p] && !answer_busy) begin
          fence_state[p] <= 1'b0;
          clear_wanted[p] <= 1'b0;
        end else if (fence_clear[p] && fence_state[p]) begin
          clear_wanted[p] <= 1'b1;
        end
      end
    end
  end

endmodule
