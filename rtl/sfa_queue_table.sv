module sfa_queue_table
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic init_done,

  // ingress lookup of word 1 at a frame's first beat
  input  logic                    check_valid,
  input  logic [QUEUE_BITS-1:0]   check_queue,
  output logic                    check_ready,
  output logic                    check_done,
  output logic [CARRIER_BITS-1:0] check_carrier,
  output logic                    check_enable,
  output logic [2:0]              check_spread,
  output logic                    check_pilots,

  // ingress enqueue
  input  logic                   enqueue_valid,
  input  logic [QUEUE_BITS-1:0]  enqueue_queue,
  input  logic [PAGE_BITS-1:0]   enqueue_page,
  input  logic [MODCOD_BITS-1:0] enqueue_modcod,
  output logic                   enqueue_ready,

  // scheduler dequeue
  input  logic                  dequeue_valid,
  input  logic [QUEUE_BITS-1:0] dequeue_queue,
  output logic                  dequeue_ready,
  output logic                  dequeue_done,
  output logic                  dequeue_empty,
  output logic [PAGE_BITS-1:0]  dequeue_page,

  // register access (word 0 read-only, word 1 read-write)
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [QUEUE_BITS-1:0] reg_queue,
  input  logic                  reg_word,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ready,
  output logic                  reg_done,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,

  // queues in use elsewhere, for the carrier-change check
  input  logic [NUM_CARRIERS-1:0]                      open_valid,
  input  logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0]      open_queue,
  // a lane holds the register access's queue; two edges behind reg_queue, which is held
  input  logic                                         lane_busy,

  // copies for the scheduler
  output logic [NUM_QUEUES-1:0]                   queue_nonempty,
  output logic [NUM_QUEUES-1:0]                   queue_enabled,
  output logic [NUM_QUEUES-1:0][CARRIER_BITS-1:0] queue_carrier
);

  // word 0 is {depth, 0, tail, 0, head}, word 1 is {enable, carrier, pilots, spread, modcod}
  localparam int WORD0_BITS = 23;
  localparam int WORD1_BITS = 15;
  localparam logic [WORD1_BITS-1:0] WORD1_SWEPT = 15'h0040;

  localparam logic [1:0] OP_CHECK = 2'd0;
  localparam logic [1:0] OP_ENQUEUE = 2'd1;
  localparam logic [1:0] OP_DEQUEUE = 2'd2;
  localparam logic [1:0] OP_ACCESS = 2'd3;

  // initialization sweep
  logic [QUEUE_BITS-1:0] sweep_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_queue <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_queue <= sweep_queue + 1'b1;
      if (sweep_queue == '1) begin
        init_done <= 1'b1;
      end
    end
  end

  // round-robin arbitration over check, enqueue, dequeue and register access
  logic [3:0] request;
  logic [3:0] masked_request;
  logic [3:0] priority_mask;
  logic [3:0] grant;
  logic       accept;

  assign request = {reg_valid, dequeue_valid, enqueue_valid, check_valid} & {4{init_done}};
  assign masked_request = request & priority_mask;

  always_comb begin
    grant = '0;
    if (masked_request != '0) begin
      for (int i = 3; i >= 0; i--) begin
        if (masked_request[i]) begin
          grant = '0;
          grant[i] = 1'b1;
        end
      end
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (request[i]) begin
          grant = '0;
          grant[i] = 1'b1;
        end
      end
    end
  end

  assign accept = |grant;
  assign check_ready = grant[0];
  assign enqueue_ready = grant[1];
  assign dequeue_ready = grant[2];
  assign reg_ready = grant[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (accept) begin
      priority_mask <= {|grant[2:0], |grant[1:0], grant[0], 1'b0};
    end
  end

  logic [1:0]            granted_op;
  logic [QUEUE_BITS-1:0] granted_queue;

  assign granted_op = {grant[3] | grant[2], grant[3] | grant[1]};
  assign granted_queue = ({QUEUE_BITS{grant[0]}} & check_queue)
                       | ({QUEUE_BITS{grant[1]}} & enqueue_queue)
                       | ({QUEUE_BITS{grant[2]}} & dequeue_queue)
                       | ({QUEUE_BITS{grant[3]}} & reg_queue);

  // pipeline: stage 1 drives the read address, stage 2 waits for the macro, stage 3 merges and computes
  logic                   stage1_valid;
  logic [1:0]             stage1_op;
  logic [QUEUE_BITS-1:0]  stage1_queue;
  logic [PAGE_BITS-1:0]   stage1_page;
  logic [MODCOD_BITS-1:0] stage1_modcod;
  logic                   stage1_write;
  logic                   stage1_word;
  logic [WORD1_BITS-1:0]  stage1_wdata;

  logic                   stage2_valid;
  logic [1:0]             stage2_op;
  logic [QUEUE_BITS-1:0]  stage2_queue;
  logic [PAGE_BITS-1:0]   stage2_page;
  logic [MODCOD_BITS-1:0] stage2_modcod;
  logic                   stage2_write;
  logic                   stage2_word;
  logic [WORD1_BITS-1:0]  stage2_wdata;

  logic                   stage3_valid;
  logic [1:0]             stage3_op;
  logic [QUEUE_BITS-1:0]  stage3_queue;
  logic [PAGE_BITS-1:0]   stage3_page;
  logic [MODCOD_BITS-1:0] stage3_modcod;
  logic                   stage3_write;
  logic                   stage3_word;
  logic [WORD1_BITS-1:0]  stage3_wdata;
  logic [2:0]             stage3_forward;
  logic                   stage3_in_use;
  logic [WORD0_BITS-1:0]  stage3_read0;
  logic [WORD1_BITS-1:0]  stage3_read1;

  // results of the last three ops, newest first, for forwarding
  logic [1:0]                        history_valid;
  logic [1:0][QUEUE_BITS-1:0]        history_queue;
  logic [2:0][WORD0_BITS-1:0]        history_word0;
  logic [2:0][WORD1_BITS-1:0]        history_word1;
  logic                              history_write0;
  logic                              history_write1;

  // macro ports, each address pin driven by its own register
  logic                  word0_write_en;
  logic [7:0]            word0_write_addr;
  logic [WORD0_BITS-1:0] word0_write_data;
  logic                  word0_read_en;
  logic [7:0]            word0_read_addr;
  logic [31:0]           word0_read_data;
  logic                  word1_write_en;
  logic [7:0]            word1_write_addr;
  logic [WORD1_BITS-1:0] word1_write_data;
  logic                  word1_read_en;
  logic [7:0]            word1_read_addr;
  logic [31:0]           word1_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage1_op <= granted_op;
      stage1_queue <= granted_queue;
      stage1_page <= enqueue_page;
      stage1_modcod <= enqueue_modcod;
      stage1_write <= reg_write;
      stage1_word <= reg_word;
      stage1_wdata <= reg_wdata[WORD1_BITS-1:0];
    end
    stage2_op <= stage1_op;
    stage2_queue <= stage1_queue;
    stage2_page <= stage1_page;
    stage2_modcod <= stage1_modcod;
    stage2_write <= stage1_write;
    stage2_word <= stage1_word;
    stage2_wdata <= stage1_wdata;
    stage3_op <= stage2_op;
    stage3_queue <= stage2_queue;
    stage3_page <= stage2_page;
    stage3_modcod <= stage2_modcod;
    stage3_write <= stage2_write;
    stage3_word <= stage2_word;
    stage3_wdata <= stage2_wdata;
    stage3_read0 <= word0_read_data[WORD0_BITS-1:0];
    stage3_read1 <= word1_read_data[WORD1_BITS-1:0];
  end

  // read ports; a queue written back by stage 3 at this edge reaches the macro in the same cycle as this
  // read, so the read is skipped and the value comes from the history instead
  logic read_needed;

  assign read_needed = accept & ~(stage3_valid & (stage3_queue == granted_queue));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_read_en <= 1'b0;
      word1_read_en <= 1'b0;
      word0_read_addr <= '0;
      word1_read_addr <= '0;
    end else begin
      word0_read_en <= read_needed;
      word1_read_en <= read_needed;
      if (accept) begin
        word0_read_addr <= granted_queue;
        word1_read_addr <= granted_queue;
      end
    end
  end

  // forwarding choice, made one cycle early against the ops ahead
  logic [2:0] stage2_match;
  logic       stage2_in_use;

  assign stage2_match[0] = stage3_valid & (stage3_queue == stage2_queue);
  assign stage2_match[1] = history_valid[0] & (history_queue[0] == stage2_queue);
  assign stage2_match[2] = history_valid[1] & (history_queue[1] == stage2_queue);

  // a dequeued frame reaches its lane's ticket register some cycles after it leaves the queue, so
  // recent dequeues and one ahead in the pipeline count as in use until the lane shows the queue
  localparam int RECENT_DEQUEUES = 8;

  logic [RECENT_DEQUEUES-1:0]                 recent_valid;
  logic [RECENT_DEQUEUES-1:0][QUEUE_BITS-1:0] recent_queue;
  logic                                       dequeue_commit;

  always_comb begin
    stage2_in_use = stage3_valid & (stage3_op == OP_DEQUEUE) & (stage3_queue == stage2_queue);
    if (stage2_op == OP_ACCESS && lane_busy) begin
      stage2_in_use = 1'b1;
    end
    for (int k = 0; k < RECENT_DEQUEUES; k++) begin
      if (recent_valid[k] && recent_queue[k] == stage2_queue) begin
        stage2_in_use = 1'b1;
      end
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (open_valid[c] && open_queue[c] == stage2_queue) begin
        stage2_in_use = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage3_forward[0] <= stage2_match[0];
    stage3_forward[1] <= stage2_match[1] & ~stage2_match[0];
    stage3_forward[2] <= stage2_match[2] & ~stage2_match[1] & ~stage2_match[0];
    stage3_in_use <= stage2_in_use;
  end

  // stage 3: current value of the entry
  logic [WORD0_BITS-1:0] current0;
  logic [WORD1_BITS-1:0] current1;
  logic                  from_macro;

  assign from_macro = ~|stage3_forward;
  assign current0 = ({WORD0_BITS{stage3_forward[0]}} & history_word0[0])
                  | ({WORD0_BITS{stage3_forward[1]}} & history_word0[1])
                  | ({WORD0_BITS{stage3_forward[2]}} & history_word0[2])
                  | ({WORD0_BITS{from_macro}} & stage3_read0);
  assign current1 = ({WORD1_BITS{stage3_forward[0]}} & history_word1[0])
                  | ({WORD1_BITS{stage3_forward[1]}} & history_word1[1])
                  | ({WORD1_BITS{stage3_forward[2]}} & history_word1[2])
                  | ({WORD1_BITS{from_macro}} & stage3_read1);

  logic [PAGE_BITS-1:0]    head;
  logic [PAGE_BITS-1:0]    tail;
  logic [PAGE_BITS-1:0]    depth;
  logic                    empty;
  logic [CARRIER_BITS-1:0] carrier;

  assign head = current0[6:0];
  assign tail = current0[14:8];
  assign depth = current0[22:16];
  assign empty = depth == '0;
  assign carrier = current1[13:10];

  // frame links: the next frame of a queue, kept with the frame's first page
  localparam int TABLE_SIZE = 1 << PAGE_BITS;

  logic [NUM_PAGES-1:0][PAGE_BITS-1:0]  frame_link;
  logic [TABLE_SIZE-1:0][PAGE_BITS-1:0] link_table;

  // a head read from the macro is not bounded, so the read goes through a table padded to its range
  assign link_table = {{(TABLE_SIZE - NUM_PAGES) * PAGE_BITS{1'b0}}, frame_link};

  // stage 3: operation
  logic                  do_enqueue;
  logic                  do_dequeue;
  logic                  do_check;
  logic                  do_access;
  logic                  write_spread_bad;
  logic                  write_carrier_bad;
  logic                  carrier_locked;
  logic                  access_error;
  logic                  link_write;
  logic                  next_write0;
  logic                  next_write1;
  logic [WORD0_BITS-1:0] next0;
  logic [WORD1_BITS-1:0] next1;

  assign do_enqueue = stage3_valid & (stage3_op == OP_ENQUEUE);
  assign do_dequeue = stage3_valid & (stage3_op == OP_DEQUEUE);
  assign do_check = stage3_valid & (stage3_op == OP_CHECK);
  assign do_access = stage3_valid & (stage3_op == OP_ACCESS);

  assign write_spread_bad = (stage3_wdata[8:6] == 3'd0) | (stage3_wdata[8:7] == 2'b11);
  assign write_carrier_bad = {28'd0, stage3_wdata[13:10]} >= NUM_CARRIERS;
  assign carrier_locked = (stage3_wdata[13:10] != carrier) & (~empty | stage3_in_use);
  assign access_error = stage3_write & (~stage3_word | write_spread_bad | write_carrier_bad | carrier_locked);

  assign link_write = do_enqueue & ~empty;

  always_comb begin
    next0 = current0;
    next1 = current1;
    next_write0 = 1'b0;
    next_write1 = 1'b0;
    if (do_enqueue) begin
      next0[22:16] = depth + 1'b1;
      next0[14:8] = stage3_page;
      if (empty) begin
        next0[6:0] = stage3_page;
      end
      next1[5:0] = stage3_modcod;
      next_write0 = 1'b1;
      next_write1 = 1'b1;
    end
    if (do_dequeue && !empty) begin
      next0[22:16] = depth - 1'b1;
      next0[6:0] = link_table[head];
      next_write0 = 1'b1;
    end
    if (do_access && stage3_write && !access_error) begin
      next1 = stage3_wdata;
      next_write1 = 1'b1;
    end
  end

  // reset so that the head left behind by the last dequeue reads back defined
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_link <= '0;
    end else if (link_write) begin
      for (int page = 0; page < NUM_PAGES; page++) begin
        if (tail == PAGE_BITS'(page)) begin
          frame_link[page] <= stage3_page;
        end
      end
    end
  end

  assign dequeue_commit = do_dequeue & ~empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[RECENT_DEQUEUES-2:0], dequeue_commit};
    end
  end

  always_ff @(posedge clk) begin
    recent_queue <= {recent_queue[RECENT_DEQUEUES-2:0], stage3_queue};
  end

  // history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_write0 <= 1'b0;
      history_write1 <= 1'b0;
    end else begin
      history_valid <= {history_valid[0], stage3_valid};
      history_write0 <= next_write0;
      history_write1 <= next_write1;
    end
  end

  always_ff @(posedge clk) begin
    history_queue <= {history_queue[0], stage3_queue};
    history_word0 <= {history_word0[1:0], next0};
    history_word1 <= {history_word1[1:0], next1};
  end

  // write ports, loaded by the sweep or by stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_write_en <= 1'b0;
      word1_write_en <= 1'b0;
      word0_write_addr <= '0;
      word1_write_addr <= '0;
      word0_write_data <= '0;
      word1_write_data <= '0;
    end else if (!init_done) begin
      word0_write_en <= 1'b1;
      word1_write_en <= 1'b1;
      word0_write_addr <= sweep_queue;
      word1_write_addr <= sweep_queue;
      word0_write_data <= '0;
      word1_write_data <= WORD1_SWEPT;
    end else begin
      word0_write_en <= next_write0;
      word1_write_en <= next_write1;
      word0_write_addr <= stage3_queue;
      word1_write_addr <= stage3_queue;
      word0_write_data <= next0;
      word1_write_data <= next1;
    end
  end

  sfa_sram_256x32 u_word0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (word0_write_en),
    .write_addr (word0_write_addr),
    .write_data ({9'd0, word0_write_data}),
    .read_en    (word0_read_en),
    .read_addr  (word0_read_addr),
    .read_data  (word0_read_data)
  );

  sfa_sram_256x32 u_word1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (word1_write_en),
    .write_addr (word1_write_addr),
    .write_data ({17'd0, word1_write_data}),
    .read_en    (word1_read_en),
    .read_addr  (word1_read_addr),
    .read_data  (word1_read_data)
  );

  // answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_done <= 1'b0;
      dequeue_done <= 1'b0;
      reg_done <= 1'b0;
      check_carrier <= '0;
      check_enable <= 1'b0;
      check_spread <= '0;
      check_pilots <= 1'b0;
      dequeue_empty <= 1'b0;
      dequeue_page <= '0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      check_done <= do_check;
      dequeue_done <= do_dequeue;
      reg_done <= do_access;
      if (do_check) begin
        check_carrier <= carrier;
        check_enable <= current1[14];
        check_spread <= current1[8:6];
        check_pilots <= current1[9];
      end
      if (do_dequeue) begin
        dequeue_empty <= empty;
        dequeue_page <= head;
      end
      if (do_access) begin
        reg_error <= access_error;
        if (stage3_write) begin
          reg_rdata <= '0;
        end else if (stage3_word) begin
          reg_rdata <= {17'd0, current1};
        end else begin
          reg_rdata <= {9'd0, current0};
        end
      end
    end
  end

  // copies for the scheduler, one cycle behind the commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_nonempty <= '0;
      queue_enabled <= '0;
      queue_carrier <= '0;
    end else begin
      if (history_write0) begin
        queue_nonempty[history_queue[0]] <= history_word0[0][22:16] != '0;
      end
      if (history_write1) begin
        queue_enabled[history_queue[0]] <= history_word1[0][14];
        queue_carrier[history_queue[0]] <= history_word1[0][13:10];
      end
    end
  end

endmodule
