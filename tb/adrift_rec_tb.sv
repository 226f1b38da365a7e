`timescale 1ns/1ps

// Self-checking top-level testbench of adrift_rec
module adrift_rec_tb;

  import adrift_pkg::*;
  import adrift_ref::*;

  // The bench drives div_sync in cycles 3 mod 4. clk_cfg then rises on the root edge that samples the
  // pulse, and clk_mem on that edge and every second one.
  localparam int SYNC_RESIDUE = 3;
  localparam int MEM_EDGE_RESIDUE = 0;
  localparam int CFG_EDGE_RESIDUE = 0;

  // timing seen at the ports
  localparam int LATENCY_BOUND = 12;
  localparam int READ_LATENCY_MIN = 8;
  localparam int READ_LATENCY_MAX = 9;
  localparam int WRITE_LATENCY_MIN = 10;
  localparam int WRITE_LATENCY_MAX = 11;
  localparam int OWED_DELAY = 16;

  // One sweep of the match table at half load, plus the timestamp's 64-cycle grain. A fence drain and
  // a timeout may each wait this long for the sweep.
  localparam int SWEEP_CYCLES = 512 + 64;

  // A new fence walks its pair's IDs one per cycle and spends a few cycles on each stored entry. We
  // allow IDS cycles for the walk and 8 for each of the four waiting entries of the drain check, plus
  // 20 from the divergence's own answer, whose location differs.
  localparam int DRAIN_PAIR = NPAIRS / 2 + 2;
  localparam int DRAIN_CYCLES = IDS + 4 * 8 + 20;
  localparam int DRAIN_ONE_CYCLES = IDS + 8 + 20;
  localparam int DRAIN_PASSES = 3;

  // An open first copy of a fenced pair closes when its last flit is written, and its answer waits only
  // for the error queue and the response stage.
  localparam int OPEN_CLOSE_CYCLES = 16;

  // A header taken at the port on edge e leaves its queue in cycle e+1, which moves the pending count on
  // edge e+2 and the stall register on e+3. A first-copy flit is written to a slot on edge e+3, and the
  // free count register and the stall register follow on e+4 and e+5.
  localparam int LIMIT_STALL_DELAY = 3;
  localparam int SLOT_STALL_DELAY = 5;
  localparam int RESET_AXI_GRACE = 6;

  // Copy 0 runs ahead by up to fourteen reads, one per ID. The pair limit leaves room for the headers
  // sent before the stall shows and the K after it, with one read still held back.
  localparam int HELD_READS = IDS < 14 ? IDS : 14;
  localparam int HELD_ROOM = HELD_READS - LIMIT_STALL_DELAY - STALL_K - 1;
  localparam int HELD_LIMIT = HELD_ROOM < 4 ? HELD_ROOM : 4;

  // A request whose later copy arrives this close to the end of a mem reset may wait behind both
  // ingress queues and the pipeline, and so be released after the reset and issued normally.
  localparam int MEM_RESET_BACKLOG = 2 * REQ_CREDITS + LATENCY_BOUND;
  localparam int READS_WAITING_MIN = 16;

  // A run of 32 reads arriving one a cycle fills the 16-entry read queue, so the burst before the second
  // mem reset has at least that many, two per pair at 16 pairs.
  localparam int READ_RUN = NPAIRS > 32 ? NPAIRS : 32;

  // fenced pairs and IDs whose balances the fence test keeps apart
  localparam int BALANCE_PAIRS = 5;
  localparam int BALANCE_IDS = 4;

  // pairs active at once in the random test
  localparam int RANDOM_PAIRS = 16;

  // sustained workload: link cycles of stimulus, and the measuring window after the start-up
  localparam int STREAM_CYCLES = 4096;
  localparam int WINDOW_DELAY = 1000;
  localparam int WINDOW_CYCLES = 2000;

  localparam logic [39:0] BASE_ADDRESS = 40'h10_0000_0000;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_PAIR_LIMIT = 12'h00c;
  localparam logic [11:0] REG_SLOT_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_FENCE_LO = 12'h018;
  localparam logic [11:0] REG_FENCE_HI = 12'h01c;
  localparam logic [11:0] REG_FENCE_CLEAR_LO = 12'h020;
  localparam logic [11:0] REG_FENCE_CLEAR_HI = 12'h024;
  localparam logic [11:0] REG_FENCE_FORCE_LO = 12'h028;
  localparam logic [11:0] REG_FENCE_FORCE_HI = 12'h02c;
  localparam logic [11:0] REG_LOG_COUNT = 12'h030;
  localparam logic [11:0] REG_LOG_POP = 12'h034;
  localparam logic [11:0] REG_LOG_CLEAR = 12'h038;
  localparam logic [11:0] REG_LOG_HEAD0 = 12'h040;
  localparam logic [11:0] REG_LOG_HEAD1 = 12'h044;
  localparam logic [11:0] REG_LOG_HEAD2 = 12'h048;
  localparam logic [11:0] REG_LOG_HEAD3 = 12'h04c;
  localparam logic [11:0] REG_LOG_HEAD4 = 12'h050;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h060;

  localparam logic [31:0] DEFAULT_SLOT_THRESHOLD = 32'(30 + 6 * NPAIRS);

  // design ports
  logic clk_root = 1'b0;
  logic div_sync = 1'b0;
  logic rst_root_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic mesh_req_valid [2];
  logic mesh_req_head [2];
  logic mesh_req_tail [2];
  flit_t mesh_req_flit [2];
  logic mesh_req_credit [2];
  logic mesh_rsp_valid [2];
  logic mesh_rsp_head [2];
  logic mesh_rsp_tail [2];
  flit_t mesh_rsp_flit [2];
  logic mesh_rsp_credit [2];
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
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [5:0] axi_rid = '0;
  logic [511:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;

  logic cfg_hsel = 1'b0;
  logic [11:0] cfg_haddr = '0;
  logic [1:0] cfg_htrans = '0;
  logic cfg_hwrite = 1'b0;
  logic [2:0] cfg_hsize = 3'd2;
  logic [31:0] cfg_hwdata = '0;
  logic cfg_hready;
  logic cfg_hreadyout;
  logic [31:0] cfg_hrdata;
  logic cfg_hresp;
  logic cfg_irq;

  logic [SCAN_CHAINS-1:0] scan_out;

  // a single subordinate on the fabric, so the bus's ready is our own
  assign cfg_hready = cfg_hreadyout;

  initial begin
    for (int copy = 0; copy < 2; copy++) begin
      mesh_req_valid[copy] = 1'b0;
      mesh_req_head[copy] = 1'b0;
      mesh_req_tail[copy] = 1'b0;
      mesh_req_flit[copy] = '0;
      mesh_rsp_credit[copy] = 1'b0;
    end
  end

  adrift_rec dut (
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
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .cfg_hsel        (cfg_hsel),
    .cfg_haddr       (cfg_haddr),
    .cfg_htrans      (cfg_htrans),
    .cfg_hwrite      (cfg_hwrite),
    .cfg_hsize       (cfg_hsize),
    .cfg_hwdata      (cfg_hwdata),
    .cfg_hready      (cfg_hready),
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

  // root clock
  real period_ns = 0.938;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    forever begin
      #(period_ns / 2.0);
      clk_root = ~clk_root;
    end
  end

  // bench state
  longint cycle = 0;
  int errors = 0;
  string test_name = "workload";
  longint watchdog_limit = 20000;
  bit monitors_on = 0;
  checker_model model;
  transaction all_transactions [$];
  int serial_count = 0;

  function automatic bit mem_edge(longint edge_number);
    return ((edge_number - MEM_EDGE_RESIDUE) % 2) == 0;
  endfunction

  function automatic bit cfg_edge(longint edge_number);
    return ((edge_number - CFG_EDGE_RESIDUE) % 4) == 0;
  endfunction

  // Stop printing after a screenful, and end the run soon after, so that a broken run stays short.
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (errors == 40) begin
      stop_cycle = cycle + 300;
    end
  endfunction

  longint stop_cycle = -1;

  function automatic string describe(transaction t);
    string kind;
    if (t.write) begin
      kind = "write";
    end else begin
      kind = "read";
    end
    return $sformatf("#%0d pair %0d id %0d %s len %0d address %h", t.serial, t.pair, t.id, kind, t.len, t.address);
  endfunction

  // Resets follow the test's requests. The mem and cfg resets change only after an edge of their own clock.
  bit stray_sync_request = 0;
  bit root_reset_request = 1;
  bit mem_reset_request = 1;
  bit cfg_reset_request = 1;
  longint root_reset_start = -1000;
  longint root_reset_end = -1000;
  longint mem_reset_start = -1000;
  longint mem_reset_end = -1000;
  longint cfg_reset_start = -1000;
  longint cfg_reset_end = -1000;

  // Tile links

  // one queue per pair field value, so that a header with its pair out of range can be sent too
  transaction source [2][1 << PAIR_FIELD_W][$];
  transaction sending [2];
  int send_index [2];
  int send_gap [2];
  int request_credits [2] = '{REQ_CREDITS, REQ_CREDITS};
  int pair_cursor [2] = '{0, 0};
  bit random_pair_order = 0;
  bit stall_seen [2][NPAIRS];
  int stall_budget [2][NPAIRS];
  longint stall_rise [2][NPAIRS];
  int stall_rises [2][NPAIRS];
  transaction open_requests [2][64][64][$];
  int owned_count [2][NPAIRS];
  longint last_owned [2][NPAIRS];
  int headers_sent [2];
  longint flits_sent [2];

  flit_t response_flits [2][$];
  longint response_cycles [2][$];
  bit response_open [2];
  int response_in_flight [2];
  int response_credit_delay = 0;
  int response_credit_spread = 0;
  longint response_credit_due [2][$];
  int response_packets [2];
  longint read_flits_returned [2];
  longint window_start = -1;
  longint window_end = -1;
  longint window_read_flits = 0;
  longint window_write_flits = 0;
  longint window_link_flits [2] = '{0, 0};
  longint window_response_flits [2] = '{0, 0};

  function automatic bit may_send(int copy, transaction t);
    if (t.silent[copy]) begin
      return 0;
    end
    if (cycle < t.not_before[copy]) begin
      return 0;
    end
    if (copy != t.lead && t.lag >= 0) begin
      if (!t.started[t.lead]) begin
        return 0;
      end
      if (cycle < t.start_cycle[t.lead] + t.lag) begin
        return 0;
      end
    end
    if (!t.reuse_id && open_requests[copy][t.pair][t.id].size() != 0) begin
      return 0;
    end
    if (t.after != null && !t.after.answered[copy] && !t.after.aborted[copy]) begin
      return 0;
    end
    if (t.pair < NPAIRS && stall_seen[copy][t.pair] && stall_budget[copy][t.pair] <= 0) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic void note_header(int copy, transaction t);
    int other;
    other = 1 - copy;
    t.started[copy] = 1;
    t.start_cycle[copy] = cycle;
    t.header_edge[copy] = cycle + 1;
    headers_sent[copy]++;
    open_requests[copy][t.pair][t.id].push_back(t);
    if (t.pair < NPAIRS && stall_seen[copy][t.pair]) begin
      stall_budget[copy][t.pair]--;
    end
  endfunction

  // The ingress queue returns credits in flit order, so each credit tells when a flit left the queue.
  // A header that leaves its queue before its twin's makes its copy the owner of a waiting request.
  transaction queued [2][$];
  int queued_flit [2][$];

  function automatic void note_dequeue(int copy);
    transaction t;
    int flit;
    int other;
    other = 1 - copy;
    if (queued[copy].size() == 0) begin
      fail($sformatf("copy %0d: credit returned for a flit never sent", copy));
      return;
    end
    t = queued[copy].pop_front();
    flit = queued_flit[copy].pop_front();
    if (flit != 0) begin
      return;
    end
    t.dequeued[copy] = 1;
    if (t.dequeued[other]) begin
      release_ownership(t);
    end else if (t.pair < NPAIRS) begin
      t.first_copy = copy;
      t.owned = 1;
      owned_count[copy][t.pair]++;
      last_owned[copy][t.pair] = cycle;
    end
  endfunction

  function automatic void note_arrival(int copy, transaction t);
    int other;
    other = 1 - copy;
    t.arrived[copy] = 1;
    t.arrival[copy] = cycle + 1;
    if (t.arrived[other]) begin
      // completed during a mem reset, so it may be answered with a memory error before the reset ends
      if (!rst_mem_n) begin
        t.memory_exposed = 1;
      end
      model.judge(t);
    end else begin
      // a fenced pair answers each copy without waiting for the twin
      if (!t.judged && t.pair < NPAIRS && model.fenced[t.pair]) begin
        t.judged = 1;
        t.outcome[0] = OUTCOME_CHECK_ERROR;
        t.outcome[1] = OUTCOME_CHECK_ERROR;
      end
      if (!t.answered[copy]) begin
        enter_lookup(t);
      end
    end
  endfunction

  function automatic void release_ownership(transaction t);
    if (t.owned) begin
      t.owned = 0;
      owned_count[t.first_copy][t.pair]--;
      last_owned[t.first_copy][t.pair] = cycle;
    end
  endfunction

  function automatic void drive_request_link(int copy);
    mesh_req_valid[copy] = 1'b0;
    mesh_req_head[copy] = 1'b0;
    mesh_req_tail[copy] = 1'b0;
    if (!rst_root_n || cycle <= root_reset_end) begin
      return;
    end

    // choose a packet
    if (sending[copy] == null) begin
      int start;
      start = random_pair_order ? pick(NPAIRS) : pair_cursor[copy];
      // Pair fields out of range come first, so that traffic on the other pairs cannot hold them back.
      for (int step = 0; step < (1 << PAIR_FIELD_W); step++) begin
        int pair;
        int outside;
        outside = (1 << PAIR_FIELD_W) - NPAIRS;
        pair = step < outside ? NPAIRS + step : (start + step - outside) % NPAIRS;
        if (source[copy][pair].size() != 0 && may_send(copy, source[copy][pair][0])) begin
          sending[copy] = source[copy][pair].pop_front();
          send_index[copy] = 0;
          send_gap[copy] = sending[copy].gap[copy].size() > 0 ? sending[copy].gap[copy][0] : 0;
          pair_cursor[copy] = (pair + 1) % NPAIRS;
          break;
        end
      end
    end
    if (sending[copy] == null) begin
      count_idle(copy, 0);
      return;
    end

    // one flit, unless a bubble or a missing credit holds it
    if (send_gap[copy] > 0) begin
      send_gap[copy]--;
      return;
    end
    if (request_credits[copy] == 0) begin
      count_idle(copy, 1);
      return;
    end
    begin
      transaction t;
      int last;
      t = sending[copy];
      last = t.packet[copy].size() - 1;
      if (send_index[copy] == 0) begin
        if (t.pair < NPAIRS && stall_seen[copy][t.pair] && stall_budget[copy][t.pair] <= 0) begin
          count_idle(copy, 2);
          return;
        end
        note_header(copy, t);
      end
      mesh_req_valid[copy] = 1'b1;
      mesh_req_head[copy] = send_index[copy] == 0;
      mesh_req_tail[copy] = send_index[copy] == last;
      mesh_req_flit[copy] = t.packet[copy][send_index[copy]];
      t.flit_edges[copy].push_back(cycle + 1);
      queued[copy].push_back(t);
      queued_flit[copy].push_back(send_index[copy]);
      request_credits[copy]--;
      flits_sent[copy]++;
      if (cycle >= window_start && cycle < window_end) begin
        window_link_flits[copy]++;
      end
      if (send_index[copy] == last) begin
        note_arrival(copy, t);
        sending[copy] = null;
      end else begin
        send_index[copy]++;
        send_gap[copy] = t.gap[copy].size() > send_index[copy] ? t.gap[copy][send_index[copy]] : 0;
      end
    end
  endfunction

  // idle cycles of a link in the measuring window, for nothing to send, no credit and a stall
  longint idle_cycles [2][3];

  function automatic void count_idle(int copy, int reason);
    if (cycle >= window_start && cycle < window_end) begin
      idle_cycles[copy][reason]++;
    end
  endfunction

  function automatic void watch_request_link(int copy);
    if (!rst_root_n) begin
      if (cycle > root_reset_start + 2 && mesh_req_credit[copy] !== 1'b0) begin
        fail($sformatf("copy %0d: credit returned during root reset", copy));
      end
      return;
    end
    if (mesh_req_credit[copy] === 1'b1) begin
      if (request_credits[copy] >= REQ_CREDITS) begin
        fail($sformatf("copy %0d: credit returned beyond the %0d advertised", copy, REQ_CREDITS));
      end else begin
        request_credits[copy]++;
        note_dequeue(copy);
      end
    end else if (mesh_req_credit[copy] !== 1'b0) begin
      fail($sformatf("copy %0d: mesh_req_credit is unknown", copy));
    end
  endfunction

  function automatic void watch_stall(int copy);
    for (int pair = 0; pair < NPAIRS; pair++) begin
      logic stall;
      stall = mesh_stall[copy][pair];
      if (stall === 1'bx || stall === 1'bz) begin
        fail($sformatf("mesh_stall%0d[%0d] is unknown", copy, pair));
        continue;
      end
      if (owned_count[copy][pair] > 0) begin
        last_owned[copy][pair] = cycle;
      end
      if (stall && !stall_seen[copy][pair]) begin
        stall_budget[copy][pair] = STALL_K;
        stall_rise[copy][pair] = cycle;
        stall_rises[copy][pair]++;
      end
      stall_seen[copy][pair] = stall;
      if (!rst_root_n && cycle > root_reset_start + 2 && stall !== 1'b0) begin
        fail($sformatf("mesh_stall%0d[%0d] high during root reset", copy, pair));
      end
      if (stall && cycle - last_owned[copy][pair] > OWED_DELAY && check_owed_stall) begin
        fail($sformatf("mesh_stall%0d[%0d] high while the copy owns no waiting request", copy, pair));
      end
    end
  endfunction

  bit check_owed_stall = 1;

  // Response links

  function automatic void watch_response_link(int copy);
    logic valid;
    valid = mesh_rsp_valid[copy];
    mesh_rsp_credit[copy] = 1'b0;
    if (valid === 1'bx || valid === 1'bz) begin
      fail($sformatf("mesh_rsp%0d_valid is unknown", copy));
    end
    if (valid === 1'b1 && !rst_root_n) begin
      // the router's end is in reset with us and takes nothing
      if (cycle > root_reset_start + 2) begin
        fail($sformatf("copy %0d: response flit during root reset", copy));
      end
    end else if (valid === 1'b1) begin
      if (response_in_flight[copy] >= RSP_CREDITS) begin
        fail($sformatf("copy %0d: response flit sent without a credit", copy));
      end
      response_in_flight[copy]++;
      if (cycle >= window_start && cycle < window_end) begin
        window_response_flits[copy]++;
      end
      response_credit_due[copy].push_back(cycle + response_credit_delay + pick(response_credit_spread + 1));
      if (mesh_rsp_head[copy] === 1'b1) begin
        if (response_open[copy]) begin
          fail($sformatf("copy %0d: response header inside a packet", copy));
        end
        response_flits[copy].delete();
        response_cycles[copy].delete();
        response_open[copy] = 1;
      end else if (!response_open[copy]) begin
        fail($sformatf("copy %0d: response flit without a header", copy));
      end
      response_flits[copy].push_back(mesh_rsp_flit[copy]);
      response_cycles[copy].push_back(cycle);

      // Only a read answered OKAY has flits after its header, so each one is a merged data flit.
      if (copy == 0 && mesh_rsp_head[copy] !== 1'b1 && cycle >= window_start && cycle < window_end) begin
        window_read_flits++;
      end
      if (mesh_rsp_tail[copy] === 1'b1) begin
        response_open[copy] = 0;
        check_response(copy);
      end
    end

    // credits go back in order, one per cycle at most
    if (response_credit_due[copy].size() != 0 && response_credit_due[copy][0] <= cycle && rst_root_n) begin
      void'(response_credit_due[copy].pop_front());
      mesh_rsp_credit[copy] = 1'b1;
      response_in_flight[copy]--;
    end
  endfunction

  function automatic void check_response(int copy);
    flit_t header;
    logic [3:0] opcode;
    int pair;
    int id;
    int len;
    logic [1:0] status;
    transaction t;
    int other;
    logic [1:0] expected_status;
    bit merged;
    header = response_flits[copy][0];
    opcode = header[OP_LSB +: 4];
    pair = int'(header[PAIR_LSB +: PAIR_FIELD_W]);
    id = int'(header[ID_LSB +: ID_FIELD_W]);
    len = int'(header[LEN_LSB +: 2]);
    status = header[STATUS_LSB +: 2];
    other = 1 - copy;
    response_packets[copy]++;
    if (^header === 1'bx) begin
      fail($sformatf("copy %0d: response header has unknown bits: %h", copy, header));
      return;
    end
    if (header[255:20] != 0) begin
      fail($sformatf("copy %0d: response header bits [255:20] are not zero: %h", copy, header));
    end
    if (open_requests[copy][pair][id].size() == 0) begin
      fail($sformatf("copy %0d: response to pair %0d id %0d, which has no open request", copy, pair, id));
      return;
    end
    t = open_requests[copy][pair][id].pop_front();
    t.answered[copy] = 1;
    t.answer_cycle[copy] = cycle;
    t.response_cycles[copy] = response_cycles[copy];
    t.status[copy] = status;
    if (!t.arrived[copy] && !(t.timed_from_header && t.started[copy])) begin
      fail($sformatf("copy %0d: response before the request's last flit: %s", copy, describe(t)));
    end

    if (t.owned && t.first_copy == copy) begin
      release_ownership(t);
    end

    // outcome against expectation
    merged = status != STATUS_CHECKERR;
    case (t.outcome[copy])
      OUTCOME_OPEN: begin
        fail($sformatf("copy %0d: answered (status %0d) before the outcome is known: %s", copy, status, describe(t)));
        return;
      end
      OUTCOME_CHECK_ERROR: begin
        if (merged) begin
          fail($sformatf("copy %0d: status %0d where a check error is expected: %s", copy, status, describe(t)));
        end
      end
      OUTCOME_MERGED: begin
        if (!merged) begin
          fail($sformatf("copy %0d: check error where a merge is expected: %s", copy, describe(t)));
        end
      end
      default: begin
      end
    endcase
    t.seen[copy] = merged ? OUTCOME_MERGED : OUTCOME_CHECK_ERROR;

    // header fields
    if (opcode != (t.write ? OP_WRESP : OP_RDATA)) begin
      fail($sformatf("copy %0d: response opcode %h for %s", copy, opcode, describe(t)));
    end
    if (status == 2'b11) begin
      fail($sformatf("copy %0d: reserved status 3 for %s", copy, describe(t)));
    end
    if (merged) begin
      if (!t.released && !t.memory_lost && !t.memory_exposed) begin
        fail($sformatf("copy %0d: merged response to a request never released: %s", copy, describe(t)));
      end
      if (t.memory_must_fail) begin
        expected_status = STATUS_MEMERR;
      end else if (t.memory_done) begin
        expected_status = t.memory_resp == 2'b00 ? STATUS_OKAY : STATUS_MEMERR;
      end else if (t.memory_lost || t.memory_exposed) begin
        expected_status = STATUS_MEMERR;
      end else begin
        fail($sformatf("copy %0d: response before the memory answered: %s", copy, describe(t)));
        expected_status = status;
      end
      if (status != expected_status) begin
        fail($sformatf("copy %0d: status %0d, expected %0d: %s", copy, status, expected_status, describe(t)));
      end
    end else if (t.released) begin
      fail($sformatf("copy %0d: check error for a request released on AXI: %s", copy, describe(t)));
    end

    // data flits
    begin
      int expected_len;
      expected_len = (!t.write && status == STATUS_OKAY) ? t.len : 0;
      if (len != expected_len) begin
        fail($sformatf("copy %0d: response len %0d, expected %0d: %s", copy, len, expected_len, describe(t)));
      end
      if (response_flits[copy].size() != expected_len + 1) begin
        fail($sformatf("copy %0d: response of %0d flits, expected %0d: %s", copy, response_flits[copy].size(),
                       expected_len + 1, describe(t)));
      end else if (expected_len != 0) begin
        for (int index = 0; index < expected_len; index++) begin
          if (response_flits[copy][index + 1] !== t.read_flit(index)) begin
            fail($sformatf("copy %0d: read data flit %0d differs from memory: %s", copy, index, describe(t)));
          end
        end
        read_flits_returned[copy] += expected_len;
      end
    end

    // a merged response reaches both copies together
    if (t.answered[other] && t.arrived[other]) begin
      if (t.seen[0] != t.seen[1]) begin
        fail($sformatf("copies answered differently (%0d, %0d): %s", t.status[0], t.status[1], describe(t)));
      end else if (merged && t.response_cycles[0] != t.response_cycles[1]) begin
        fail($sformatf("merged response flits not in the same cycles (tails %0d and %0d): %s", t.answer_cycle[0],
                       t.answer_cycle[1], describe(t)));
      end else if (merged && t.status[0] != t.status[1]) begin
        fail($sformatf("merged response with status %0d and %0d: %s", t.status[0], t.status[1], describe(t)));
      end
    end
    if ((t.answered[0] || t.silent[0]) && (t.answered[1] || t.silent[1])) begin
      leave_lookup(t);
    end
  endfunction

  // AXI memory

  int memory_latency = 12;
  int memory_latency_spread = 0;
  int ready_percent = 100;
  int error_percent = 0;
  int rlast_error_percent = 0;
  beat_t memory [logic [39:0]];
  transaction write_lookup [logic [39:0]];
  transaction read_lookup [logic [39:0]];
  longint mem_cycle = 0;
  memory_response write_accepted [$];
  beat_t write_data_accepted [$];
  logic [63:0] write_strobes_accepted [$];
  memory_response b_pending [$];
  memory_response r_pending [$];
  memory_response b_current;
  memory_response r_current;
  longint b_last_due [64];
  longint r_last_due [64];
  bit write_id_busy [64];
  bit read_id_busy [64];
  int stray_percent = 0;
  longint aw_since = -1;
  longint ar_since = -1;
  bit aw_waiting = 0;
  bit ar_waiting = 0;
  bit w_waiting = 0;
  logic [ADDR_W-1:0] aw_held_address;
  logic [ADDR_W-1:0] ar_held_address;
  longint aw_count = 0;
  longint ar_count = 0;
  longint b_count = 0;
  longint r_count = 0;
  longint latency_worst = -1;
  bit measure_latency = 0;
  bit ar_hold = 0;

  function automatic void enter_lookup(transaction t);
    logic [39:0] line;
    line = t.line();
    if (t.write) begin
      if (write_lookup.exists(line) && write_lookup[line] != t) begin
        fail($sformatf("bench: two open writes to line %h", line));
      end
      write_lookup[line] = t;
    end else begin
      if (read_lookup.exists(line) && read_lookup[line] != t) begin
        fail($sformatf("bench: two open reads of line %h", line));
      end
      read_lookup[line] = t;
    end
  endfunction

  function automatic void leave_lookup(transaction t);
    logic [39:0] line;
    line = t.line();
    if (t.write && write_lookup.exists(line) && write_lookup[line] == t) begin
      write_lookup.delete(line);
    end
    if (!t.write && read_lookup.exists(line) && read_lookup[line] == t) begin
      read_lookup.delete(line);
    end
  endfunction

  function automatic beat_t read_memory(logic [39:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_line(line);
  endfunction

  function automatic bit releasable(transaction t, string channel);
    if (t.aborted[0] || t.aborted[1]) begin
      if (cycle > root_reset_start + RESET_AXI_GRACE) begin
        fail($sformatf("%s of a request cleared by root reset: %s", channel, describe(t)));
        return 0;
      end
      return 1;
    end
    if (!t.arrived[0] || !t.arrived[1]) begin
      fail($sformatf("%s before both copies arrived: %s", channel, describe(t)));
      return 0;
    end
    if (t.outcome[0] == OUTCOME_CHECK_ERROR || t.outcome[1] == OUTCOME_CHECK_ERROR) begin
      fail($sformatf("%s of a divergent or fenced request: %s", channel, describe(t)));
      return 0;
    end
    if (t.released) begin
      fail($sformatf("%s released twice: %s", channel, describe(t)));
      return 0;
    end
    if (t.memory_must_fail) begin
      fail($sformatf("%s of a request released during mem reset: %s", channel, describe(t)));
    end
    return 1;
  endfunction

  function automatic longint due_time(longint last_due);
    longint due;
    due = mem_cycle + memory_latency + pick(memory_latency_spread + 1);
    if (due <= last_due) begin
      due = last_due + 1;
    end
    return due;
  endfunction

  // handshakes at the clk_mem edge that ends this root cycle
  function automatic void axi_before_edge();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    mem_cycle++;
    if (!rst_mem_n) begin
      mem_edges_out_of_reset = 0;
      return;
    end
    mem_edges_out_of_reset++;
    if (mem_edges_out_of_reset >= 3 && (axi_bready !== 1'b1 || axi_rready !== 1'b1)) begin
      fail("axi_bready or axi_rready low outside mem reset");
    end
    aw_handshake = axi_awvalid === 1'b1 && axi_awready;
    w_handshake = axi_wvalid === 1'b1 && axi_wready;
    ar_handshake = axi_arvalid === 1'b1 && axi_arready;

    // held requests keep their payload
    if (aw_waiting && (axi_awvalid !== 1'b1 || axi_awaddr !== aw_held_address)) begin
      fail("AW withdrawn or changed before its handshake");
    end
    if (ar_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== ar_held_address)) begin
      fail("AR withdrawn or changed before its handshake");
    end
    if (w_waiting && axi_wvalid !== 1'b1) begin
      fail("W withdrawn before its handshake");
    end
    aw_waiting = axi_awvalid === 1'b1 && !axi_awready;
    ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
    w_waiting = axi_wvalid === 1'b1 && !axi_wready;
    aw_held_address = axi_awaddr;
    ar_held_address = axi_araddr;

    if (aw_handshake) begin
      accept_write_address();
    end
    if (w_handshake) begin
      write_data_accepted.push_back(axi_wdata);
      write_strobes_accepted.push_back(axi_wstrb);
      if (axi_wlast !== 1'b1) begin
        fail("W beat without wlast");
      end
    end
    if (ar_handshake) begin
      accept_read_address();
    end
    while (write_accepted.size() != 0 && write_data_accepted.size() != 0) begin
      complete_write(write_accepted.pop_front(), write_data_accepted.pop_front(), write_strobes_accepted.pop_front());
    end

    // responses taken
    if (b_current != null && axi_bready === 1'b1) begin
      if (!b_current.stray) begin
        write_id_busy[b_current.id] = 0;
      end
      if (b_current.t != null && !b_current.t.memory_done) begin
        b_current.t.memory_done = 1;
        b_current.t.memory_resp = b_current.resp;
      end
      b_current = null;
      b_count++;
    end
    if (r_current != null && axi_rready === 1'b1) begin
      if (!r_current.stray) begin
        read_id_busy[r_current.id] = 0;
      end
      if (r_current.t != null && !r_current.t.memory_done) begin
        r_current.t.memory_done = 1;
        r_current.t.memory_resp = r_current.last ? r_current.resp : 2'b10;
      end
      r_current = null;
      r_count++;
    end
  endfunction

  function automatic void note_first_request();
    if (mem_reset_end > mem_reset_start && mem_reset_start > 0 && first_request_after_mem_reset < 0) begin
      first_request_after_mem_reset = cycle;
    end
  endfunction

  longint first_request_after_mem_reset = -1;

  function automatic void accept_write_address();
    logic [39:0] line;
    transaction t;
    memory_response response;
    line = axi_awaddr;
    aw_count++;
    note_first_request();
    if (line[5:0] != 0) begin
      fail($sformatf("AW address %h not line aligned", axi_awaddr));
    end
    if (axi_awlen !== 8'd0 || axi_awsize !== 3'd6 || axi_awburst !== 2'b01) begin
      fail($sformatf("AW len %0d size %0d burst %0d", axi_awlen, axi_awsize, axi_awburst));
    end
    response = new();
    response.id = axi_awid;
    response.t = null;
    if (write_id_busy[axi_awid]) begin
      fail($sformatf("awid %0d used again while outstanding", axi_awid));
    end
    write_id_busy[axi_awid] = 1;
    if (!write_lookup.exists(line)) begin
      fail($sformatf("AW to %h, which no open write has", axi_awaddr));
    end else begin
      t = write_lookup[line];
      write_lookup.delete(line);
      if (releasable(t, "AW")) begin
        t.released = 1;
        t.release_cycle = cycle;
        if (axi_awcache !== t.cache || axi_awprot !== t.prot || axi_awqos !== t.qos) begin
          fail($sformatf("AW attributes %h %h %h: %s", axi_awcache, axi_awprot, axi_awqos, describe(t)));
        end
        note_latency(t, aw_since);
      end
      response.t = t;
    end
    write_accepted.push_back(response);
  endfunction

  function automatic void complete_write(memory_response response, beat_t data, logic [63:0] strobes);
    transaction t;
    beat_t line_value;
    logic [39:0] line;
    t = response.t;
    if (t == null) begin
      return;
    end
    line = t.line();
    if (strobes !== t.strobes()) begin
      fail($sformatf("W strobes %h, expected %h: %s", strobes, t.strobes(), describe(t)));
    end
    line_value = read_memory(line);
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (strobes[byte_index] === 1'b1) begin
        if (data[byte_index*8 +: 8] !== t.write_beat()[byte_index*8 +: 8]) begin
          fail($sformatf("W data byte %0d differs: %s", byte_index, describe(t)));
          break;
        end
        line_value[byte_index*8 +: 8] = data[byte_index*8 +: 8];
      end
    end
    memory[line] = line_value;

    // AW and W are taken together, so this is the cycle in which the beat's data flits pass
    if (cycle >= window_start && cycle < window_end) begin
      window_write_flits += t.len;
    end
    response.resp = pick(100) < error_percent ? 2'b10 : 2'b00;
    response.last = 1;
    response.due = due_time(b_last_due[response.id]);
    b_last_due[response.id] = response.due;
    b_pending.push_back(response);
  endfunction

  function automatic void accept_read_address();
    logic [39:0] line;
    transaction t;
    memory_response response;
    line = axi_araddr;
    ar_count++;
    note_first_request();
    if (line[5:0] != 0) begin
      fail($sformatf("AR address %h not line aligned", axi_araddr));
    end
    if (axi_arlen !== 8'd0 || axi_arsize !== 3'd6 || axi_arburst !== 2'b01) begin
      fail($sformatf("AR len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
    end
    response = new();
    response.id = axi_arid;
    response.t = null;
    if (read_id_busy[axi_arid]) begin
      fail($sformatf("arid %0d used again while outstanding", axi_arid));
    end
    read_id_busy[axi_arid] = 1;
    if (!read_lookup.exists(line)) begin
      fail($sformatf("AR to %h, which no open read has", axi_araddr));
    end else begin
      t = read_lookup[line];
      read_lookup.delete(line);
      if (releasable(t, "AR")) begin
        t.released = 1;
        t.release_cycle = cycle;
        if (axi_arcache !== t.cache || axi_arprot !== t.prot || axi_arqos !== t.qos) begin
          fail($sformatf("AR attributes %h %h %h: %s", axi_arcache, axi_arprot, axi_arqos, describe(t)));
        end
        note_latency(t, ar_since);
      end
      response.t = t;
    end
    response.resp = pick(100) < error_percent ? 2'b10 : 2'b00;
    response.last = pick(100) >= rlast_error_percent;
    response.due = due_time(r_last_due[response.id]);
    r_last_due[response.id] = response.due;
    r_pending.push_back(response);
  endfunction

  function automatic void note_latency(transaction t, longint seen_cycle);
    longint later;
    longint latency;
    int same_cycle;
    if (!(measure_latency || t.timed) || seen_cycle < 0) begin
      return;
    end
    later = t.arrival[0] > t.arrival[1] ? t.arrival[0] : t.arrival[1];
    latency = seen_cycle - later;
    $display("latency %0d cycles: %s, later copy %0d, edge %0d", latency, describe(t),
             t.arrival[1] >= t.arrival[0] ? 1 : 0, later);
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    // Twins in one cycle wait for the first copy's slot (rule 5) and may take one cycle more.
    same_cycle = t.arrival[0] == t.arrival[1];
    if (!t.write && (latency < READ_LATENCY_MIN || latency > READ_LATENCY_MAX + same_cycle)) begin
      fail($sformatf("read latency %0d, outside %0d to %0d: %s", latency, READ_LATENCY_MIN,
                     READ_LATENCY_MAX + same_cycle, describe(t)));
    end
    if (t.write && t.len == 2 && (latency < WRITE_LATENCY_MIN || latency > WRITE_LATENCY_MAX + same_cycle)) begin
      fail($sformatf("write latency %0d, outside %0d to %0d: %s", latency, WRITE_LATENCY_MIN,
                     WRITE_LATENCY_MAX + same_cycle, describe(t)));
    end
  endfunction

  // new inputs for the clk_mem cycle that began on this root cycle's rising edge
  function automatic void axi_after_edge();
    if (axi_awvalid === 1'b1 && !aw_waiting) begin
      aw_since = cycle;
    end
    if (axi_arvalid === 1'b1 && !ar_waiting) begin
      ar_since = cycle;
    end
    if (!rst_mem_n) begin
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_arready = 1'b0;
      axi_bvalid = 1'b0;
      axi_rvalid = 1'b0;
      return;
    end
    axi_awready = pick(100) < ready_percent;
    axi_wready = pick(100) < ready_percent;
    axi_arready = pick(100) < ready_percent && !ar_hold;

    if (b_current == null) begin
      b_current = next_response(b_pending);
    end
    if (b_current == null && pick(100) < stray_percent) begin
      b_current = stray_response(write_id_busy, axi_awvalid, axi_awid);
    end
    axi_bvalid = b_current != null;
    if (b_current != null) begin
      axi_bid = b_current.id;
      axi_bresp = b_current.resp;
    end

    if (r_current == null) begin
      r_current = next_response(r_pending);
    end
    if (r_current == null && pick(100) < stray_percent) begin
      r_current = stray_response(read_id_busy, axi_arvalid, axi_arid);
    end
    axi_rvalid = r_current != null;
    if (r_current != null) begin
      transaction t;
      t = r_current.t;
      axi_rid = r_current.id;
      axi_rresp = r_current.resp;
      axi_rlast = r_current.last;
      if (t != null) begin
        axi_rdata = read_memory(t.line());
        t.read_beat = axi_rdata;
      end else begin
        axi_rdata = initial_line(40'h0);
      end
    end
  endfunction

  // A response on an ID with nothing outstanding, which the design must take and ignore. It also
  // avoids the ID of a request on offer in this clk_mem cycle, which may complete at the same edge.
  function automatic memory_response stray_response(bit busy [64], logic offered, logic [5:0] offered_id);
    memory_response response;
    int id;
    id = pick(64);
    if (busy[id] || (offered === 1'b1 && offered_id == 6'(id))) begin
      return null;
    end
    response = new();
    response.id = 6'(id);
    response.resp = 2'b00;
    response.last = 1;
    response.stray = 1;
    response.t = null;
    return response;
  endfunction

  // the oldest response that is due, and one ID answers in order
  function automatic memory_response next_response(ref memory_response pending [$]);
    for (int index = 0; index < pending.size(); index++) begin
      if (pending[index].due <= mem_cycle) begin
        bit blocked;
        blocked = 0;
        for (int older = 0; older < index; older++) begin
          if (pending[older].id == pending[index].id) begin
            blocked = 1;
          end
        end
        if (!blocked) begin
          memory_response response;
          response = pending[index];
          pending.delete(index);
          return response;
        end
      end
    end
    return null;
  endfunction

  // The controller is reset with the mem domain, so every transaction it holds ends without a response.
  function automatic void reset_memory();
    expose_to_memory_reset();
    foreach (write_accepted[index]) begin
      lose(write_accepted[index].t);
    end
    foreach (b_pending[index]) begin
      lose(b_pending[index].t);
    end
    foreach (r_pending[index]) begin
      lose(r_pending[index].t);
    end
    if (b_current != null) begin
      lose(b_current.t);
    end
    if (r_current != null) begin
      lose(r_current.t);
    end
    write_accepted.delete();
    write_data_accepted.delete();
    write_strobes_accepted.delete();
    b_pending.delete();
    r_pending.delete();
    b_current = null;
    r_current = null;
    for (int id = 0; id < 64; id++) begin
      write_id_busy[id] = 0;
      read_id_busy[id] = 0;
    end
    aw_waiting = 0;
    ar_waiting = 0;
    w_waiting = 0;
  endfunction

  // merged requests that the root side may answer with a memory error because of this reset
  function automatic void expose_to_memory_reset();
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      if (t.arrived[0] && t.arrived[1] && !t.memory_done && !(t.answered[0] && t.answered[1])) begin
        t.memory_exposed = 1;
      end
    end
  endfunction

  // Requests whose later copy arrives from the clk_mem edge that samples the reset, until the backlog
  // margin before the edge that samples its end, are released while it lasts and must be answered with
  // MEMORY_ERROR without reaching AXI.
  function automatic void mark_released_in_reset();
    foreach (all_transactions[index]) begin
      transaction t;
      longint later;
      t = all_transactions[index];
      if (!t.arrived[0] || !t.arrived[1] || t.outcome[0] != OUTCOME_MERGED) begin
        continue;
      end
      later = t.arrival[0] > t.arrival[1] ? t.arrival[0] : t.arrival[1];
      if (later >= mem_reset_start + 2 && later < mem_reset_end + 2 - MEM_RESET_BACKLOG) begin
        t.memory_must_fail = 1;
      end
    end
  endfunction

  // merged reads past both ingress queues, by the credits, and not yet taken on AR when the mem reset starts
  transaction reads_waiting_at_reset [$];

  function automatic void note_waiting_reads();
    reads_waiting_at_reset.delete();
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      if (!t.write && t.dequeued[0] && t.dequeued[1] && t.outcome[0] == OUTCOME_MERGED && !t.released &&
          !t.memory_done && !t.answered[0] && !t.answered[1]) begin
        reads_waiting_at_reset.push_back(t);
      end
    end
  endfunction

  function automatic void lose(transaction t);
    if (t != null && !t.memory_done) begin
      t.memory_lost = 1;
    end
  endfunction

  function automatic void check_axi_outputs_during_reset();
    if (rst_mem_n || mem_cycle_in_reset < 3) begin
      return;
    end
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0) begin
      fail("AXI valid during mem reset");
    end
    if (axi_bready !== 1'b0 || axi_rready !== 1'b0) begin
      fail("AXI bready or rready high during mem reset");
    end
  endfunction

  int mem_cycle_in_reset = 0;
  int mem_edges_out_of_reset = 0;

  // AHB-Lite manager

  ahb_transfer ahb_queue [$];
  int ahb_slow_transfers = 0;
  ahb_transfer ahb_current;
  int ahb_state = 0;
  bit ahb_error_first = 0;
  logic ahb_ready_at_edge;
  logic ahb_resp_at_edge;
  logic [31:0] ahb_rdata_at_edge;

  function automatic void ahb_before_edge();
    ahb_ready_at_edge = cfg_hreadyout;
    ahb_resp_at_edge = cfg_hresp;
    ahb_rdata_at_edge = cfg_hrdata;
    if (monitors_on && rst_cfg_n && cycle > cfg_reset_end + 8) begin
      if (cfg_hreadyout !== 1'b0 && cfg_hreadyout !== 1'b1) begin
        fail("cfg_hreadyout is unknown");
      end
      if (cfg_irq !== 1'b0 && cfg_irq !== 1'b1) begin
        fail("cfg_irq is unknown");
      end
    end
  endfunction

  function automatic void ahb_after_edge();
    case (ahb_state)
      1: begin
        if (ahb_ready_at_edge === 1'b1) begin
          ahb_state = 2;
          ahb_error_first = 0;
        end
      end
      2: begin
        if (ahb_ready_at_edge === 1'b1) begin
          ahb_current.error = ahb_resp_at_edge === 1'b1;
          ahb_current.rdata = ahb_rdata_at_edge;
          ahb_current.done = 1;
          if (ahb_current.error && !ahb_error_first) begin
            fail($sformatf("AHB ERROR at %h without its first cycle", ahb_current.address));
          end
          if (!ahb_current.write && !ahb_current.error && $isunknown(ahb_rdata_at_edge)) begin
            fail($sformatf("AHB read of %h returned unknown bits %h", ahb_current.address, ahb_rdata_at_edge));
          end
          if (!ahb_current.error && ahb_current.waits != 0 && ahb_current.address_cycle > cfg_reset_end + 8) begin
            if (ahb_slow_transfers == 0) begin
              fail($sformatf("AHB transfer to %h took %0d wait states", ahb_current.address, ahb_current.waits));
            end
            ahb_slow_transfers++;
          end
          ahb_state = 0;
        end else begin
          ahb_current.waits++;
          if (ahb_resp_at_edge === 1'b1) begin
            ahb_error_first = 1;
          end else if (ahb_error_first) begin
            fail("AHB ERROR response dropped its hresp before the second cycle");
          end
        end
      end
      default: begin
      end
    endcase

    cfg_hsel = 1'b0;
    cfg_htrans = 2'b00;
    if (ahb_state == 2) begin
      cfg_hwdata = ahb_current.wdata;
    end
    if (ahb_state == 0 && ahb_queue.size() != 0) begin
      ahb_current = ahb_queue.pop_front();
      ahb_current.address_cycle = cycle;
      ahb_state = 1;
    end
    if (ahb_state == 1) begin
      cfg_hsel = 1'b1;
      cfg_htrans = 2'b10;
      cfg_haddr = ahb_current.address;
      cfg_hwrite = ahb_current.write;
      cfg_hsize = ahb_current.size;
    end
  endfunction

  // One engine samples and drives every port on the falling edge of clk_root, in a fixed order, so that
  // both simulators produce the same stimulus cycle by cycle. Test tasks run on the rising edge and only
  // touch bench variables.
  always @(negedge clk_root) begin
    cycle = cycle + 1;
    div_sync = (cycle % 4) == SYNC_RESIDUE;
    if (stray_sync_request && (cycle % 4) == (SYNC_RESIDUE + 2) % 4) begin
      div_sync = 1'b1;
      stray_sync_request = 0;
    end

    // resets
    if (rst_root_n != !root_reset_request) begin
      rst_root_n = !root_reset_request;
      if (root_reset_request) begin
        root_reset_start = cycle;
        reset_links();
      end else begin
        root_reset_end = cycle;
        request_credits[0] = REQ_CREDITS;
        request_credits[1] = REQ_CREDITS;
      end
    end
    if (mem_edge(cycle) && rst_mem_n != !mem_reset_request) begin
      rst_mem_n = !mem_reset_request;
      if (mem_reset_request) begin
        mem_reset_start = cycle;
        mem_cycle_in_reset = 0;
        note_waiting_reads();
        reset_memory();
      end else begin
        mem_reset_end = cycle;
        expose_to_memory_reset();
        mark_released_in_reset();
      end
    end
    if (cfg_edge(cycle) && rst_cfg_n != !cfg_reset_request) begin
      rst_cfg_n = !cfg_reset_request;
      if (cfg_reset_request) begin
        cfg_reset_start = cycle;
      end else begin
        cfg_reset_end = cycle;
      end
    end

    if (monitors_on) begin
      // memory and configuration ports on their own clocks
      if (mem_edge(cycle + 1)) begin
        axi_before_edge();
      end
      if (mem_edge(cycle)) begin
        if (!rst_mem_n) begin
          mem_cycle_in_reset++;
        end
        check_axi_outputs_during_reset();
        axi_after_edge();
      end else if (axi_output_digest() !== axi_last_outputs) begin
        fail("AXI outputs changed between clk_mem edges");
      end
      if (!cfg_edge(cycle) && cfg_output_digest() !== cfg_last_outputs) begin
        fail("AHB outputs changed between clk_cfg edges");
      end
      if (cfg_edge(cycle + 1)) begin
        ahb_before_edge();
      end
      if (cfg_edge(cycle)) begin
        ahb_after_edge();
      end

      // mesh links
      for (int copy = 0; copy < 2; copy++) begin
        watch_response_link(copy);
        watch_request_link(copy);
        watch_stall(copy);
      end
      for (int copy = 0; copy < 2; copy++) begin
        drive_request_link(copy);
      end
      // a last flit taken up to the clk_mem edge that samples the end of a mem reset may go either way
      if (cycle == mem_reset_end + 1) begin
        expose_to_memory_reset();
      end
      check_unknown_outputs();
    end
    axi_last_outputs = axi_output_digest();
    cfg_last_outputs = cfg_output_digest();

    if (stop_cycle > 0 && cycle >= stop_cycle) begin
      $display("run stopped %0d cycles after the 40th failure", cycle - stop_cycle + 300);
      finish_run();
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  // AXI outputs come from clk_mem registers, so they change only on clk_mem edges.
  logic [255:0] axi_last_outputs;

  function automatic logic [255:0] axi_output_digest();
    return {axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
            axi_awqos, axi_wvalid, axi_wstrb, axi_wlast, axi_bready, axi_arvalid, axi_arid, axi_araddr,
            axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_arqos, axi_rready,
            axi_wdata[63:0] ^ axi_wdata[511:448]};
  endfunction

  logic [35:0] cfg_last_outputs;

  function automatic logic [35:0] cfg_output_digest();
    return {cfg_hreadyout, cfg_hresp, cfg_irq, cfg_hrdata, 1'b0};
  endfunction

  // Every output comes from a register on clk_root or on a divided clock that rises with it. So an
  // output sampled a quarter period after a rising edge must not have moved a quarter period after the
  // falling edge that follows, which a register on the wrong clock edge would show.
  logic [1023:0] mesh_after_rise;
  logic [1023:0] axi_after_rise;
  logic [127:0] cfg_after_rise;
  logic [SCAN_CHAINS-1:0] scan_after_rise;

  function automatic logic [1023:0] mesh_outputs();
    return {mesh_rsp_valid[0], mesh_rsp_head[0], mesh_rsp_tail[0], mesh_rsp_flit[0], mesh_req_credit[0],
            mesh_rsp_valid[1], mesh_rsp_head[1], mesh_rsp_tail[1], mesh_rsp_flit[1], mesh_req_credit[1],
            mesh_stall[0], mesh_stall[1]};
  endfunction

  function automatic logic [1023:0] axi_outputs();
    return {axi_output_digest(), axi_wdata};
  endfunction

  initial begin
    forever begin
      @(posedge clk_root);
      #(period_ns / 4.0);
      mesh_after_rise = mesh_outputs();
      axi_after_rise = axi_outputs();
      cfg_after_rise = 128'(cfg_output_digest());
      scan_after_rise = scan_out;
      #(period_ns / 2.0);
      if (monitors_on) begin
        if (mesh_outputs() !== mesh_after_rise) begin
          fail("mesh outputs changed around a falling edge of clk_root");
        end
        if (axi_outputs() !== axi_after_rise) begin
          fail("AXI outputs changed around a falling edge of clk_root");
        end
        if (128'(cfg_output_digest()) !== cfg_after_rise) begin
          fail("AHB outputs changed around a falling edge of clk_root");
        end
        if (scan_out !== scan_after_rise) begin
          fail("scan_out changed around a falling edge of clk_root");
        end
      end
    end
  end

  function automatic void check_unknown_outputs();
    if (!rst_mem_n || cycle < mem_reset_end + 8) begin
      return;
    end
    if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready})) begin
      fail("AXI valid or ready output is unknown");
    end
  endfunction

  // Root reset resets the router's ends of the four links and the tiles' outstanding requests with it.
  function automatic void reset_links();
    for (int copy = 0; copy < 2; copy++) begin
      if (sending[copy] != null) begin
        sending[copy].aborted[copy] = 1;
        sending[copy] = null;
      end
      request_credits[copy] = REQ_CREDITS;
      queued[copy].delete();
      queued_flit[copy].delete();
      response_flits[copy].delete();
      response_open[copy] = 0;
      response_in_flight[copy] = 0;
      response_credit_due[copy].delete();
      for (int pair = 0; pair < 64; pair++) begin
        for (int id = 0; id < 64; id++) begin
          for (int index = 0; index < open_requests[copy][pair][id].size(); index++) begin
            open_requests[copy][pair][id][index].aborted[copy] = 1;
          end
          open_requests[copy][pair][id].delete();
        end
      end
      for (int pair = 0; pair < NPAIRS; pair++) begin
        for (int index = 0; index < source[copy][pair].size(); index++) begin
          source[copy][pair][index].aborted[copy] = 1;
        end
        source[copy][pair].delete();
        owned_count[copy][pair] = 0;
        stall_seen[copy][pair] = 0;
      end
    end
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      if (t.aborted[0] || t.aborted[1]) begin
        t.aborted[0] = 1;
        t.aborted[1] = 1;
        t.owned = 0;
      end
    end
    for (int pair = 0; pair < NPAIRS; pair++) begin
      model.fenced[pair] = 0;
    end
  endfunction

  function automatic void finish_run();
    if (ahb_slow_transfers > 1) begin
      fail($sformatf("%0d AHB transfers in all had wait states", ahb_slow_transfers));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // Stimulus

  int next_id [NPAIRS];
  int next_line [NPAIRS];

  function automatic transaction make_transaction(int pair, bit write, int len, int lead, int lag);
    transaction t;
    t = new(serial_count);
    serial_count++;
    t.pair = pair;
    t.id = next_id[pair];
    next_id[pair] = (next_id[pair] + 1) % IDS;
    t.write = write;
    t.len = len;
    t.address = BASE_ADDRESS + 40'(pair) * 40'h4_0000 + 40'(next_line[pair]) * 40'd64;
    next_line[pair] = (next_line[pair] + 1) % 4096;
    if (len == 1 && pick(2) == 1) begin
      t.address[5] = 1'b1;
    end
    t.mask = write ? 64'hffff_ffff_ffff_ffff : 64'h0;
    t.cache = 4'h3;
    t.prot = 3'h0;
    t.qos = 4'h0;
    t.lead = lead;
    t.lag = lag;
    t.build(1);
    return t;
  endfunction

  function automatic void randomize_fields(transaction t);
    t.mask = {next_random(), next_random()};
    t.cache = 4'(pick(16));
    t.prot = 3'(pick(8));
    t.qos = 4'(pick(16));
    t.build(1);
  endfunction

  function automatic void submit(transaction t);
    all_transactions.push_back(t);
    for (int copy = 0; copy < 2; copy++) begin
      if (!t.silent[copy]) begin
        source[copy][t.pair].push_back(t);
      end
    end
  endfunction

  function automatic void add_gaps(transaction t, int copy, int most);
    t.gap[copy].delete();
    for (int index = 0; index < t.packet[copy].size(); index++) begin
      t.gap[copy].push_back(pick(most + 1));
    end
  endfunction

  // Test tasks, which run between rising edges

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk_root);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_transfer transfer;
    transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.done = 0;
    transfer.waits = 0;
    ahb_queue.push_back(transfer);
    while (!transfer.done) begin
      tick();
    end
    rdata = transfer.rdata;
    error = transfer.error;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, address, value, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("AHB write of %h to %h got ERROR", value, address));
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(0, address, 32'h0, 3'd2, value, error);
    if (error) begin
      fail($sformatf("AHB read of %h got ERROR", address));
    end
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // Fence registers hold pairs 0 to 31 in the LO word and 32 to 47 in the HI word.
  function automatic logic [63:0] pair_set(int first, int count);
    logic [63:0] pairs;
    pairs = '0;
    for (int index = 0; index < count; index++) begin
      pairs[(first + index) % NPAIRS] = 1'b1;
    end
    return pairs;
  endfunction

  task automatic fence_write(logic [11:0] low_address, logic [63:0] pairs);
    if (pairs[31:0] != 0) begin
      ahb_write(low_address, pairs[31:0]);
    end
    if (pairs[63:32] != 0) begin
      ahb_write(low_address + 12'h4, pairs[63:32]);
    end
  endtask

  task automatic fence_expect(logic [63:0] pairs);
    ahb_expect(REG_FENCE_LO, pairs[31:0]);
    if (NPAIRS > 32) begin
      ahb_expect(REG_FENCE_HI, pairs[63:32]);
    end
  endtask

  function automatic bit settled();
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      for (int copy = 0; copy < 2; copy++) begin
        if (t.silent[copy] || t.aborted[copy]) begin
          continue;
        end
        if (!t.answered[copy]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic await(transaction t, int most);
    longint limit;
    limit = cycle + most;
    while (cycle < limit && !((t.answered[0] || t.silent[0]) && (t.answered[1] || t.silent[1]))) begin
      tick();
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (!t.silent[copy] && !t.answered[copy]) begin
        fail($sformatf("copy %0d not answered within %0d cycles: %s", copy, most, describe(t)));
      end
    end
  endtask

  task automatic drain(int most);
    longint limit;
    limit = cycle + most;
    while (!settled() && cycle < limit) begin
      tick();
    end
    if (!settled()) begin
      report_open();
    end
  endtask

  function automatic void report_open();
    int shown;
    shown = 0;
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      for (int copy = 0; copy < 2; copy++) begin
        if (!t.silent[copy] && !t.aborted[copy] && !t.answered[copy] && shown < 8) begin
          fail($sformatf("copy %0d never answered: %s (started %0d arrived %0d released %0d memory %0d)", copy,
                         describe(t), t.started[copy], t.arrived[copy], t.released, t.memory_done));
          shown++;
        end
      end
    end
  endfunction

  // every request answered as its outcome says, and the memory saw only merged ones
  function automatic void final_checks();
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      if (t.aborted[0] || t.aborted[1]) begin
        continue;
      end
      if (t.released && (t.seen[0] == OUTCOME_CHECK_ERROR || t.seen[1] == OUTCOME_CHECK_ERROR)) begin
        fail($sformatf("released on AXI but answered with a check error: %s", describe(t)));
      end
      for (int copy = 0; copy < 2; copy++) begin
        if (t.silent[copy]) begin
          continue;
        end
        if (!t.answered[copy]) begin
          fail($sformatf("copy %0d never answered: %s", copy, describe(t)));
        end
      end
    end
    if (write_accepted.size() != 0 || write_data_accepted.size() != 0) begin
      fail($sformatf("AXI: %0d AW and %0d W never paired", write_accepted.size(), write_data_accepted.size()));
    end
  endfunction

  task automatic log_check();
    logic [31:0] count;
    ahb_read(REG_LOG_COUNT, count);
    if (count[3:0] != 4'(model.expected_log.size() > 8 ? 8 : model.expected_log.size())) begin
      fail($sformatf("LOG_COUNT %0d, expected %0d records", count[3:0], model.expected_log.size()));
    end
    while (model.expected_log.size() != 0 && count != 0) begin
      record_t expected;
      logic [31:0] head [5];
      expected = model.take_record();
      ahb_read(REG_LOG_HEAD0, head[0]);
      ahb_read(REG_LOG_HEAD1, head[1]);
      ahb_read(REG_LOG_HEAD2, head[2]);
      ahb_read(REG_LOG_HEAD3, head[3]);
      ahb_read(REG_LOG_HEAD4, head[4]);
      if (head[0][31] !== 1'b1 || head[0][5:0] !== expected.pair || head[0][13:8] !== expected.id ||
          head[0][16] !== expected.copy || head[0][26:24] !== expected.kind) begin
        fail($sformatf("log head %h, expected pair %0d id %0d copy %0d kind %0d", head[0], expected.pair,
                       expected.id, expected.copy, expected.kind));
      end
      if ({head[2][7:0], head[1]} !== expected.address) begin
        fail($sformatf("log address %h, expected %h", {head[2][7:0], head[1]}, expected.address));
      end
      if (head[2][20:16] !== expected.word || head[3] !== expected.value0 || head[4] !== expected.value1) begin
        fail($sformatf("log word %0d values %h %h, expected %0d %h %h", head[2][20:16], head[3], head[4],
                       expected.word, expected.value0, expected.value1));
      end
      ahb_write(REG_LOG_POP, 32'h1);
      count--;
    end
    if (model.expected_log.size() != 0) begin
      fail($sformatf("%0d expected log records missing", model.expected_log.size()));
      model.forget_records();
    end
  endtask

  // At start-up div_sync runs from power-up, and every reset is held until the divider has locked.
  task automatic power_up();
    root_reset_request = 1;
    mem_reset_request = 1;
    cfg_reset_request = 1;
    tick(24);
    mem_reset_request = 0;
    cfg_reset_request = 0;
    root_reset_request = 0;
    tick(8);
    monitors_on = 1;
    tick(8);
  endtask

  // Tests

  // Staggered lockstep on all pairs: 64-byte writes and reads alternate, copy 1 trails copy 0.
  task automatic run_throughput(bit mixed, string figure);
    int rounds;
    longint start;
    longint window_flits;
    int round_length;
    memory_latency = 20;

    // A round is a write and a read from every pair, four cycles of each link per pair. Enough rounds
    // for about 4096 link cycles keep the links busy well past the window at any NPAIRS.
    round_length = NPAIRS * 4;
    rounds = (STREAM_CYCLES + round_length - 1) / round_length;

    // a twin timeout well below the run's length, which no twin may reach
    ahb_write(REG_TIMEOUT, 32'h10);
    for (int pair = 0; pair < NPAIRS; pair++) begin
      int lead;
      lead = mixed ? pick(2) : 0;
      for (int index = 0; index < 2 * rounds; index++) begin
        transaction t;
        t = make_transaction(pair, index % 2 == 0, 2, lead, 4);
        if (mixed && pick(8) == 0) begin
          lead = 1 - lead;
        end
        submit(t);
      end
    end
    start = cycle;

    // The window spans whole rounds, because the burst and idle phases within a round would otherwise
    // make the count depend on where it starts.
    window_start = start + WINDOW_DELAY;
    window_end = window_start + round_length * ((WINDOW_CYCLES + round_length - 1) / round_length);
    if (window_end + round_length > start + rounds * round_length) begin
      fail($sformatf("bench: %0d rounds of %0d cycles end before the measuring window", rounds, round_length));
    end
    drain(8000);
    if (cycle < window_end) begin
      fail($sformatf("traffic ended at cycle %0d, before the end of the measuring window", cycle));
    end
    window_flits = window_read_flits + window_write_flits;
    $display("FIGURE %s %0d", figure, (window_flits * 1000 + (window_end - window_start) / 2) / (window_end - window_start));
    $display("merged flits %0d (%0d read, %0d written) and request link flits %0d, %0d over %0d cycles", window_flits,
             window_read_flits, window_write_flits, window_link_flits[0], window_link_flits[1],
             window_end - window_start);
    for (int copy = 0; copy < 2; copy++) begin
      $display("copy %0d request link idle: %0d cycles with nothing to send, %0d without a credit, %0d stalled", copy,
               idle_cycles[copy][0], idle_cycles[copy][1], idle_cycles[copy][2]);
    end
    $display("response link flits %0d, %0d", window_response_flits[0], window_response_flits[1]);
  endtask

  task automatic test_workload();
    run_throughput(0, "merged_flits_per_kcycle");
  endtask

  task automatic test_mixed_lead();
    run_throughput(1, "mixed_lead_flits_per_kcycle");
  endtask

  // One request at a time, later copy's last flit placed on each root cycle of the clk_cfg period.
  task automatic test_latency();
    int pair;
    measure_latency = 1;
    memory_latency = 4;
    pair = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int order = 0; order < 3; order++) begin
          transaction t;
          longint base;
          int len;
          len = kind == 2 ? 1 : 2;
          t = make_transaction(pair, kind != 1, len, 0, -1);
          base = cycle + 4;
          base = base - (base % 4) + 8 + offset;
          t.not_before[0] = order == 1 ? base + 3 : base;
          t.not_before[1] = order == 2 ? base + 3 : base;
          submit(t);
          drain(400);
          tick(10);
          pair = (pair + 1) % NPAIRS;
        end
      end
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > LATENCY_BOUND) begin
      fail($sformatf("latency %0d cycles exceeds the bound of %0d", latency_worst, LATENCY_BOUND));
    end
    if (latency_worst < 0) begin
      fail("no latency measured");
    end
  endtask

  // a pair's stream of alternating writes and reads, started at a given cycle
  function automatic void stream(int pair, int count, int lead, int lag, longint start, int size_mix);
    for (int index = 0; index < count; index++) begin
      transaction t;
      int len;
      len = size_mix != 0 && pick(2) == 1 ? 1 : 2;
      t = make_transaction(pair, index % 2 == 0, len, lead, lag);
      t.not_before[0] = start;
      t.not_before[1] = start;
      submit(t);
    end
  endfunction

  task automatic test_reset_root();
    int responses_before;
    transaction first;
    memory_latency = 210;
    for (int pair = 0; pair < NPAIRS; pair++) begin
      stream(pair, 24, 0, 3, 0, 0);
    end
    tick(500);
    responses_before = b_count + r_count;
    root_reset_request = 1;
    tick(24);
    if (b_count + r_count == responses_before) begin
      fail("no AXI response taken during root reset: clk_mem or bready and rready stopped");
    end
    root_reset_request = 0;
    tick();
    // the first request after reset, on both links in the first cycle
    first = make_transaction(0, 0, 2, 0, 0);
    first.not_before[0] = cycle + 1;
    first.not_before[1] = cycle + 1;
    submit(first);
    for (int pair = 1; pair < NPAIRS; pair++) begin
      stream(pair, 6, 0, 3, cycle + 2, 1);
    end
    drain(3000);
    if (!first.answered[0] || first.start_cycle[0] != root_reset_end + 1) begin
      fail("the first read after root reset was not sent in the first cycle or not answered");
    end
  endtask

  task automatic test_reset_mem();
    transaction burst [$];
    transaction probe;
    memory_latency = 40;
    for (int pair = 0; pair < NPAIRS; pair++) begin
      stream(pair, 24, 0, 3, 0, 1);
    end
    tick(400);
    mem_reset_request = 1;
    tick(80);
    mem_reset_request = 0;
    tick(2);
    for (int pair = 0; pair < 4; pair++) begin
      stream(pair, 4, 0, 0, cycle, 0);
    end
    drain(4000);
    begin
      int lost;
      int merged_in_reset;
      lost = 0;
      merged_in_reset = 0;
      foreach (all_transactions[index]) begin
        if (all_transactions[index].memory_lost) begin
          lost++;
        end
      end
      $display("%0d transactions lost in the controller at mem reset", lost);
      $display("first AXI request accepted %0d root cycles after mem reset ended", first_request_after_mem_reset - mem_reset_end);
      foreach (all_transactions[index]) begin
        if (all_transactions[index].memory_must_fail) begin
          merged_in_reset++;
        end
      end
      $display("%0d requests merged during mem reset", merged_in_reset);
      if (merged_in_reset == 0) begin
        fail("no request merged during mem reset");
      end
      if (lost == 0) begin
        fail("mem reset found no transaction in flight");
      end
    end

    // A run of reads, the pairs in turn at full rate, piles up behind a held AR with writes behind it
    // when the next mem reset starts. Each is answered once, alike on both links.
    ar_hold = 1;
    for (int index = 0; index < READ_RUN; index++) begin
      transaction t;
      t = make_transaction(index % NPAIRS, 0, 2, 0, 2);
      submit(t);
      burst.push_back(t);
    end
    for (int pair = 0; pair < 8; pair++) begin
      transaction t;
      t = make_transaction(pair, 1, 2, 0, 2);
      submit(t);
      burst.push_back(t);
    end
    begin
      longint limit;
      bit queued_reads;
      limit = cycle + 200;
      queued_reads = 1;
      while (queued_reads && cycle < limit) begin
        tick();
        queued_reads = 0;
        for (int index = 0; index < READ_RUN; index++) begin
          queued_reads |= !burst[index].dequeued[0] || !burst[index].dequeued[1];
        end
      end
    end
    tick(20);
    mem_reset_request = 1;
    while (rst_mem_n) begin
      tick();
    end
    ar_hold = 0;
    $display("%0d merged reads past both ingress queues and not taken on AR when mem reset started",
             reads_waiting_at_reset.size());
    if (reads_waiting_at_reset.size() < READS_WAITING_MIN) begin
      fail($sformatf("only %0d merged reads waiting for AR when mem reset started, expected at least %0d",
                     reads_waiting_at_reset.size(), READS_WAITING_MIN));
    end
    tick(80);

    // a read whose last flits arrive on both links in the first root cycle after the reset ends
    mem_reset_request = 0;
    while (!rst_mem_n) begin
      tick();
    end
    probe = make_transaction(0, 0, 2, 0, -1);
    probe.not_before[0] = mem_reset_end + 2;
    probe.not_before[1] = mem_reset_end + 2;
    probe.timed = 1;
    submit(probe);
    drain(1500);
    if (probe.arrival[0] != mem_reset_end + 3 || probe.arrival[1] != mem_reset_end + 3) begin
      fail($sformatf("bench: the read after mem reset arrived %0d and %0d cycles after the reset ended, not 3",
                     probe.arrival[0] - mem_reset_end, probe.arrival[1] - mem_reset_end));
    end
    if (!probe.released || probe.status[0] != STATUS_OKAY) begin
      fail($sformatf("the read in the first cycle after mem reset was not issued and answered OKAY: %s",
                     describe(probe)));
    end

    // every waiting read answered on both links, the same way
    begin
      int memory_errors;
      int issued_after;
      memory_errors = 0;
      issued_after = 0;
      foreach (reads_waiting_at_reset[index]) begin
        transaction t;
        t = reads_waiting_at_reset[index];
        if (!t.answered[0] || !t.answered[1]) begin
          fail($sformatf("read waiting for AR at mem reset not answered on both links: %s", describe(t)));
        end else if (t.status[0] != t.status[1]) begin
          fail($sformatf("read waiting for AR at mem reset answered %0d and %0d: %s", t.status[0], t.status[1],
                         describe(t)));
        end else if (t.status[0] == STATUS_MEMERR && !t.released) begin
          memory_errors++;
        end else if (t.released && t.release_cycle > mem_reset_end) begin
          issued_after++;
        end else begin
          fail($sformatf("read waiting for AR at mem reset answered %0d: %s", t.status[0], describe(t)));
        end
      end
      $display("%0d waiting reads answered MEMORY_ERROR, %0d issued after the reset", memory_errors, issued_after);
    end
    for (int copy = 0; copy < 2; copy++) begin
      int answered;
      answered = 0;
      foreach (all_transactions[index]) begin
        answered += all_transactions[index].answered[copy];
      end
      if (response_packets[copy] != answered) begin
        fail($sformatf("copy %0d: %0d response packets for %0d answered requests", copy, response_packets[copy],
                       answered));
      end
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] rdata;
    bit error;
    transaction odd;
    transaction during;
    ahb_write(REG_TIMEOUT, 32'h0000_0200);
    ahb_write(REG_PAIR_LIMIT, 32'h8);
    ahb_write(REG_SLOT_THRESHOLD, 32'd100);

    // one record in the log, from a header mismatch on the last pair, raises the interrupt
    odd = make_transaction(NPAIRS - 1, 0, 2, 0, 2);
    odd.packet[1][0][ADDR_LSB + 6] = ~odd.packet[1][0][ADDR_LSB + 6];
    submit(odd);
    for (int pair = 0; pair < NPAIRS - 2; pair++) begin
      stream(pair, 40, 0, 3, cycle, 1);
    end
    tick(200);
    ahb_expect(REG_LOG_COUNT, 32'h1, 32'hf);
    void'(model.take_record());
    if (cfg_irq !== 1'b1) begin
      fail("cfg_irq low with a record in the log");
    end

    // During the reset the interrupt falls, a record raised meanwhile waits for the log, and a write
    // presented to us is not performed and ends with ERROR after the reset.
    cfg_reset_request = 1;
    tick(16);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high during cfg reset");
    end
    during = make_transaction(NPAIRS - 2, 0, 2, 0, 2);
    during.packet[1][0][ADDR_LSB + 6] = ~during.packet[1][0][ADDR_LSB + 6];
    submit(during);
    await(during, 200);

    // Five malformed packets with their pair out of range follow. The root queue keeps the first three
    // of them, and the last two are lost.
    for (int index = 0; index < 5; index++) begin
      transaction t;
      t = make_transaction(NPAIRS - 2, 0, 2, 0, -1);
      t.pair = NPAIRS + 4;
      t.packet[0][0][PAIR_LSB +: PAIR_FIELD_W] = PAIR_FIELD_W'(t.pair);
      t.silent[1] = 1;
      t.judged = 1;
      t.outcome[0] = OUTCOME_CHECK_ERROR;
      submit(t);
      await(t, 200);
      if (index < 3) begin
        model.note(t.pair, t.id, 0, DIV_MALFORMED, t.address);
      end
    end
    fork
      ahb_access(1, REG_TIMEOUT, 32'h55, 3'd2, rdata, error);
      begin
        tick(16);
        cfg_reset_request = 0;
      end
    join
    if (!error) begin
      fail("AHB write presented during cfg reset did not end with ERROR");
    end
    ahb_expect(REG_TIMEOUT, 32'h100);
    ahb_expect(REG_CTRL, 32'h1);
    ahb_expect(REG_PAIR_LIMIT, 32'(IDS));
    ahb_expect(REG_SLOT_THRESHOLD, DEFAULT_SLOT_THRESHOLD);
    ahb_expect(REG_IRQ_STATUS, 32'h3);
    ahb_expect(REG_STATUS, 32'h2_0000, 32'h2_0000);
    log_check();

    // An address phase at the first clk_cfg edge after the reset ends meets the entry register still in
    // reset, so it is held and ends with ERROR.
    cfg_reset_request = 1;
    tick(12);
    cfg_reset_request = 0;
    ahb_access(0, REG_ID, 32'h0, 3'd2, rdata, error);
    if (!error || ahb_current.address_cycle != cfg_reset_end) begin
      fail($sformatf("AHB read presented as cfg reset ended: error %0d, address phase %0d cycles after the pin rose",
                     error, ahb_current.address_cycle - cfg_reset_end));
    end

    // a transfer in the first clk_cfg cycle after reset
    cfg_reset_request = 1;
    tick(12);
    begin
      longint previous_end;
      previous_end = cfg_reset_end;
      cfg_reset_request = 0;
      while (cfg_reset_end == previous_end) begin
        tick();
      end
    end
    ahb_access(0, REG_ID, 32'h0, 3'd2, rdata, error);
    if (error || rdata !== 32'hadf1_0000 + NPAIRS) begin
      fail($sformatf("first AHB read after cfg reset: %h error %0d", rdata, error));
    end
    drain(6000);
    fence_write(REG_FENCE_FORCE_LO, pair_set(NPAIRS - 2, 2));
    fence_expect('0);
  endtask

  task automatic test_divergence();
    transaction header_case;
    transaction data_case;
    transaction timeout_case;
    transaction late_twin;
    transaction stalled_case;
    transaction reuse_first;
    transaction reuse_second;
    transaction bad_opcode;
    transaction twin_of_bad;
    memory_latency = 10;

    // background traffic on the pairs that the cases leave free
    stream(0, 48, 0, 4, cycle, 1);
    for (int pair = 16; pair < NPAIRS; pair++) begin
      stream(pair, 48, 0, 4, cycle, 1);
    end

    // header mismatch: copy 1 writes another line
    header_case = make_transaction(1, 1, 2, 0, 3);
    header_case.packet[1][0][ADDR_LSB + 7] = ~header_case.packet[1][0][ADDR_LSB + 7];
    submit(header_case);
    await(header_case, 400);

    // data mismatch in the second data flit, word 5
    data_case = make_transaction(2, 1, 2, 0, 3);
    data_case.packet[1][2][5*32 +: 32] = ~data_case.packet[1][2][5*32 +: 32];
    submit(data_case);
    await(data_case, 400);

    // twin timeout: copy 1 sends nothing until well after 2 x 64 cycles
    ahb_write(REG_TIMEOUT, 32'h2);
    timeout_case = make_transaction(3, 0, 2, 0, -1);
    timeout_case.silent[1] = 1;
    timeout_case.judged = 1;
    timeout_case.outcome[0] = OUTCOME_CHECK_ERROR;
    submit(timeout_case);
    tick(2);
    while (!timeout_case.answered[0] && cycle < timeout_case.start_cycle[0] + 2 * 64 + SWEEP_CYCLES) begin
      tick();
    end
    if (!timeout_case.answered[0]) begin
      fail("twin timeout: the waiting copy was not answered within the timeout and one sweep");
      await(timeout_case, 2000);
    end
    $display("timeout answered %0d cycles after the request", timeout_case.answer_cycle[0] - timeout_case.arrival[0]);
    model.note(3, timeout_case.id, 0, DIV_TIMEOUT, timeout_case.address);
    late_twin = new(serial_count);
    serial_count++;
    late_twin.pair = 3;
    late_twin.id = timeout_case.id;
    late_twin.write = 0;
    late_twin.len = 2;
    late_twin.address = timeout_case.address;
    late_twin.packet[1] = timeout_case.packet[1];
    late_twin.silent[0] = 1;
    late_twin.lag = -1;
    late_twin.judged = 1;
    late_twin.outcome[1] = OUTCOME_CHECK_ERROR;
    submit(late_twin);
    await(late_twin, 400);

    // A first copy that stops inside its packet is timed from its header, so it is answered before its
    // tail, which comes well after the timeout and one sweep. Copy 0 stalls on pair 6, and copy 1 on pair 9
    // once the other traffic has drained, because its twins would time out behind the stall.
    for (int copy = 0; copy < 2; copy++) begin
      if (copy == 1) begin
        drain(3000);
      end
      stalled_case = make_transaction(copy == 0 ? 6 : 9, 1, 2, copy, -1);
      stalled_case.silent[1 - copy] = 1;
      stalled_case.judged = 1;
      stalled_case.timed_from_header = 1;
      stalled_case.outcome[copy] = OUTCOME_CHECK_ERROR;
      stalled_case.gap[copy] = '{0, 0, 2 * 64 + SWEEP_CYCLES + 100};
      submit(stalled_case);
      tick(2);
      while (!stalled_case.answered[copy] && cycle < stalled_case.start_cycle[copy] + 2 * 64 + SWEEP_CYCLES) begin
        tick();
      end
      if (!stalled_case.answered[copy]) begin
        fail($sformatf("stalled first copy %0d: not answered within the timeout and one sweep of its header", copy));
      end
      while (!stalled_case.arrived[copy]) begin
        tick();
      end
      $display("stalled first copy %0d answered %0d cycles after its header", copy,
               stalled_case.answer_cycle[copy] - stalled_case.start_cycle[copy]);
      model.note(stalled_case.pair, stalled_case.id, copy, DIV_TIMEOUT, stalled_case.address);
      tick(20);
    end
    ahb_write(REG_TIMEOUT, 32'h100);

    // ID reuse: copy 0 sends a second request on an ID that is still waiting
    reuse_first = make_transaction(4, 0, 2, 0, -1);
    reuse_first.silent[1] = 1;
    reuse_first.judged = 1;
    reuse_first.outcome[0] = OUTCOME_CHECK_ERROR;
    reuse_second = make_transaction(4, 0, 2, 0, -1);
    reuse_second.id = reuse_first.id;
    reuse_second.build(1);
    reuse_second.reuse_id = 1;
    reuse_second.silent[1] = 1;
    reuse_second.judged = 1;
    reuse_second.outcome[0] = OUTCOME_CHECK_ERROR;
    submit(reuse_first);
    submit(reuse_second);
    await(reuse_first, SWEEP_CYCLES);
    await(reuse_second, SWEEP_CYCLES);
    await(reuse_second, 2000);
    model.note(4, reuse_first.id, 0, DIV_ID_REUSE, reuse_second.address);

    // malformed: an unknown opcode on copy 0, then copy 1's proper request finds the pair fenced
    bad_opcode = make_transaction(5, 0, 2, 0, -1);
    bad_opcode.packet[0][0][OP_LSB +: 4] = 4'h7;
    bad_opcode.silent[1] = 1;
    bad_opcode.judged = 1;
    bad_opcode.outcome[0] = OUTCOME_CHECK_ERROR;
    submit(bad_opcode);
    await(bad_opcode, 400);
    model.note(5, bad_opcode.id, 0, DIV_MALFORMED, bad_opcode.address);
    twin_of_bad = make_transaction(5, 0, 2, 1, -1);
    twin_of_bad.id = bad_opcode.id;
    twin_of_bad.build(1);
    twin_of_bad.silent[0] = 1;
    twin_of_bad.judged = 1;
    twin_of_bad.outcome[1] = OUTCOME_CHECK_ERROR;
    submit(twin_of_bad);
    drain(2000);

    // the log, in order of detection, and the interrupt
    if (cfg_irq !== 1'b1) begin
      fail("cfg_irq low with records in the log");
    end
    log_check();
    fence_expect(64'h0000_027e);

    // more malformed packets: bad length, misaligned address, tail early, tail late, ID and pair out of range
    for (int variant = 0; variant < 6; variant++) begin
      transaction t;
      t = make_transaction(10 + variant, variant == 2, 2, 0, -1);
      case (variant)
        0: t.packet[0][0][LEN_LSB +: 2] = 2'd3;
        1: t.packet[0][0][ADDR_LSB +: 6] = 6'h20;
        2: void'(t.packet[0].pop_back());
        3: t.packet[0].push_back(random_flit());
        4: begin
          t.id = IDS + 3;
          t.packet[0][0][ID_LSB +: ID_FIELD_W] = ID_FIELD_W'(t.id);
        end
        default: begin
          t.pair = NPAIRS + 8;
          t.packet[0][0][PAIR_LSB +: PAIR_FIELD_W] = PAIR_FIELD_W'(t.pair);
        end
      endcase
      t.silent[1] = 1;
      t.judged = 1;
      t.outcome[0] = OUTCOME_CHECK_ERROR;
      submit(t);
      await(t, 400);
      model.note(t.pair, t.id, 0, DIV_MALFORMED, t.packet[0][0][ADDR_LSB +: ADDR_W]);
    end
    log_check();
    fence_expect(64'h0000_7e7e);

    // More ID reuse on copy 0, with nothing else on the link. The first request of pair 7 is one flit
    // and that of pair 8 two, so the two second requests sit in different halves of the queue head.
    for (int round = 0; round < 2; round++) begin
      transaction first;
      transaction second;
      drain(600);
      first = make_transaction(7 + round, round, 2 - round, 0, -1);
      first.silent[1] = 1;
      first.judged = 1;
      first.outcome[0] = OUTCOME_CHECK_ERROR;
      second = make_transaction(7 + round, round, 2 - round, 0, -1);
      second.id = first.id;
      second.build(1);
      second.reuse_id = 1;
      second.silent[1] = 1;
      second.judged = 1;
      second.outcome[0] = OUTCOME_CHECK_ERROR;
      submit(first);
      submit(second);
      await(first, SWEEP_CYCLES);
      await(second, SWEEP_CYCLES);
      model.note(7 + round, first.id, 0, DIV_ID_REUSE, second.address);
    end
    log_check();
    fence_expect(64'h0000_7ffe);
    ahb_write(REG_IRQ_STATUS, 32'h7);
    tick(8);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high after the log was read and IRQ_STATUS cleared");
    end

    // Each pair in turn is fenced by a malformed header while copy 0 has a first copy stored and copy 1
    // one still open. The stored one is drained by the walk over the pair's IDs, and the open one is
    // closed as soon as its last flit arrives. The sweep, which closes stored entries of fenced pairs
    // too, may come by in time by chance, so each pass takes the pairs in a new random order.
    fence_write(REG_FENCE_FORCE_LO, pair_set(0, NPAIRS));
    for (int pair = 0; pair < NPAIRS; pair++) begin
      model.fenced[pair] = 0;
    end
    for (int pass = 0; pass < DRAIN_PASSES; pass++) begin
      int order [NPAIRS];
      for (int index = 0; index < NPAIRS; index++) begin
        order[index] = index;
      end
      for (int index = NPAIRS - 1; index > 0; index--) begin
        int other;
        int swap;
        other = pick(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      for (int index = 0; index < NPAIRS; index++) begin
        drain_on_fence(order[index]);
        if (index % 8 == 7 || index == NPAIRS - 1) begin
          ahb_expect(REG_LOG_COUNT, 32'(model.expected_log.size()), 32'hf);
          ahb_write(REG_LOG_CLEAR, 32'h1);
          model.forget_records();
        end
      end
    end
  endtask

  task automatic drain_on_fence(int pair);
    transaction stored;
    transaction open;
    transaction bad;
    longint limit;
    bit answered;
    stored = one_copy(pair, next_id[pair], 0);
    submit(stored);
    open = make_transaction(pair, 1, 2, 1, -1);
    open.silent[0] = 1;
    open.judged = 1;
    open.outcome[1] = OUTCOME_CHECK_ERROR;
    open.gap[1] = '{0, 0, IDS + 40};
    submit(open);
    while (!stored.arrived[0] || !open.started[1]) begin
      tick();
    end
    tick(8);
    bad = make_transaction(pair, 0, 2, 0, -1);
    bad.packet[0][0][OP_LSB +: 4] = 4'h7;
    bad.silent[1] = 1;
    bad.judged = 1;
    bad.outcome[0] = OUTCOME_CHECK_ERROR;
    submit(bad);
    model.note(pair, bad.id, 0, DIV_MALFORMED, bad.address);
    limit = cycle + 2 * IDS + 400;
    answered = 0;
    while (!answered && cycle < limit) begin
      tick();
      answered = bad.answered[0] && stored.answered[0] && open.answered[1];
    end
    if (!answered) begin
      fail($sformatf("pair %0d: the fence by a malformed header or its drain was not answered", pair));
    end else if (stored.answer_cycle[0] - bad.answer_cycle[0] > DRAIN_ONE_CYCLES) begin
      fail($sformatf("pair %0d: stored first copy answered %0d cycles after the malformed header, more than %0d",
                     pair, stored.answer_cycle[0] - bad.answer_cycle[0], DRAIN_ONE_CYCLES));
    end else if (open.answer_cycle[1] - open.arrival[1] > OPEN_CLOSE_CYCLES) begin
      fail($sformatf("pair %0d: open first copy of a fenced pair answered %0d cycles after its last flit, more than %0d",
                     pair, open.answer_cycle[1] - open.arrival[1], OPEN_CLOSE_CYCLES));
    end
    fence_write(REG_FENCE_FORCE_LO, pair_set(pair, 1));
    model.fenced[pair] = 0;
  endtask

  task automatic test_pacing();
    int pair;
    longint limit_edge;
    transaction held [$];
    memory_latency = 10;

    // pending limit: copy 0 of pair 0 runs ahead
    ahb_write(REG_PAIR_LIMIT, 32'(HELD_LIMIT));
    pair = 0;
    for (int index = 0; index < HELD_READS; index++) begin
      transaction t;
      t = make_transaction(pair, 0, 2, 0, -1);
      t.not_before[1] = cycle + 400;
      submit(t);
      held.push_back(t);
    end
    tick(200);
    if (stall_rises[0][pair] == 0) begin
      fail($sformatf("mesh_stall0[0] never rose with %0d requests waiting", HELD_LIMIT));
    end else begin
      limit_edge = held[HELD_LIMIT - 1].header_edge[0];
      $display("stall rose %0d cycles after the edge that took header %0d", stall_rise[0][pair] - limit_edge,
               HELD_LIMIT);
      if (stall_rise[0][pair] - limit_edge != LIMIT_STALL_DELAY) begin
        fail($sformatf("mesh_stall0[0] rose %0d cycles after the limit's header, expected %0d",
                       stall_rise[0][pair] - limit_edge, LIMIT_STALL_DELAY));
      end
      begin
        int after_stall;
        after_stall = 0;
        foreach (held[index]) begin
          if (held[index].started[0] && held[index].start_cycle[0] >= stall_rise[0][pair]) begin
            after_stall++;
          end
        end
        $display("%0d headers sent after the stall rose, K = %0d", after_stall, STALL_K);
        if (after_stall != STALL_K) begin
          fail($sformatf("bench: copy 0 sent %0d headers after the stall, not K", after_stall));
        end
      end
    end
    if (stall_rises[1][pair] != 0) begin
      fail("mesh_stall1[0] rose though copy 1 owns nothing");
    end
    drain(2000);

    // A malformed header consumed just ahead of a first copy does not hold that header in its queue, so
    // with a pair limit of one its stall rises as many edges after its port edge as without one.
    ahb_write(REG_PAIR_LIMIT, 32'h1);
    for (int lead = 0; lead < 2; lead++) begin
      transaction earlier;
      transaction bad;
      transaction limited;
      longint base;
      base = cycle + 8;
      earlier = make_transaction(2 + 2 * lead, 0, 2, lead, -1);
      earlier.not_before[lead] = base;
      earlier.not_before[1 - lead] = base + 60;
      bad = malformed_header(2 + 2 * lead, lead);
      bad.not_before[lead] = base + 1;
      limited = make_transaction(3 + 2 * lead, 0, 2, lead, -1);
      limited.not_before[lead] = base + 2;
      limited.not_before[1 - lead] = base + 60;
      submit(earlier);
      submit(bad);
      submit(limited);
      tick(40);
      if (limited.header_edge[lead] != base + 3 || stall_rises[lead][limited.pair] != 1) begin
        fail($sformatf("mesh_stall%0d[%0d] rose %0d times for a header sent at edge %0d, expected once for edge %0d",
                       lead, limited.pair, stall_rises[lead][limited.pair], limited.header_edge[lead], base + 3));
      end else if (stall_rise[lead][limited.pair] - limited.header_edge[lead] != LIMIT_STALL_DELAY) begin
        fail($sformatf("mesh_stall%0d[%0d] rose %0d cycles after its header behind a malformed one, expected %0d",
                       lead, limited.pair, stall_rise[lead][limited.pair] - limited.header_edge[lead],
                       LIMIT_STALL_DELAY));
      end
      drain(600);
    end
    log_check();
    ahb_write(REG_PAIR_LIMIT, 32'(IDS));

    // slot threshold: a high threshold stalls a copy with anything waiting
    ahb_write(REG_SLOT_THRESHOLD, 32'd508);
    pair = 1;
    held.delete();
    for (int index = 0; index < 6; index++) begin
      transaction t;
      t = make_transaction(pair, 1, 2, 0, -1);
      t.not_before[1] = cycle + 300;
      submit(t);
      held.push_back(t);
    end
    tick(150);
    if (stall_rises[0][pair] == 0) begin
      fail("mesh_stall0[1] never rose with free slots below the threshold");
    end else begin
      longint crossing;
      // the fifth first-copy flit (the second write's first data flit) leaves 507 free slots
      crossing = held[1].flit_edges[0][1];
      $display("slot stall rose %0d cycles after the edge that took the flit crossing the threshold",
               stall_rise[0][pair] - crossing);
      if (stall_rise[0][pair] - crossing != SLOT_STALL_DELAY) begin
        fail($sformatf("mesh_stall0[1] rose %0d cycles after the threshold's flit, expected %0d",
                       stall_rise[0][pair] - crossing, SLOT_STALL_DELAY));
      end
    end
    drain(2000);
    ahb_write(REG_SLOT_THRESHOLD, DEFAULT_SLOT_THRESHOLD);

    // leading copies on both links burst all their IDs; the trailing copies follow late
    for (pair = 0; pair < NPAIRS; pair++) begin
      for (int index = 0; index < IDS; index++) begin
        transaction t;
        t = make_transaction(pair, 1, 2, pair < NPAIRS / 2 ? 0 : 1, 300);
        submit(t);
      end
    end
    drain(6000);
    begin
      int stalled;
      stalled = 0;
      for (pair = 0; pair < NPAIRS; pair++) begin
        stalled += stall_rises[0][pair] + stall_rises[1][pair];
      end
      $display("%0d stall rises during the burst", stalled);
      if (stalled == 0) begin
        fail("the burst raised no stall");
      end
    end
    ahb_expect(REG_STATUS, 32'd512, 32'h3ff);

    // With the slot stall off the burst overruns the buffer. Every first copy that finds no slot fences
    // its pair, and each request is still answered once, the same way on both copies. Every other request
    // of the pairs that copy 1 leads is a read, so that copy 1 also gets reads answered as NO_SLOT closes.
    ahb_write(REG_SLOT_THRESHOLD, 32'h0);
    ahb_write(REG_LOG_CLEAR, 32'h1);
    for (pair = 0; pair < NPAIRS; pair++) begin
      for (int index = 0; index < IDS; index++) begin
        transaction t;
        t = make_transaction(pair, pair % 2 == 0 || index % 2 == 1, 2, pair % 2, 800);
        t.judged = 1;
        t.outcome[0] = OUTCOME_EITHER;
        t.outcome[1] = OUTCOME_EITHER;
        submit(t);
      end
    end
    drain(6000);
    begin
      logic [31:0] count;
      logic [31:0] head;
      ahb_read(REG_LOG_COUNT, count);
      ahb_read(REG_LOG_HEAD0, head);
      $display("%0d records after the overrun, the first of kind %0d", count[3:0], head[26:24]);
      if (count[3:0] == 0 || head[26:24] != DIV_NO_SLOT) begin
        fail("the buffer overrun left no NO_SLOT record");
      end
    end
    fence_write(REG_FENCE_FORCE_LO, pair_set(0, NPAIRS));
    ahb_write(REG_LOG_CLEAR, 32'h1);
    ahb_write(REG_SLOT_THRESHOLD, DEFAULT_SLOT_THRESHOLD);
    for (pair = 0; pair < NPAIRS; pair++) begin
      model.fenced[pair] = 0;
    end
    tick(20);
    ahb_expect(REG_STATUS, 32'd512, 32'h3ff);
    stream(0, 8, 0, 2, cycle, 1);
    drain(600);
  endtask

  task automatic test_fence();
    transaction opener;
    transaction traffic [$];
    memory_latency = 10;

    // fence pair 6 with a header mismatch
    opener = make_transaction(6, 0, 2, 0, 2);
    opener.packet[1][0][QOS_LSB] = ~opener.packet[1][0][QOS_LSB];
    submit(opener);
    drain(400);
    fence_expect(64'h40);

    // requests of a fenced pair are answered with errors on their own link
    for (int index = 0; index < 6; index++) begin
      transaction t;
      t = make_transaction(6, index % 2, 2, index % 2, 2);
      submit(t);
    end
    drain(600);
    fence_expect(64'h40);

    // a requested clear under traffic takes effect once both copies are answered alike, then pairs merge
    begin
      longint start;
      start = cycle + 4;
      for (int index = 0; index < 48; index++) begin
        transaction t;
        t = make_transaction(6, index % 2, 2, 0, 6);
        t.not_before[0] = start + (index / 4) * 60;
        t.judged = 1;
        t.outcome[0] = OUTCOME_EITHER;
        t.outcome[1] = OUTCOME_EITHER;
        submit(t);
        traffic.push_back(t);
      end
    end
    tick(130);
    fence_write(REG_FENCE_CLEAR_LO, 64'h40);
    drain(3000);
    fence_expect(64'h0);
    if (traffic[traffic.size() - 1].seen[0] != OUTCOME_MERGED) begin
      fail("requests after the fence clear were not merged");
    end
    begin
      int merged;
      merged = 0;
      foreach (traffic[index]) begin
        if (traffic[index].seen[0] == OUTCOME_MERGED) begin
          merged++;
        end
      end
      $display("%0d of %0d requests merged around the fence clear", merged, traffic.size());
    end

    // one copy's request leaves the pair unbalanced, so a requested clear waits and a forced one acts
    opener = make_transaction(7, 1, 2, 0, 2);
    opener.packet[1][1][0] = ~opener.packet[1][1][0];
    submit(opener);
    drain(400);
    opener = make_transaction(7, 0, 2, 0, -1);
    opener.silent[1] = 1;
    opener.judged = 1;
    opener.outcome[0] = OUTCOME_CHECK_ERROR;
    submit(opener);
    drain(400);

    // A request of another fenced pair on the same ID leaves pair 7's balance as it is.
    begin
      transaction other;
      int marked_id;
      marked_id = opener.id;
      other = make_transaction(9, 0, 2, 0, 2);
      other.packet[1][0][QOS_LSB] = ~other.packet[1][0][QOS_LSB];
      submit(other);
      drain(400);
      other = one_copy(9, marked_id, 1);
      submit(other);
      drain(400);
    end
    fence_write(REG_FENCE_CLEAR_LO, 64'h80);
    tick(200);
    fence_expect(64'h280);

    // Check errors of the fenced pair 9 pile up while copy 0's response link has no credit, and each
    // is still answered once.
    response_credit_delay = 400;
    begin
      transaction blocked [$];
      for (int index = 0; index < IDS - 2; index++) begin
        transaction t;
        t = one_copy(9, next_id[9], 0);
        t.not_before[0] = cycle + 10 * index;
        submit(t);
        blocked.push_back(t);
      end
      while (!blocked[blocked.size() - 1].arrived[0]) begin
        tick();
      end
      tick(20);
    end
    response_credit_delay = 0;
    drain(1000);
    fence_write(REG_FENCE_FORCE_LO, 64'h280);
    tick(20);
    fence_expect(64'h0);
    model.fenced[7] = 0;
    model.fenced[9] = 0;
    model.fenced[6] = 0;
    stream(7, 12, 0, 3, cycle, 1);
    drain(1000);

    // Copy 0 waits on one ID and copy 1 on another when the pair is fenced. The drain leaves a mark on
    // each copy, and equal counts alone must not clear the fence, so every ID has to balance first.
    begin
      transaction first [2];
      transaction twin [2];
      for (int copy = 0; copy < 2; copy++) begin
        first[copy] = one_copy(8, next_id[8], copy);
        next_id[8] = (next_id[8] + 1) % IDS;
        submit(first[copy]);
      end
      tick(40);
      opener = make_transaction(8, 0, 2, 0, 2);
      opener.packet[1][0][CACHE_LSB] = ~opener.packet[1][0][CACHE_LSB];
      submit(opener);
      await(opener, 400);
      await(first[0], SWEEP_CYCLES);
      await(first[1], SWEEP_CYCLES);
      fence_write(REG_FENCE_CLEAR_LO, 64'h100);
      tick(100);
      fence_expect(64'h100);
      for (int copy = 0; copy < 2; copy++) begin
        twin[copy] = one_copy(8, first[1 - copy].id, copy);
        submit(twin[copy]);
        await(twin[copy], 400);
      end
      tick(20);
      fence_expect(64'h0);
      model.fenced[8] = 0;
    end

    // A new fence drains the waiting first copies of its pair by walking the pair's IDs, without
    // waiting for the sweep to come round to them. The second round follows at once on the next IDs,
    // whose locations a sweep that closed the first round's entries has only just passed.
    for (int round = 0; round < 2; round++) begin
      transaction waiting [$];
      longint fence_answer;
      longint latest;
      longint limit;
      bit all_answered;
      for (int index = 0; index < 4; index++) begin
        transaction t;
        t = one_copy(DRAIN_PAIR, next_id[DRAIN_PAIR], 0);
        submit(t);
        waiting.push_back(t);
      end
      tick(40);
      opener = make_transaction(DRAIN_PAIR, 0, 2, 0, 2);
      opener.packet[1][0][PROT_LSB] = ~opener.packet[1][0][PROT_LSB];
      submit(opener);
      limit = cycle + 400 + SWEEP_CYCLES;
      all_answered = 0;
      while (!all_answered && cycle < limit) begin
        tick();
        all_answered = opener.answered[0] && opener.answered[1];
        foreach (waiting[index]) begin
          all_answered &= waiting[index].answered[0];
        end
      end
      if (!all_answered) begin
        fail($sformatf("pair %0d: the fence or its drain was not answered", DRAIN_PAIR));
      end else begin
        fence_answer = opener.answer_cycle[0] < opener.answer_cycle[1] ? opener.answer_cycle[0] : opener.answer_cycle[1];
        latest = fence_answer;
        foreach (waiting[index]) begin
          if (waiting[index].answer_cycle[0] > latest) begin
            latest = waiting[index].answer_cycle[0];
          end
        end
        $display("drain of pair %0d answered %0d cycles after the divergence", DRAIN_PAIR, latest - fence_answer);
        if (latest - fence_answer > DRAIN_CYCLES) begin
          fail($sformatf("drain of pair %0d took %0d cycles, more than %0d", DRAIN_PAIR, latest - fence_answer,
                         DRAIN_CYCLES));
        end
      end
      fence_write(REG_FENCE_FORCE_LO, pair_set(DRAIN_PAIR, 1));
      model.fenced[DRAIN_PAIR] = 0;
    end

    // a forced clear of a pair without a fence changes nothing
    stream(8, 16, 0, 3, cycle, 1);
    tick(30);
    fence_write(REG_FENCE_FORCE_LO, 64'h100);
    drain(1000);

    // Check errors of pair 9 pile up in the same way on copy 1's response link.
    opener = make_transaction(9, 0, 2, 0, 2);
    opener.packet[1][0][QOS_LSB] = ~opener.packet[1][0][QOS_LSB];
    submit(opener);
    drain(400);
    response_credit_delay = 400;
    begin
      transaction blocked [$];
      for (int index = 0; index < IDS - 2; index++) begin
        transaction t;
        t = one_copy(9, next_id[9], 1);
        t.not_before[1] = cycle + 10 * index;
        submit(t);
        blocked.push_back(t);
      end
      while (!blocked[blocked.size() - 1].arrived[1]) begin
        tick();
      end
      tick(20);
    end
    response_credit_delay = 0;
    drain(1000);
    fence_write(REG_FENCE_FORCE_LO, 64'h200);
    model.fenced[9] = 0;
    tick(20);
    fence_expect(64'h0);
    log_check();

    // Balances are kept per pair and ID. Pairs 0 to 4 are fenced, and copy 0 runs ahead on the same
    // IDs of pairs 0 to 3, then of pair 4 once pair 0 has balanced, so that many IDs of different
    // pairs are marked at once. Each pair's requested clear takes effect only when its own IDs
    // balance, whatever the other pairs do on the same IDs.
    for (int pair = 0; pair < BALANCE_PAIRS; pair++) begin
      opener = make_transaction(pair, 0, 2, 0, 2);
      opener.packet[1][0][QOS_LSB] = ~opener.packet[1][0][QOS_LSB];
      submit(opener);
      await(opener, 400);
    end
    for (int pair = 0; pair < BALANCE_PAIRS - 1; pair++) begin
      mark_ids(pair, 0);
    end
    fence_write(REG_FENCE_CLEAR_LO, pair_set(0, BALANCE_PAIRS - 1));
    tick(NPAIRS + 20);
    fence_expect(pair_set(0, BALANCE_PAIRS));
    mark_ids(0, 1);
    tick(NPAIRS + 20);
    fence_expect(pair_set(1, BALANCE_PAIRS - 1));
    mark_ids(BALANCE_PAIRS - 1, 0);
    fence_write(REG_FENCE_CLEAR_LO, pair_set(BALANCE_PAIRS - 1, 1));
    for (int pair = 1; pair < BALANCE_PAIRS; pair++) begin
      tick(NPAIRS + 20);
      fence_expect(pair_set(pair, BALANCE_PAIRS - pair));
      mark_ids(pair, 1);
    end
    tick(NPAIRS + 20);
    fence_expect(64'h0);
    for (int pair = 0; pair < BALANCE_PAIRS; pair++) begin
      model.fenced[pair] = 0;
    end
    log_check();
  endtask

  // one request of a copy on each of the balance IDs of a fenced pair, in turn
  task automatic mark_ids(int pair, int copy);
    for (int index = 0; index < BALANCE_IDS; index++) begin
      transaction t;
      t = one_copy(pair, 1 + index, copy);
      submit(t);
      await(t, 400);
    end
  endtask

  // A read header of one copy whose pair field is out of range, so that it is malformed and raises no
  // fence. The model expects its record.
  function automatic transaction malformed_header(int pair, int copy);
    transaction t;
    t = make_transaction(pair, 0, 2, copy, -1);
    t.pair = NPAIRS + 1 + copy;
    t.packet[copy][0][PAIR_LSB +: PAIR_FIELD_W] = PAIR_FIELD_W'(t.pair);
    t.silent[1 - copy] = 1;
    t.judged = 1;
    t.outcome[copy] = OUTCOME_CHECK_ERROR;
    model.note(t.pair, t.id, copy, DIV_MALFORMED, t.address);
    return t;
  endfunction

  // a read sent by one copy only, answered with a check error
  function automatic transaction one_copy(int pair, int id, int copy);
    transaction t;
    t = make_transaction(pair, 0, 2, copy, -1);
    t.id = id;
    t.build(1);
    t.silent[1 - copy] = 1;
    t.judged = 1;
    t.outcome[copy] = OUTCOME_CHECK_ERROR;
    return t;
  endfunction

  task automatic test_bubbles();
    transaction t;
    memory_latency = 10;

    // same-cycle headers with bubbles inside the packets on either link
    for (int index = 0; index < 24; index++) begin
      t = make_transaction(index % 8, 1, 2, 0, -1);
      t.not_before[0] = cycle + 10 + index * 12;
      t.not_before[1] = t.not_before[0];
      t.gap[0] = '{0, 0, 0};
      t.gap[1] = '{0, 0, 0};
      t.gap[index % 2][1 + (index / 2) % 2] = 1 + (index / 4) % 3;
      submit(t);
    end
    drain(1000);

    // twins in the same cycle, reads and writes back to back
    for (int index = 0; index < 16; index++) begin
      t = make_transaction(8 + index % 4, index % 2, 1 + index % 2, 0, 0);
      submit(t);
    end
    drain(1000);

    // 32-byte against 64-byte writes, both ways
    for (int way = 0; way < 2; way++) begin
      t = make_transaction(10 + way, 1, 2, 0, -1);
      t.packet[way].delete();
      t.packet[way].push_back(request_header(OP_WRITE, t.pair, t.id, 1, t.address, t.mask, t.cache, t.prot, t.qos));
      t.packet[way].push_back(t.packet[1 - way][1]);
      t.not_before[0] = cycle + 4;
      t.not_before[1] = cycle + 4 + way * 3;
      submit(t);
      drain(600);
    end
    tick(50);
    ahb_expect(REG_STATUS, 32'd512, 32'h3ff);
    fence_write(REG_FENCE_FORCE_LO, 64'h0c00);
    log_check();
    ahb_expect(REG_STATUS, 32'd512, 32'h3ff);

    // A malformed header consumed just ahead of a first copy changes nothing in the twin order. The
    // twin on the other link reaches its queue head in the same cycle, so link 0 holds the first copy,
    // or one cycle later, so it trails. Its header differs, and the record names the trailing copy.
    for (int lead = 0; lead < 2; lead++) begin
      for (int delay = 0; delay < 2; delay++) begin
        transaction earlier;
        transaction bad;
        transaction twins;
        longint base;
        base = cycle + 8;
        earlier = make_transaction(12, 0, 2, lead, -1);
        earlier.not_before[lead] = base;
        earlier.not_before[1 - lead] = base + 24;
        bad = malformed_header(12, lead);
        bad.not_before[lead] = base + 1;
        twins = make_transaction(13, 0, 2, lead, -1);
        twins.packet[1 - lead][0][ADDR_LSB + 6] = ~twins.packet[1 - lead][0][ADDR_LSB + 6];
        twins.order_known = 1;
        twins.not_before[lead] = base + 2;
        twins.not_before[1 - lead] = base + 2 + delay;
        submit(earlier);
        submit(bad);
        submit(twins);
        drain(400);
        if (bad.arrival[lead] != base + 2 || twins.arrival[lead] != base + 3
            || twins.arrival[1 - lead] != base + 3 + delay) begin
          fail($sformatf("bench: malformed header and twins arrived at %0d, %0d and %0d, not %0d, %0d and %0d",
                         bad.arrival[lead], twins.arrival[lead], twins.arrival[1 - lead], base + 2, base + 3,
                         base + 3 + delay));
        end
        fence_write(REG_FENCE_FORCE_LO, pair_set(13, 1));
        model.fenced[13] = 0;
      end
      log_check();
    end
  endtask

  task automatic test_random();
    memory_latency = 6;
    memory_latency_spread = 40;
    ready_percent = 70;
    error_percent = 3;
    rlast_error_percent = 2;
    stray_percent = 3;
    response_credit_spread = 3;
    random_pair_order = 1;

    // Both copies of a pair lead in turn here, which the slot threshold does not cover, so a batch of
    // RANDOM_PAIRS pairs runs at a time and the load on the buffer does not grow with NPAIRS.
    for (int first = 0; first < NPAIRS; first += RANDOM_PAIRS) begin
      for (int pair = first; pair < first + RANDOM_PAIRS && pair < NPAIRS; pair++) begin
        transaction plan [$];
        transaction earlier_writes [$];
        transaction pending_writes [$];
        for (int index = 0; index < 28; index++) begin
          transaction t;
          int len;
          bit write;
          len = 1 + pick(2);
          write = pick(2);
          t = make_transaction(pair, write, len, 0, -1);
          t.not_before[0] = cycle + pick(40);
          t.not_before[1] = cycle + pick(40);
          if (!write && earlier_writes.size() != 0 && pick(3) == 0) begin
            // read back a write of an earlier window once it is answered
            int choice;
            choice = pick(earlier_writes.size());
            t.after = earlier_writes[choice];
            t.address = t.after.address;
            t.len = t.after.len;
            earlier_writes.delete(choice);
          end
          randomize_fields(t);
          add_gaps(t, 0, pick(3) == 0 ? 2 : 0);
          add_gaps(t, 1, pick(3) == 0 ? 2 : 0);
          if (write) begin
            pending_writes.push_back(t);
          end
          plan.push_back(t);
          if (index % 8 == 7) begin
            earlier_writes = earlier_writes.size() != 0 ? {earlier_writes, pending_writes} : pending_writes;
            pending_writes.delete();
          end
        end
        // each copy reorders within windows of distinct IDs
        for (int copy = 0; copy < 2; copy++) begin
          transaction order [$];
          order = plan;
          for (int index = 0; index < order.size(); index++) begin
            int window;
            int other;
            transaction swap;
            window = index / 8;
            other = window * 8 + pick(8);
            if (other < order.size() && order[other].after == null && order[index].after == null) begin
              swap = order[index];
              order[index] = order[other];
              order[other] = swap;
            end
          end
          foreach (order[index]) begin
            source[copy][pair].push_back(order[index]);
          end
        end
        foreach (plan[index]) begin
          all_transactions.push_back(plan[index]);
        end
      end
      drain(12000);
    end
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    bit error;
    ahb_expect(REG_ID, 32'hadf1_0000 + NPAIRS);
    ahb_expect(REG_CTRL, 32'h1);
    ahb_expect(REG_TIMEOUT, 32'h100);
    ahb_expect(REG_PAIR_LIMIT, 32'(IDS));
    ahb_expect(REG_SLOT_THRESHOLD, DEFAULT_SLOT_THRESHOLD);
    ahb_expect(REG_STATUS, 32'd512, 32'h3_03ff);
    ahb_expect(REG_FENCE_LO, 32'h0);
    ahb_expect(REG_FENCE_HI, 32'h0);
    ahb_expect(REG_LOG_COUNT, 32'h0, 32'hf);
    ahb_expect(REG_IRQ_STATUS, 32'h0);

    // read-write registers
    ahb_write(REG_CTRL, 32'h0);
    ahb_expect(REG_CTRL, 32'h0, 32'h1);
    ahb_write(REG_TIMEOUT, 32'h0000_1234);
    ahb_expect(REG_TIMEOUT, 32'h1234, 32'hffff);
    ahb_write(REG_PAIR_LIMIT, 32'h5);
    ahb_expect(REG_PAIR_LIMIT, 32'h5, 32'h3f);
    ahb_write(REG_SLOT_THRESHOLD, 32'h155);
    ahb_expect(REG_SLOT_THRESHOLD, 32'h155, 32'h3ff);

    // writes to read-only registers are ignored
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, 32'hadf1_0000 + NPAIRS);
    ahb_write(REG_FENCE_LO, 32'hffff_ffff);
    fence_expect(64'h0);

    // bad offsets and sizes
    for (int index = 0; index < 7; index++) begin
      logic [11:0] offsets [7];
      offsets = '{12'h03c, 12'h054, 12'h05c, 12'h064, 12'h100, 12'hffc, 12'h002};
      ahb_access(0, offsets[index], 32'h0, 3'd2, value, error);
      if (!error) begin
        fail($sformatf("AHB read of unlisted offset %h did not end with ERROR", offsets[index]));
      end
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_access(0, REG_CTRL, 32'h0, 3'(size), value, error);
      if (!error) begin
        fail($sformatf("AHB read with hsize %0d did not end with ERROR", size));
      end
      ahb_access(1, REG_TIMEOUT, 32'h77, 3'(size), value, error);
      if (!error) begin
        fail($sformatf("AHB write with hsize %0d did not end with ERROR", size));
      end
    end
    ahb_expect(REG_TIMEOUT, 32'h1234, 32'hffff);

    // interrupt from a log record, masked by CTRL
    ahb_write(REG_TIMEOUT, 32'h100);
    begin
      transaction t;
      t = make_transaction(9, 0, 1, 0, 2);
      t.packet[1][0][MASK_LSB] = ~t.packet[1][0][MASK_LSB];
      submit(t);
      drain(400);
    end
    tick(20);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high while CTRL masks it");
    end
    ahb_write(REG_CTRL, 32'h1);
    tick(8);
    if (cfg_irq !== 1'b1) begin
      fail("cfg_irq low with IRQ_STATUS set and enabled");
    end
    ahb_write(REG_IRQ_STATUS, 32'h1);
    tick(8);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq still high after IRQ_STATUS was cleared");
    end
    log_check();
    ahb_write(REG_LOG_CLEAR, 32'h1);
    ahb_expect(REG_LOG_COUNT, 32'h0, 32'hf);

    // nine records from pairs 10 onwards, wrapping round, overflow the log of eight
    for (int index = 0; index < 9; index++) begin
      transaction t;
      t = make_transaction((10 + index) % NPAIRS, 0, 2, 0, 2);
      t.packet[1][0][PROT_LSB] = ~t.packet[1][0][PROT_LSB];
      submit(t);
      await(t, 400);
    end
    tick(20);
    ahb_expect(REG_LOG_COUNT, 32'h8, 32'hf);
    ahb_expect(REG_STATUS, 32'h2_0000, 32'h2_0000);
    ahb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);

    // the lost record alone holds the interrupt
    ahb_write(REG_IRQ_STATUS, 32'h1);
    ahb_expect(REG_IRQ_STATUS, 32'h2);
    tick(8);
    if (cfg_irq !== 1'b1) begin
      fail("cfg_irq low with IRQ_STATUS[1] alone set and enabled");
    end
    ahb_write(REG_IRQ_STATUS, 32'h2);
    ahb_expect(REG_IRQ_STATUS, 32'h0);
    tick(8);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq still high after IRQ_STATUS[1] was cleared");
    end
    ahb_write(REG_LOG_CLEAR, 32'h1);
    ahb_expect(REG_LOG_COUNT, 32'h0, 32'hf);
    ahb_expect(REG_STATUS, 32'h0, 32'h2_0000);
    model.forget_records();
    fence_write(REG_FENCE_FORCE_LO, pair_set(10, 9) | pair_set(9, 1));
    fence_expect(64'h0);
    for (int pair = 0; pair < NPAIRS; pair++) begin
      model.fenced[pair] = 0;
    end

    // a div_sync pulse out of phase is flagged and ignored, so both divided clocks keep their phase
    ahb_write(REG_IRQ_STATUS, 32'h7);
    stray_sync_request = 1;
    tick(40);
    ahb_expect(REG_STATUS, 32'h1_0000, 32'h1_0000);
    ahb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
    stream(3, 8, 0, 2, cycle, 1);
    drain(600);
  endtask

  // After the first failure, print the head of the divergence log to show what the design saw.
  initial begin
    logic [31:0] count;
    logic [31:0] head [5];
    bit error;
    while (errors == 0 || !monitors_on) begin
      tick();
    end
    ahb_access(0, REG_LOG_COUNT, 32'h0, 3'd2, count, error);
    for (int index = 0; index < 5; index++) begin
      ahb_access(0, REG_LOG_HEAD0 + 12'(index * 4), 32'h0, 3'd2, head[index], error);
    end
    $display("log after the first failure: %0d records, head pair %0d id %0d copy %0d kind %0d address %h word %0d values %h %h",
             count[3:0], head[0][5:0], head[0][13:8], head[0][16], head[0][26:24], {head[2][7:0], head[1]},
             head[2][20:16], head[3], head[4]);
    for (int index = all_transactions.size() - 1; index >= 0; index--) begin
      transaction t;
      t = all_transactions[index];
      if (t.pair == int'(head[0][5:0]) && t.id == int'(head[0][13:8]) && t.started[0] && t.started[1]) begin
        $display("sent: %s, headers at edges %0d and %0d, last flits at %0d and %0d, words %h and %h", describe(t),
                 t.header_edge[0], t.header_edge[1], t.arrival[0], t.arrival[1],
                 model.word_of(t.packet[0], int'(head[2][20:16])), model.word_of(t.packet[1], int'(head[2][20:16])));
        break;
      end
    end
  end

  // Main

  initial begin
    int unsigned seed;
    model = new();
    for (int pair = 0; pair < NPAIRS; pair++) begin
      next_id[pair] = 0;
      next_line[pair] = 0;
      for (int copy = 0; copy < 2; copy++) begin
        stall_seen[copy][pair] = 0;
        stall_budget[copy][pair] = 0;
        stall_rise[copy][pair] = -1;
        stall_rises[copy][pair] = 0;
        owned_count[copy][pair] = 0;
        last_owned[copy][pair] = 0;
      end
    end
    for (int id = 0; id < 64; id++) begin
      b_last_due[id] = 0;
      r_last_due[id] = 0;
      write_id_busy[id] = 0;
      read_id_busy[id] = 0;
    end
    for (int copy = 0; copy < 2; copy++) begin
      sending[copy] = null;
      send_index[copy] = 0;
      send_gap[copy] = 0;
      response_open[copy] = 0;
      response_in_flight[copy] = 0;
      response_packets[copy] = 0;
      read_flits_returned[copy] = 0;
      headers_sent[copy] = 0;
      flits_sent[copy] = 0;
    end
    b_current = null;
    r_current = null;
    ahb_current = null;
    for (int copy = 0; copy < 2; copy++) begin
      for (int reason = 0; reason < 3; reason++) begin
        idle_cycles[copy][reason] = 0;
      end
    end
    axi_last_outputs = '0;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);

    power_up();
    case (test_name)
      "workload": begin
        watchdog_limit = 10000;
        test_workload();
      end
      "latency": begin
        watchdog_limit = 12000;
        test_latency();
      end
      "mixed_lead": begin
        watchdog_limit = 10000;
        test_mixed_lead();
      end
      "reset_root": begin
        watchdog_limit = 6000;
        test_reset_root();
      end
      "reset_mem": begin
        watchdog_limit = 6000;
        test_reset_mem();
      end
      "reset_cfg": begin
        watchdog_limit = 8000;
        test_reset_cfg();
      end
      "divergence": begin
        watchdog_limit = 10000 + DRAIN_PASSES * NPAIRS * (IDS + 160);
        test_divergence();
      end
      "pacing": begin
        watchdog_limit = 12000;
        test_pacing();
      end
      "fence": begin
        watchdog_limit = 10000;
        test_fence();
      end
      "bubbles": begin
        watchdog_limit = 8000;
        test_bubbles();
      end
      "random": begin
        watchdog_limit = 16000;
        test_random();
      end
      "ahb": begin
        watchdog_limit = 6000;
        test_ahb();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    tick(20);
    final_checks();
    finish_run();
  end

endmodule
