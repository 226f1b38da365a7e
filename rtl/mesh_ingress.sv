// Request link ingress: port register, credit return, flit queue and header decode.
// Each arriving flit is classified against the packet it belongs to and queued with
// its decoded header fields and its match location, so that the queue head can look
// up the flags in one cycle. A header that cuts the previous packet short is first
// presented as a phantom tail of that packet, then as itself.
module mesh_ingress
  import adrift_pkg::*;
#(
  parameter int NPAIRS = 32
) (
  input  logic              clk,
  input  logic              rst_n,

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
  output logic [15:0]       head_set_hi,
  output logic [15:0]       head_set_lo,
  output logic [4:0]        head_tag,
  output logic [FLIT_W-1:0] head_flit
);

  localparam int IDS = ids_of(NPAIRS);
  localparam int ID_W = $clog2(IDS);
  localparam int STORE = REQ_CREDITS - 1;

  typedef struct packed {
    logic              truncates;
    logic              first;
    logic              tail;
    logic [1:0]        index;
    logic              malformed;
    logic              excess;
    logic              hdr_bad;
    logic              write;
    logic [5:0]        pair;
    logic [5:0]        id;
    logic [1:0]        len;
    logic              key_ok;
    logic [8:0]        loc;
    logic [15:0]       set_hi;
    logic [15:0]       set_lo;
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

  // header decode
  logic [3:0]  opcode;
  logic [5:0]  pair;
  logic [5:0]  id;
  logic [1:0]  len;
  logic [5:0]  addr_low;
  logic        is_read;
  logic        is_write;
  logic        pair_ok;
  logic        id_ok;
  logic        len_ok;
  logic        aligned;
  logic        tail_ok;
  logic [8:0]  key;
  logic [8:0]  loc;

  assign opcode = port_flit[OP_LSB +: 4];
  assign pair = port_flit[PAIR_LSB +: 6];
  assign id = port_flit[ID_LSB +: 6];
  assign len = port_flit[LEN_LSB +: 2];
  assign addr_low = port_flit[ADDR_LSB +: 6];
  assign is_read = opcode == OP_READ;
  assign is_write = opcode == OP_WRITE;
  assign pair_ok = 32'(pair) < NPAIRS;
  assign id_ok = 32'(id) < IDS;
  assign len_ok = len == 2'd1 || len == 2'd2;
  assign aligned = len == 2'd2 ? addr_low == 6'd0 : addr_low[4:0] == 5'd0;
  assign tail_ok = is_read ? port_tail : !port_tail;

  // The hash keeps the key bits and moves the lowest pair bit into the way, so
  // neighbouring IDs of a pair alternate between the ways and every key keeps its
  // own location.
  assign key = 9'((32'(pair) << ID_W) | 32'(id));
  assign loc = {key[0] ^ key[ID_W], key[8:1]};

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

  always_comb begin
    arrival = '0;
    arrival.flit = port_flit;
    arrival.tag = tag_count;
    arrival.tail = port_tail;
    arrival.write = is_write;
    arrival.pair = pair;
    arrival.id = id;
    arrival.len = len;
    arrival.key_ok = pair_ok && id_ok;
    arrival.loc = loc;
    arrival.set_hi = 16'(1) << loc[7:4];
    arrival.set_lo = 16'(1) << loc[3:0];
    if (port_head) begin
      arrival.first = 1'b1;
      arrival.truncates = in_packet && alive;
      arrival.index = 2'd0;
      arrival.hdr_bad = !(is_read || is_write) || !pair_ok || !id_ok || !len_ok || !aligned || !tail_ok;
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

  // queue: head register and storage
  entry_t      store [STORE];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  store_count;
  entry_t      head;
  logic        head_full;
  logic        phantom_done;
  logic        phantom;
  logic        pop_flit;
  logic        head_free;
  logic        store_push;
  logic        store_pop;

  assign phantom = head_full && head.truncates && !phantom_done;
  assign pop_flit = pop && head_full && !phantom;
  assign head_free = !head_full || pop_flit;
  assign store_pop = head_free && store_count != 3'd0;
  assign store_push = port_valid && !(head_free && store_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      store_count <= '0;
      phantom_done <= 1'b0;
    end else begin
      if (head_free) begin
        head_full <= store_count != 3'd0 || port_valid;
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

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_ptr] <= arrival;
    end
    if (head_free) begin
      head <= store_count != 3'd0 ? store[read_ptr] : arrival;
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
  assign head_valid = head_full;
  assign head_first = head.first && !phantom;
  assign head_tail = head.tail || phantom;
  assign head_index = head.index;
  assign head_malformed = head.malformed || phantom;
  assign head_excess = head.excess && !phantom;
  assign head_hdr_bad = head.hdr_bad;
  assign head_write = head.write;
  assign head_pair = head.pair;
  assign head_id = head.id;
  assign head_len = head.len;
  assign head_key_ok = head.key_ok;
  assign head_loc = head.loc;
  assign head_set_hi = head.set_hi;
  assign head_set_lo = head.set_lo;
  assign head_tag = head.tag;
  assign head_flit = head.flit;

endmodule
