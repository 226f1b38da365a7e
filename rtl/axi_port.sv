// AXI4 manager registers on clk_mem. A request moves from the gearbox's staging registers into
// the channel registers when they are free, a write's AW and W always in the same cycle, and the
// take is reported back for one clk_mem cycle. Every ID has an outstanding bit and a drop mark
// that only the mem reset clears: after a root reset the outstanding IDs are marked, their
// transactions complete on AXI, and their responses are not passed to the root side.
module axi_port
  import adrift_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // staging registers from the gearbox
  input  logic               stage_ar_valid,
  input  logic [5:0]         stage_ar_id,
  input  logic [33:0]        stage_ar_line,
  input  logic [3:0]         stage_ar_cache,
  input  logic [2:0]         stage_ar_prot,
  input  logic [3:0]         stage_ar_qos,
  input  logic               stage_w_valid,
  input  logic [5:0]         stage_aw_id,
  input  logic [33:0]        stage_aw_line,
  input  logic [3:0]         stage_aw_cache,
  input  logic [2:0]         stage_aw_prot,
  input  logic [3:0]         stage_aw_qos,
  input  logic [511:0]       stage_w_data,
  input  logic [63:0]        stage_w_strb,
  input  logic               drop_request,
  output logic               took_ar,
  output logic               took_w,

  // responses to the root side
  output logic [63:0]        read_outstanding,
  output logic [63:0]        write_outstanding,
  output logic               r_event_valid,
  output logic [5:0]         r_event_id,
  output logic               r_event_error,
  output logic [511:0]       r_event_data,
  output logic               b_event_valid,
  output logic [5:0]         b_event_id,
  output logic               b_event_error,

  // write address
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [5:0]         axi_awid,
  output logic [ADDR_W-1:0]  axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic [2:0]         axi_awsize,
  output logic [1:0]         axi_awburst,
  output logic [3:0]         axi_awcache,
  output logic [2:0]         axi_awprot,
  output logic [3:0]         axi_awqos,

  // write data
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [511:0]       axi_wdata,
  output logic [63:0]        axi_wstrb,
  output logic               axi_wlast,

  // write response
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [5:0]         axi_bid,
  input  logic [1:0]         axi_bresp,

  // read address
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [5:0]         axi_arid,
  output logic [ADDR_W-1:0]  axi_araddr,
  output logic [7:0]         axi_arlen,
  output logic [2:0]         axi_arsize,
  output logic [1:0]         axi_arburst,
  output logic [3:0]         axi_arcache,
  output logic [2:0]         axi_arprot,
  output logic [3:0]         axi_arqos,

  // read data
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [5:0]         axi_rid,
  input  logic [511:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast
);

  // one 64-byte beat per access
  logic [33:0] aw_line;
  logic [33:0] ar_line;

  assign axi_awaddr = {aw_line, 6'd0};
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'b110;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;
  assign axi_araddr = {ar_line, 6'd0};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b110;
  assign axi_arburst = 2'b01;

  // takes
  logic take_ar;
  logic take_w;

  assign take_ar = stage_ar_valid && (!axi_arvalid || axi_arready);
  assign take_w = stage_w_valid && (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready);

  // response handshakes
  logic r_done;
  logic b_done;

  assign r_done = axi_rvalid && axi_rready;
  assign b_done = axi_bvalid && axi_bready;

  // channel control
  // In reset a staged request is reported as taken but not issued, so the root side keeps draining its
  // release queue and answers the request with MEMORY_ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      took_ar <= stage_ar_valid;
      took_w <= stage_w_valid;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
      took_ar <= take_ar;
      took_w <= take_w;
      if (take_ar) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (take_w) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (take_w) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  // channel data
  // The AR and AW registers capture the root-side staging and drive the AXI
  // pins, so they keep their enables instead of a clock gate. A gate whose
  // enable comes from clk_root hangs far enough above these registers that
  // it missed either the crossing limit or the port window of sign-off.
  always_ff @(posedge clk) begin
    if (take_ar) begin
      axi_arid <= stage_ar_id;
      ar_line <= stage_ar_line;
      axi_arcache <= stage_ar_cache;
      axi_arprot <= stage_ar_prot;
      axi_arqos <= stage_ar_qos;
    end
  end

  always_ff @(posedge clk) begin
    if (take_w) begin
      axi_awid <= stage_aw_id;
      aw_line <= stage_aw_line;
      axi_awcache <= stage_aw_cache;
      axi_awprot <= stage_aw_prot;
      axi_awqos <= stage_aw_qos;
    end
  end

  // W data and strobes in four gated slices, so that each gate sits close enough to its registers
  // in the tree for the crossing budget of its enable, which the root-side staging launches
  for (genvar slice = 0; slice < 4; slice++) begin : g_w
    logic slice_clk;

    clock_gate u_gate (
      .clk    (clk),
      .en     (take_w),
      .test_en(scan_en),
      .gclk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      axi_wdata[slice*128 +: 128] <= stage_w_data[slice*128 +: 128];
      axi_wstrb[slice*16 +: 16] <= stage_w_strb[slice*16 +: 16];
    end
  end

  // outstanding IDs and drop marks
  logic [63:0] read_drop;
  logic [63:0] write_drop;
  logic [63:0] read_set;
  logic [63:0] read_clear;
  logic [63:0] write_set;
  logic [63:0] write_clear;

  always_comb begin
    read_set = '0;
    read_clear = '0;
    write_set = '0;
    write_clear = '0;
    read_set[stage_ar_id] = take_ar;
    read_clear[axi_rid] = r_done;
    write_set[stage_aw_id] = take_w;
    write_clear[axi_bid] = b_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= '0;
      write_outstanding <= '0;
      read_drop <= '0;
      write_drop <= '0;
    end else begin
      read_outstanding <= (read_outstanding & ~read_clear) | read_set;
      write_outstanding <= (write_outstanding & ~write_clear) | write_set;
      read_drop <= (read_drop | (read_outstanding & {64{drop_request}})) & ~read_clear;
      write_drop <= (write_drop | (write_outstanding & {64{drop_request}})) & ~write_clear;
    end
  end

  // response events
  // A response on a marked ID, or one that arrives while the drop request is up, is dropped here.
  logic r_pass;
  logic b_pass;

  assign r_pass = r_done && read_outstanding[axi_rid] && !read_drop[axi_rid] && !drop_request;
  assign b_pass = b_done && write_outstanding[axi_bid] && !write_drop[axi_bid] && !drop_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_event_valid <= 1'b0;
      b_event_valid <= 1'b0;
    end else begin
      r_event_valid <= r_pass;
      b_event_valid <= b_pass;
    end
  end

  logic r_event_clk;

  clock_gate u_r_event_gate (
    .clk    (clk),
    .en     (r_done),
    .test_en(scan_en),
    .gclk   (r_event_clk)
  );

  always_ff @(posedge r_event_clk) begin
    r_event_id <= axi_rid;
    r_event_error <= axi_rresp != 2'b00 || !axi_rlast;
    r_event_data <= axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (b_done) begin
      b_event_id <= axi_bid;
      b_event_error <= axi_bresp != 2'b00;
    end
  end

endmodule
