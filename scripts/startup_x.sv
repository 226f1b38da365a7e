`timescale 1ns/1ps

// Four-state start-up run: no control output may be unknown once the resets are released
module startup_x_tb;

  import adrift_pkg::*;

  parameter int NPAIRS = 16;
  parameter int RESET_CYCLES = 32;
  parameter int CHECK_CYCLES = 64;

  localparam real HALF_PERIOD = 0.469;

  // div_sync is driven high after edges 3, 7, 11 and so on, so it is sampled at
  // edges 4, 8, 12. Those edges are clk_cfg edges and every even edge is a
  // clk_mem edge.
  localparam int SYNC_RESIDUE = 3;

  logic clk_root = 1'b0;
  logic div_sync = 1'b0;
  logic rst_root_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic mesh_req0_credit;
  logic mesh_req1_credit;
  logic mesh_rsp0_valid;
  logic mesh_rsp0_head;
  logic mesh_rsp0_tail;
  logic [FLIT_W-1:0] mesh_rsp0_flit;
  logic mesh_rsp1_valid;
  logic mesh_rsp1_head;
  logic mesh_rsp1_tail;
  logic [FLIT_W-1:0] mesh_rsp1_flit;
  logic [NPAIRS-1:0] mesh_stall0;
  logic [NPAIRS-1:0] mesh_stall1;

  logic axi_awvalid;
  logic [5:0] axi_awid;
  logic [ADDR_W-1:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [3:0] axi_awqos;
  logic axi_wvalid;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic axi_arvalid;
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

  // design with idle inputs
  // The links and the AXI port stay idle, the AHB-Lite bus is idle with
  // HREADY high, and both test inputs are low as in functional mode.
  // A netlist has its pair count built in, so it takes no parameter.
`ifdef STARTUP_NETLIST
  adrift_rec dut (
`else
  adrift_rec #(
    .NPAIRS(NPAIRS)
  ) dut (
`endif
    .clk_root(clk_root),
    .div_sync(div_sync),
    .rst_root_n(rst_root_n),
    .rst_mem_n(rst_mem_n),
    .rst_cfg_n(rst_cfg_n),
    .mesh_req0_valid(1'b0),
    .mesh_req0_head(1'b0),
    .mesh_req0_tail(1'b0),
    .mesh_req0_flit('0),
    .mesh_req0_credit(mesh_req0_credit),
    .mesh_req1_valid(1'b0),
    .mesh_req1_head(1'b0),
    .mesh_req1_tail(1'b0),
    .mesh_req1_flit('0),
    .mesh_req1_credit(mesh_req1_credit),
    .mesh_rsp0_valid(mesh_rsp0_valid),
    .mesh_rsp0_head(mesh_rsp0_head),
    .mesh_rsp0_tail(mesh_rsp0_tail),
    .mesh_rsp0_flit(mesh_rsp0_flit),
    .mesh_rsp0_credit(1'b0),
    .mesh_rsp1_valid(mesh_rsp1_valid),
    .mesh_rsp1_head(mesh_rsp1_head),
    .mesh_rsp1_tail(mesh_rsp1_tail),
    .mesh_rsp1_flit(mesh_rsp1_flit),
    .mesh_rsp1_credit(1'b0),
    .mesh_stall0(mesh_stall0),
    .mesh_stall1(mesh_stall1),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bid('0),
    .axi_bresp('0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid('0),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .cfg_hsel(1'b0),
    .cfg_haddr('0),
    .cfg_htrans(2'b00),
    .cfg_hwrite(1'b0),
    .cfg_hsize(3'd2),
    .cfg_hwdata('0),
    .cfg_hready(1'b1),
    .cfg_hreadyout(cfg_hreadyout),
    .cfg_hrdata(cfg_hrdata),
    .cfg_hresp(cfg_hresp),
    .cfg_irq(cfg_irq),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // root clock
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk_root = !clk_root;
    end
  end

  // control outputs
  function automatic logic [2*NPAIRS+15:0] control_outputs();
    return {
      mesh_req0_credit, mesh_req1_credit,
      mesh_rsp0_valid, mesh_rsp0_head, mesh_rsp0_tail,
      mesh_rsp1_valid, mesh_rsp1_head, mesh_rsp1_tail,
      mesh_stall0, mesh_stall1,
      axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready,
      cfg_hreadyout, cfg_hresp, cfg_irq
    };
  endfunction

  int errors = 0;

  task automatic report_unknown(int edge_number);
    string names [$];
    if ($isunknown({mesh_req0_credit, mesh_req1_credit})) names.push_back("mesh_req*_credit");
    if ($isunknown({mesh_rsp0_valid, mesh_rsp0_head, mesh_rsp0_tail})) names.push_back("mesh_rsp0_valid/head/tail");
    if ($isunknown({mesh_rsp1_valid, mesh_rsp1_head, mesh_rsp1_tail})) names.push_back("mesh_rsp1_valid/head/tail");
    if ($isunknown(mesh_stall0)) names.push_back("mesh_stall0");
    if ($isunknown(mesh_stall1)) names.push_back("mesh_stall1");
    if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid})) names.push_back("axi_*valid");
    if ($isunknown({axi_bready, axi_rready})) names.push_back("axi_*ready");
    if ($isunknown(cfg_hreadyout)) names.push_back("cfg_hreadyout");
    if ($isunknown(cfg_hresp)) names.push_back("cfg_hresp");
    if ($isunknown(cfg_irq)) names.push_back("cfg_irq");
    errors++;
    if (errors <= 10) begin
      $error("edge %0d: unknown control outputs: %p", edge_number, names);
    end
  endtask

  // A payload may be unknown only while its valid is low.
  task automatic check_payloads(int edge_number);
    if (mesh_rsp0_valid === 1'b1 && $isunknown(mesh_rsp0_flit)) begin
      errors++;
      $error("edge %0d: mesh_rsp0_flit unknown while valid", edge_number);
    end
    if (mesh_rsp1_valid === 1'b1 && $isunknown(mesh_rsp1_flit)) begin
      errors++;
      $error("edge %0d: mesh_rsp1_flit unknown while valid", edge_number);
    end
    if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                                            axi_awcache, axi_awprot, axi_awqos})) begin
      errors++;
      $error("edge %0d: AW payload unknown while valid", edge_number);
    end
    if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb, axi_wlast})) begin
      errors++;
      $error("edge %0d: W payload unknown while valid", edge_number);
    end
    if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst,
                                            axi_arcache, axi_arprot, axi_arqos})) begin
      errors++;
      $error("edge %0d: AR payload unknown while valid", edge_number);
    end
  endtask

  // reset sequence
  // Inputs change 100 ps after a root edge. Each reset is released after an
  // edge of its own clock, clk_cfg and clk_mem first and the root last.
  int edge_number = 0;
  int release_edge = 0;
  int checked_edges = 0;

  initial begin
    int cfg_release;
    int mem_release;
    cfg_release = ((RESET_CYCLES + 3) / 4) * 4 + 4;
    mem_release = cfg_release + 2;
    release_edge = mem_release + 1;
    $display("startup: resets low for %0d root cycles, released after edges %0d (cfg), %0d (mem) and %0d (root)",
             cfg_release, cfg_release, mem_release, release_edge);
    forever begin
      @(posedge clk_root);
      edge_number++;
      #0.1;
      div_sync = (edge_number % 4) == SYNC_RESIDUE;
      if (edge_number == cfg_release) rst_cfg_n = 1'b1;
      if (edge_number == mem_release) rst_mem_n = 1'b1;
      if (edge_number == release_edge) rst_root_n = 1'b1;
    end
  end

  // checks in the middle of every root cycle after the last release
  initial begin
    while (checked_edges < CHECK_CYCLES) begin
      @(negedge clk_root);
      if (release_edge > 0 && edge_number > release_edge) begin
        if ($isunknown(control_outputs())) begin
          report_unknown(edge_number);
        end
        check_payloads(edge_number);
        checked_edges++;
      end
    end

    // data outputs left unknown with their valid low
    if ($isunknown(mesh_rsp0_flit) || $isunknown(mesh_rsp1_flit)) $display("startup: note: mesh_rsp*_flit unknown while idle");
    if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_awqos}))
      $display("startup: note: AW payload unknown while idle");
    if ($isunknown({axi_wdata, axi_wstrb, axi_wlast})) $display("startup: note: W payload unknown while idle");
    if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_arqos}))
      $display("startup: note: AR payload unknown while idle");
    if ($isunknown(cfg_hrdata)) $display("startup: note: cfg_hrdata unknown while idle");
    if ($isunknown(scan_out)) $display("startup: note: scan_out unknown in functional mode");

    if (errors != 0) begin
      $fatal(1, "FAIL startup_x: %0d findings in %0d root cycles after reset", errors, checked_edges);
    end
    $display("PASS startup_x: control outputs known in all %0d root cycles after reset", checked_edges);
    $finish;
  end

endmodule
