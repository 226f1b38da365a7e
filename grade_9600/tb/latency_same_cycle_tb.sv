`timescale 1ns/1ps

// Directed latency run: 64-byte writes whose twins' last flits arrive in one root cycle
module latency_same_cycle_tb;

  import adrift_pkg::*;
  import adrift_ref::random_flit;
  import adrift_ref::next_random;
  import adrift_ref::seed_random;

  parameter int NPAIRS = 16;

  localparam int ID_COUNT = ids_of(NPAIRS);

  // div_sync is driven in cycles 3 mod 4, so it is sampled at root edges 0 mod 4. Those edges are
  // clk_cfg edges, and every even edge is a clk_mem edge.
  localparam int SYNC_RESIDUE = 3;

  // latency at the ports
  // A write passes within the counts of the interface document, 10 to 12 cycles when both last flits
  // arrive in one cycle and 10 or 11 otherwise. The pipeline table of the specification puts the
  // same-cycle write one cycle later than the other, and +pipeline_exact holds every write to that
  // table's count. The AXI registers are clocked by clk_mem, so a count always ends on a clk_mem edge.
  localparam int LATENCY_BOUND = 12;
  localparam int WRITE_LATENCY_MIN = 10;
  localparam int WRITE_LATENCY_MAX = 11;
  localparam int SAME_CYCLE_EXTRA = 1;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 16;
  localparam int CASE_GAP = 16;
  localparam int CASE_LIMIT = 200;
  localparam int REPEATS = 3;
  localparam int B_DELAY = 4;
  localparam longint WATCHDOG = 20000;

  localparam logic [39:0] BASE_ADDRESS = 40'h10_0000_0000;

  // flit timing of each case, as cycles before the later tail for header, flit 0 and flit 1 of each copy
  localparam int SHAPES = 10;

  typedef struct {
    string name;
    bit same_cycle;
    int offsets [2][3];
  } shape_t;

  shape_t shapes [SHAPES];

  initial begin
    shapes[0] = '{"lockstep, headers together, copy 0 first", 1, '{'{2, 1, 0}, '{2, 1, 0}}};
    shapes[1] = '{"headers together, bubble after both headers", 1, '{'{3, 1, 0}, '{3, 1, 0}}};
    shapes[2] = '{"headers together, bubble before both tails", 1, '{'{3, 2, 0}, '{3, 2, 0}}};
    shapes[3] = '{"copy 0 first by one cycle, bubble after its header", 1, '{'{3, 1, 0}, '{2, 1, 0}}};
    shapes[4] = '{"copy 0 first by one cycle, bubble before its tail", 1, '{'{3, 2, 0}, '{2, 1, 0}}};
    shapes[5] = '{"copy 0 first by two cycles, bubbles after its header", 1, '{'{4, 1, 0}, '{2, 1, 0}}};
    shapes[6] = '{"copy 1 first by one cycle, bubble after its header", 1, '{'{2, 1, 0}, '{3, 1, 0}}};
    shapes[7] = '{"copy 1 first by one cycle, bubble before its tail", 1, '{'{2, 1, 0}, '{3, 2, 0}}};
    shapes[8] = '{"copy 1 first by two cycles, bubbles after its header", 1, '{'{2, 1, 0}, '{4, 1, 0}}};
    shapes[9] = '{"reference: copy 1 one cycle behind, so its last flit is later", 0, '{'{3, 2, 1}, '{2, 1, 0}}};
  end

  // design ports
  logic clk_root = 1'b0;
  logic div_sync = 1'b0;
  logic rst_root_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic mesh_req_valid [2] = '{1'b0, 1'b0};
  logic mesh_req_head [2] = '{1'b0, 1'b0};
  logic mesh_req_tail [2] = '{1'b0, 1'b0};
  logic [FLIT_W-1:0] mesh_req_flit [2] = '{'0, '0};
  logic mesh_req_credit [2];
  logic mesh_rsp_valid [2];
  logic mesh_rsp_head [2];
  logic mesh_rsp_tail [2];
  logic [FLIT_W-1:0] mesh_rsp_flit [2];
  logic mesh_rsp_credit [2] = '{1'b0, 1'b0};
  logic [NPAIRS-1:0] mesh_stall [2];

  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [5:0] axi_awid;
  logic [ADDR_W-1:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [3:0] axi_awqos;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [5:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [5:0] axi_arid;
  logic [ADDR_W-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [3:0] axi_arqos;
  logic axi_rready;

  logic cfg_hreadyout;
  logic [31:0] cfg_hrdata;
  logic cfg_hresp;
  logic cfg_irq;

  logic [SCAN_CHAINS-1:0] scan_out;

  // A netlist has its pair count built in, so it takes no parameter.
`ifdef STARTUP_NETLIST
  adrift_rec dut (
`else
  adrift_rec #(
    .NPAIRS(NPAIRS)
  ) dut (
`endif
    .clk_root        (clk_root),
    .div_sync        (div_sync),
    .rst_root_n      (rst_root_n),
    .rst_mem_n       (rst_mem_n),
    .rst_cfg_n       (rst_cfg_n),
    .mesh_req0_valid (mesh_req_valid[0]),
    .mesh_req0_head  (mesh_req_head[0]),
    .mesh_req0_tail  (mesh_req_tail[0]),
    .mesh_req0_flit  (mesh_req_flit[0]),
    .mesh_req0_credit(mesh_req_credit[0]),
    .mesh_req1_valid (mesh_req_valid[1]),
    .mesh_req1_head  (mesh_req_head[1]),
    .mesh_req1_tail  (mesh_req_tail[1]),
    .mesh_req1_flit  (mesh_req_flit[1]),
    .mesh_req1_credit(mesh_req_credit[1]),
    .mesh_rsp0_valid (mesh_rsp_valid[0]),
    .mesh_rsp0_head  (mesh_rsp_head[0]),
    .mesh_rsp0_tail  (mesh_rsp_tail[0]),
    .mesh_rsp0_flit  (mesh_rsp_flit[0]),
    .mesh_rsp0_credit(mesh_rsp_credit[0]),
    .mesh_rsp1_valid (mesh_rsp_valid[1]),
    .mesh_rsp1_head  (mesh_rsp_head[1]),
    .mesh_rsp1_tail  (mesh_rsp_tail[1]),
    .mesh_rsp1_flit  (mesh_rsp_flit[1]),
    .mesh_rsp1_credit(mesh_rsp_credit[1]),
    .mesh_stall0     (mesh_stall[0]),
    .mesh_stall1     (mesh_stall[1]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awqos       (axi_awqos),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arqos       (axi_arqos),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rid         (6'd0),
    .axi_rdata       (512'd0),
    .axi_rresp       (2'd0),
    .axi_rlast       (1'b0),
    .cfg_hsel        (1'b0),
    .cfg_haddr       (12'd0),
    .cfg_htrans      (2'b00),
    .cfg_hwrite      (1'b0),
    .cfg_hsize       (3'd2),
    .cfg_hwdata      (32'd0),
    .cfg_hready      (1'b1),
    .cfg_hreadyout   (cfg_hreadyout),
    .cfg_hrdata      (cfg_hrdata),
    .cfg_hresp       (cfg_hresp),
    .cfg_irq         (cfg_irq),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  // root clock, 1.2 GHz
  real period_ns = 0.833;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_root = ~clk_root;
    end
  end

  // one write and its progress
  class write_case;
    string description;
    int pair;
    int id;
    logic [39:0] address;
    logic [63:0] mask;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [FLIT_W-1:0] flits [3];
    bit same_cycle;
    longint tail_edge;
    int pipeline;
    int allowed_min;
    int allowed_max;
    longint aw_edge = -1;
    bit answered [2] = '{0, 0};
    longint answer_edge [2] = '{-1, -1};
  endclass

  typedef struct {
    longint cycle;
    bit head;
    bit tail;
    logic [FLIT_W-1:0] flit;
  } slot_t;

  longint cycle = 0;
  int errors = 0;
  int measured = 0;
  int worst = -1;
  int worst_phase [2] = '{-1, -1};
  int worst_reference = -1;
  bit pipeline_exact = 0;
  write_case current = null;
  slot_t schedule [2][$];
  int request_credits [2] = '{REQ_CREDITS, REQ_CREDITS};
  int response_in_flight [2] = '{0, 0};
  bit response_credit_due [2] = '{0, 0};
  longint b_due [$];
  logic [5:0] b_ids [$];
  logic [2:0] axi_last_valids = '0;
  longint mem_reset_end = -1;
  int next_id [NPAIRS];
  int next_line [NPAIRS];

  function automatic bit mem_edge(longint edge_number);
    return edge_number % 2 == 0;
  endfunction

  function automatic bit cfg_edge(longint edge_number);
    return edge_number % 4 == 0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL %s (edge %0d)", message, cycle);
    end
  endfunction

  // count of the specification's pipeline table for a write whose later last flit loads at this edge
  function automatic int pipeline_latency(longint tail_edge, bit same_cycle);
    int latency;
    latency = WRITE_LATENCY_MIN + (same_cycle ? SAME_CYCLE_EXTRA : 0);
    while (!mem_edge(tail_edge + latency)) begin
      latency++;
    end
    return latency;
  endfunction

  function automatic int phase_of(longint tail_edge);
    return mem_edge(tail_edge) ? 0 : 1;
  endfunction

  function automatic string phase_name(longint tail_edge);
    return mem_edge(tail_edge) ? "last flits on a clk_mem edge" : "last flits between clk_mem edges";
  endfunction

  // request links
  // A flit driven after falling edge c is loaded into the port register at root edge c + 1.
  function automatic void drive_links();
    for (int copy = 0; copy < 2; copy++) begin
      mesh_req_valid[copy] = 1'b0;
      mesh_req_head[copy] = 1'b0;
      mesh_req_tail[copy] = 1'b0;
      if (schedule[copy].size() == 0) begin
        continue;
      end
      if (schedule[copy][0].cycle < cycle) begin
        fail($sformatf("bench: copy %0d flit due at %0d not sent", copy, schedule[copy][0].cycle));
        void'(schedule[copy].pop_front());
        continue;
      end
      if (schedule[copy][0].cycle != cycle) begin
        continue;
      end
      if (request_credits[copy] == 0) begin
        fail($sformatf("copy %0d: no request credit for a flit on time", copy));
        continue;
      end
      if (current != null && mesh_stall[copy][current.pair] !== 1'b0) begin
        fail($sformatf("copy %0d: pair %0d stalled", copy, current.pair));
      end
      mesh_req_valid[copy] = 1'b1;
      mesh_req_head[copy] = schedule[copy][0].head;
      mesh_req_tail[copy] = schedule[copy][0].tail;
      mesh_req_flit[copy] = schedule[copy][0].flit;
      request_credits[copy]--;
      void'(schedule[copy].pop_front());
    end
  endfunction

  function automatic void watch_credits();
    for (int copy = 0; copy < 2; copy++) begin
      if (!rst_root_n) begin
        continue;
      end
      if (mesh_req_credit[copy] === 1'b1) begin
        if (request_credits[copy] >= REQ_CREDITS) begin
          fail($sformatf("copy %0d: request credit beyond the %0d advertised", copy, REQ_CREDITS));
        end else begin
          request_credits[copy]++;
        end
      end else if (mesh_req_credit[copy] !== 1'b0) begin
        fail($sformatf("copy %0d: mesh_req_credit unknown", copy));
      end
    end
  endfunction

  // response links
  function automatic void watch_responses();
    for (int copy = 0; copy < 2; copy++) begin
      logic [FLIT_W-1:0] flit;
      mesh_rsp_credit[copy] = response_credit_due[copy];
      if (response_credit_due[copy]) begin
        response_in_flight[copy]--;
        response_credit_due[copy] = 0;
      end
      if (!rst_root_n) begin
        continue;
      end
      if (mesh_rsp_valid[copy] === 1'b0) begin
        continue;
      end
      if (mesh_rsp_valid[copy] !== 1'b1) begin
        fail($sformatf("copy %0d: mesh_rsp_valid unknown", copy));
        continue;
      end
      if (response_in_flight[copy] >= RSP_CREDITS) begin
        fail($sformatf("copy %0d: response flit without a credit", copy));
      end
      response_in_flight[copy]++;
      response_credit_due[copy] = 1;
      flit = mesh_rsp_flit[copy];
      if (mesh_rsp_head[copy] !== 1'b1 || mesh_rsp_tail[copy] !== 1'b1) begin
        fail($sformatf("copy %0d: write response is not a single flit", copy));
      end
      if (current == null || current.answered[copy]
          || flit[PAIR_LSB +: PAIR_FIELD_W] != PAIR_FIELD_W'(current.pair)
          || flit[ID_LSB +: ID_FIELD_W] != ID_FIELD_W'(current.id)) begin
        fail($sformatf("copy %0d: response %h that no open write has", copy, flit[19:0]));
        continue;
      end
      if (flit !== response_header(OP_WRESP, PAIR_FIELD_W'(current.pair), ID_FIELD_W'(current.id), 2'd0,
                                   STATUS_OKAY)) begin
        fail($sformatf("copy %0d: write response %h, expected OKAY for pair %0d id %0d", copy, flit[19:0],
                       current.pair, current.id));
      end
      current.answered[copy] = 1;
      current.answer_edge[copy] = cycle;
    end
    if (current != null && current.answered[0] && current.answered[1]
        && current.answer_edge[0] != current.answer_edge[1]) begin
      fail($sformatf("merged response on edges %0d and %0d, not together", current.answer_edge[0],
                     current.answer_edge[1]));
      current.answer_edge[1] = current.answer_edge[0];
    end
  endfunction

  // AXI port
  // The bench samples after falling edge c the outputs that root edge c loaded. Every valid is taken
  // at the clk_mem edge after it shows, because the readies are held high.
  function automatic void take_write();
    int latency;
    logic [511:0] beat;
    measured++;
    if (current == null || current.aw_edge >= 0) begin
      fail($sformatf("AW to %h that no open write has", axi_awaddr));
      return;
    end
    current.aw_edge = cycle;
    latency = int'(cycle - current.tail_edge);
    $display("latency %0d cycles: %s, %s, pipeline table %0d, last flits at edge %0d, pair %0d id %0d", latency,
             current.description, phase_name(current.tail_edge), current.pipeline, current.tail_edge, current.pair,
             current.id);
    if (current.same_cycle) begin
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > worst_phase[phase_of(current.tail_edge)]) begin
        worst_phase[phase_of(current.tail_edge)] = latency;
      end
    end else if (latency > worst_reference) begin
      worst_reference = latency;
    end
    if (latency < current.allowed_min || latency > current.allowed_max) begin
      fail($sformatf("latency %0d cycles, expected %s: %s, %s", latency,
                     current.allowed_min == current.allowed_max ? $sformatf("%0d", current.allowed_min)
                         : $sformatf("%0d to %0d", current.allowed_min, current.allowed_max),
                     current.description, phase_name(current.tail_edge)));
    end

    // address channel
    if (axi_awaddr !== current.address) begin
      fail($sformatf("AW address %h, expected %h", axi_awaddr, current.address));
    end
    if (axi_awlen !== 8'd0 || axi_awsize !== 3'd6 || axi_awburst !== 2'b01) begin
      fail($sformatf("AW len %0d size %0d burst %0d", axi_awlen, axi_awsize, axi_awburst));
    end
    if (axi_awcache !== current.cache || axi_awprot !== current.prot || axi_awqos !== current.qos) begin
      fail($sformatf("AW attributes %h %h %h, expected %h %h %h", axi_awcache, axi_awprot, axi_awqos,
                     current.cache, current.prot, current.qos));
    end
    if ($isunknown(axi_awid)) begin
      fail("awid unknown");
    end

    // data channel, in the same clk_mem cycle
    beat = {current.flits[2], current.flits[1]};
    if (axi_wvalid !== 1'b1) begin
      fail("AW without its W beat in the same clk_mem cycle");
    end else begin
      if (axi_wdata !== beat) begin
        fail($sformatf("W data differs: %h, expected %h", axi_wdata[63:0], beat[63:0]));
      end
      if (axi_wstrb !== current.mask) begin
        fail($sformatf("W strobes %h, expected %h", axi_wstrb, current.mask));
      end
      if (axi_wlast !== 1'b1) begin
        fail("W beat without wlast");
      end
    end
    b_due.push_back(cycle + 2 * B_DELAY);
    b_ids.push_back(axi_awid);
  endfunction

  function automatic void watch_axi();
    logic [2:0] valids;
    valids = {axi_awvalid, axi_wvalid, axi_arvalid};
    if (rst_mem_n && cycle > mem_reset_end + 8) begin
      if ($isunknown({valids, axi_bready, axi_rready})) begin
        fail("AXI valid or ready output unknown");
      end
      if (axi_bready !== 1'b1 || axi_rready !== 1'b1) begin
        fail("axi_bready or axi_rready low outside mem reset");
      end
    end

    // A change off the clk_mem edges would mean the bench has the clk_mem phase wrong.
    if (!mem_edge(cycle)) begin
      if (rst_mem_n && valids !== axi_last_valids) begin
        fail("AXI valid outputs changed between clk_mem edges");
      end
    end else if (rst_mem_n) begin
      if (axi_awvalid === 1'b1) begin
        take_write();
      end else if (axi_wvalid === 1'b1) begin
        fail("W beat without AW");
      end
      if (axi_arvalid === 1'b1) begin
        fail($sformatf("AR to %h, but no read was sent", axi_araddr));
      end

      // write responses, one clk_mem cycle each
      axi_bvalid = 1'b0;
      if (b_due.size() != 0 && b_due[0] <= cycle) begin
        axi_bvalid = 1'b1;
        axi_bid = b_ids.pop_front();
        axi_bresp = 2'b00;
        void'(b_due.pop_front());
      end
    end
    axi_last_valids = valids;
  endfunction

  // ports are sampled and driven after each falling edge
  always @(negedge clk_root) begin
    cycle++;
    div_sync = (cycle % 4) == SYNC_RESIDUE;

    if (cycle == RESET_CYCLES) begin
      rst_root_n = 1'b1;
    end
    if (cycle >= RESET_CYCLES && mem_edge(cycle) && !rst_mem_n) begin
      rst_mem_n = 1'b1;
      mem_reset_end = cycle;
    end
    if (cycle >= RESET_CYCLES && cfg_edge(cycle)) begin
      rst_cfg_n = 1'b1;
    end
    if (mem_edge(cycle)) begin
      axi_awready = rst_mem_n;
      axi_wready = rst_mem_n;
      axi_arready = rst_mem_n;
    end

    watch_credits();
    watch_responses();
    watch_axi();
    drive_links();

    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
      finish_run();
    end
  end

  // stimulus
  function automatic write_case make_case(int shape, int pair, longint tail_cycle);
    write_case t;
    logic [FLIT_W-1:0] header;
    t = new();
    t.pair = pair;
    t.id = next_id[pair];
    next_id[pair] = (next_id[pair] + 1) % ID_COUNT;
    t.address = BASE_ADDRESS + 40'(pair) * 40'h4_0000 + 40'(next_line[pair]) * 40'd64;
    next_line[pair]++;
    t.mask = {next_random(), next_random()};
    t.cache = 4'(next_random());
    t.prot = 3'(next_random());
    t.qos = 4'(next_random());
    header = '0;
    header[OP_LSB +: 4] = OP_WRITE;
    header[PAIR_LSB +: PAIR_FIELD_W] = PAIR_FIELD_W'(pair);
    header[ID_LSB +: ID_FIELD_W] = ID_FIELD_W'(t.id);
    header[LEN_LSB +: 2] = 2'd2;
    header[ADDR_LSB +: ADDR_W] = t.address;
    header[MASK_LSB +: 64] = t.mask;
    header[CACHE_LSB +: 4] = t.cache;
    header[PROT_LSB +: 3] = t.prot;
    header[QOS_LSB +: 4] = t.qos;
    t.flits[0] = header;
    t.flits[1] = random_flit();
    t.flits[2] = random_flit();
    t.same_cycle = shapes[shape].same_cycle;
    t.tail_edge = tail_cycle + 1;
    t.pipeline = pipeline_latency(t.tail_edge, t.same_cycle);
    t.allowed_min = WRITE_LATENCY_MIN;
    t.allowed_max = t.same_cycle ? LATENCY_BOUND : WRITE_LATENCY_MAX;
    if (pipeline_exact) begin
      t.allowed_min = t.pipeline;
      t.allowed_max = t.pipeline;
    end
    t.description = $sformatf("64-byte write, %s, %s", t.same_cycle ? "last flits in one cycle" : "last flits apart",
                              shapes[shape].name);
    for (int copy = 0; copy < 2; copy++) begin
      for (int flit = 0; flit < 3; flit++) begin
        slot_t slot;
        slot.cycle = tail_cycle - shapes[shape].offsets[copy][flit];
        slot.head = flit == 0;
        slot.tail = flit == 2;
        slot.flit = t.flits[flit];
        schedule[copy].push_back(slot);
      end
    end
    return t;
  endfunction

  // One write at a time on an idle block. The tail edge takes each residue mod 4 in turn, so both
  // clk_mem phases are met at both clk_cfg positions.
  task automatic run_case(int shape, int residue, int pair);
    longint tail_cycle;
    longint limit;
    tail_cycle = cycle + 8;
    while ((tail_cycle + 1) % 4 != residue) begin
      tail_cycle++;
    end
    current = make_case(shape, pair, tail_cycle);
    limit = cycle + CASE_LIMIT;
    while (cycle < limit && !(current.answered[0] && current.answered[1] && current.aw_edge >= 0)) begin
      @(posedge clk_root);
    end
    if (current.aw_edge < 0) begin
      fail($sformatf("no AW within %0d cycles: %s", CASE_LIMIT, current.description));
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (!current.answered[copy]) begin
        fail($sformatf("copy %0d not answered within %0d cycles: %s", copy, CASE_LIMIT, current.description));
      end
    end
    repeat (CASE_GAP) @(posedge clk_root);
    if (b_due.size() != 0) begin
      fail("write response still owed after the case");
    end
    current = null;
  endtask

  function automatic void finish_run();
    $display("FIGURE latency_same_cycle_worst %0d", worst);
    $display("worst of the same-cycle writes: %0d with the last flits on a clk_mem edge, %0d between clk_mem edges",
             worst_phase[0], worst_phase[1]);
    $display("worst of the reference writes: %0d; %0d writes measured", worst_reference, measured);
    if (errors == 0) begin
      $display("PASS latency_same_cycle");
    end else begin
      $display("FAIL latency_same_cycle: %0d errors", errors);
      $error("latency_same_cycle failed");
    end
    $finish;
  endfunction

  initial begin
    int unsigned seed;
    int pair;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pipeline_exact = $test$plusargs("pipeline_exact");
    seed_random(seed);
    for (int index = 0; index < NPAIRS; index++) begin
      next_id[index] = 0;
      next_line[index] = 0;
    end

    wait (cycle >= RESET_CYCLES + SETTLE_CYCLES);
    @(posedge clk_root);
    pair = 0;
    for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++) begin
      for (int shape = 0; shape < SHAPES; shape++) begin
        for (int residue = 0; residue < 4; residue++) begin
          run_case(shape, residue, pair);
          pair = (pair + 1) % NPAIRS;
        end
      end
    end

    if (measured == 0) begin
      fail("no latency measured");
    end
    if (worst_phase[0] < 0 || worst_phase[1] < 0) begin
      fail("a clk_mem phase without a measured latency");
    end
    if (worst > LATENCY_BOUND) begin
      fail($sformatf("latency %0d cycles exceeds the bound of %0d", worst, LATENCY_BOUND));
    end
    finish_run();
  end

endmodule
