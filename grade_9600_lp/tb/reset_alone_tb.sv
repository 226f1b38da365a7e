`timescale 1ns/1ps

// Reset-alone runs: each domain's reset on its own in mid-traffic, at several clock phases
module reset_alone_tb;

  import adrift_pkg::*;
  import adrift_ref::transaction;
  import adrift_ref::memory_response;
  import adrift_ref::ahb_transfer;
  import adrift_ref::flit_t;
  import adrift_ref::beat_t;
  import adrift_ref::OUTCOME_MERGED;
  import adrift_ref::OUTCOME_CHECK_ERROR;
  import adrift_ref::pick;
  import adrift_ref::seed_random;
  import adrift_ref::initial_line;

  parameter int NPAIRS = 16;

  localparam int ID_COUNT = ids_of(NPAIRS);

  // div_sync is driven in cycles 3 mod 4, so it is sampled at root edges 0 mod 4. Those edges are
  // clk_cfg edges, and every even edge is a clk_mem edge.
  localparam int SYNC_RESIDUE = 3;

  // A reset pin driven after falling edge c is taken into its entry register at the next edge of its
  // clock, and the registers behind it act on it one edge of that clock later.
  localparam int ROOT_ACTS = 2;
  localparam int MEM_ACTS = 4;
  localparam int CFG_ACTS = 8;

  // An AW or AR of a request cleared by a root reset may still be issued if it had reached the
  // channel registers, which the root reset does not clear, by this many cycles into the reset.
  localparam int RESET_AXI_GRACE = 4;

  // A request whose later copy arrives this close to the end of a mem reset may wait behind both
  // ingress queues and the pipeline, and so be released after the reset and issued normally.
  localparam int MEM_RESET_BACKLOG = 2 * REQ_CREDITS + 12;

  localparam int ERROR_PRINT_LIMIT = 40;
  localparam longint WATCHDOG = 120000;
  localparam logic [39:0] BASE_ADDRESS = 40'h20_0000_0000;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_PAIR_LIMIT = 12'h00c;
  localparam logic [11:0] REG_SLOT_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_FENCE_LO = 12'h018;
  localparam logic [11:0] REG_LOG_COUNT = 12'h030;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h060;

  localparam logic [31:0] RESET_CTRL = 32'h1;
  localparam logic [31:0] RESET_TIMEOUT = 32'h100;
  localparam logic [31:0] RESET_PAIR_LIMIT = 32'(ID_COUNT);
  localparam logic [31:0] RESET_SLOT_THRESHOLD = 32'(30 + 6 * NPAIRS);

  // values written before a cfg reset, none of them a reset value
  localparam logic [31:0] WRITTEN_PAIR_LIMIT = 32'h4;
  localparam logic [31:0] WRITTEN_SLOT_THRESHOLD = 32'd510;

  // Pairs kept free of the background stream in the cfg runs: one for the stall probe, one for the
  // twin that arrives after the timeout written before the reset.
  localparam int STALL_PROBE_PAIR = NPAIRS - 2;
  localparam int TIMEOUT_PROBE_PAIR = NPAIRS - 1;
  localparam int STALL_PROBE_READS = 6;

  // A first copy whose twin is missing is answered within the timeout plus one sweep of the match
  // table, 256 cycles and a few more for each stored entry. The late twin comes after that.
  localparam int TIMEOUT_SWEEP_MARGIN = 320;

  // design ports
  logic clk_root = 1'b0;
  logic div_sync = 1'b0;
  logic rst_root_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic mesh_req_valid [2] = '{1'b0, 1'b0};
  logic mesh_req_head [2] = '{1'b0, 1'b0};
  logic mesh_req_tail [2] = '{1'b0, 1'b0};
  flit_t mesh_req_flit [2] = '{'0, '0};
  logic mesh_req_credit [2];
  logic mesh_rsp_valid [2];
  logic mesh_rsp_head [2];
  logic mesh_rsp_tail [2];
  flit_t mesh_rsp_flit [2];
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

  // The fabric's HREADY is our HREADYOUT in our own data phases, and the idle bus holds it high.
  int ahb_state = 0;

  assign cfg_hready = ahb_state == 2 ? cfg_hreadyout : 1'b1;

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

  // root clock, 1.2 GHz
  real period_ns = 0.833;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_root = ~clk_root;
    end
  end

  // bench state
  longint cycle = 0;
  int errors = 0;
  longint stop_cycle = -1;
  bit monitors_on = 0;
  string domain = "power-up";
  int case_index = -1;
  transaction all_transactions [$];
  int serial_count = 0;
  int next_id [NPAIRS];
  int next_line [1 << PAIR_FIELD_W];

  function automatic bit mem_edge(longint edge_number);
    return edge_number % 2 == 0;
  endfunction

  function automatic bit cfg_edge(longint edge_number);
    return edge_number % 4 == 0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $error("reset_alone %s case %0d, cycle %0d: %s", domain, case_index, cycle, message);
    end
    if (errors == ERROR_PRINT_LIMIT) begin
      stop_cycle = cycle + 200;
    end
  endfunction

  // Root edge e is a clk_cfg edge when e mod 4 is 0, and a clk_mem edge when it is even.
  function automatic string phase_name(longint edge_number);
    case (edge_number % 4)
      0: return "on a clk_cfg edge";
      2: return "on a clk_mem edge between clk_cfg edges";
      default: return "between clk_mem edges";
    endcase
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_OKAY: return "OKAY";
      STATUS_MEMERR: return "MEMORY_ERROR";
      STATUS_CHECKERR: return "CHECK_ERROR";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string describe(transaction t);
    return $sformatf("#%0d pair %0d id %0d %s len %0d address %h", t.serial, t.pair, t.id,
                     t.write ? "write" : "read", t.len, t.address);
  endfunction

  // Resets follow the test's requests. The mem and cfg resets change only after an edge of their own
  // clock, and the engine notes each change.
  bit root_reset_request = 1;
  bit mem_reset_request = 1;
  bit cfg_reset_request = 1;
  longint root_reset_start = -1000;
  longint root_reset_end = -1000;
  longint mem_reset_start = -1000;
  longint mem_reset_end = -1000;
  longint cfg_reset_start = -1000;
  longint cfg_reset_end = -1000;

  // A probe request is held at the head of both links until a reset ends, and the engine then times
  // it for the first cycle after that reset.
  transaction root_probe = null;
  transaction mem_probe = null;

  // Request links

  transaction link_queue [2][$];
  transaction sending [2];
  int send_index [2];
  int send_gap [2];
  int request_credits [2] = '{REQ_CREDITS, REQ_CREDITS};
  bit stall_seen [2][NPAIRS];
  int stall_budget [2][NPAIRS];
  transaction open_requests [2][64][64][$];
  int cut_request_packets [2] = '{0, 0};

  // stall probe of the cfg runs
  bit stall_probe_on = 0;
  int stall_probe_highs = 0;

  function automatic bit may_send(int copy, transaction t);
    if (cycle < t.not_before[copy]) begin
      return 0;
    end
    if (copy != t.lead && t.lag >= 0) begin
      if (!t.started[t.lead] || cycle < t.start_cycle[t.lead] + t.lag) begin
        return 0;
      end
    end
    if (open_requests[copy][t.pair][t.id].size() != 0) begin
      return 0;
    end
    if (t.pair < NPAIRS && stall_seen[copy][t.pair] && stall_budget[copy][t.pair] <= 0) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic void note_header(int copy, transaction t);
    t.started[copy] = 1;
    t.start_cycle[copy] = cycle;
    t.header_edge[copy] = cycle + 1;
    open_requests[copy][t.pair][t.id].push_back(t);
    if (t.pair < NPAIRS && stall_seen[copy][t.pair]) begin
      stall_budget[copy][t.pair]--;
    end
  endfunction

  function automatic void note_arrival(int copy, transaction t);
    int other;
    other = 1 - copy;
    t.arrived[copy] = 1;
    t.arrival[copy] = cycle + 1;
    if (t.silent[other] || t.arrived[other]) begin
      if (!t.judged) begin
        t.judged = 1;
        t.outcome[0] = OUTCOME_MERGED;
        t.outcome[1] = OUTCOME_MERGED;
      end
      // completed during a mem reset, so it may be answered with a memory error
      if (!rst_mem_n) begin
        t.memory_exposed = 1;
      end
    end
    if (!t.judged || t.outcome[copy] == OUTCOME_MERGED) begin
      enter_lookup(t);
    end
  endfunction

  // A flit driven after falling edge c is loaded into the port register at root edge c + 1.
  function automatic void drive_request_link(int copy);
    transaction t;
    int last;
    mesh_req_valid[copy] = 1'b0;
    mesh_req_head[copy] = 1'b0;
    mesh_req_tail[copy] = 1'b0;
    if (!rst_root_n || cycle <= root_reset_end) begin
      return;
    end
    if (sending[copy] == null && link_queue[copy].size() != 0 && may_send(copy, link_queue[copy][0])) begin
      sending[copy] = link_queue[copy].pop_front();
      send_index[copy] = 0;
      send_gap[copy] = 0;
    end
    if (sending[copy] == null) begin
      return;
    end
    if (send_gap[copy] > 0) begin
      send_gap[copy]--;
      return;
    end
    if (request_credits[copy] == 0) begin
      return;
    end
    t = sending[copy];
    if (send_index[copy] == 0) begin
      if (t.pair < NPAIRS && stall_seen[copy][t.pair] && stall_budget[copy][t.pair] <= 0) begin
        return;
      end
      note_header(copy, t);
    end
    last = t.packet[copy].size() - 1;
    mesh_req_valid[copy] = 1'b1;
    mesh_req_head[copy] = send_index[copy] == 0;
    mesh_req_tail[copy] = send_index[copy] == last;
    mesh_req_flit[copy] = t.packet[copy][send_index[copy]];
    request_credits[copy]--;
    if (send_index[copy] == last) begin
      note_arrival(copy, t);
      sending[copy] = null;
    end else begin
      send_index[copy]++;
      send_gap[copy] = t.gap[copy].size() > send_index[copy] ? t.gap[copy][send_index[copy]] : 0;
    end
  endfunction

  function automatic void watch_request_link(int copy);
    if (!rst_root_n) begin
      if (cycle >= root_reset_start + ROOT_ACTS && mesh_req_credit[copy] !== 1'b0) begin
        fail($sformatf("copy %0d: request credit pulse during root reset", copy));
      end
      return;
    end
    if (mesh_req_credit[copy] === 1'b1) begin
      if (request_credits[copy] >= REQ_CREDITS) begin
        fail($sformatf("copy %0d: request credit returned beyond the %0d advertised", copy, REQ_CREDITS));
      end else begin
        request_credits[copy]++;
      end
    end else if (mesh_req_credit[copy] !== 1'b0) begin
      fail($sformatf("copy %0d: mesh_req_credit unknown", copy));
    end
  endfunction

  function automatic void watch_stall(int copy);
    for (int pair = 0; pair < NPAIRS; pair++) begin
      logic stall;
      stall = mesh_stall[copy][pair];
      if (stall !== 1'b0 && stall !== 1'b1) begin
        fail($sformatf("mesh_stall%0d[%0d] unknown", copy, pair));
        continue;
      end
      if (!rst_root_n && cycle >= root_reset_start + ROOT_ACTS && stall) begin
        fail($sformatf("mesh_stall%0d[%0d] high during root reset", copy, pair));
      end
      if (stall && !stall_seen[copy][pair]) begin
        stall_budget[copy][pair] = STALL_K;
      end
      stall_seen[copy][pair] = stall;
    end
    if (copy == 0 && stall_probe_on && mesh_stall[0][STALL_PROBE_PAIR] === 1'b1) begin
      if (stall_probe_highs == 0) begin
        fail($sformatf("mesh_stall0[%0d] high with %0d first copies waiting and the buffer nearly empty: the core still uses PAIR_LIMIT %0d or SLOT_THRESHOLD %0d from before the cfg reset",
                       STALL_PROBE_PAIR, STALL_PROBE_READS, WRITTEN_PAIR_LIMIT, WRITTEN_SLOT_THRESHOLD));
      end
      stall_probe_highs++;
    end
  endfunction

  // Response links

  flit_t response_flits [2][$];
  longint response_cycles [2][$];
  bit response_open [2] = '{0, 0};
  int response_in_flight [2] = '{0, 0};
  int response_credit_delay = 1;
  int response_credit_spread = 2;
  bit response_credit_hold = 0;
  longint response_credit_due [2][$];
  int flits_since_root_reset [2] = '{0, 0};
  int cut_response_packets [2] = '{0, 0};
  longint errored_write_cycle [logic [39:0]];
  longint errored_read_cycle [logic [39:0]];

  // AW and AR on offer when a mem reset reaches the channel registers, which it clears
  longint offered_write_cycle [logic [39:0]];
  longint offered_read_cycle [logic [39:0]];

  function automatic void watch_response_link(int copy);
    logic valid;
    valid = mesh_rsp_valid[copy];
    mesh_rsp_credit[copy] = 1'b0;
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("mesh_rsp%0d_valid unknown", copy));
    end else if (valid && !rst_root_n) begin
      // the router's end is in reset with us and takes nothing
      if (cycle >= root_reset_start + ROOT_ACTS) begin
        fail($sformatf("copy %0d: response flit during root reset", copy));
      end
    end else if (valid) begin
      if (response_in_flight[copy] >= RSP_CREDITS) begin
        fail($sformatf("copy %0d: response flit sent without a credit (%0d flits already owe one)", copy,
                       response_in_flight[copy]));
      end
      response_in_flight[copy]++;
      flits_since_root_reset[copy]++;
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
      if (mesh_rsp_tail[copy] === 1'b1) begin
        response_open[copy] = 0;
        check_response(copy);
      end
    end

    // credits go back in order, one per cycle at most
    if (rst_root_n && !response_credit_hold && response_credit_due[copy].size() != 0
        && response_credit_due[copy][0] <= cycle) begin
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
    int expected_len;
    logic [1:0] status;
    logic [1:0] expected_status;
    transaction t;
    int other;
    header = response_flits[copy][0];
    opcode = header[OP_LSB +: 4];
    pair = int'(header[PAIR_LSB +: PAIR_FIELD_W]);
    id = int'(header[ID_LSB +: ID_FIELD_W]);
    len = int'(header[LEN_LSB +: 2]);
    status = header[STATUS_LSB +: 2];
    other = 1 - copy;
    if ($isunknown(header)) begin
      fail($sformatf("copy %0d: response header with unknown bits %h", copy, header[19:0]));
      return;
    end
    if (open_requests[copy][pair][id].size() == 0) begin
      fail($sformatf("copy %0d: response %h to pair %0d id %0d, which has no open request (a stale response)", copy,
                     header[19:0], pair, id));
      return;
    end
    t = open_requests[copy][pair][id].pop_front();
    t.answered[copy] = 1;
    t.answer_cycle[copy] = cycle;
    t.response_cycles[copy] = response_cycles[copy];
    t.status[copy] = status;
    if (!t.arrived[copy]) begin
      fail($sformatf("copy %0d: response before the request's last flit: %s", copy, describe(t)));
    end

    // status against what the request went through
    if (t.outcome[copy] == OUTCOME_CHECK_ERROR) begin
      if (status != STATUS_CHECKERR) begin
        fail($sformatf("copy %0d: status %0d where CHECK_ERROR is due: %s", copy, status, describe(t)));
      end
    end else if (t.outcome[copy] != OUTCOME_MERGED) begin
      fail($sformatf("copy %0d: answered before both copies arrived: %s", copy, describe(t)));
    end else if (status == STATUS_CHECKERR) begin
      fail($sformatf("copy %0d: CHECK_ERROR for matching copies: %s", copy, describe(t)));
    end else begin
      if (t.memory_must_fail) begin
        expected_status = STATUS_MEMERR;
      end else if (t.memory_done) begin
        expected_status = t.memory_resp == 2'b00 ? STATUS_OKAY : STATUS_MEMERR;
      end else if (t.memory_lost || t.memory_exposed) begin
        expected_status = STATUS_MEMERR;
      end else begin
        fail($sformatf("copy %0d: status %0d before the memory answered: %s", copy, status, describe(t)));
        expected_status = status;
      end
      if (status != expected_status) begin
        fail($sformatf("copy %0d: status %0d, expected %0d: %s", copy, status, expected_status, describe(t)));
      end
    end

    // header and data flits
    if (opcode != (t.write ? OP_WRESP : OP_RDATA)) begin
      fail($sformatf("copy %0d: response opcode %h for %s", copy, opcode, describe(t)));
    end
    if (header[255:20] != 0) begin
      fail($sformatf("copy %0d: response header bits [255:20] not zero: %s", copy, describe(t)));
    end
    expected_len = (!t.write && status == STATUS_OKAY) ? t.len : 0;
    if (len != expected_len || response_flits[copy].size() != expected_len + 1) begin
      fail($sformatf("copy %0d: response len %0d with %0d flits, expected len %0d: %s", copy, len,
                     response_flits[copy].size(), expected_len, describe(t)));
    end else begin
      for (int index = 0; index < expected_len; index++) begin
        if (response_flits[copy][index + 1] !== t.read_flit(index)) begin
          fail($sformatf("copy %0d: read data flit %0d is not the beat the memory returned for it: %s", copy, index,
                         describe(t)));
        end
      end
    end

    // a merged response reaches both copies in the same cycles
    if (t.outcome[copy] == OUTCOME_MERGED && t.answered[other]) begin
      if (t.status[0] != t.status[1]) begin
        fail($sformatf("copies answered with status %0d and %0d: %s", t.status[0], t.status[1], describe(t)));
      end else if (t.response_cycles[0] != t.response_cycles[1]) begin
        fail($sformatf("merged response flits not in the same cycles (tails %0d and %0d): %s", t.answer_cycle[0],
                       t.answer_cycle[1], describe(t)));
      end
    end
    if ((t.answered[0] || t.silent[0]) && (t.answered[1] || t.silent[1])) begin
      leave_lookup(t);
      if (status == STATUS_MEMERR && t.write) begin
        errored_write_cycle[t.line()] = cycle;
      end
      if (status == STATUS_MEMERR && !t.write) begin
        errored_read_cycle[t.line()] = cycle;
      end
    end
  endfunction

  // The root reset resets the router's ends of the four links and the tiles' outstanding requests
  // to this channel with it.
  function automatic void reset_links();
    for (int copy = 0; copy < 2; copy++) begin
      if (sending[copy] != null) begin
        if (send_index[copy] != 0) begin
          cut_request_packets[copy]++;
        end
        sending[copy].aborted[copy] = 1;
        sending[copy] = null;
      end
      if (response_open[copy]) begin
        cut_response_packets[copy]++;
      end
      request_credits[copy] = REQ_CREDITS;
      response_flits[copy].delete();
      response_cycles[copy].delete();
      response_open[copy] = 0;
      response_in_flight[copy] = 0;
      response_credit_due[copy].delete();
      for (int index = 0; index < link_queue[copy].size(); index++) begin
        link_queue[copy][index].aborted[copy] = 1;
      end
      link_queue[copy].delete();
      for (int pair = 0; pair < 64; pair++) begin
        for (int id = 0; id < 64; id++) begin
          for (int index = 0; index < open_requests[copy][pair][id].size(); index++) begin
            open_requests[copy][pair][id][index].aborted[copy] = 1;
          end
          open_requests[copy][pair][id].delete();
        end
      end
      for (int pair = 0; pair < NPAIRS; pair++) begin
        stall_seen[copy][pair] = 0;
      end
    end
    foreach (all_transactions[index]) begin
      if (all_transactions[index].aborted[0] || all_transactions[index].aborted[1]) begin
        all_transactions[index].aborted[0] = 1;
        all_transactions[index].aborted[1] = 1;
      end
    end
  endfunction

  // AXI memory

  int memory_latency = 20;
  int memory_latency_spread = 4;
  int ready_percent = 100;
  bit hold_write_ready = 0;
  bit hold_read_ready = 0;
  beat_t memory [logic [39:0]];
  transaction write_lookup [logic [39:0]];
  transaction read_lookup [logic [39:0]];
  longint mem_cycle = 0;
  memory_response write_accepted [$];
  beat_t write_data_accepted [$];
  logic [63:0] write_strobes_accepted [$];
  memory_response b_pending [$];
  memory_response r_pending [$];
  memory_response b_current = null;
  memory_response r_current = null;
  longint b_last_due [64];
  longint r_last_due [64];
  bit write_id_busy [64];
  bit read_id_busy [64];
  longint aw_since = -1;
  longint ar_since = -1;
  bit aw_waiting = 0;
  bit ar_waiting = 0;
  bit w_waiting = 0;
  logic [ADDR_W-1:0] aw_held_address;
  logic [ADDR_W-1:0] ar_held_address;
  int responses_in_root_reset = 0;
  int responses_offered_in_root_reset = 0;
  int offered_at_reset = 0;
  int responses_dropped = 0;

  function automatic void enter_lookup(transaction t);
    if (t.write) begin
      if (write_lookup.exists(t.line()) && write_lookup[t.line()] != t) begin
        fail($sformatf("bench: two open writes to line %h", t.line()));
      end
      write_lookup[t.line()] = t;
    end else begin
      if (read_lookup.exists(t.line()) && read_lookup[t.line()] != t) begin
        fail($sformatf("bench: two open reads of line %h", t.line()));
      end
      read_lookup[t.line()] = t;
    end
  endfunction

  function automatic void leave_lookup(transaction t);
    if (t.write && write_lookup.exists(t.line()) && write_lookup[t.line()] == t) begin
      write_lookup.delete(t.line());
    end
    if (!t.write && read_lookup.exists(t.line()) && read_lookup[t.line()] == t) begin
      read_lookup.delete(t.line());
    end
  endfunction

  function automatic beat_t read_memory(logic [39:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_line(line);
  endfunction

  function automatic bit releasable(transaction t, string channel, longint since);
    if (t.aborted[0] || t.aborted[1]) begin
      if (since > root_reset_start + RESET_AXI_GRACE || since < 0) begin
        fail($sformatf("%s of a request cleared by the root reset, first shown at cycle %0d: %s", channel, since,
                       describe(t)));
        return 0;
      end
      return 1;
    end
    if (t.answered[0] || t.answered[1]) begin
      fail($sformatf("%s of a request already answered with status %0d: %s", channel, t.status[t.answered[0] ? 0 : 1],
                     describe(t)));
      return 0;
    end
    if (!t.arrived[0] || !t.arrived[1]) begin
      fail($sformatf("%s before both copies arrived: %s", channel, describe(t)));
      return 0;
    end
    if (t.released) begin
      fail($sformatf("%s issued twice: %s", channel, describe(t)));
      return 0;
    end
    if (t.memory_must_fail) begin
      fail($sformatf("%s of a request merged during the mem reset: %s", channel, describe(t)));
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
      return;
    end
    aw_handshake = axi_awvalid === 1'b1 && axi_awready;
    w_handshake = axi_wvalid === 1'b1 && axi_wready;
    ar_handshake = axi_arvalid === 1'b1 && axi_arready;

    // a request on offer keeps its payload until its handshake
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
      write_id_busy[b_current.id] = 0;
      note_response_taken(b_current);
      b_current = null;
    end
    if (r_current != null && axi_rready === 1'b1) begin
      read_id_busy[r_current.id] = 0;
      note_response_taken(r_current);
      r_current = null;
    end
  endfunction

  function automatic void note_response_taken(memory_response response);
    transaction t;
    t = response.t;
    if (!rst_root_n) begin
      responses_in_root_reset++;
    end
    if (t == null) begin
      return;
    end
    if (t.aborted[0] || t.aborted[1]) begin
      responses_dropped++;
    end
    if (!t.memory_done) begin
      t.memory_done = 1;
      t.memory_resp = response.last ? response.resp : 2'b10;
    end
  endfunction

  function automatic void accept_write_address();
    logic [39:0] line;
    transaction t;
    memory_response response;
    line = axi_awaddr;
    if (line[5:0] != 0 || axi_awlen !== 8'd0 || axi_awsize !== 3'd6 || axi_awburst !== 2'b01) begin
      fail($sformatf("AW address %h len %0d size %0d burst %0d", axi_awaddr, axi_awlen, axi_awsize, axi_awburst));
    end
    if ($isunknown(axi_awid)) begin
      fail("awid unknown at its handshake");
    end else if (write_id_busy[axi_awid]) begin
      fail($sformatf("awid %0d issued again while its earlier write is outstanding", axi_awid));
    end
    response = new();
    response.id = axi_awid;
    response.t = null;
    write_id_busy[axi_awid] = 1;
    if (offered_write_cycle.exists(line)) begin
      fail($sformatf("the controller takes AW %h, which was on offer at cycle %0d when the mem reset cleared the channel registers",
                     line, offered_write_cycle[line]));
    end else if (errored_write_cycle.exists(line)) begin
      fail($sformatf("the controller takes AW %h of a write that the root side answered MEMORY_ERROR at cycle %0d",
                     line, errored_write_cycle[line]));
    end else if (!write_lookup.exists(line)) begin
      fail($sformatf("AW to %h, which no open write has", line));
    end else begin
      t = write_lookup[line];
      write_lookup.delete(line);
      if (releasable(t, "AW", aw_since)) begin
        t.released = 1;
        t.release_cycle = cycle;
        if (axi_awcache !== t.cache || axi_awprot !== t.prot || axi_awqos !== t.qos) begin
          fail($sformatf("AW attributes %h %h %h: %s", axi_awcache, axi_awprot, axi_awqos, describe(t)));
        end
      end
      response.t = t;
    end
    write_accepted.push_back(response);
  endfunction

  function automatic void complete_write(memory_response response, beat_t data, logic [63:0] strobes);
    transaction t;
    beat_t line_value;
    t = response.t;
    response.resp = 2'b00;
    response.last = 1;
    response.due = due_time(b_last_due[response.id]);
    b_last_due[response.id] = response.due;
    b_pending.push_back(response);
    if (t == null) begin
      return;
    end
    if (strobes !== t.strobes()) begin
      fail($sformatf("W strobes %h, expected %h: %s", strobes, t.strobes(), describe(t)));
    end
    line_value = read_memory(t.line());
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (strobes[byte_index] === 1'b1) begin
        if (data[byte_index*8 +: 8] !== t.write_beat()[byte_index*8 +: 8]) begin
          fail($sformatf("W data byte %0d differs: %s", byte_index, describe(t)));
          break;
        end
        line_value[byte_index*8 +: 8] = data[byte_index*8 +: 8];
      end
    end
    memory[t.line()] = line_value;
  endfunction

  function automatic void accept_read_address();
    logic [39:0] line;
    transaction t;
    memory_response response;
    line = axi_araddr;
    if (line[5:0] != 0 || axi_arlen !== 8'd0 || axi_arsize !== 3'd6 || axi_arburst !== 2'b01) begin
      fail($sformatf("AR address %h len %0d size %0d burst %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    end
    if ($isunknown(axi_arid)) begin
      fail("arid unknown at its handshake");
    end else if (read_id_busy[axi_arid]) begin
      fail($sformatf("arid %0d issued again while its earlier read is outstanding", axi_arid));
    end
    response = new();
    response.id = axi_arid;
    response.t = null;
    read_id_busy[axi_arid] = 1;
    if (offered_read_cycle.exists(line)) begin
      fail($sformatf("the controller takes AR %h, which was on offer at cycle %0d when the mem reset cleared the channel registers",
                     line, offered_read_cycle[line]));
    end else if (errored_read_cycle.exists(line)) begin
      fail($sformatf("the controller takes AR %h of a read that the root side answered MEMORY_ERROR at cycle %0d",
                     line, errored_read_cycle[line]));
    end else if (!read_lookup.exists(line)) begin
      fail($sformatf("AR to %h, which no open read has", line));
    end else begin
      t = read_lookup[line];
      read_lookup.delete(line);
      if (releasable(t, "AR", ar_since)) begin
        t.released = 1;
        t.release_cycle = cycle;
        if (axi_arcache !== t.cache || axi_arprot !== t.prot || axi_arqos !== t.qos) begin
          fail($sformatf("AR attributes %h %h %h: %s", axi_arcache, axi_arprot, axi_arqos, describe(t)));
        end
      end
      response.t = t;
    end
    response.resp = 2'b00;
    response.last = 1;
    response.due = due_time(r_last_due[response.id]);
    r_last_due[response.id] = response.due;
    r_pending.push_back(response);
  endfunction

  // the oldest response that is due, one ID answering in order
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

  // new inputs for the clk_mem cycle that began on this root cycle's rising edge
  function automatic void axi_after_edge();
    if (axi_awvalid === 1'b1 && !aw_waiting) begin
      aw_since = cycle;
    end
    if (axi_arvalid === 1'b1 && !ar_waiting) begin
      ar_since = cycle;
    end
    if (!rst_mem_n) begin
      if (cycle < mem_reset_start + MEM_ACTS) begin
        if (axi_awvalid === 1'b1 && !offered_write_cycle.exists(axi_awaddr)) begin
          offered_write_cycle[axi_awaddr] = cycle;
          note_offered(write_lookup, axi_awaddr);
        end
        if (axi_arvalid === 1'b1 && !offered_read_cycle.exists(axi_araddr)) begin
          offered_read_cycle[axi_araddr] = cycle;
          note_offered(read_lookup, axi_araddr);
        end
      end
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_arready = 1'b0;
      axi_bvalid = 1'b0;
      axi_rvalid = 1'b0;
      return;
    end
    axi_awready = !hold_write_ready && pick(100) < ready_percent;
    axi_wready = !hold_write_ready && pick(100) < ready_percent;
    axi_arready = !hold_read_ready && pick(100) < ready_percent;

    if (b_current == null) begin
      b_current = next_response(b_pending);
    end
    axi_bvalid = b_current != null;
    if (b_current != null) begin
      axi_bid = b_current.id;
      axi_bresp = b_current.resp;
    end

    if (r_current == null) begin
      r_current = next_response(r_pending);
    end
    axi_rvalid = r_current != null;
    if (!rst_root_n && (b_current != null || r_current != null)) begin
      responses_offered_in_root_reset++;
    end
    if (r_current != null) begin
      axi_rid = r_current.id;
      axi_rresp = r_current.resp;
      axi_rlast = r_current.last;
      if (r_current.t != null) begin
        axi_rdata = read_memory(r_current.t.line());
        r_current.t.read_beat = axi_rdata;
      end else begin
        axi_rdata = initial_line(40'h0);
      end
    end
  endfunction

  // A request that was on offer is lost with the channel registers, so it is answered MEMORY_ERROR.
  function automatic void note_offered(ref transaction lookup [logic [39:0]], input logic [39:0] line);
    if (lookup.exists(line)) begin
      lose(lookup[line]);
      offered_at_reset++;
    end
  endfunction

  function automatic void lose(transaction t);
    if (t != null && !t.memory_done) begin
      t.memory_lost = 1;
    end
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

  // The controller is reset with the mem domain, so every transaction that it holds ends without a
  // response, and whatever was on offer at its inputs is forgotten.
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
    hold_write_ready = 0;
    hold_read_ready = 0;
  endfunction

  // Requests whose later copy arrives from the clk_mem edge that samples the reset until the backlog
  // margin before the edge that samples its end are released while it lasts, and must be answered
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

  // AXI outputs during and after a mem reset
  // Edge A samples rst_mem_n low and edge B samples it high. Valids and readies are low from the
  // clk_mem edge after A up to B, and the readies are high again from the edge after B.
  int valids_seen_in_reset = 0;
  longint valids_low_from = -1;

  function automatic void check_axi_reset_outputs();
    bit in_reset;
    bit after_reset;
    in_reset = cycle >= mem_reset_start + MEM_ACTS && (mem_reset_end < mem_reset_start || cycle < mem_reset_end + MEM_ACTS);
    after_reset = rst_mem_n && cycle >= mem_reset_end + MEM_ACTS;
    if (!rst_mem_n && cycle >= mem_reset_start && valids_low_from < 0
        && {axi_awvalid, axi_wvalid, axi_arvalid} === 3'b000) begin
      valids_low_from = cycle;
    end
    if (in_reset) begin
      if ({axi_awvalid, axi_wvalid, axi_arvalid} !== 3'b000) begin
        if (valids_seen_in_reset == 0) begin
          fail($sformatf("AXI valid during mem reset, %0d cycles after rst_mem_n fell: awvalid %b wvalid %b arvalid %b",
                         cycle - mem_reset_start, axi_awvalid, axi_wvalid, axi_arvalid));
        end
        valids_seen_in_reset++;
      end
      if ({axi_bready, axi_rready} !== 2'b00) begin
        fail($sformatf("axi_bready %b axi_rready %b during mem reset", axi_bready, axi_rready));
      end
    end else if (after_reset) begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid})) begin
        fail("AXI valid output unknown");
      end
      if ({axi_bready, axi_rready} !== 2'b11) begin
        fail($sformatf("axi_bready %b axi_rready %b outside mem reset", axi_bready, axi_rready));
      end
    end
  endfunction

  // AXI outputs come from clk_mem registers, so they change only on clk_mem edges.
  logic [255:0] axi_last_outputs = '0;

  function automatic logic [255:0] axi_output_digest();
    return {axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
            axi_awqos, axi_wvalid, axi_wstrb, axi_wlast, axi_bready, axi_arvalid, axi_arid, axi_araddr,
            axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_arqos, axi_rready,
            axi_wdata[63:0] ^ axi_wdata[511:448]};
  endfunction

  // AHB-Lite manager

  ahb_transfer ahb_queue [$];
  ahb_transfer ahb_current = null;
  bit ahb_error_first = 0;
  logic ahb_ready_at_edge;
  logic ahb_resp_at_edge;
  logic [31:0] ahb_rdata_at_edge;

  function automatic void ahb_before_edge();
    ahb_ready_at_edge = cfg_hreadyout;
    ahb_resp_at_edge = cfg_hresp;
    ahb_rdata_at_edge = cfg_hrdata;
    if (rst_cfg_n && cycle > cfg_reset_end + CFG_ACTS && $isunknown({cfg_hreadyout, cfg_hresp, cfg_irq})) begin
      fail("AHB output or cfg_irq unknown");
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
          ahb_state = 0;
        end else begin
          ahb_current.waits++;
          if (ahb_resp_at_edge === 1'b1) begin
            ahb_error_first = 1;
          end else if (ahb_error_first) begin
            fail("AHB ERROR response dropped hresp before its second cycle");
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

  // cfg_irq falls when the cfg reset reaches its register, and stays low while the test expects no
  // interrupt.
  bit irq_must_be_low = 0;

  function automatic void check_cfg_outputs();
    bit in_reset;
    in_reset = cycle >= cfg_reset_start + CFG_ACTS && (cfg_reset_end < cfg_reset_start || cycle < cfg_reset_end + CFG_ACTS);
    if ((in_reset || irq_must_be_low) && cfg_irq !== 1'b0) begin
      fail(in_reset ? "cfg_irq high during cfg reset" : "cfg_irq high after the cfg reset with no new event");
      irq_must_be_low = 0;
    end
  endfunction

  logic [35:0] cfg_last_outputs = '0;

  function automatic logic [35:0] cfg_output_digest();
    return {cfg_hreadyout, cfg_hresp, cfg_irq, cfg_hrdata, 1'b0};
  endfunction

  // Inside the block
  // These registers are not seen at the ports in the cycle that matters, so the RTL run looks at them
  // directly. The netlist run has only the port checks.
  int inside_checks = 0;

`ifndef STARTUP_NETLIST
  function automatic void check_inside();
    // first root cycle after a root reset: both response links hold their full credit count
    if (cycle == root_reset_end + ROOT_ACTS - 1 && domain == "root") begin
      inside_checks++;
      for (int copy = 0; copy < 2; copy++) begin
        if (dut.u_response_buffer.credit_count[copy] !== 4'(RSP_CREDITS)) begin
          fail($sformatf("response link %0d credit count %0d in the first cycle after the root reset, expected %0d",
                         copy, dut.u_response_buffer.credit_count[copy], RSP_CREDITS));
        end
      end
    end

    // every ID still outstanding on the clk_mem side carries a drop mark after a root reset
    if (cycle == root_reset_end + ROOT_ACTS + 1 && domain == "root") begin
      inside_checks++;
      if ((dut.u_axi_port.read_outstanding & ~dut.u_axi_port.read_drop) !== 64'd0) begin
        fail($sformatf("read IDs %h outstanding after the root reset without a drop mark",
                       dut.u_axi_port.read_outstanding & ~dut.u_axi_port.read_drop));
      end
      if ((dut.u_axi_port.write_outstanding & ~dut.u_axi_port.write_drop) !== 64'd0) begin
        fail($sformatf("write IDs %h outstanding after the root reset without a drop mark",
                       dut.u_axi_port.write_outstanding & ~dut.u_axi_port.write_drop));
      end
    end

    // first clk_mem cycle after a mem reset: no ID outstanding or marked
    if (cycle == mem_reset_end + 2 && domain == "mem") begin
      inside_checks++;
      if ({dut.u_axi_port.read_outstanding, dut.u_axi_port.write_outstanding, dut.u_axi_port.read_drop,
           dut.u_axi_port.write_drop} !== '0) begin
        fail("outstanding bits or drop marks not clear in the first clk_mem cycle after the mem reset");
      end
    end

    // first clk_cfg cycle after a cfg reset, and the root copies a root cycle later
    if (cycle == cfg_reset_end + 4 && domain == "cfg") begin
      inside_checks++;
      if (dut.u_cfg_regs.reg_timeout !== 16'(RESET_TIMEOUT) || dut.u_cfg_regs.reg_pair_limit !== 6'(RESET_PAIR_LIMIT)
          || dut.u_cfg_regs.reg_slot_threshold !== 10'(RESET_SLOT_THRESHOLD) || dut.u_cfg_regs.irq_enable !== 1'b1
          || dut.u_cfg_regs.irq_status !== 3'd0 || dut.u_divergence_log.count !== 4'd0) begin
        fail($sformatf("cfg registers in the first clk_cfg cycle after the reset: TIMEOUT %h PAIR_LIMIT %0d SLOT_THRESHOLD %0d CTRL %b IRQ_STATUS %b log %0d",
                       dut.u_cfg_regs.reg_timeout, dut.u_cfg_regs.reg_pair_limit, dut.u_cfg_regs.reg_slot_threshold,
                       dut.u_cfg_regs.irq_enable, dut.u_cfg_regs.irq_status, dut.u_divergence_log.count));
      end
    end
    if (cycle == cfg_reset_end + 5 && domain == "cfg") begin
      inside_checks++;
      if (dut.u_cfg_bridge.cfg_timeout !== 16'(RESET_TIMEOUT) || dut.u_cfg_bridge.cfg_pair_limit !== 6'(RESET_PAIR_LIMIT)
          || dut.u_cfg_bridge.cfg_slot_threshold !== 10'(RESET_SLOT_THRESHOLD)) begin
        fail($sformatf("root copies of the configuration after the cfg reset: TIMEOUT %h PAIR_LIMIT %0d SLOT_THRESHOLD %0d",
                       dut.u_cfg_bridge.cfg_timeout, dut.u_cfg_bridge.cfg_pair_limit,
                       dut.u_cfg_bridge.cfg_slot_threshold));
      end
    end
  endfunction
`endif

  // One engine samples and drives every port after each falling edge of clk_root, in a fixed order.
  // The bench samples after falling edge c the outputs that root edge c loaded. Test tasks run on the
  // rising edge and only touch bench variables.
  always @(negedge clk_root) begin
    cycle++;
    div_sync = (cycle % 4) == SYNC_RESIDUE;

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
        flits_since_root_reset[0] = 0;
        flits_since_root_reset[1] = 0;
        if (root_probe != null) begin
          root_probe.not_before[0] = cycle + 1;
          root_probe.not_before[1] = cycle + 1;
          root_probe = null;
        end
      end
    end
    if (mem_edge(cycle) && rst_mem_n != !mem_reset_request) begin
      rst_mem_n = !mem_reset_request;
      if (mem_reset_request) begin
        mem_reset_start = cycle;
        valids_low_from = -1;
        valids_seen_in_reset = 0;
        reset_memory();
      end else begin
        mem_reset_end = cycle;
        expose_to_memory_reset();
        mark_released_in_reset();
        // the probe's last flit is loaded at the first root edge after B
        if (mem_probe != null) begin
          mem_probe.not_before[0] = cycle + 3 - mem_probe.packet[0].size();
          mem_probe.not_before[1] = mem_probe.not_before[0];
          mem_probe = null;
        end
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
        axi_after_edge();
      end else if (axi_output_digest() !== axi_last_outputs) begin
        fail("AXI outputs changed between clk_mem edges");
      end
      check_axi_reset_outputs();
      if (!cfg_edge(cycle) && cfg_output_digest() !== cfg_last_outputs) begin
        fail("AHB outputs changed between clk_cfg edges");
      end
      if (cfg_edge(cycle + 1)) begin
        ahb_before_edge();
      end
      if (cfg_edge(cycle)) begin
        ahb_after_edge();
      end
      check_cfg_outputs();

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
`ifndef STARTUP_NETLIST
      check_inside();
`endif
    end
    axi_last_outputs = axi_output_digest();
    cfg_last_outputs = cfg_output_digest();

    if (stop_cycle > 0 && cycle >= stop_cycle) begin
      $display("reset_alone: run stopped after %0d errors", errors);
      finish_run();
    end
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
      finish_run();
    end
  end

  // Stimulus

  function automatic transaction make_transaction(int pair, bit write, int len, int lag);
    transaction t;
    t = new(serial_count);
    serial_count++;
    t.pair = pair;
    t.id = next_id[pair];
    next_id[pair] = (next_id[pair] + 1) % ID_COUNT;
    t.write = write;
    t.len = len;
    t.address = BASE_ADDRESS + 40'(pair) * 40'h4_0000 + 40'(next_line[pair]) * 40'd64;
    next_line[pair] = (next_line[pair] + 1) % 4096;
    if (len == 1 && pick(2) == 1) begin
      t.address[5] = 1'b1;
    end
    t.mask = write ? {adrift_ref::next_random(), adrift_ref::next_random()} : 64'h0;
    t.cache = 4'(pick(16));
    t.prot = 3'(pick(8));
    t.qos = 4'(pick(16));
    t.lead = 0;
    t.lag = lag;
    t.build(1);
    for (int copy = 0; copy < 2; copy++) begin
      t.gap[copy].delete();
      for (int index = 0; index < t.packet[copy].size(); index++) begin
        t.gap[copy].push_back(0);
      end
    end
    return t;
  endfunction

  function automatic void submit(transaction t);
    all_transactions.push_back(t);
    for (int copy = 0; copy < 2; copy++) begin
      if (!t.silent[copy]) begin
        link_queue[copy].push_back(t);
      end
    end
  endfunction

  // held at the head of both links until the engine times it
  function automatic void submit_front(transaction t);
    all_transactions.push_back(t);
    t.not_before[0] = 64'h7fff_ffff_ffff;
    t.not_before[1] = 64'h7fff_ffff_ffff;
    t.lag = 0;
    link_queue[0].push_front(t);
    link_queue[1].push_front(t);
  endfunction

  // the pairs in turn, each with alternating writes and reads
  function automatic void stream(int first_pair, int pairs, int count, int lag, int size_mix, int most_gap,
                                 bit reads_only, ref transaction group [$]);
    for (int index = 0; index < count; index++) begin
      for (int step = 0; step < pairs; step++) begin
        transaction t;
        int len;
        len = size_mix != 0 && pick(2) == 1 ? 1 : 2;
        t = make_transaction(first_pair + step, !reads_only && index % 2 == 0, len, lag);
        for (int copy = 0; copy < 2; copy++) begin
          for (int flit = 1; flit < t.packet[copy].size(); flit++) begin
            t.gap[copy][flit] = pick(most_gap + 1);
          end
        end
        submit(t);
        group.push_back(t);
      end
    end
  endfunction

  // A malformed packet on copy 0 alone, with its pair out of range: it is answered CHECK_ERROR and
  // leaves a log record, but fences no pair.
  function automatic transaction malformed_packet();
    transaction t;
    t = make_transaction(0, 0, 2, 0);
    t.pair = NPAIRS + 4;
    t.packet[0][0][PAIR_LSB +: PAIR_FIELD_W] = PAIR_FIELD_W'(t.pair);
    t.silent[1] = 1;
    t.judged = 1;
    t.outcome[0] = OUTCOME_CHECK_ERROR;
    t.outcome[1] = OUTCOME_CHECK_ERROR;
    return t;
  endfunction

  // Test tasks, which run between rising edges

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk_root);
  endtask

  // The engine acts on a request in the next falling edge, so the reset pin changes in a cycle with this
  // residue mod 4. Residue 0 is a clk_cfg edge, and residues 0 and 2 are clk_mem edges.
  task automatic wait_residue(int residue);
    while ((cycle + 1) % 4 != residue) begin
      tick();
    end
  endtask

  function automatic bit settled();
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      for (int copy = 0; copy < 2; copy++) begin
        if (!t.silent[copy] && !t.aborted[copy] && !t.answered[copy]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic drain(int most);
    longint limit;
    int shown;
    limit = cycle + most;
    while (!settled() && cycle < limit) begin
      tick();
    end
    shown = 0;
    foreach (all_transactions[index]) begin
      transaction t;
      t = all_transactions[index];
      for (int copy = 0; copy < 2; copy++) begin
        if (!t.silent[copy] && !t.aborted[copy] && !t.answered[copy] && shown < 6) begin
          fail($sformatf("copy %0d not answered within %0d cycles: %s (sent %0d, arrived %0d, issued %0d, memory %0d)",
                         copy, most, describe(t), t.started[copy], t.arrived[copy], t.released, t.memory_done));
          shown++;
        end
      end
    end
  endtask

  function automatic int open_count();
    int count;
    count = 0;
    foreach (all_transactions[index]) begin
      if (all_transactions[index].started[0] && !all_transactions[index].answered[0]
          && !all_transactions[index].aborted[0]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int busy_ids(bit busy [64]);
    int count;
    count = 0;
    for (int id = 0; id < 64; id++) begin
      count += busy[id];
    end
    return count;
  endfunction

  // Traffic after the reset completes normally: every request matched and merged, issued on AXI once,
  // and answered OKAY on both links.
  function automatic string check_after(transaction group [$], string what = "after the reset");
    int normal;
    normal = 0;
    foreach (group[index]) begin
      transaction t;
      t = group[index];
      if (t.aborted[0] || t.aborted[1]) begin
        fail($sformatf("request %s cleared: %s", what, describe(t)));
      end else if (!t.answered[0] || !t.answered[1]) begin
        continue;
      end else if (!t.released || t.status[0] != STATUS_OKAY || t.status[1] != STATUS_OKAY) begin
        fail($sformatf("request %s not merged, issued and answered OKAY (issued %0d, status %0d %0d): %s", what,
                       t.released, t.status[0], t.status[1], describe(t)));
      end else begin
        normal++;
      end
    end
    return $sformatf("%0d of %0d requests %s merged, issued and answered OKAY", normal, group.size(), what);
  endfunction

  function automatic void start_case(string name, int index);
    domain = name;
    case_index = index;
    all_transactions.delete();
    cut_request_packets = '{0, 0};
    cut_response_packets = '{0, 0};
    responses_in_root_reset = 0;
    responses_offered_in_root_reset = 0;
    responses_dropped = 0;
    offered_at_reset = 0;
  endfunction

  // AHB-Lite transfers
  function automatic ahb_transfer ahb_make(bit write, logic [11:0] address, logic [31:0] wdata);
    ahb_transfer transfer;
    transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.size = 3'd2;
    transfer.done = 0;
    transfer.waits = 0;
    transfer.error = 0;
    return transfer;
  endfunction

  task automatic ahb_wait(ahb_transfer transfer);
    while (!transfer.done) begin
      tick();
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    ahb_transfer transfer;
    transfer = ahb_make(1, address, value);
    ahb_queue.push_back(transfer);
    ahb_wait(transfer);
    if (transfer.error) begin
      fail($sformatf("AHB write of %h to %h got ERROR", value, address));
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    ahb_transfer transfer;
    transfer = ahb_make(0, address, 32'h0);
    ahb_queue.push_back(transfer);
    ahb_wait(transfer);
    if (transfer.error) begin
      fail($sformatf("AHB read of %h got ERROR", address));
    end
    value = transfer.rdata;
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // At start-up div_sync runs from power-up, and every reset is held until the divider has locked.
  task automatic power_up();
    tick(24);
    mem_reset_request = 0;
    cfg_reset_request = 0;
    root_reset_request = 0;
    tick(8);
    monitors_on = 1;
    tick(8);
  endtask

  // The first write and the first read after power-up go alone. The response buffer's round-robin
  // pointers have no reset, and in a four-state netlist run a first pick among finished entries
  // other than entry 0 comes out unknown. A lone write and a lone read take entry 0 and slot 0 and
  // set both pointers.
  task automatic settle_picks();
    transaction warm_up [$];
    start_case("power-up", 0);
    memory_latency = 12;
    memory_latency_spread = 0;
    for (int kind = 0; kind < 2; kind++) begin
      transaction t;
      t = make_transaction(0, kind == 0, 2, 0);
      submit(t);
      warm_up.push_back(t);
      drain(400);
    end
    $display("reset_alone power-up case 0: %s", check_after(warm_up, "sent alone before the runs"));
  endtask

  // Root reset alone

  typedef struct {
    int residue;
    int length;
    int credit_mode;
    bit reads_only;
    int most_gap;
    int ready;
    int cut;
  } root_case_t;

  // the packets that a root reset must find under way
  localparam int CUT_ANY = 0;
  localparam int CUT_BOTH = 1;

  localparam int CREDITS_HELD = 0;
  localparam int CREDITS_SLOW = 1;
  localparam int CREDITS_FAST = 2;

  int cut_totals [4] = '{0, 0, 0, 0};

  task automatic run_root_case(int index, root_case_t setting);
    transaction earlier [$];
    transaction later [$];
    transaction probe;
    int outstanding_reads;
    int outstanding_writes;
    int open_at_reset;
    int in_flight_at_reset [2];
    int held_flits [2];
    longint limit;
    string credit_text;
    start_case("root", index);
    memory_latency = 210;
    memory_latency_spread = 8;
    ready_percent = setting.ready;
    response_credit_hold = 0;
    response_credit_delay = setting.credit_mode == CREDITS_SLOW ? 12 : 1;
    response_credit_spread = setting.credit_mode == CREDITS_SLOW ? 6 : 2;

    // Traffic on every pair, long enough that the memory answers well into the reset. The reads-only
    // run fills every read ID, so that the first read after the reset must wait for a dropped one.
    stream(0, NPAIRS, setting.reads_only ? 8 : 24, 3, setting.reads_only ? 0 : 1, setting.most_gap,
           setting.reads_only, earlier);
    if (setting.reads_only) begin
      limit = cycle + 1200;
      while (busy_ids(read_id_busy) < 64 && cycle < limit) begin
        tick();
      end
    end else begin
      tick(500);
    end
    if (setting.credit_mode == CREDITS_HELD) begin
      response_credit_hold = 1;
      tick(40);
    end

    // The reset starts at the chosen root phase, with an AXI response falling due while it lasts and,
    // if asked, a packet under way on all four links.
    limit = cycle + 600;
    while (cycle < limit && ((cycle + 1) % 4 != setting.residue
                             || responses_due_between(mem_cycle + 3, mem_cycle + setting.length / 2 - 1) == 0
                             || (setting.cut == CUT_BOTH && !(mid_request(0) && mid_request(1)
                                                              && response_open[0] && response_open[1])))) begin
      tick();
    end
    wait_residue(setting.residue);
    outstanding_reads = busy_ids(read_id_busy);
    outstanding_writes = busy_ids(write_id_busy);
    open_at_reset = open_count();
    in_flight_at_reset[0] = response_in_flight[0];
    in_flight_at_reset[1] = response_in_flight[1];
    root_reset_request = 1;
    tick();

    // During the reset the router's ends wait, and new requests with a probe at their head are
    // queued for the first cycle after it. The memory answers new requests quickly.
    probe = make_transaction(0, 0, 2, 0);
    submit_front(probe);
    root_probe = probe;
    later.push_back(probe);
    for (int pair = 1; pair <= 8; pair++) begin
      transaction t;
      t = make_transaction(pair, pair % 2 == 0, 2, 2);
      submit(t);
      later.push_back(t);
    end
    tick(setting.length - 1);
    memory_latency = 12;
    memory_latency_spread = 2;
    wait_residue((setting.residue + setting.length) % 4);
    root_reset_request = 0;
    response_credit_hold = 1;
    while (rst_root_n !== 1'b1) begin
      tick();
    end

    // With no credit returned, each response link sends exactly its full credit count. The check waits
    // until the memory has answered more than that.
    limit = cycle + 2500;
    while (cycle < limit && deliverable_flits(later) <= RSP_CREDITS) begin
      tick();
    end
    if (deliverable_flits(later) <= RSP_CREDITS) begin
      fail($sformatf("bench: only %0d response flits owed after the root reset, too few to judge the credit counts",
                     deliverable_flits(later)));
    end
    tick(60);
    held_flits[0] = flits_since_root_reset[0];
    held_flits[1] = flits_since_root_reset[1];
    for (int copy = 0; copy < 2; copy++) begin
      if (held_flits[copy] != RSP_CREDITS) begin
        fail($sformatf("response link %0d sent %0d flits after the root reset with no credit returned and %0d owed, expected its %0d credits",
                       copy, held_flits[copy], deliverable_flits(later), RSP_CREDITS));
      end
    end
    response_credit_hold = 0;

    // more traffic after the reset, then everything answered
    stream(9, 4, 6, 3, 1, setting.most_gap, 0, later);
    drain(4000);
    if (!probe.started[0] || probe.start_cycle[0] != root_reset_end + 1 || probe.start_cycle[1] != root_reset_end + 1) begin
      fail($sformatf("bench: the probe read after the root reset was sent %0d and %0d cycles after the reset ended, not 1",
                     probe.start_cycle[0] - root_reset_end, probe.start_cycle[1] - root_reset_end));
    end
    if (responses_offered_in_root_reset == 0) begin
      fail("bench: no AXI response offered during the root reset, so the clk_mem side was not tested there");
    end else if (responses_in_root_reset == 0) begin
      fail("no AXI response taken during the root reset: clk_mem or bready and rready stopped");
    end
    if (open_at_reset == 0) begin
      fail("bench: no request open when the root reset started");
    end
    cut_totals[0] += cut_request_packets[0];
    cut_totals[1] += cut_request_packets[1];
    cut_totals[2] += cut_response_packets[0];
    cut_totals[3] += cut_response_packets[1];
    case (setting.credit_mode)
      CREDITS_HELD: credit_text = "credits held";
      CREDITS_SLOW: credit_text = "credits slow";
      default: credit_text = "credits prompt";
    endcase
    $display("reset_alone root case %0d: rst_root_n sampled low at root edge %0d (%s) for %0d cycles and high again at edge %0d (%s); %s, %0d and %0d response credits spent, %0d requests open, %0d read and %0d write IDs outstanding; %0d and %0d request packets and %0d and %0d response packets cut",
             index, root_reset_start + 1, phase_name(root_reset_start + 1), root_reset_end - root_reset_start,
             root_reset_end + 1, phase_name(root_reset_end + 1), credit_text,
             in_flight_at_reset[0], in_flight_at_reset[1], open_at_reset, outstanding_reads, outstanding_writes,
             cut_request_packets[0], cut_request_packets[1], cut_response_packets[0], cut_response_packets[1]);
    $display("reset_alone root case %0d: %0d AXI responses taken during the reset, %0d of the requests before it dropped in all; probe read sent in the first cycle after, answered %s; %0d and %0d flits sent on the credits of the reset; %s",
             index, responses_in_root_reset, responses_dropped, status_name(probe.status[0]), held_flits[0], held_flits[1],
             check_after(later));
  endtask

  function automatic bit mid_request(int copy);
    return sending[copy] != null && send_index[copy] != 0;
  endfunction

  function automatic int responses_due_between(longint first, longint last);
    int count;
    count = 0;
    foreach (r_pending[index]) begin
      count += r_pending[index].due >= first && r_pending[index].due <= last;
    end
    foreach (b_pending[index]) begin
      count += b_pending[index].due >= first && b_pending[index].due <= last;
    end
    return count;
  endfunction

  function automatic int deliverable_flits(transaction group [$]);
    int flits;
    flits = 0;
    foreach (group[index]) begin
      if (group[index].memory_done) begin
        flits += group[index].write ? 1 : 1 + group[index].len;
      end
    end
    return flits;
  endfunction

  task automatic test_root();
    root_case_t settings [3];
    settings[0] = '{0, 10, CREDITS_HELD, 0, 1, 100, CUT_ANY};
    settings[1] = '{3, 18, CREDITS_SLOW, 1, 0, 100, CUT_ANY};
    settings[2] = '{2, 41, CREDITS_FAST, 0, 2, 70, CUT_BOTH};
    for (int index = 0; index < 3; index++) begin
      run_root_case(index, settings[index]);
      tick(20);
    end
    if (cut_totals[0] == 0 || cut_totals[1] == 0 || cut_totals[2] == 0 || cut_totals[3] == 0) begin
      fail($sformatf("bench: the root resets cut %0d, %0d request and %0d, %0d response packets, and each link needs one",
                     cut_totals[0], cut_totals[1], cut_totals[2], cut_totals[3]));
    end
  endtask

  // Mem reset alone

  typedef struct {
    int residue;
    int length;
    bit hold_writes;
    bit hold_reads;
    int ready;
    bit probe_write;
  } mem_case_t;

  task automatic run_mem_case(int index, mem_case_t setting);
    transaction earlier [$];
    transaction later [$];
    transaction probe;
    transaction held;
    bit early_probe;
    logic [2:0] valids_at_reset;
    logic [2:0] readies_at_reset;
    int lost;
    int must_fail;
    int memory_errors;
    int open_at_reset;
    longint limit;
    string held_text;
    start_case("mem", index);
    memory_latency = 40;
    memory_latency_spread = 8;
    ready_percent = setting.ready;
    response_credit_delay = 1;
    response_credit_spread = 2;

    stream(0, NPAIRS, 12, 3, 1, 0, 0, earlier);
    tick(150);

    // The controller stops taking writes, so AW and W stay on offer when the reset comes.
    held = null;
    if (setting.hold_writes || setting.hold_reads) begin
      int offered;
      hold_write_ready = setting.hold_writes;
      hold_read_ready = setting.hold_reads;
      offered = 0;
      limit = cycle + 600;
      while (offered < 6 && cycle < limit) begin
        tick();
        if ((!setting.hold_writes || (axi_awvalid === 1'b1 && axi_wvalid === 1'b1))
            && (!setting.hold_reads || axi_arvalid === 1'b1)) begin
          offered++;
        end else begin
          offered = 0;
        end
      end
    end
    // The probe waits at the head of both links. Before a short reset it is queued early, so that
    // both links have finished their packets and have credit when the reset ends.
    probe = make_transaction(NPAIRS - 1, setting.probe_write, 2, 0);
    early_probe = 2 * setting.length < 16;
    if (early_probe) begin
      submit_front(probe);
      mem_probe = probe;
      later.push_back(probe);
      tick(16);
    end
    wait_residue(setting.residue);
    valids_at_reset = {axi_awvalid, axi_wvalid, axi_arvalid};
    readies_at_reset = {axi_awready, axi_wready, axi_arready};
    if (setting.hold_writes) begin
      if (valids_at_reset[2:1] !== 2'b11 || readies_at_reset[2:1] !== 2'b00) begin
        fail($sformatf("bench: awvalid %b wvalid %b with awready %b wready %b when rst_mem_n falls, expected a write held on offer",
                       valids_at_reset[2], valids_at_reset[1], readies_at_reset[2], readies_at_reset[1]));
      end else if (write_lookup.exists(axi_awaddr)) begin
        held = write_lookup[axi_awaddr];
      end else begin
        fail($sformatf("bench: the write on offer at %h is not an open write", axi_awaddr));
      end
    end
    open_at_reset = open_count();
    mem_reset_request = 1;
    tick();

    if (!early_probe) begin
      tick(2 * setting.length - 12);
      submit_front(probe);
      mem_probe = probe;
      later.push_back(probe);
    end
    while (cycle < mem_reset_start + 2 * setting.length - 1) begin
      tick();
    end
    mem_reset_request = 0;
    while (rst_mem_n !== 1'b1) begin
      tick();
    end
    for (int pair = 0; pair < 4; pair++) begin
      transaction t;
      t = make_transaction(pair, 0, 2, 0);
      submit(t);
      later.push_back(t);
      t = make_transaction(pair, 1, 1, 0);
      submit(t);
      later.push_back(t);
    end
    drain(4000);

    if (probe.arrival[0] != mem_reset_end + 3 || probe.arrival[1] != mem_reset_end + 3) begin
      fail($sformatf("bench: the probe's last flits arrived %0d and %0d cycles after the mem reset ended, not 3",
                     probe.arrival[0] - mem_reset_end, probe.arrival[1] - mem_reset_end));
    end
    if (open_at_reset == 0) begin
      fail("bench: no request open when the mem reset started");
    end
    lost = 0;
    must_fail = 0;
    memory_errors = 0;
    foreach (all_transactions[item]) begin
      lost += all_transactions[item].memory_lost;
      must_fail += all_transactions[item].memory_must_fail;
      memory_errors += all_transactions[item].answered[0] && all_transactions[item].status[0] == STATUS_MEMERR;
    end
    held_text = setting.hold_reads ? "no write held, AR held on offer" : "no write held";
    if (held != null) begin
      if (held.released || held.status[0] != STATUS_MEMERR || held.status[1] != STATUS_MEMERR) begin
        fail($sformatf("the write on offer when rst_mem_n fell was answered %0d and %0d, issued %0d: expected MEMORY_ERROR on both links and never taken: %s",
                       held.status[0], held.status[1], held.released, describe(held)));
      end
      held_text = $sformatf("the held write answered %s and %s, issued %0d", status_name(held.status[0]),
                            status_name(held.status[1]), held.released);
    end
    $display("reset_alone mem case %0d: rst_mem_n sampled low at clk_mem edge %0d (%s) for %0d clk_mem cycles, awvalid %b wvalid %b arvalid %b with awready %b wready %b arready %b when it fell, %0d requests open; valids low from %0d root cycles after the pin fell; %s",
             index, mem_reset_start + 2, phase_name(mem_reset_start + 2), (mem_reset_end - mem_reset_start) / 2,
             valids_at_reset[2], valids_at_reset[1], valids_at_reset[0], readies_at_reset[2], readies_at_reset[1],
             readies_at_reset[0], open_at_reset, valids_low_from - mem_reset_start, held_text);
    $display("reset_alone mem case %0d: %0d requests answered MEMORY_ERROR, %0d lost in the controller or its channel registers (%0d of them on offer), %0d merged during the reset; probe %s with its last flits in the first cycle after, issued %0d, answered %s; %s",
             index, memory_errors, lost, offered_at_reset, must_fail, setting.probe_write ? "write" : "read", probe.released,
             status_name(probe.status[0]), check_after(later));
    ready_percent = 100;
  endtask

  task automatic test_mem();
    mem_case_t settings [3];
    settings[0] = '{0, 8, 1, 0, 100, 0};
    settings[1] = '{2, 60, 1, 1, 100, 1};
    settings[2] = '{0, 3, 0, 1, 50, 1};
    for (int index = 0; index < 3; index++) begin
      run_mem_case(index, settings[index]);
      tick(20);
    end
  endtask

  // Cfg reset alone

  typedef struct {
    int length;
    int first;
    bit held_write;
    logic [31:0] timeout;
  } cfg_case_t;

  task automatic run_cfg_case(int index, cfg_case_t setting);
    transaction earlier [$];
    transaction later [$];
    transaction odd;
    transaction late;
    transaction stalled [$];
    int late_lag;
    ahb_transfer held;
    ahb_transfer reads [$];
    logic [11:0] order [4];
    logic [31:0] expected [4];
    string names [4];
    logic [31:0] value;
    int open_at_reset;
    int read_errors;
    longint limit;
    string first_text;
    start_case("cfg", index);
    memory_latency = 20;
    memory_latency_spread = 4;
    ready_percent = 100;
    response_credit_delay = 1;
    response_credit_spread = 2;

    // one record in the log raises the interrupt, with traffic on all but the probe pairs
    odd = malformed_packet();
    submit(odd);
    stream(0, NPAIRS - 2, 8, 3, 1, 0, 0, earlier);
    limit = cycle + 400;
    value = 0;
    while (value[3:0] == 0 && cycle < limit) begin
      ahb_read(REG_LOG_COUNT, value);
    end
    if (value[3:0] != 1) begin
      fail($sformatf("bench: LOG_COUNT %0d before the cfg reset, expected the malformed packet's record", value[3:0]));
    end
    tick(8);
    if (cfg_irq !== 1'b1) begin
      fail("cfg_irq low with a record in the log before the cfg reset");
    end

    // every configuration register away from its reset value
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_TIMEOUT, setting.timeout);
    ahb_write(REG_PAIR_LIMIT, WRITTEN_PAIR_LIMIT);
    ahb_write(REG_SLOT_THRESHOLD, WRITTEN_SLOT_THRESHOLD);
    ahb_expect(REG_CTRL, 32'h0, "written before the cfg reset");
    ahb_expect(REG_TIMEOUT, setting.timeout, "written before the cfg reset");
    ahb_expect(REG_PAIR_LIMIT, WRITTEN_PAIR_LIMIT, "written before the cfg reset");
    ahb_expect(REG_SLOT_THRESHOLD, WRITTEN_SLOT_THRESHOLD, "written before the cfg reset");
    ahb_expect(REG_IRQ_STATUS, 32'h1, "before the cfg reset");
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high with CTRL[0] cleared");
    end

    // the reset, in mid-traffic
    open_at_reset = open_count();
    cfg_reset_request = 1;
    while (rst_cfg_n !== 1'b0) begin
      tick();
    end
    held = null;
    if (setting.held_write) begin
      held = ahb_make(1, REG_TIMEOUT, 32'h55);
      ahb_queue.push_back(held);
    end
    tick(4 * setting.length - 2);
    cfg_reset_request = 0;
    while (rst_cfg_n !== 1'b1) begin
      tick();
    end

    // The first reads after the reset take the first address phase that is served, one clk_cfg cycle
    // after the pin rises, and each run leads with another register.
    order = '{REG_TIMEOUT, REG_PAIR_LIMIT, REG_SLOT_THRESHOLD, REG_CTRL};
    expected = '{RESET_TIMEOUT, RESET_PAIR_LIMIT, RESET_SLOT_THRESHOLD, RESET_CTRL};
    names = '{"TIMEOUT", "PAIR_LIMIT", "SLOT_THRESHOLD", "CTRL"};
    for (int step = 0; step < 4; step++) begin
      reads.push_back(ahb_make(0, order[(setting.first + step) % 4], 32'h0));
    end
    reads.push_back(ahb_make(0, REG_IRQ_STATUS, 32'h0));
    reads.push_back(ahb_make(0, REG_LOG_COUNT, 32'h0));
    reads.push_back(ahb_make(0, REG_STATUS, 32'h0));
    foreach (reads[item]) begin
      ahb_queue.push_back(reads[item]);
    end
    irq_must_be_low = 1;
    foreach (reads[item]) begin
      ahb_wait(reads[item]);
    end
    read_errors = errors;
    for (int step = 0; step < 4; step++) begin
      int register;
      register = (setting.first + step) % 4;
      if (reads[step].error || reads[step].rdata !== expected[register]) begin
        fail($sformatf("read %0d after the cfg reset: %s reads %h with error %0d, expected its reset value %h", step,
                       names[register], reads[step].rdata, reads[step].error, expected[register]));
      end
    end
    if (reads[4].error || reads[4].rdata !== 32'h0) begin
      fail($sformatf("IRQ_STATUS reads %h after the cfg reset, expected 0", reads[4].rdata));
    end
    if (reads[5].error || reads[5].rdata[3:0] !== 4'h0) begin
      fail($sformatf("LOG_COUNT reads %0d after the cfg reset, expected an empty log", reads[5].rdata[3:0]));
    end
    if (reads[6].error || reads[6].rdata[17] !== 1'b0) begin
      fail("STATUS shows log overflow after the cfg reset");
    end
    read_errors = errors - read_errors;
    if (held != null) begin
      if (!held.done || !held.error) begin
        fail("AHB write held during the cfg reset did not end with ERROR");
      end
      first_text = $sformatf("held TIMEOUT write ended with ERROR, reads follow it %0d cycles after the pin rose",
                             reads[0].address_cycle - cfg_reset_end);
    end else begin
      if (reads[0].address_cycle != cfg_reset_end + 4) begin
        fail($sformatf("bench: first read's address phase %0d cycles after the pin rose, not in the first clk_cfg cycle served",
                       reads[0].address_cycle - cfg_reset_end));
      end
      first_text = $sformatf("first read %s in the first clk_cfg cycle served", names[setting.first]);
    end

    // The core follows the reset values: a copy that runs six reads ahead is not stalled, and a twin
    // well past the timeout written before the reset still merges.
    drain(3000);
    stall_probe_highs = 0;
    for (int step = 0; step < STALL_PROBE_READS; step++) begin
      transaction t;
      t = make_transaction(STALL_PROBE_PAIR, 0, 2, 0);
      t.not_before[1] = cycle + 60;
      submit(t);
      later.push_back(t);
      stalled.push_back(t);
    end
    late_lag = (setting.timeout + 1) * 64 + TIMEOUT_SWEEP_MARGIN;
    late = make_transaction(TIMEOUT_PROBE_PAIR, 0, 2, late_lag);
    submit(late);
    later.push_back(late);
    stall_probe_on = 1;
    limit = cycle + 600;
    while (cycle < limit && !(stalled[STALL_PROBE_READS - 1].answered[0] && stalled[STALL_PROBE_READS - 1].answered[1])) begin
      tick();
    end
    stall_probe_on = 0;
    drain(late_lag + 800);
    ahb_expect(REG_LOG_COUNT, 32'h0, "after the traffic that followed the cfg reset");
    ahb_expect(REG_FENCE_LO, 32'h0, "after the traffic that followed the cfg reset");
    irq_must_be_low = 0;
    if (open_at_reset == 0) begin
      fail("bench: no request open when the cfg reset started");
    end
    $display("reset_alone cfg case %0d: rst_cfg_n sampled low at clk_cfg edge %0d for %0d clk_cfg cycles with %0d requests open, after CTRL 0, TIMEOUT %0d, PAIR_LIMIT %0d and SLOT_THRESHOLD %0d were written; %s; the reads %s",
             index, cfg_reset_start + 4, (cfg_reset_end - cfg_reset_start) / 4, open_at_reset, setting.timeout,
             WRITTEN_PAIR_LIMIT, WRITTEN_SLOT_THRESHOLD, first_text,
             read_errors == 0 ? "returned reset values" : "did not all return reset values");
    $display("reset_alone cfg case %0d: stall probe stalled in %0d cycles, twin %0d cycles late answered %s; %0d requests across the reset answered; %s",
             index, stall_probe_highs, late_lag, status_name(late.status[0]), earlier.size(),
             check_after(later));
  endtask

  task automatic test_cfg();
    cfg_case_t settings [3];
    settings[0] = '{2, 0, 0, 32'd3};
    settings[1] = '{6, 1, 1, 32'd2};
    settings[2] = '{16, 2, 0, 32'd3};
    for (int index = 0; index < 3; index++) begin
      run_cfg_case(index, settings[index]);
      tick(20);
    end
  endtask

  function automatic void finish_run();
    if (errors == 0) begin
      $display("PASS reset_alone");
    end else begin
      $display("FAIL reset_alone: %0d errors", errors);
    end
    $finish;
  endfunction

  // Main

  initial begin
    int unsigned seed;
    string domains;
    for (int pair = 0; pair < NPAIRS; pair++) begin
      next_id[pair] = 0;
      for (int copy = 0; copy < 2; copy++) begin
        stall_seen[copy][pair] = 0;
        stall_budget[copy][pair] = 0;
      end
    end
    for (int pair = 0; pair < (1 << PAIR_FIELD_W); pair++) begin
      next_line[pair] = 0;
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
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    domains = "root,mem,cfg";
    void'($value$plusargs("domains=%s", domains));

    power_up();
    settle_picks();
    if (domains == "root,mem,cfg" || domains == "root") begin
      test_root();
    end
    if (domains == "root,mem,cfg" || domains == "mem") begin
      test_mem();
    end
    if (domains == "root,mem,cfg" || domains == "cfg") begin
      test_cfg();
    end
`ifndef STARTUP_NETLIST
    $display("reset_alone: %0d checks inside the block", inside_checks);
`endif
    finish_run();
  end

endmodule
