`timescale 1ns/1ps

module stream_bus_tb;
  import sfa_tb_pkg::*;

  localparam int NC = 8;

  localparam logic [15:0] A_SF_LENGTH = 16'h0008;
  localparam logic [15:0] A_CARRIER_ENABLE = 16'h000C;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] A_DROP_COUNT = 16'h0020;
  localparam logic [15:0] A_MODCOD = 16'h0100;
  localparam logic [15:0] A_QUEUE = 16'h0800;

  localparam int SHORT = 2;
  localparam int SHORT_BEATS = 254;
  localparam int HDR_GAIN = 1024;
  localparam int SF_LENGTH = 200;
  localparam int CREDIT_LIMIT = 96 / NC;
  localparam int LATER_FRAMES = 3;

  // one MODCOD for each role of a frame, told apart on the symbol bus by its gain
  localparam int M_DROPPED = 5;
  localparam int M_DISCARDED = 6;
  localparam int M_LATER = 7;
  localparam int GAIN_DROPPED = 400;
  localparam int GAIN_DISCARDED = 600;
  localparam int GAIN_LATER = 800;

  // symbol classes
  localparam int HEADER = 0;
  localparam int DROPPED = 1;
  localparam int DISCARDED = 2;
  localparam int LATER = 3;

  logic clk_sym = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic                 fec_tvalid = 1'b0;
  logic                 fec_tready;
  logic [63:0]          fec_tdata = '0;
  logic                 fec_tlast = 1'b0;
  logic [23:0]          fec_tuser = '0;
  logic                 fec_credit_valid;
  logic [3:0]           fec_credit_carrier;
  logic                 fec_link_up;
  logic                 sf_strobe = 1'b0;
  logic                 ahb_hsel = 1'b0;
  logic [15:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready;
  logic                 ahb_hreadyout;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hresp;
  logic                 ahb_irq;
  logic [48*NC-1:0]     sym_data;
  logic [NC-1:0]        sym_valid;
  logic [NC-1:0]        sym_sof;
  logic [15:0]          scan_out;

  // second slave on the bus: its data phase drives the bus ready
  bit other_slave = 0;
  bit other_ready = 1;
  assign ahb_hready = other_slave ? other_ready : ahb_hreadyout;

  atemoya_sfa dut (
    .clk_sym            (clk_sym),
    .clk_fab            (clk_fab),
    .rst_sym_n          (rst_sym_n),
    .rst_fab_n          (rst_fab_n),
    .fec_tvalid         (fec_tvalid),
    .fec_tready         (fec_tready),
    .fec_tdata          (fec_tdata),
    .fec_tlast          (fec_tlast),
    .fec_tuser          (fec_tuser),
    .fec_credit_valid   (fec_credit_valid),
    .fec_credit_carrier (fec_credit_carrier),
    .fec_link_up        (fec_link_up),
    .sf_strobe          (sf_strobe),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .sym_data           (sym_data),
    .sym_valid          (sym_valid),
    .sym_sof            (sym_sof),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  always #5.0 clk_sym = ~clk_sym;

  initial begin
    #3.1;
    forever #10.0 clk_fab = ~clk_fab;
  end

  string test_name = "";
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_sym) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // encoder model
  typedef struct {
    logic [63:0] data;
    logic [23:0] user;
    logic        last;
    bit          spend;
  } beat_t;

  beat_t stream [NC][$];
  int credits [NC];
  bit check_limit = 1;
  int page_carrier = -1;
  int rotation = 0;
  bit beat_taken;

  always @(posedge clk_sym) beat_taken <= fec_tvalid & fec_tready;

  // a credit is spent on every beat at a 32-beat boundary of its frame, whatever its page start says
  function automatic void add_frame(input int c, input int queue, input int size, input int modcod,
                                    input int beats, input int last_at = -1, input int page_start_at = -1,
                                    input int no_page_start_at = -1, input int carrier_field = -1);
    beat_t beat;
    logic [63:0] value;
    value = frame_seed(stream[c].size() + 1000 * c);
    for (int j = 0; j < beats; j++) begin
      value = xorshift(value);
      beat.data = value;
      beat.user = '0;
      beat.user[1:0] = 2'(size);
      beat.user[7:2] = 6'(modcod);
      beat.user[15:8] = 8'(queue);
      beat.user[19:16] = 4'(carrier_field < 0 ? c : carrier_field);
      beat.user[20] = (j % 32 == 0 || j == page_start_at) && j != no_page_start_at;
      beat.user[21] = (j == 0);
      beat.last = (j == last_at);
      beat.spend = (j % 32 == 0);
      stream[c].push_back(beat);
    end
  endfunction

  always @(negedge clk_sym) begin
    int c;
    if (beat_taken) begin
      void'(stream[page_carrier].pop_front());
      if (stream[page_carrier].size() == 0 || stream[page_carrier][0].spend) page_carrier = -1;
    end

    if (fec_link_up !== 1'b1) begin
      for (int k = 0; k < NC; k++) credits[k] = 0;
    end else if (fec_credit_valid === 1'b1) begin
      c = int'(fec_credit_carrier);
      credits[c]++;
      if (check_limit && credits[c] > CREDIT_LIMIT)
        fail($sformatf("carrier %0d holds %0d credits, above its limit %0d", c, credits[c], CREDIT_LIMIT));
    end

    if (page_carrier < 0 && fec_link_up === 1'b1) begin
      for (int n = 0; n < NC; n++) begin
        c = (rotation + n) % NC;
        if (credits[c] > 0 && stream[c].size() > 0) begin
          credits[c]--;
          page_carrier = c;
          rotation = (c + 1) % NC;
          break;
        end
      end
    end

    if (page_carrier >= 0) begin
      fec_tvalid = 1'b1;
      fec_tdata = stream[page_carrier][0].data;
      fec_tuser = stream[page_carrier][0].user;
      fec_tlast = stream[page_carrier][0].last;
    end else begin
      fec_tvalid = 1'b0;
      fec_tuser = '0;
      fec_tlast = 1'b0;
    end
  end

  function automatic bit stream_idle();
    if (page_carrier >= 0) return 0;
    for (int c = 0; c < NC; c++) if (stream[c].size() > 0) return 0;
    return 1;
  endfunction

  // superframe strobes, on time
  bit strobe_on = 0;
  longint strobe_next = 0;

  always @(negedge clk_sym) begin
    sf_strobe = 1'b0;
    if (strobe_on && cycle >= strobe_next) begin
      sf_strobe = 1'b1;
      strobe_next = cycle + 45 * SF_LENGTH;
    end
  end

  // symbol bus: every symbol is a header, pilot or dummy at HDR_GAIN or a QPSK payload symbol at
  // the gain of its frame's MODCOD, and scrambling only rotates it
  int level [4];
  int runs [NC][4];
  int run_class [NC];
  int odd_symbols [NC];

  initial begin
    level[HEADER] = rounded_gain(HDR_GAIN);
    level[DROPPED] = rounded_gain(GAIN_DROPPED);
    level[DISCARDED] = rounded_gain(GAIN_DISCARDED);
    level[LATER] = rounded_gain(GAIN_LATER);
    for (int c = 0; c < NC; c++) begin
      run_class[c] = -1;
      odd_symbols[c] = 0;
      for (int k = 0; k < 4; k++) runs[c][k] = 0;
    end
  end

  always @(negedge clk_sym) begin
    int i;
    int q;
    int found;
    for (int c = 0; c < NC; c++) begin
      if (sym_valid[c] !== 1'b1) run_class[c] = -1;
      else begin
        for (int s = 0; s < 2; s++) begin
          i = signed12(sym_data[48 * c + 24 * s +: 12]);
          q = signed12(sym_data[48 * c + 24 * s + 12 +: 12]);
          found = -1;
          for (int k = 0; k < 4; k++) if ((i == level[k] || i == -level[k]) && (q == level[k] || q == -level[k])) found = k;
          if (found < 0) begin
            if (odd_symbols[c] < 3) fail($sformatf("carrier %0d sends symbol (%0d, %0d), of no gain in use", c, i, q));
            odd_symbols[c]++;
          end else if (found != run_class[c]) begin
            run_class[c] = found;
            runs[c][found]++;
          end
        end
      end
    end
  end

  // AHB-Lite master, driving at the falling edge
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h0;
  endtask

  task automatic ahb_response(output logic [31:0] rdata, output bit error);
    int waits;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 40) $fatal(1, "AHB access got no response within 40 cycles");
      @(negedge clk_fab);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(negedge clk_fab);
    while (ahb_hready !== 1'b1) @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = wdata;
    ahb_response(rdata, error);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, addr, data, rdata, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(0, addr, 32'h0, data, error);
    if (error) fail($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", what, data, value));
  endtask

  function automatic logic [31:0] modcod_word(input int gain);
    return 32'(gain) | (32'd1 << 12) | (32'd1 << 15);
  endfunction

  function automatic logic [31:0] queue_word(input int carrier, input bit enable);
    return (32'd1 << 6) | (32'(carrier) << 10) | (32'(enable) << 14);
  endfunction

  task automatic wait_sym(input int cycles);
    repeat (cycles) @(negedge clk_sym);
  endtask

  task automatic wait_stream_idle(input int max_cycles, output bit idle);
    int n;
    n = 0;
    while (!stream_idle() && n < max_cycles) begin
      @(negedge clk_sym);
      n++;
    end
    idle = stream_idle();
  endtask

  task automatic start_up();
    #250.0;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    for (int n = 0; fec_link_up !== 1'b1; n++) begin
      if (n == 2000) $fatal(1, "fec_link_up did not rise");
      @(negedge clk_sym);
    end
    @(negedge clk_fab);
  endtask

  // frames dropped on a sequence error
  task automatic drop_setup();
    reg_write(A_SF_LENGTH, SF_LENGTH);
    reg_write(A_MODCOD + 4 * M_DROPPED, modcod_word(GAIN_DROPPED));
    reg_write(A_MODCOD + 4 * M_DISCARDED, modcod_word(GAIN_DISCARDED));
    reg_write(A_MODCOD + 4 * M_LATER, modcod_word(GAIN_LATER));
    for (int c = 0; c < NC; c++) begin
      reg_write(A_QUEUE + 16'(8 * (2 * c) + 4), queue_word(c, 1));
      reg_write(A_QUEUE + 16'(8 * (2 * c + 1) + 4), queue_word(c, 1));
    end
  endtask

  task automatic check_credits(input int carriers, input string when);
    for (int c = 0; c < carriers; c++)
      if (credits[c] != CREDIT_LIMIT)
        fail($sformatf("%s: carrier %0d holds %0d credits with no page held, expected %0d", when, c, credits[c], CREDIT_LIMIT));
  endtask

  // a frame dropped after its enqueue keeps its c + 1 written pages until the scheduler reaches it
  task automatic check_dead_pages(input int carriers, input string when);
    for (int c = 0; c < carriers; c++)
      if (credits[c] != CREDIT_LIMIT - (c + 1))
        fail($sformatf("%s: carrier %0d holds %0d credits, expected %0d with the dropped frame's %0d pages queued",
                       when, c, credits[c], CREDIT_LIMIT - (c + 1), c + 1));
  endtask

  // later frames: one sent while the carriers are disabled, then two after they are enabled
  task automatic later_frames(input int carriers, input int drops);
    bit idle;
    bit done;
    for (int c = 0; c < carriers; c++) add_frame(c, 2 * c, SHORT, M_LATER, SHORT_BEATS, SHORT_BEATS - 1);
    wait_stream_idle(4000, idle);
    wait_sym(200);
    reg_write(A_CARRIER_ENABLE, (1 << carriers) - 1);
    @(negedge clk_sym);
    strobe_next = cycle + 100;
    strobe_on = 1;
    for (int c = 0; c < carriers; c++) begin
      add_frame(c, 2 * c + 1, SHORT, M_LATER, SHORT_BEATS, SHORT_BEATS - 1);
      add_frame(c, 2 * c, SHORT, M_LATER, SHORT_BEATS, SHORT_BEATS - 1);
    end

    // each later frame starts a run of its gain, and the last run must end before the credits are counted
    done = 0;
    for (int n = 0; n < 40000 && !done; n++) begin
      @(negedge clk_sym);
      done = 1;
      for (int c = 0; c < carriers; c++)
        if (runs[c][LATER] < LATER_FRAMES || run_class[c] == LATER) done = 0;
    end
    if (!done) fail("the later frames were not all sent within 40000 cycles of the enable");
    wait_sym(500);

    for (int c = 0; c < carriers; c++) begin
      $display("carrier %0d: %0d later frames, %0d dropped and %0d discarded frames sent, %0d credits",
               c, runs[c][LATER], runs[c][DROPPED], runs[c][DISCARDED], credits[c]);
      if (runs[c][DROPPED] != 0) fail($sformatf("carrier %0d sent the dropped frame (MODCOD %0d) as a PLFRAME", c, M_DROPPED));
      if (runs[c][DISCARDED] != 0) fail($sformatf("carrier %0d sent the discarded frame (MODCOD %0d)", c, M_DISCARDED));
      if (runs[c][LATER] != LATER_FRAMES)
        fail($sformatf("carrier %0d sent %0d later frames, expected %0d", c, runs[c][LATER], LATER_FRAMES));
    end
    check_credits(carriers, "after the later frames");
    reg_expect(A_DROP_COUNT, drops, "DROP_COUNT after the later frames");
  endtask

  // frame A of 1 to 3 whole pages, cut by the frame start of B
  task automatic test_restart_drop();
    bit idle;
    logic [31:0] status;
    drop_setup();
    for (int c = 0; c < 3; c++) begin
      add_frame(c, 2 * c, SHORT, M_DROPPED, 32 * (c + 1));
      add_frame(c, 2 * c + 1, SHORT, M_DISCARDED, SHORT_BEATS, SHORT_BEATS - 1);
    end
    wait_stream_idle(4000, idle);
    if (!idle) fail("the encoder could not send the cut frames and their successors");
    wait_sym(300);
    check_dead_pages(3, "after the frame starts inside open frames");
    reg_expect(A_DROP_COUNT, 3, "DROP_COUNT after the frame starts inside open frames");
    reg_read(A_IRQ_STATUS, status);
    if (status[1] !== 1'b1) fail("IRQ_STATUS bit 1 not set by the drops");
    later_frames(3, 3);
  endtask

  // a short frame whose page p (1 to 7) begins with page start 0
  task automatic test_page_drop();
    bit idle;
    logic [31:0] status;
    drop_setup();
    for (int c = 0; c < 7; c++)
      add_frame(c, 2 * c, SHORT, M_DROPPED, SHORT_BEATS, SHORT_BEATS - 1, -1, 32 * (c + 1));
    wait_stream_idle(4000, idle);
    if (!idle) fail("the encoder could not send the frames with a missing page start");
    wait_sym(300);
    check_dead_pages(7, "after the missing page starts");
    reg_expect(A_DROP_COUNT, 7, "DROP_COUNT after the missing page starts");
    reg_read(A_IRQ_STATUS, status);
    if (status[1] !== 1'b1) fail("IRQ_STATUS bit 1 not set by the drops");
    later_frames(7, 7);
  endtask

  // a write whose address phase ends another slave's data phase, which a fabric reset cut
  task automatic fabric_reset_case(input real length, input real rise_after, input bit hold_address,
                                   input logic [31:0] value);
    logic [15:0] addr;
    logic [31:0] rdata;
    bit error;
    int waits;
    string what;
    what = $sformatf("fabric reset of %0.1f ns, released %0.1f ns after the first wait edge, address %s",
                     length, rise_after, hold_address ? "held through the wait states" : "shown as the wait ends");
    addr = A_MODCOD + 16'(4 * 43);

    // address phase of the other slave
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1) $fatal(1, "%s: the block is not idle before the case", what);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h4000;
    @(posedge clk_fab);

    // four wait states of the other slave, with the fabric reset released in the second one, so
    // that the block's first cycle out of reset is the fourth
    fork
      begin
        #(20.0 + rise_after - length);
        rst_fab_n = 1'b0;
        #(length);
        rst_fab_n = 1'b1;
      end
      begin
        #1.0;
        other_slave = 1;
        other_ready = 0;
        if (hold_address) begin
          ahb_hsel = 1'b1;
          ahb_hwrite = 1'b1;
          ahb_haddr = addr;
        end else bus_idle();
        repeat (4) @(posedge clk_fab);
        #1.0;
        other_ready = 1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = addr;
        @(posedge clk_fab);
        #1.0;
        other_slave = 0;
        bus_idle();
        ahb_hwdata = value;
      end
    join

    // the write's data phase: a wait state, more wait states, then OKAY
    @(negedge clk_fab);
    if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
      fail($sformatf("%s: one-cycle ERROR (hreadyout 1, hresp 1) in the first data-phase cycle of the write", what));
    else if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: first data-phase cycle of the write shows hreadyout %b hresp %b, not a wait state",
                     what, ahb_hreadyout, ahb_hresp));
    else begin
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < 40) begin
        if (ahb_hresp !== 1'b0) fail($sformatf("%s: write answered with ERROR", what));
        @(negedge clk_fab);
        waits++;
      end
      if (ahb_hreadyout !== 1'b1) fail($sformatf("%s: no response to the write within 40 cycles", what));
      else if (ahb_hresp !== 1'b0) fail($sformatf("%s: write answered with ERROR after %0d wait states", what, waits));
    end
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);

    ahb_access(0, addr, 32'h0, rdata, error);
    if (error) fail($sformatf("%s: read of MODCOD[43] got ERROR", what));
    else if (rdata !== value) fail($sformatf("%s: MODCOD[43] reads %h, expected %h", what, rdata, value));
    else $display("%s: write taken", what);
    wait_fab(4);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  task automatic test_fabric_reset_wait();
    reg_write(A_MODCOD + 16'(4 * 43), modcod_word(100));
    fabric_reset_case(25.0, 8.0, 0, modcod_word(201));
    fabric_reset_case(25.0, 14.0, 1, modcod_word(202));
    fabric_reset_case(27.5, 11.0, 0, modcod_word(203));
    fabric_reset_case(28.0, 16.0, 1, modcod_word(204));
    fabric_reset_case(30.0, 14.0, 0, modcod_word(205));
    fabric_reset_case(30.0, 17.0, 1, modcod_word(206));
  endtask

  // first-beat drops on stepping A1: their later beats are checked for the carrier field only
  bit irq_seen = 0;

  always @(negedge clk_fab) if (ahb_irq === 1'b1) irq_seen = 1;

  task automatic flag_case(input string what);
    bit idle;
    logic [31:0] status;
    wait_stream_idle(2000, idle);
    if (!idle) $fatal(1, "%s: the encoder got no credit for carrier 0", what);
    wait_sym(30);
    reg_read(A_IRQ_STATUS, status);
    if (status[4] !== 1'b0 || irq_seen) begin
      fail($sformatf("%s: IRQ_STATUS bit 4 %b, ahb_irq %s", what, status[4], irq_seen ? "rose" : "low"));
      reg_write(A_IRQ_STATUS, 32'h10);
      wait_fab(6);
    end
    irq_seen = 0;
  endtask

  task automatic test_first_beat_flag();
    int queue;
    int size;
    int modcod;
    int carrier_field;
    string cause;
    logic [31:0] status;
    bit idle;
    check_limit = 0;
    reg_write(A_MODCOD + 4 * M_LATER, modcod_word(GAIN_LATER));
    reg_write(A_QUEUE + 16'(8 * 10 + 4), queue_word(0, 1));
    reg_write(A_QUEUE + 16'(8 * 11 + 4), queue_word(0, 0));
    reg_write(A_QUEUE + 16'(8 * 12 + 4), queue_word(1, 1));
    reg_write(A_IRQ_ENABLE, 32'h10);
    wait_fab(4);
    irq_seen = 0;

    for (int kind = 0; kind < 4; kind++) begin
      queue = 10;
      size = SHORT;
      modcod = M_LATER;
      case (kind)
        0: begin size = 3; cause = "frame size 3"; end
        1: begin queue = 11; cause = "queue not enabled"; end
        2: begin modcod = 0; cause = "MODCOD 0"; end
        default: begin queue = 12; cause = "queue of carrier 1"; end
      endcase
      for (int beat = 1; beat <= 7; beat++) begin
        add_frame(0, queue, size, modcod, beat + 1, beat);
        flag_case($sformatf("%s, fec_tlast on beat %0d", cause, beat));
        add_frame(0, queue, size, modcod, 9, 8, beat);
        flag_case($sformatf("%s, page start 1 on beat %0d", cause, beat));
      end
    end

    // a frame that is received, with fec_tlast early, must set the flag
    add_frame(0, 10, SHORT, M_LATER, 4, 3);
    wait_stream_idle(2000, idle);
    wait_sym(30);
    reg_read(A_IRQ_STATUS, status);
    wait_fab(2);
    if (status[4] !== 1'b1 || !irq_seen)
      fail($sformatf("received frame with fec_tlast on beat 3: IRQ_STATUS bit 4 %b, ahb_irq %s",
                     status[4], irq_seen ? "rose" : "low"));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "restart_drop": test_restart_drop();
      "page_drop": test_page_drop();
      "fabric_reset_wait": test_fabric_reset_wait();
      "first_beat_flag": test_first_beat_flag();
      default: $fatal(1, "unknown test '%s'", test_name);
    endcase
    if (errors == 0) $display("STREAM BUS PASS: %s", test_name);
    else $display("STREAM BUS FAIL: %s, %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #2_000_000.0;
    $fatal(1, "watchdog expired in test %s", test_name);
  end

endmodule
