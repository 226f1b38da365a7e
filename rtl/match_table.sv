// Match table: decides for each queue head whether its header opens a first copy,
// matches a waiting one or is answered with an error, and when each flit may leave
// its queue. The flags of all 512 locations sit in flops, the entries of stored first
// copies in two 256x64 macros (one per way), and a first copy that is still arriving
// lives in its link's open-entry register until its last flit has a slot.
// A sweep reads stored entries in idle way cycles and closes those that timed out or
// whose pair is fenced.
module match_table
  import adrift_pkg::*;
#(
  parameter int NPAIRS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // queue heads
  input  logic [1:0]             head_valid,
  input  logic [1:0]             head_first,
  input  logic [1:0]             head_tail,
  input  logic [1:0][1:0]        head_index,
  input  logic [1:0]             head_malformed,
  input  logic [1:0]             head_excess,
  input  logic [1:0]             head_hdr_bad,
  input  logic [1:0]             head_write,
  input  logic [1:0][5:0]        head_pair,
  input  logic [1:0][5:0]        head_id,
  input  logic [1:0][1:0]        head_len,
  input  logic [1:0]             head_key_ok,
  input  logic [1:0][8:0]        head_loc,
  input  logic [1:0][4:0]        head_tag,
  input  logic [1:0][ADDR_W-1:0] head_addr,
  input  logic [1:0]             fill_valid,
  input  logic [1:0]             fill_buffer,
  input  logic [1:0][8:0]        fill_location,
  input  logic [1:0]             head_buffer,
  input  logic [1:0][1:0][8:0]   buffer_location,
  output logic [1:0]             pop,

  // configuration and fences
  input  logic [15:0]            cfg_timeout,
  input  logic [NPAIRS-1:0]      fence_state,

  // payload buffer
  input  logic [1:0]             write_avail,
  input  logic                   write_level,
  input  logic                   slots_gone,
  input  logic [1:0]             alloc_ok,
  input  logic [1:0]             alloc_fail,
  input  logic [1:0][SLOT_W-1:0] alloc_slot,
  input  logic                   free_room,
  output logic [1:0]             p2_write,
  output logic [1:0]             p2_read,
  output logic [1:0]             p2_read_hdr,
  output logic [1:0]             p2_bank,
  output logic [1:0]             p2_write_bank,
  output logic [1:0][7:0]        p2_addr,
  output logic [1:0][7:0]        p2_hdr_addr,
  output logic                   sweep_read,
  output logic [SLOT_W-1:0]      sweep_read_slot,
  input  logic                   sweep_read_go,
  input  logic [1:0][ADDR_W-1:0] bank_header_addr,
  output logic [2:0]             free_push,
  output logic [2:0][29:0]       free_data,

  // compare stage
  output logic [1:0]             p3_valid,
  output logic [1:0][1:0]        p3_kind,
  output logic [1:0]             p3_first,
  output logic [1:0]             p3_tail,
  output logic [1:0][1:0]        p3_index,
  output logic [1:0][1:0]        p3_twin,
  output logic [1:0][2:0]        p3_fail_kind,
  output logic [1:0][2:0]        p3_err_kind,
  output logic [1:0][5:0]        p3_pair,
  output logic [1:0][5:0]        p3_id,
  output logic [1:0]             p3_write,
  output logic [1:0]             p3_owner_write,
  output logic [1:0]             p3_pair_ok,
  input  logic [1:0]             lane_close,
  input  logic [1:0]             lane_diverged,
  input  logic [1:0]             lane_room,
  input  logic                   event_room,

  // closes of waiting entries
  output logic                   mt_valid,
  output logic                   mt_copy,
  output logic                   mt_write,
  output logic [5:0]             mt_pair,
  output logic [5:0]             mt_id,
  output logic [2:0]             mt_kind,
  output logic [ADDR_W-1:0]      mt_addr,

  // pacing
  output logic [1:0]             open_valid,
  output logic [1:0][5:0]        open_pair,
  output logic [1:0]             match_valid,
  output logic [1:0][5:0]        match_pair,
  output logic                   raise_valid,
  output logic [5:0]             raise_pair,
  output logic                   answer_busy
);

  // link packet classes
  localparam logic [1:0] CLS_DROP = 2'd0;
  localparam logic [1:0] CLS_FIRST = 2'd1;
  localparam logic [1:0] CLS_TRAIL = 2'd2;

  // header decisions and trailing sources
  localparam logic [1:0] HDR_ERROR = 2'd0;
  localparam logic [1:0] HDR_FIRST = 2'd1;
  localparam logic [1:0] HDR_TRAIL = 2'd2;
  localparam logic [1:0] SRC_STORED = 2'd0;
  localparam logic [1:0] SRC_WAITING = 2'd1;
  localparam logic [1:0] SRC_OPEN = 2'd2;
  localparam logic [1:0] SRC_SAME = 2'd3;

  // stage kinds and twin plans
  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_TRAIL = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_FIRST = 2'd3;
  localparam logic [2:0] PLAN_NONE = 3'd0;
  localparam logic [2:0] PLAN_READ = 3'd1;
  localparam logic [2:0] PLAN_HEADER = 3'd2;
  localparam logic [2:0] PLAN_LOCKSTEP = 3'd3;
  localparam logic [2:0] PLAN_MISSING = 3'd4;
  localparam logic [1:0] TWIN_LOCKSTEP = 2'd2;
  localparam logic [1:0] TWIN_MISSING = 2'd3;

  // entry fields
  localparam int E_PAIR = 0;
  localparam int E_ID = 6;
  localparam int E_LEN = 12;
  localparam int E_WRITE = 14;
  localparam int E_OWNER = 15;
  localparam int E_SLOT = 16;
  localparam int E_STAMP = 43;

  // flag arrays
  localparam logic [1:0] FLAG_VALID = 2'd0;
  localparam logic [1:0] FLAG_OWNER = 2'd1;
  localparam logic [1:0] FLAG_BANK = 2'd2;

  // sweep states
  localparam logic [2:0] SWEEP_IDLE = 3'd0;
  localparam logic [2:0] SWEEP_READ = 3'd1;
  localparam logic [2:0] SWEEP_DECIDE = 3'd2;
  localparam logic [2:0] SWEEP_CLOSE = 3'd3;
  localparam logic [2:0] SWEEP_ADDR = 3'd4;
  localparam logic [2:0] SWEEP_ADDR_WAIT = 3'd5;
  localparam logic [2:0] SWEEP_ISSUE = 3'd6;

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

  function automatic logic [2:0] present_by_len(input logic [1:0] len);
    return {len == 2'd2, len != 2'd0, 1'b1};
  endfunction

  // coarse time
  logic [5:0]  prescale;
  logic [15:0] tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
    end else begin
      prescale <= prescale + 6'd1;
      if (prescale == 6'd63) begin
        tick <= tick + 16'd1;
      end
    end
  end

  // location flags
  logic [1:0][255:0] valid_flag;
  logic [1:0][255:0] owner_flag;
  logic [1:0][255:0] bank_flag;

  // flag changes of the last cycle
  logic [1:0]       update_first;
  logic [1:0][8:0]  update_first_loc;
  logic [1:0]       update_trail;
  logic [1:0][8:0]  update_trail_loc;
  logic             update_close;
  logic [8:0]       update_close_loc;
  logic [1:0]       update_ew;
  logic [1:0][7:0]  update_ew_set;
  logic [1:0]       update_ew_bank;

  function automatic logic [1:0] pending_set(input logic [8:0] loc);
    return {update_first[1] && update_first_loc[1] == loc, update_first[0] && update_first_loc[0] == loc};
  endfunction

  function automatic logic pending_clear(input logic [8:0] loc);
    return (update_trail[0] && update_trail_loc[0] == loc) || (update_trail[1] && update_trail_loc[1] == loc)
        || (update_close && update_close_loc == loc);
  endfunction

  // open entries, one per link
  logic [1:0]                  oe_active;
  logic [1:0]                  oe_linked;
  logic [1:0][1:0]             oe_link_seq;
  logic [1:0]                  oe_tail_popped;
  logic [1:0][1:0]             oe_popped;
  logic [1:0][8:0]             oe_loc;
  logic [1:0][5:0]             oe_pair;
  logic [1:0][5:0]             oe_id;
  logic [1:0]                  oe_write;
  logic [1:0][1:0]             oe_len;
  logic [1:0][ADDR_W-1:0]      oe_addr;
  logic [1:0][15:0]            oe_stamp;
  logic [1:0][2:0][SLOT_W-1:0] oe_slot;
  logic [1:0][2:0]             oe_present;
  logic [1:0]                  malformed_seen;

  // entries waiting for their match SRAM write, three per link
  localparam int EW_DEPTH = 3;

  logic [1:0][EW_DEPTH-1:0]       ew_valid;
  logic [1:0][EW_DEPTH-1:0]       ew_cancel;
  logic [1:0][EW_DEPTH-1:0][8:0]  ew_loc;
  logic [1:0][EW_DEPTH-1:0][63:0] ew_entry;

  // aborted open entries waiting for the close port
  logic [1:0]                  cl_valid;
  logic [1:0][8:0]             cl_loc;
  logic [1:0][5:0]             cl_pair;
  logic [1:0][5:0]             cl_id;
  logic [1:0]                  cl_write;
  logic [1:0][2:0]             cl_kind;
  logic [1:0][ADDR_W-1:0]      cl_addr;
  logic [1:0][2:0][SLOT_W-1:0] cl_slot;
  logic [1:0][2:0]             cl_present;

  // trailing packets, four per link
  logic [1:0][3:0]                  tc_active;
  logic [1:0][3:0]                  tc_linked;
  logic [1:0][3:0]                  tc_owner_write;
  logic [1:0][3:0]                  tc_fail;
  logic [1:0][3:0][2:0]             tc_fail_kind;
  logic [1:0][3:0]                  tc_fault;
  logic [1:0][3:0][1:0]             tc_popped;
  logic [1:0][3:0][2:0][SLOT_W-1:0] tc_slot;
  logic [1:0][3:0][2:0]             tc_present;
  logic [1:0][3:0][2:0]             tc_gone;

  // link packet state
  logic [1:0][1:0] cls;
  logic [1:0][1:0] seq;
  logic [1:0]      cur_write;
  logic [1:0][5:0] cur_pair;
  logic [1:0][5:0] cur_id;
  logic [1:0]      cur_pair_ok;
  logic [1:0]      delayed;

  // payload stage
  logic [1:0]        p2_valid;
  logic [1:0][1:0]   p2_kind;
  logic [1:0]        p2_first;
  logic [1:0]        p2_tail;
  logic [1:0][1:0]   p2_index;
  logic [1:0][2:0]   p2_plan;
  logic [1:0][2:0]   p2_fail_kind;
  logic [1:0][2:0]   p2_err_kind;
  logic [1:0]        p2_store;
  logic [1:0]        p2_complete;
  logic [1:0]        p2_bank_q;
  logic [1:0]        p2_wbank_q;
  logic [1:0][7:0]   p2_addr_q;
  logic [1:0]        p2_way;
  logic [1:0][1:0]   p2_seq;
  logic [1:0][5:0]   p2_pair;
  logic [1:0][5:0]   p2_id;
  logic [1:0]        p2_own_write;
  logic [1:0]        p2_pair_ok;
  logic [1:0][1:0]   p3_seq;

  logic [1:0][1:0]   p4_seq;

  // trailing packet at the queue head, a copy of its entry below
  logic [1:0]                  cur_active;
  logic [1:0]                  cur_linked;
  logic [1:0][1:0]             cur_popped;
  logic [1:0]                  cur_fail;
  logic [1:0][2:0]             cur_fail_kind;
  logic [1:0][2:0][SLOT_W-1:0] cur_slot;
  logic [1:0][2:0]             cur_present;
  logic [1:0][2:0]             cur_gone;
  logic [1:0]                  next_free;

  // match SRAMs
  logic [1:0]       way_ce;
  logic [1:0]       way_we;
  logic [1:0][7:0]  way_addr;
  logic [1:0][63:0] way_wdata;
  logic [1:0][63:0] way_rdata;

  for (genvar w = 0; w < 2; w++) begin : g_way
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (way_ce[w]),
      .we    (way_we[w]),
      .addr  (way_addr[w]),
      .wdata (way_wdata[w]),
      .rdata (way_rdata[w])
    );
  end

  // entries read in the payload stage
  logic [1:0][63:0] p2_entry;
  logic [1:0]       p2_entry_here;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      p2_entry[c] = way_rdata[p2_way[c]];
      p2_entry_here[c] = p2_valid[c] && p2_kind[c] == KIND_TRAIL && p2_plan[c] == PLAN_HEADER;
    end
  end

  // payload stage commands
  logic [1:0] p2_abort;
  logic [1:0] p2_done;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      p2_write[c] = p2_valid[c] && p2_store[c] && oe_active[c];
      p2_read[c] = p2_valid[c] && p2_kind[c] == KIND_TRAIL && p2_plan[c] == PLAN_READ;
      p2_read_hdr[c] = p2_entry_here[c];
      p2_bank[c] = p2_bank_q[c];
      p2_write_bank[c] = p2_wbank_q[c];
      p2_addr[c] = p2_addr_q[c];
      p2_hdr_addr[c] = p2_entry[c][E_SLOT +: 8];
      p2_abort[c] = p2_write[c] && alloc_fail[c];
      p2_done[c] = p2_write[c] && p2_complete[c] && alloc_ok[c];
    end
  end

  // Flags of both head buffers of each link are looked up when a buffer is filled and
  // kept current with the registered flag changes, so the queue head finds them in a
  // register.
  logic [1:0][1:0] buffer_flag_valid;
  logic [1:0][1:0] buffer_flag_owner;
  logic [1:0][1:0] buffer_flag_bank;
  logic [1:0][1:0] ahead_valid;
  logic [1:0][1:0] ahead_owner;
  logic [1:0][1:0] ahead_bank;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 2; b++) begin
        logic [8:0] loc;
        loc = buffer_location[c][b];
        ahead_valid[c][b] = buffer_flag_valid[c][b];
        ahead_owner[c][b] = buffer_flag_owner[c][b];
        ahead_bank[c][b] = buffer_flag_bank[c][b];
        if (pending_set(loc) != 2'b00) begin
          ahead_valid[c][b] = 1'b1;
          ahead_owner[c][b] = pending_set(loc) == 2'b10;
        end
        if (pending_clear(loc)) begin
          ahead_valid[c][b] = 1'b0;
        end
        for (int w = 0; w < 2; w++) begin
          if (update_ew[w] && loc == {1'(w), update_ew_set[w]}) begin
            ahead_bank[c][b] = update_ew_bank[w];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 2; b++) begin
        if (fill_valid[c] && fill_buffer[c] == 1'(b)) begin
          buffer_flag_valid[c][b] <= fill_flag(valid_flag, fill_location[c], FLAG_VALID);
          buffer_flag_owner[c][b] <= fill_flag(owner_flag, fill_location[c], FLAG_OWNER);
          buffer_flag_bank[c][b] <= fill_flag(bank_flag, fill_location[c], FLAG_BANK);
        end else begin
          buffer_flag_valid[c][b] <= ahead_valid[c][b];
          buffer_flag_owner[c][b] <= ahead_owner[c][b];
          buffer_flag_bank[c][b] <= ahead_bank[c][b];
        end
      end
    end
  end

  // A fill reads the flag arrays, then the changes that are written at the same edge.
  function automatic logic fill_flag(
    input logic [1:0][255:0] flags,
    input logic [8:0]        loc,
    input logic [1:0]        kind
  );
    logic value;
    value = flags[loc[8]][loc[7:0]];
    if (kind == FLAG_BANK) begin
      for (int w = 0; w < 2; w++) begin
        if (update_ew[w] && loc == {1'(w), update_ew_set[w]}) begin
          value = update_ew_bank[w];
        end
      end
    end else if (kind == FLAG_OWNER) begin
      if (pending_set(loc) != 2'b00) begin
        value = pending_set(loc) == 2'b10;
      end
    end else begin
      if (pending_set(loc) != 2'b00) begin
        value = 1'b1;
      end
      if (pending_clear(loc)) begin
        value = 1'b0;
      end
    end
    return value;
  endfunction

  // header decisions
  logic [1:0]      hdr;
  logic [1:0]      pair_ok;
  logic [1:0]      fenced;
  logic [1:0]      closing_hit;
  logic [1:0]      open_hit;
  logic [1:0][EW_DEPTH-1:0] wait_hit;
  logic [1:0]      flag_valid;
  logic [1:0]      flag_owner;
  logic [1:0]      flag_bank;
  logic [1:0][1:0] hdr_class;
  logic [1:0][1:0] hdr_src;
  logic [1:0][2:0] hdr_err;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      hdr[c] = head_valid[c] && head_first[c];
      pair_ok[c] = 32'(head_pair[c]) < NPAIRS;
      fenced[c] = head_key_ok[c] && pair_fenced(fence_state, head_pair[c]);
      closing_hit[c] = (cl_valid[0] && cl_loc[0] == head_loc[c]) || (cl_valid[1] && cl_loc[1] == head_loc[c]);
      open_hit[c] = oe_active[1-c] && !oe_linked[1-c] && oe_loc[1-c] == head_loc[c];
      for (int k = 0; k < EW_DEPTH; k++) begin
        wait_hit[c][k] = ew_valid[1-c][k] && !ew_cancel[1-c][k] && ew_loc[1-c][k] == head_loc[c];
      end
      flag_valid[c] = ahead_valid[c][head_buffer[c]];
      flag_owner[c] = ahead_owner[c][head_buffer[c]];
      flag_bank[c] = ahead_bank[c][head_buffer[c]];
    end
    for (int c = 0; c < 2; c++) begin
      hdr_err[c] = '0;
      hdr_src[c] = SRC_STORED;
      if (head_hdr_bad[c]) begin
        hdr_class[c] = HDR_ERROR;
        hdr_err[c] = DIV_MALFORMED;
      end else if (fenced[c] || closing_hit[c]) begin
        hdr_class[c] = HDR_ERROR;
      end else if (flag_valid[c] && flag_owner[c] == 1'(c)) begin
        hdr_class[c] = HDR_ERROR;
        hdr_err[c] = DIV_ID_REUSE;
      end else if (flag_valid[c]) begin
        hdr_class[c] = HDR_TRAIL;
        hdr_src[c] = open_hit[c] ? SRC_OPEN : wait_hit[c] != '0 ? SRC_WAITING : SRC_STORED;
      end else if (c == 1 && hdr[0] && head_loc[0] == head_loc[1] && hdr_class[0] == HDR_FIRST) begin
        hdr_class[c] = HDR_TRAIL;
        hdr_src[c] = SRC_SAME;
      end else begin
        hdr_class[c] = HDR_FIRST;
      end
    end
  end

  // views of the trailing packet and its twin flits
  logic [1:0][1:0]        tc_next_index;
  logic [1:0]             oe_for_tc;
  logic [1:0]             twin_at_p2;
  logic [1:0]             twin_present;
  logic [1:0]             twin_gone;
  logic [1:0][SLOT_W-1:0] twin_slot;
  logic [1:0]             twin_lockstep;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0] k;
      logic [1:0] i;
      logic [2:0] entry_present;
      k = seq[c];
      // index 3 only marks flits past the longest packet, which never read a twin
      i = head_index[c] == 2'd3 ? 2'd2 : head_index[c];
      tc_next_index[c] = k + 2'd1;
      oe_for_tc[c] = oe_active[1-c] && oe_linked[1-c] && oe_link_seq[1-c] == k;
      twin_at_p2[c] = cur_linked[c] && oe_for_tc[c] && p2_valid[1-c] && p2_store[1-c] && p2_index[1-c] == i;
      entry_present = present_by_len(p2_entry[c][E_LEN +: 2]);
      twin_present[c] = cur_present[c][i]
                     || (twin_at_p2[c] && p2_write[1-c] && alloc_ok[1-c])
                     || (p2_entry_here[c] && p2_seq[c] == k && entry_present[i]);
      twin_gone[c] = cur_gone[c][i] || (twin_at_p2[c] && !(p2_write[1-c] && alloc_ok[1-c]));
      if (twin_at_p2[c]) begin
        twin_slot[c] = alloc_slot[1-c];
      end else if (p2_entry_here[c] && p2_seq[c] == k) begin
        twin_slot[c] = p2_entry[c][E_SLOT + 9*i +: 9];
      end else begin
        twin_slot[c] = cur_slot[c][i];
      end
      twin_lockstep[c] = oe_for_tc[c] && cls[1-c] == CLS_FIRST && head_valid[1-c] && !head_first[1-c]
                      && !head_excess[1-c] && !head_malformed[1-c] && head_index[1-c] == i;
    end
  end

  // open entry of the other link seen by a trailing header
  logic [1:0]             open_hdr_present;
  logic [1:0]             open_hdr_gone;
  logic [1:0][SLOT_W-1:0] open_hdr_slot;
  logic [1:0][63:0]       wait_entry;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic at_p2;
      at_p2 = p2_valid[1-c] && p2_store[1-c] && p2_first[1-c] && oe_active[1-c];
      open_hdr_present[c] = oe_present[1-c][0] || (at_p2 && alloc_ok[1-c]);
      open_hdr_gone[c] = at_p2 && !alloc_ok[1-c];
      open_hdr_slot[c] = oe_present[1-c][0] ? oe_slot[1-c][0] : alloc_slot[1-c];
      wait_entry[c] = '0;
      for (int k = 0; k < EW_DEPTH; k++) begin
        wait_entry[c] = wait_entry[c] | (wait_hit[c][k] ? ew_entry[1-c][k] : 64'd0);
      end
    end
  end

  // sweep state
  localparam int IDS = ids_of(NPAIRS);
  localparam int ID_W = $clog2(IDS);

  logic [2:0]      sweep_state;
  logic            sweep_draining;
  logic [NPAIRS-1:0] fence_seen;
  logic [NPAIRS-1:0] drain_pending;
  logic              drain_done;
  logic [NPAIRS-1:0] drain_left;
  logic [8:0]        sweep_loc_next;
  logic [5:0]        drain_finished;
  logic [5:0]      drain_pair;
  logic [ID_W-1:0] drain_id;
  logic [8:0]      drain_loc;
  logic            drain_stored;
  logic            sweep_addr_done;
  logic [ADDR_W-1:0] sweep_addr;
  logic            sweep_way;
  logic [1:0][7:0] sweep_ptr;
  logic [8:0]      sweep_loc;
  logic [63:0]     sweep_entry;
  logic            sweep_live;
  logic            sweep_candidate;
  logic            sweep_loc_stored;
  logic            sweep_need;

  // A location holds a stored entry when its flag is set and its entry is not open,
  // waiting for its write or closing.
  function automatic logic entry_stored(input logic [8:0] loc);
    logic elsewhere;
    elsewhere = 1'b0;
    for (int c = 0; c < 2; c++) begin
      elsewhere = elsewhere || (oe_active[c] && oe_loc[c] == loc) || (cl_valid[c] && cl_loc[c] == loc);
      for (int k = 0; k < EW_DEPTH; k++) begin
        elsewhere = elsewhere || (ew_valid[c][k] && ew_loc[c][k] == loc);
      end
    end
    return !elsewhere && !pending_clear(loc) && (valid_flag[loc[8]][loc[7:0]] || pending_set(loc) != 2'b00);
  endfunction

  // flit plans and resource needs
  logic [1:0]             ready;
  logic [1:0]             need_way;
  logic [1:0]             need_read;
  logic [1:0]             need_write;
  logic [1:0]             read_bank;
  logic [1:0]             lockstep;
  logic [1:0]             first_flit;
  logic [1:0][1:0]        plan_kind;
  logic [1:0][2:0]        plan;
  logic [1:0][SLOT_W-1:0] plan_slot;
  logic [1:0][2:0]        plan_fail;
  logic [1:0]             plan_store;
  logic [1:0]             plan_complete;
  logic [1:0][1:0]        ew_count;
  logic [1:0]             ew_room;
  logic                   flow_ok;

  assign flow_ok = event_room && free_room;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ew_count[c] = '0;
      for (int k = 0; k < EW_DEPTH; k++) begin
        ew_count[c] = ew_count[c] + 2'(ew_valid[c][k]);
      end
      ew_room[c] = 32'(ew_count[c]) + 32'(p2_valid[c] && p2_complete[c]) < EW_DEPTH;
      ready[c] = 1'b0;
      need_way[c] = 1'b0;
      need_read[c] = 1'b0;
      need_write[c] = 1'b0;
      read_bank[c] = 1'b0;
      plan_kind[c] = KIND_DROP;
      plan[c] = PLAN_NONE;
      plan_slot[c] = '0;
      plan_fail[c] = '0;
      plan_store[c] = 1'b0;
      plan_complete[c] = 1'b0;
      lockstep[c] = 1'b0;
      first_flit[c] = 1'b0;
      if (!head_valid[c]) begin
        ready[c] = 1'b0;
      end else if (head_first[c] && sweep_need && head_loc[c] == sweep_loc) begin
        // a header waits while the sweep closes its location
        ready[c] = 1'b0;
      end else if (head_first[c]) begin
        case (hdr_class[c])
          HDR_ERROR: begin
            plan_kind[c] = KIND_ERROR;
            ready[c] = flow_ok;
          end
          HDR_FIRST: begin
            plan_kind[c] = KIND_FIRST;
            plan_store[c] = 1'b1;
            plan_complete[c] = head_tail[c];
            need_write[c] = !slots_gone;
            first_flit[c] = 1'b1;
            ready[c] = flow_ok && (!oe_active[c] || oe_tail_popped[c]) && !cl_valid[c] && !p2_abort[c] && !malformed_seen[c]
                    && (!head_tail[c] || ew_room[c]) && (write_avail != 2'b00 || slots_gone);
          end
          default: begin
            plan_kind[c] = KIND_TRAIL;
            ready[c] = flow_ok && lane_room[c] && next_free[c];
            case (hdr_src[c])
              SRC_STORED: begin
                plan[c] = PLAN_HEADER;
                need_way[c] = 1'b1;
                need_read[c] = 1'b1;
                read_bank[c] = flag_bank[c];
              end
              SRC_WAITING: begin
                plan[c] = PLAN_READ;
                plan_slot[c] = wait_entry[c][E_SLOT +: 9];
                need_read[c] = 1'b1;
                read_bank[c] = plan_slot[c][8];
              end
              SRC_OPEN: begin
                if (open_hdr_present[c]) begin
                  plan[c] = PLAN_READ;
                  plan_slot[c] = open_hdr_slot[c];
                  need_read[c] = 1'b1;
                  read_bank[c] = plan_slot[c][8];
                end else begin
                  plan[c] = PLAN_MISSING;
                  plan_fail[c] = open_hdr_gone[c] ? DIV_NO_SLOT : DIV_HEADER;
                end
              end
              default: begin
                plan[c] = PLAN_LOCKSTEP;
                lockstep[c] = 1'b1;
              end
            endcase
          end
        endcase
      end else if (head_excess[c] || cls[c] == CLS_DROP) begin
        ready[c] = 1'b1;
      end else if (cls[c] == CLS_FIRST) begin
        plan_kind[c] = KIND_FIRST;
        ready[c] = flow_ok && !cl_valid[c] && !p2_abort[c] && !malformed_seen[c];
        if (head_malformed[c]) begin
          plan_kind[c] = KIND_DROP;
        end else begin
          plan_store[c] = 1'b1;
          plan_complete[c] = head_tail[c];
          need_write[c] = !slots_gone;
          first_flit[c] = 1'b1;
          ready[c] = ready[c] && (!head_tail[c] || ew_room[c]) && (write_avail != 2'b00 || slots_gone);
        end
      end else begin
        plan_kind[c] = KIND_TRAIL;
        ready[c] = flow_ok && lane_room[c];
        if (!cur_active[c]) begin
          plan_kind[c] = KIND_DROP;
          ready[c] = 1'b1;
        end else if (head_malformed[c]) begin
          plan[c] = PLAN_MISSING;
          plan_fail[c] = DIV_MALFORMED;
        end else if (!cur_linked[c] || cur_popped[c] > head_index[c]) begin
          if (twin_present[c]) begin
            plan[c] = PLAN_READ;
            plan_slot[c] = twin_slot[c];
            need_read[c] = 1'b1;
            read_bank[c] = twin_slot[c][8];
          end else begin
            plan[c] = PLAN_MISSING;
            plan_fail[c] = twin_gone[c] ? DIV_NO_SLOT : cur_fail[c] ? cur_fail_kind[c] : DIV_HEADER;
          end
        end else if (twin_lockstep[c]) begin
          plan[c] = PLAN_LOCKSTEP;
          lockstep[c] = 1'b1;
        end else if (cur_fail[c]) begin
          plan[c] = PLAN_MISSING;
          plan_fail[c] = cur_fail_kind[c];
        end else begin
          ready[c] = 1'b0;
        end
      end
    end
  end

  // joint grant of ways, banks and slots
  logic       link0_older;
  logic [1:0] lose;
  logic [1:0] grant;
  logic [1:0] read_lost;

  assign link0_older = 5'(head_tag[1] - head_tag[0]) < 5'd16;

  always_comb begin
    logic younger;
    lose = '0;
    read_lost = '0;
    younger = link0_older;
    if (ready[0] && ready[1]) begin
      if (need_way[0] && need_way[1] && head_loc[0][8] == head_loc[1][8]) begin
        lose[younger] = 1'b1;
      end
      if (need_read[0] && need_read[1] && read_bank[0] == read_bank[1]) begin
        lose[younger] = 1'b1;
      end
      if (need_write[0] && need_write[1] && !(write_avail[0] && write_avail[1])) begin
        lose[younger] = 1'b1;
      end
      for (int r = 0; r < 2; r++) begin
        if (need_read[r] && need_write[1-r] && !write_avail[!read_bank[r]]) begin
          if (delayed[r]) begin
            lose[1-r] = 1'b1;
          end else begin
            lose[r] = 1'b1;
            read_lost[r] = 1'b1;
          end
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      grant[c] = ready[c] && !lose[c];
    end
    // A trailing flit in lockstep leaves with its twin, which is written in the payload
    // stage while the trailing flit passes it and is compared from there.
    pop[0] = grant[0] && (!lockstep[0] || (grant[1] && first_flit[1]));
    pop[1] = grant[1] && (!lockstep[1] || (grant[0] && first_flit[0]));
  end

  // Each write's bank is chosen with the grant: the bank that the other link's read
  // leaves, else the bank with more free slots.
  logic       write_pick;
  logic [1:0] write_bank;

  always_comb begin
    write_pick = write_avail[write_level] ? write_level : !write_level;
    for (int c = 0; c < 2; c++) begin
      if (grant[1-c] && need_read[1-c]) begin
        write_bank[c] = !read_bank[1-c];
      end else if (grant[1-c] && need_write[1-c]) begin
        write_bank[c] = c == 0 ? write_pick : !write_pick;
      end else begin
        write_bank[c] = write_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (pop[c]) begin
          delayed[c] <= 1'b0;
        end else if (read_lost[c]) begin
          delayed[c] <= 1'b1;
        end
      end
    end
  end


  // Both ways are scanned at once. The picked location is registered and read in the
  // next cycle, so the SRAM address comes from a register and not from the drain and
  // pointer logic. In that cycle the lookup of its way checks the flags again,
  // because a header can claim the entry meanwhile.
  logic [1:0][8:0] sweep_at;
  logic [1:0][8:0] sweep_look;
  logic [1:0]      sweep_look_stored;
  logic [1:0]      sweep_stored;
  logic            sweep_pick;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      sweep_at[w] = {1'(w), sweep_ptr[w]};
      sweep_look[w] = sweep_state == SWEEP_ISSUE ? {1'(w), sweep_loc[7:0]} : sweep_at[w];
      sweep_look_stored[w] = entry_stored(sweep_look[w]);
      sweep_stored[w] = sweep_state == SWEEP_IDLE && sweep_look_stored[w];
    end
    sweep_pick = sweep_stored[sweep_way] ? sweep_way : !sweep_way;
    sweep_loc_stored = sweep_state == SWEEP_ISSUE && sweep_look_stored[sweep_way];
  end

  assign drain_left = drain_pending & ~(drain_done ? pair_bit(drain_finished) : '0);
  assign sweep_candidate = drain_left != '0 ? drain_stored : sweep_stored != 2'b00;
  assign sweep_loc_next = drain_left != '0 ? drain_loc : sweep_at[sweep_pick];

  // A newly fenced pair is drained first: its IDs are walked through their locations
  // instead of waiting for the sweep to come round.
  always_comb begin
    logic [8:0] key;
    drain_pair = '0;
    for (int p = NPAIRS - 1; p >= 0; p--) begin
      if (drain_left[p]) begin
        drain_pair = 6'(p);
      end
    end
    key = 9'((32'(drain_pair) << ID_W) | 32'(drain_id));
    drain_loc = {key[0] ^ key[ID_W], key[8:1]};
    drain_stored = sweep_state == SWEEP_IDLE && entry_stored(drain_loc);
  end

  // Match SRAM ports: a header read first, then an entry write, then the sweep. The
  // read goes out for a ready header that needs it, the older of two in one way,
  // whether or not the header leaves the queue in this cycle.
  logic [1:0]      ew_go;
  logic [1:0]      ew_drop;
  logic [1:0]      way_ew;
  logic [1:0][7:0] way_ew_set;
  logic [1:0]      way_ew_link;
  logic [1:0]      way_hdr;
  logic [1:0][7:0] way_hdr_set;
  logic [1:0]      sweep_issue;

  always_comb begin
    way_hdr = '0;
    way_hdr_set = '0;
    for (int c = 0; c < 2; c++) begin
      if (ready[c] && need_way[c] && !(ready[1-c] && need_way[1-c] && head_loc[1-c][8] == head_loc[c][8]
                                       && (c == 0 ? !link0_older : link0_older))) begin
        way_hdr[head_loc[c][8]] = 1'b1;
        way_hdr_set[head_loc[c][8]] = head_loc[c][7:0];
      end
    end
    way_ew = '0;
    way_ew_set = '0;
    way_ew_link = '0;
    for (int c = 0; c < 2; c++) begin
      ew_drop[c] = ew_valid[c][0] && ew_cancel[c][0];
      ew_go[c] = 1'b0;
      if (ew_valid[c][0] && !ew_cancel[c][0] && !way_ew[ew_loc[c][0][8]] && !way_hdr[ew_loc[c][0][8]]) begin
        ew_go[c] = 1'b1;
        way_ew[ew_loc[c][0][8]] = 1'b1;
        way_ew_set[ew_loc[c][0][8]] = ew_loc[c][0][7:0];
        way_ew_link[ew_loc[c][0][8]] = 1'(c);
      end
    end
    for (int w = 0; w < 2; w++) begin
      sweep_issue[w] = sweep_loc_stored && sweep_way == 1'(w) && !way_ew[w] && !way_hdr[w];
      way_ce[w] = way_ew[w] || way_hdr[w] || sweep_issue[w];
      way_we[w] = way_ew[w] && !way_hdr[w];
      way_addr[w] = way_hdr[w] ? way_hdr_set[w] : way_ew[w] ? way_ew_set[w] : sweep_loc[7:0];
      way_wdata[w] = ew_entry[way_ew_link[w]][0];
    end
  end

  // closes: aborted open entries first, then the sweep
  logic                   close_room;
  logic [1:0]             cl_take;
  logic                   sweep_take;
  logic                   sweep_timed_out;
  logic                   sweep_fenced;
  logic [1:0]             match_now;
  logic [8:0]             mt_loc;
  logic [2:0][SLOT_W-1:0] mt_slot;
  logic [2:0]             mt_present;

  assign close_room = event_room && free_room;
  // age and fence of the read entry are registered before the close decision
  always_ff @(posedge clk) begin
    sweep_timed_out <= 16'(tick - sweep_entry[E_STAMP +: 16]) > cfg_timeout;
    sweep_fenced <= pair_fenced(fence_state, sweep_entry[E_PAIR +: 6]);
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      match_now[c] = pop[c] && hdr[c] && hdr_class[c] == HDR_TRAIL && head_loc[c] == sweep_loc;
    end
    sweep_need = sweep_state == SWEEP_CLOSE && sweep_live && (sweep_fenced || (sweep_timed_out && sweep_addr_done));
    cl_take[0] = cl_valid[0] && close_room;
    cl_take[1] = cl_valid[1] && !cl_valid[0] && close_room;
    sweep_take = sweep_need && cl_valid == 2'b00 && close_room;
    mt_valid = cl_take != 2'b00 || sweep_take;
    if (cl_take != 2'b00) begin
      mt_copy = cl_take[1];
      mt_write = cl_write[cl_take[1]];
      mt_pair = cl_pair[cl_take[1]];
      mt_id = cl_id[cl_take[1]];
      mt_kind = cl_kind[cl_take[1]];
      mt_addr = cl_addr[cl_take[1]];
      mt_loc = cl_loc[cl_take[1]];
      mt_slot = cl_slot[cl_take[1]];
      mt_present = cl_present[cl_take[1]];
    end else begin
      mt_copy = sweep_entry[E_OWNER];
      mt_write = sweep_entry[E_WRITE];
      mt_pair = sweep_entry[E_PAIR +: 6];
      mt_id = sweep_entry[E_ID +: 6];
      mt_kind = sweep_fenced ? 3'd0 : DIV_TIMEOUT;
      mt_addr = sweep_addr;
      mt_loc = sweep_loc;
      mt_slot[0] = sweep_entry[E_SLOT +: 9];
      mt_slot[1] = sweep_entry[E_SLOT + 9 +: 9];
      mt_slot[2] = sweep_entry[E_SLOT + 18 +: 9];
      mt_present = present_by_len(sweep_entry[E_LEN +: 2]);
    end
    raise_valid = mt_valid && mt_kind != 3'd0;
    raise_pair = mt_pair;
  end

  assign sweep_read = sweep_state == SWEEP_ADDR;
  assign sweep_read_slot = sweep_entry[E_SLOT +: 9];

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_addr_done <= 1'b0;
      sweep_draining <= 1'b0;
      drain_pending <= '0;
      drain_done <= 1'b0;
      drain_finished <= '0;
      drain_id <= '0;
      fence_seen <= '0;
      sweep_way <= 1'b0;
      sweep_ptr <= '0;
      sweep_live <= 1'b0;
    end else begin
      fence_seen <= fence_state;
      drain_done <= 1'b0;
      drain_pending <= drain_left | (fence_state & ~fence_seen);
      drain_finished <= drain_pair;
      case (sweep_state)
        SWEEP_IDLE: begin
          sweep_way <= sweep_loc_next[8];
          sweep_draining <= drain_left != '0;
          sweep_addr_done <= 1'b0;
          if (sweep_candidate) begin
            sweep_state <= SWEEP_ISSUE;
          end
          if (drain_left != '0) begin
            if (!drain_stored) begin
              drain_id <= drain_id + 1'b1;
              if (32'(drain_id) == IDS - 1) begin
                drain_done <= 1'b1;
              end
            end
          end else begin
            for (int w = 0; w < 2; w++) begin
              if (!sweep_stored[w]) begin
                sweep_ptr[w] <= sweep_ptr[w] + 8'd1;
              end
            end
          end
        end
        SWEEP_ISSUE: begin
          sweep_live <= 1'b1;
          if (!sweep_loc_stored) begin
            sweep_state <= SWEEP_IDLE;
          end else if (sweep_issue != 2'b00) begin
            sweep_state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          sweep_state <= SWEEP_DECIDE;
          sweep_live <= sweep_live && match_now == 2'b00;
        end
        SWEEP_DECIDE: begin
          sweep_state <= SWEEP_CLOSE;
          sweep_live <= sweep_live && match_now == 2'b00;
        end
        SWEEP_ADDR: begin
          sweep_live <= sweep_live && match_now == 2'b00;
          if (sweep_read_go) begin
            sweep_state <= SWEEP_ADDR_WAIT;
          end
        end
        SWEEP_ADDR_WAIT: begin
          sweep_live <= sweep_live && match_now == 2'b00;
          sweep_addr_done <= 1'b1;
          sweep_state <= SWEEP_CLOSE;
        end
        default: begin
          sweep_live <= sweep_live && match_now == 2'b00;
          if (sweep_live && sweep_timed_out && !sweep_fenced && !sweep_addr_done) begin
            // a timeout record carries the address from the stored header
            sweep_state <= SWEEP_ADDR;
          end else if (!sweep_need || sweep_take) begin
            sweep_state <= SWEEP_IDLE;
            if (sweep_draining) begin
              drain_id <= drain_id + 1'b1;
              if (32'(drain_id) == IDS - 1) begin
                drain_done <= 1'b1;
              end
            end else begin
              sweep_ptr[sweep_way] <= sweep_ptr[sweep_way] + 8'd1;
              sweep_way <= !sweep_way;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_IDLE) begin
      sweep_loc <= sweep_loc_next;
    end
  end

  logic sweep_entry_clk;
  logic sweep_addr_clk;

  clock_gate u_sweep_entry_gate (
    .clk    (clk),
    .en     (sweep_state == SWEEP_READ),
    .test_en(scan_en),
    .gclk   (sweep_entry_clk)
  );

  clock_gate u_sweep_addr_gate (
    .clk    (clk),
    .en     (sweep_state == SWEEP_ADDR_WAIT),
    .test_en(scan_en),
    .gclk   (sweep_addr_clk)
  );

  always_ff @(posedge sweep_entry_clk) begin
    sweep_entry <= way_rdata[sweep_way];
  end

  always_ff @(posedge sweep_addr_clk) begin
    sweep_addr <= bank_header_addr[sweep_entry[E_SLOT + 8]];
  end

  // open entry events
  logic [1:0]                  link_now;
  logic [1:0]                  link_same;
  logic [1:0][1:0]             link_seq_now;
  logic [1:0]                  f_pop;
  logic [1:0]                  p1_abort;
  logic [1:0]                  timeout_abort;
  logic [1:0]                  abort_now;
  logic [1:0][2:0]             abort_kind;
  logic [1:0]                  linked_now;
  logic [1:0]                  orphan;
  logic [1:0][2:0][SLOT_W-1:0] oe_slot_now;
  logic [1:0][2:0]             oe_present_now;
  logic [1:0][2:0]             oe_gone_now;
  logic [1:0][1:0]             oe_popped_now;
  logic [1:0]                  oe_aged;
  logic [1:0]                  complete_fenced;
  logic [1:0]                  ew_push;
  logic [1:0]                  cl_load;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      link_now[c] = pop[1-c] && hdr[1-c] && hdr_class[1-c] == HDR_TRAIL
                 && (hdr_src[1-c] == SRC_OPEN || hdr_src[1-c] == SRC_SAME);
      link_same[c] = link_now[c] && hdr_src[1-c] == SRC_SAME;
      link_seq_now[c] = tc_next_index[1-c];
      f_pop[c] = pop[c] && !head_first[c] && cls[c] == CLS_FIRST && !head_excess[c];
      p1_abort[c] = malformed_seen[c] && oe_active[c];
      linked_now[c] = oe_linked[c] || (link_now[c] && !link_same[c]);
      timeout_abort[c] = oe_active[c] && !oe_tail_popped[c] && oe_aged[c] && !p2_abort[c] && !p1_abort[c]
                      && (linked_now[c] || !cl_valid[c]);
      abort_now[c] = p2_abort[c] || p1_abort[c] || timeout_abort[c];
      abort_kind[c] = p2_abort[c] ? DIV_NO_SLOT : p1_abort[c] ? DIV_MALFORMED : DIV_TIMEOUT;
      oe_slot_now[c] = oe_slot[c];
      oe_present_now[c] = oe_present[c];
      oe_gone_now[c] = '0;
      if (p2_write[c]) begin
        oe_slot_now[c][p2_index[c]] = alloc_slot[c];
        oe_present_now[c][p2_index[c]] = alloc_ok[c];
        oe_gone_now[c][p2_index[c]] = !alloc_ok[c];
      end
      oe_popped_now[c] = oe_popped[c] + 2'(f_pop[c] && oe_popped[c] != 2'd3);
      orphan[c] = lane_diverged[1-c] && oe_active[c] && oe_linked[c] && oe_link_seq[c] == p4_seq[1-c];
      complete_fenced[c] = pair_fenced(fence_state, oe_pair[c]);
      ew_push[c] = p2_done[c] && !linked_now[c] && !complete_fenced[c];
      cl_load[c] = (abort_now[c] && !linked_now[c] && oe_active[c])
                || (p2_done[c] && !linked_now[c] && complete_fenced[c]);
    end
  end

  // A malformed flit of an open entry aborts it one cycle after it leaves the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_seen <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        malformed_seen[c] <= f_pop[c] && head_malformed[c] && oe_active[c] && !abort_now[c];
      end
    end
  end

  // The age of an open entry is registered, so a timeout acts one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oe_aged <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        oe_aged[c] <= !(pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST) && 16'(tick - oe_stamp[c]) > cfg_timeout;
      end
    end
  end

  // open entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oe_active <= '0;
      oe_linked <= '0;
      oe_tail_popped <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        // A twin that links in the cycle of a reload belongs to the entry that is just
        // completing, so only a twin in lockstep links the new entry.
        if (pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST) begin
          oe_active[c] <= 1'b1;
          oe_linked[c] <= link_same[c];
          oe_tail_popped[c] <= head_tail[c];
        end else begin
          if (abort_now[c] || p2_done[c] || orphan[c]) begin
            oe_active[c] <= 1'b0;
          end
          if (link_now[c]) begin
            oe_linked[c] <= 1'b1;
          end
          if (f_pop[c] && head_tail[c]) begin
            oe_tail_popped[c] <= 1'b1;
          end
        end
      end
    end
  end

  // The fields of a free or completing entry follow the header at the queue head,
  // whether it leaves or not, so that only the flags depend on the grant.
  for (genvar c = 0; c < 2; c++) begin : g_open
    logic field_clk;
    logic slot_clk;

    clock_gate u_field_gate (
      .clk    (clk),
      .en     (hdr[c] && (!oe_active[c] || oe_tail_popped[c])),
      .test_en(scan_en),
      .gclk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      oe_loc[c] <= head_loc[c];
      oe_pair[c] <= head_pair[c];
      oe_id[c] <= head_id[c];
      oe_write[c] <= head_write[c];
      oe_len[c] <= head_write[c] ? head_len[c] : 2'd0;
      oe_addr[c] <= head_addr[c];
      oe_stamp[c] <= tick;
    end

    // Slots change only with a payload write, whose allocation settles too late for the gate.
    clock_gate u_slot_gate (
      .clk    (clk),
      .en     (p2_write[c]),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!(pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST)) begin
        oe_slot[c] <= oe_slot_now[c];
      end
    end

    slot_gate_covers_change : assert property (@(posedge clk) disable iff (!rst_n)
      !open_valid[c] && oe_slot_now[c] !== oe_slot[c] |-> p2_write[c]);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST) begin
        oe_link_seq[c] <= link_seq_now[c];
        oe_popped[c] <= 2'd1;
        oe_present[c] <= '0;
      end else begin
        if (link_now[c]) begin
          oe_link_seq[c] <= link_seq_now[c];
        end
        oe_popped[c] <= oe_popped_now[c];
        oe_present[c] <= oe_present_now[c];
      end
    end
  end

  // waiting writes
  logic [1:0][EW_DEPTH-1:0] ew_valid_next;
  logic [1:0][EW_DEPTH-1:0] ew_cancel_next;
  logic [1:0]               ew_shift;
  logic [1:0][1:0]          ew_push_at;
  logic [1:0][63:0]         ew_new;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ew_valid_next[c] = ew_valid[c];
      ew_cancel_next[c] = ew_cancel[c];
      for (int k = 0; k < EW_DEPTH; k++) begin
        if (pop[1-c] && hdr[1-c] && hdr_class[1-c] == HDR_TRAIL && hdr_src[1-c] == SRC_WAITING && wait_hit[1-c][k]) begin
          ew_cancel_next[c][k] = 1'b1;
        end
      end
      ew_shift[c] = ew_go[c] || ew_drop[c];
      if (ew_shift[c]) begin
        ew_valid_next[c] = ew_valid_next[c] >> 1;
        ew_cancel_next[c] = ew_cancel_next[c] >> 1;
      end
      ew_push_at[c] = ew_count[c] - 2'(ew_shift[c]);
      if (ew_push[c]) begin
        ew_valid_next[c][ew_push_at[c]] = 1'b1;
        ew_cancel_next[c][ew_push_at[c]] = 1'b0;
      end
      ew_new[c] = '0;
      ew_new[c][E_PAIR +: 6] = oe_pair[c];
      ew_new[c][E_ID +: 6] = oe_id[c];
      ew_new[c][E_LEN +: 2] = oe_len[c];
      ew_new[c][E_WRITE] = oe_write[c];
      ew_new[c][E_OWNER] = 1'(c);
      ew_new[c][E_SLOT +: 9] = oe_slot_now[c][0];
      ew_new[c][E_SLOT + 9 +: 9] = oe_slot_now[c][1];
      ew_new[c][E_SLOT + 18 +: 9] = oe_slot_now[c][2];
      ew_new[c][E_STAMP +: 16] = oe_stamp[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ew_valid <= '0;
      ew_cancel <= '0;
    end else begin
      ew_valid <= ew_valid_next;
      ew_cancel <= ew_cancel_next;
    end
  end

  // The push and the shift depend on the allocation and the way arbiter, so the gate of
  // each link's entries opens on a payload write or a valid oldest entry.
  for (genvar c = 0; c < 2; c++) begin : g_waiting
    logic wait_open;
    logic wait_clk;

    assign wait_open = p2_write[c] || ew_valid[c][0];

    clock_gate u_gate (
      .clk    (clk),
      .en     (wait_open),
      .test_en(scan_en),
      .gclk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      for (int k = 0; k < EW_DEPTH; k++) begin
        if (ew_push[c] && ew_push_at[c] == 2'(k)) begin
          ew_loc[c][k] <= oe_loc[c];
          ew_entry[c][k] <= ew_new[c];
        end else if (ew_shift[c] && k < EW_DEPTH - 1) begin
          ew_loc[c][k] <= ew_loc[c][k + 1];
          ew_entry[c][k] <= ew_entry[c][k + 1];
        end
      end
    end

    wait_gate_covers_load : assert property (@(posedge clk) disable iff (!rst_n)
      ew_push[c] || ew_shift[c] |-> wait_open);
  end

  // aborted open entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (cl_load[c]) begin
          cl_valid[c] <= 1'b1;
        end else if (cl_take[c]) begin
          cl_valid[c] <= 1'b0;
        end
      end
    end
  end

  // Every reason for a load needs an active entry and a payload write, a malformed flit or
  // an age flag, all of them registers. The load itself waits for the allocation.
  for (genvar c = 0; c < 2; c++) begin : g_close
    logic close_open;
    logic close_clk;

    assign close_open = oe_active[c] && ((p2_valid[c] && p2_store[c]) || malformed_seen[c] || oe_aged[c]);

    clock_gate u_gate (
      .clk    (clk),
      .en     (close_open),
      .test_en(scan_en),
      .gclk   (close_clk)
    );

    always_ff @(posedge close_clk) begin
      if (cl_load[c]) begin
        cl_loc[c] <= oe_loc[c];
        cl_pair[c] <= oe_pair[c];
        cl_id[c] <= oe_id[c];
        cl_write[c] <= oe_write[c];
        cl_kind[c] <= abort_now[c] ? abort_kind[c] : 3'd0;
        cl_addr[c] <= oe_addr[c];
        cl_slot[c] <= oe_slot_now[c];
        cl_present[c] <= oe_present_now[c];
      end
    end

    close_gate_covers_load : assert property (@(posedge clk) disable iff (!rst_n)
      cl_load[c] |-> close_open);
  end

  // trailing packet registers
  logic [1:0][3:0]                  tcn_active;
  logic [1:0][3:0]                  tcn_linked;
  logic [1:0][3:0]                  tcn_owner_write;
  logic [1:0][3:0]                  tcn_fail;
  logic [1:0][3:0][2:0]             tcn_fail_kind;
  logic [1:0][3:0]                  tcn_fault;
  logic [1:0][3:0][1:0]             tcn_popped;
  logic [1:0][3:0][2:0][SLOT_W-1:0] tcn_slot;
  logic [1:0][3:0][2:0]             tcn_present;
  logic [1:0][3:0][2:0]             tcn_gone;

  // contents of a new trailing packet, by its source
  logic [1:0]                  trail_pop;
  logic [1:0]                  new_linked;
  logic [1:0]                  new_owner_write;
  logic [1:0]                  new_fail;
  logic [1:0][2:0]             new_fail_kind;
  logic [1:0][1:0]             new_popped;
  logic [1:0][2:0][SLOT_W-1:0] new_slot;
  logic [1:0][2:0]             new_present;
  logic [1:0][2:0]             new_gone;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      trail_pop[c] = pop[c] && hdr[c] && hdr_class[c] == HDR_TRAIL;
      new_linked[c] = hdr_src[c] == SRC_OPEN || hdr_src[c] == SRC_SAME;
      new_owner_write[c] = head_write[1-c];
      new_fail[c] = 1'b0;
      new_fail_kind[c] = '0;
      new_popped[c] = 2'd3;
      new_slot[c] = tc_slot[c][tc_next_index[c]];
      new_present[c] = '0;
      new_gone[c] = '0;
      case (hdr_src[c])
        SRC_WAITING: begin
          new_owner_write[c] = wait_entry[c][E_WRITE];
          new_slot[c][0] = wait_entry[c][E_SLOT +: 9];
          new_slot[c][1] = wait_entry[c][E_SLOT + 9 +: 9];
          new_slot[c][2] = wait_entry[c][E_SLOT + 18 +: 9];
          new_present[c] = present_by_len(wait_entry[c][E_LEN +: 2]);
        end
        SRC_SAME: begin
          new_popped[c] = 2'd1;
        end
        SRC_OPEN: begin
          new_owner_write[c] = oe_write[1-c];
          new_popped[c] = oe_popped_now[1-c];
          new_slot[c] = oe_slot_now[1-c];
          new_present[c] = oe_present_now[1-c];
          new_gone[c] = oe_gone_now[1-c];
          new_fail[c] = abort_now[1-c];
          new_fail_kind[c] = abort_kind[1-c];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    tcn_active = tc_active;
    tcn_linked = tc_linked;
    tcn_owner_write = tc_owner_write;
    tcn_fail = tc_fail;
    tcn_fail_kind = tc_fail_kind;
    tcn_fault = tc_fault;
    tcn_popped = tc_popped;
    tcn_slot = tc_slot;
    tcn_present = tc_present;
    tcn_gone = tc_gone;
    for (int c = 0; c < 2; c++) begin
      logic [1:0] k;

      // linked open entry progress
      k = oe_link_seq[1-c];
      if (oe_active[1-c] && oe_linked[1-c]) begin
        tcn_popped[c][k] = oe_popped_now[1-c];
        tcn_slot[c][k] = oe_slot_now[1-c];
        tcn_present[c][k] = oe_present_now[1-c];
        tcn_gone[c][k] = tc_gone[c][k] | oe_gone_now[1-c];
        if (abort_now[1-c]) begin
          tcn_fail[c][k] = 1'b1;
          tcn_fail_kind[c][k] = abort_kind[1-c];
        end
      end

      // entry read for a stored twin
      k = p2_seq[c];
      if (p2_entry_here[c]) begin
        tcn_owner_write[c][k] = p2_entry[c][E_WRITE];
        tcn_slot[c][k][0] = p2_entry[c][E_SLOT +: 9];
        tcn_slot[c][k][1] = p2_entry[c][E_SLOT + 9 +: 9];
        tcn_slot[c][k][2] = p2_entry[c][E_SLOT + 18 +: 9];
        tcn_present[c][k] = present_by_len(p2_entry[c][E_LEN +: 2]);
        tcn_fault[c][k] = p2_entry[c][E_PAIR +: 6] != p2_pair[c] || p2_entry[c][E_ID +: 6] != p2_id[c];
      end

      // lane closes
      if (lane_close[c]) begin
        tcn_active[c][p4_seq[c]] = 1'b0;
      end

      // new trailing packet
      if (trail_pop[c]) begin
        tcn_active[c][tc_next_index[c]] = 1'b1;
        tcn_linked[c][tc_next_index[c]] = new_linked[c];
        tcn_owner_write[c][tc_next_index[c]] = new_owner_write[c];
        tcn_fail[c][tc_next_index[c]] = new_fail[c];
        tcn_fail_kind[c][tc_next_index[c]] = new_fail_kind[c];
        tcn_fault[c][tc_next_index[c]] = 1'b0;
        tcn_popped[c][tc_next_index[c]] = new_popped[c];
        tcn_slot[c][tc_next_index[c]] = new_slot[c];
        tcn_present[c][tc_next_index[c]] = new_present[c];
        tcn_gone[c][tc_next_index[c]] = new_gone[c];
      end
    end
  end

  logic [1:0][1:0] seq_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      seq_next[c] = pop[c] && hdr[c] && hdr_class[c] == HDR_TRAIL ? tc_next_index[c] : seq[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_active <= '0;
      cur_active <= '0;
      next_free <= '1;
    end else begin
      tc_active <= tcn_active;
      for (int c = 0; c < 2; c++) begin
        cur_active[c] <= trail_pop[c] || tcn_active[c][seq[c]];
        next_free[c] <= trail_pop[c] ? !tcn_active[c][seq[c] + 2'd2] : !tcn_active[c][seq[c] + 2'd1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tc_linked <= tcn_linked;
    tc_owner_write <= tcn_owner_write;
    tc_fail <= tcn_fail;
    tc_fail_kind <= tcn_fail_kind;
    tc_fault <= tcn_fault;
    tc_popped <= tcn_popped;
    tc_slot <= tcn_slot;
    tc_present <= tcn_present;
    tc_gone <= tcn_gone;
    p4_seq <= p3_seq;
    for (int c = 0; c < 2; c++) begin
      cur_linked[c] <= trail_pop[c] ? new_linked[c] : tcn_linked[c][seq[c]];
      cur_popped[c] <= trail_pop[c] ? new_popped[c] : tcn_popped[c][seq[c]];
      cur_fail[c] <= trail_pop[c] ? new_fail[c] : tcn_fail[c][seq[c]];
      cur_fail_kind[c] <= trail_pop[c] ? new_fail_kind[c] : tcn_fail_kind[c][seq[c]];
      cur_slot[c] <= trail_pop[c] ? new_slot[c] : tcn_slot[c][seq[c]];
      cur_present[c] <= trail_pop[c] ? new_present[c] : tcn_present[c][seq[c]];
      cur_gone[c] <= trail_pop[c] ? new_gone[c] : tcn_gone[c][seq[c]];
    end
  end

  // slots returned by closes
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [2:0][SLOT_W-1:0] slots;
      logic [2:0]             mask;
      slots = tc_slot[c][p4_seq[c]];
      mask = tc_present[c][p4_seq[c]];
      if (tc_linked[c][p4_seq[c]] && oe_active[1-c] && oe_linked[1-c] && oe_link_seq[1-c] == p4_seq[c]
          && p2_write[1-c] && alloc_ok[1-c]) begin
        slots[p2_index[1-c]] = alloc_slot[1-c];
        mask[p2_index[1-c]] = 1'b1;
      end
      free_push[c] = lane_close[c] && !tc_fault[c][p4_seq[c]] && mask != 3'd0;
      free_data[c] = {mask, slots[2], slots[1], slots[0]};
    end
    free_push[2] = mt_valid && mt_present != 3'd0;
    free_data[2] = {mt_present, mt_slot[2], mt_slot[1], mt_slot[0]};
  end

  // link packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cls <= {CLS_DROP, CLS_DROP};
      seq <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (pop[c] && hdr[c]) begin
          cls[c] <= hdr_class[c] == HDR_FIRST ? CLS_FIRST : hdr_class[c] == HDR_TRAIL ? CLS_TRAIL : CLS_DROP;
          seq[c] <= seq_next[c];
        end else if (cls[c] == CLS_FIRST && !oe_tail_popped[c] && (abort_now[c] || orphan[c])) begin
          cls[c] <= CLS_DROP;
        end else if (f_pop[c] && head_malformed[c]) begin
          cls[c] <= CLS_DROP;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (pop[c] && hdr[c]) begin
        cur_write[c] <= head_write[c];
        cur_pair[c] <= head_pair[c];
        cur_id[c] <= head_id[c];
        cur_pair_ok[c] <= pair_ok[c];
      end
    end
  end

  // payload stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= '0;
    end else begin
      p2_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      p2_kind[c] <= plan_kind[c];
      p2_first[c] <= head_first[c];
      p2_tail[c] <= head_tail[c];
      p2_index[c] <= head_index[c];
      p2_plan[c] <= plan[c];
      p2_fail_kind[c] <= plan_fail[c];
      p2_err_kind[c] <= hdr_err[c];
      p2_store[c] <= plan_store[c];
      p2_complete[c] <= plan_complete[c];
      p2_bank_q[c] <= read_bank[c];
      p2_wbank_q[c] <= write_bank[c];
      p2_addr_q[c] <= plan_slot[c][7:0];
      p2_way[c] <= head_loc[c][8];
      p2_seq[c] <= head_first[c] ? tc_next_index[c] : seq[c];
      p2_pair[c] <= head_first[c] ? head_pair[c] : cur_pair[c];
      p2_id[c] <= head_first[c] ? head_id[c] : cur_id[c];
      p2_own_write[c] <= head_first[c] ? head_write[c] : cur_write[c];
      p2_pair_ok[c] <= head_first[c] ? pair_ok[c] : cur_pair_ok[c];
    end
  end

  // compare stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        p3_valid[c] <= p2_valid[c] && p2_kind[c] != KIND_FIRST;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      p3_kind[c] <= p2_kind[c] == KIND_FIRST ? KIND_DROP : p2_kind[c];
      p3_first[c] <= p2_first[c];
      p3_tail[c] <= p2_tail[c];
      p3_index[c] <= p2_index[c];
      p3_err_kind[c] <= p2_err_kind[c];
      p3_pair[c] <= p2_pair[c];
      p3_id[c] <= p2_id[c];
      p3_write[c] <= p2_own_write[c];
      p3_pair_ok[c] <= p2_pair_ok[c];
      p3_seq[c] <= p2_seq[c];
      p3_owner_write[c] <= p2_entry_here[c] ? p2_entry[c][E_WRITE] : tc_owner_write[c][p2_seq[c]];
      p3_fail_kind[c] <= p2_fail_kind[c];
      case (p2_plan[c])
        PLAN_READ: begin
          p3_twin[c] <= {1'b0, p2_bank_q[c]};
        end
        PLAN_LOCKSTEP: begin
          if (p2_write[1-c] && alloc_ok[1-c]) begin
            p3_twin[c] <= TWIN_LOCKSTEP;
          end else begin
            p3_twin[c] <= TWIN_MISSING;
            p3_fail_kind[c] <= alloc_fail[1-c] ? DIV_NO_SLOT : DIV_HEADER;
          end
        end
        PLAN_HEADER: begin
          if (p2_entry[c][E_PAIR +: 6] != p2_pair[c] || p2_entry[c][E_ID +: 6] != p2_id[c]) begin
            p3_twin[c] <= TWIN_MISSING;
            p3_fail_kind[c] <= DIV_HEADER;
          end else begin
            p3_twin[c] <= {1'b0, p2_bank_q[c]};
          end
        end
        default: begin
          p3_twin[c] <= TWIN_MISSING;
        end
      endcase
    end
  end

  // Flag changes are registered and written one cycle later, so that the grant does
  // not fan out to all 512 locations. Lookups see the registered changes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_first <= '0;
      update_trail <= '0;
      update_close <= 1'b0;
      update_ew <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        update_first[c] <= pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST;
        update_trail[c] <= pop[c] && hdr[c] && hdr_class[c] == HDR_TRAIL;
      end
      update_close <= mt_valid;
      update_ew <= way_ew;
    end
  end

  always_ff @(posedge clk) begin
    update_first_loc <= head_loc;
    update_trail_loc <= head_loc;
    update_close_loc <= mt_loc;
    update_ew_set <= way_ew_set;
    for (int w = 0; w < 2; w++) begin
      update_ew_bank[w] <= ew_entry[way_ew_link[w]][0][E_SLOT + 8];
    end
  end

  logic [1:0][255:0] valid_next;
  logic [1:0][255:0] owner_next;
  logic [1:0][255:0] bank_next;

  always_comb begin
    valid_next = valid_flag;
    owner_next = owner_flag;
    bank_next = bank_flag;
    for (int w = 0; w < 2; w++) begin
      if (update_ew[w]) begin
        bank_next[w][update_ew_set[w]] = update_ew_bank[w];
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (update_first[c]) begin
        valid_next[update_first_loc[c][8]][update_first_loc[c][7:0]] = 1'b1;
        owner_next[update_first_loc[c][8]][update_first_loc[c][7:0]] = 1'(c);
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (update_trail[c]) begin
        valid_next[update_trail_loc[c][8]][update_trail_loc[c][7:0]] = 1'b0;
      end
    end
    if (update_close) begin
      valid_next[update_close_loc[8]][update_close_loc[7:0]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_flag <= '0;
    end else begin
      valid_flag <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    owner_flag <= owner_next;
  end

  // Each way's bank flags change only with a registered waiting-write update.
  for (genvar w = 0; w < 2; w++) begin : g_bank_flag
    logic bank_clk;

    clock_gate u_gate (
      .clk    (clk),
      .en     (update_ew[w]),
      .test_en(scan_en),
      .gclk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_flag[w] <= bank_next[w];
    end

    bank_gate_covers_change : assert property (@(posedge clk) disable iff (!rst_n)
      bank_next[w] !== bank_flag[w] |-> update_ew[w]);
  end

  // pacing events
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      open_valid[c] = pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST;
      open_pair[c] = head_pair[c];
      match_valid[c] = pop[1-c] && hdr[1-c] && hdr_class[1-c] == HDR_TRAIL;
      match_pair[c] = head_pair[1-c];
    end
  end

  assign answer_busy = (hdr[0] && fenced[0]) || (hdr[1] && fenced[1])
                    || (p2_valid[0] && p2_kind[0] == KIND_ERROR) || (p2_valid[1] && p2_kind[1] == KIND_ERROR)
                    || cl_valid != 2'b00 || (sweep_state != SWEEP_IDLE && sweep_state != SWEEP_ISSUE);

  // one compare read per bank in every cycle
  one_read_per_bank : assert property (@(posedge clk) disable iff (!rst_n)
    !((p2_read[0] || p2_read_hdr[0]) && (p2_read[1] || p2_read_hdr[1]) && p2_bank[0] == p2_bank[1]));

endmodule
