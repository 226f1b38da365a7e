// ADRIFT-REC: redundant-execution checker at one LPDDR5X memory port.
// Two copies of every tile pair's requests arrive on the west links; one checked access leaves on AXI4 to the east.
module adrift_rec
  import adrift_pkg::*;
#(
  parameter int NPAIRS = 32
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

  // units are instantiated below

endmodule
