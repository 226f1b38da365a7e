// Queue that accepts up to PORTS entries per cycle and gives one
module event_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8,
  parameter int PORTS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PORTS-1:0]            push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data,
  output logic [$clog2(DEPTH):0]      count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     store [DEPTH];
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [PORTS-1:0][PTR_W-1:0] slot;
  logic [PTR_W:0]       pushed;
  logic                 popped;

  // positions of this cycle's entries
  always_comb begin
    pushed = '0;
    for (int k = 0; k < PORTS; k++) begin
      slot[k] = write_ptr + PTR_W'(pushed);
      pushed = pushed + (PTR_W + 1)'(push[k]);
    end
  end

  assign popped = pop && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(pushed);
      read_ptr <= read_ptr + PTR_W'(popped);
      count <= count + pushed - (PTR_W + 1)'(popped);
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;
    logic [WIDTH-1:0] entry_value;

    always_comb begin
      entry_load = 1'b0;
      entry_data = push_data[0];
      for (int k = 0; k < PORTS; k++) begin
        if (push[k] && slot[k] == PTR_W'(i)) begin
          entry_load = 1'b1;
          entry_data = push_data[k];
        end
      end
    end

    clock_gate u_gate (
      .clk    (clk),
      .en     (entry_load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_data;
    end

    assign store[i] = entry_value;
  end

  assign head_valid = count != '0;
  assign head_data = store[read_ptr];

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    32'(count) + 32'(pushed) - 32'(popped) <= DEPTH);

endmodule
