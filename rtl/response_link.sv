// Transit and port registers of one response link, and its credit input register
module response_link
  import adrift_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // from the response buffer
  input  logic              send_valid,
  input  logic              send_head,
  input  logic              send_tail,
  input  logic [FLIT_W-1:0] send_flit,
  output logic              credit,

  // link port
  output logic              mesh_rsp_valid,
  output logic              mesh_rsp_head,
  output logic              mesh_rsp_tail,
  output logic [FLIT_W-1:0] mesh_rsp_flit,
  input  logic              mesh_rsp_credit
);

  logic              transit_valid;
  logic              transit_head;
  logic              transit_tail;
  logic [FLIT_W-1:0] transit_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit_valid <= 1'b0;
      mesh_rsp_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      transit_valid <= send_valid;
      mesh_rsp_valid <= transit_valid;
      credit <= mesh_rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    transit_head <= send_head;
    transit_tail <= send_tail;
    transit_flit <= send_flit;
    mesh_rsp_head <= transit_head;
    mesh_rsp_tail <= transit_tail;
    mesh_rsp_flit <= transit_flit;
  end

endmodule
