// Transaction records and the transaction-level model of the checker
package adrift_ref;

  import adrift_pkg::*;

  localparam int NPAIRS = 16;
  localparam int IDS = ids_of(NPAIRS);

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [511:0] beat_t;

  // outcome of one copy's request
  typedef enum int {
    OUTCOME_OPEN,
    OUTCOME_MERGED,
    OUTCOME_CHECK_ERROR,
    OUTCOME_EITHER,
    OUTCOME_NONE
  } outcome_e;

  typedef struct packed {
    logic [5:0] pair;
    logic [5:0] id;
    logic copy;
    logic [2:0] kind;
    logic [39:0] address;
    logic [4:0] word;
    logic [31:0] value0;
    logic [31:0] value1;
  } record_t;

  // stimulus random numbers, identical in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h2545_f491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic int unsigned next_random();
    int unsigned value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int pick(int range);
    if (range <= 1) begin
      return 0;
    end
    return int'(next_random() % range);
  endfunction

  function automatic flit_t random_flit();
    flit_t value;
    for (int word = 0; word < FLIT_W / 32; word++) begin
      value[word*32 +: 32] = next_random();
    end
    return value;
  endfunction

  // contents of a line that was never written
  function automatic beat_t initial_line(logic [39:0] line_address);
    beat_t value;
    int unsigned seed;
    seed = line_address[39:6] ^ 32'h5bd1_e995;
    for (int word = 0; word < 16; word++) begin
      seed = seed * 32'h0019_660d + 32'h3c6e_f35f;
      value[word*32 +: 32] = seed ^ (word << 24);
    end
    return value;
  endfunction

  function automatic flit_t request_header(
    input logic [3:0] opcode,
    input int pair,
    input int id,
    input int len,
    input logic [39:0] address,
    input logic [63:0] mask,
    input logic [3:0] cache,
    input logic [2:0] prot,
    input logic [3:0] qos
  );
    flit_t header;
    header = '0;
    header[OP_LSB +: 4] = opcode;
    header[PAIR_LSB +: PAIR_FIELD_W] = PAIR_FIELD_W'(pair);
    header[ID_LSB +: ID_FIELD_W] = ID_FIELD_W'(id);
    header[LEN_LSB +: 2] = 2'(len);
    header[ADDR_LSB +: ADDR_W] = address;
    header[MASK_LSB +: 64] = mask;
    header[CACHE_LSB +: 4] = cache;
    header[PROT_LSB +: 3] = prot;
    header[QOS_LSB +: 4] = qos;
    return header;
  endfunction

  // One memory transaction of a tile pair, with the packet that each copy sends and what became of it.
  class transaction;
    int serial;
    int pair;
    int id;
    bit write;
    int len;
    logic [39:0] address;
    logic [63:0] mask;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    flit_t packet [2][$];

    // sending
    int lead;
    int lag;
    longint not_before [2];
    bit silent [2];
    int gap [2][$];
    transaction after;
    bit reuse_id;
    bit timed_from_header;

    // the twin order follows from the arrival cycles alone, so the record does not take it from the credits
    bit order_known;

    // progress at the ports
    bit started [2];
    longint start_cycle [2];
    longint header_edge [2];
    longint flit_edges [2][$];
    bit dequeued [2];
    bit arrived [2];
    longint arrival [2];
    bit answered [2];
    longint answer_cycle [2];
    logic [1:0] status [2];
    bit aborted [2];
    outcome_e outcome [2];
    outcome_e seen [2];
    bit judged;
    int first_copy;
    bit owned;

    // memory side
    bit released;
    longint release_cycle;
    bit memory_done;
    bit memory_lost;
    bit memory_exposed;
    bit memory_must_fail;
    bit timed;
    longint response_cycles [2][$];
    beat_t read_beat;
    logic [1:0] memory_resp;

    function new(int serial_number);
      serial = serial_number;
      lead = 0;
      lag = 0;
      after = null;
      reuse_id = 0;
      timed_from_header = 0;
      order_known = 0;
      judged = 0;
      first_copy = -1;
      owned = 0;
      released = 0;
      memory_done = 0;
      memory_lost = 0;
      memory_exposed = 0;
      memory_must_fail = 0;
      timed = 0;
      memory_resp = 2'b00;
      read_beat = '0;
      for (int copy = 0; copy < 2; copy++) begin
        not_before[copy] = 0;
        silent[copy] = 0;
        started[copy] = 0;
        dequeued[copy] = 0;
        arrived[copy] = 0;
        answered[copy] = 0;
        aborted[copy] = 0;
        status[copy] = 2'b00;
        outcome[copy] = OUTCOME_OPEN;
        seen[copy] = OUTCOME_OPEN;
      end
    endfunction

    function logic [39:0] line();
      return {address[39:6], 6'b0};
    endfunction

    // header and data flits from the fields, the same on both copies
    function void build(bit with_data);
      flit_t header;
      header = request_header(write ? OP_WRITE : OP_READ, pair, id, len, address, mask, cache, prot, qos);
      for (int copy = 0; copy < 2; copy++) begin
        packet[copy].delete();
        packet[copy].push_back(header);
      end
      if (write && with_data) begin
        for (int index = 0; index < len; index++) begin
          flit_t data;
          data = random_flit();
          packet[0].push_back(data);
          packet[1].push_back(data);
        end
      end
    endfunction

    // AXI write strobes: the header's byte mask within the accessed half or line
    function logic [63:0] strobes();
      logic [63:0] half;
      if (len == 2) begin
        half = '1;
      end else if (address[5]) begin
        half = {32'hffff_ffff, 32'h0};
      end else begin
        half = {32'h0, 32'hffff_ffff};
      end
      return mask & half;
    endfunction

    // write data as placed on the 512-bit beat
    function beat_t write_beat();
      beat_t beat;
      beat = '0;
      if (len == 2) begin
        beat = {packet[0][2], packet[0][1]};
      end else if (address[5]) begin
        beat[511:256] = packet[0][1];
      end else begin
        beat[255:0] = packet[0][1];
      end
      return beat;
    endfunction

    // data flits of a read response cut from the beat
    function flit_t read_flit(int index);
      if (len == 2) begin
        return index == 0 ? read_beat[255:0] : read_beat[511:256];
      end
      return address[5] ? read_beat[511:256] : read_beat[255:0];
    endfunction
  endclass

  // an AXI response waiting in the memory model
  class memory_response;
    logic [5:0] id;
    logic [1:0] resp;
    bit last;
    bit stray;
    longint due;
    transaction t;
  endclass

  // one AHB-Lite transfer of the bench's manager
  class ahb_transfer;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    longint address_cycle;
  endclass

  // Transaction-level model of the checker: what becomes of a pair of packets, and the log record it leaves.
  class checker_model;
    bit fenced [NPAIRS];
    record_t expected_log [$];
    transaction log_source [$];

    function new();
      for (int pair = 0; pair < NPAIRS; pair++) begin
        fenced[pair] = 0;
      end
    endfunction

    // reason a packet is malformed, or 0
    function int malformed(flit_t packet [$]);
      flit_t header;
      logic [3:0] opcode;
      int pair;
      int id;
      int len;
      logic [39:0] address;
      int data_flits;
      header = packet[0];
      opcode = header[OP_LSB +: 4];
      pair = int'(header[PAIR_LSB +: PAIR_FIELD_W]);
      id = int'(header[ID_LSB +: ID_FIELD_W]);
      len = int'(header[LEN_LSB +: 2]);
      address = header[ADDR_LSB +: ADDR_W];
      data_flits = packet.size() - 1;
      if (opcode != OP_READ && opcode != OP_WRITE) begin
        return 1;
      end
      if (pair >= NPAIRS || id >= IDS) begin
        return 2;
      end
      if (len == 0 || len == 3) begin
        return 3;
      end
      if (len == 2 && address[5:0] != 0) begin
        return 4;
      end
      if (len == 1 && address[4:0] != 0) begin
        return 4;
      end
      if (opcode == OP_WRITE && data_flits != len) begin
        return 5;
      end
      if (opcode == OP_READ && data_flits != 0) begin
        return 5;
      end
      return 0;
    endfunction

    // first differing 32-bit word of two packets, as flit number * 8 + word
    function int first_difference(flit_t first [$], flit_t second [$]);
      int flits;
      flits = first.size() > second.size() ? first.size() : second.size();
      for (int flit = 0; flit < flits; flit++) begin
        for (int word = 0; word < 8; word++) begin
          logic [31:0] value0;
          logic [31:0] value1;
          value0 = flit < first.size() ? first[flit][word*32 +: 32] : 32'h0;
          value1 = flit < second.size() ? second[flit][word*32 +: 32] : 32'h0;
          if (value0 !== value1) begin
            return flit * 8 + word;
          end
        end
      end
      return -1;
    endfunction

    function logic [31:0] word_of(flit_t packet [$], int index);
      if (index / 8 >= packet.size()) begin
        return 32'h0;
      end
      return packet[index / 8][(index % 8) * 32 +: 32];
    endfunction

    // Outcome of a transaction whose two packets have both arrived. The trailing copy, whose header
    // found the waiting first copy, completes the comparison, and the record names it and its own
    // header's address. Which copy trails is known only once both headers have left their queues, so
    // the record is completed when it is taken.
    function void judge(transaction t);
      int difference;
      int later;
      record_t record;
      if (t.judged) begin
        return;
      end
      t.judged = 1;
      later = t.arrival[1] >= t.arrival[0] ? 1 : 0;
      if (fenced[t.pair]) begin
        t.outcome[0] = OUTCOME_CHECK_ERROR;
        t.outcome[1] = OUTCOME_CHECK_ERROR;
        return;
      end
      difference = first_difference(t.packet[0], t.packet[1]);
      if (difference < 0) begin
        t.outcome[0] = OUTCOME_MERGED;
        t.outcome[1] = OUTCOME_MERGED;
        return;
      end
      t.outcome[0] = OUTCOME_CHECK_ERROR;
      t.outcome[1] = OUTCOME_CHECK_ERROR;
      fenced[t.pair] = 1;
      record = '0;
      record.pair = 6'(t.pair);
      record.id = 6'(t.id);
      record.copy = 1'(later);
      record.kind = difference < 8 ? DIV_HEADER : DIV_DATA;
      record.address = t.packet[later][0][ADDR_LSB +: ADDR_W];
      record.word = 5'(difference);
      record.value0 = word_of(t.packet[0], difference);
      record.value1 = word_of(t.packet[1], difference);
      expected_log.push_back(record);
      log_source.push_back(t);
    endfunction

    function record_t take_record();
      record_t record;
      transaction t;
      record = expected_log.pop_front();
      t = log_source.pop_front();
      if (t != null && t.first_copy >= 0 && !t.order_known) begin
        record.copy = 1'(1 - t.first_copy);
        record.address = t.packet[record.copy][0][ADDR_LSB +: ADDR_W];
      end
      return record;
    endfunction

    function void forget_records();
      expected_log.delete();
      log_source.delete();
    endfunction

    // a record of a kind the bench raises on its own (timeout, ID reuse, malformed)
    function void note(int pair, int id, int copy, logic [2:0] kind, logic [39:0] address);
      record_t record;
      record = '0;
      record.pair = 6'(pair);
      record.id = 6'(id);
      record.copy = 1'(copy);
      record.kind = kind;
      record.address = address;
      expected_log.push_back(record);
      log_source.push_back(null);
      if (pair < NPAIRS) begin
        fenced[pair] = 1;
      end
    endfunction
  endclass

endpackage
