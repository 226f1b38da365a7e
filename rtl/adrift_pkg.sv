package adrift_pkg;

  // flit and key sizes
  localparam int FLIT_W = 256;
  localparam int PAIR_FIELD_W = 6;
  localparam int ID_FIELD_W = 6;
  localparam int ADDR_W = 40;
  localparam int SCAN_CHAINS = 80;

  // link and queue depths
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 8;
  localparam int RELQ_FLITS = 16;
  localparam int STALL_K = 2;

  // payload buffer
  localparam int SLOTS = 512;
  localparam int SLOT_W = 9;

  // request header fields
  localparam int OP_LSB = 0;
  localparam int PAIR_LSB = 4;
  localparam int ID_LSB = 10;
  localparam int LEN_LSB = 16;
  localparam int ADDR_LSB = 24;
  localparam int MASK_LSB = 64;
  localparam int CACHE_LSB = 128;
  localparam int PROT_LSB = 132;
  localparam int QOS_LSB = 135;

  // response header fields
  localparam int STATUS_LSB = 18;

  // opcodes
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_RDATA = 4'h9;
  localparam logic [3:0] OP_WRESP = 4'hA;

  // response status
  localparam logic [1:0] STATUS_OKAY = 2'b00;
  localparam logic [1:0] STATUS_MEMERR = 2'b01;
  localparam logic [1:0] STATUS_CHECKERR = 2'b10;

  // divergence kinds
  localparam logic [2:0] DIV_HEADER = 3'd1;
  localparam logic [2:0] DIV_DATA = 3'd2;
  localparam logic [2:0] DIV_TIMEOUT = 3'd3;
  localparam logic [2:0] DIV_ID_REUSE = 3'd4;
  localparam logic [2:0] DIV_MALFORMED = 3'd5;
  localparam logic [2:0] DIV_NO_SLOT = 3'd6;

  // transaction IDs per copy of a pair: 512 / npairs rounded down to a power of two
  function automatic int ids_of(input int npairs);
    int ids;
    ids = 1;
    while (ids * 2 * npairs <= 512) begin
      ids = ids * 2;
    end
    return ids;
  endfunction

  function automatic logic [FLIT_W-1:0] response_header(
    input logic [3:0] opcode,
    input logic [PAIR_FIELD_W-1:0] pair,
    input logic [ID_FIELD_W-1:0] id,
    input logic [1:0] len,
    input logic [1:0] status
  );
    logic [FLIT_W-1:0] header;
    header = '0;
    header[OP_LSB +: 4] = opcode;
    header[PAIR_LSB +: PAIR_FIELD_W] = pair;
    header[ID_LSB +: ID_FIELD_W] = id;
    header[LEN_LSB +: 2] = len;
    header[STATUS_LSB +: 2] = status;
    return header;
  endfunction

  // divergence record, as handed from the root domain to the log
  typedef struct packed {
    logic [PAIR_FIELD_W-1:0] pair;
    logic [ID_FIELD_W-1:0] id;
    logic copy;
    logic [2:0] kind;
    logic [ADDR_W-1:0] addr;
    logic [4:0] word;
    logic [31:0] value0;
    logic [31:0] value1;
  } div_record_t;

endpackage
