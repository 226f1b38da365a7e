// Root side of the memory port. Merged packets arrive over two transit stages into a
// fall-through release queue, and the flit at its head is turned into an AXI read request or,
// with its data flits packed into one 512-bit beat, a write request. Reads move on through a
// fall-through read queue of their own, so that writes are not held up behind reads waiting for AR.
// Each request waits in a staging register that the clk_mem side of axi_port samples at the end of
// a phase-odd cycle, and the staging register is freed in the next phase-even cycle when axi_port
// reports the take.
// A packet released while the root side sees the mem reset is marked, and at the head of its queue it takes
// its response slot or write entry as a memory error without being staged. During the reset every packet
// at the head is taken that way, so the queues keep draining and matching goes on.
module gearbox
  import adrift_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mem_rst_n,
  input  logic              scan_en,
  input  logic              phase_odd,

  // release stream
  input  logic              rel_valid,
  input  logic              rel_head,
  input  logic              rel_tail,
  input  logic [FLIT_W-1:0] rel_flit,
  output logic              rel_credit,

  // response slots and write entries
  input  logic              read_slot_ok,
  input  logic [5:0]        read_slot,
  output logic              read_alloc,
  output logic [5:0]        read_alloc_pair,
  output logic [5:0]        read_alloc_id,
  output logic [1:0]        read_alloc_len,
  output logic              read_alloc_half,
  input  logic              write_entry_ok,
  input  logic [5:0]        write_entry,
  output logic              write_alloc,
  output logic [5:0]        write_alloc_pair,
  output logic [5:0]        write_alloc_id,
  output logic              read_alloc_error,
  output logic              write_alloc_error,
  output logic              read_staged,
  output logic              write_staged,

  // staging registers sampled on clk_mem
  output logic              stage_ar_valid,
  output logic [5:0]        stage_ar_id,
  output logic [33:0]       stage_ar_line,
  output logic [3:0]        stage_ar_cache,
  output logic [2:0]        stage_ar_prot,
  output logic [3:0]        stage_ar_qos,
  output logic              stage_w_valid,
  output logic [5:0]        stage_aw_id,
  output logic [33:0]       stage_aw_line,
  output logic [3:0]        stage_aw_cache,
  output logic [2:0]        stage_aw_prot,
  output logic [3:0]        stage_aw_qos,
  output logic [511:0]      stage_w_data,
  output logic [63:0]       stage_w_strb,
  output logic              drop_request,

  // takes reported by the clk_mem side
  input  logic              took_ar,
  input  logic              took_w
);

  localparam int QUEUE_W = FLIT_W + 3;

  // mem reset as seen by the root side
  logic mem_in_reset;

  always_ff @(posedge clk) begin
    mem_in_reset <= !mem_rst_n;
  end

  // transit stages
  logic              transit1_valid;
  logic              transit1_error;
  logic              transit1_head;
  logic              transit1_tail;
  logic [FLIT_W-1:0] transit1_flit;
  logic              transit2_valid;
  logic              transit2_error;
  logic              transit2_head;
  logic              transit2_tail;
  logic [FLIT_W-1:0] transit2_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit1_valid <= 1'b0;
      transit2_valid <= 1'b0;
    end else begin
      transit1_valid <= rel_valid;
      transit2_valid <= transit1_valid;
    end
  end

  always_ff @(posedge clk) begin
    transit1_error <= mem_in_reset;
    transit1_head <= rel_head;
    transit1_tail <= rel_tail;
    transit1_flit <= rel_flit;
    transit2_error <= transit1_error;
    transit2_head <= transit1_head;
    transit2_tail <= transit1_tail;
    transit2_flit <= transit1_flit;
  end

  // release queue
  logic [RELQ_FLITS-1:0][QUEUE_W-1:0] queue_entry;
  logic [3:0]         queue_write_pointer;
  logic [3:0]         queue_read_pointer;
  logic [4:0]         queue_count;
  logic               queue_empty;
  logic               enqueue;
  logic               dequeue;
  logic [QUEUE_W-1:0] queue_head;

  logic              head_valid;
  logic              head_error;
  logic              head_head;
  logic              head_tail;
  logic [FLIT_W-1:0] head_flit;
  logic              head_accept;
  logic              consume;

  assign queue_empty = queue_count == 5'd0;
  assign queue_head = queue_entry[queue_read_pointer];

  assign head_valid = queue_empty ? transit2_valid : 1'b1;
  assign head_error = mem_in_reset || (queue_empty ? transit2_error : queue_head[QUEUE_W-1]);
  assign head_head = queue_empty ? transit2_head : queue_head[QUEUE_W-2];
  assign head_tail = queue_empty ? transit2_tail : queue_head[QUEUE_W-3];
  assign head_flit = queue_empty ? transit2_flit : queue_head[FLIT_W-1:0];

  assign consume = head_valid && head_accept;
  assign enqueue = transit2_valid && !(queue_empty && consume);
  assign dequeue = !queue_empty && consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (dequeue) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
      if (enqueue && !dequeue) begin
        queue_count <= queue_count + 5'd1;
      end else if (dequeue && !enqueue) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  // one clock gate per entry
  // The entry at the write pointer is free, so it takes every arriving flit, also one that passes
  // straight through. Its gate then sees only root-side state and no AXI handshake from clk_mem,
  // whose arrival at these gates high in the tree would break the crossing budget.
  for (genvar entry = 0; entry < RELQ_FLITS; entry++) begin : g_queue
    logic               entry_load;
    logic               entry_clk;
    logic [QUEUE_W-1:0] entry_value;

    assign entry_load = transit2_valid && queue_write_pointer == 4'(entry);
    assign queue_entry[entry] = entry_value;

    clock_gate u_gate (
      .clk    (clk),
      .en     (entry_load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {transit2_error, transit2_head, transit2_tail, transit2_flit};
    end
  end

  // credit return
  logic credit_source;
  logic credit_transit1;
  logic credit_transit2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_source <= 1'b0;
      credit_transit1 <= 1'b0;
      credit_transit2 <= 1'b0;
    end else begin
      credit_source <= consume;
      credit_transit1 <= credit_source;
      credit_transit2 <= credit_transit1;
    end
  end

  assign rel_credit = credit_transit2;

  // head decode
  logic        head_write;
  logic        head_read;
  logic        head_data;
  logic [1:0]  head_len;
  logic        head_half;
  logic [63:0] head_mask;
  logic [63:0] head_strobes;

  assign head_write = head_head && head_flit[OP_LSB +: 4] == OP_WRITE;
  assign head_read = head_head && !head_write;
  assign head_data = !head_head;
  assign head_len = head_flit[LEN_LSB +: 2];
  assign head_half = head_flit[ADDR_LSB + 5];
  assign head_mask = head_flit[MASK_LSB +: 64];

  always_comb begin
    head_strobes = head_mask;
    if (head_len == 2'd1) begin
      if (head_half) begin
        head_strobes = {head_mask[63:32], 32'd0};
      end else begin
        head_strobes = {32'd0, head_mask[31:0]};
      end
    end
  end

  // read queue
  // AR takes one read per clk_mem cycle, half the release rate, so a read leaves the release queue
  // whenever the read queue has room and the writes behind it go on. Reads stay in order among
  // themselves, and a later write may reach AXI first, which the port contract allows. Sixteen
  // entries absorb a run of 32 reads, one per pair, arriving at one per root cycle.
  localparam int READ_QUEUE_DEPTH = 16;
  localparam int READ_QUEUE_POINTER_W = $clog2(READ_QUEUE_DEPTH);

  typedef struct packed {
    logic        error;
    logic [5:0]  pair;
    logic [5:0]  id;
    logic [1:0]  len;
    logic        half;
    logic [33:0] line;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } read_request_t;

  read_request_t [READ_QUEUE_DEPTH-1:0] read_queue_entry;
  read_request_t                        head_request;
  read_request_t                        read_queue_head;
  read_request_t                        read_request;
  logic [READ_QUEUE_POINTER_W-1:0]      read_queue_write_pointer;
  logic [READ_QUEUE_POINTER_W-1:0]      read_queue_read_pointer;
  logic [READ_QUEUE_POINTER_W:0]        read_queue_count;
  logic                                 read_queue_empty;
  logic                                 read_queue_full;
  logic                                 read_valid;
  logic                                 read_error;
  logic                                 read_enqueue;
  logic                                 read_dequeue;
  logic                                 take_read;

  assign head_request.error = queue_empty ? transit2_error : queue_head[QUEUE_W-1];
  assign head_request.pair = head_flit[PAIR_LSB +: 6];
  assign head_request.id = head_flit[ID_LSB +: 6];
  assign head_request.len = head_len;
  assign head_request.half = head_half;
  assign head_request.line = head_flit[ADDR_LSB + 6 +: 34];
  assign head_request.cache = head_flit[CACHE_LSB +: 4];
  assign head_request.prot = head_flit[PROT_LSB +: 3];
  assign head_request.qos = head_flit[QOS_LSB +: 4];

  assign read_queue_empty = read_queue_count == '0;
  assign read_queue_full = read_queue_count == (READ_QUEUE_POINTER_W + 1)'(READ_QUEUE_DEPTH);
  assign read_queue_head = read_queue_entry[read_queue_read_pointer];

  // an empty read queue is passed through
  assign read_valid = read_queue_empty ? head_valid && head_read : 1'b1;
  assign read_request = read_queue_empty ? head_request : read_queue_head;
  assign read_error = mem_in_reset || read_request.error;

  assign read_enqueue = head_valid && head_read && !read_queue_full && !(read_queue_empty && take_read);
  assign read_dequeue = !read_queue_empty && take_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_queue_write_pointer <= '0;
      read_queue_read_pointer <= '0;
      read_queue_count <= '0;
    end else begin
      if (read_enqueue) begin
        read_queue_write_pointer <= read_queue_write_pointer + 1'b1;
      end
      if (read_dequeue) begin
        read_queue_read_pointer <= read_queue_read_pointer + 1'b1;
      end
      if (read_enqueue && !read_dequeue) begin
        read_queue_count <= read_queue_count + 1'b1;
      end else if (read_dequeue && !read_enqueue) begin
        read_queue_count <= read_queue_count - 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin : g_read_queue
    logic          entry_load;
    logic          entry_clk;
    read_request_t entry_value;

    assign entry_load = head_valid && head_read && !read_queue_full
                        && read_queue_write_pointer == READ_QUEUE_POINTER_W'(entry);
    assign read_queue_entry[entry] = entry_value;

    clock_gate u_gate (
      .clk    (clk),
      .en     (entry_load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= head_request;
    end
  end

  // write assembly
  logic              assembly_valid;
  logic              assembly_error;
  logic              assembly_have_first;
  logic [5:0]        assembly_pair;
  logic [5:0]        assembly_id;
  logic [33:0]       assembly_line;
  logic [3:0]        assembly_cache;
  logic [2:0]        assembly_prot;
  logic [3:0]        assembly_qos;
  logic [63:0]       assembly_strobes;
  logic [FLIT_W-1:0] assembly_first;

  // staging free in this cycle
  logic ar_free;
  logic w_free;
  logic ar_taken;
  logic w_taken;

  assign ar_taken = !phase_odd && took_ar;
  assign w_taken = !phase_odd && took_w;
  assign ar_free = !stage_ar_valid || ar_taken;
  assign w_free = !stage_w_valid || w_taken;

  assign read_staged = stage_ar_valid && !ar_taken;
  assign write_staged = stage_w_valid && !w_taken;

  // accept rules
  logic take_write_header;
  logic take_first;
  logic take_last;
  logic stage_read;
  logic stage_write;
  logic write_error;

  assign take_read = read_valid && (ar_free || read_error) && read_slot_ok;
  assign take_write_header = head_valid && head_write && !assembly_valid;
  assign take_first = head_valid && head_data && !head_tail && assembly_valid && !assembly_have_first;
  assign write_error = assembly_error || mem_in_reset;
  assign take_last = head_valid && head_data && head_tail && assembly_valid && (w_free || write_error) &&
                     write_entry_ok;
  assign head_accept = (head_valid && head_read && !read_queue_full) || take_write_header || take_first ||
                       take_last;
  assign stage_read = take_read && !read_error;
  assign stage_write = take_last && !write_error;

  // allocation
  assign read_alloc = take_read;
  assign read_alloc_pair = read_request.pair;
  assign read_alloc_id = read_request.id;
  assign read_alloc_len = read_request.len;
  assign read_alloc_half = read_request.half;

  assign write_alloc = take_last;
  assign write_alloc_pair = assembly_pair;
  assign write_alloc_id = assembly_id;
  assign read_alloc_error = read_error;
  assign write_alloc_error = write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_valid <= 1'b0;
      assembly_have_first <= 1'b0;
    end else if (take_write_header) begin
      assembly_valid <= 1'b1;
      assembly_have_first <= 1'b0;
    end else if (take_first) begin
      assembly_have_first <= 1'b1;
    end else if (take_last) begin
      assembly_valid <= 1'b0;
      assembly_have_first <= 1'b0;
    end
  end

  logic assembly_header_clk;
  logic assembly_first_clk;

  clock_gate u_assembly_header_gate (
    .clk    (clk),
    .en     (take_write_header),
    .test_en(scan_en),
    .gclk   (assembly_header_clk)
  );

  clock_gate u_assembly_first_gate (
    .clk    (clk),
    .en     (take_first),
    .test_en(scan_en),
    .gclk   (assembly_first_clk)
  );

  always_ff @(posedge assembly_header_clk) begin
    assembly_error <= head_error;
    assembly_pair <= head_flit[PAIR_LSB +: 6];
    assembly_id <= head_flit[ID_LSB +: 6];
    assembly_line <= head_flit[ADDR_LSB + 6 +: 34];
    assembly_cache <= head_flit[CACHE_LSB +: 4];
    assembly_prot <= head_flit[PROT_LSB +: 3];
    assembly_qos <= head_flit[QOS_LSB +: 4];
    assembly_strobes <= head_strobes;
  end

  always_ff @(posedge assembly_first_clk) begin
    assembly_first <= head_flit;
  end

  // read staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ar_valid <= 1'b0;
    end else if (stage_read) begin
      stage_ar_valid <= 1'b1;
    end else if (ar_taken) begin
      stage_ar_valid <= 1'b0;
    end
  end

  logic stage_ar_clk;

  clock_gate u_stage_ar_gate (
    .clk    (clk),
    .en     (stage_read),
    .test_en(scan_en),
    .gclk   (stage_ar_clk)
  );

  always_ff @(posedge stage_ar_clk) begin
    stage_ar_id <= read_slot;
    stage_ar_line <= read_request.line;
    stage_ar_cache <= read_request.cache;
    stage_ar_prot <= read_request.prot;
    stage_ar_qos <= read_request.qos;
  end

  // write staging
  // A 32-byte write carries its one data flit in both halves, and the strobes pick the half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_w_valid <= 1'b0;
    end else if (stage_write) begin
      stage_w_valid <= 1'b1;
    end else if (w_taken) begin
      stage_w_valid <= 1'b0;
    end
  end

  logic stage_w_clk;

  clock_gate u_stage_w_gate (
    .clk    (clk),
    .en     (stage_write),
    .test_en(scan_en),
    .gclk   (stage_w_clk)
  );

  always_ff @(posedge stage_w_clk) begin
    stage_aw_id <= write_entry;
    stage_aw_line <= assembly_line;
    stage_aw_cache <= assembly_cache;
    stage_aw_prot <= assembly_prot;
    stage_aw_qos <= assembly_qos;
  end

  // The W beat is gated in four slices of 128 bits with their strobes. One gate for all 576
  // registers sat 90 ps ahead of them in the tree, beyond the crossing budget of its enable,
  // which the AXI handshake from clk_mem launches.
  logic [511:0] stage_w_next;

  assign stage_w_next = {head_flit, assembly_have_first ? assembly_first : head_flit};

  for (genvar slice = 0; slice < 4; slice++) begin : g_stage_w
    logic slice_clk;

    clock_gate u_gate (
      .clk    (clk),
      .en     (stage_write),
      .test_en(scan_en),
      .gclk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      stage_w_data[slice*128 +: 128] <= stage_w_next[slice*128 +: 128];
      stage_w_strb[slice*16 +: 16] <= assembly_strobes[slice*16 +: 16];
    end
  end

  // drop request
  // A root reset sets this register and it stays set until the end of the next phase-odd
  // cycle, so the clk_mem side marks every ID that was outstanding when the reset came.
  always_ff @(posedge clk) begin
    drop_request <= !rst_n || (drop_request && !phase_odd);
  end

endmodule
