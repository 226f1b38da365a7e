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
  input  logic [1:0][15:0]       head_set_hi,
  input  logic [1:0][15:0]       head_set_lo,
  input  logic [1:0][4:0]        head_tag,
  input  logic [1:0][ADDR_W-1:0] head_addr,
  output logic [1:0]             pop,

  // configuration and fences
  input  logic [15:0]            cfg_timeout,
  input  logic [NPAIRS-1:0]      fence_state,

  // payload buffer
  input  logic [1:0]             write_avail,
  input  logic                   slots_gone,
  input  logic [1:0]             alloc_ok,
  input  logic [1:0]             alloc_fail,
  input  logic [1:0][SLOT_W-1:0] alloc_slot,
  input  logic                   free_room,
  output logic [1:0]             p2_write,
  output logic [1:0]             p2_read,
  output logic [1:0]             p2_read_hdr,
  output logic [1:0]             p2_bank,
  output logic [1:0][7:0]        p2_addr,
  output logic [1:0][7:0]        p2_hdr_addr,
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
  localparam logic [2:0] PLAN_BYPASS = 3'd3;
  localparam logic [2:0] PLAN_MISSING = 3'd4;
  localparam logic [1:0] TWIN_BYPASS = 2'd2;
  localparam logic [1:0] TWIN_MISSING = 2'd3;

  // entry fields
  localparam int E_PAIR = 0;
  localparam int E_ID = 6;
  localparam int E_LEN = 12;
  localparam int E_WRITE = 14;
  localparam int E_OWNER = 15;
  localparam int E_SLOT = 16;
  localparam int E_STAMP = 43;

  // sweep states
  localparam logic [1:0] SWEEP_IDLE = 2'd0;
  localparam logic [1:0] SWEEP_READ = 2'd1;
  localparam logic [1:0] SWEEP_DECIDE = 2'd2;

  function automatic logic flag_at(
    input logic [1:0][255:0] flags,
    input logic              way,
    input logic [15:0]       hi,
    input logic [15:0]       lo
  );
    logic [1:0] found;
    found = '0;
    for (int w = 0; w < 2; w++) begin
      for (int h = 0; h < 16; h++) begin
        for (int l = 0; l < 16; l++) begin
          found[w] = found[w] | (hi[h] & lo[l] & flags[w][h*16 + l]);
        end
      end
    end
    return way ? found[1] : found[0];
  endfunction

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
  logic [1:0][255:0] stored_flag;
  logic [1:0][255:0] bank_flag;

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

  // entries waiting for their match SRAM write, two per link
  logic [1:0][1:0]             ew_valid;
  logic [1:0][1:0]             ew_cancel;
  logic [1:0][1:0][8:0]        ew_loc;
  logic [1:0][1:0][63:0]       ew_entry;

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
  logic [1:0][7:0]   p2_addr_q;
  logic [1:0]        p2_way;
  logic [1:0][1:0]   p2_seq;
  logic [1:0][5:0]   p2_pair;
  logic [1:0][5:0]   p2_id;
  logic [1:0]        p2_own_write;
  logic [1:0]        p2_pair_ok;
  logic [1:0][1:0]   p3_seq;

  // close information of the packet in the event stage
  logic [1:0][1:0]             p4c_seq;
  logic [1:0]                  p4c_linked;
  logic [1:0]                  p4c_fault;
  logic [1:0][2:0][SLOT_W-1:0] p4c_slot;
  logic [1:0][2:0]             p4c_present;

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
      p2_addr[c] = p2_addr_q[c];
      p2_hdr_addr[c] = p2_entry[c][E_SLOT +: 8];
      p2_abort[c] = p2_write[c] && alloc_fail[c];
      p2_done[c] = p2_write[c] && p2_complete[c] && alloc_ok[c];
    end
  end

  // header decisions
  logic [1:0]      hdr;
  logic [1:0]      pair_ok;
  logic [1:0]      fenced;
  logic [1:0]      closing_hit;
  logic [1:0]      open_hit;
  logic [1:0][1:0] wait_hit;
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
      for (int k = 0; k < 2; k++) begin
        wait_hit[c][k] = ew_valid[1-c][k] && !ew_cancel[1-c][k] && ew_loc[1-c][k] == head_loc[c];
      end
      flag_valid[c] = flag_at(valid_flag, head_loc[c][8], head_set_hi[c], head_set_lo[c]);
      flag_owner[c] = flag_at(owner_flag, head_loc[c][8], head_set_hi[c], head_set_lo[c]);
      flag_bank[c] = flag_at(bank_flag, head_loc[c][8], head_set_hi[c], head_set_lo[c]);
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
        hdr_src[c] = open_hit[c] ? SRC_OPEN : wait_hit[c] != 2'b00 ? SRC_WAITING : SRC_STORED;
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
  logic [1:0]             twin_popping;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0] k;
      logic [1:0] i;
      logic [2:0] entry_present;
      k = seq[c];
      i = head_index[c];
      tc_next_index[c] = k + 2'd1;
      oe_for_tc[c] = oe_active[1-c] && oe_linked[1-c] && oe_link_seq[1-c] == k;
      twin_at_p2[c] = tc_linked[c][k] && oe_for_tc[c] && p2_valid[1-c] && p2_store[1-c] && p2_index[1-c] == i;
      entry_present = present_by_len(p2_entry[c][E_LEN +: 2]);
      twin_present[c] = tc_present[c][k][i]
                     || (twin_at_p2[c] && p2_write[1-c] && alloc_ok[1-c])
                     || (p2_entry_here[c] && p2_seq[c] == k && entry_present[i]);
      twin_gone[c] = tc_gone[c][k][i] || (twin_at_p2[c] && !(p2_write[1-c] && alloc_ok[1-c]));
      if (twin_at_p2[c]) begin
        twin_slot[c] = alloc_slot[1-c];
      end else if (p2_entry_here[c] && p2_seq[c] == k) begin
        twin_slot[c] = p2_entry[c][E_SLOT + 9*i +: 9];
      end else begin
        twin_slot[c] = tc_slot[c][k][i];
      end
      twin_popping[c] = oe_for_tc[c] && cls[1-c] == CLS_FIRST && head_valid[1-c] && !head_first[1-c]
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
      wait_entry[c] = wait_hit[c][0] ? ew_entry[1-c][0] : ew_entry[1-c][1];
    end
  end

  // flit plans and resource needs
  logic [1:0]             ready;
  logic [1:0]             need_way;
  logic [1:0]             need_read;
  logic [1:0]             need_write;
  logic [1:0]             read_bank;
  logic [1:0]             bypass_wait;
  logic [1:0]             first_flit;
  logic [1:0][1:0]        plan_kind;
  logic [1:0][2:0]        plan;
  logic [1:0][SLOT_W-1:0] plan_slot;
  logic [1:0][2:0]        plan_fail;
  logic [1:0]             plan_store;
  logic [1:0]             plan_complete;
  logic [1:0][1:0]        ew_count;
  logic [1:0]             ew_room;
  logic [1:0]             way_blocked_hdr;
  logic                   flow_ok;

  assign flow_ok = event_room && free_room;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0] k;
      k = seq[c];
      ew_count[c] = 2'(ew_valid[c][0]) + 2'(ew_valid[c][1]);
      ew_room[c] = 32'(ew_count[c]) + 32'(p2_valid[c] && p2_complete[c]) < 2;
      ready[c] = 1'b0;
      need_way[c] = 1'b0;
      need_read[c] = 1'b0;
      need_write[c] = 1'b0;
      read_bank[c] = 1'b0;
      bypass_wait[c] = 1'b0;
      first_flit[c] = 1'b0;
      plan_kind[c] = KIND_DROP;
      plan[c] = PLAN_NONE;
      plan_slot[c] = '0;
      plan_fail[c] = '0;
      plan_store[c] = 1'b0;
      plan_complete[c] = 1'b0;
      if (!head_valid[c]) begin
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
            ready[c] = flow_ok && (!oe_active[c] || oe_tail_popped[c]) && !cl_valid[c] && !p2_abort[c]
                    && (!head_tail[c] || ew_room[c]) && (write_avail != 2'b00 || slots_gone);
          end
          default: begin
            plan_kind[c] = KIND_TRAIL;
            ready[c] = flow_ok && lane_room[c] && !tc_active[c][tc_next_index[c]];
            case (hdr_src[c])
              SRC_STORED: begin
                plan[c] = PLAN_HEADER;
                need_way[c] = 1'b1;
                need_read[c] = 1'b1;
                read_bank[c] = flag_bank[c];
                ready[c] = ready[c] && !way_blocked_hdr[head_loc[c][8]];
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
                plan[c] = PLAN_BYPASS;
                bypass_wait[c] = 1'b1;
              end
            endcase
          end
        endcase
      end else if (head_excess[c] || cls[c] == CLS_DROP) begin
        ready[c] = 1'b1;
      end else if (cls[c] == CLS_FIRST) begin
        plan_kind[c] = KIND_FIRST;
        ready[c] = flow_ok && !cl_valid[c] && !p2_abort[c];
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
        if (!tc_active[c][k]) begin
          plan_kind[c] = KIND_DROP;
          ready[c] = 1'b1;
        end else if (head_malformed[c]) begin
          plan[c] = PLAN_MISSING;
          plan_fail[c] = DIV_MALFORMED;
        end else if (!tc_linked[c][k] || tc_popped[c][k] > head_index[c]) begin
          if (twin_present[c]) begin
            plan[c] = PLAN_READ;
            plan_slot[c] = twin_slot[c];
            need_read[c] = 1'b1;
            read_bank[c] = twin_slot[c][8];
          end else begin
            plan[c] = PLAN_MISSING;
            plan_fail[c] = twin_gone[c] ? DIV_NO_SLOT : tc_fail[c][k] ? tc_fail_kind[c][k] : DIV_HEADER;
          end
        end else if (twin_popping[c]) begin
          plan[c] = PLAN_BYPASS;
          bypass_wait[c] = 1'b1;
        end else if (tc_fail[c][k]) begin
          plan[c] = PLAN_MISSING;
          plan_fail[c] = tc_fail_kind[c][k];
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
  logic [1:0] first_pop;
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
      first_pop[c] = grant[c] && first_flit[c];
    end
    pop[0] = grant[0] && (!bypass_wait[0] || first_pop[1]);
    pop[1] = grant[1] && (!bypass_wait[1] || first_pop[0]);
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

  // sweep state
  logic [1:0]      sweep_state;
  logic            sweep_way;
  logic [1:0][7:0] sweep_ptr;
  logic [8:0]      sweep_loc;
  logic [63:0]     sweep_entry;
  logic            sweep_live;
  logic [4:0]      sweep_wait;
  logic            sweep_candidate;

  assign sweep_candidate = sweep_state == SWEEP_IDLE
                        && valid_flag[sweep_way][sweep_ptr[sweep_way]]
                        && stored_flag[sweep_way][sweep_ptr[sweep_way]];

  // match SRAM ports: waiting writes first, then a starved sweep, then headers, then the sweep
  logic [1:0]      ew_go;
  logic [1:0]      ew_drop;
  logic [1:0]      way_ew;
  logic [1:0][7:0] way_ew_set;
  logic [1:0]      way_ew_link;
  logic [1:0]      sweep_forced;
  logic [1:0]      way_hdr;
  logic [1:0][7:0] way_hdr_set;
  logic [1:0]      sweep_issue;

  always_comb begin
    way_ew = '0;
    way_ew_set = '0;
    way_ew_link = '0;
    for (int c = 0; c < 2; c++) begin
      ew_drop[c] = ew_valid[c][0] && ew_cancel[c][0];
      ew_go[c] = 1'b0;
      if (ew_valid[c][0] && !ew_cancel[c][0] && !way_ew[ew_loc[c][0][8]]) begin
        ew_go[c] = 1'b1;
        way_ew[ew_loc[c][0][8]] = 1'b1;
        way_ew_set[ew_loc[c][0][8]] = ew_loc[c][0][7:0];
        way_ew_link[ew_loc[c][0][8]] = 1'(c);
      end
    end
    for (int w = 0; w < 2; w++) begin
      sweep_forced[w] = sweep_candidate && sweep_way == 1'(w) && sweep_wait == 5'd31 && !way_ew[w];
      way_blocked_hdr[w] = way_ew[w] || sweep_forced[w];
    end
  end

  always_comb begin
    way_hdr = '0;
    way_hdr_set = '0;
    for (int c = 0; c < 2; c++) begin
      if (pop[c] && need_way[c]) begin
        way_hdr[head_loc[c][8]] = 1'b1;
        way_hdr_set[head_loc[c][8]] = head_loc[c][7:0];
      end
    end
    for (int w = 0; w < 2; w++) begin
      sweep_issue[w] = sweep_candidate && sweep_way == 1'(w) && !way_ew[w] && !way_hdr[w];
      way_ce[w] = way_ew[w] || way_hdr[w] || sweep_issue[w];
      way_we[w] = way_ew[w];
      way_addr[w] = way_ew[w] ? way_ew_set[w] : way_hdr[w] ? way_hdr_set[w] : sweep_ptr[w];
      way_wdata[w] = ew_entry[way_ew_link[w]][0];
    end
  end

  // closes: aborted open entries first, then the sweep
  logic                   close_room;
  logic [1:0]             cl_take;
  logic                   sweep_take;
  logic                   sweep_need;
  logic                   sweep_timed_out;
  logic                   sweep_fenced;
  logic [1:0]             match_now;
  logic [8:0]             mt_loc;
  logic [2:0][SLOT_W-1:0] mt_slot;
  logic [2:0]             mt_present;

  assign close_room = event_room && free_room;
  assign sweep_timed_out = 16'(tick - sweep_entry[E_STAMP +: 16]) > cfg_timeout;
  assign sweep_fenced = pair_fenced(fence_state, sweep_entry[E_PAIR +: 6]);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      match_now[c] = pop[c] && hdr[c] && hdr_class[c] == HDR_TRAIL && head_loc[c] == sweep_loc;
    end
    sweep_need = sweep_state == SWEEP_DECIDE && sweep_live && match_now == 2'b00 && (sweep_timed_out || sweep_fenced);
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
      mt_addr = '0;
      mt_loc = sweep_loc;
      mt_slot[0] = sweep_entry[E_SLOT +: 9];
      mt_slot[1] = sweep_entry[E_SLOT + 9 +: 9];
      mt_slot[2] = sweep_entry[E_SLOT + 18 +: 9];
      mt_present = present_by_len(sweep_entry[E_LEN +: 2]);
    end
    raise_valid = mt_valid && mt_kind != 3'd0;
    raise_pair = mt_pair;
  end

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_way <= 1'b0;
      sweep_ptr <= '0;
      sweep_live <= 1'b0;
      sweep_wait <= '0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (!sweep_candidate) begin
            sweep_ptr[sweep_way] <= sweep_ptr[sweep_way] + 8'd1;
            sweep_way <= !sweep_way;
            sweep_wait <= '0;
          end else if (sweep_issue[sweep_way]) begin
            sweep_state <= SWEEP_READ;
            sweep_live <= 1'b1;
            sweep_wait <= '0;
          end else if (sweep_wait != 5'd31) begin
            sweep_wait <= sweep_wait + 5'd1;
          end
        end
        SWEEP_READ: begin
          sweep_state <= SWEEP_DECIDE;
          sweep_live <= sweep_live && match_now == 2'b00;
        end
        default: begin
          sweep_live <= sweep_live && match_now == 2'b00;
          if (!sweep_need || sweep_take) begin
            sweep_state <= SWEEP_IDLE;
            sweep_ptr[sweep_way] <= sweep_ptr[sweep_way] + 8'd1;
            sweep_way <= !sweep_way;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_IDLE) begin
      sweep_loc <= {sweep_way, sweep_ptr[sweep_way]};
    end
    if (sweep_state == SWEEP_READ) begin
      sweep_entry <= way_rdata[sweep_way];
    end
  end

  // open entry events
  logic [1:0]                  link_now;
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
      link_seq_now[c] = tc_next_index[1-c];
      f_pop[c] = pop[c] && !head_first[c] && cls[c] == CLS_FIRST && !head_excess[c];
      p1_abort[c] = f_pop[c] && head_malformed[c] && oe_active[c];
      oe_aged[c] = 16'(tick - oe_stamp[c]) > cfg_timeout;
      linked_now[c] = oe_linked[c] || link_now[c];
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
      orphan[c] = lane_diverged[1-c] && oe_active[c] && oe_linked[c] && oe_link_seq[c] == p4c_seq[1-c];
      complete_fenced[c] = pair_fenced(fence_state, oe_pair[c]);
      ew_push[c] = p2_done[c] && !linked_now[c] && !complete_fenced[c];
      cl_load[c] = (abort_now[c] && !linked_now[c] && oe_active[c])
                || (p2_done[c] && !linked_now[c] && complete_fenced[c]);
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
        if (pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST) begin
          oe_active[c] <= 1'b1;
          oe_linked[c] <= link_now[c];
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

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST) begin
        oe_link_seq[c] <= link_seq_now[c];
        oe_popped[c] <= 2'd1;
        oe_loc[c] <= head_loc[c];
        oe_pair[c] <= head_pair[c];
        oe_id[c] <= head_id[c];
        oe_write[c] <= head_write[c];
        oe_len[c] <= head_write[c] ? head_len[c] : 2'd0;
        oe_addr[c] <= head_addr[c];
        oe_stamp[c] <= tick;
        oe_present[c] <= '0;
      end else begin
        if (link_now[c]) begin
          oe_link_seq[c] <= link_seq_now[c];
        end
        oe_popped[c] <= oe_popped_now[c];
        oe_slot[c] <= oe_slot_now[c];
        oe_present[c] <= oe_present_now[c];
      end
    end
  end

  // waiting writes
  logic [1:0][1:0]  ew_valid_next;
  logic [1:0][1:0]  ew_cancel_next;
  logic [1:0]       ew_shift;
  logic [1:0]       ew_into_second;
  logic [1:0][63:0] ew_new;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ew_valid_next[c] = ew_valid[c];
      ew_cancel_next[c] = ew_cancel[c];
      for (int k = 0; k < 2; k++) begin
        if (pop[1-c] && hdr[1-c] && hdr_class[1-c] == HDR_TRAIL && hdr_src[1-c] == SRC_WAITING && wait_hit[1-c][k]) begin
          ew_cancel_next[c][k] = 1'b1;
        end
      end
      ew_shift[c] = ew_go[c] || ew_drop[c];
      if (ew_shift[c]) begin
        ew_valid_next[c] = {1'b0, ew_valid_next[c][1]};
        ew_cancel_next[c] = {1'b0, ew_cancel_next[c][1]};
      end
      ew_into_second[c] = ew_valid_next[c][0];
      if (ew_push[c]) begin
        if (!ew_valid_next[c][0]) begin
          ew_valid_next[c][0] = 1'b1;
          ew_cancel_next[c][0] = 1'b0;
        end else begin
          ew_valid_next[c][1] = 1'b1;
          ew_cancel_next[c][1] = 1'b0;
        end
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

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (ew_shift[c]) begin
        ew_loc[c][0] <= ew_loc[c][1];
        ew_entry[c][0] <= ew_entry[c][1];
      end
      if (ew_push[c]) begin
        if (ew_into_second[c]) begin
          ew_loc[c][1] <= oe_loc[c];
          ew_entry[c][1] <= ew_new[c];
        end else begin
          ew_loc[c][0] <= oe_loc[c];
          ew_entry[c][0] <= ew_new[c];
        end
      end
    end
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

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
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
        tcn_active[c][p4c_seq[c]] = 1'b0;
      end

      // new trailing packet
      k = tc_next_index[c];
      if (pop[c] && hdr[c] && hdr_class[c] == HDR_TRAIL) begin
        tcn_active[c][k] = 1'b1;
        tcn_fail[c][k] = 1'b0;
        tcn_fail_kind[c][k] = '0;
        tcn_fault[c][k] = 1'b0;
        tcn_gone[c][k] = '0;
        case (hdr_src[c])
          SRC_STORED: begin
            tcn_linked[c][k] = 1'b0;
            tcn_popped[c][k] = 2'd3;
            tcn_present[c][k] = '0;
          end
          SRC_WAITING: begin
            tcn_linked[c][k] = 1'b0;
            tcn_popped[c][k] = 2'd3;
            tcn_owner_write[c][k] = wait_entry[c][E_WRITE];
            tcn_slot[c][k][0] = wait_entry[c][E_SLOT +: 9];
            tcn_slot[c][k][1] = wait_entry[c][E_SLOT + 9 +: 9];
            tcn_slot[c][k][2] = wait_entry[c][E_SLOT + 18 +: 9];
            tcn_present[c][k] = present_by_len(wait_entry[c][E_LEN +: 2]);
          end
          SRC_OPEN: begin
            tcn_linked[c][k] = 1'b1;
            tcn_owner_write[c][k] = oe_write[1-c];
            tcn_popped[c][k] = oe_popped_now[1-c];
            tcn_slot[c][k] = oe_slot_now[1-c];
            tcn_present[c][k] = oe_present_now[1-c];
            tcn_gone[c][k] = oe_gone_now[1-c];
            tcn_fail[c][k] = abort_now[1-c];
            tcn_fail_kind[c][k] = abort_kind[1-c];
          end
          default: begin
            tcn_linked[c][k] = 1'b1;
            tcn_owner_write[c][k] = head_write[1-c];
            tcn_popped[c][k] = 2'd1;
            tcn_present[c][k] = '0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_active <= '0;
    end else begin
      tc_active <= tcn_active;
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
    for (int c = 0; c < 2; c++) begin
      p4c_seq[c] <= p3_seq[c];
      p4c_linked[c] <= tcn_linked[c][p3_seq[c]];
      p4c_fault[c] <= tcn_fault[c][p3_seq[c]];
      p4c_slot[c] <= tcn_slot[c][p3_seq[c]];
      p4c_present[c] <= tcn_present[c][p3_seq[c]];
    end
  end

  // slots returned by closes
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [2:0][SLOT_W-1:0] slots;
      logic [2:0]             mask;
      slots = p4c_slot[c];
      mask = p4c_present[c];
      if (p4c_linked[c] && oe_active[1-c] && oe_linked[1-c] && oe_link_seq[1-c] == p4c_seq[c]
          && p2_write[1-c] && alloc_ok[1-c]) begin
        slots[p2_index[1-c]] = alloc_slot[1-c];
        mask[p2_index[1-c]] = 1'b1;
      end
      free_push[c] = lane_close[c] && !p4c_fault[c] && mask != 3'd0;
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
          if (hdr_class[c] == HDR_TRAIL) begin
            seq[c] <= tc_next_index[c];
          end
        end else if (cls[c] == CLS_FIRST && !oe_tail_popped[c] && (abort_now[c] || orphan[c])) begin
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
        PLAN_HEADER: begin
          if (p2_entry[c][E_PAIR +: 6] != p2_pair[c] || p2_entry[c][E_ID +: 6] != p2_id[c]) begin
            p3_twin[c] <= TWIN_MISSING;
            p3_fail_kind[c] <= DIV_HEADER;
          end else begin
            p3_twin[c] <= {1'b0, p2_bank_q[c]};
          end
        end
        PLAN_BYPASS: begin
          if (p2_write[1-c] && alloc_ok[1-c]) begin
            p3_twin[c] <= TWIN_BYPASS;
          end else begin
            p3_twin[c] <= TWIN_MISSING;
            p3_fail_kind[c] <= alloc_fail[1-c] ? DIV_NO_SLOT : DIV_HEADER;
          end
        end
        default: begin
          p3_twin[c] <= TWIN_MISSING;
        end
      endcase
    end
  end

  // location flags
  logic [1:0][255:0] valid_next;
  logic [1:0][255:0] owner_next;
  logic [1:0][255:0] stored_next;
  logic [1:0][255:0] bank_next;

  always_comb begin
    valid_next = valid_flag;
    owner_next = owner_flag;
    stored_next = stored_flag;
    bank_next = bank_flag;
    for (int w = 0; w < 2; w++) begin
      if (way_ew[w]) begin
        stored_next[w][way_ew_set[w]] = 1'b1;
        bank_next[w][way_ew_set[w]] = ew_entry[way_ew_link[w]][0][E_SLOT + 8];
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (pop[c] && hdr[c] && hdr_class[c] == HDR_FIRST) begin
        valid_next[head_loc[c][8]][head_loc[c][7:0]] = 1'b1;
        owner_next[head_loc[c][8]][head_loc[c][7:0]] = 1'(c);
        stored_next[head_loc[c][8]][head_loc[c][7:0]] = 1'b0;
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (pop[c] && hdr[c] && hdr_class[c] == HDR_TRAIL) begin
        valid_next[head_loc[c][8]][head_loc[c][7:0]] = 1'b0;
        stored_next[head_loc[c][8]][head_loc[c][7:0]] = 1'b0;
      end
    end
    if (mt_valid) begin
      valid_next[mt_loc[8]][mt_loc[7:0]] = 1'b0;
      stored_next[mt_loc[8]][mt_loc[7:0]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_flag <= '0;
      stored_flag <= '0;
    end else begin
      valid_flag <= valid_next;
      stored_flag <= stored_next;
    end
  end

  always_ff @(posedge clk) begin
    owner_flag <= owner_next;
    bank_flag <= bank_next;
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
                    || cl_valid != 2'b00 || sweep_state != SWEEP_IDLE;

  // one compare read per bank in every cycle
  one_read_per_bank : assert property (@(posedge clk) disable iff (!rst_n)
    !((p2_read[0] || p2_read_hdr[0]) && (p2_read[1] || p2_read_hdr[1]) && p2_bank[0] == p2_bank[1]));

endmodule
