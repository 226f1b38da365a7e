// Payload buffer: 512 flit slots in two banks of four 256x64 macros.
// Every first-copy flit gets its slot in its own write cycle, in the bank that the
// concurrent compare read leaves, and otherwise in the bank with more free slots.
// Each bank keeps a free bitmap, from which a scanner moves one slot per cycle into
// a two-entry prefetch queue, so that allocation never waits on a search.
module payload_buffer
  import adrift_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // queue heads, loaded into the payload write registers every cycle
  input  logic [1:0][FLIT_W-1:0] head_flit,
  output logic [1:0][FLIT_W-1:0] d2_flit,

  // payload stage commands per link
  input  logic [1:0]             p2_write,
  input  logic [1:0]             p2_read,
  input  logic [1:0]             p2_read_hdr,
  input  logic [1:0]             p2_bank,
  input  logic [1:0]             p2_write_bank,
  input  logic [1:0][7:0]        p2_addr,
  input  logic [1:0][7:0]        p2_hdr_addr,

  // allocation results in the payload stage
  output logic [1:0]             alloc_ok,
  output logic [1:0]             alloc_fail,
  output logic [1:0][SLOT_W-1:0] alloc_slot,

  // read data of each bank, one cycle after the read
  output logic [1:0][FLIT_W-1:0] bank_rdata,

  // bank state for the next cycle's writes
  output logic [1:0]             write_avail,
  output logic                   write_level,
  output logic                   slots_gone,

  // header reads of the sweep, in a cycle that leaves the bank idle
  input  logic                   sweep_read,
  input  logic [SLOT_W-1:0]      sweep_read_slot,
  output logic                   sweep_read_go,
  output logic [1:0][ADDR_W-1:0] bank_header_addr,

  // closed entries return their slots
  input  logic [2:0]             free_push,
  input  logic [2:0][29:0]       free_data,
  output logic                   free_room,
  output logic [9:0]             free_total
);

  localparam int BANK_SLOTS = SLOTS / 2;

  // payload write registers
  always_ff @(posedge clk) begin
    d2_flit <= head_flit;
  end

  // bank state
  logic [1:0][BANK_SLOTS-1:0] bitmap;
  logic [1:0][8:0]            free_count;
  logic [1:0][1:0][7:0]       prefetch;
  logic [1:0][1:0]            prefetch_count;
  logic [1:0]                 prefetch_valid;
  logic [1:0][3:0]            group;

  assign prefetch_valid[0] = prefetch_count[0] != 2'd0;
  assign prefetch_valid[1] = prefetch_count[1] != 2'd0;
  assign slots_gone = free_count[0] == 9'd0 && free_count[1] == 9'd0;

  // bank choice for writes
  logic [1:0] read_busy;
  logic       level;
  logic [1:0] write_bank;
  logic [1:0] consume;

  assign read_busy[0] = ((p2_read[0] || p2_read_hdr[0]) && !p2_bank[0])
                     || ((p2_read[1] || p2_read_hdr[1]) && !p2_bank[1]);
  assign read_busy[1] = ((p2_read[0] || p2_read_hdr[0]) && p2_bank[0])
                     || ((p2_read[1] || p2_read_hdr[1]) && p2_bank[1]);
  // the bank with more free slots, for writes that have a choice
  always_ff @(posedge clk) begin
    level <= free_count[1] > free_count[0];
  end

  assign write_level = level;

  always_comb begin
    consume = '0;
    for (int c = 0; c < 2; c++) begin
      write_bank[c] = p2_write_bank[c];
      alloc_ok[c] = p2_write[c] && prefetch_valid[write_bank[c]];
      alloc_fail[c] = p2_write[c] && !prefetch_valid[write_bank[c]];
      alloc_slot[c] = {write_bank[c], prefetch[write_bank[c]][0]};
      if (alloc_ok[c]) begin
        consume[write_bank[c]] = 1'b1;
      end
    end
  end

  // macros: one access per bank and cycle
  logic [1:0]            bank_ce;
  logic [1:0]            bank_we;
  logic [1:0][7:0]       bank_addr;
  logic [1:0][FLIT_W-1:0] bank_wdata;

  assign sweep_read_go = sweep_read && !consume[sweep_read_slot[8]] && !read_busy[sweep_read_slot[8]];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = consume[b] || read_busy[b] || (sweep_read_go && sweep_read_slot[8] == 1'(b));
      bank_we[b] = consume[b];
      bank_wdata[b] = alloc_ok[0] && write_bank[0] == 1'(b) ? d2_flit[0] : d2_flit[1];
      if (consume[b]) begin
        bank_addr[b] = prefetch[b][0];
      end else if ((p2_read[0] || p2_read_hdr[0]) && p2_bank[0] == 1'(b)) begin
        bank_addr[b] = p2_read_hdr[0] ? p2_hdr_addr[0] : p2_addr[0];
      end else if ((p2_read[1] || p2_read_hdr[1]) && p2_bank[1] == 1'(b)) begin
        bank_addr[b] = p2_read_hdr[1] ? p2_hdr_addr[1] : p2_addr[1];
      end else begin
        bank_addr[b] = sweep_read_slot[7:0];
      end
    end
  end

  assign bank_header_addr[0] = bank_rdata[0][ADDR_LSB +: ADDR_W];
  assign bank_header_addr[1] = bank_rdata[1][ADDR_LSB +: ADDR_W];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_ce[b]),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][m*64 +: 64]),
        .rdata (bank_rdata[b][m*64 +: 64])
      );
    end
  end

  // returned slots
  logic [29:0]    free_head;
  logic           free_head_valid;
  logic [3:0]     free_count_queue;
  logic [1:0][3:0] freed;

  event_queue #(
    .WIDTH (30),
    .DEPTH (8),
    .PORTS (3)
  ) u_free_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (free_push),
    .push_data  (free_data),
    .pop        (1'b1),
    .head_valid (free_head_valid),
    .head_data  (free_head),
    .count      (free_count_queue)
  );

  assign free_room = free_count_queue <= 4'd1;

  // The popped entry is applied one cycle later, to keep the queue read off the
  // bitmap and count paths.
  logic        freeing_valid;
  logic [29:0] freeing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeing_valid <= 1'b0;
    end else begin
      freeing_valid <= free_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    freeing <= free_head;
  end

  always_comb begin
    freed = '0;
    for (int k = 0; k < 3; k++) begin
      if (freeing_valid && freeing[27 + k]) begin
        freed[freeing[9*k + 8]] = freed[freeing[9*k + 8]] + 4'd1;
      end
    end
  end

  // Each scanner looks at one group of 16 slots per cycle, in turn, and moves at most
  // one free slot into its prefetch queue.
  logic [1:0][15:0] group_word;
  logic [1:0][3:0]  first_bit;
  logic [1:0]       found;
  logic [1:0]       reserve;
  logic [1:0][1:0]  kept;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      group_word[b] = bitmap[b][group[b]*16 +: 16];
      found[b] = group_word[b] != 16'd0;
      first_bit[b] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (group_word[b][i]) begin
          first_bit[b] = 4'(i);
        end
      end
      kept[b] = prefetch_count[b] - 2'(consume[b]);
      reserve[b] = found[b] && kept[b] != 2'd2;
      write_avail[b] = prefetch_count[b] == 2'd2
                    || (prefetch_count[b] == 2'd1 && !(p2_write[0] && p2_write_bank[0] == 1'(b))
                        && !(p2_write[1] && p2_write_bank[1] == 1'(b)));
    end
  end

  logic [1:0][BANK_SLOTS-1:0] bitmap_next;

  always_comb begin
    bitmap_next = bitmap;
    for (int b = 0; b < 2; b++) begin
      if (reserve[b]) begin
        bitmap_next[b][{group[b], first_bit[b]}] = 1'b0;
      end
      for (int k = 0; k < 3; k++) begin
        if (freeing_valid && freeing[27 + k] && freeing[9*k + 8] == 1'(b)) begin
          bitmap_next[b][freeing[9*k +: 8]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap <= '1;
      free_count <= {9'(BANK_SLOTS), 9'(BANK_SLOTS)};
      prefetch_count <= '0;
      group <= '0;
      free_total <= 10'(SLOTS);
    end else begin
      bitmap <= bitmap_next;
      for (int b = 0; b < 2; b++) begin
        prefetch_count[b] <= kept[b] + 2'(reserve[b]);
        group[b] <= group[b] + 4'd1;
      end
      free_count[0] <= free_count[0] - 9'(consume[0]) + 9'(freed[0]);
      free_count[1] <= free_count[1] - 9'(consume[1]) + 9'(freed[1]);
      free_total <= 10'(free_count[0]) + 10'(free_count[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (consume[b]) begin
        prefetch[b][0] <= prefetch_count[b] == 2'd2 ? prefetch[b][1] : {group[b], first_bit[b]};
        prefetch[b][1] <= {group[b], first_bit[b]};
      end else if (prefetch_count[b] == 2'd0) begin
        prefetch[b][0] <= {group[b], first_bit[b]};
      end else if (prefetch_count[b] == 2'd1) begin
        prefetch[b][1] <= {group[b], first_bit[b]};
      end
    end
  end

  // A write finds no slot only if both banks were full when it left its queue.
  no_slot_only_when_full : assert property (@(posedge clk) disable iff (!rst_n)
    alloc_fail == 2'b00 || $past(slots_gone));

endmodule
