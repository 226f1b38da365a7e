// Eight-entry divergence log on clk_cfg, read from its head by software
module divergence_log
  import adrift_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // records from cfg_bridge
  input  logic        record_valid,
  input  div_record_t record,
  input  logic        record_dropped,

  // software requests
  input  logic        pop,
  input  logic        clear,

  // state for cfg_regs
  output logic [3:0]  count,
  output logic        head_valid,
  output div_record_t head,
  output logic        overflow,
  output logic        push_event,
  output logic        overflow_event
);

  localparam int DEPTH = 8;

  div_record_t entries [DEPTH];
  logic [2:0] head_index;
  logic [2:0] tail_index;
  logic full;
  logic remove;
  logic push;
  logic lost;

  assign full = count == 4'(DEPTH);
  assign head_valid = count != 4'd0;
  assign head = entries[head_index];

  // A record that arrives with a clear is kept, and a pop frees its entry for a record in the same cycle.
  assign remove = pop && head_valid && !clear;
  assign push = record_valid && (!full || remove || clear);
  assign lost = (record_valid && !push) || record_dropped;

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    div_record_t entry_value;

    assign entry_load = push && tail_index == 3'(entry);
    assign entries[entry] = entry_value;

    clock_gate u_gate (
      .clk    (clk),
      .en     (entry_load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= record;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
    end else if (clear) begin
      head_index <= tail_index;
      tail_index <= tail_index + 3'(push);
      count <= 4'(push);
    end else begin
      head_index <= head_index + 3'(remove);
      tail_index <= tail_index + 3'(push);
      count <= count + 4'(push) - 4'(remove);
    end
  end

  // overflow and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      push_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow <= lost || (overflow && !clear);
      push_event <= push;
      overflow_event <= lost;
    end
  end

endmodule
