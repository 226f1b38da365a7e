// Request link ingress: port register, credit return, flit queue and header decode.
// Each arriving flit is classified against the packet it belongs to and queued with
// a few flags. When a flit moves into the head register its header fields and its
// match location are decoded, so that the flags can be looked up in one cycle. A
// header that cuts the previous packet short is first presented as a phantom tail
// of that packet, then as itself.
module mesh_ingress
  import adrift_pkg::*;
#(
  parameter int NPAIRS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // request link
  input  logic              req_valid,
  input  logic              req_head,
  input  logic              req_tail,
  input  logic [FLIT_W-1:0] req_flit,
  output logic              req_credit,

  // queue head
  input  logic              pop,
  output logic              head_valid,
  output logic              head_first,
  output logic              head_tail,
  output logic [1:0]        head_index,
  output logic              head_malformed,
  output logic              head_excess,
  output logic              head_hdr_bad,
  output logic              head_write,
  output logic [5:0]        head_pair,
  output logic [5:0]        head_id,
  output logic [1:0]        head_len,
  output logic              head_key_ok,
  output logic [8:0]        head_loc,
  output logic [4:0]        head_tag,
  output logic [FLIT_W-1:0] head_flit,

  // head buffer fills, for flags looked up ahead
  output logic              fill_valid,
  output logic              fill_buffer,
  output logic [8:0]        fill_location,
  output logic              head_buffer,
  output logic [1:0][8:0]   buffer_location
);

  localparam int IDS = ids_of(NPAIRS);
  localparam int ID_W = $clog2(IDS);

  typedef struct packed {
    logic              truncates;
    logic              first;
    logic              tail;
    logic [1:0]        index;
    logic              malformed;
    logic              excess;
    logic              hdr_bad;
    logic [8:0]        loc;
    logic [4:0]        tag;
    logic [FLIT_W-1:0] flit;
  } entry_t;

  // port register
  logic              port_valid;
  logic              port_head;
  logic              port_tail;
  logic [FLIT_W-1:0] port_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_head <= req_head;
    port_tail <= req_tail;
    port_flit <= req_flit;
  end

  // arrival order tag
  logic [4:0] tag_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + 5'd1;
    end
  end

  // header checks at the port
  logic [3:0] opcode;
  logic [5:0] pair;
  logic [5:0] id;
  logic [1:0] len;
  logic [5:0] addr_low;
  logic       is_read;
  logic       is_write;
  logic       len_ok;
  logic       aligned;
  logic       tail_ok;

  assign opcode = port_flit[OP_LSB +: 4];
  assign pair = port_flit[PAIR_LSB +: 6];
  assign id = port_flit[ID_LSB +: 6];
  assign len = port_flit[LEN_LSB +: 2];
  assign addr_low = port_flit[ADDR_LSB +: 6];
  assign is_read = opcode == OP_READ;
  assign is_write = opcode == OP_WRITE;
  assign len_ok = len == 2'd1 || len == 2'd2;
  assign aligned = len == 2'd2 ? addr_low == 6'd0 : addr_low[4:0] == 5'd0;
  assign tail_ok = is_read ? port_tail : !port_tail;

  // packet tracking
  logic       in_packet;
  logic       alive;
  logic [1:0] expect_len;
  logic [1:0] last_index;
  logic [1:0] next_index;
  logic       data_malformed;
  entry_t     arrival;

  assign next_index = last_index == 2'd3 ? 2'd3 : last_index + 2'd1;
  assign data_malformed = port_tail ? next_index < expect_len : next_index >= expect_len;

  // The hash keeps the key bits and moves the lowest pair bit into the way, so
  // neighbouring IDs of a pair alternate between the ways and every key keeps its
  // own location.
  logic [8:0] key;

  assign key = 9'((32'(pair) << ID_W) | 32'(id));

  always_comb begin
    arrival = '0;
    arrival.flit = port_flit;
    arrival.loc = {key[0] ^ key[ID_W], key[8:1]};
    arrival.tag = tag_count;
    arrival.tail = port_tail;
    if (port_head) begin
      arrival.first = 1'b1;
      arrival.truncates = in_packet && alive;
      arrival.index = 2'd0;
      arrival.hdr_bad = !(is_read || is_write) || 32'(pair) >= NPAIRS || 32'(id) >= IDS
                     || !len_ok || !aligned || !tail_ok;
      arrival.malformed = arrival.hdr_bad;
    end else if (in_packet) begin
      arrival.index = next_index;
      arrival.malformed = alive && data_malformed;
      arrival.excess = !alive;
    end else begin
      arrival.excess = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      alive <= 1'b0;
      expect_len <= '0;
      last_index <= '0;
    end else if (port_valid) begin
      in_packet <= !port_tail;
      last_index <= arrival.index;
      if (port_head) begin
        alive <= !arrival.hdr_bad;
        expect_len <= is_write ? len : 2'd0;
      end else if (arrival.malformed) begin
        alive <= 1'b0;
      end
    end
  end

  // Queue: two head buffers and six storage entries. A pop only moves the head
  // pointer and clears one buffer, and an empty buffer is refilled in the next cycle,
  // so the grant does not fan out to the head data.
  localparam int STORE = REQ_CREDITS - 2;

  entry_t          store [STORE];
  logic [2:0]      write_ptr;
  logic [2:0]      read_ptr;
  logic [2:0]      store_count;
  entry_t          stored_head;
  entry_t          fill_entry;
  entry_t [1:0]    buffer;
  logic [1:0]      buffer_full;
  logic            head_ptr;
  logic            fill_ptr;
  logic            fill;
  logic            phantom_done;
  logic            phantom;
  logic            pop_flit;
  logic            store_push;
  logic            store_pop;
  entry_t          head;

  // six entries, so the read is spelled out for each pointer value
  always_comb begin
    stored_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_ptr == 3'(i)) begin
        stored_head = store[i];
      end
    end
  end

  assign head = buffer[head_ptr];
  assign phantom = buffer_full[head_ptr] && head.truncates && !phantom_done;
  assign pop_flit = pop && buffer_full[head_ptr] && !phantom;

  // the next entry goes into the head buffer when both are empty, else into the other
  assign fill_ptr = buffer_full[head_ptr] ? !head_ptr : head_ptr;
  assign fill = !buffer_full[fill_ptr] && (store_count != 3'd0 || port_valid);
  assign fill_entry = store_count != 3'd0 ? stored_head : arrival;
  assign store_pop = fill && store_count != 3'd0;
  assign store_push = port_valid && !(fill && store_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      head_ptr <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      store_count <= '0;
      phantom_done <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill && fill_ptr == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (pop_flit && head_ptr == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
      if (pop_flit) begin
        head_ptr <= !head_ptr;
      end
      if (store_push) begin
        write_ptr <= write_ptr == 3'(STORE - 1) ? 3'd0 : write_ptr + 3'd1;
      end
      if (store_pop) begin
        read_ptr <= read_ptr == 3'(STORE - 1) ? 3'd0 : read_ptr + 3'd1;
      end
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
      if (pop_flit) begin
        phantom_done <= 1'b0;
      end else if (pop && phantom) begin
        phantom_done <= 1'b1;
      end
    end
  end

  // Storage entries keep their enable behind the gate. Without it every bit of port_flit
  // would reach its entry with no logic in between, and the hold buffers for those paths
  // would crowd the west edge.
  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic   entry_load;
    logic   entry_clk;
    entry_t entry_value;

    assign entry_load = store_push && write_ptr == 3'(i);

    clock_gate u_gate (
      .clk    (clk),
      .en     (entry_load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (store_push && write_ptr == 3'(i)) begin
        entry_value <= arrival;
      end
    end

    assign store[i] = entry_value;

    entry_gate_covers_push : assert property (@(posedge clk) disable iff (!rst_n)
      store_push && write_ptr == 3'(i) |-> entry_load);
  end

  // header fields of each buffer
  logic [5:0]       fill_pair;
  logic [5:0]       fill_id;
  logic [8:0]       fill_loc;
  logic [1:0]       buffer_write;
  logic [1:0][5:0]  buffer_pair;
  logic [1:0][5:0]  buffer_id;
  logic [1:0][1:0]  buffer_len;
  logic [1:0]       buffer_key_ok;

  assign fill_pair = fill_entry.flit[PAIR_LSB +: 6];
  assign fill_id = fill_entry.flit[ID_LSB +: 6];
  assign fill_loc = fill_entry.loc;

  // one clock gate per head buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic buffer_clk;

    clock_gate u_gate (
      .clk    (clk),
      .en     (fill && fill_ptr == 1'(b)),
      .test_en(scan_en),
      .gclk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer[b] <= fill_entry;
      buffer_write[b] <= fill_entry.flit[OP_LSB +: 4] == OP_WRITE;
      buffer_pair[b] <= fill_pair;
      buffer_id[b] <= fill_id;
      buffer_len[b] <= fill_entry.flit[LEN_LSB +: 2];
      buffer_key_ok[b] <= 32'(fill_pair) < NPAIRS && 32'(fill_id) < IDS;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop_flit;
    end
  end

  // head outputs
  assign head_valid = buffer_full[head_ptr];
  assign head_first = head.first && !phantom;
  assign head_tail = head.tail || phantom;
  assign head_index = head.index;
  assign head_malformed = head.malformed || phantom;
  assign head_excess = head.excess && !phantom;
  assign head_hdr_bad = head.hdr_bad;
  assign head_write = buffer_write[head_ptr];
  assign head_pair = buffer_pair[head_ptr];
  assign head_id = buffer_id[head_ptr];
  assign head_len = buffer_len[head_ptr];
  assign head_key_ok = buffer_key_ok[head_ptr];
  assign head_loc = head.loc;
  assign head_tag = head.tag;
  assign head_flit = head.flit;
  assign fill_valid = fill;
  assign fill_buffer = fill_ptr;
  assign fill_location = fill_loc;
  assign head_buffer = head_ptr;
  assign buffer_location[0] = buffer[0].loc;
  assign buffer_location[1] = buffer[1].loc;

endmodule
