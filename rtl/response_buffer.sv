// Response slots, write entries and the response links' send side. A read's response slot is its
// AXI ID, and its R beat is written as flit 0 into one macro in the phase-even cycle and flit 1
// into the other in the phase-odd cycle, so response reads use the opposite phases. Finished
// slots and entries are picked one at a time and sent to both copies in the same cycle, flit by
// flit while both links have credit. Check errors from the core go to one copy when the links are
// not busy with a read response.
module response_buffer
  import adrift_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    phase_odd,
  input  logic                    mem_rst_n,

  // response slots
  output logic                    read_slot_ok,
  output logic [5:0]              read_slot,
  input  logic                    read_alloc,
  input  logic [5:0]              read_alloc_pair,
  input  logic [5:0]              read_alloc_id,
  input  logic [1:0]              read_alloc_len,
  input  logic                    read_alloc_half,
  input  logic                    read_alloc_error,
  input  logic                    read_staged,
  input  logic [5:0]              read_staged_slot,

  // write entries
  output logic                    write_entry_ok,
  output logic [5:0]              write_entry,
  input  logic                    write_alloc,
  input  logic [5:0]              write_alloc_pair,
  input  logic [5:0]              write_alloc_id,
  input  logic                    write_alloc_error,
  input  logic                    write_staged,
  input  logic [5:0]              write_staged_entry,

  // clk_mem side
  input  logic [63:0]             read_outstanding,
  input  logic [63:0]             write_outstanding,
  input  logic                    r_event_valid,
  input  logic [5:0]              r_event_id,
  input  logic                    r_event_error,
  input  logic [511:0]            r_event_data,
  input  logic                    b_event_valid,
  input  logic [5:0]              b_event_id,
  input  logic                    b_event_error,

  // check errors, index = copy
  input  logic [1:0]              err_valid,
  input  logic [1:0]              err_write,
  input  logic [1:0][5:0]         err_pair,
  input  logic [1:0][5:0]         err_id,
  output logic [1:0]              err_ready,

  // response links, index = copy
  input  logic [1:0]              link_credit,
  output logic [1:0]              link_valid,
  output logic [1:0]              link_head,
  output logic [1:0]              link_tail,
  output logic [1:0][FLIT_W-1:0]  link_flit
);

  localparam int HEADER_W = 17;
  localparam int ERROR_DEPTH = 4;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // lowest set bit, found by group of eight and then within the group
  function automatic logic [5:0] first_index(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[g*8 +: 8];
    end
    group = first_of_eight(group_any);
    group_bits = bits[group*8 +: 8];
    return {group, first_of_eight(group_bits)};
  endfunction

  // response header without its opcode, which the write flag in bit 0 selects
  function automatic logic [HEADER_W-1:0] header_bits(
    input logic       write,
    input logic [5:0] pair,
    input logic [5:0] id,
    input logic [1:0] len,
    input logic [1:0] status
  );
    return {status, len, id, pair, write};
  endfunction

  // clk_mem events, taken in phase-even cycles only
  logic mem_window;
  logic r_accept;
  logic b_accept;
  logic mem_flush;

  // response slot table
  logic [63:0] read_busy;
  logic [63:0] read_done;
  logic [63:0] read_picked;
  logic [63:0] read_error;
  logic [5:0]  read_pair [64];
  logic [5:0]  read_id [64];
  logic [1:0]  read_len [64];
  logic        read_half [64];

  // write entry table
  logic [63:0] write_busy;
  logic [63:0] write_done;
  logic [63:0] write_picked;
  logic [63:0] write_error;
  logic [5:0]  write_pair [64];
  logic [5:0]  write_id [64];

  // The clk_mem side drops responses of IDs that were outstanding at a root reset, but it sees a
  // one-cycle reset in a phase-odd cycle one edge late, so events are ignored in the cycle after a reset.
  logic after_reset;

  always_ff @(posedge clk) begin
    after_reset <= !rst_n;
  end

  assign mem_window = !phase_odd;
  assign r_accept = mem_window && r_event_valid && !after_reset;
  assign b_accept = mem_window && b_event_valid && !after_reset;
  // The flush lasts one clk_mem cycle beyond the reset, because a request staged in the last reset
  // cycle is reported as taken only after the entry register has seen the reset end.
  logic mem_reset_seen;

  always_ff @(posedge clk) begin
    if (mem_window) begin
      mem_reset_seen <= !mem_rst_n;
    end
  end

  assign mem_flush = mem_window && (!mem_rst_n || mem_reset_seen);

  // free slot and entry for the next request
  // The registered choice can be one cycle stale, so it is checked again where it is used.
  logic       read_slot_valid;
  logic       write_entry_valid;
  logic [63:0] read_available;
  logic [63:0] write_available;

  // allocations, written into the tables one cycle later
  logic       read_alloc_valid;
  logic [5:0] read_alloc_slot;
  logic [5:0] read_alloc_pair_q;
  logic [5:0] read_alloc_id_q;
  logic [1:0] read_alloc_len_q;
  logic       read_alloc_half_q;
  logic       write_alloc_valid;
  logic [5:0] write_alloc_entry;
  logic [5:0] write_alloc_pair_q;
  logic [5:0] write_alloc_id_q;
  logic       read_alloc_error_q;
  logic       write_alloc_error_q;
  logic [63:0] read_alloc_mask;
  logic [63:0] write_alloc_mask;
  logic [63:0] read_alloc_error_mask;
  logic [63:0] write_alloc_error_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_alloc_valid <= 1'b0;
      write_alloc_valid <= 1'b0;
    end else begin
      read_alloc_valid <= read_alloc;
      write_alloc_valid <= write_alloc;
    end
  end

  always_ff @(posedge clk) begin
    read_alloc_slot <= read_slot;
    read_alloc_pair_q <= read_alloc_pair;
    read_alloc_id_q <= read_alloc_id;
    read_alloc_len_q <= read_alloc_len;
    read_alloc_half_q <= read_alloc_half;
    write_alloc_entry <= write_entry;
    write_alloc_pair_q <= write_alloc_pair;
    write_alloc_id_q <= write_alloc_id;
    read_alloc_error_q <= read_alloc_error;
    write_alloc_error_q <= write_alloc_error;
  end

  always_comb begin
    read_alloc_mask = '0;
    write_alloc_mask = '0;
    read_alloc_mask[read_alloc_slot] = read_alloc_valid;
    write_alloc_mask[write_alloc_entry] = write_alloc_valid;
  end

  // a request released during a mem reset is finished as soon as it is allocated
  assign read_alloc_error_mask = read_alloc_error_q ? read_alloc_mask : '0;
  assign write_alloc_error_mask = write_alloc_error_q ? write_alloc_mask : '0;

  assign read_available = ~read_busy & ~read_outstanding & ~read_alloc_mask;
  assign write_available = ~write_busy & ~write_outstanding & ~write_alloc_mask;

  // A second choice that leaves out the offered slot lets reads take a slot in every cycle. It is
  // computed from registers only, and the take of this cycle just selects between the two.
  logic [63:0] read_slot_mask;
  logic [63:0] read_other;

  always_comb begin
    read_slot_mask = '0;
    read_slot_mask[read_slot] = 1'b1;
  end

  assign read_other = read_available & ~read_slot_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_valid <= 1'b0;
      write_entry_valid <= 1'b0;
    end else begin
      read_slot_valid <= read_alloc ? |read_other : |read_available;
      write_entry_valid <= |write_available;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= read_alloc ? first_index(read_other) : first_index(read_available);
    write_entry <= first_index(write_available);
  end

  assign read_slot_ok = read_slot_valid && read_available[read_slot];
  assign write_entry_ok = write_entry_valid && write_available[write_entry];

  // picked responses
  logic       read_pick_valid;
  logic [5:0] read_pick_slot;
  logic [5:0] read_pick_pair;
  logic [5:0] read_pick_id;
  logic [1:0] read_pick_len;
  logic       read_pick_half;
  logic       read_pick_error;
  logic       write_pick_valid;
  logic [5:0] write_pick_entry;
  logic [5:0] write_pick_pair;
  logic [5:0] write_pick_id;
  logic       write_pick_error;

  // read response in progress
  logic       data_active;
  logic [5:0] data_slot;
  logic       data_from_second;
  logic       data_last;

  // check error queues
  logic [ERROR_DEPTH-1:0][12:0] error_entry [2];
  logic [1:0][1:0]              error_write_pointer;
  logic [1:0][1:0]              error_read_pointer;
  logic [1:0][2:0]              error_count;
  logic [1:0][12:0]             error_head;

  // link credits
  logic [1:0][3:0] credit_count;
  logic [1:0]      credit_ok;

  // macro use in this cycle
  logic first_macro_busy;
  logic second_macro_pending;

  assign first_macro_busy = mem_window && r_event_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_macro_pending <= 1'b0;
    end else begin
      second_macro_pending <= r_accept;
    end
  end

  // send decision
  logic       both_credit;
  logic       data_go;
  logic       choose_read;
  logic       errors_first;
  logic       merged_go;
  logic       read_go;
  logic       write_go;
  logic [1:0] error_ready;
  logic [1:0] error_go;
  logic [1:0] sent;
  logic       prefer_write;
  logic       prefer_error;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      credit_ok[c] = credit_count[c] != 4'd0;
      error_ready[c] = error_count[c] != 3'd0 && credit_ok[c];
      error_head[c] = error_entry[c][error_read_pointer[c]];
    end
  end

  assign both_credit = &credit_ok;
  assign data_go = data_active && both_credit && (data_from_second ? !second_macro_pending : !first_macro_busy);
  assign choose_read = read_pick_valid && !(write_pick_valid && prefer_write);
  assign errors_first = prefer_error && |error_ready;
  assign merged_go = !data_active && both_credit && (read_pick_valid || write_pick_valid) && !errors_first;
  assign read_go = merged_go && choose_read;
  assign write_go = merged_go && !choose_read;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      error_go[c] = !data_active && !merged_go && error_ready[c];
      sent[c] = data_go || merged_go || error_go[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_write <= 1'b0;
      prefer_error <= 1'b0;
    end else begin
      if (read_go) begin
        prefer_write <= 1'b1;
      end else if (write_go) begin
        prefer_write <= 1'b0;
      end
      if (merged_go) begin
        prefer_error <= 1'b1;
      end else if (|error_go) begin
        prefer_error <= 1'b0;
      end
    end
  end

  // read response sequence
  logic       read_free;
  logic [5:0] read_free_slot;
  logic       write_free;

  assign read_free = (read_go && read_pick_error) || (data_go && data_last);
  assign read_free_slot = data_active ? data_slot : read_pick_slot;
  assign write_free = write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_active <= 1'b0;
    end else if (read_go && !read_pick_error) begin
      data_active <= 1'b1;
    end else if (data_go && data_last) begin
      data_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      data_slot <= read_pick_slot;
      data_from_second <= read_pick_len == 2'd1 && read_pick_half;
      data_last <= read_pick_len == 2'd1;
    end else if (data_go) begin
      data_from_second <= 1'b1;
      data_last <= 1'b1;
    end
  end

  // response slot updates
  logic [63:0] read_free_mask;
  logic [63:0] read_respond_mask;
  logic [63:0] read_flush_mask;
  logic [63:0] read_pick_mask;
  logic [63:0] read_candidates;
  logic [5:0]  read_next_pick;
  logic        read_next_valid;
  logic        read_pick_load;

  assign read_candidates = read_done & ~read_picked;
  assign read_pick_load = !read_pick_valid && read_next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next_valid <= 1'b0;
    end else begin
      read_next_valid <= |read_candidates;
    end
  end

  // round robin from the last pick, so that no finished slot waits behind a steady stream of lower ones
  logic [5:0]  read_last_pick;
  logic [63:0] read_later;

  assign read_later = read_candidates & ~((64'd2 << read_last_pick) - 64'd1);

  always_ff @(posedge clk) begin
    if (|read_later) begin
      read_next_pick <= first_index(read_later);
    end else begin
      read_next_pick <= first_index(read_candidates);
    end
    if (read_pick_load) begin
      read_last_pick <= read_next_pick;
    end
  end

  always_comb begin
    read_free_mask = '0;
    read_respond_mask = '0;
    read_pick_mask = '0;
    read_flush_mask = '0;
    read_free_mask[read_free_slot] = read_free;
    read_respond_mask[r_event_id] = r_accept;
    read_pick_mask[read_next_pick] = read_pick_load;
    if (mem_flush) begin
      read_flush_mask = read_busy & ~read_done;
      read_flush_mask[read_staged_slot] = read_flush_mask[read_staged_slot] && !read_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= '0;
      read_done <= '0;
      read_picked <= '0;
    end else begin
      read_busy <= (read_busy | read_alloc_mask) & ~read_free_mask;
      read_done <= ((read_done | read_respond_mask | read_flush_mask) & ~read_free_mask & ~read_alloc_mask) |
                   read_alloc_error_mask;
      read_picked <= (read_picked | read_pick_mask) & ~read_free_mask & ~read_alloc_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (read_respond_mask[k]) begin
        read_error[k] <= r_event_error;
      end else if (read_flush_mask[k] || read_alloc_error_mask[k]) begin
        read_error[k] <= 1'b1;
      end
    end
  end

  // one clock gate per response slot
  for (genvar slot = 0; slot < 64; slot++) begin : g_read_slot
    logic       slot_clk;
    logic [5:0] slot_pair;
    logic [5:0] slot_id;
    logic [1:0] slot_len;
    logic       slot_half;

    clock_gate u_gate (
      .clk    (clk),
      .en     (read_alloc_valid && read_alloc_slot == 6'(slot)),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_pair <= read_alloc_pair_q;
      slot_id <= read_alloc_id_q;
      slot_len <= read_alloc_len_q;
      slot_half <= read_alloc_half_q;
    end

    assign read_pair[slot] = slot_pair;
    assign read_id[slot] = slot_id;
    assign read_len[slot] = slot_len;
    assign read_half[slot] = slot_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pick_valid <= 1'b0;
    end else if (read_pick_load) begin
      read_pick_valid <= 1'b1;
    end else if (read_go) begin
      read_pick_valid <= 1'b0;
    end
  end

  logic read_pick_clk;

  clock_gate u_read_pick_gate (
    .clk    (clk),
    .en     (read_pick_load),
    .test_en(scan_en),
    .gclk   (read_pick_clk)
  );

  always_ff @(posedge read_pick_clk) begin
    read_pick_slot <= read_next_pick;
    read_pick_pair <= read_pair[read_next_pick];
    read_pick_id <= read_id[read_next_pick];
    read_pick_len <= read_len[read_next_pick];
    read_pick_half <= read_half[read_next_pick];
    read_pick_error <= read_error[read_next_pick];
  end

  // write entry updates
  logic [63:0] write_free_mask;
  logic [63:0] write_respond_mask;
  logic [63:0] write_flush_mask;
  logic [63:0] write_pick_mask;
  logic [63:0] write_candidates;
  logic [5:0]  write_next_pick;
  logic        write_next_valid;
  logic        write_pick_load;

  assign write_candidates = write_done & ~write_picked;
  assign write_pick_load = !write_pick_valid && write_next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_next_valid <= 1'b0;
    end else begin
      write_next_valid <= |write_candidates;
    end
  end

  // round robin from the last pick, so that no finished slot waits behind a steady stream of lower ones
  logic [5:0]  write_last_pick;
  logic [63:0] write_later;

  assign write_later = write_candidates & ~((64'd2 << write_last_pick) - 64'd1);

  always_ff @(posedge clk) begin
    if (|write_later) begin
      write_next_pick <= first_index(write_later);
    end else begin
      write_next_pick <= first_index(write_candidates);
    end
    if (write_pick_load) begin
      write_last_pick <= write_next_pick;
    end
  end

  always_comb begin
    write_free_mask = '0;
    write_respond_mask = '0;
    write_pick_mask = '0;
    write_flush_mask = '0;
    write_free_mask[write_pick_entry] = write_free;
    write_respond_mask[b_event_id] = b_accept;
    write_pick_mask[write_next_pick] = write_pick_load;
    if (mem_flush) begin
      write_flush_mask = write_busy & ~write_done;
      write_flush_mask[write_staged_entry] = write_flush_mask[write_staged_entry] && !write_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= '0;
      write_done <= '0;
      write_picked <= '0;
    end else begin
      write_busy <= (write_busy | write_alloc_mask) & ~write_free_mask;
      write_done <= ((write_done | write_respond_mask | write_flush_mask) & ~write_free_mask & ~write_alloc_mask) |
                    write_alloc_error_mask;
      write_picked <= (write_picked | write_pick_mask) & ~write_free_mask & ~write_alloc_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (write_respond_mask[k]) begin
        write_error[k] <= b_event_error;
      end else if (write_flush_mask[k] || write_alloc_error_mask[k]) begin
        write_error[k] <= 1'b1;
      end
    end
  end

  // one clock gate per write entry
  for (genvar entry = 0; entry < 64; entry++) begin : g_write_entry
    logic       entry_clk;
    logic [5:0] entry_pair;
    logic [5:0] entry_id;

    clock_gate u_gate (
      .clk    (clk),
      .en     (write_alloc_valid && write_alloc_entry == 6'(entry)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_pair <= write_alloc_pair_q;
      entry_id <= write_alloc_id_q;
    end

    assign write_pair[entry] = entry_pair;
    assign write_id[entry] = entry_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pick_valid <= 1'b0;
    end else if (write_pick_load) begin
      write_pick_valid <= 1'b1;
    end else if (write_go) begin
      write_pick_valid <= 1'b0;
    end
  end

  logic write_pick_clk;

  clock_gate u_write_pick_gate (
    .clk    (clk),
    .en     (write_pick_load),
    .test_en(scan_en),
    .gclk   (write_pick_clk)
  );

  always_ff @(posedge write_pick_clk) begin
    write_pick_entry <= write_next_pick;
    write_pick_pair <= write_pair[write_next_pick];
    write_pick_id <= write_id[write_next_pick];
    write_pick_error <= write_error[write_next_pick];
  end

  // check error queues
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      err_ready[c] = error_count[c] != 3'(ERROR_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        error_write_pointer[c] <= '0;
        error_read_pointer[c] <= '0;
        error_count[c] <= '0;
      end else begin
        if (err_valid[c] && err_ready[c]) begin
          error_write_pointer[c] <= error_write_pointer[c] + 2'd1;
        end
        if (error_go[c]) begin
          error_read_pointer[c] <= error_read_pointer[c] + 2'd1;
        end
        if (err_valid[c] && err_ready[c] && !error_go[c]) begin
          error_count[c] <= error_count[c] + 3'd1;
        end else if (error_go[c] && !(err_valid[c] && err_ready[c])) begin
          error_count[c] <= error_count[c] - 3'd1;
        end
      end
    end
  end

  // one clock gate per error entry
  for (genvar c = 0; c < 2; c++) begin : g_error
    for (genvar i = 0; i < ERROR_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [12:0] entry_value;

      clock_gate u_gate (
        .clk    (clk),
        .en     (err_valid[c] && err_ready[c] && error_write_pointer[c] == 2'(i)),
        .test_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= {err_write[c], err_pair[c], err_id[c]};
      end

      assign error_entry[c][i] = entry_value;
    end
  end

  // link credits
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        credit_count[c] <= 4'(RSP_CREDITS);
      end else if (sent[c] && !link_credit[c]) begin
        credit_count[c] <= credit_count[c] - 4'd1;
      end else if (link_credit[c] && !sent[c]) begin
        credit_count[c] <= credit_count[c] + 4'd1;
      end
    end
  end

  // response macros: flit 0 and flit 1 of every slot
  logic         first_enable;
  logic         first_write;
  logic [5:0]   first_address;
  logic [255:0] first_data;
  logic         second_enable;
  logic         second_write;
  logic [5:0]   second_address;
  logic [255:0] second_data;

  assign first_write = r_accept;
  assign first_enable = first_write || (data_go && !data_from_second);
  assign first_address = first_write ? r_event_id : data_slot;
  assign second_write = second_macro_pending;
  assign second_enable = second_write || (data_go && data_from_second);
  assign second_address = second_write ? r_event_id : data_slot;

  sram_64x256 u_first (
    .clk       (clk),
    .enable    (first_enable),
    .write     (first_write),
    .address   (first_address),
    .write_data(r_event_data[255:0]),
    .read_data (first_data)
  );

  sram_64x256 u_second (
    .clk       (clk),
    .enable    (second_enable),
    .write     (second_write),
    .address   (second_address),
    .write_data(r_event_data[511:256]),
    .read_data (second_data)
  );

  // headers
  logic [HEADER_W-1:0]      read_header;
  logic [HEADER_W-1:0]      write_header;
  logic [1:0][HEADER_W-1:0] error_header;

  assign read_header = header_bits(1'b0, read_pick_pair, read_pick_id, read_pick_error ? 2'd0 : read_pick_len,
                                   read_pick_error ? STATUS_MEMERR : STATUS_OKAY);
  assign write_header = header_bits(1'b1, write_pick_pair, write_pick_id, 2'd0,
                                    write_pick_error ? STATUS_MEMERR : STATUS_OKAY);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      error_header[c] = header_bits(error_head[c][12], error_head[c][11:6], error_head[c][5:0], 2'd0,
                                    STATUS_CHECKERR);
    end
  end

  // output stage
  // Headers wait here for one cycle, so that they and the macro data reach the links in order.
  logic [1:0]               out_valid;
  logic [1:0]               out_head;
  logic [1:0]               out_tail;
  logic [1:0]               out_from_macro;
  logic                     out_from_second;
  logic [1:0][HEADER_W-1:0] out_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    out_from_second <= data_from_second;
    for (int c = 0; c < 2; c++) begin
      out_head[c] <= !data_go;
      out_from_macro[c] <= data_go;
      if (data_go) begin
        out_tail[c] <= data_last;
      end else if (read_go) begin
        out_tail[c] <= read_pick_error;
      end else begin
        out_tail[c] <= 1'b1;
      end
      if (read_go) begin
        out_header[c] <= read_header;
      end else if (write_go) begin
        out_header[c] <= write_header;
      end else begin
        out_header[c] <= error_header[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      link_valid[c] = out_valid[c];
      link_head[c] = out_head[c];
      link_tail[c] = out_tail[c];
      if (!out_from_macro[c]) begin
        link_flit[c] = '0;
        link_flit[c][OP_LSB +: 4] = out_header[c][0] ? OP_WRESP : OP_RDATA;
        link_flit[c][PAIR_LSB +: HEADER_W - 1] = out_header[c][HEADER_W-1:1];
      end else if (out_from_second) begin
        link_flit[c] = second_data;
      end else begin
        link_flit[c] = first_data;
      end
    end
  end

endmodule
