`timescale 1ns/1ps

module superframe_tb;
  import sfa_tb_pkg::*;

  localparam int NC = 8;
  localparam int MAX_STROBES = 16;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_CUS = 200;
  localparam int MAX_SYMBOLS = 90 * MAX_CUS;
  localparam int SOSF_SYMBOLS = 270;
  localparam int HEADER_SYMBOLS = 720;
  localparam int PILOT_PERIOD = 16 * 90;
  localparam int REPORTED_ERRORS = 8;
  localparam real TIME_LIMIT_NS = 400000.0;

  localparam logic [15:0] ADDR_SF_LENGTH = 16'h0008;
  localparam logic [15:0] ADDR_CARRIER_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_HDR_GAIN = 16'h0010;
  localparam logic [15:0] ADDR_SF_FORMAT = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_UNDERRUN_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_EARLY_STROBE_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_CREDIT_LIMIT = 16'h0040;
  localparam logic [15:0] ADDR_PL_SCRAMBLE_INIT = 16'h0080;
  localparam logic [15:0] ADDR_SF_SCRAMBLE_INIT = 16'h00C0;
  localparam logic [15:0] ADDR_MODCOD = 16'h0100;
  localparam logic [15:0] ADDR_QUEUE = 16'h0800;

  // clocks
  logic clk_sym = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #5.0 clk_sym = ~clk_sym;
  always #10.03 clk_fab = ~clk_fab;

  // ports
  logic             fec_tvalid = 1'b0;
  logic             fec_tready;
  logic [63:0]      fec_tdata = '0;
  logic             fec_tlast = 1'b0;
  logic [23:0]      fec_tuser = '0;
  logic             fec_credit_valid;
  logic [3:0]       fec_credit_carrier;
  logic             fec_link_up;
  logic             sf_strobe = 1'b0;
  logic             ahb_hsel = 1'b0;
  logic [15:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = '0;
  logic             ahb_hwrite = 1'b0;
  logic [2:0]       ahb_hsize = 3'd2;
  logic [31:0]      ahb_hwdata = '0;
  logic             ahb_hready;
  logic             ahb_hreadyout;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hresp;
  logic             ahb_irq;
  logic [48*NC-1:0] sym_data;
  logic [NC-1:0]    sym_valid;
  logic [NC-1:0]    sym_sof;
  logic [15:0]      scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // at a falling edge, cycle counts the rising edges so far
  longint cycle = 0;
  always @(posedge clk_sym) cycle <= cycle + 1;

  string test_name = "hdr_gain";
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) $error("cycle %0d: %s", cycle, message);
  endfunction

  // configuration as written with OKAY
  int sf_length = 6806;
  int hdr_gain = 1024;
  int sf_format = 0;
  int pl_init [NC];
  int sf_init [NC];
  int modcod_entry [64];

  // configuration at each strobe
  int strobe_count = 0;
  longint strobe_edge [MAX_STROBES];
  int taken_length [MAX_STROBES];
  int taken_gain [MAX_STROBES];
  int taken_format [MAX_STROBES];
  int taken_pl_init [MAX_STROBES][NC];
  int taken_sf_init [MAX_STROBES][NC];

  // waits
  task automatic wait_edge(input longint target);
    while (cycle < target) @(negedge clk_sym);
  endtask

  task automatic wait_strobe(input int s);
    while (strobe_count <= s) @(negedge clk_sym);
  endtask

  // AHB-Lite master
  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit okay);
    int waits;
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 40) begin
      @(negedge clk_fab);
      waits++;
    end
    rdata = ahb_hrdata;
    okay = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
    if (!okay) fail($sformatf("%s of %h ended without OKAY", write ? "write" : "read", address));
  endtask

  function automatic void record_write(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDR_SF_LENGTH) sf_length = int'(data[12:0]);
    if (address == ADDR_HDR_GAIN) hdr_gain = int'(data[10:0]);
    if (address == ADDR_SF_FORMAT) sf_format = int'(data[11:0]);
    if (address >= ADDR_PL_SCRAMBLE_INIT && address < ADDR_PL_SCRAMBLE_INIT + 4 * NC)
      pl_init[(address - ADDR_PL_SCRAMBLE_INIT) / 4] = int'(data[17:0]);
    if (address >= ADDR_SF_SCRAMBLE_INIT && address < ADDR_SF_SCRAMBLE_INIT + 4 * NC)
      sf_init[(address - ADDR_SF_SCRAMBLE_INIT) / 4] = int'(data[17:0]);
    if (address >= ADDR_MODCOD && address < ADDR_MODCOD + 256)
      modcod_entry[(address - ADDR_MODCOD) / 4] = int'(data[15:0]);
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit okay;
    bus_access(1'b1, address, data, rdata, okay);
    if (okay) record_write(address, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    logic [31:0] rdata;
    bit okay;
    bus_access(1'b0, address, 32'h0, rdata, okay);
    if (okay && (rdata & mask) !== value) fail($sformatf("%s reads %h, expected %h", name, rdata & mask, value));
  endtask

  // with +detect the write is made one superframe early, so strobe s takes it while the
  // expected superframes take it at strobe s + 1, and the run must fail
  bit detect = 0;
  int pending_strobe = -1;
  logic [15:0] pending_address;
  logic [31:0] pending_data;

  task automatic write_in_superframe(input int s, input int offset, input logic [15:0] address,
                                     input logic [31:0] data);
    logic [31:0] rdata;
    bit okay;
    if (detect) begin
      if (s > 0) begin
        wait_strobe(s - 1);
        wait_edge(strobe_edge[s - 1] + offset);
      end
      bus_access(1'b1, address, data, rdata, okay);
      if (okay) begin
        pending_strobe = s;
        pending_address = address;
        pending_data = data;
      end
    end else begin
      wait_strobe(s);
      wait_edge(strobe_edge[s] + offset);
      reg_write(address, data);
    end
  endtask

  // frames, all of zero bits
  int frame_count = 0;
  int frame_carrier [MAX_FRAMES];
  int frame_queue [MAX_FRAMES];
  int frame_size [MAX_FRAMES];
  int frame_modcod [MAX_FRAMES];
  int frame_spread [MAX_FRAMES];
  int frame_pilots [MAX_FRAMES];
  longint frame_release [MAX_FRAMES];

  function automatic int add_frame(input int carrier, input int queue, input int modcod, input int spread,
                                   input int pilots);
    frame_carrier[frame_count] = carrier;
    frame_queue[frame_count] = queue;
    frame_size[frame_count] = 2;
    frame_modcod[frame_count] = modcod;
    frame_spread[frame_count] = spread;
    frame_pilots[frame_count] = pilots;
    frame_release[frame_count] = 0;
    frame_count++;
    return frame_count - 1;
  endfunction

  // encoder
  int credits [16];
  int sending = 0;
  int beat = 0;
  bit page_open = 0;
  bit beat_taken = 0;

  always @(posedge clk_sym) beat_taken <= fec_tvalid === 1'b1 && fec_tready === 1'b1;

  function automatic void encoder_step();
    int f;
    if (beat_taken) begin
      beat++;
      if (beat == frame_beats(frame_size[sending])) begin
        sending++;
        beat = 0;
        page_open = 0;
      end else if (beat % 32 == 0) page_open = 0;
    end
    if (fec_credit_valid === 1'b1) credits[fec_credit_carrier]++;
    if (!page_open && sending < frame_count && cycle >= frame_release[sending]
        && credits[frame_carrier[sending]] > 0) begin
      credits[frame_carrier[sending]]--;
      page_open = 1;
    end

    f = sending;
    fec_tvalid = page_open;
    fec_tdata = '0;
    fec_tlast = page_open && beat == frame_beats(frame_size[f]) - 1;
    fec_tuser = '0;
    if (page_open) begin
      fec_tuser[1:0] = 2'(frame_size[f]);
      fec_tuser[7:2] = 6'(frame_modcod[f]);
      fec_tuser[15:8] = 8'(frame_queue[f]);
      fec_tuser[19:16] = 4'(frame_carrier[f]);
      fec_tuser[20] = beat % 32 == 0;
      fec_tuser[21] = beat == 0;
    end
  endfunction

  // strobes on time
  bit strobe_on = 0;
  longint strobe_next = 0;

  function automatic void strobe_step();
    sf_strobe = 1'b0;
    if (strobe_on && cycle >= strobe_next && strobe_count < MAX_STROBES) begin
      sf_strobe = 1'b1;
      strobe_edge[strobe_count] = cycle + 1;
      taken_length[strobe_count] = sf_length;
      taken_gain[strobe_count] = hdr_gain;
      taken_format[strobe_count] = sf_format;
      for (int c = 0; c < NC; c++) begin
        taken_pl_init[strobe_count][c] = pl_init[c];
        taken_sf_init[strobe_count][c] = sf_init[c];
      end
      strobe_next = cycle + 45 * sf_length;
      strobe_count++;
      if (pending_strobe == strobe_count - 1) begin
        record_write(pending_address, pending_data);
        pending_strobe = -1;
      end
    end
  endfunction

  // scrambling rotations, one table per initial x state
  localparam int TABLES = 4;
  logic [1:0] rotation [TABLES][MAX_SYMBOLS];
  int table_init [TABLES] = '{-1, -1, -1, -1};
  int table_next = 0;
  bit z_head [MAX_SYMBOLS];

  function automatic int rotation_table(input int init);
    int slot;
    logic [17:0] x;
    logic [17:0] y;
    bit z;
    for (int t = 0; t < TABLES; t++) if (table_init[t] == init) return t;
    slot = table_next;
    table_next = (table_next + 1) % TABLES;
    x = 18'(init);
    y = '1;
    for (int i = 0; i < SCRAMBLER_OFFSET + MAX_SYMBOLS; i++) begin
      z = x[0] ^ y[0];
      if (i < MAX_SYMBOLS) z_head[i] = z;
      if (i >= SCRAMBLER_OFFSET) rotation[slot][i - SCRAMBLER_OFFSET] = {z, z_head[i - SCRAMBLER_OFFSET]};
      x = {x[0] ^ x[7], x[17:1]};
      y = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
    end
    table_init[slot] = init;
    return slot;
  endfunction

  // frames after SFFI: a frame number, or minus the CUs of a dummy
  int plan [$];
  int traffic_carrier = 0;

  function automatic void plan_superframe(input int c, input int s);
    plan.delete();
    if (c != traffic_carrier) return;
    if (test_name == "pl_scramble_init" && s == 0) plan = {0, 1, 2, -3};
    if (test_name == "pl_scramble_init" && s == 1) plan = {3, 4, 5};
    if ((test_name == "kept_ticket" || test_name == "kept_ticket_7") && s == 0) plan = {0, -71};
    if ((test_name == "kept_ticket" || test_name == "kept_ticket_7") && s == 1) plan = {2};
  endfunction

  // expected superframe of each carrier
  int expected_i [NC][MAX_SYMBOLS];
  int expected_q [NC][MAX_SYMBOLS];
  string cu_name [NC][MAX_CUS];
  int cu_start [NC][MAX_CUS];
  int fill;
  int sf_table;
  int pl_table;

  function automatic void put(input int c, input int i, input int q, input int pl_rotation);
    int r;
    r = pl_rotation;
    if (fill >= HEADER_SYMBOLS) r += int'(rotation[sf_table][fill - HEADER_SYMBOLS]);
    rotate(i, q, r, expected_i[c][fill], expected_q[c][fill]);
    fill++;
  endfunction

  function automatic void name_cus(input int c, input int cus, input string name);
    for (int k = 0; k < cus; k++) begin
      if (fill / 90 + k < MAX_CUS) begin
        cu_name[c][fill / 90 + k] = name;
        cu_start[c][fill / 90 + k] = fill;
      end
    end
  endfunction

  function automatic void put_plheader(input int c, input int modcod, input int pilots, input int level);
    logic [63:0] pls;
    bit value;
    int i;
    int q;
    pls = pls_code(modcod, pilots);
    for (int k = 0; k < 90; k++) begin
      value = k < 26 ? SOF_BITS[25 - k] : pls[63 - (k - 26)];
      bpsk_symbol(value, k, level, i, q);
      put(c, i, q, 0);
    end
  endfunction

  function automatic void put_dummy(input int c, input int cus, input int level);
    name_cus(c, cus, $sformatf("dummy frame of %0d CUs", cus));
    put_plheader(c, 0, 0, level);
    for (int t = 0; t < 90 * (cus - 1); t++) put(c, level, level, int'(rotation[pl_table][t]));
  endfunction

  // zero bits map to (Ar, Ar) in QPSK and 8PSK
  function automatic void put_frame(input int c, input int f, input int level);
    int modulation;
    int amplitude;
    int cus;
    int payload;
    int t;
    modulation = (modcod_entry[frame_modcod[f]] >> 12) & 3;
    amplitude = rounded_gain(modcod_entry[frame_modcod[f]] & 32'h7FF);
    cus = frame_cus(frame_size[f], modulation, frame_spread[f], frame_pilots[f], 0);
    payload = payload_symbols(frame_size[f], modulation, frame_spread[f]);
    name_cus(c, cus, $sformatf("frame %0d of %0d CUs, MODCOD %0d", f, cus, frame_modcod[f]));
    put_plheader(c, frame_modcod[f], frame_pilots[f], level);
    t = 0;
    for (int p = 0; p < payload; p++) begin
      if (frame_pilots[f] && p > 0 && p % PILOT_PERIOD == 0) begin
        repeat (36) begin
          put(c, level, level, int'(rotation[pl_table][t]));
          t++;
        end
      end
      put(c, amplitude, amplitude, int'(rotation[pl_table][t]));
      t++;
    end
    while (t < 90 * (cus - 1)) begin
      put(c, level, level, int'(rotation[pl_table][t]));
      t++;
    end
  endfunction

  function automatic void build_superframe(input int c, input int s);
    int level;
    logic [7:0] row;
    logic [3:0] format;
    bit value;
    int i;
    int q;
    level = rounded_gain(taken_gain[s]);
    row = taken_format[s][7:0];
    format = taken_format[s][11:8];
    sf_table = rotation_table(taken_sf_init[s][c]);
    pl_table = rotation_table(taken_pl_init[s][c]);
    fill = 0;

    name_cus(c, 3, "SOSF");
    for (int k = 0; k < SOSF_SYMBOLS; k++) begin
      bpsk_symbol(parity8(row & 8'(k)), k, level, i, q);
      put(c, i, q, 0);
    end
    name_cus(c, 5, "SFFI");
    for (int k = 0; k < HEADER_SYMBOLS - SOSF_SYMBOLS; k++) begin
      value = format[3 - k % 4] ^ parity8(8'(k));
      bpsk_symbol(value, k, level, i, q);
      put(c, i, q, 0);
    end

    plan_superframe(c, s);
    foreach (plan[n]) begin
      if (plan[n] >= 0) put_frame(c, plan[n], level);
      else put_dummy(c, -plan[n], level);
    end
    while (fill < 90 * taken_length[s]) put_dummy(c, 1, level);
    if (fill != 90 * taken_length[s]) $fatal(1, "the plan of superframe %0d overfills it", s);
  endfunction

  // symbol checker
  bit checking [NC];
  int started [NC];
  int checked [NC];
  int position [NC];
  int differing [NC][MAX_STROBES];

  function automatic void compare(input int c, input int n, input logic [23:0] seen);
    int cu;
    int s;
    s = started[c] - 1;
    if (seen !== {12'(expected_q[c][n]), 12'(expected_i[c][n])}) begin
      differing[c][s]++;
      if (differing[c][s] == 1) begin
        cu = n / 90;
        fail($sformatf("carrier %0d superframe %0d symbol %0d (%s, its symbol %0d): expected (%0d, %0d), seen (%0d, %0d)",
                       c, s, n, cu_name[c][cu], n - cu_start[c][cu], expected_i[c][n], expected_q[c][n],
                       signed12(seen[11:0]), signed12(seen[23:12])));
      end
    end
  endfunction

  function automatic void checker_step(input int c);
    logic [47:0] word;
    int s;
    if (sym_sof[c] === 1'b1) begin
      if (checking[c]) fail($sformatf("carrier %0d superframe %0d cut after %0d cycles", c, started[c] - 1, position[c]));
      s = started[c];
      if (s >= strobe_count) fail($sformatf("carrier %0d SOSF without a strobe", c));
      else begin
        if (cycle != strobe_edge[s] + 8)
          fail($sformatf("carrier %0d SOSF at edge %0d, strobe at %0d", c, cycle, strobe_edge[s]));
        build_superframe(c, s);
        checking[c] = 1;
        position[c] = 0;
        started[c]++;
      end
    end else if (!checking[c] && started[c] > 0 && sym_valid[c] !== 1'b0)
      fail($sformatf("carrier %0d sym_valid %b between superframes", c, sym_valid[c]));

    if (checking[c]) begin
      word = sym_data[48 * c +: 48];
      if (sym_valid[c] !== 1'b1) fail($sformatf("carrier %0d sym_valid %b inside a superframe", c, sym_valid[c]));
      compare(c, 2 * position[c], word[23:0]);
      compare(c, 2 * position[c] + 1, word[47:24]);
      position[c]++;
      if (position[c] == 45 * taken_length[started[c] - 1]) begin
        checking[c] = 0;
        checked[c]++;
      end
    end
  endfunction

  bit engine_on = 0;

  always @(negedge clk_sym) begin
    if (engine_on) begin
      encoder_step();
      strobe_step();
      for (int c = 0; c < NC; c++) checker_step(c);
    end
  end

  // run control
  task automatic wait_superframes(input int count);
    bit done;
    done = 0;
    while (!done) begin
      @(negedge clk_sym);
      done = 1;
      for (int c = 0; c < NC; c++) if (checked[c] < count) done = 0;
    end
  endtask

  task automatic finish_run();
    int total;
    total = 0;
    for (int c = 0; c < NC; c++)
      for (int s = 0; s < started[c]; s++)
        if (differing[c][s] > 0) begin
          $display("carrier %0d superframe %0d: %0d symbols differ", c, s, differing[c][s]);
          total += differing[c][s];
        end
    if (errors == 0) $display("superframe bench %s: PASS", test_name);
    else $fatal(1, "superframe bench %s: FAIL, %0d errors, %0d symbols differ", test_name, errors, total);
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    fail("time limit reached");
    finish_run();
  end

  // queue word 1: spreading, pilots, carrier, enable
  function automatic logic [31:0] queue_word(input int spread, input int pilots, input int carrier);
    return (spread << 6) | (pilots << 9) | (carrier << 10) | (1 << 14);
  endfunction

  task automatic configure(input int length);
    reg_write(ADDR_SF_LENGTH, length);
    reg_write(ADDR_HDR_GAIN, 1431);
    reg_write(ADDR_SF_FORMAT, 32'h6A5);
    reg_write(ADDR_MODCOD + 4 * 9, 32'h8000 | (2 << 12) | 1500);
    reg_write(ADDR_MODCOD + 4 * 10, 32'h8000 | (2 << 12) | 1200);
    reg_write(ADDR_CARRIER_ENABLE, 32'hFF);
  endtask

  initial begin
    int superframes;
    int f;
    void'($value$plusargs("test=%s", test_name));
    detect = $test$plusargs("detect");
    for (int c = 0; c < NC; c++) begin
      pl_init[c] = 1;
      sf_init[c] = 1;
    end
    for (int m = 0; m < 64; m++) modcod_entry[m] = 0;

    // reset
    #100.0;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    while (fec_link_up !== 1'b1) begin
      @(negedge clk_sym);
      if (cycle > 2000) begin
        fail("fec_link_up did not rise");
        finish_run();
      end
    end
    engine_on = 1;

    // one write inside a running superframe, taken at the next strobe
    superframes = 4;
    case (test_name)
      "hdr_gain": begin
        configure(20);
        strobe_on = 1;
        write_in_superframe(1, 10, ADDR_HDR_GAIN, 1130);
      end
      "sf_format": begin
        configure(20);
        strobe_on = 1;
        write_in_superframe(1, 20, ADDR_SF_FORMAT, 32'h93C);
      end
      "sf_scramble_init": begin
        configure(20);
        strobe_on = 1;
        write_in_superframe(1, 100, ADDR_SF_SCRAMBLE_INIT + 4 * 3, 32'h2A5C3);
      end
      "pl_scramble_init": begin
        traffic_carrier = 5;
        configure(200);
        reg_write(ADDR_QUEUE + 8 * 77 + 4, queue_word(1, 1, traffic_carrier));
        repeat (6) f = add_frame(traffic_carrier, 77, 9, 1, 1);
        wait_edge(cycle + 200);
        if (detect) write_in_superframe(0, 0, ADDR_PL_SCRAMBLE_INIT + 4 * traffic_carrier, 32'h1D2B7);
        strobe_on = 1;
        if (!detect) write_in_superframe(0, 300, ADDR_PL_SCRAMBLE_INIT + 4 * traffic_carrier, 32'h1D2B7);
        superframes = 2;
      end
      "kept_ticket", "kept_ticket_7": begin
        traffic_carrier = test_name == "kept_ticket" ? 2 : 7;
        configure(200);
        reg_write(ADDR_QUEUE + 8 * 12 + 4, queue_word(2, 0, traffic_carrier));
        reg_write(ADDR_QUEUE + 8 * 40 + 4, queue_word(1, 0, traffic_carrier));
        f = add_frame(traffic_carrier, 12, 9, 2, 0);
        f = add_frame(traffic_carrier, 12, 9, 2, 0);
        f = add_frame(traffic_carrier, 40, 10, 1, 0);
        frame_release[f] = 64'h7FFF_FFFF_FFFF;
        wait_edge(cycle + 200);
        strobe_on = 1;
        wait_strobe(0);

        // the short frame becomes eligible only once the 121-CU ticket is kept in a 71-CU dummy
        frame_release[f] = strobe_edge[0] + 8 + 45 * 130;

        // shorten the next superframe after the ticket was issued against this one
        wait_edge(strobe_edge[0] + 8 + 45 * 140);
        if (!detect) reg_write(ADDR_SF_LENGTH, 100);
        superframes = 2;
      end
      default: $fatal(1, "unknown test %s", test_name);
    endcase

    wait_superframes(superframes);
    if (test_name == "kept_ticket" || test_name == "kept_ticket_7") begin
      reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 1, "DROP_COUNT");
      reg_expect(ADDR_IRQ_STATUS, 32'hF, 32'h2, "IRQ_STATUS");
    end else begin
      reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 0, "DROP_COUNT");
      reg_expect(ADDR_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS");
    end
    reg_expect(ADDR_UNDERRUN_COUNT, 32'hFFFF, 0, "UNDERRUN_COUNT");
    reg_expect(ADDR_EARLY_STROBE_COUNT, 32'hFFFF, 0, "EARLY_STROBE_COUNT");

    // every page returned
    if (frame_count > 0) begin
      if (sending != frame_count) fail($sformatf("the encoder finished %0d of %0d frames", sending, frame_count));
      if (credits[traffic_carrier] != 96 / NC)
        fail($sformatf("carrier %0d holds %0d credits at the end, expected %0d", traffic_carrier,
                       credits[traffic_carrier], 96 / NC));
    end
    finish_run();
  end

endmodule
