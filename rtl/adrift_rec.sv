// ADRIFT-REC: redundant-execution checker at one LPDDR5X memory port.
// Two copies of every tile pair's requests arrive on the west links; one checked access leaves on AXI4 to the east.
module adrift_rec
  import adrift_pkg::*;
#(
  parameter int NPAIRS = 16
) (
  // clocks and resets
  input  logic                   clk_root,
  input  logic                   div_sync,
  input  logic                   rst_root_n,
  input  logic                   rst_mem_n,
  input  logic                   rst_cfg_n,

  // request link, copy 0
  input  logic                   mesh_req0_valid,
  input  logic                   mesh_req0_head,
  input  logic                   mesh_req0_tail,
  input  logic [FLIT_W-1:0]      mesh_req0_flit,
  output logic                   mesh_req0_credit,

  // request link, copy 1
  input  logic                   mesh_req1_valid,
  input  logic                   mesh_req1_head,
  input  logic                   mesh_req1_tail,
  input  logic [FLIT_W-1:0]      mesh_req1_flit,
  output logic                   mesh_req1_credit,

  // response link, copy 0
  output logic                   mesh_rsp0_valid,
  output logic                   mesh_rsp0_head,
  output logic                   mesh_rsp0_tail,
  output logic [FLIT_W-1:0]      mesh_rsp0_flit,
  input  logic                   mesh_rsp0_credit,

  // response link, copy 1
  output logic                   mesh_rsp1_valid,
  output logic                   mesh_rsp1_head,
  output logic                   mesh_rsp1_tail,
  output logic [FLIT_W-1:0]      mesh_rsp1_flit,
  input  logic                   mesh_rsp1_credit,

  // pacing
  output logic [NPAIRS-1:0]      mesh_stall0,
  output logic [NPAIRS-1:0]      mesh_stall1,

  // AXI4 write address
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [5:0]             axi_awid,
  output logic [ADDR_W-1:0]      axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic [3:0]             axi_awcache,
  output logic [2:0]             axi_awprot,
  output logic [3:0]             axi_awqos,

  // AXI4 write data
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [511:0]           axi_wdata,
  output logic [63:0]            axi_wstrb,
  output logic                   axi_wlast,

  // AXI4 write response
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [5:0]             axi_bid,
  input  logic [1:0]             axi_bresp,

  // AXI4 read address
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [5:0]             axi_arid,
  output logic [ADDR_W-1:0]      axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  output logic [3:0]             axi_arqos,

  // AXI4 read data
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [5:0]             axi_rid,
  input  logic [511:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // AHB-Lite configuration port
  input  logic                   cfg_hsel,
  input  logic [11:0]            cfg_haddr,
  input  logic [1:0]             cfg_htrans,
  input  logic                   cfg_hwrite,
  input  logic [2:0]             cfg_hsize,
  input  logic [31:0]            cfg_hwdata,
  input  logic                   cfg_hready,
  output logic                   cfg_hreadyout,
  output logic [31:0]            cfg_hrdata,
  output logic                   cfg_hresp,
  output logic                   cfg_irq,

  // test
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // free-slot threshold after reset
  localparam logic [9:0] SLOT_THRESHOLD_RESET = 10'(30 + 6 * NPAIRS);

  // clocks, resets and phase
  logic                    clk_root_g;
  logic                    clk_mem_g;
  logic                    clk_cfg_g;
  logic                    rst_root_n_q;
  logic                    rst_mem_n_q;
  logic                    rst_cfg_n_q;
  logic [1:0]              phase;
  logic                    div_sync_error;

  // release stream and check errors
  logic                    rel_valid;
  logic                    rel_head;
  logic                    rel_tail;
  logic [FLIT_W-1:0]       rel_flit;
  logic                    rel_credit;
  logic [1:0]              err_valid;
  logic [1:0]              err_write;
  logic [1:0][5:0]         err_pair;
  logic [1:0][5:0]         err_id;
  logic [1:0]              err_ready;

  // configuration, fences and divergence records
  logic [15:0]             cfg_timeout;
  logic [5:0]              cfg_pair_limit;
  logic [9:0]              cfg_slot_threshold;
  logic [NPAIRS-1:0]       fence_clear;
  logic [NPAIRS-1:0]       fence_force;
  logic [NPAIRS-1:0]       fence_state;
  logic [9:0]              free_slots;
  logic                    div_valid;
  logic [5:0]              div_pair;
  logic [5:0]              div_id;
  logic                    div_copy;
  logic [2:0]              div_kind;
  logic [ADDR_W-1:0]       div_addr;
  logic [4:0]              div_word;
  logic [31:0]             div_value0;
  logic [31:0]             div_value1;

  // configuration registers to the bridge
  logic [15:0]             reg_timeout;
  logic [5:0]              reg_pair_limit;
  logic [9:0]              reg_slot_threshold;
  logic [NPAIRS-1:0]       reg_fence_clear;
  logic [NPAIRS-1:0]       reg_fence_force;

  // bridge to the registers and the log
  logic [NPAIRS-1:0]       status_fence_state;
  logic [9:0]              status_free_slots;
  logic                    status_div_sync_error;
  logic                    record_valid;
  div_record_t             record;
  logic                    record_dropped;

  // log and registers
  logic                    log_pop;
  logic                    log_clear;
  logic [3:0]              log_count;
  logic                    log_head_valid;
  div_record_t             log_head;
  logic                    log_overflow;
  logic                    log_push_event;
  logic                    log_overflow_event;

  clock_reset u_clock_reset (
    .clk_root(clk_root),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .div_sync(div_sync),
    .rst_root_n(rst_root_n),
    .rst_mem_n(rst_mem_n),
    .rst_cfg_n(rst_cfg_n),
    .clk_root_g(clk_root_g),
    .clk_mem_g(clk_mem_g),
    .clk_cfg_g(clk_cfg_g),
    .rst_root_n_q(rst_root_n_q),
    .rst_mem_n_q(rst_mem_n_q),
    .rst_cfg_n_q(rst_cfg_n_q),
    .phase(phase),
    .div_sync_error(div_sync_error)
  );

  cfg_bridge #(
    .NPAIRS(NPAIRS)
  ) u_cfg_bridge (
    .clk(clk_root_g),
    .rst_n(rst_root_n_q),
    .scan_en(scan_en),
    .cfg_rst_n(rst_cfg_n_q),
    .phase(phase),
    .reg_timeout(reg_timeout),
    .reg_pair_limit(reg_pair_limit),
    .reg_slot_threshold(reg_slot_threshold),
    .reg_fence_clear(reg_fence_clear),
    .reg_fence_force(reg_fence_force),
    .cfg_timeout(cfg_timeout),
    .cfg_pair_limit(cfg_pair_limit),
    .cfg_slot_threshold(cfg_slot_threshold),
    .fence_clear(fence_clear),
    .fence_force(fence_force),
    .fence_state(fence_state),
    .free_slots(free_slots),
    .div_sync_error(div_sync_error),
    .status_fence_state(status_fence_state),
    .status_free_slots(status_free_slots),
    .status_div_sync_error(status_div_sync_error),
    .div_valid(div_valid),
    .div_pair(div_pair),
    .div_id(div_id),
    .div_copy(div_copy),
    .div_kind(div_kind),
    .div_addr(div_addr),
    .div_word(div_word),
    .div_value0(div_value0),
    .div_value1(div_value1),
    .record_valid(record_valid),
    .record(record),
    .record_dropped(record_dropped)
  );

  divergence_log u_divergence_log (
    .clk(clk_cfg_g),
    .rst_n(rst_cfg_n_q),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .record_dropped(record_dropped),
    .pop(log_pop),
    .clear(log_clear),
    .count(log_count),
    .head_valid(log_head_valid),
    .head(log_head),
    .overflow(log_overflow),
    .push_event(log_push_event),
    .overflow_event(log_overflow_event)
  );

  cfg_regs #(
    .NPAIRS(NPAIRS),
    .SLOT_THRESHOLD_RESET(SLOT_THRESHOLD_RESET)
  ) u_cfg_regs (
    .clk(clk_cfg_g),
    .rst_n(rst_cfg_n_q),
    .rst_pin_n(rst_cfg_n),
    .scan_en(scan_en),
    .cfg_hsel(cfg_hsel),
    .cfg_haddr(cfg_haddr),
    .cfg_htrans(cfg_htrans),
    .cfg_hwrite(cfg_hwrite),
    .cfg_hsize(cfg_hsize),
    .cfg_hwdata(cfg_hwdata),
    .cfg_hready(cfg_hready),
    .cfg_hreadyout(cfg_hreadyout),
    .cfg_hrdata(cfg_hrdata),
    .cfg_hresp(cfg_hresp),
    .cfg_irq(cfg_irq),
    .reg_timeout(reg_timeout),
    .reg_pair_limit(reg_pair_limit),
    .reg_slot_threshold(reg_slot_threshold),
    .reg_fence_clear(reg_fence_clear),
    .reg_fence_force(reg_fence_force),
    .status_fence_state(status_fence_state),
    .status_free_slots(status_free_slots),
    .status_div_sync_error(status_div_sync_error),
    .log_pop(log_pop),
    .log_clear(log_clear),
    .log_count(log_count),
    .log_head_valid(log_head_valid),
    .log_head(log_head),
    .log_overflow(log_overflow),
    .log_push_event(log_push_event),
    .log_overflow_event(log_overflow_event)
  );

  // core wires
  logic [1:0]             core_pop;
  logic [1:0]             head_valid;
  logic [1:0]             head_first;
  logic [1:0]             head_tail;
  logic [1:0][1:0]        head_index;
  logic [1:0]             head_malformed;
  logic [1:0]             head_excess;
  logic [1:0]             head_hdr_bad;
  logic [1:0]             head_write;
  logic [1:0][5:0]        head_pair;
  logic [1:0][5:0]        head_id;
  logic [1:0][1:0]        head_len;
  logic [1:0]             head_key_ok;
  logic [1:0][8:0]        head_loc;
  logic [1:0][4:0]        head_tag;
  logic [1:0][FLIT_W-1:0] head_flit;
  logic [1:0][ADDR_W-1:0] head_addr;
  logic [1:0]             fill_valid;
  logic [1:0]             fill_buffer;
  logic [1:0][8:0]        fill_location;
  logic [1:0]             head_buffer;
  logic [1:0][1:0][8:0]   buffer_location;

  logic [1:0]             p2_write;
  logic [1:0]             p2_read;
  logic [1:0]             p2_read_hdr;
  logic [1:0]             p2_bank;
  logic [1:0]             p2_write_bank;
  logic                   write_level;
  logic [1:0][7:0]        p2_addr;
  logic [1:0][7:0]        p2_hdr_addr;
  logic [1:0][FLIT_W-1:0] d2_flit;
  logic [1:0][FLIT_W-1:0] bank_rdata;
  logic [1:0]             alloc_ok;
  logic [1:0]             alloc_fail;
  logic [1:0][SLOT_W-1:0] alloc_slot;
  logic [1:0]             write_avail;
  logic                   slots_gone;
  logic [2:0]             free_push;
  logic                   sweep_read;
  logic [SLOT_W-1:0]      sweep_read_slot;
  logic                   sweep_read_go;
  logic [1:0][ADDR_W-1:0] bank_header_addr;
  logic [2:0][29:0]       free_data;
  logic                   free_room;

  logic [1:0]             p3_valid;
  logic [1:0][1:0]        p3_kind;
  logic [1:0]             p3_first;
  logic [1:0]             p3_tail;
  logic [1:0][1:0]        p3_index;
  logic [1:0][1:0]        p3_twin;
  logic [1:0][2:0]        p3_fail_kind;
  logic [1:0][2:0]        p3_err_kind;
  logic [1:0][5:0]        p3_pair;
  logic [1:0][5:0]        p3_id;
  logic [1:0]             p3_write;
  logic [1:0]             p3_owner_write;
  logic [1:0]             p3_pair_ok;
  logic [1:0]             lane_close;
  logic [1:0]             lane_diverged;
  logic [1:0]             lane_room;
  logic                   event_room;

  logic                   mt_valid;
  logic                   mt_copy;
  logic                   mt_write;
  logic [5:0]             mt_pair;
  logic [5:0]             mt_id;
  logic [2:0]             mt_kind;
  logic [ADDR_W-1:0]      mt_addr;

  logic [1:0]             open_valid;
  logic [1:0][5:0]        open_pair;
  logic [1:0]             match_valid;
  logic [1:0][5:0]        match_pair;
  logic [2:0]             raise_valid;
  logic [2:0][5:0]        raise_pair;
  logic                   table_busy;
  logic                   merge_busy;

  // core units
  mesh_ingress #(
    .NPAIRS (NPAIRS)
  ) u_ingress0 (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n_q),
    .scan_en        (scan_en),
    .req_valid      (mesh_req0_valid),
    .req_head       (mesh_req0_head),
    .req_tail       (mesh_req0_tail),
    .req_flit       (mesh_req0_flit),
    .req_credit     (mesh_req0_credit),
    .pop            (core_pop[0]),
    .head_valid     (head_valid[0]),
    .head_first     (head_first[0]),
    .head_tail      (head_tail[0]),
    .head_index     (head_index[0]),
    .head_malformed (head_malformed[0]),
    .head_excess    (head_excess[0]),
    .head_hdr_bad   (head_hdr_bad[0]),
    .head_write     (head_write[0]),
    .head_pair      (head_pair[0]),
    .head_id        (head_id[0]),
    .head_len       (head_len[0]),
    .head_key_ok    (head_key_ok[0]),
    .head_loc       (head_loc[0]),
    .head_tag       (head_tag[0]),
    .head_flit      (head_flit[0]),
    .fill_valid      (fill_valid[0]),
    .fill_buffer     (fill_buffer[0]),
    .fill_location   (fill_location[0]),
    .head_buffer     (head_buffer[0]),
    .buffer_location (buffer_location[0])
  );

  mesh_ingress #(
    .NPAIRS (NPAIRS)
  ) u_ingress1 (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n_q),
    .scan_en        (scan_en),
    .req_valid      (mesh_req1_valid),
    .req_head       (mesh_req1_head),
    .req_tail       (mesh_req1_tail),
    .req_flit       (mesh_req1_flit),
    .req_credit     (mesh_req1_credit),
    .pop            (core_pop[1]),
    .head_valid     (head_valid[1]),
    .head_first     (head_first[1]),
    .head_tail      (head_tail[1]),
    .head_index     (head_index[1]),
    .head_malformed (head_malformed[1]),
    .head_excess    (head_excess[1]),
    .head_hdr_bad   (head_hdr_bad[1]),
    .head_write     (head_write[1]),
    .head_pair      (head_pair[1]),
    .head_id        (head_id[1]),
    .head_len       (head_len[1]),
    .head_key_ok    (head_key_ok[1]),
    .head_loc       (head_loc[1]),
    .head_tag       (head_tag[1]),
    .head_flit      (head_flit[1]),
    .fill_valid      (fill_valid[1]),
    .fill_buffer     (fill_buffer[1]),
    .fill_location   (fill_location[1]),
    .head_buffer     (head_buffer[1]),
    .buffer_location (buffer_location[1])
  );

  assign head_addr[0] = head_flit[0][ADDR_LSB +: ADDR_W];
  assign head_addr[1] = head_flit[1][ADDR_LSB +: ADDR_W];

  match_table #(
    .NPAIRS (NPAIRS)
  ) u_match_table (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n_q),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_tail      (head_tail),
    .head_index     (head_index),
    .head_malformed (head_malformed),
    .head_excess    (head_excess),
    .head_hdr_bad   (head_hdr_bad),
    .head_write     (head_write),
    .head_pair      (head_pair),
    .head_id        (head_id),
    .head_len       (head_len),
    .head_key_ok    (head_key_ok),
    .head_loc       (head_loc),
    .head_tag       (head_tag),
    .head_addr      (head_addr),
    .fill_valid      (fill_valid),
    .fill_buffer     (fill_buffer),
    .fill_location   (fill_location),
    .head_buffer     (head_buffer),
    .buffer_location (buffer_location),
    .pop            (core_pop),
    .cfg_timeout    (cfg_timeout),
    .fence_state    (fence_state),
    .write_avail    (write_avail),
    .write_level    (write_level),
    .slots_gone     (slots_gone),
    .alloc_ok       (alloc_ok),
    .alloc_fail     (alloc_fail),
    .alloc_slot     (alloc_slot),
    .free_room      (free_room),
    .p2_write       (p2_write),
    .p2_read        (p2_read),
    .p2_read_hdr    (p2_read_hdr),
    .p2_bank        (p2_bank),
    .p2_write_bank  (p2_write_bank),
    .p2_addr        (p2_addr),
    .p2_hdr_addr    (p2_hdr_addr),
    .sweep_read       (sweep_read),
    .sweep_read_slot  (sweep_read_slot),
    .sweep_read_go    (sweep_read_go),
    .bank_header_addr (bank_header_addr),
    .free_push      (free_push),
    .free_data      (free_data),
    .p3_valid       (p3_valid),
    .p3_kind        (p3_kind),
    .p3_first       (p3_first),
    .p3_tail        (p3_tail),
    .p3_index       (p3_index),
    .p3_twin        (p3_twin),
    .p3_fail_kind   (p3_fail_kind),
    .p3_err_kind    (p3_err_kind),
    .p3_pair        (p3_pair),
    .p3_id          (p3_id),
    .p3_write       (p3_write),
    .p3_owner_write (p3_owner_write),
    .p3_pair_ok     (p3_pair_ok),
    .lane_close     (lane_close),
    .lane_diverged  (lane_diverged),
    .lane_room      (lane_room),
    .event_room     (event_room),
    .mt_valid       (mt_valid),
    .mt_copy        (mt_copy),
    .mt_write       (mt_write),
    .mt_pair        (mt_pair),
    .mt_id          (mt_id),
    .mt_kind        (mt_kind),
    .mt_addr        (mt_addr),
    .open_valid     (open_valid),
    .open_pair      (open_pair),
    .match_valid    (match_valid),
    .match_pair     (match_pair),
    .raise_valid    (raise_valid[2]),
    .raise_pair     (raise_pair[2]),
    .answer_busy    (table_busy)
  );

  payload_buffer u_payload_buffer (
    .clk         (clk_root_g),
    .rst_n       (rst_root_n_q),
    .scan_en     (scan_en),
    .head_flit   (head_flit),
    .d2_flit     (d2_flit),
    .p2_write    (p2_write),
    .p2_read     (p2_read),
    .p2_read_hdr (p2_read_hdr),
    .p2_bank     (p2_bank),
    .p2_write_bank (p2_write_bank),
    .p2_addr     (p2_addr),
    .p2_hdr_addr (p2_hdr_addr),
    .alloc_ok    (alloc_ok),
    .alloc_fail  (alloc_fail),
    .alloc_slot  (alloc_slot),
    .bank_rdata  (bank_rdata),
    .write_avail (write_avail),
    .write_level (write_level),
    .slots_gone  (slots_gone),
    .sweep_read       (sweep_read),
    .sweep_read_slot  (sweep_read_slot),
    .sweep_read_go    (sweep_read_go),
    .bank_header_addr (bank_header_addr),
    .free_push   (free_push),
    .free_data   (free_data),
    .free_room   (free_room),
    .free_total  (free_slots)
  );

  compare_merge u_compare_merge (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n_q),
    .scan_en        (scan_en),
    .d2_flit        (d2_flit),
    .bank_rdata     (bank_rdata),
    .p3_valid       (p3_valid),
    .p3_kind        (p3_kind),
    .p3_first       (p3_first),
    .p3_tail        (p3_tail),
    .p3_index       (p3_index),
    .p3_twin        (p3_twin),
    .p3_fail_kind   (p3_fail_kind),
    .p3_err_kind    (p3_err_kind),
    .p3_pair        (p3_pair),
    .p3_id          (p3_id),
    .p3_write       (p3_write),
    .p3_owner_write (p3_owner_write),
    .p3_pair_ok     (p3_pair_ok),
    .lane_close     (lane_close),
    .lane_diverged  (lane_diverged),
    .lane_room      (lane_room),
    .event_room     (event_room),
    .mt_valid       (mt_valid),
    .mt_copy        (mt_copy),
    .mt_write       (mt_write),
    .mt_pair        (mt_pair),
    .mt_id          (mt_id),
    .mt_kind        (mt_kind),
    .mt_addr        (mt_addr),
    .rel_valid      (rel_valid),
    .rel_head       (rel_head),
    .rel_tail       (rel_tail),
    .rel_flit       (rel_flit),
    .rel_credit     (rel_credit),
    .err_valid      (err_valid),
    .err_write      (err_write),
    .err_pair       (err_pair),
    .err_id         (err_id),
    .err_ready      (err_ready),
    .div_valid      (div_valid),
    .div_pair       (div_pair),
    .div_id         (div_id),
    .div_copy       (div_copy),
    .div_kind       (div_kind),
    .div_addr       (div_addr),
    .div_word       (div_word),
    .div_value0     (div_value0),
    .div_value1     (div_value1),
    .raise_valid    (raise_valid[1:0]),
    .raise_pair     (raise_pair[1:0]),
    .answer_busy    (merge_busy)
  );

  pacing #(
    .NPAIRS (NPAIRS)
  ) u_pacing (
    .clk                (clk_root_g),
    .rst_n              (rst_root_n_q),
    .open_valid         (open_valid),
    .open_pair          (open_pair),
    .match_valid        (match_valid),
    .match_pair         (match_pair),
    .close_valid        (mt_valid),
    .close_copy         (mt_copy),
    .close_pair         (mt_pair),
    .raise_valid        (raise_valid),
    .raise_pair         (raise_pair),
    .err_valid          (err_valid),
    .err_ready          (err_ready),
    .err_pair           (err_pair),
    .err_id             (err_id),
    .answer_busy        (table_busy || merge_busy),
    .fence_clear        (fence_clear),
    .fence_force        (fence_force),
    .cfg_pair_limit     (cfg_pair_limit),
    .cfg_slot_threshold (cfg_slot_threshold),
    .free_total         (free_slots),
    .mesh_stall0        (mesh_stall0),
    .mesh_stall1        (mesh_stall1),
    .fence_state        (fence_state)
  );

  // gearbox to the response buffer
  logic                    read_slot_ok;
  logic [5:0]              read_slot;
  logic                    read_alloc;
  logic [5:0]              read_alloc_pair;
  logic [5:0]              read_alloc_id;
  logic [1:0]              read_alloc_len;
  logic                    read_alloc_half;
  logic                    read_alloc_error;
  logic                    write_entry_ok;
  logic [5:0]              write_entry;
  logic                    write_alloc;
  logic [5:0]              write_alloc_pair;
  logic [5:0]              write_alloc_id;
  logic                    write_alloc_error;
  logic                    read_staged;
  logic                    write_staged;

  // gearbox to the AXI port
  logic                    stage_ar_valid;
  logic [5:0]              stage_ar_id;
  logic [33:0]             stage_ar_line;
  logic [3:0]              stage_ar_cache;
  logic [2:0]              stage_ar_prot;
  logic [3:0]              stage_ar_qos;
  logic                    stage_w_valid;
  logic [5:0]              stage_aw_id;
  logic [33:0]             stage_aw_line;
  logic [3:0]              stage_aw_cache;
  logic [2:0]              stage_aw_prot;
  logic [3:0]              stage_aw_qos;
  logic [511:0]            stage_w_data;
  logic [63:0]             stage_w_strb;
  logic                    drop_request;

  // AXI port to the gearbox and the response buffer
  logic                    took_ar;
  logic                    took_w;
  logic [63:0]             read_outstanding;
  logic [63:0]             write_outstanding;
  logic                    r_event_valid;
  logic [5:0]              r_event_id;
  logic                    r_event_error;
  logic [511:0]            r_event_data;
  logic                    b_event_valid;
  logic [5:0]              b_event_id;
  logic                    b_event_error;

  // response buffer to the links
  logic [1:0]              rsp_credit;
  logic [1:0]              rsp_send_valid;
  logic [1:0]              rsp_send_head;
  logic [1:0]              rsp_send_tail;
  logic [1:0][FLIT_W-1:0]  rsp_send_flit;

  // east units
  gearbox u_gearbox (
    .clk             (clk_root_g),
    .rst_n           (rst_root_n_q),
    .mem_rst_n       (rst_mem_n_q),
    .scan_en         (scan_en),
    .phase_odd       (phase[0]),
    .rel_valid       (rel_valid),
    .rel_head        (rel_head),
    .rel_tail        (rel_tail),
    .rel_flit        (rel_flit),
    .rel_credit      (rel_credit),
    .read_slot_ok    (read_slot_ok),
    .read_slot       (read_slot),
    .read_alloc      (read_alloc),
    .read_alloc_pair (read_alloc_pair),
    .read_alloc_id   (read_alloc_id),
    .read_alloc_len  (read_alloc_len),
    .read_alloc_half (read_alloc_half),
    .write_entry_ok  (write_entry_ok),
    .write_entry     (write_entry),
    .write_alloc     (write_alloc),
    .write_alloc_pair(write_alloc_pair),
    .write_alloc_id  (write_alloc_id),
    .read_alloc_error (read_alloc_error),
    .write_alloc_error(write_alloc_error),
    .read_staged     (read_staged),
    .write_staged    (write_staged),
    .stage_ar_valid  (stage_ar_valid),
    .stage_ar_id     (stage_ar_id),
    .stage_ar_line   (stage_ar_line),
    .stage_ar_cache  (stage_ar_cache),
    .stage_ar_prot   (stage_ar_prot),
    .stage_ar_qos    (stage_ar_qos),
    .stage_w_valid   (stage_w_valid),
    .stage_aw_id     (stage_aw_id),
    .stage_aw_line   (stage_aw_line),
    .stage_aw_cache  (stage_aw_cache),
    .stage_aw_prot   (stage_aw_prot),
    .stage_aw_qos    (stage_aw_qos),
    .stage_w_data    (stage_w_data),
    .stage_w_strb    (stage_w_strb),
    .drop_request    (drop_request),
    .took_ar         (took_ar),
    .took_w          (took_w)
  );

  axi_port u_axi_port (
    .clk              (clk_mem_g),
    .rst_n            (rst_mem_n_q),
    .scan_en          (scan_en),
    .stage_ar_valid   (stage_ar_valid),
    .stage_ar_id      (stage_ar_id),
    .stage_ar_line    (stage_ar_line),
    .stage_ar_cache   (stage_ar_cache),
    .stage_ar_prot    (stage_ar_prot),
    .stage_ar_qos     (stage_ar_qos),
    .stage_w_valid    (stage_w_valid),
    .stage_aw_id      (stage_aw_id),
    .stage_aw_line    (stage_aw_line),
    .stage_aw_cache   (stage_aw_cache),
    .stage_aw_prot    (stage_aw_prot),
    .stage_aw_qos     (stage_aw_qos),
    .stage_w_data     (stage_w_data),
    .stage_w_strb     (stage_w_strb),
    .drop_request     (drop_request),
    .took_ar          (took_ar),
    .took_w           (took_w),
    .read_outstanding (read_outstanding),
    .write_outstanding(write_outstanding),
    .r_event_valid    (r_event_valid),
    .r_event_id       (r_event_id),
    .r_event_error    (r_event_error),
    .r_event_data     (r_event_data),
    .b_event_valid    (b_event_valid),
    .b_event_id       (b_event_id),
    .b_event_error    (b_event_error),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_awqos        (axi_awqos),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arqos        (axi_arqos),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  response_buffer u_response_buffer (
    .clk               (clk_root_g),
    .rst_n             (rst_root_n_q),
    .scan_en           (scan_en),
    .phase_odd         (phase[0]),
    .mem_rst_n         (rst_mem_n_q),
    .read_slot_ok      (read_slot_ok),
    .read_slot         (read_slot),
    .read_alloc        (read_alloc),
    .read_alloc_pair   (read_alloc_pair),
    .read_alloc_id     (read_alloc_id),
    .read_alloc_len    (read_alloc_len),
    .read_alloc_half   (read_alloc_half),
    .read_alloc_error  (read_alloc_error),
    .read_staged       (read_staged),
    .read_staged_slot  (stage_ar_id),
    .write_entry_ok    (write_entry_ok),
    .write_entry       (write_entry),
    .write_alloc       (write_alloc),
    .write_alloc_pair  (write_alloc_pair),
    .write_alloc_id    (write_alloc_id),
    .write_alloc_error (write_alloc_error),
    .write_staged      (write_staged),
    .write_staged_entry(stage_aw_id),
    .read_outstanding  (read_outstanding),
    .write_outstanding (write_outstanding),
    .r_event_valid     (r_event_valid),
    .r_event_id        (r_event_id),
    .r_event_error     (r_event_error),
    .r_event_data      (r_event_data),
    .b_event_valid     (b_event_valid),
    .b_event_id        (b_event_id),
    .b_event_error     (b_event_error),
    .err_valid         (err_valid),
    .err_write         (err_write),
    .err_pair          (err_pair),
    .err_id            (err_id),
    .err_ready         (err_ready),
    .link_credit       (rsp_credit),
    .link_valid        (rsp_send_valid),
    .link_head         (rsp_send_head),
    .link_tail         (rsp_send_tail),
    .link_flit         (rsp_send_flit)
  );

  response_link u_response_link0 (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n_q),
    .send_valid     (rsp_send_valid[0]),
    .send_head      (rsp_send_head[0]),
    .send_tail      (rsp_send_tail[0]),
    .send_flit      (rsp_send_flit[0]),
    .credit         (rsp_credit[0]),
    .mesh_rsp_valid (mesh_rsp0_valid),
    .mesh_rsp_head  (mesh_rsp0_head),
    .mesh_rsp_tail  (mesh_rsp0_tail),
    .mesh_rsp_flit  (mesh_rsp0_flit),
    .mesh_rsp_credit(mesh_rsp0_credit)
  );

  response_link u_response_link1 (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n_q),
    .send_valid     (rsp_send_valid[1]),
    .send_head      (rsp_send_head[1]),
    .send_tail      (rsp_send_tail[1]),
    .send_flit      (rsp_send_flit[1]),
    .credit         (rsp_credit[1]),
    .mesh_rsp_valid (mesh_rsp1_valid),
    .mesh_rsp_head  (mesh_rsp1_head),
    .mesh_rsp_tail  (mesh_rsp1_tail),
    .mesh_rsp_flit  (mesh_rsp1_flit),
    .mesh_rsp_credit(mesh_rsp1_credit)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
