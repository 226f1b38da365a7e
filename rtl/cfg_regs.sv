// AHB-Lite subordinate on clk_cfg holding the configuration, status, fence, log and interrupt registers.
// Every transfer completes with no wait state: read data is registered at the end of the address phase, and
// a write is performed at the end of its data phase. Unlisted offsets and sizes other than 32 bits get the
// two-cycle ERROR response. A transfer addressed to us while the reset is asserted, at the pin or at its entry
// register, is held with HREADYOUT low and ended with ERROR after the reset.
module cfg_regs
  import adrift_pkg::ids_of;
  import adrift_pkg::div_record_t;
#(
  parameter int NPAIRS = 32,
  parameter logic [9:0] SLOT_THRESHOLD_RESET
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,
  input  logic              scan_en,

  // AHB-Lite subordinate
  input  logic              cfg_hsel,
  input  logic [11:0]       cfg_haddr,
  input  logic [1:0]        cfg_htrans,
  input  logic              cfg_hwrite,
  input  logic [2:0]        cfg_hsize,
  input  logic [31:0]       cfg_hwdata,
  input  logic              cfg_hready,
  output logic              cfg_hreadyout,
  output logic [31:0]       cfg_hrdata,
  output logic              cfg_hresp,
  output logic              cfg_irq,

  // configuration
  output logic [15:0]       reg_timeout,
  output logic [5:0]        reg_pair_limit,
  output logic [9:0]        reg_slot_threshold,
  output logic [NPAIRS-1:0] reg_fence_clear,
  output logic [NPAIRS-1:0] reg_fence_force,

  // status from cfg_bridge
  input  logic [NPAIRS-1:0] status_fence_state,
  input  logic [9:0]        status_free_slots,
  input  logic              status_div_sync_error,

  // divergence log
  output logic              log_pop,
  output logic              log_clear,
  input  logic [3:0]        log_count,
  input  logic              log_head_valid,
  input  div_record_t       log_head,
  input  logic              log_overflow,
  input  logic              log_push_event,
  input  logic              log_overflow_event
);

  localparam int IDS = ids_of(NPAIRS);

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_PAIR_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_SLOT_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_FENCE_LO = 12'h018;
  localparam logic [11:0] ADDR_FENCE_HI = 12'h01C;
  localparam logic [11:0] ADDR_FENCE_CLEAR_LO = 12'h020;
  localparam logic [11:0] ADDR_FENCE_CLEAR_HI = 12'h024;
  localparam logic [11:0] ADDR_FENCE_FORCE_LO = 12'h028;
  localparam logic [11:0] ADDR_FENCE_FORCE_HI = 12'h02C;
  localparam logic [11:0] ADDR_LOG_COUNT = 12'h030;
  localparam logic [11:0] ADDR_LOG_POP = 12'h034;
  localparam logic [11:0] ADDR_LOG_CLEAR = 12'h038;
  localparam logic [11:0] ADDR_LOG_HEAD0 = 12'h040;
  localparam logic [11:0] ADDR_LOG_HEAD1 = 12'h044;
  localparam logic [11:0] ADDR_LOG_HEAD2 = 12'h048;
  localparam logic [11:0] ADDR_LOG_HEAD3 = 12'h04C;
  localparam logic [11:0] ADDR_LOG_HEAD4 = 12'h050;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'hADF1_0000 + 32'(NPAIRS);
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  logic selected;
  logic address_phase;
  logic listed;
  logic request_ok;
  logic resetting;
  logic error_first;
  logic write_q;
  logic pending_q;
  logic [11:0] addr_q;
  logic write_next;
  logic pending_next;
  logic ready_next;
  logic error_next;
  logic write_ctrl;
  logic write_timeout;
  logic write_pair_limit;
  logic write_slot_threshold;
  logic write_irq_status;
  logic irq_enable;
  logic irq_enable_next;
  logic [15:0] timeout_next;
  logic [5:0] pair_limit_next;
  logic [9:0] slot_threshold_next;
  logic [2:0] irq_status;
  logic [2:0] irq_status_next;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;
  logic div_sync_error_seen;
  logic [31:0] read_data;
  logic [63:0] fence_wide;
  logic [NPAIRS-1:0] clear_request;
  logic [NPAIRS-1:0] force_request;

  // address decode
  always_comb begin
    case (cfg_haddr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_TIMEOUT,
      ADDR_PAIR_LIMIT,
      ADDR_SLOT_THRESHOLD,
      ADDR_STATUS,
      ADDR_FENCE_LO,
      ADDR_FENCE_HI,
      ADDR_FENCE_CLEAR_LO,
      ADDR_FENCE_CLEAR_HI,
      ADDR_FENCE_FORCE_LO,
      ADDR_FENCE_FORCE_HI,
      ADDR_LOG_COUNT,
      ADDR_LOG_POP,
      ADDR_LOG_CLEAR,
      ADDR_LOG_HEAD0,
      ADDR_LOG_HEAD1,
      ADDR_LOG_HEAD2,
      ADDR_LOG_HEAD3,
      ADDR_LOG_HEAD4,
      ADDR_IRQ_STATUS: listed = 1'b1;
      default: listed = 1'b0;
    endcase
  end

  assign selected = cfg_hsel && (cfg_htrans == TRANS_NONSEQ || cfg_htrans == TRANS_SEQ);
  assign address_phase = selected && cfg_hready;
  assign request_ok = listed && cfg_hsize == 3'b010;
  // Both the ERROR sequence and a held transfer are seen through HREADY, which is low while our own data
  // phase waits. Idle after power-up, HREADY is high, so neither flag can hold an unknown state there.
  assign error_first = cfg_hresp && !cfg_hready;

  // The pin is looked at as well as the entry register, because a data phase that starts in the first
  // reset cycle would otherwise complete with OKAY while the registers are being reset.
  assign resetting = !rst_n || !rst_pin_n;

  // response sequence
  // A held transfer keeps HREADYOUT low until the pin is released, so that its ERROR starts in the first
  // cycle after the reset. The pending flag has no reset, because it must survive the reset, and every path
  // that does not hold it clears it.
  always_comb begin
    write_next = 1'b0;
    pending_next = 1'b0;
    ready_next = 1'b1;
    error_next = 1'b0;
    if (error_first) begin
      error_next = 1'b1;
    end else if (pending_q && !cfg_hready) begin
      if (!rst_pin_n) begin
        pending_next = 1'b1;
        ready_next = 1'b0;
      end else begin
        error_next = 1'b1;
        ready_next = 1'b0;
      end
    end else if (address_phase) begin
      if (resetting) begin
        pending_next = 1'b1;
        ready_next = 1'b0;
      end else if (!request_ok) begin
        error_next = 1'b1;
        ready_next = 1'b0;
      end else begin
        write_next = cfg_hwrite;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write_next;
    pending_q <= pending_next;
    cfg_hreadyout <= ready_next;
    cfg_hresp <= error_next;
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      addr_q <= cfg_haddr;
    end
  end

  // configuration registers
  // The next values are also what a read in the same cycle returns, so a read right behind a write sees it.
  assign write_ctrl = write_q && addr_q == ADDR_CTRL;
  assign write_timeout = write_q && addr_q == ADDR_TIMEOUT;
  assign write_pair_limit = write_q && addr_q == ADDR_PAIR_LIMIT;
  assign write_slot_threshold = write_q && addr_q == ADDR_SLOT_THRESHOLD;
  assign write_irq_status = write_q && addr_q == ADDR_IRQ_STATUS;

  assign irq_enable_next = write_ctrl ? cfg_hwdata[0] : irq_enable;
  assign timeout_next = write_timeout ? cfg_hwdata[15:0] : reg_timeout;
  assign pair_limit_next = write_pair_limit ? cfg_hwdata[5:0] : reg_pair_limit;
  assign slot_threshold_next = write_slot_threshold ? cfg_hwdata[9:0] : reg_slot_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b1;
      reg_timeout <= 16'h0100;
      reg_pair_limit <= 6'(IDS);
      reg_slot_threshold <= SLOT_THRESHOLD_RESET;
    end else begin
      irq_enable <= irq_enable_next;
      reg_timeout <= timeout_next;
      reg_pair_limit <= pair_limit_next;
      reg_slot_threshold <= slot_threshold_next;
    end
  end

  // fence requests, one clk_cfg cycle each
  for (genvar pair = 0; pair < NPAIRS; pair++) begin : g_fence
    localparam logic [11:0] CLEAR_ADDR = pair < 32 ? ADDR_FENCE_CLEAR_LO : ADDR_FENCE_CLEAR_HI;
    localparam logic [11:0] FORCE_ADDR = pair < 32 ? ADDR_FENCE_FORCE_LO : ADDR_FENCE_FORCE_HI;
    assign clear_request[pair] = write_q && addr_q == CLEAR_ADDR && cfg_hwdata[pair % 32];
    assign force_request[pair] = write_q && addr_q == FORCE_ADDR && cfg_hwdata[pair % 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_fence_clear <= '0;
      reg_fence_force <= '0;
    end else begin
      reg_fence_clear <= clear_request;
      reg_fence_force <= force_request;
    end
  end

  // log requests
  // LOG_POP and LOG_CLEAR act at the end of their address phase, since they ignore the data, so that a read
  // in the next address phase already sees the log after them.
  assign log_pop = address_phase && !resetting && request_ok && cfg_hwrite && cfg_haddr == ADDR_LOG_POP;
  assign log_clear = address_phase && !resetting && request_ok && cfg_hwrite && cfg_haddr == ADDR_LOG_CLEAR;

  // interrupt status
  // A new event wins over a write-one-to-clear of the same bit.
  assign irq_set[0] = log_push_event;
  assign irq_set[1] = log_overflow_event;
  assign irq_set[2] = status_div_sync_error && !div_sync_error_seen;
  assign irq_clear = write_irq_status ? cfg_hwdata[2:0] : 3'b000;
  assign irq_status_next = irq_set | (irq_status & ~irq_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      div_sync_error_seen <= 1'b0;
      cfg_irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      div_sync_error_seen <= status_div_sync_error;
      cfg_irq <= irq_enable && irq_status != 3'b000;
    end
  end

  // read data, taken from the address phase
  assign fence_wide = 64'(status_fence_state);

  always_comb begin
    read_data = '0;
    case (cfg_haddr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data[0] = irq_enable_next;
      ADDR_TIMEOUT: read_data[15:0] = timeout_next;
      ADDR_PAIR_LIMIT: read_data[5:0] = pair_limit_next;
      ADDR_SLOT_THRESHOLD: read_data[9:0] = slot_threshold_next;
      ADDR_STATUS: begin
        read_data[9:0] = status_free_slots;
        read_data[16] = status_div_sync_error;
        read_data[17] = log_overflow;
      end
      ADDR_FENCE_LO: read_data = fence_wide[31:0];
      ADDR_FENCE_HI: read_data = fence_wide[63:32];
      ADDR_LOG_COUNT: read_data[3:0] = log_count;
      ADDR_LOG_HEAD0: begin
        if (log_head_valid) begin
          read_data[5:0] = log_head.pair;
          read_data[13:8] = log_head.id;
          read_data[16] = log_head.copy;
          read_data[26:24] = log_head.kind;
        end
        read_data[31] = log_head_valid;
      end
      ADDR_LOG_HEAD1: begin
        if (log_head_valid) begin
          read_data = log_head.addr[31:0];
        end
      end
      ADDR_LOG_HEAD2: begin
        if (log_head_valid) begin
          read_data[7:0] = log_head.addr[39:32];
          read_data[20:16] = log_head.word;
        end
      end
      ADDR_LOG_HEAD3: begin
        if (log_head_valid) begin
          read_data = log_head.value0;
        end
      end
      ADDR_LOG_HEAD4: begin
        if (log_head_valid) begin
          read_data = log_head.value1;
        end
      end
      ADDR_IRQ_STATUS: read_data[2:0] = irq_status_next;
      default: ;
    endcase
  end

  // The reset is part of the gate enable, so that the synchronous reset still reaches the register.
  logic read_load;
  logic read_clk;

  assign read_load = !rst_n || (address_phase && !resetting && !cfg_hwrite);

  clock_gate u_read_gate (
    .clk    (clk),
    .en     (read_load),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      cfg_hrdata <= '0;
    end else begin
      cfg_hrdata <= read_data;
    end
  end

endmodule
