// Compare and merge: each trailing flit is compared with its stored twin, and the
// merged packet is held in its lane queue until its tail compares equal. Then it is
// sent whole on the release stream, one flit per cycle against the release credits.
// The first mismatch of a packet drops its flits, answers both copies with errors and
// logs a divergence record one cycle later.
//
// A later read header reaches rel_valid in root cycle 4 (port register = 0). A later
// write's last flit is compared in cycle 3 like a read header, so the write's header
// is on rel_valid in cycle 4 and its last data flit in cycle 6.
module compare_merge
  import adrift_pkg::*;
#(
  parameter int LANE_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // flit data
  input  logic [1:0][FLIT_W-1:0] d2_flit,
  input  logic [1:0][FLIT_W-1:0] bank_rdata,

  // compare stage, one lane per link
  input  logic [1:0]             p3_valid,
  input  logic [1:0][1:0]        p3_kind,
  input  logic [1:0]             p3_first,
  input  logic [1:0]             p3_tail,
  input  logic [1:0][1:0]        p3_index,
  input  logic [1:0][1:0]        p3_twin,
  input  logic [1:0][2:0]        p3_fail_kind,
  input  logic [1:0][2:0]        p3_err_kind,
  input  logic [1:0][5:0]        p3_pair,
  input  logic [1:0][5:0]        p3_id,
  input  logic [1:0]             p3_write,
  input  logic [1:0]             p3_owner_write,
  input  logic [1:0]             p3_pair_ok,

  // lane results
  output logic [1:0]             lane_close,
  output logic [1:0]             lane_diverged,
  output logic [1:0]             lane_room,
  output logic                   event_room,

  // closes of waiting entries
  input  logic                   mt_valid,
  input  logic                   mt_copy,
  input  logic                   mt_write,
  input  logic [5:0]             mt_pair,
  input  logic [5:0]             mt_id,
  input  logic [2:0]             mt_kind,
  input  logic [ADDR_W-1:0]      mt_addr,

  // release stream
  output logic                   rel_valid,
  output logic                   rel_head,
  output logic                   rel_tail,
  output logic [FLIT_W-1:0]      rel_flit,
  input  logic                   rel_credit,

  // error responses
  output logic [1:0]             err_valid,
  output logic [1:0]             err_write,
  output logic [1:0][5:0]        err_pair,
  output logic [1:0][5:0]        err_id,
  input  logic [1:0]             err_ready,

  // divergence records
  output logic                   div_valid,
  output logic [5:0]             div_pair,
  output logic [5:0]             div_id,
  output logic                   div_copy,
  output logic [2:0]             div_kind,
  output logic [ADDR_W-1:0]      div_addr,
  output logic [4:0]             div_word,
  output logic [31:0]            div_value0,
  output logic [31:0]            div_value1,

  // fences
  output logic [1:0]             raise_valid,
  output logic [1:0][5:0]        raise_pair,
  output logic                   answer_busy
);

  localparam int PTR_W = $clog2(LANE_DEPTH);
  localparam logic [1:0] KIND_TRAIL = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] TWIN_LOCKSTEP = 2'd2;
  localparam logic [1:0] TWIN_MISSING = 2'd3;
  localparam logic [1:0] EVENT_MERGED = 2'd1;
  localparam logic [1:0] EVENT_DIVERGED = 2'd2;
  localparam logic [1:0] EVENT_ERROR = 2'd3;
  localparam int DIV_W = 6 + 6 + 1 + 3 + ADDR_W + 5 + 32 + 32;

  // compare stage data
  logic [1:0][FLIT_W-1:0] p3_flit;

  always_ff @(posedge clk) begin
    p3_flit <= d2_flit;
  end

  // compare
  logic [1:0][FLIT_W-1:0] twin;
  logic [1:0][7:0]        word_diff;
  logic [1:0]             missing;
  logic [1:0]             equal;
  logic [1:0][2:0]        first_word;
  logic [1:0][31:0]       own_word;
  logic [1:0][31:0]       twin_word;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (p3_twin[c])
        2'd0: twin[c] = bank_rdata[0];
        2'd1: twin[c] = bank_rdata[1];
        TWIN_LOCKSTEP: twin[c] = p3_flit[1-c];
        default: twin[c] = '0;
      endcase
      missing[c] = p3_twin[c] == TWIN_MISSING;
      for (int w = 0; w < 8; w++) begin
        word_diff[c][w] = p3_flit[c][32*w +: 32] != twin[c][32*w +: 32];
      end
      equal[c] = word_diff[c] == 8'd0 && !missing[c];
      first_word[c] = '0;
      for (int w = 7; w >= 0; w--) begin
        if (word_diff[c][w]) begin
          first_word[c] = 3'(w);
        end
      end
      own_word[c] = p3_flit[c][32*first_word[c] +: 32];
      twin_word[c] = twin[c][32*first_word[c] +: 32];
    end
  end

  // lane state
  logic [1:0]              lane_div;
  logic [1:0][ADDR_W-1:0]  lane_addr;
  logic [1:0]              trail;
  logic [1:0]              live;
  logic [1:0]              good;
  logic [1:0]              bad;
  logic [1:0]              commit;
  logic [1:0]              error_packet;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      trail[c] = p3_valid[c] && p3_kind[c] == KIND_TRAIL;
      live[c] = trail[c] && (p3_first[c] || !lane_div[c]);
      good[c] = live[c] && equal[c];
      bad[c] = live[c] && !equal[c];
      commit[c] = good[c] && p3_tail[c];
      error_packet[c] = p3_valid[c] && p3_kind[c] == KIND_ERROR && p3_first[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_div <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (trail[c]) begin
          lane_div[c] <= !live[c] || bad[c];
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_lane_addr
    logic addr_clk;

    clock_gate u_gate (
      .clk    (clk),
      .en     (trail[c] && p3_first[c]),
      .test_en(scan_en),
      .gclk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      lane_addr[c] <= p3_flit[c][ADDR_LSB +: ADDR_W];
    end
  end

  // lane queues
  logic [1:0][PTR_W:0]    write_ptr;
  logic [1:0][PTR_W:0]    commit_ptr;
  logic [1:0][PTR_W:0]    read_ptr;
  logic [1:0][PTR_W:0]    lane_count;
  logic [1:0]             committed;
  logic [1:0]             lane_empty;
  logic [1:0][FLIT_W+1:0] lane_head;
  logic [1:0]             lane_write;
  logic [1:0]             lane_pop;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lane_count[c] = write_ptr[c] - read_ptr[c];
      committed[c] = commit_ptr[c] != read_ptr[c];
      lane_empty[c] = write_ptr[c] == read_ptr[c];
      // Room for the flit leaving its queue and the two in the stages ahead of it,
      // so an unfinished packet always fits and can reach its tail.
      lane_room[c] = 32'(lane_count[c]) <= LANE_DEPTH - 3;
    end
  end

  // release sequencer
  logic [4:0]        credits;
  logic              credit_left;
  logic              busy;
  logic              source;
  logic              turn;
  logic [1:0]        speculative;
  logic              pick;
  logic              direct;
  logic              send;
  logic [FLIT_W+1:0] chosen;

  // The flit on rel_valid is taken off the credits one cycle after it was chosen.
  assign credit_left = credits > 5'(rel_valid);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      speculative[c] = live[c] && p3_tail[c] && !committed[c];
    end
    direct = 1'b0;
    if (busy) begin
      pick = source;
      send = credit_left && committed[source];
    end else if (committed[0] || committed[1]) begin
      pick = committed[0] && committed[1] ? turn : committed[1];
      send = credit_left;
    end else begin
      pick = !speculative[0] && speculative[1];
      direct = lane_empty[pick];
      send = credit_left && commit[pick];
    end
    chosen = direct ? {1'b1, 1'b1, p3_flit[pick]} : lane_head[pick];
    for (int c = 0; c < 2; c++) begin
      lane_write[c] = good[c] && !(send && direct && pick == 1'(c));
      lane_pop[c] = send && !direct && pick == 1'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(RELQ_FLITS);
      busy <= 1'b0;
      source <= 1'b0;
      turn <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      credits <= credits - 5'(rel_valid) + 5'(rel_credit);
      rel_valid <= send;
      if (send) begin
        busy <= !chosen[FLIT_W];
        source <= pick;
        turn <= !pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_tail <= 1'b0;
      rel_head <= 1'b0;
    end else begin
      rel_tail <= send && chosen[FLIT_W];
      rel_head <= send && chosen[FLIT_W+1];
    end
  end

  always_ff @(posedge clk) begin
    rel_flit <= chosen[FLIT_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      read_ptr <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (bad[c]) begin
          write_ptr[c] <= commit_ptr[c];
        end else begin
          write_ptr[c] <= write_ptr[c] + (PTR_W + 1)'(lane_write[c]);
        end
        if (commit[c]) begin
          commit_ptr[c] <= write_ptr[c] + (PTR_W + 1)'(lane_write[c]);
        end
        read_ptr[c] <= read_ptr[c] + (PTR_W + 1)'(lane_pop[c]);
      end
    end
  end

  // The write enable depends on the twin compare and the release pick, which settle too late
  // for a gate. Each entry is gated on a trailing flit at the write pointer instead, and the
  // enable stays on the register.
  for (genvar c = 0; c < 2; c++) begin : g_lane
    logic [FLIT_W+1:0] lane_store [LANE_DEPTH];

    for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_entry
      logic              entry_open;
      logic              entry_load;
      logic              entry_clk;
      logic [FLIT_W+1:0] entry_value;

      assign entry_open = trail[c] && write_ptr[c][PTR_W-1:0] == PTR_W'(i);
      assign entry_load = lane_write[c] && write_ptr[c][PTR_W-1:0] == PTR_W'(i);

      clock_gate u_gate (
        .clk    (clk),
        .en     (entry_open),
        .test_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (entry_load) begin
          entry_value <= {p3_first[c], p3_tail[c], p3_flit[c]};
        end
      end

      assign lane_store[i] = entry_value;

      entry_open_covers_load : assert property (@(posedge clk) disable iff (!rst_n)
        entry_load |-> entry_open);
    end

    assign lane_head[c] = lane_store[read_ptr[c][PTR_W-1:0]];
  end

  // event stage
  logic [1:0]             p4_valid;
  logic [1:0][1:0]        p4_event;
  logic [1:0][2:0]        p4_kind;
  logic [1:0][5:0]        p4_pair;
  logic [1:0][5:0]        p4_id;
  logic [1:0]             p4_write;
  logic [1:0]             p4_owner_write;
  logic [1:0]             p4_pair_ok;
  logic [1:0][ADDR_W-1:0] p4_addr;
  logic [1:0][4:0]        p4_word;
  logic [1:0][31:0]       p4_own;
  logic [1:0][31:0]       p4_twin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= '0;
    end else begin
      p4_valid <= commit | bad | error_packet;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      p4_pair[c] <= p3_pair[c];
      p4_id[c] <= p3_id[c];
      p4_write[c] <= p3_write[c];
      p4_owner_write[c] <= p3_owner_write[c];
      p4_pair_ok[c] <= p3_pair_ok[c];
      p4_addr[c] <= p3_first[c] ? p3_flit[c][ADDR_LSB +: ADDR_W] : lane_addr[c];
      p4_word[c] <= missing[c] ? 5'd0 : {p3_index[c], first_word[c]};
      p4_own[c] <= missing[c] ? 32'd0 : own_word[c];
      p4_twin[c] <= missing[c] ? 32'd0 : twin_word[c];
      if (error_packet[c]) begin
        p4_event[c] <= EVENT_ERROR;
        p4_kind[c] <= p3_err_kind[c];
      end else if (bad[c]) begin
        p4_event[c] <= EVENT_DIVERGED;
        p4_kind[c] <= missing[c] ? p3_fail_kind[c] : p3_first[c] ? DIV_HEADER : DIV_DATA;
      end else begin
        p4_event[c] <= EVENT_MERGED;
        p4_kind[c] <= '0;
      end
    end
  end

  // lane results, error and log entries
  logic [1:0][2:0]       err_push;
  logic [1:0][2:0][12:0] err_entry;
  logic [2:0]            div_push;
  logic [2:0][DIV_W-1:0] div_entry;

  always_comb begin
    err_push = '0;
    err_entry = '0;
    div_push = '0;
    div_entry = '0;
    for (int c = 0; c < 2; c++) begin
      logic diverged;
      logic errored;
      logic logged;
      diverged = p4_valid[c] && p4_event[c] == EVENT_DIVERGED;
      errored = p4_valid[c] && p4_event[c] == EVENT_ERROR;
      logged = diverged || (errored && p4_kind[c] != 3'd0);
      lane_close[c] = p4_valid[c] && p4_event[c] != EVENT_ERROR;
      lane_diverged[c] = diverged;
      err_push[c][c] = diverged || errored;
      err_entry[c][c] = {p4_write[c], p4_pair[c], p4_id[c]};
      err_push[1-c][c] = diverged;
      err_entry[1-c][c] = {p4_owner_write[c], p4_pair[c], p4_id[c]};
      div_push[c] = logged;
      div_entry[c] = {p4_pair[c], p4_id[c], 1'(c), p4_kind[c], p4_addr[c], p4_word[c],
                      c == 0 ? p4_own[c] : p4_twin[c], c == 0 ? p4_twin[c] : p4_own[c]};
      raise_valid[c] = logged && p4_pair_ok[c];
      raise_pair[c] = p4_pair[c];
    end
    for (int c = 0; c < 2; c++) begin
      err_push[c][2] = mt_valid && mt_copy == 1'(c);
      err_entry[c][2] = {mt_write, mt_pair, mt_id};
    end
    div_push[2] = mt_valid && mt_kind != 3'd0;
    div_entry[2] = {mt_pair, mt_id, mt_copy, mt_kind, mt_addr, 5'd0, 32'd0, 32'd0};
  end

  // error queues and outputs
  logic [1:0]       err_head_valid;
  logic [1:0][12:0] err_head;
  logic [1:0][4:0]  err_count;
  logic [1:0]       err_take;

  for (genvar c = 0; c < 2; c++) begin : g_error
    event_queue #(
      .WIDTH (13),
      .DEPTH (16),
      .PORTS (3)
    ) u_error_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (err_push[c]),
      .push_data  (err_entry[c]),
      .pop        (err_take[c]),
      .head_valid (err_head_valid[c]),
      .head_data  (err_head[c]),
      .count      (err_count[c])
    );

    assign err_take[c] = err_head_valid[c] && (!err_valid[c] || err_ready[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        err_valid[c] <= 1'b0;
      end else if (!err_valid[c] || err_ready[c]) begin
        err_valid[c] <= err_head_valid[c];
      end
    end

    logic err_clk;

    clock_gate u_gate (
      .clk    (clk),
      .en     (err_take[c]),
      .test_en(scan_en),
      .gclk   (err_clk)
    );

    always_ff @(posedge err_clk) begin
      {err_write[c], err_pair[c], err_id[c]} <= err_head[c];
    end
  end

  // divergence records
  logic             div_head_valid;
  logic [DIV_W-1:0] div_head;
  logic [3:0]       div_count;

  event_queue #(
    .WIDTH (DIV_W),
    .DEPTH (8),
    .PORTS (3)
  ) u_divergence_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (div_push),
    .push_data  (div_entry),
    .pop        (1'b1),
    .head_valid (div_head_valid),
    .head_data  (div_head),
    .count      (div_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_valid <= 1'b0;
    end else begin
      div_valid <= div_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    {div_pair, div_id, div_copy, div_kind, div_addr, div_word, div_value0, div_value1} <= div_head;
  end

  assign event_room = err_count[0] <= 5'd6 && err_count[1] <= 5'd6 && div_count <= 4'd1;
  assign answer_busy = err_count != '0 || err_valid != 2'b00 || error_packet != 2'b00
                    || (p4_valid & {p4_event[1] != EVENT_MERGED, p4_event[0] != EVENT_MERGED}) != 2'b00;

endmodule
