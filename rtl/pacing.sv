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

  // answered errors, registered before they are counted
  logic [1:0]      answer_valid;
  logic [1:0][5:0] answer_pair;
  logic [1:0][5:0] answer_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= err_valid & err_ready;
    end
  end

  always_ff @(posedge clk) begin
    answer_pair <= err_pair;
    answer_id <= err_id;
  end

  function automatic logic pair_fenced(
    input logic [NPAIRS-1:0] fences,
    input logic [5:0]        pair
  );
    logic fenced;
    fenced = 1'b0;
    for (int p = 0; p < NPAIRS; p++) begin
      fenced = fenced | (fences[p] && 32'(pair) == p);
    end
    return fenced;
  endfunction

  function automatic logic [NPAIRS-1:0] pair_bit(input logic [5:0] pair);
    logic [NPAIRS-1:0] bits;
    for (int p = 0; p < NPAIRS; p++) begin
      bits[p] = 32'(pair) == p;
    end
    return bits;
  endfunction

  // Only IDs whose two copies have been answered a different number of times under a
  // fence are held, in a small table. A pair whose IDs do not fit is marked, and its
  // fence then clears only by force.
  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][5:0] entry_pair;
  logic [ENTRIES-1:0][5:0] entry_id;
  logic [ENTRIES-1:0][2:0] entry_diff;
  logic [NPAIRS-1:0]       overflow;

  logic [ENTRIES-1:0]      valid_next;
  logic [ENTRIES-1:0][5:0] pair_next;
  logic [ENTRIES-1:0][5:0] id_next;
  logic [ENTRIES-1:0][2:0] diff_next;
  logic [NPAIRS-1:0]       overflow_next;
  logic [1:0]              counted;
  logic [1:0][ENTRIES-1:0] hit;
  logic [1:0]              found;
  logic [1:0][ENTRIES-1:0] place;
  logic [1:0]              no_room;
  logic [ENTRIES-1:0]      empty;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      counted[k] = answer_valid[k] && pair_fenced(fence_state, answer_pair[k]);
      for (int e = 0; e < ENTRIES; e++) begin
        hit[k][e] = entry_valid[e] && entry_pair[e] == answer_pair[k] && entry_id[e] == answer_id[k];
      end
      found[k] = hit[k] != '0;
    end
    if (counted == 2'b11 && answer_pair[0] == answer_pair[1] && answer_id[0] == answer_id[1]) begin
      counted = 2'b00;
    end

    // copy 0 takes the lowest free entry, copy 1 the highest
    empty = ~entry_valid;
    place[0] = empty & (~empty + ENTRIES'(1));
    place[1] = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (empty[e]) begin
        place[1] = '0;
        place[1][e] = 1'b1;
      end
    end
    no_room[0] = empty == '0;
    no_room[1] = empty == '0 || (counted[0] && !found[0] && place[0] == place[1]);

    valid_next = entry_valid;
    pair_next = entry_pair;
    id_next = entry_id;
    diff_next = entry_diff;
    overflow_next = overflow & fence_state;
    for (int e = 0; e < ENTRIES; e++) begin
      if (!pair_fenced(fence_state, entry_pair[e])) begin
        valid_next[e] = 1'b0;
      end
    end
    for (int k = 0; k < 2; k++) begin
      logic [2:0] step;
      logic [2:0] limit;
      step = k == 0 ? 3'd1 : 3'b111;
      limit = k == 0 ? 3'd3 : 3'b101;
      for (int e = 0; e < ENTRIES; e++) begin
        if (counted[k] && hit[k][e]) begin
          diff_next[e] = entry_diff[e] + step;
          if (entry_diff[e] == limit || entry_diff[e] + step == 3'd0) begin
            valid_next[e] = 1'b0;
          end
        end
        if (counted[k] && !found[k] && !no_room[k] && place[k][e]) begin
          valid_next[e] = 1'b1;
          pair_next[e] = answer_pair[k];
          id_next[e] = answer_id[k];
          diff_next[e] = step;
        end
      end
      if (counted[k] && ((found[k] && (hit[k] & limit_hit(entry_diff, limit)) != '0) || (!found[k] && no_room[k]))) begin
        overflow_next = overflow_next | pair_bit(answer_pair[k]);
      end
    end
  end

  function automatic logic [ENTRIES-1:0] limit_hit(
    input logic [ENTRIES-1:0][2:0] diffs,
    input logic [2:0]              limit
  );
    for (int e = 0; e < ENTRIES; e++) begin
      limit_hit[e] = diffs[e] == limit;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      overflow <= '0;
    end else begin
      entry_valid <= valid_next;
      overflow <= overflow_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_pair <= pair_next;
    entry_id <= id_next;
    entry_diff <= diff_next;
  end

  // fence clears are checked one pair per cycle
  logic [5:0] scan;
  logic       scan_balanced;

  always_comb begin
    scan_balanced = !pair_fenced(overflow, scan) && answer_valid == 2'b00 && !answer_busy;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_pair[e] == scan) begin
        scan_balanced = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else begin
      scan <= 32'(scan) == NPAIRS - 1 ? 6'd0 : scan + 6'd1;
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
        end else if (clear_wanted[p] && 32'(scan) == p && scan_balanced) begin
          fence_state[p] <= 1'b0;
          clear_wanted[p] <= 1'b0;
        end else if (fence_clear[p] && fence_state[p]) begin
          clear_wanted[p] <= 1'b1;
        end
      end
    end
  end

endmodule
