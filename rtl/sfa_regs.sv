module sfa_regs
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // handshake from the fabric side; req is asynchronous here, the rest is held while req is high
  input  logic        hs_req,
  input  logic [15:0] hs_addr,
  input  logic [31:0] hs_wdata,
  input  logic        hs_write,
  output logic        hs_ack,
  output logic        hs_busy,
  output logic        hs_ready,
  output logic [31:0] hs_rdata,
  output logic        hs_error,

  // configuration
  output logic [SF_LENGTH_BITS-1:0]              sf_length,
  output logic [NUM_CARRIERS-1:0]                carrier_enable,
  output logic [GAIN_BITS-1:0]                   hdr_gain,
  output logic [7:0]                             sosf_row,
  output logic [3:0]                             sffi_format,
  output logic [NUM_CARRIERS-1:0][6:0]           credit_limit,
  output logic                                   init_write_pl,
  output logic                                   init_write_sf,
  output logic [3:0]                             init_write_lane,
  output logic [SCRAMBLER_BITS-1:0]              init_write_value,
  output modcod_entry_t [NUM_MODCODS-1:0]        modcod_table,
  output logic                                   irq,

  // status
  input  logic                    init_done,
  input  logic                    ingress_drop,
  input  logic                    scheduler_drop,
  input  logic [NUM_CARRIERS-1:0] underrun,
  input  logic [NUM_CARRIERS-1:0] early_strobe,
  input  logic [NUM_CARRIERS-1:0] late_strobe,

  // queue table access
  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [QUEUE_BITS-1:0] reg_queue,
  output logic                  reg_word,
  output logic [31:0]           reg_wdata,
  input  logic                  reg_ready,
  input  logic                  reg_done,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_error
);

  localparam logic [31:0] ID_VALUE = 32'h5FA1_0000 + 32'(NUM_CARRIERS);
  localparam logic [6:0] CREDIT_DEFAULT = 7'(96 / NUM_CARRIERS);
  localparam int EVENT_BITS = (NUM_CARRIERS > 7) ? 4 : 3;

  // control register words
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_STATUS = 4'd1;
  localparam logic [3:0] WORD_SF_LENGTH = 4'd2;
  localparam logic [3:0] WORD_CARRIER_ENABLE = 4'd3;
  localparam logic [3:0] WORD_HDR_GAIN = 4'd4;
  localparam logic [3:0] WORD_SF_FORMAT = 4'd5;
  localparam logic [3:0] WORD_IRQ_STATUS = 4'd6;
  localparam logic [3:0] WORD_IRQ_ENABLE = 4'd7;
  localparam logic [3:0] WORD_DROP_COUNT = 4'd8;
  localparam logic [3:0] WORD_UNDERRUN_COUNT = 4'd9;
  localparam logic [3:0] WORD_EARLY_COUNT = 4'd10;

  // bits that the queue words define
  localparam logic [31:0] QUEUE_W0_MASK = 32'h007F_7F7F;
  localparam logic [31:0] QUEUE_W1_MASK = 32'h0000_7FFF;

  // bit 3 drives busy, bit 2 ack and bit 0 the queue-table request
  typedef enum logic [3:0] {
    IDLE       = 4'b0000,
    DECODE     = 4'b1000,
    QUEUE_REQ  = 4'b1001,
    QUEUE_WAIT = 4'b1010,
    ACK        = 4'b1100
  } state_t;

  function automatic logic [EVENT_BITS-1:0] count_events(input logic [NUM_CARRIERS-1:0] events);
    logic [EVENT_BITS-1:0] total;
    total = '0;
    for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
      total = total + EVENT_BITS'(events[lane]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [EVENT_BITS-1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  state_t state;

  logic req;
  logic req_last;
  logic accept;

  logic [13:0] word;
  logic [31:0] wdata;
  logic        write;

  logic in_control;
  logic in_credit;
  logic in_pl;
  logic in_sf;
  logic in_modcod;
  logic in_queue;
  logic carrier_ok;
  logic control_mapped;
  logic control_word;
  logic mapped;
  logic read_only;
  logic range_error;
  logic access_error;
  logic write_ok;

  logic [31:0] control_data;
  logic [6:0]  credit_data;
  logic [SCRAMBLER_BITS-1:0] pl_data;
  logic [SCRAMBLER_BITS-1:0] sf_data;
  logic [31:0] read_data;

  logic control_next;
  logic credit_next;
  logic pl_next;
  logic sf_next;
  logic modcod_next;

  logic control_write;
  logic credit_write;
  logic pl_write;
  logic sf_write;
  logic modcod_write;
  logic irq_clear;
  logic drop_clear;
  logic underrun_clear;
  logic early_clear;

  logic control_enable;
  logic credit_enable;
  logic pl_enable;
  logic sf_enable;
  logic modcod_enable;

  logic control_clk;
  logic credit_clk;
  logic pl_clk;
  logic sf_clk;
  logic modcod_clk;

  logic [NUM_CARRIERS-1:0][SCRAMBLER_BITS-1:0] pl_init;
  logic [NUM_CARRIERS-1:0][SCRAMBLER_BITS-1:0] sf_init;

  logic [NUM_MODCODS-1:0][14:0] modcod_store;
  logic [3:0] irq_enable;
  logic [3:0] irq_status;

  logic [1:0]            drop_events;
  logic [EVENT_BITS-1:0] underrun_events;
  logic [EVENT_BITS-1:0] early_events;
  logic                  late_event;
  logic [3:0]            irq_events;
  logic [15:0]           drop_count;
  logic [15:0]           underrun_count;
  logic [15:0]           early_count;

  // request edge; req comes out of reset as high so that a request left over from before the reset is never taken
  sfa_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (req)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_last <= 1'b1;
      hs_ready <= 1'b0;
    end else begin
      req_last <= req;
      hs_ready <= init_done;
    end
  end

  assign accept = (state == IDLE) & hs_ready & req & ~req_last;

  // busy also covers a request still in the synchronizer, so that the fabric side never starts a new
  // transfer while an edge from before its own reset can still be accepted here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_busy <= 1'b0;
    end else begin
      hs_busy <= state[3] | req;
    end
  end
  assign hs_ack = state[2];
  assign reg_valid = state[0];

  // request words
  always_ff @(posedge clk) begin
    if (accept) begin
      word <= hs_addr[15:2];
      wdata <= hs_wdata;
      write <= hs_write;
    end
  end

  // the lanes keep their own copies of the scrambler initial states
  assign init_write_pl = pl_write;
  assign init_write_sf = sf_write;
  assign init_write_lane = word[3:0];
  assign init_write_value = wdata[SCRAMBLER_BITS-1:0];

  assign reg_write = write;
  assign reg_queue = word[8:1];
  assign reg_word = word[0];
  assign reg_wdata = wdata;

  // address decode
  assign in_control = (word[13:4] == 10'd0);
  assign in_credit = (word[13:4] == 10'd1);
  assign in_pl = (word[13:4] == 10'd2);
  assign in_sf = (word[13:4] == 10'd3);
  assign in_modcod = (word[13:6] == 8'd1);
  assign in_queue = (word[13:9] == 5'd1);
  assign carrier_ok = (word[3:0] < 4'(NUM_CARRIERS));

  always_comb begin
    control_data = '0;
    control_mapped = 1'b1;
    case (word[3:0])
      WORD_ID: control_data = ID_VALUE;
      WORD_STATUS: control_data[0] = hs_ready;
      WORD_SF_LENGTH: control_data[SF_LENGTH_BITS-1:0] = sf_length;
      WORD_CARRIER_ENABLE: control_data[NUM_CARRIERS-1:0] = carrier_enable;
      WORD_HDR_GAIN: control_data[GAIN_BITS-1:0] = hdr_gain;
      WORD_SF_FORMAT: control_data[11:0] = {sffi_format, sosf_row};
      WORD_IRQ_STATUS: control_data[3:0] = irq_status;
      WORD_IRQ_ENABLE: control_data[3:0] = irq_enable;
      WORD_DROP_COUNT: control_data[15:0] = drop_count;
      WORD_UNDERRUN_COUNT: control_data[15:0] = underrun_count;
      WORD_EARLY_COUNT: control_data[15:0] = early_count;
      default: control_mapped = 1'b0;
    endcase
  end

  always_comb begin
    credit_data = '0;
    pl_data = '0;
    sf_data = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (word[3:0] == 4'(c)) begin
        credit_data = credit_limit[c];
        pl_data = pl_init[c];
        sf_data = sf_init[c];
      end
    end
  end

  // each group's selection is registered in the first decode cycle, because the groups are placed
  // beside their users across the die and one cycle cannot hold both muxes and the wires
  logic [31:0]               control_data_q;
  logic [6:0]                credit_data_q;
  logic [SCRAMBLER_BITS-1:0] pl_data_q;
  logic [SCRAMBLER_BITS-1:0] sf_data_q;
  logic [15:0]               modcod_data_q;
  logic                      decode_second;

  always_ff @(posedge clk) begin
    control_data_q <= control_data;
    credit_data_q <= credit_data;
    pl_data_q <= pl_data;
    sf_data_q <= sf_data;
    modcod_data_q <= modcod_table[word[5:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_second <= 1'b0;
    end else begin
      decode_second <= (state == DECODE) & ~decode_second;
    end
  end

  always_comb begin
    read_data = '0;
    if (in_control) begin
      read_data = control_data_q;
    end else if (in_credit) begin
      read_data[6:0] = credit_data_q;
    end else if (in_pl) begin
      read_data[SCRAMBLER_BITS-1:0] = pl_data_q;
    end else if (in_sf) begin
      read_data[SCRAMBLER_BITS-1:0] = sf_data_q;
    end else if (in_modcod) begin
      read_data[15:0] = modcod_data_q;
    end
  end

  // access checks
  assign mapped = (in_control & control_mapped) | ((in_credit | in_pl | in_sf) & carrier_ok) | in_modcod | in_queue;
  assign read_only = (in_control & (word[3:0] == WORD_ID || word[3:0] == WORD_STATUS)) | (in_queue & ~word[0]);

  always_comb begin
    range_error = 1'b0;
    if (in_control && word[3:0] == WORD_SF_LENGTH) begin
      range_error = (wdata[12:0] < 13'd16) || (wdata[12:0] > 13'(SF_CUS_DEFAULT));
    end else if (in_credit) begin
      range_error = (wdata[6:0] > 7'(NUM_PAGES)) || (wdata[6:0] == 7'd1);
    end else if (in_queue) begin
      range_error = (wdata[8:6] == 3'd0) || (wdata[8:6] > 3'd5) || (wdata[13:10] >= 4'(NUM_CARRIERS));
    end
  end

  assign access_error = ~mapped | (write & (read_only | range_error));
  assign control_word = word[3:0] inside {WORD_SF_LENGTH, WORD_CARRIER_ENABLE, WORD_HDR_GAIN, WORD_SF_FORMAT,
                                          WORD_IRQ_ENABLE};
  assign write_ok = (state == DECODE) & decode_second & write & ~access_error;

  // handshake and queue-table sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!decode_second) begin
            state <= DECODE;
          end else if (in_queue && !access_error) begin
            state <= QUEUE_REQ;
          end else begin
            state <= ACK;
          end
        end
        QUEUE_REQ: begin
          if (reg_ready) begin
            state <= QUEUE_WAIT;
          end
        end
        QUEUE_WAIT: begin
          if (reg_done) begin
            state <= ACK;
          end
        end
        // ack, held until the request falls
        default: begin
          if (!req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response, held while ack is high; no reset, so that a symbol reset cannot change a response that the
  // fabric side is taking on an acknowledge already synchronized
  always_ff @(posedge clk) begin
    if (state == DECODE && decode_second) begin
      hs_rdata <= read_data;
      hs_error <= access_error;
    end else if (state == QUEUE_WAIT && reg_done) begin
      hs_rdata <= reg_rdata & (word[0] ? QUEUE_W1_MASK : QUEUE_W0_MASK);
      hs_error <= reg_error;
    end
  end

  // write strobes
  assign control_next = write_ok & in_control & control_word;
  assign credit_next = write_ok & in_credit;
  assign pl_next = write_ok & in_pl;
  assign sf_next = write_ok & in_sf;
  assign modcod_next = write_ok & in_modcod;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      credit_write <= 1'b0;
      pl_write <= 1'b0;
      sf_write <= 1'b0;
      modcod_write <= 1'b0;
      irq_clear <= 1'b0;
      drop_clear <= 1'b0;
      underrun_clear <= 1'b0;
      early_clear <= 1'b0;
    end else begin
      control_write <= control_next;
      credit_write <= credit_next;
      pl_write <= pl_next;
      sf_write <= sf_next;
      modcod_write <= modcod_next;
      irq_clear <= write_ok & in_control & (word[3:0] == WORD_IRQ_STATUS);
      drop_clear <= write_ok & in_control & (word[3:0] == WORD_DROP_COUNT);
      underrun_clear <= write_ok & in_control & (word[3:0] == WORD_UNDERRUN_COUNT);
      early_clear <= write_ok & in_control & (word[3:0] == WORD_EARLY_COUNT);
    end
  end

  // gate enables, copies of the strobes that are set in reset
  // The gates stay open in reset, so that a simulation that starts in reset without a reset edge still loads
  // the reset values, and no path runs from the reset tree to an enable pin. They also pass the first edge
  // after release, so each group loads only while its strobe is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      credit_enable <= 1'b1;
      pl_enable <= 1'b1;
      sf_enable <= 1'b1;
      modcod_enable <= 1'b1;
    end else begin
      control_enable <= control_next;
      credit_enable <= credit_next;
      pl_enable <= pl_next;
      sf_enable <= sf_next;
      modcod_enable <= modcod_next;
    end
  end

  sfa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sfa_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (credit_enable),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  sfa_clock_gate u_pl_gate (
    .clk         (clk),
    .enable      (pl_enable),
    .test_enable (scan_en),
    .gated_clk   (pl_clk)
  );

  sfa_clock_gate u_sf_gate (
    .clk         (clk),
    .enable      (sf_enable),
    .test_enable (scan_en),
    .gated_clk   (sf_clk)
  );

  sfa_clock_gate u_modcod_gate (
    .clk         (clk),
    .enable      (modcod_enable),
    .test_enable (scan_en),
    .gated_clk   (modcod_clk)
  );

  // control group
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_length <= SF_LENGTH_BITS'(SF_CUS_DEFAULT);
      carrier_enable <= '0;
      hdr_gain <= GAIN_BITS'(1024);
      sosf_row <= '0;
      sffi_format <= '0;
      irq_enable <= '0;
    end else if (control_write) begin
      if (word[3:0] == WORD_SF_LENGTH) begin
        sf_length <= wdata[SF_LENGTH_BITS-1:0];
      end
      if (word[3:0] == WORD_CARRIER_ENABLE) begin
        carrier_enable <= wdata[NUM_CARRIERS-1:0];
      end
      if (word[3:0] == WORD_HDR_GAIN) begin
        hdr_gain <= wdata[GAIN_BITS-1:0];
      end
      if (word[3:0] == WORD_SF_FORMAT) begin
        sosf_row <= wdata[7:0];
        sffi_format <= wdata[11:8];
      end
      if (word[3:0] == WORD_IRQ_ENABLE) begin
        irq_enable <= wdata[3:0];
      end
    end
  end

  // carrier groups
  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_limit <= {NUM_CARRIERS{CREDIT_DEFAULT}};
    end else if (credit_write) begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (word[3:0] == 4'(c)) begin
          credit_limit[c] <= wdata[6:0];
        end
      end
    end
  end

  always_ff @(posedge pl_clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_init <= {NUM_CARRIERS{SCRAMBLER_BITS'(1)}};
    end else if (pl_write) begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (word[3:0] == 4'(c)) begin
          pl_init[c] <= wdata[SCRAMBLER_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge sf_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_init <= {NUM_CARRIERS{SCRAMBLER_BITS'(1)}};
    end else if (sf_write) begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (word[3:0] == 4'(c)) begin
          sf_init[c] <= wdata[SCRAMBLER_BITS-1:0];
        end
      end
    end
  end

  // modcod table; bit 11 of an entry is not stored
  always_ff @(posedge modcod_clk or negedge rst_n) begin
    if (!rst_n) begin
      modcod_store <= '0;
    end else if (modcod_write) begin
      modcod_store[word[5:0]] <= {wdata[15:12], wdata[10:0]};
    end
  end

  for (genvar m = 0; m < NUM_MODCODS; m++) begin : g_modcod
    assign modcod_table[m] = {modcod_store[m][14:11], 1'b0, modcod_store[m][10:0]};
  end

  // event counts, registered at the inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_events <= '0;
      underrun_events <= '0;
      early_events <= '0;
      late_event <= 1'b0;
    end else begin
      drop_events <= {1'b0, ingress_drop} + {1'b0, scheduler_drop};
      underrun_events <= count_events(underrun);
      early_events <= count_events(early_strobe);
      late_event <= |late_strobe;
    end
  end

  assign irq_events = {late_event, early_events != '0, drop_events != '0, underrun_events != '0};

  // counters and interrupt; an event in the cycle of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      underrun_count <= '0;
      early_count <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      drop_count <= saturate_add(drop_clear ? '0 : drop_count, EVENT_BITS'(drop_events));
      underrun_count <= saturate_add(underrun_clear ? '0 : underrun_count, underrun_events);
      early_count <= saturate_add(early_clear ? '0 : early_count, early_events);
      irq_status <= (irq_status & ~(irq_clear ? wdata[3:0] : 4'd0)) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
