`timescale 1ns/1ps

module read_path_tb
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
);

  localparam int FRAME_WORDS = 507;
  localparam int FRAME_PAGES = 8;
  localparam int HEADER_CYCLES = 45;
  localparam int FLOOD_CYCLES = 400;
  localparam int FRAME_TIMEOUT = 4000;
  localparam int READER_WORDS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   failures [string];

  // count every failure, and print only the first few of each check
  function automatic bit report(input string check);
    errors++;
    failures[check]++;
    return failures[check] <= 3;
  endfunction

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // word stored at each bank address
  function automatic logic [31:0] bank_word(input int bank, input int addr);
    return {4'(bank), 9'(addr), 3'b101, ~4'(bank), ~9'(addr), 3'b010};
  endfunction

  function automatic int bank_group(input int bank);
    return 2 * (bank / 6) + bank % 2;
  endfunction

  function automatic int group_bank(input int group, input int slot);
    return 6 * (group / 2) + 2 * slot + group % 2;
  endfunction

  // first row of each lane's page chain; page p lies in pair p mod 6 at row p div 6
  function automatic int first_row(input int lane);
    return (2 * lane) % 16;
  endfunction

  // write port
  logic [NUM_PAIRS-1:0]      write_pair_en = '0;
  logic [BANK_ADDR_BITS-1:0] write_addr = '0;
  logic [63:0]               write_data = '0;

  // requests of the lane readers and of the flood requesters
  logic [NUM_CARRIERS-1:0]                     reader_valid;
  logic [NUM_CARRIERS-1:0][3:0]                reader_bank;
  logic [NUM_CARRIERS-1:0][BANK_ADDR_BITS-1:0] reader_addr;
  logic [NUM_CARRIERS-1:0]                     flood_valid;
  logic [NUM_CARRIERS-1:0][3:0]                flood_bank;
  logic [NUM_CARRIERS-1:0][BANK_ADDR_BITS-1:0] flood_addr;
  logic [NUM_CARRIERS-1:0]                     source_valid;
  logic [NUM_CARRIERS-1:0][3:0]                source_bank;
  logic [NUM_CARRIERS-1:0][BANK_ADDR_BITS-1:0] source_addr;
  logic [NUM_CARRIERS-1:0]                     held;

  logic flood = 1'b0;
  int   flood_group = 0;

  assign source_valid = flood ? flood_valid : reader_valid;
  assign source_bank = flood ? flood_bank : reader_bank;
  assign source_addr = flood ? flood_addr : reader_addr;

  // A build with READ_PATH_SLOW_GROUP lets read group 0 grant only in every other cycle, which
  // halves its rate to 0.5 words a cycle. The detect run uses it to show that the checks fail.
  always_comb begin
    for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
`ifdef READ_PATH_SLOW_GROUP
      held[lane] = cycle % 2 == 1 && bank_group(int'(source_bank[lane])) == 0;
`else
      held[lane] = 1'b0;
`endif
    end
  end

  // crossbar and bank array
  logic [NUM_CARRIERS-1:0]                         request_valid;
  logic [NUM_CARRIERS-1:0]                         request_grant;
  logic [NUM_READ_GROUPS-1:0]                      group_read_valid;
  logic [NUM_READ_GROUPS-1:0][GROUP_SLOT_BITS-1:0] group_read_slot;
  logic [NUM_READ_GROUPS-1:0][BANK_ADDR_BITS-1:0]  group_read_addr;
  logic [NUM_READ_GROUPS-1:0][31:0]                group_read_data;
  logic [NUM_CARRIERS-1:0]                         response_valid;
  logic [NUM_CARRIERS-1:0][31:0]                   response_data;

  assign request_valid = source_valid & ~held;

  sfa_read_xbar #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_read_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_bank     (source_bank),
    .request_addr     (source_addr),
    .request_grant    (request_grant),
    .group_read_valid (group_read_valid),
    .group_read_slot  (group_read_slot),
    .group_read_addr  (group_read_addr),
    .group_read_data  (group_read_data),
    .response_valid   (response_valid),
    .response_data    (response_data)
  );

  sfa_bank_array u_bank_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .write_pair_en    (write_pair_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .group_read_valid (group_read_valid),
    .group_read_slot  (group_read_slot),
    .group_read_addr  (group_read_addr),
    .group_read_data  (group_read_data)
  );

  // frame control, common to every lane so that all start together
  logic frame_start = 1'b0;
  logic frame_finish = 1'b0;
  int   frame_pair = 0;

  logic [NUM_CARRIERS-1:0] take;
  logic [NUM_CARRIERS-1:0] take_empty;
  logic [NUM_CARRIERS-1:0] idle;
  logic [NUM_CARRIERS-1:0] consuming;
  logic [NUM_CARRIERS-1:0] frame_taken;
  int                      taken [NUM_CARRIERS];
  int                      fill [NUM_CARRIERS];
  int                      lowest_fill;
  int                      worst_wait [2];
  int                      lane_lowest_fill [NUM_CARRIERS];
  int                      lane_worst_wait [NUM_CARRIERS][2];

  for (genvar lane = 0; lane < NUM_CARRIERS; lane++) begin : g_lane

    logic [31:0]                take_data;
    logic [PAGE_BITS-1:0]       status_page;
    logic [PAGE_BITS-1:0]       status_next;
    logic                       status_next_valid;
    logic [BEAT_COUNT_BITS-1:0] status_beats;
    logic                       status_last;

    sfa_lane_reader u_reader (
      .clk               (clk),
      .rst_n             (rst_n),
      .start             (frame_start),
      .start_page        (PAGE_BITS'(6 * first_row(lane) + frame_pair)),
      .start_size        (SIZE_SHORT),
      .finish            (frame_finish),
      .take              (take[lane]),
      .take_data         (take_data),
      .take_empty        (take_empty[lane]),
      .drop_valid        (1'b0),
      .drop_page         ('0),
      .drop_ready        (),
      .idle              (idle[lane]),
      .read_valid        (reader_valid[lane]),
      .read_bank         (reader_bank[lane]),
      .read_addr         (reader_addr[lane]),
      .read_grant        (request_grant[lane] && !flood),
      .response_valid    (response_valid[lane] && !flood),
      .response_data     (response_data[lane]),
      .status_page       (status_page),
      .status_next       (status_next),
      .status_next_valid (status_next_valid),
      .status_beats      (status_beats),
      .status_last       (status_last),
      .free_valid        (),
      .free_page         (),
      .free_ack          (1'b1),
      .release_valid     (),
      .release_page      (),
      .release_ack       (1'b1)
    );

    // page state: every page written whole, linked to the next row of the same pair
    always_ff @(posedge clk) begin
      automatic int row = int'(status_page) / 6;
      automatic int index = (row - first_row(lane) + 16) % 16;
      status_next <= PAGE_BITS'(6 * ((row + 1) % 16) + frame_pair);
      status_next_valid <= index + 1 < FRAME_PAGES;
      status_last <= index + 1 == FRAME_PAGES;
      status_beats <= BEAT_COUNT_BITS'(BEATS_PER_PAGE);
    end

    // bit extractor at 6 bits a cycle, from the end of the PLHEADER
    int header_left;
    int bits;

    assign take[lane] = consuming[lane] && taken[lane] < FRAME_WORDS && bits < 6;
    assign frame_taken[lane] = taken[lane] == FRAME_WORDS;

    always_ff @(posedge clk) begin
      if (frame_start) begin
        header_left <= HEADER_CYCLES;
        consuming[lane] <= 1'b0;
        taken[lane] <= 0;
        bits <= 0;
        fill[lane] <= 0;
      end else begin
        if (header_left > 0) begin
          header_left <= header_left - 1;
          consuming[lane] <= header_left == 1;
        end
        if (consuming[lane]) begin
          bits <= bits + (take[lane] ? 32 : 0) - 6;
        end
        taken[lane] <= taken[lane] + int'(take[lane]);
        fill[lane] <= fill[lane] + int'(response_valid[lane] && !flood) - int'(take[lane]);
      end
    end

    // word expected at the extractor
    logic [31:0] expected_word;

    always_comb begin
      automatic int page = taken[lane] / 64;
      automatic int offset = taken[lane] % 64;
      automatic int row = (first_row(lane) + page) % 16;
      expected_word = bank_word(2 * frame_pair + offset % 2, 32 * row + offset / 2);
    end

    fifo_never_empty: assert property (@(posedge clk) disable iff (!rst_n)
      (consuming[lane] && !frame_taken[lane]) |-> !take_empty[lane])
      else if (report("fifo_never_empty")) begin
        $error("lane %0d word FIFO runs empty at word %0d of the frame in pair %0d", lane, $sampled(taken[lane]),
               frame_pair);
      end

    take_word: assert property (@(posedge clk) disable iff (!rst_n)
      (take[lane] && !take_empty[lane]) |-> take_data == expected_word)
      else if (report("take_word")) begin
        $error("lane %0d word %0d of the frame in pair %0d is %h, expected %h", lane, $sampled(taken[lane]),
               frame_pair, $sampled(take_data), $sampled(expected_word));
      end

    // The fill falls at the frame's end, once the reader has no more words to fetch.
    always_ff @(posedge clk) begin
      if (take[lane] && taken[lane] + READER_WORDS < FRAME_WORDS && fill[lane] < lane_lowest_fill[lane]) begin
        lane_lowest_fill[lane] <= fill[lane];
      end
    end

    // flood: every lane asks one read group as often as a lane can, once in two cycles
    int flood_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flood_valid[lane] <= 1'b0;
        flood_bank[lane] <= '0;
        flood_addr[lane] <= '0;
        flood_count <= 0;
      end else if (!flood) begin
        flood_valid[lane] <= 1'b0;
      end else if (!flood_valid[lane]) begin
        flood_valid[lane] <= 1'b1;
        flood_bank[lane] <= 4'(group_bank(flood_group, (lane + flood_count) % 3));
        flood_addr[lane] <= BANK_ADDR_BITS'($urandom);
        flood_count <= flood_count + 1;
      end else if (request_grant[lane]) begin
        flood_valid[lane] <= 1'b0;
      end
    end

    // each word returned to the lane comes from the bank and address that it was granted
    logic [2:0]                     grant_pipe;
    logic [2:0][3:0]                bank_pipe;
    logic [2:0][BANK_ADDR_BITS-1:0] addr_pipe;

    always_ff @(posedge clk) begin
      grant_pipe <= {grant_pipe[1:0], request_valid[lane] && request_grant[lane]};
      bank_pipe <= {bank_pipe[1:0], source_bank[lane]};
      addr_pipe <= {addr_pipe[1:0], source_addr[lane]};
    end

    response_word: assert property (@(posedge clk) disable iff (!rst_n)
      response_valid[lane] |-> grant_pipe[2]
                               && response_data[lane] == bank_word(int'(bank_pipe[2]), int'(addr_pipe[2])))
      else if (report("response_word")) begin
        $error("lane %0d gets word %h, expected %h from bank %0d address %0d", lane, $sampled(response_data[lane]),
               bank_word(int'($sampled(bank_pipe[2])), int'($sampled(addr_pipe[2]))), $sampled(bank_pipe[2]),
               $sampled(addr_pipe[2]));
      end

    // grant wait, measured where the lane holds its request
    int waited;

    always_ff @(posedge clk) begin
      if (!rst_n || !source_valid[lane] || request_grant[lane]) begin
        waited <= 0;
      end else begin
        waited <= waited + 1;
      end
      if (rst_n && source_valid[lane] && waited > lane_worst_wait[lane][flood]) begin
        lane_worst_wait[lane][flood] <= waited;
      end
    end

    grant_bound: assert property (@(posedge clk) disable iff (!rst_n)
      source_valid[lane] |-> waited <= NUM_CARRIERS - 1)
      else if (report("grant_bound")) begin
        $error("lane %0d has waited %0d cycles for its grant, more than %0d", lane, $sampled(waited),
               NUM_CARRIERS - 1);
      end

  end

  // sequence
  task automatic preload();
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int addr = 0; addr < 512; addr++) begin
        @(posedge clk);
        write_pair_en <= NUM_PAIRS'(1) << pair;
        write_addr <= BANK_ADDR_BITS'(addr);
        write_data <= {bank_word(2 * pair, addr), bank_word(2 * pair + 1, addr)};
      end
    end
    @(posedge clk);
    write_pair_en <= '0;
    repeat (2) @(posedge clk);
  endtask

  task automatic run_frame(input int pair);
    int start_cycle;
    frame_pair = pair;
    @(posedge clk);
    frame_start <= 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    frame_start <= 1'b0;
    @(posedge clk);
    while (!(&frame_taken) && cycle - start_cycle < FRAME_TIMEOUT) begin
      @(posedge clk);
    end
    if (!(&frame_taken)) begin
      errors++;
      $error("the frames in pair %0d did not end within %0d cycles", pair, FRAME_TIMEOUT);
    end
    frame_finish <= 1'b1;
    @(posedge clk);
    frame_finish <= 1'b0;
    repeat (8) @(posedge clk);
    if (!(&idle)) begin
      errors++;
      $error("lane readers %b are not idle after the frames in pair %0d", idle, pair);
    end
    $display("pair %0d: %0d lanes read %0d words each in %0d cycles", pair, NUM_CARRIERS, FRAME_WORDS,
             cycle - start_cycle);
  endtask

  task automatic run_flood(input int group);
    flood_group = group;
    @(posedge clk);
    flood <= 1'b1;
    repeat (FLOOD_CYCLES) @(posedge clk);
    flood <= 1'b0;
    repeat (6) @(posedge clk);
    $display("group %0d: %0d lanes asked it once in two cycles for %0d cycles", group, NUM_CARRIERS,
             FLOOD_CYCLES);
  endtask

  initial begin
    foreach (lane_lowest_fill[lane]) begin
      lane_lowest_fill[lane] = 1000;
      lane_worst_wait[lane][0] = 0;
      lane_worst_wait[lane][1] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    preload();

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      run_frame(pair);
    end
    for (int group = 0; group < NUM_READ_GROUPS; group++) begin
      run_flood(group);
    end

    // each lane keeps its own extremes, reduced here
    lowest_fill = 1000;
    worst_wait[0] = 0;
    worst_wait[1] = 0;
    foreach (lane_lowest_fill[lane]) begin
      lowest_fill = lane_lowest_fill[lane] < lowest_fill ? lane_lowest_fill[lane] : lowest_fill;
      for (int pattern = 0; pattern < 2; pattern++) begin
        if (lane_worst_wait[lane][pattern] > worst_wait[pattern]) begin
          worst_wait[pattern] = lane_worst_wait[lane][pattern];
        end
      end
    end

    // both patterns must have reached the bound, or they did not align the lanes
    for (int pattern = 0; pattern < 2; pattern++) begin
      if (worst_wait[pattern] != NUM_CARRIERS - 1) begin
        errors++;
        $error("longest grant wait in the %s pattern is %0d cycles against the bound of %0d",
               pattern == 0 ? "pair" : "flood", worst_wait[pattern], NUM_CARRIERS - 1);
      end
    end

    $display("read path, %0d lanes: longest grant wait %0d cycles reading one pair, %0d flooding one group, bound %0d",
             NUM_CARRIERS, worst_wait[0], worst_wait[1], NUM_CARRIERS - 1);
    $display("read path, %0d lanes: lowest FIFO fill at a take %0d words", NUM_CARRIERS, lowest_fill);
    foreach (failures[check]) begin
      $display("read path, %0d lanes: %s failed %0d times", NUM_CARRIERS, check, failures[check]);
    end
    if (errors == 0) begin
      $display("READ PATH PASS");
    end else begin
      $display("READ PATH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
