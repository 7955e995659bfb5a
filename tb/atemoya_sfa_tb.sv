`timescale 1ns/1ps

module atemoya_sfa_tb;
  import sfa_tb_pkg::*;

  localparam int NC = 8;
  localparam int MAX_FRAMES = 1024;
  // minimum reset lengths of the interface specification
  localparam real SYM_RESET_NS = 45.0;
  localparam real FAB_RESET_NS = 25.0;

  // a frame eligible this many cycles before the previous frame started must have been seen by the scheduler
  localparam int PICK_MARGIN = 200;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_SF_LENGTH = 16'h0008;
  localparam logic [15:0] A_CARRIER_ENABLE = 16'h000C;
  localparam logic [15:0] A_HDR_GAIN = 16'h0010;
  localparam logic [15:0] A_SF_FORMAT = 16'h0014;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] A_DROP_COUNT = 16'h0020;
  localparam logic [15:0] A_UNDERRUN_COUNT = 16'h0024;
  localparam logic [15:0] A_EARLY_COUNT = 16'h0028;
  localparam logic [15:0] A_CREDIT_LIMIT = 16'h0040;
  localparam logic [15:0] A_PL_INIT = 16'h0080;
  localparam logic [15:0] A_SF_INIT = 16'h00C0;
  localparam logic [15:0] A_MODCOD = 16'h0100;
  localparam logic [15:0] A_QUEUE = 16'h0800;

  // clocks and resets
  real period_ns = 10.0;
  real fab_period_ns = 20.06;
  logic clk_sym = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // ports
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
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = '0;
  logic [15:0]          scan_out;

  // the bus ready is the slave's own, unless another slave's data phase is ending
  bit hready_other = 0;
  assign ahb_hready = ahb_hreadyout | hready_other;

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
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run control
  string test_name = "workload";
  bit verbose = 0;
  int max_errors = 20;

  int errors = 0;
  longint cyc = 0;
  longint fab_cyc = 0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  always @(posedge clk_sym) cyc <= cyc + 1;
  always @(posedge clk_fab) fab_cyc <= fab_cyc + 1;

  function automatic int rand_below(input int limit);
    random_state = xorshift(random_state);
    return int'(random_state[40:10] % 31'(limit));
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // configuration shadow, as written over the bus
  int sh_sf_length;
  int sh_enable;
  int sh_hdr_gain;
  int sh_sf_format;
  int sh_irq_enable;
  int sh_credit_limit [NC];
  int sh_credit_max [NC];
  int sh_pl_init [NC];
  int sh_sf_init [NC];
  int sh_modcod [64];
  int sh_queue_w1 [256];

  function automatic void shadow_reset();
    sh_sf_length = 6806;
    sh_enable = 0;
    sh_hdr_gain = 1024;
    sh_sf_format = 0;
    sh_irq_enable = 0;
    for (int c = 0; c < NC; c++) begin
      sh_credit_limit[c] = 96 / NC;
      sh_credit_max[c] = 96 / NC;
      sh_pl_init[c] = 1;
      sh_sf_init[c] = 1;
    end
    for (int m = 0; m < 64; m++) sh_modcod[m] = 0;
    for (int q = 0; q < 256; q++) sh_queue_w1[q] = 32'h40;
  endfunction

  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data);
    int index;
    if (addr == A_SF_LENGTH) sh_sf_length = int'(data[12:0]);
    else if (addr == A_CARRIER_ENABLE) sh_enable = int'(data[NC-1:0]);
    else if (addr == A_HDR_GAIN) sh_hdr_gain = int'(data[10:0]);
    else if (addr == A_SF_FORMAT) sh_sf_format = int'(data[11:0]);
    else if (addr == A_IRQ_ENABLE) sh_irq_enable = int'(data[3:0]);
    else if (addr >= A_CREDIT_LIMIT && addr < A_CREDIT_LIMIT + 4 * NC) begin
      index = int'(addr - A_CREDIT_LIMIT) / 4;
      sh_credit_limit[index] = int'(data[6:0]);
      if (sh_credit_limit[index] > sh_credit_max[index]) sh_credit_max[index] = sh_credit_limit[index];
    end else if (addr >= A_PL_INIT && addr < A_PL_INIT + 4 * NC) sh_pl_init[int'(addr - A_PL_INIT) / 4] = int'(data[17:0]);
    else if (addr >= A_SF_INIT && addr < A_SF_INIT + 4 * NC) sh_sf_init[int'(addr - A_SF_INIT) / 4] = int'(data[17:0]);
    else if (addr >= A_MODCOD && addr < A_MODCOD + 256) sh_modcod[int'(addr - A_MODCOD) / 4] = int'(data[15:0]) & 32'hF7FF;
    else if (addr >= A_QUEUE && addr < A_QUEUE + 2048 && addr[2]) sh_queue_w1[int'(addr - A_QUEUE) / 8] = int'(data[14:0]);
  endfunction

  function automatic int modcod_word(input int gain, input int modulation, input int vlsnr, input int valid);
    return gain | (modulation << 12) | (vlsnr << 14) | (valid << 15);
  endfunction

  function automatic int queue_word(input int spread, input int pilots, input int carrier, input int enable);
    return (spread << 6) | (pilots << 9) | (carrier << 10) | (enable << 14);
  endfunction

  function automatic int w1_spread(input int q);
    return (sh_queue_w1[q] >> 6) & 7;
  endfunction

  function automatic int w1_pilots(input int q);
    return (sh_queue_w1[q] >> 9) & 1;
  endfunction

  function automatic int w1_carrier(input int q);
    return (sh_queue_w1[q] >> 10) & 15;
  endfunction

  function automatic int w1_enable(input int q);
    return (sh_queue_w1[q] >> 14) & 1;
  endfunction

  function automatic int mc_modulation(input int m);
    return (sh_modcod[m] >> 12) & 3;
  endfunction

  function automatic int mc_vlsnr(input int m);
    return (sh_modcod[m] >> 14) & 1;
  endfunction

  function automatic int mc_valid(input int m);
    return (sh_modcod[m] >> 15) & 1;
  endfunction

  function automatic int mc_gain(input int m);
    return sh_modcod[m] & 32'h7FF;
  endfunction

  // frames of the run
  int f_count = 0;
  int f_carrier [MAX_FRAMES];
  int f_queue [MAX_FRAMES];
  int f_size [MAX_FRAMES];
  int f_modcod [MAX_FRAMES];
  int f_beats [MAX_FRAMES];
  int f_spread [MAX_FRAMES];
  int f_pilots [MAX_FRAMES];
  int f_cus [MAX_FRAMES];
  bit f_expect [MAX_FRAMES];
  bit f_force_drop [MAX_FRAMES];
  bit f_underrun_ok [MAX_FRAMES];
  bit f_zeroed [MAX_FRAMES];
  bit f_done [MAX_FRAMES];
  longint f_eligible [MAX_FRAMES];
  int f_sent_beats [MAX_FRAMES];
  longint f_first [MAX_FRAMES];
  longint f_complete [MAX_FRAMES];
  longint f_start [MAX_FRAMES];
  int expected_drops = 0;
  int exp_fifo [256][$];

  // encoder model
  int enc_list [NC][$];
  int enc_frame [NC];
  int enc_beat [NC];
  logic [63:0] enc_x [NC];
  bit enc_resume [NC];
  bit enc_hold [NC];
  bit enc_stall [NC];
  int credits [NC];
  longint credit_cyc [NC];
  bit page_active = 0;
  int page_carrier = 0;
  int page_beat = 0;
  int enc_rr = 0;
  int enc_gap_percent = 0;
  bit beat_taken;
  int resumed_frames = 0;
  int stall_frame = -1;
  int stall_after_beats = 0;
  int stall_cycles = 0;
  longint stall_until = 0;

  always @(posedge clk_sym) beat_taken <= fec_tvalid & fec_tready;

  function automatic int new_frame(input int carrier, input int queue, input int size, input int modcod);
    int f;
    f = f_count;
    f_count++;
    f_carrier[f] = carrier;
    f_queue[f] = queue;
    f_size[f] = size;
    f_modcod[f] = modcod;
    f_beats[f] = frame_beats(size);
    f_expect[f] = 0;
    f_force_drop[f] = 0;
    f_underrun_ok[f] = 0;
    f_zeroed[f] = 0;
    f_done[f] = 0;
    f_eligible[f] = 0;
    f_sent_beats[f] = 0;
    f_first[f] = 0;
    f_complete[f] = 0;
    f_start[f] = 0;
    enc_list[carrier].push_back(f);
    return f;
  endfunction

  // whether the design must pass the frame, from the configuration at its first beat
  function automatic bit frame_acceptable(input int f);
    int m;
    int q;
    m = f_modcod[f];
    q = f_queue[f];
    if (f_size[f] == 3 || m == 0) return 0;
    if (mc_valid(m) == 0 || mc_modulation(m) == 3) return 0;
    if (w1_enable(q) == 0 || w1_carrier(q) != f_carrier[f]) return 0;
    return 1;
  endfunction

  function automatic void first_beat_taken(input int f);
    int q;
    q = f_queue[f];
    f_spread[f] = w1_spread(q);
    f_pilots[f] = w1_pilots(q);
    f_expect[f] = frame_acceptable(f);
    if (f_expect[f]) begin
      f_cus[f] = frame_cus(f_size[f], mc_modulation(f_modcod[f]), f_spread[f], f_pilots[f], mc_vlsnr(f_modcod[f]));
      if (f_cus[f] > sh_sf_length - 8) f_expect[f] = 0;
    end
    if (f_force_drop[f]) f_expect[f] = 0;
    if (!f_expect[f]) begin
      expected_drops++;
      if (verbose) $display("note cycle %0d: frame %0d (queue %0d size %0d MODCOD %0d) is expected to be dropped", cyc, f, q, f_size[f], f_modcod[f]);
    end
    else exp_fifo[q].push_back(f);
  endfunction

  function automatic void encoder_abandon();
    int c;
    if (page_active) begin
      c = page_carrier;
      if (page_beat > 0 || enc_beat[c] % 32 != 0) begin
        while (enc_beat[c] % 32 != 0) begin
          enc_x[c] = xorshift(enc_x[c]);
          enc_beat[c]++;
        end
      end
      if (enc_beat[c] > 0 && !enc_resume[c]) begin
        enc_resume[c] = 1;
        resumed_frames++;
      end
      if (enc_beat[c] >= f_beats[enc_frame[c]]) enc_frame[c] = -1;
      page_active = 0;
    end
    for (int k = 0; k < NC; k++) begin
      credits[k] = 0;
      if (enc_frame[k] >= 0 && enc_beat[k] > 0 && !enc_resume[k]) begin
        enc_resume[k] = 1;
        resumed_frames++;
      end
      // a frame not yet begun goes back to the list, so that a hold keeps it back
      if (enc_frame[k] >= 0 && enc_beat[k] == 0) begin
        enc_list[k].push_front(enc_frame[k]);
        enc_frame[k] = -1;
      end
    end
  endfunction

  function automatic void encoder_step();
    int c;
    int f;
    int j;
    logic [63:0] value;
    bit gap;

    // the beat shown in the last cycle
    if (beat_taken && page_active) begin
      c = page_carrier;
      f = enc_frame[c];
      j = enc_beat[c];
      if (j == 0 && !enc_resume[c]) begin
        f_first[f] = cyc;
        first_beat_taken(f);
      end
      enc_x[c] = xorshift(enc_x[c]);
      enc_beat[c]++;
      page_beat++;
      f_sent_beats[f] = enc_beat[c];
      if (j == 31 || j == f_beats[f] - 1) f_eligible[f] = cyc;
      if (stall_frame == f && enc_beat[c] == stall_after_beats) begin
        enc_stall[c] = 1;
        stall_until = cyc + stall_cycles;
      end
      if (enc_beat[c] == f_beats[f]) begin
        f_complete[f] = cyc;
        enc_frame[c] = -1;
        enc_resume[c] = 0;
        page_active = 0;
      end else if (page_beat == 32) page_active = 0;
    end
    if (stall_frame >= 0 && stall_until != 0 && cyc >= stall_until) begin
      enc_stall[f_carrier[stall_frame]] = 0;
      stall_until = 0;
      stall_frame = -1;
    end

    // credits
    if (fec_link_up !== 1'b1) encoder_abandon();
    else if (fec_credit_valid === 1'b1) begin
      c = int'(fec_credit_carrier);
      if (c >= NC) fail($sformatf("credit for carrier %0d, which does not exist", c));
      else begin
        credits[c]++;
        credit_cyc[c] = cyc;
        if (credits[c] > sh_credit_max[c])
          fail($sformatf("carrier %0d holds %0d credits, above its limit %0d", c, credits[c], sh_credit_max[c]));
      end
    end

    // next page
    if (!page_active && fec_link_up === 1'b1) begin
      for (int n = 0; n < NC; n++) begin
        c = (enc_rr + n) % NC;
        if (credits[c] > 0 && !enc_stall[c] &&
            (enc_frame[c] >= 0 || (enc_list[c].size() > 0 && !enc_hold[c]))) begin
          if (enc_frame[c] < 0) begin
            enc_frame[c] = enc_list[c].pop_front();
            enc_beat[c] = 0;
            enc_resume[c] = 0;
            enc_x[c] = frame_seed(enc_frame[c]);
          end
          credits[c]--;
          page_active = 1;
          page_carrier = c;
          page_beat = 0;
          enc_rr = (c + 1) % NC;
          break;
        end
      end
    end

    // present the beat
    // a beat once shown stays until taken
    gap = 0;
    if (page_active && page_beat > 0 && enc_gap_percent > 0 && !(fec_tvalid === 1'b1 && !beat_taken))
      gap = rand_below(100) < enc_gap_percent;
    if (page_active && !gap) begin
      c = page_carrier;
      f = enc_frame[c];
      j = enc_beat[c];
      value = xorshift(enc_x[c]);
      fec_tvalid = 1'b1;
      fec_tdata = value;
      fec_tlast = (j == f_beats[f] - 1);
      fec_tuser = '0;
      fec_tuser[1:0] = 2'(f_size[f]);
      fec_tuser[7:2] = 6'(f_modcod[f]);
      fec_tuser[15:8] = 8'(f_queue[f]);
      fec_tuser[19:16] = 4'(c);
      fec_tuser[20] = (j % 32 == 0);
      fec_tuser[21] = (j == 0);
      fec_tuser[23:22] = 2'(j);
    end else begin
      fec_tvalid = 1'b0;
      fec_tuser[21:20] = 2'b00;
      fec_tdata = random_state;
    end
  endfunction

  // superframe strobe
  bit strobe_on = 0;
  longint strobe_next = 0;
  longint sof_due = -1;
  int strobe_count = 0;
  bit sof_start [NC];

  function automatic void strobe_step();
    sf_strobe = 1'b0;
    if (strobe_on && cyc >= strobe_next) begin
      sf_strobe = 1'b1;
      sof_due = cyc + 9;
      for (int c = 0; c < NC; c++) sof_start[c] = sh_enable[c];
      strobe_next = cyc + longint'(sh_sf_length) * 45;
      strobe_count++;
    end
  endfunction

  // scrambling sequences
  bit y_table [SCRAMBLER_PERIOD];
  bit x_table [2*NC][SCRAMBLER_PERIOD];
  int x_table_init [2*NC];

  function automatic void build_y_table();
    logic [17:0] state;
    state = '1;
    for (int i = 0; i < SCRAMBLER_PERIOD; i++) begin
      y_table[i] = state[0];
      state = {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
    end
  endfunction

  function automatic void build_x_table(input int slot, input int init);
    logic [17:0] state;
    if (x_table_init[slot] == init) return;
    state = 18'(init);
    for (int i = 0; i < SCRAMBLER_PERIOD; i++) begin
      x_table[slot][i] = state[0] ^ y_table[i];
      state = {state[0] ^ state[7], state[17:1]};
    end
    x_table_init[slot] = init;
  endfunction

  function automatic int scrambler_rotation(input int slot, input int index);
    int i;
    int j;
    i = index % SCRAMBLER_PERIOD;
    j = (index + SCRAMBLER_OFFSET) % SCRAMBLER_PERIOD;
    return 2 * int'(x_table[slot][j]) + int'(x_table[slot][i]);
  endfunction

  // symbol checker, one per carrier, working a capacity unit (90 symbols) at a time
  localparam int ST_BOUNDARY = 0;
  localparam int ST_DUMMY = 1;
  localparam int ST_FRAME = 2;
  localparam int ST_LOST = 3;

  bit ck_on = 1;
  longint last_sym_reset = 0;
  bit rr_check = 1;
  bit ck_active [NC];
  longint ck_sf_cycle [NC];
  int ck_sf_len [NC];
  int ck_cu [NC];
  int ck_fill [NC];
  int buf_i [NC][90];
  int buf_q [NC][90];
  longint ck_cu_cyc [NC];
  int ck_state [NC];
  int ck_j [NC];
  int ck_cus [NC];
  longint ck_frame_start [NC];
  longint ck_prev_start [NC];
  bit ck_dummy_pending [NC];
  bit ck_dummy_flag [NC];
  string ck_dummy_note [NC];
  int ck_ptr [NC];
  int ck_skip [NC];
  bit ck_rr_free [NC];
  int ck_hr [NC];
  int ck_row [NC];
  int ck_format [NC];
  longint ck_symbols [NC];
  longint ck_first_sof [NC];
  longint ck_last_sof [NC];
  longint ck_first_symbols [NC];
  longint ck_last_symbols [NC];
  longint ck_data_cus [NC];
  longint ck_frame_cus [NC];
  int ck_frames [NC];
  int ck_cuts [NC];
  int ck_zero [NC];
  int ck_errors [NC];
  int ck_current [NC];

  // candidate frames while a data frame is being checked
  int sent_order [NC][$];
  int cand_n [NC];
  int cand_f [NC][4];
  bit cand_alive [NC][4];
  longint cand_beat [NC][4];
  logic [63:0] cand_x [NC][4];
  logic [63:0] cand_prev_x [NC][4];
  int cand_bad [NC][4];

  // frame whose credits must all be back by its last payload symbol
  int probe_frame [NC];
  longint probe_payload_end [NC];

  function automatic void checker_reset_all();
    for (int c = 0; c < NC; c++) begin
      ck_active[c] = 0;
      ck_state[c] = ST_BOUNDARY;
      ck_ptr[c] = 0;
      ck_skip[c] = 0;
      ck_rr_free[c] = 0;
      ck_dummy_pending[c] = 0;
      ck_current[c] = -1;
      cand_n[c] = 0;
    end
  endfunction

  function automatic void symbol_error(input int c, input int n, input string what,
                                       input int ei, input int eq, input int gi, input int gq);
    ck_errors[c]++;
    fail($sformatf("carrier %0d cycle %0d superframe CU %0d symbol %0d: %s expected (%0d,%0d) got (%0d,%0d)",
                   c, ck_cu_cyc[c] + n / 2, ck_cu[c], n % 90, what, ei, eq, gi, gq));
  endfunction

  function automatic void check_symbol(input int c, input int n, input string what, input int ei, input int eq);
    if (buf_i[c][n] != ei || buf_q[c][n] != eq) symbol_error(c, n, what, ei, eq, buf_i[c][n], buf_q[c][n]);
  endfunction

  function automatic int sf_index(input int c, input int n);
    return (ck_cu[c] - 8) * 90 + n;
  endfunction

  // the previous beat is kept because a spread copy of a symbol across two beats reads back
  function automatic bit cand_bit(input int c, input int k, input longint i);
    longint beat;
    beat = i / 64;
    if (beat == cand_beat[c][k] - 1) return cand_prev_x[c][k][63 - (i % 64)];
    while (cand_beat[c][k] < beat) begin
      cand_prev_x[c][k] = cand_x[c][k];
      cand_x[c][k] = xorshift(cand_x[c][k]);
      cand_beat[c][k]++;
    end
    if (beat != cand_beat[c][k]) fail($sformatf("bench: frame bit %0d read after beat %0d", i, cand_beat[c][k]));
    return cand_x[c][k][63 - (i % 64)];
  endfunction

  function automatic void payload_point(input int modulation, input logic [2:0] bits, input int t,
                                        input int gain, output int i, output int q);
    int ar;
    ar = rounded_gain(gain);
    case (modulation)
      0: bpsk_symbol(bits[0], t, ar, i, q);
      1: begin
        i = bits[1] ? -ar : ar;
        q = bits[0] ? -ar : ar;
      end
      default: psk8_symbol(bits, gain, ar, i, q);
    endcase
  endfunction

  // data bits of the last payload symbol
  logic [2:0] last_bits;
  longint last_first_bit;

  // word states of a frame allowed to underrun: every payload word is its data or all zeros
  localparam byte WORD_OPEN = 0;
  localparam byte WORD_DATA = 1;
  localparam byte WORD_ZERO = 2;
  byte cand_word [NC][4][2048];
  bit cand_zeroed [NC][4];

  // expected symbol of a data frame before scrambling; kind 0 header, 1 payload, 2 pilot, 3 padding
  function automatic void frame_symbol(input int c, input int k, input int t,
                                       output int ei, output int eq, output int kind);
    int f;
    int m;
    int modulation;
    int vlsnr;
    int spread;
    int bps;
    int gain;
    int hr;
    int payload;
    int slots;
    int blocks;
    int u;
    int p;
    int block;
    int offset;
    longint mapped;
    logic [2:0] bits;
    f = cand_f[c][k];
    m = f_modcod[f];
    modulation = mc_modulation(m);
    vlsnr = mc_vlsnr(m);
    spread = f_spread[f];
    bps = bits_per_symbol(modulation);
    gain = mc_gain(m);
    hr = ck_hr[c];
    if (vlsnr == 1 && t < 990) begin
      bpsk_symbol(parity8(8'((t - 90) % 256) & {2'b10, 6'(m)}), t, hr, ei, eq);
      kind = 0;
      return;
    end
    payload = payload_symbols(f_size[f], modulation, spread);
    slots = payload / 90;
    blocks = pilot_blocks(slots, f_pilots[f]);
    u = t - 90 - 900 * vlsnr;
    if (blocks > 0 && u / 1476 < blocks) begin
      block = u / 1476;
      offset = u % 1476;
      if (offset >= 1440) begin
        ei = hr;
        eq = hr;
        kind = 2;
        return;
      end
      p = block * 1440 + offset;
    end else p = u - blocks * 36;
    if (p >= payload) begin
      ei = hr;
      eq = hr;
      kind = 3;
      return;
    end
    kind = 1;
    mapped = longint'(p / spread);
    bits = '0;
    for (int b = 0; b < bps; b++) bits[bps - 1 - b] = cand_bit(c, k, mapped * bps + b);
    last_bits = bits;
    last_first_bit = mapped * bps;
    payload_point(modulation, bits, t, gain, ei, eq);
  endfunction

  // payload symbol of a frame that may underrun, checked bit by bit against its word's state
  function automatic bit underrun_symbol(input int c, input int k, input int t, input int gi, input int gq);
    int f;
    int modulation;
    int gain;
    int bps;
    int point_i;
    int point_q;
    int found;
    int w;
    bit d;
    bit r;
    f = cand_f[c][k];
    modulation = mc_modulation(f_modcod[f]);
    gain = mc_gain(f_modcod[f]);
    bps = bits_per_symbol(modulation);
    found = -1;
    for (int pattern = 0; pattern < (1 << bps); pattern++) begin
      payload_point(modulation, 3'(pattern), t, gain, point_i, point_q);
      if (point_i == gi && point_q == gq) found = pattern;
    end
    if (found < 0) return 0;
    for (int b = 0; b < bps; b++) begin
      w = int'((last_first_bit + b) / 32);
      d = last_bits[bps - 1 - b];
      r = found[bps - 1 - b];
      if (r && !d) return 0;
      if (d && r) begin
        if (cand_word[c][k][w] == WORD_ZERO) return 0;
        cand_word[c][k][w] = WORD_DATA;
      end else if (d && !r) begin
        if (cand_word[c][k][w] == WORD_DATA) return 0;
        if (cand_word[c][k][w] == WORD_OPEN && !cand_zeroed[c][k]) begin
          cand_zeroed[c][k] = 1;
          f_zeroed[f] = 1;
          ck_zero[c]++;
          $display("note cycle %0d: carrier %0d frame %0d sends word %0d as zeros", cyc, c, f, w);
        end
        cand_word[c][k][w] = WORD_ZERO;
      end
    end
    return 1;
  endfunction

  // decode a PLHEADER from the buffer; returns 1 when it is a valid header
  function automatic bit decode_header(input int c, input int n_syms, input bit quiet,
                                       output int modcod, output int pilots);
    logic [63:0] pls;
    int ui;
    int uq;
    int hr;
    bit b;
    bit ok;
    hr = ck_hr[c];
    pls = '0;
    ok = 1;
    modcod = -1;
    pilots = 0;
    for (int n = 0; n < n_syms && n < 90; n++) begin
      rotate(buf_i[c][n], buf_q[c][n], 4 - scrambler_rotation(NC + c, sf_index(c, n)), ui, uq);
      if (n % 2 == 0 && ui == hr && uq == hr) b = 0;
      else if (n % 2 == 0 && ui == -hr && uq == -hr) b = 1;
      else if (n % 2 == 1 && ui == -hr && uq == hr) b = 0;
      else if (n % 2 == 1 && ui == hr && uq == -hr) b = 1;
      else begin
        if (!quiet) symbol_error(c, n, "PLHEADER symbol (descrambled) is no pi/2-BPSK point:", hr, hr, ui, uq);
        return 0;
      end
      if (n < 26) begin
        if (b != SOF_BITS[25 - n]) begin
          if (!quiet) symbol_error(c, n, $sformatf("PLHEADER SOF bit %0d wrong (descrambled)", n), 0, 0, ui, uq);
          return 0;
        end
      end else pls[63 - (n - 26)] = b;
    end
    if (n_syms < 90) return 0;
    for (int code = 0; code < 128; code++) begin
      if (pls_code(code / 2, code % 2) == pls) begin
        modcod = code / 2;
        pilots = code % 2;
        return 1;
      end
    end
    if (!quiet) begin
      ck_errors[c]++;
      fail($sformatf("carrier %0d cycle %0d: PLHEADER PLS bits %h match no MODCOD and pilot setting",
                     c, ck_cu_cyc[c], pls));
    end
    return 0;
  endfunction

  function automatic bit dummy_continues(input int c, input int n_syms);
    int ei;
    int eq;
    int t;
    for (int n = 0; n < n_syms; n++) begin
      t = ck_j[c] * 90 + n;
      rotate(ck_hr[c], ck_hr[c], scrambler_rotation(c, t - 90) + scrambler_rotation(NC + c, sf_index(c, n)), ei, eq);
      if (buf_i[c][n] != ei || buf_q[c][n] != eq) return 0;
    end
    return 1;
  endfunction

  function automatic int head_frame(input int q, input int position);
    if (exp_fifo[q].size() <= position) return -1;
    return exp_fifo[q][position];
  endfunction

  // remove a resolved frame from its queue
  function automatic void take_frame(input int c, input int f);
    int q;
    int released;
    q = f_queue[f];
    if (exp_fifo[q].size() > 0 && exp_fifo[q][0] != f) begin
      released = exp_fifo[q].pop_front();
      ck_skip[c]--;
      $display("note cycle %0d: carrier %0d frame %0d of queue %0d taken as released", cyc, c, released, q);
    end
    if (exp_fifo[q].size() > 0 && exp_fifo[q][0] == f) void'(exp_fifo[q].pop_front());
    ck_current[c] = f;
    f_start[f] = ck_frame_start[c];
    sent_order[c].push_back(f);
  endfunction

  // whether frame f may still have been arriving when a ticket was issued after the given cycle
  function automatic bit open_after(input int f, input longint when);
    return f_complete[f] == 0 || f_complete[f] > when;
  endfunction

  // whether queue q may have held the carrier's open frame at some cycle from low to high
  function automatic bit open_queue_in(input int c, input int q, input longint low, input longint high);
    for (int g = 0; g < f_count; g++)
      if (f_carrier[g] == c && f_queue[g] == q && f_first[g] > 0 && f_first[g] < high && open_after(g, low)) return 1;
    return 0;
  endfunction

  // the carrier's accepted frame that was arriving over the whole window, or -1
  function automatic int open_throughout(input int c, input longint low, input longint high);
    for (int g = 0; g < f_count; g++)
      if (f_carrier[g] == c && f_expect[g] && f_first[g] > last_sym_reset && f_first[g] < low && open_after(g, high))
        return g;
    return -1;
  endfunction

  // round-robin rule: no queue between the pointer and the picked one may have held an eligible frame,
  // except the queue of the carrier's open frame, which is passed over whole while another queue is eligible (MC-1)
  function automatic void check_pick(input int c, input int f);
    int q;
    int other;
    int h;
    int g;
    longint seen;
    longint issued;
    q = f_queue[f];
    seen = ck_prev_start[c] - PICK_MARGIN;
    // a released ticket moved the pointer past a queue the checker cannot name
    if (ck_skip[c] > 0 || ck_rr_free[c]) begin
      ck_rr_free[c] = 0;
      ck_ptr[c] = (q + 1) % 256;
      return;
    end
    if (rr_check) begin
      other = ck_ptr[c];
      while (other != q) begin
        h = head_frame(other, 0);
        if (h >= 0 && f_carrier[h] == c && f_eligible[h] > 0 && f_eligible[h] < seen &&
            !open_queue_in(c, other, seen, ck_frame_start[c]))
          fail($sformatf("carrier %0d cycle %0d: round robin picked queue %0d, but queue %0d held frame %0d eligible since cycle %0d",
                         c, ck_frame_start[c], q, other, h, f_eligible[h]));
        other = (other + 1) % 256;
      end
      // the ticket was issued after the picked frame was enqueued and before it started; a queue of the
      // carrier eligible by then must have been taken ahead of a queue whose frame was open all along
      issued = f_eligible[f] > seen ? f_eligible[f] : seen;
      g = open_throughout(c, issued, ck_frame_start[c]);
      if (g >= 0 && f_queue[g] == q) begin
        for (int n = 0; n < 256; n++) begin
          h = head_frame(n, 0);
          if (n != q && h >= 0 && f_carrier[h] == c && f_eligible[h] > 0 && f_eligible[h] < issued)
            fail($sformatf("carrier %0d cycle %0d: picked queue %0d while its frame %0d was still arriving, and queue %0d held frame %0d eligible since cycle %0d (MC-1)",
                           c, ck_frame_start[c], q, g, n, h, f_eligible[h]));
        end
      end
    end
    ck_ptr[c] = (q + 1) % 256;
  endfunction

  function automatic void resolve(input int c, input int k);
    int f;
    f = cand_f[c][k];
    if (verbose)
      $display("carrier %0d cycle %0d: frame %0d queue %0d size %0d MODCOD %0d spread %0d pilots %0d, %0d CUs at CU %0d",
               c, ck_frame_start[c], f, f_queue[f], f_size[f], f_modcod[f], f_spread[f], f_pilots[f], f_cus[f], ck_cu[c]);
    take_frame(c, f);
    check_pick(c, f);
    cand_f[c][0] = cand_f[c][k];
    cand_beat[c][0] = cand_beat[c][k];
    cand_x[c][0] = cand_x[c][k];
    cand_prev_x[c][0] = cand_prev_x[c][k];
    if (k != 0 && f_underrun_ok[f]) begin
      cand_word[c][0] = cand_word[c][k];
      cand_zeroed[c][0] = cand_zeroed[c][k];
    end
    cand_alive[c][0] = 1;
    cand_n[c] = 1;
    ck_cus[c] = f_cus[f];
  endfunction

  function automatic void start_frame(input int c, input int modcod, input int pilots);
    int f;
    int n;
    n = 0;
    for (int q = 0; q < 256; q++) begin
      for (int position = 0; position < 2; position++) begin
        f = head_frame(q, position);
        if (f >= 0 && f_carrier[f] == c && f_modcod[f] == modcod && f_pilots[f] == pilots && n < 4) begin
          cand_f[c][n] = f;
          cand_alive[c][n] = 1;
          cand_beat[c][n] = -1;
          cand_x[c][n] = frame_seed(f);
          cand_bad[c][n] = 0;
          cand_zeroed[c][n] = 0;
          if (f_underrun_ok[f]) foreach (cand_word[c][n][w]) cand_word[c][n][w] = WORD_OPEN;
          n++;
        end
        if (ck_skip[c] == 0) break;
      end
    end
    cand_n[c] = n;
    if (n == 0) begin
      ck_errors[c]++;
      fail($sformatf("carrier %0d cycle %0d: frame with MODCOD %0d pilots %0d matches no frame queued for this carrier",
                     c, ck_cu_cyc[c], modcod, pilots));
      ck_state[c] = ST_LOST;
      return;
    end
    ck_state[c] = ST_FRAME;
    ck_j[c] = 1;
    ck_cus[c] = f_cus[cand_f[c][0]];
    if (n == 1) resolve(c, 0);
    if (ck_cu[c] + ck_cus[c] > ck_sf_len[c])
      fail($sformatf("carrier %0d cycle %0d: frame %0d of %0d CUs starts at CU %0d of a %0d-CU superframe",
                     c, ck_cu_cyc[c], cand_f[c][0], ck_cus[c], ck_cu[c], ck_sf_len[c]));
  endfunction

  function automatic void check_frame_cu(input int c, input int n_syms);
    int ei;
    int eq;
    int kind;
    int t;
    int r;
    int gi;
    int gq;
    int alive;
    int first;
    string what;
    for (int n = 0; n < n_syms; n++) begin
      t = ck_j[c] * 90 + n;
      r = scrambler_rotation(c, t - 90) + scrambler_rotation(NC + c, sf_index(c, n));
      rotate(buf_i[c][n], buf_q[c][n], 4 - r, gi, gq);
      for (int k = 0; k < cand_n[c]; k++) begin
        if (!cand_alive[c][k]) continue;
        frame_symbol(c, k, t, ei, eq, kind);
        if (kind == 1 && cand_f[c][k] == probe_frame[c]) probe_payload_end[c] = ck_cu_cyc[c] + n / 2;
        // after an underrun, zero words and data words mix in an order the check cannot predict
        if (kind == 1 && f_underrun_ok[cand_f[c][k]]) begin
          if (underrun_symbol(c, k, t, gi, gq)) continue;
        end else if (gi == ei && gq == eq) continue;
        if (cand_n[c] == 1) begin
          what = "";
          if (kind == 1 && cand_zeroed[c][k]) what = ", neither its data nor zeros word by word";
          case (kind)
            0: symbol_error(c, n, "VL-SNR header (descrambled)", ei, eq, gi, gq);
            1: symbol_error(c, n, $sformatf("payload of frame %0d (descrambled)%s", cand_f[c][k], what), ei, eq, gi, gq);
            2: symbol_error(c, n, "pilot (descrambled)", ei, eq, gi, gq);
            default: symbol_error(c, n, "padding (descrambled)", ei, eq, gi, gq);
          endcase
        end else begin
          cand_alive[c][k] = 0;
          cand_bad[c][k] = n;
        end
      end
      if (cand_n[c] > 1) begin
        alive = 0;
        first = -1;
        for (int k = 0; k < cand_n[c]; k++) if (cand_alive[c][k]) begin
          alive++;
          if (first < 0) first = k;
        end
        if (alive == 0) begin
          ck_errors[c]++;
          fail($sformatf("carrier %0d cycle %0d: frame symbols match none of %0d queued candidates (first, frame %0d, differs at symbol %0d)",
                         c, ck_cu_cyc[c], cand_n[c], cand_f[c][0], cand_bad[c][0]));
          ck_state[c] = ST_LOST;
          cand_n[c] = 0;
          return;
        end
        if (alive == 1) resolve(c, first);
      end
    end
  endfunction

  // a page is read before its last bits are mapped, and the lane reads a few words ahead, so
  // the frame's last credit must not come after its last payload symbol
  function automatic void check_probe(input int c);
    int f;
    f = probe_frame[c];
    probe_frame[c] = -1;
    if (credits[c] != sh_credit_limit[c])
      fail($sformatf("carrier %0d: frame %0d has ended with %0d of %0d credits back", c, f, credits[c], sh_credit_limit[c]));
    else if (credit_cyc[c] > probe_payload_end[c])
      fail($sformatf("carrier %0d: the last credit of frame %0d came at cycle %0d, after its last payload symbol at cycle %0d",
                     c, f, credit_cyc[c], probe_payload_end[c]));
    else $display("carrier %0d: frame %0d had every credit back %0d cycles before its last payload symbol",
                  c, f, probe_payload_end[c] - credit_cyc[c]);
  endfunction

  function automatic void finish_frame(input int c);
    if (cand_n[c] > 1) resolve(c, 0);
    if (cand_n[c] > 0) begin
      f_done[cand_f[c][0]] = 1;
      ck_frames[c]++;
      if (cand_f[c][0] == probe_frame[c]) check_probe(c);
    end
    cand_n[c] = 0;
    ck_current[c] = -1;
    ck_state[c] = ST_BOUNDARY;
  endfunction

  function automatic void dummy_decided(input int c);
    int h;
    ck_dummy_flag[c] = 0;
    ck_dummy_note[c] = "";
    for (int q = 0; q < 256; q++) begin
      h = head_frame(q, 0);
      if (h >= 0 && f_carrier[h] == c && f_eligible[h] > 0 && f_eligible[h] < ck_prev_start[c] - PICK_MARGIN &&
          !ck_dummy_flag[c]) begin
        ck_dummy_flag[c] = 1;
        ck_dummy_note[c] = $sformatf("queue %0d held frame %0d eligible since cycle %0d", q, h, f_eligible[h]);
      end
    end
    ck_dummy_pending[c] = 1;
  endfunction

  function automatic void header_cu(input int c, input int n_syms, input bit quiet);
    int modcod;
    int pilots;
    if (!decode_header(c, n_syms, quiet, modcod, pilots)) begin
      if (n_syms < 90) return;
      ck_state[c] = ST_LOST;
      return;
    end
    if (ck_dummy_pending[c] && ck_dummy_flag[c])
      fail($sformatf("carrier %0d cycle %0d: dummy frame between frames while %s (DR-1)",
                     c, ck_frame_start[c], ck_dummy_note[c]));
    ck_dummy_pending[c] = 0;
    ck_prev_start[c] = ck_frame_start[c];
    ck_frame_start[c] = ck_cu_cyc[c];
    if (modcod == 0) begin
      if (pilots != 0) fail($sformatf("carrier %0d cycle %0d: dummy PLHEADER with pilots set", c, ck_cu_cyc[c]));
      ck_state[c] = ST_DUMMY;
      ck_j[c] = 1;
      dummy_decided(c);
    end else begin
      start_frame(c, modcod, pilots);
      ck_data_cus[c]++;
    end
  endfunction

  function automatic void process_cu(input int c, input int n_syms);
    int k;
    int ei;
    int eq;
    int cu;
    cu = ck_cu[c];
    if (n_syms == 0) return;
    if (cu < 3) begin
      for (int n = 0; n < n_syms; n++) begin
        k = cu * 90 + n;
        bpsk_symbol(parity8(8'(ck_row[c]) & 8'(k % 256)), k, ck_hr[c], ei, eq);
        check_symbol(c, n, "SOSF", ei, eq);
      end
      return;
    end
    if (cu < 8) begin
      for (int n = 0; n < n_syms; n++) begin
        k = (cu - 3) * 90 + n;
        bpsk_symbol(ck_format[c][3 - (k % 4)] ^ parity8(8'(k % 256)), k, ck_hr[c], ei, eq);
        check_symbol(c, n, "SFFI", ei, eq);
      end
      return;
    end
    ck_frame_cus[c]++;
    case (ck_state[c])
      ST_FRAME: begin
        ck_data_cus[c]++;
        check_frame_cu(c, n_syms);
        if (ck_state[c] == ST_FRAME) begin
          ck_j[c]++;
          if (ck_j[c] >= ck_cus[c] && n_syms == 90) finish_frame(c);
        end
      end
      ST_DUMMY: begin
        if (dummy_continues(c, n_syms)) ck_j[c]++;
        else header_cu(c, n_syms, 0);
      end
      ST_LOST: header_cu(c, n_syms, 1);
      default: header_cu(c, n_syms, 0);
    endcase
  endfunction

  function automatic void end_superframe(input int c, input bit cut);
    int partial;
    bit header_cut;
    partial = ck_fill[c];
    header_cut = 0;
    if (partial > 0 && ck_cu[c] >= 8) begin
      if (ck_state[c] == ST_BOUNDARY || ck_state[c] == ST_LOST) header_cut = 1;
      else if (ck_state[c] == ST_DUMMY && !dummy_continues(c, partial)) header_cut = 1;
    end
    if (partial > 0) process_cu(c, partial);
    ck_fill[c] = 0;
    if (cut) begin
      ck_cuts[c]++;
      if (ck_state[c] == ST_FRAME) begin
        if (cand_n[c] > 0) begin
          if (cand_n[c] > 1) resolve(c, 0);
          $display("note cycle %0d: carrier %0d frame %0d cut by the strobe", cyc, c, cand_f[c][0]);
          f_done[cand_f[c][0]] = 1;
        end
      end else if (header_cut) begin
        // the frame whose header was cut cannot be named, so one queued frame may go missing
        $display("note cycle %0d: carrier %0d cut inside a PLHEADER", cyc, c);
        ck_skip[c] = 1;
      end
    end else if (ck_state[c] == ST_FRAME) begin
      fail($sformatf("carrier %0d: superframe ended inside frame %0d", c, cand_f[c][0]));
    end
    cand_n[c] = 0;
    ck_current[c] = -1;
    ck_state[c] = ST_BOUNDARY;
    ck_dummy_pending[c] = 0;
  endfunction

  function automatic void start_superframe(input int c);
    ck_active[c] = 1;
    ck_sf_cycle[c] = 0;
    ck_sf_len[c] = sh_sf_length;
    ck_cu[c] = 0;
    ck_fill[c] = 0;
    ck_state[c] = ST_BOUNDARY;
    ck_hr[c] = rounded_gain(sh_hdr_gain);
    ck_row[c] = sh_sf_format & 255;
    ck_format[c] = (sh_sf_format >> 8) & 15;
    build_x_table(c, sh_pl_init[c]);
    build_x_table(NC + c, sh_sf_init[c]);
    if (ck_first_sof[c] < 0) begin
      ck_first_sof[c] = cyc;
      ck_first_symbols[c] = ck_symbols[c];
    end
    ck_last_sof[c] = cyc;
    ck_last_symbols[c] = ck_symbols[c];
  endfunction

  function automatic void checker_step(input int c);
    bit valid;
    bit sof;
    bit due;
    logic [47:0] word;
    valid = sym_valid[c] === 1'b1;
    sof = sym_sof[c] === 1'b1;
    word = sym_data[48 * c +: 48];
    due = (sof_due == cyc);
    if (valid) ck_symbols[c] += 2;
    if (due) begin
      if (ck_active[c]) begin
        end_superframe(c, 1);
        ck_active[c] = 0;
      end
      if (sof_start[c]) begin
        if (!sof) fail($sformatf("carrier %0d: no sym_sof 8 cycles after the strobe", c));
        start_superframe(c);
      end else if (sof) fail($sformatf("carrier %0d: sym_sof although the carrier is disabled", c));
    end else if (sof) fail($sformatf("carrier %0d: sym_sof with no strobe 8 cycles before", c));
    if (ck_active[c]) begin
      if (!valid) fail($sformatf("carrier %0d: sym_valid low inside a superframe (CU %0d)", c, ck_cu[c]));
      if (ck_fill[c] == 0) ck_cu_cyc[c] = cyc;
      buf_i[c][ck_fill[c]] = signed12(word[11:0]);
      buf_q[c][ck_fill[c]] = signed12(word[23:12]);
      buf_i[c][ck_fill[c] + 1] = signed12(word[35:24]);
      buf_q[c][ck_fill[c] + 1] = signed12(word[47:36]);
      ck_fill[c] += 2;
      ck_sf_cycle[c]++;
      if (ck_fill[c] == 90) begin
        process_cu(c, 90);
        ck_cu[c]++;
        ck_fill[c] = 0;
      end
      if (ck_sf_cycle[c] == longint'(ck_sf_len[c]) * 45) begin
        end_superframe(c, 0);
        ck_active[c] = 0;
      end
    end else if (valid) fail($sformatf("carrier %0d: sym_valid high outside a superframe", c));
  endfunction

  // whether a strobe now cuts every carrier away from any PLHEADER
  function automatic bit cut_is_clean();
    for (int c = 0; c < NC; c++) begin
      if (!ck_active[c]) continue;
      if (ck_cu[c] < 9 || ck_fill[c] < 10 || ck_fill[c] > 60) return 0;
      if (ck_state[c] == ST_FRAME) begin
        if (ck_j[c] + 1 >= ck_cus[c] || cand_n[c] != 1) return 0;
      end else if (ck_state[c] == ST_DUMMY) begin
        if (!dummy_continues(c, ck_fill[c])) return 0;
      end else return 0;
    end
    return 1;
  endfunction

  // reference vectors
  logic [63:0] vectors [33750];
  bit vector_on = 0;
  int vector_index = -1;
  int vector_errors = 0;

  function automatic void vector_step();
    logic [47:0] word;
    if (!vector_on) return;
    if (vector_index < 0 && sym_sof[0] === 1'b1) vector_index = 0;
    if (vector_index < 0 || vector_index >= 33750) return;
    word = sym_data[47:0];
    if (sym_valid[0] !== 1'b1 || word !== vectors[vector_index][47:0]) begin
      vector_errors++;
      fail($sformatf("carrier 0 vector line %0d: sym_valid %b sym_data %h, expected %h",
                     vector_index + 1, sym_valid[0], word, vectors[vector_index][47:0]));
    end
    vector_index++;
  endfunction

  // per-cycle engine; the loop bound is a variable so that the checker is not unrolled per carrier
  bit engine_on = 0;
  int carriers = NC;

  always @(negedge clk_sym) begin
    if (engine_on) begin
      encoder_step();
      strobe_step();
      if (ck_on) for (int c = 0; c < carriers; c++) checker_step(c);
      vector_step();
    end
  end

  // AHB-Lite master
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;
  localparam int RESP_TIMEOUT = 3;
  int last_waits = 0;
  logic [15:0] ahb_haddr_taken;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 16'(random_state[15:0]);
  endtask

  // data phase: called at the negedge after the address phase was taken
  task automatic ahb_data_phase(input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    int waits;
    ahb_hwdata = wdata;
    waits = 0;
    resp = RESP_TIMEOUT;
    forever begin
      if (rst_fab_n !== 1'b1) begin
        resp = RESP_ABORT;
        bus_idle();
        return;
      end
      if (ahb_hresp === 1'b1) begin
        if (ahb_hreadyout !== 1'b0) fail("AHB ERROR response without its first cycle (hreadyout high)");
        @(negedge clk_fab);
        // a fabric reset may cut the response between its two cycles
        if (rst_fab_n !== 1'b1) begin
          resp = RESP_ABORT;
          bus_idle();
          return;
        end
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("AHB ERROR second cycle shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        resp = RESP_ERROR;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        resp = RESP_OKAY;
        break;
      end
      if (ahb_hreadyout !== 1'b0) fail("AHB hreadyout unknown in a data phase");
      waits++;
      if (waits > 32) begin
        fail($sformatf("AHB access to %h got no response within 32 cycles of its address phase", ahb_haddr_taken));
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits < 3000) begin
          @(negedge clk_fab);
          waits++;
        end
        resp = RESP_TIMEOUT;
        break;
      end
      @(negedge clk_fab);
    end
    last_waits = waits;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int resp);
    int waits;
    // called at a negedge; the address phase is shown at once when the bus is ready
    rdata = '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (rst_fab_n !== 1'b1) begin
        resp = RESP_ABORT;
        return;
      end
      waits++;
      if (waits > 3000) begin
        fail("AHB slave never ready for an address phase");
        resp = RESP_TIMEOUT;
        return;
      end
      @(negedge clk_fab);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr_taken = addr;
    @(negedge clk_fab);
    bus_idle();
    ahb_data_phase(wdata, rdata, resp);
  endtask

  // every access goes through one agent process; this keeps a single copy of the bus code
  int bg_requests = 0;
  int bg_done = 0;
  bit bg_busy = 0;
  bit bg_write;
  logic [15:0] bg_addr;
  logic [31:0] bg_wdata;
  logic [2:0] bg_size;
  logic [31:0] bg_rdata;
  int bg_resp;

  initial forever begin
    @(negedge clk_fab);
    if (bg_requests > bg_done) begin
      bg_busy = 1;
      ahb_transfer(bg_write, bg_addr, bg_wdata, bg_size, bg_rdata, bg_resp);
      bg_busy = 0;
      bg_done++;
    end
  end

  task automatic bus_post(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size);
    bg_write = write;
    bg_addr = addr;
    bg_wdata = data;
    bg_size = size;
    bg_resp = -1;
    bg_requests++;
  endtask

  task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
    bus_post(write, addr, wdata, size);
    while (bg_done < bg_requests) @(negedge clk_fab);
    rdata = bg_rdata;
    resp = bg_resp;
  endtask

  task automatic background_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    bus_post(write, addr, data, 3'd2);
    while (!bg_busy) @(negedge clk_fab);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    int index;
    // credits may flow against a raised limit before the response is back
    if (addr >= A_CREDIT_LIMIT && addr < A_CREDIT_LIMIT + 4 * NC) begin
      index = int'(addr - A_CREDIT_LIMIT) / 4;
      if (int'(data[6:0]) > sh_credit_max[index] && data[6:0] <= 96) sh_credit_max[index] = int'(data[6:0]);
    end
    bus_access(1, addr, data, 3'd2, rdata, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %h to %h got response %0d instead of OKAY", data, addr, resp));
    else shadow_write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    bus_access(0, addr, 32'h0, 3'd2, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %h got response %0d instead of OKAY", addr, resp));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    int resp;
    bus_access(0, addr, 32'h0, 3'd2, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %s (%h) got response %0d", what, addr, resp));
    else if (data !== value) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    logic [31:0] rdata;
    int resp;
    bus_access(write, addr, data, size, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("%s: %s of %h got response %0d instead of ERROR",
                                           what, write ? "write" : "read", addr, resp));
  endtask

  // waits and setup
  task automatic wait_sym(input int cycles);
    repeat (cycles) @(negedge clk_sym);
  endtask

  task automatic wait_link_up();
    int n;
    n = 0;
    while (fec_link_up !== 1'b1) begin
      @(negedge clk_sym);
      n++;
      if (n == 5000) begin
        fail("fec_link_up did not rise within 5000 cycles of reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  function automatic void sym_reset_seen();
    last_sym_reset = cyc;
    checker_reset_all();
    expected_drops = 0;
    for (int q = 0; q < 256; q++) begin
      while (exp_fifo[q].size() > 0) f_done[exp_fifo[q].pop_front()] = 1;
    end
    shadow_reset();
    strobe_on = 0;
    sof_due = -1;
    for (int c = 0; c < NC; c++) sof_start[c] = 0;
  endfunction

  task automatic power_on_reset();
    shadow_reset();
    checker_reset_all();
    rst_sym_n = 1'b0;
    rst_fab_n = 1'b0;
    bus_idle();
    #(SYM_RESET_NS + 200.0);
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    sym_release_cyc = cyc;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    engine_on = 1;
    wait_link_up();
  endtask

  task automatic start_strobes(input int delay);
    strobe_next = cyc + delay;
    strobe_on = 1;
  endtask

  function automatic bit encoder_idle();
    if (page_active) return 0;
    for (int c = 0; c < NC; c++) if (enc_frame[c] >= 0 || enc_list[c].size() > 0) return 0;
    return 1;
  endfunction

  function automatic int frames_waiting();
    int n;
    n = 0;
    for (int q = 0; q < 256; q++) n += exp_fifo[q].size();
    return n;
  endfunction

  function automatic bit carriers_quiet();
    for (int c = 0; c < NC; c++) if (ck_state[c] == ST_FRAME) return 0;
    return 1;
  endfunction

  // every queued frame sent and every credit back with the encoder
  function automatic int skips_left();
    int n;
    n = 0;
    for (int c = 0; c < NC; c++) n += ck_skip[c];
    return n;
  endfunction

  function automatic bit traffic_drained();
    return encoder_idle() && frames_waiting() <= skips_left() && carriers_quiet();
  endfunction

  task automatic drain(input int max_cycles);
    int n;
    n = 0;
    while (!traffic_drained()) begin
      @(negedge clk_sym);
      n++;
      if (n >= max_cycles) begin
        fail($sformatf("traffic not drained after %0d cycles: %0d frames still queued, encoder %s",
                       max_cycles, frames_waiting(), encoder_idle() ? "idle" : "busy"));
        for (int q = 0; q < 256; q++) if (exp_fifo[q].size() > 0)
          $display("  queue %0d: %0d frames, head %0d eligible at %0d", q, exp_fifo[q].size(), exp_fifo[q][0],
                   f_eligible[exp_fifo[q][0]]);
        return;
      end
    end
    wait_sym(400);
  endtask

  task automatic check_credits(input string when);
    for (int c = 0; c < NC; c++)
      if (credits[c] != sh_credit_limit[c])
        fail($sformatf("%s: carrier %0d holds %0d credits, its limit is %0d", when, c, credits[c], sh_credit_limit[c]));
  endtask

  task automatic report_figure();
    real rate;
    real lowest;
    int counted;
    lowest = 1.0e9;
    counted = 0;
    for (int c = 0; c < NC; c++) begin
      if (ck_first_sof[c] < 0 || ck_last_sof[c] <= ck_first_sof[c]) continue;
      rate = real'(ck_last_symbols[c] - ck_first_symbols[c]) * 1000.0 /
             (real'(ck_last_sof[c] - ck_first_sof[c]) * period_ns);
      $display("carrier %0d: %0d symbols in %0d cycles, %0d data CUs of %0d, %0d frames",
               c, ck_last_symbols[c] - ck_first_symbols[c], ck_last_sof[c] - ck_first_sof[c],
               ck_data_cus[c], ck_frame_cus[c], ck_frames[c]);
      if (rate < lowest) lowest = rate;
      counted++;
    end
    if (counted == 0) begin
      fail("no carrier completed a whole superframe, so the symbol rate cannot be measured");
      lowest = 0.0;
    end
    $display("FIGURE carrier_msym_per_s %0.1f", lowest);
  endtask

  // configuration sets
  task automatic write_common(input int sf_length, input int gain, input int format);
    reg_write(A_SF_LENGTH, sf_length);
    reg_write(A_HDR_GAIN, gain);
    reg_write(A_SF_FORMAT, format);
    for (int c = 0; c < NC; c++) begin
      reg_write(A_PL_INIT + 16'(4 * c), 32'h00001 + 32'h2F35B * c);
      reg_write(A_SF_INIT + 16'(4 * c), 32'h2A5F3 ^ (32'h1111 * (c + 1)));
    end
  endtask

  // workload MODCODs 1..27: modulation (m-1) mod 3, one VL-SNR entry
  task automatic write_modcods();
    for (int m = 1; m < 28; m++)
      reg_write(A_MODCOD + 16'(4 * m), modcod_word(600 + 37 * m, (m - 1) % 3, m == 10 ? 1 : 0, 1));
  endtask

  function automatic int workload_queue(input int c, input int slot);
    return (c * 3 + slot) * 10 + 7;
  endfunction

  function automatic int slot_spread(input int c, input int slot);
    if (slot == 0) return 1;
    if (slot == 1) return 1 + c % 5;
    return 1 + (c + 2) % 5;
  endfunction

  function automatic int slot_pilots(input int c, input int slot);
    if (slot == 0) return 1;
    if (slot == 1) return c % 2;
    return (c + 1) % 2;
  endfunction

  task automatic write_workload_queues();
    for (int c = 0; c < NC; c++)
      for (int slot = 0; slot < 3; slot++)
        reg_write(A_QUEUE + 16'(8 * workload_queue(c, slot) + 4),
                  queue_word(slot_spread(c, slot), slot_pilots(c, slot), c, 1));
  endtask

  // a random frame of one queue that fits in the given CUs; sizes weighted towards short
  function automatic int random_frame(input int c, input int slot, input int max_cus, input bit allow_normal);
    int size;
    int m;
    int cus;
    int pick;
    for (int attempt = 0; attempt < 200; attempt++) begin
      pick = rand_below(10);
      size = pick < 6 ? 2 : (pick < 9 ? 1 : 0);
      if (size == 0 && !allow_normal) size = 2;
      m = slot * 9 + 1 + rand_below(9);
      cus = frame_cus(size, (m - 1) % 3, slot_spread(c, slot), slot_pilots(c, slot), m == 10 ? 1 : 0);
      if (cus <= max_cus) return new_frame(c, workload_queue(c, slot), size, m);
    end
    // an 8PSK short frame on the unspread queue fits any superframe used here
    return new_frame(c, workload_queue(c, 0), 2, 3);
  endfunction

  task automatic plan_traffic(input int cus_per_carrier, input int max_cus, input int normals);
    int total;
    int f;
    int normal_left;
    for (int c = 0; c < NC; c++) begin
      total = 0;
      normal_left = normals;
      while (total < cus_per_carrier) begin
        f = random_frame(c, rand_below(3), max_cus, normal_left > 0);
        if (f_size[f] == 0) normal_left--;
        total += frame_cus(f_size[f], (f_modcod[f] - 1) % 3, slot_spread(c, (f_queue[f] - 7) / 10 % 3),
                           slot_pilots(c, (f_queue[f] - 7) / 10 % 3), f_modcod[f] == 10 ? 1 : 0);
      end
    end
  endtask

  always @(posedge ahb_irq) if (verbose) $display("note cycle %0d: ahb_irq rises", cyc);

  task automatic setup_workload(input int sf_length);
    if (verbose) reg_write(A_IRQ_ENABLE, 15);
    write_common(sf_length, 1000, 32'h7A3);
    write_modcods();
    write_workload_queues();
    reg_write(A_CARRIER_ENABLE, (1 << NC) - 1);
  endtask

  task automatic read_counters(input int drops, input int underruns, input int early, input int irq_mask,
                               input int irq_expect, input bit check_drops);
    logic [31:0] data;
    if (check_drops) reg_expect(A_DROP_COUNT, drops, "DROP_COUNT");
    reg_expect(A_UNDERRUN_COUNT, underruns, "UNDERRUN_COUNT");
    reg_expect(A_EARLY_COUNT, early, "EARLY_STROBE_COUNT");
    reg_read(A_IRQ_STATUS, data);
    if ((data & irq_mask) != (irq_expect & irq_mask))
      fail($sformatf("IRQ_STATUS reads %h, expected %h in bits %h", data, irq_expect, irq_mask));
  endtask

  task automatic wait_until_done(input int f, input int max_cycles, input string what);
    int n;
    n = 0;
    while (!f_done[f] && n < max_cycles) begin
      @(negedge clk_sym);
      n++;
    end
    if (!f_done[f]) fail($sformatf("%s: frame %0d not sent within %0d cycles", what, f, max_cycles));
  endtask

  // open frame of a carrier ticketed ahead of a complete one (MC-1); on carrier 1 the open frame's
  // queue comes first after the pointer and holds a complete frame, and the whole queue is passed over
  task automatic open_frame_case();
    int dropped;
    int whole;
    int open;
    int oldest;
    int other;
    int newest;
    int n;
    reg_write(A_QUEUE + 8 * 3 + 4, queue_word(1, 1, 0, 1));
    reg_write(A_QUEUE + 8 * 5 + 4, queue_word(1, 1, 1, 1));
    reg_write(A_CREDIT_LIMIT + 4, 17);
    reg_write(A_CREDIT_LIMIT, 9);
    oldest = new_frame(1, 5, 2, 5);
    other = new_frame(1, workload_queue(1, 0), 2, 3);
    newest = new_frame(1, 5, 2, 8);
    f_underrun_ok[newest] = 1;
    // a dropped frame spends the three credits that the encoder holds above the new limit
    dropped = new_frame(0, 3, 2, 0);
    n = 0;
    while (!(f_sent_beats[dropped] == f_beats[dropped] && credits[0] == 9) && n < 5000) begin
      @(negedge clk_sym);
      n++;
    end
    whole = new_frame(0, workload_queue(0, 0), 2, 3);
    open = new_frame(0, 3, 2, 5);
    // zero words are told apart from wrong data, so that a miss here does not stop the run
    f_underrun_ok[open] = 1;
    n = 0;
    while (!(f_sent_beats[whole] == f_beats[whole] && f_sent_beats[open] == 32 &&
             f_sent_beats[other] == f_beats[other] && f_sent_beats[newest] == 32) && n < 8000) begin
      @(negedge clk_sym);
      n++;
    end
    wait_sym(300);
    if (credits[0] != 0 || f_sent_beats[open] != 32)
      fail($sformatf("MC-1 setup: the encoder holds %0d credits and has sent %0d beats of the open frame, not 0 and 32",
                     credits[0], f_sent_beats[open]));
    if (credits[1] != 0 || f_sent_beats[newest] != 32)
      fail($sformatf("MC-1 setup: carrier 1 holds %0d credits and has sent %0d beats of its open frame, not 0 and 32",
                     credits[1], f_sent_beats[newest]));
    start_strobes(0);
    wait_until_done(open, 3 * 320 * 45, "MC-1");
    wait_until_done(newest, 3 * 320 * 45, "MC-1 on carrier 1");
    if (sent_order[0].size() < 2 || sent_order[0][0] != whole || sent_order[0][1] != open)
      fail($sformatf("MC-1: carrier 0 sent frames %p, expected the complete frame %0d before the open frame %0d",
                     sent_order[0], whole, open));
    if (sent_order[1].size() < 3 || sent_order[1][0] != other || sent_order[1][1] != oldest || sent_order[1][2] != newest)
      fail($sformatf("MC-1: carrier 1 sent frames %p, expected %0d of queue %0d ahead of the open frame's queue 5 (%0d, then %0d)",
                     sent_order[1], other, f_queue[other], oldest, newest));
    if (f_zeroed[open]) fail($sformatf("MC-1: the open frame %0d went out with zero words", open));
    if (f_zeroed[newest]) fail($sformatf("MC-1: the open frame %0d went out with zero words", newest));
    reg_expect(A_UNDERRUN_COUNT, 0, "UNDERRUN_COUNT after the open frames (MC-1)");
    reg_write(A_CREDIT_LIMIT, 96 / NC);

    // a dropped frame spends carrier 1's credits above its old limit, so the limits sum to 96 again
    n = 0;
    while (credits[1] != 17 && n < 5000) begin
      @(negedge clk_sym);
      n++;
    end
    reg_write(A_CREDIT_LIMIT + 4, 96 / NC);
    dropped = new_frame(1, 5, 2, 0);
    n = 0;
    while (!(f_sent_beats[dropped] == f_beats[dropped] && credits[1] == 96 / NC) && n < 5000) begin
      @(negedge clk_sym);
      n++;
    end
    if (credits[1] != 96 / NC) fail($sformatf("MC-1: carrier 1 holds %0d credits after its limit went back to %0d", credits[1], 96 / NC));
    sh_credit_max[1] = sh_credit_limit[1];
  endtask

  // tests
  task automatic test_workload();
    power_on_reset();
    setup_workload(320);
    open_frame_case();
    // VL-SNR frames with and without pilots, and normal frames, then a random mix
    void'(new_frame(0, workload_queue(0, 1), 2, 10));
    void'(new_frame(5, workload_queue(5, 1), 2, 10));
    void'(new_frame(2, workload_queue(2, 0), 0, 3));
    void'(new_frame(6, workload_queue(6, 0), 0, 6));
    plan_traffic(800, 312, 2);
    drain(6 * 320 * 45);
    check_credits("after the workload");
    read_counters(expected_drops, 0, 0, 15, expected_drops > 0 ? 2 : 0, 1);
    report_figure();
  endtask

  task automatic test_scenario_a();
    int f;
    int n;
    int handle;
    for (int line = 0; line < 33750; line++) vectors[line] = 64'hFFFF_0000_0000_0000;
    handle = $fopen("tests/cases/scenario_a/scenario_a.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/scenario_a/scenario_a.hex is missing");
      finish_run();
    end
    $fclose(handle);
    $readmemh("tests/cases/scenario_a/scenario_a.hex", vectors);
    if (vectors[0][63:48] != 16'h0 || vectors[33749][63:48] != 16'h0) begin
      fail("tests/cases/scenario_a/scenario_a.hex is missing or shorter than 33,750 lines");
      finish_run();
    end
    power_on_reset();
    reg_write(A_SF_LENGTH, 250);
    reg_write(A_HDR_GAIN, 1024);
    reg_write(A_SF_FORMAT, 32'h95A);
    reg_write(A_PL_INIT, 1);
    reg_write(A_SF_INIT, 32'h2A5F3);
    reg_write(A_CREDIT_LIMIT, 40);
    reg_write(A_MODCOD + 4 * 5, modcod_word(1200, 1, 0, 1));
    reg_write(A_MODCOD + 4 * 9, modcod_word(1500, 2, 0, 1));
    reg_write(A_MODCOD + 4 * 2, modcod_word(900, 0, 1, 1));
    reg_write(A_QUEUE + 8 * 3 + 4, queue_word(1, 1, 0, 1));
    reg_write(A_QUEUE + 8 * 7 + 4, queue_word(2, 0, 0, 1));
    reg_write(A_CARRIER_ENABLE, 1);
    void'(new_frame(0, 3, 2, 5));
    void'(new_frame(0, 7, 2, 9));
    f = new_frame(0, 3, 2, 2);
    vector_on = 1;
    n = 0;
    while (!(enc_frame[0] < 0 && enc_list[0].size() == 0 && f_sent_beats[f] == f_beats[f])) begin
      @(negedge clk_sym);
      n++;
      if (n > 20000) begin
        fail("scenario A frames not accepted within 20000 cycles");
        finish_run();
      end
    end
    // the last beat was taken at the edge before this negedge
    strobe_next = cyc + 199;
    strobe_on = 1;
    n = 0;
    while (vector_index < 33750) begin
      @(negedge clk_sym);
      n++;
      if (n > 40000) begin
        fail("sym_sof[0] never came, so the vectors were not compared");
        break;
      end
    end
    check_credits("after scenario A");
    $display("scenario A: %0d of 33750 vector lines differ", vector_errors);
  endtask

  // traffic on every carrier for the reset and control tests
  task automatic light_traffic(input int sf_length, input int cus_per_carrier);
    setup_workload(sf_length);
    plan_traffic(cus_per_carrier, sf_length - 8, 0);
  endtask

  // link-up timing after a symbol reset, and fec_tready while no pool can run dry
  longint sym_release_cyc = -1;
  bit link_prev = 0;

  function automatic int credit_max_sum();
    int sum;
    sum = 0;
    for (int c = 0; c < NC; c++) sum += sh_credit_max[c];
    return sum;
  endfunction

  always @(negedge clk_sym) begin
    if (engine_on) begin
      if (fec_link_up === 1'b1 && !link_prev && sym_release_cyc >= 0) begin
        if (cyc - sym_release_cyc < 258 || cyc - sym_release_cyc > 262)
          fail($sformatf("fec_link_up rose %0d cycles after rst_sym_n, not 258 to 262", cyc - sym_release_cyc));
        sym_release_cyc = -1;
      end
      if (fec_link_up === 1'b1 && fec_tready !== 1'b1 && credit_max_sum() <= 96)
        fail("fec_tready low after link-up although the credit limits sum to 96 or less");
      if (rst_sym_n === 1'b1 && sym_release_cyc < 0 && link_prev && fec_link_up !== 1'b1)
        fail("fec_link_up fell with no symbol reset");
      link_prev = (fec_link_up === 1'b1);
    end
  end

  // the slave holds hreadyout low and hresp 0 all through a fabric reset
  always @(negedge clk_fab) begin
    if (engine_on && rst_fab_n === 1'b0 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0))
      fail($sformatf("in fabric reset hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
  end

  // the slave leaves reset at the second clk_fab edge after rst_fab_n rises, so the cycle after that edge
  // still shows the reset response
  realtime fab_rise_time;

  always @(posedge rst_fab_n) begin
    if (engine_on) begin
      fab_rise_time = $realtime;
      @(posedge clk_fab);
      if ($realtime - fab_rise_time > 0.1) begin
        @(posedge clk_fab);
        @(negedge clk_fab);
        if (rst_fab_n === 1'b1 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0))
          fail($sformatf("slave out of reset before the second clk_fab edge after rst_fab_n rose: hreadyout %b hresp %b",
                         ahb_hreadyout, ahb_hresp));
      end
    end
  end

  task automatic pulse_resets(input bit fabric, input bit symbol);
    if (symbol) begin
      sym_release_cyc = 0;
      rst_sym_n = 1'b0;
      for (int k = 0; k < NC; k++) enc_hold[k] = 1;
      sym_reset_seen();
    end
    if (fabric) rst_fab_n = 1'b0;
    if (fabric) begin
      #(FAB_RESET_NS);
      rst_fab_n = 1'b1;
      if (symbol) #(SYM_RESET_NS - FAB_RESET_NS);
    end else #(SYM_RESET_NS);
    if (symbol) begin
      rst_sym_n = 1'b1;
      sym_release_cyc = cyc;
    end
  endtask

  // after a fabric reset: wait states, the two-cycle ERROR, then an access at the earliest point
  task automatic check_fab_reset_response(input int mode, input logic [15:0] addr, input logic [31:0] data);
    int n;
    logic [31:0] rdata;
    int resp;
    n = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hresp === 1'b1) break;
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("after the fabric reset the first response is hreadyout %b hresp %b, not the ERROR",
                       ahb_hreadyout, ahb_hresp));
        return;
      end
      n++;
      if (n > 20) begin
        fail("no ERROR response within 20 cycles of the fabric reset");
        return;
      end
    end
    if (ahb_hreadyout !== 1'b0) fail("first cycle of the post-reset ERROR has hreadyout high");
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
      fail($sformatf("second cycle of the post-reset ERROR shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    // mode 0 puts the address phase in the second ERROR cycle, the others in the cycle after it
    if (mode != 0) begin
      @(negedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("cycle after the post-reset ERROR shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = (mode == 0);
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    bus_idle();
    ahb_data_phase(data, rdata, resp);
    if (mode == 0) begin
      if (resp != RESP_OKAY) fail($sformatf("write in the second post-reset ERROR cycle got response %0d", resp));
      else shadow_write(addr, data);
      reg_expect(addr, data, "register written right after the fabric reset");
    end else if (mode == 1) begin
      if (resp != RESP_OKAY) fail($sformatf("read in the first cycle after the post-reset ERROR got response %0d", resp));
      else if (rdata !== data) fail($sformatf("read right after the fabric reset gives %h, expected %h", rdata, data));
    end else if (resp != RESP_ERROR) fail($sformatf("access while the symbol domain initializes got response %0d, not ERROR", resp));
  endtask

  task automatic check_config_kept();
    reg_expect(A_SF_LENGTH, sh_sf_length, "SF_LENGTH");
    reg_expect(A_CARRIER_ENABLE, sh_enable, "CARRIER_ENABLE");
    reg_expect(A_HDR_GAIN, sh_hdr_gain, "HDR_GAIN");
    reg_expect(A_SF_FORMAT, sh_sf_format, "SF_FORMAT");
    for (int c = 0; c < NC; c++) begin
      reg_expect(A_CREDIT_LIMIT + 16'(4 * c), sh_credit_limit[c], "CREDIT_LIMIT");
      reg_expect(A_PL_INIT + 16'(4 * c), sh_pl_init[c], "PL_SCRAMBLE_INIT");
      reg_expect(A_SF_INIT + 16'(4 * c), sh_sf_init[c], "SF_SCRAMBLE_INIT");
    end
    for (int m = 1; m < 28; m++) reg_expect(A_MODCOD + 16'(4 * m), sh_modcod[m], "MODCOD entry");
  endtask

  // symbol reset in each cycle of a read, one offset a repetition (MC-4, SP-1)
  task automatic sym_reset_sweep();
    int length;
    int kept;
    longint start;
    reg_write(A_SF_LENGTH, 250);
    start = cyc;
    reg_expect(A_SF_LENGTH, 250, "SF_LENGTH");
    length = int'(cyc - start) + 4;
    kept = 0;
    for (int offset = 0; offset < length; offset++) begin
      background_access(0, A_SF_LENGTH, 0);
      // the address phase is driven from this edge on
      #(period_ns * offset + 0.7);
      pulse_resets(0, 1);
      while (bg_done < bg_requests) @(negedge clk_fab);
      if (bg_resp == RESP_OKAY) begin
        kept++;
        if (bg_rdata != 250)
          fail($sformatf("MC-4 offset %0d: read of SF_LENGTH cut by the symbol reset ends OKAY with %0d, not 250",
                         offset, bg_rdata));
      end else if (bg_resp != RESP_ERROR)
        fail($sformatf("MC-4 offset %0d: read cut by the symbol reset ended with response %0d", offset, bg_resp));
      wait_link_up();
      wait_fab(4);
      reg_write(A_SF_LENGTH, 250);
    end
    $display("symbol reset in %0d cycles of a read: %0d reads kept the pre-reset OKAY, %0d were refused",
             length, kept, length - kept);
    if (kept == 0) fail("MC-4: no symbol reset came late enough to keep the read's OKAY");
    for (int c = 0; c < NC; c++) enc_hold[c] = 0;
  endtask

  task automatic test_reset_sym();
    logic [31:0] rdata;
    int resp;
    int n;
    power_on_reset();
    sym_reset_sweep();
    light_traffic(200, 500);
    wait_sym(1000);
    start_strobes(0);
    wait_sym(200 * 45 + 3000);
    // mid-traffic reset at its minimum length
    @(negedge clk_sym);
    #(2.0);
    pulse_resets(0, 1);
    bus_access(0, A_ID, 0, 3'd2, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("access in the first fabric cycle after the symbol reset got response %0d, not ERROR", resp));
    if (fec_link_up === 1'b1) fail("fec_link_up high right after the symbol reset");
    wait_link_up();
    reg_expect(A_ID, 32'h5FA1_0000 + NC, "ID after the symbol reset");
    reg_expect(A_STATUS, 1, "STATUS after the symbol reset");
    reg_expect(A_SF_LENGTH, 6806, "SF_LENGTH after the symbol reset");
    reg_expect(A_CARRIER_ENABLE, 0, "CARRIER_ENABLE after the symbol reset");
    reg_expect(A_QUEUE + 16'(8 * workload_queue(2, 1) + 4), 32'h40, "QUEUE_W1 after the symbol reset");
    reg_expect(A_QUEUE + 16'(8 * workload_queue(2, 1)), 0, "QUEUE_W0 after the symbol reset");
    reg_expect(A_MODCOD + 4 * 5, 0, "MODCOD entry after the symbol reset");
    // interrupted frames go on mid-frame and must be thrown away; credits come back (SR-1)
    n = 0;
    while (page_active || !(credits[0] == 12 && credits[1] == 12 && credits[2] == 12 && credits[3] == 12 &&
           credits[4] == 12 && credits[5] == 12 && credits[6] == 12 && credits[7] == 12) || resumes_pending()) begin
      @(negedge clk_sym);
      n++;
      if (n > 4000) break;
    end
    check_credits("after the symbol reset, before new frames (SR-1)");
    if (resumed_frames == 0) fail("the symbol reset cut no frame mid-way, so nothing checked that its rest is thrown away");
    else $display("symbol reset cut %0d frames mid-way; their rest was sent and must not appear", resumed_frames);
    light_traffic(200, 300);
    for (int c = 0; c < NC; c++) enc_hold[c] = 0;
    wait_sym(1000);
    start_strobes(0);
    drain(6 * 200 * 45);
    check_credits("at the end");
    read_counters(expected_drops, 0, 0, 15, expected_drops > 0 ? 2 : 0, 1);
  endtask

  function automatic bit resumes_pending();
    for (int c = 0; c < NC; c++) if (enc_frame[c] >= 0) return 1;
    return 0;
  endfunction

  task automatic fab_reset_during(input bit write, input logic [15:0] addr, input logic [31:0] data, input int delay);
    background_access(write, addr, data);
    wait_fab(1 + delay);
    #(1.3);
    pulse_resets(1, 0);
    while (bg_done < bg_requests) @(negedge clk_fab);
    if (bg_resp != RESP_ABORT) fail($sformatf("access meant to be cut by the fabric reset ended with response %0d", bg_resp));
  endtask

  // fabric reset in each half cycle of a write, then a write at the first address phase taken (MC-3)
  task automatic fab_reset_sweep();
    logic [31:0] data;
    int resp;
    int gain;
    int old_gain;
    int length;
    int lost;
    longint start;
    start = fab_cyc;
    reg_write(A_HDR_GAIN, 1000);
    length = int'(fab_cyc - start) + 2;
    lost = 0;
    for (int half = 0; half < 2 * length; half++) begin
      old_gain = sh_hdr_gain;
      gain = 300 + half;
      background_access(1, A_HDR_GAIN, gain);
      // the address phase is driven from this edge on
      #(fab_period_ns / 2.0 * half + 1.3);
      pulse_resets(1, 0);
      while (bg_done < bg_requests) @(negedge clk_fab);
      resp = bg_resp;
      if (resp != RESP_OKAY && resp != RESP_ABORT)
        fail($sformatf("MC-3 half cycle %0d: HDR_GAIN write ended with response %0d", half, resp));
      check_fab_reset_response(0, A_SF_FORMAT, 32'h5A0 + half);
      reg_read(A_HDR_GAIN, data);
      if (resp == RESP_OKAY && data != gain)
        fail($sformatf("MC-3 half cycle %0d: HDR_GAIN write ended OKAY but reads %0d, not %0d", half, data, gain));
      else if (data != gain && data != old_gain)
        fail($sformatf("MC-3 half cycle %0d: HDR_GAIN reads %0d, neither old %0d nor new %0d", half, data, old_gain, gain));
      if (resp == RESP_ABORT && data == old_gain) lost++;
      shadow_write(A_HDR_GAIN, data);
    end
    $display("fabric reset in %0d half cycles of a write: %0d writes lost, %0d taken", 2 * length, lost, 2 * length - lost);
    if (lost == 0) fail("MC-3: no fabric reset came early enough to lose the write");
  endtask

  // queue write cut by a fabric reset of the whole bus, next access in the first cycle after release
  task automatic fab_reset_bus_sweep();
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] format;
    int old_word;
    int new_word;
    int resp;
    int taken;
    taken = 0;
    addr = A_QUEUE + 16'(8 * 250 + 4);
    for (int step = 0; step < 96; step++) begin
      old_word = sh_queue_w1[250];
      new_word = queue_word(1 + step % 5, step / 2 % 2, step % NC, 0);
      if (new_word == old_word) new_word = queue_word(1 + (step + 1) % 5, step / 2 % 2, step % NC, 0);
      background_access(1, addr, new_word);
      #(20.0 + 2.5 * (step / 2) + 0.7);
      rst_fab_n = 1'b0;
      hready_other = 1;
      #(FAB_RESET_NS);
      rst_fab_n = 1'b1;

      // the first cycle after release follows the second clk_fab edge
      @(posedge clk_fab);
      @(posedge clk_fab);
      @(negedge clk_fab);
      if (bg_done < bg_requests) fail("fabric reset with the bus: the cut access did not end in the reset");
      if (step == 95) begin
        // no address phase: the slave is idle in the next cycle
        @(negedge clk_fab);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("bus ready after a fabric reset, no address phase: then hreadyout %b hresp %b, not idle",
                         ahb_hreadyout, ahb_hresp));
        hready_other = 0;
      end else begin
        ahb_hsel = 1'b1;
        ahb_haddr = step % 2 ? A_ID : A_SF_FORMAT;
        ahb_htrans = 2'b10;
        ahb_hwrite = !(step % 2);
        ahb_hsize = 3'd2;
        @(negedge clk_fab);
        hready_other = 0;
        bus_idle();
        format = 32'h300 + step;
        ahb_data_phase(format, data, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("fabric reset step %0d: access in the first cycle after release got response %0d", step, resp));
        else if (step % 2 == 0) begin
          shadow_write(A_SF_FORMAT, format);
          reg_expect(A_SF_FORMAT, format, $sformatf("SF_FORMAT written right after the fabric reset, step %0d", step));
        end else if (data !== 32'h5FA1_0000 + NC)
          fail($sformatf("fabric reset step %0d: ID read right after release gives %h", step, data));
      end
      reg_read(addr, data);
      if (data != old_word && data != new_word)
        fail($sformatf("fabric reset step %0d: QUEUE_W1[250] reads %h, neither old %h nor new %h", step, data, old_word, new_word));
      if (data == new_word) taken++;
      shadow_write(addr, data);
    end
    $display("fabric reset with the bus: %0d of 96 cut queue writes taken", taken);
    if (taken == 0 || taken == 96) fail("fabric reset with the bus: the resets did not span the acceptance of the queue write");
  endtask

  task automatic test_reset_fab();
    logic [31:0] data;
    int old_value;
    int new_value;
    power_on_reset();
    fab_reset_sweep();
    fab_reset_bus_sweep();
    light_traffic(200, 600);
    reg_write(A_MODCOD + 4 * 60, modcod_word(100, 1, 0, 0));
    wait_sym(1000);
    start_strobes(0);
    wait_sym(2000);
    for (int delay = 0; delay < 4; delay++) begin
      // a register write cut by the reset
      old_value = sh_modcod[60];
      new_value = modcod_word(200 + delay, 2, 0, 0);
      fab_reset_during(1, A_MODCOD + 4 * 60, new_value, delay);
      check_fab_reset_response(0, A_IRQ_ENABLE, 32'h0000000A ^ delay);
      reg_read(A_MODCOD + 4 * 60, data);
      if (data != old_value && data != new_value)
        fail($sformatf("register hit by the fabric reset reads %h, neither old %h nor new %h (SR-6)", data, old_value, new_value));
      shadow_write(A_MODCOD + 4 * 60, data);

      // a queue read cut by the reset
      fab_reset_during(0, A_QUEUE + 16'(8 * workload_queue(delay, 0)), 0, delay);
      check_fab_reset_response(1, A_CARRIER_ENABLE, sh_enable);
      wait_sym(500);
    end
    check_config_kept();
    drain(6 * 200 * 45);
    check_credits("at the end");
    read_counters(0, 0, 0, 15, 0, 1);
  endtask

  // minimal traffic after each reset: one queue and one carrier
  task automatic quick_setup(input int c);
    reg_write(A_MODCOD + 4 * 5, modcod_word(1100, 2, 0, 1));
    reg_write(A_QUEUE + 16'(8 * (40 + c) + 4), queue_word(1, 0, c, 1));
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    int resp;
    int duration;
    longint start;
    int c;
    int n;
    power_on_reset();
    // length of one crossing, in symbol cycles
    start = cyc;
    reg_read(A_HDR_GAIN, rdata);
    duration = int'(cyc - start) + 4;
    if (duration > 60) duration = 60;
    for (int offset = 0; offset < duration; offset++) begin
      c = offset % NC;
      quick_setup(c);
      void'(new_frame(c, 40 + c, 1, 5));
      wait_sym(100 + rand_below(200));
      if (verbose) $display("note cycle %0d: reset offset %0d of %0d", cyc, offset, duration);
      background_access(offset % 2, offset % 3 == 0 ? A_HDR_GAIN : A_QUEUE + 16'(8 * (40 + c)), 32'd700 + offset);
      #(period_ns * offset + 0.7);
      pulse_resets(1, 1);
      if (fec_link_up !== 1'b0 || fec_tready !== 1'b0 || sym_valid !== '0)
        fail($sformatf("offset %0d: right after reset link_up %b tready %b sym_valid %b",
                       offset, fec_link_up, fec_tready, sym_valid));
      while (bg_done < bg_requests) @(negedge clk_fab);
      check_fab_reset_response(2, A_ID, 0);
      wait_link_up();
      n = 0;
      while ((resumes_pending() || page_active) && n < 3000) begin
        @(negedge clk_sym);
        n++;
      end
      wait_sym(200);
      check_credits($sformatf("offset %0d, after both resets", offset));
      reg_expect(A_ID, 32'h5FA1_0000 + NC, "ID");
      reg_expect(A_HDR_GAIN, 1024, "HDR_GAIN after both resets");
      reg_expect(A_QUEUE + 16'(8 * (40 + c)), 0, "QUEUE_W0 after both resets");
      reg_expect(A_DROP_COUNT, 0, "DROP_COUNT after both resets");
      for (int k = 0; k < NC; k++) begin
        enc_hold[k] = 0;
        while (enc_list[k].size() > 0) void'(enc_list[k].pop_front());
      end
    end

    // full recovery: two frames queued on one queue of every carrier, then traffic with symbols checked
    expected_drops = 0;
    setup_workload(120);
    queued_pairs();
    plan_traffic(200, 120 - 8, 0);
    drain(6 * 120 * 45);
    check_credits("at the end");
    read_counters(0, 0, 0, 15, 0, 1);
  endtask

  // the second frame of every carrier is enqueued behind the first before the first strobe,
  // so that each first page carries a link to the next frame of its queue
  task automatic queued_pairs();
    int first [NC];
    int second [NC];
    int sent [NC];
    int n;
    bit loaded;
    for (int c = 0; c < NC; c++) begin
      first[c] = new_frame(c, workload_queue(c, 0), 2, 3);
      second[c] = new_frame(c, workload_queue(c, 0), 2, 6);
      sent[c] = sent_order[c].size();
    end
    n = 0;
    loaded = 0;
    while (!loaded && n < 8000) begin
      @(negedge clk_sym);
      n++;
      loaded = 1;
      for (int c = 0; c < NC; c++) if (f_eligible[second[c]] == 0) loaded = 0;
    end
    if (!loaded) fail("queued pairs: not every carrier's second frame was enqueued before the strobes");
    start_strobes(0);
    for (int c = 0; c < NC; c++) wait_until_done(second[c], 4 * sh_sf_length * 45, "queued pairs");
    for (int c = 0; c < NC; c++)
      if (sent_order[c].size() < sent[c] + 2 || sent_order[c][sent[c]] != first[c] || sent_order[c][sent[c] + 1] != second[c])
        fail($sformatf("carrier %0d sent frames %p, expected %0d then %0d from queue %0d",
                       c, sent_order[c], first[c], second[c], workload_queue(c, 0)));
  endtask

  task automatic test_early_stall();
    int f;
    int n;
    int active;
    power_on_reset();
    setup_workload(320);
    reg_write(A_IRQ_ENABLE, 32'h5);
    // carrier 2 sends a normal 8PSK frame early on; it stalls after 14 pages
    void'(new_frame(2, workload_queue(2, 0), 2, 2));
    f = new_frame(2, workload_queue(2, 0), 0, 3);
    f_underrun_ok[f] = 1;
    stall_frame = f;
    stall_after_beats = 14 * 32;
    stall_cycles = 9000;
    for (int c = 0; c < NC; c++) if (c != 2) void'(new_frame(c, workload_queue(c, 0), 0, 6));
    plan_traffic(500, 312, 1);
    wait_sym(1500);
    start_strobes(0);
    n = 0;
    while (!f_done[f]) begin
      @(negedge clk_sym);
      n++;
      if (n > 4 * 320 * 45) begin
        fail("the stalled frame never completed");
        break;
      end
    end
    if (ck_zero[2] == 0) fail("the stalled frame shows no zero-filled symbols, so no underrun was seen");
    if (ahb_irq !== 1'b1) begin
      wait_sym(100);
      if (ahb_irq !== 1'b1) fail("ahb_irq low after an underrun with IRQ_ENABLE bit 0 set");
    end

    // early strobe away from every PLHEADER
    wait_sym(3000);
    n = 0;
    while (!(cut_is_clean() && cyc < strobe_next - 300 && cyc > strobe_next - longint'(sh_sf_length) * 45 + 600)) begin
      @(negedge clk_sym);
      n++;
      if (n > 3 * 320 * 45) begin
        fail("found no place for a clean early strobe");
        break;
      end
    end
    active = 0;
    for (int c = 0; c < NC; c++) if (ck_active[c]) active++;
    strobe_next = cyc;
    drain(8 * 320 * 45);
    check_credits("after the early strobe and the stall");
    read_counters(0, 1, active, 15, 5, 1);
    reg_write(A_IRQ_STATUS, 32'hF);
    wait_fab(4);
    read_counters(0, 1, active, 15, 0, 1);
    if (ahb_irq !== 1'b0) fail("ahb_irq still high after IRQ_STATUS was cleared");
    reg_write(A_UNDERRUN_COUNT, 0);
    reg_write(A_EARLY_COUNT, 0);
    reg_expect(A_UNDERRUN_COUNT, 0, "UNDERRUN_COUNT after its write");
    reg_expect(A_EARLY_COUNT, 0, "EARLY_STROBE_COUNT after its write");
  endtask

  function automatic int pages_held(input int c);
    int pages;
    pages = 0;
    for (int f = 0; f < f_count; f++)
      if (f_carrier[f] == c && f_expect[f] && !f_done[f]) pages += (f_sent_beats[f] + 31) / 32;
    return pages;
  endfunction

  // an idle queue whose carrier moves while every lane holds tickets and sends frames of other queues
  localparam int IDLE_QUEUE = 251;
  int idle_moves = 0;

  task automatic move_idle_queue();
    logic [15:0] addr;
    logic [31:0] word;
    logic [31:0] data;
    int resp;
    addr = A_QUEUE + 16'(8 * IDLE_QUEUE + 4);
    word = queue_word(1, 0, (idle_moves + 1) % NC, 0);
    bus_access(1, addr, word, 3'd2, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("carrier move %0d of idle queue %0d got response %0d, not OKAY", idle_moves, IDLE_QUEUE, resp));
    else shadow_write(addr, word);
    idle_moves++;
  endtask

  task automatic move_idle_queue_until(input longint stop);
    while (cyc < stop) move_idle_queue();
  endtask

  task automatic move_idle_queue_while_busy(input int max_cycles);
    longint stop;
    stop = cyc + max_cycles;
    while (!traffic_drained() && cyc < stop) move_idle_queue();
  endtask

  // one medium frame on every carrier with nothing behind it
  task automatic medium_credit_probe();
    for (int c = 0; c < NC; c++) begin
      ck_skip[c] = 0;
      probe_frame[c] = new_frame(c, workload_queue(c, 0), 1, 2);
    end
    drain(3 * sh_sf_length * 45);
    for (int c = 0; c < NC; c++)
      if (probe_frame[c] >= 0) fail($sformatf("carrier %0d: medium frame %0d was not seen to its end", c, probe_frame[c]));
  endtask

  // A carrier that starts from idle chooses its first frame from CU 6, like any superframe. Carrier 3 is
  // stopped by an early strobe in its SFFI and enabled again. Queue 150 holds a frame before the strobe,
  // and the first page of a frame on queue 140, which comes first from the pointer, is written after it.
  localparam int IDLE_LOW_QUEUE = 140;
  localparam int IDLE_HIGH_QUEUE = 150;

  function automatic int pointer_distance(input int c, input int q);
    return (q - ck_ptr[c] + 256) % 256;
  endfunction

  task automatic idle_start_case();
    int low;
    int high;
    int sent;
    int n;
    longint strobe_cyc;
    reg_write(A_QUEUE + 16'(8 * IDLE_LOW_QUEUE + 4), queue_word(1, 0, 3, 1));
    reg_write(A_QUEUE + 16'(8 * IDLE_HIGH_QUEUE + 4), queue_word(1, 0, 3, 1));
    reg_write(A_CREDIT_LIMIT + 4 * 3, 20);
    if (pointer_distance(3, IDLE_LOW_QUEUE) > pointer_distance(3, IDLE_HIGH_QUEUE))
      fail($sformatf("idle start: carrier 3's pointer at queue %0d puts queue %0d ahead of queue %0d",
                     ck_ptr[3], IDLE_HIGH_QUEUE, IDLE_LOW_QUEUE));

    // early strobe while the carrier is being disabled
    while (!(ck_active[3] && ck_cu[3] == 0 && ck_fill[3] == 10)) @(negedge clk_sym);
    reg_write(A_CARRIER_ENABLE, ((1 << NC) - 1) & ~(1 << 3));
    if (ck_cu[3] > 4) fail($sformatf("idle start: the disable took until CU %0d", ck_cu[3]));
    strobe_next = cyc;
    wait_sym(20);

    // one frame whole before the restart, the other held back
    high = new_frame(3, IDLE_HIGH_QUEUE, 2, 5);
    n = 0;
    while (f_complete[high] == 0 && n < 2000) begin
      @(negedge clk_sym);
      n++;
    end
    enc_hold[3] = 1;
    low = new_frame(3, IDLE_LOW_QUEUE, 2, 3);
    reg_write(A_CARRIER_ENABLE, (1 << NC) - 1);
    sent = sent_order[3].size();

    // the held frame starts 20 cycles before the strobe, so its first page is written after it
    while (cyc < strobe_next - 20) @(negedge clk_sym);
    enc_hold[3] = 0;
    while (!(sof_due > cyc && sof_start[3])) @(negedge clk_sym);
    strobe_cyc = sof_due - 9;
    wait_until_done(high, 3 * sh_sf_length * 45, "idle start");
    wait_until_done(low, 3 * sh_sf_length * 45, "idle start");

    if (f_eligible[low] <= strobe_cyc + 8 || f_complete[low] == 0 || f_complete[low] >= strobe_cyc + 8 + 6 * 45)
      fail($sformatf("idle start: frame %0d eligible at cycle %0d and complete at %0d, not between SOSF at %0d and CU 6",
                     low, f_eligible[low], f_complete[low], strobe_cyc + 8));
    else if (sent_order[3].size() < sent + 2 || sent_order[3][sent] != low || sent_order[3][sent + 1] != high)
      fail($sformatf("idle start: carrier 3 sent frame %0d first after it was enabled again, expected frame %0d of queue %0d, then %0d of queue %0d",
                     sent_order[3].size() > sent ? sent_order[3][sent] : -1, low, IDLE_LOW_QUEUE, high, IDLE_HIGH_QUEUE));
    else $display("idle start: carrier 3 chose queue %0d at CU 6 over queue %0d, which was eligible before the strobe",
                  IDLE_LOW_QUEUE, IDLE_HIGH_QUEUE);
    check_credits("after the idle start");
  endtask

  task automatic test_enable();
    int held;
    bit matched;
    int h;
    power_on_reset();
    light_traffic(200, 700);
    wait_sym(1000);
    start_strobes(0);
    move_idle_queue_until(cyc + 200 * 45 / 2);
    reg_write(A_CARRIER_ENABLE, ((1 << NC) - 1) & ~(1 << 3));
    enc_hold[3] = 1;
    while (sof_due < 0 || sof_start[3]) @(negedge clk_sym);
    wait_sym(20);
    // from the strobe on carrier 3 is silent; its ticket's frame is released
    wait_sym(2000);
    if (sym_valid[3] !== 1'b0) fail("sym_valid[3] high after the carrier was disabled");
    held = pages_held(3);
    matched = (credits[3] + held == sh_credit_limit[3]);
    for (int q = 0; q < 256; q++) begin
      h = head_frame(q, 0);
      if (h >= 0 && f_carrier[h] == 3 && credits[3] + held - (f_sent_beats[h] + 31) / 32 == sh_credit_limit[3]) matched = 1;
    end
    if (!matched) fail($sformatf("disabled carrier 3 holds %0d credits with %0d pages queued; limit %0d", credits[3], held, sh_credit_limit[3]));
    ck_skip[3] = 1;
    move_idle_queue_until(cyc + 200 * 45 / 2);
    reg_write(A_CARRIER_ENABLE, (1 << NC) - 1);
    enc_hold[3] = 0;
    move_idle_queue_while_busy(8 * 200 * 45);
    drain(8 * 200 * 45);
    reg_expect(A_QUEUE + 16'(8 * IDLE_QUEUE + 4), sh_queue_w1[IDLE_QUEUE], "QUEUE_W1 of the idle queue after its moves");
    $display("idle queue %0d moved to another carrier %0d times while frames flowed", IDLE_QUEUE, idle_moves);
    if (ck_frames[3] == 0) fail("carrier 3 sent no frame after it was enabled again");
    for (int q = 0; q < 256; q++) while (exp_fifo[q].size() > 0) void'(exp_fifo[q].pop_front());
    check_credits("at the end");
    // the released ticket is not a drop
    read_counters(0, 0, 0, 15, 0, 1);

    medium_credit_probe();
    check_credits("after the medium frames");
    idle_start_case();
  endtask

  function automatic bit queue_frames_done(input int q);
    for (int f = 0; f < f_count; f++) if (f_queue[f] == q && !f_done[f] && f_expect[f]) return 0;
    for (int c = 0; c < NC; c++) begin
      if (enc_frame[c] >= 0 && f_queue[enc_frame[c]] == q) return 0;
      foreach (enc_list[c][k]) if (f_queue[enc_list[c][k]] == q) return 0;
    end
    return 1;
  endfunction

  // carrier change of a queue around its frame's first-beat lookup (SP-2) and its dequeue (AR-2)
  localparam int RACE_QUEUE = 120;
  localparam int LOOKUP_STEPS = 21;
  localparam int DEQUEUE_STEPS = 59;

  int race_frame [NC];
  longint race_written [NC];
  int race_offset [NC];
  longint lead_min;
  longint lead_max;
  int lead_near;

  // a refused write leaves the frame to go out whole on its own carrier
  task automatic race_settle(input int c);
    int f;
    f = race_frame[c];
    if (f < 0) return;
    wait_until_done(f, 3 * 200 * 45, $sformatf("carrier change race offset %0d", race_offset[c]));
    if (f_done[f] && race_offset[c] > -100) begin
      if (f_start[f] - race_written[c] < lead_min) lead_min = f_start[f] - race_written[c];
      if (f_start[f] - race_written[c] > lead_max) lead_max = f_start[f] - race_written[c];
      if (f_start[f] - race_written[c] >= 0 && f_start[f] - race_written[c] < 90) lead_near++;
    end
    race_frame[c] = -1;
    wait_sym(100);
  endtask

  task automatic carrier_change_race();
    logic [15:0] addr;
    int c;
    int f;
    int n;
    int resp;
    int offset;
    int refused;
    int dropped;
    longint written;
    // carriers take turns, so that each lane is back on one-CU dummies when its next frame arrives
    for (int k = 0; k < NC; k++) begin
      reg_write(A_QUEUE + 16'(8 * (RACE_QUEUE + k) + 4), queue_word(1, 0, k, 1));
      race_frame[k] = -1;
    end
    reg_write(A_CARRIER_ENABLE, (1 << NC) - 1);
    n = strobe_count;
    while (strobe_count < n + 2) @(negedge clk_sym);
    refused = 0;
    dropped = 0;
    lead_min = 1 << 30;
    lead_max = -(1 << 30);
    lead_near = 0;
    for (int step = 0; step < LOOKUP_STEPS + DEQUEUE_STEPS; step++) begin
      c = step % NC;
      race_settle(c);
      while (!encoder_idle()) @(negedge clk_sym);
      addr = A_QUEUE + 16'(8 * (RACE_QUEUE + c) + 4);
      enc_hold[c] = 1;
      f = new_frame(c, RACE_QUEUE + c, 2, 3);
      if (step < LOOKUP_STEPS) begin
        // the encoder may send the first beat from 18 cycles after the address phase to 2 before it
        offset = 18 - step;
        if (offset < 0) begin
          enc_hold[c] = 0;
          wait_sym(-offset);
        end
        bus_post(1, addr, queue_word(1, 0, (c + 1) % NC, 1), 3'd2);
        while (!bg_busy) @(negedge clk_sym);
        written = cyc;
        if (offset >= 0) begin
          wait_sym(offset);
          enc_hold[c] = 0;
        end
      end else begin
        // the address phase from 6 cycles before the frame is eligible to 52 after, while the lane
        // asks for a ticket every CU
        offset = step - LOOKUP_STEPS - 6;
        enc_hold[c] = 0;
        n = 0;
        while (f_sent_beats[f] == 0 && n < 2000) begin
          @(negedge clk_sym);
          n++;
        end
        wait_sym(31 + offset);
        bus_post(1, addr, queue_word(1, 0, (c + 1) % NC, 1), 3'd2);
        while (!bg_busy) @(negedge clk_sym);
        written = cyc;
      end
      while (bg_done < bg_requests) @(negedge clk_sym);
      resp = bg_resp;

      if (resp == RESP_OKAY) begin
        // the frame was looked up with the new carrier, so it must be dropped
        if (step >= LOOKUP_STEPS)
          fail($sformatf("AR-2 offset %0d: carrier change of queue %0d got OKAY while its frame %0d was queued or ticketed",
                         offset, RACE_QUEUE + c, f));
        shadow_write(addr, queue_word(1, 0, (c + 1) % NC, 1));
        if (f_sent_beats[f] > 0 && f_expect[f]) begin
          f_expect[f] = 0;
          expected_drops++;
          for (int k = exp_fifo[RACE_QUEUE + c].size() - 1; k >= 0; k--)
            if (exp_fifo[RACE_QUEUE + c][k] == f) exp_fifo[RACE_QUEUE + c].delete(k);
        end
        n = 0;
        while (f_complete[f] == 0 && n < 3000) begin
          @(negedge clk_sym);
          n++;
        end
        dropped++;
        wait_sym(100);
        reg_write(addr, queue_word(1, 0, c, 1));
      end else if (resp == RESP_ERROR) begin
        refused++;
        if (f_sent_beats[f] == 0)
          fail($sformatf("SP-2 offset %0d: carrier change of idle queue %0d got ERROR before the first beat of its frame",
                         offset, RACE_QUEUE + c));
        race_frame[c] = f;
        race_written[c] = written;
        race_offset[c] = step >= LOOKUP_STEPS ? offset : -100;
      end else fail($sformatf("carrier change race offset %0d: response %0d", offset, resp));
    end
    for (int k = 0; k < NC; k++) race_settle(k);
    $display("carrier change race: %0d writes refused, %0d taken with the frame dropped", refused, dropped);
    $display("refused writes near the dequeue: frames started %0d to %0d cycles after the address phase, %0d of them within 2 CUs",
             lead_min, lead_max, lead_near);
  endtask

  // carrier change of a queue whose only frame is being sent, and of an idle queue
  task automatic sending_queue_case();
    logic [31:0] data;
    int q;
    int f;
    int n;
    q = RACE_QUEUE;
    f = new_frame(0, q, 2, 3);
    n = 0;
    while (!(ck_current[0] == f && f_complete[f] != 0) && n < 20000) begin
      @(negedge clk_sym);
      n++;
    end
    if (ck_current[0] != f) fail($sformatf("busy queue case: frame %0d never started", f));
    wait_sym(300);
    if (ck_current[0] != f) fail($sformatf("busy queue case: frame %0d ended before the write", f));
    expect_error(1, A_QUEUE + 16'(8 * q + 4), queue_word(1, 0, 1, 1), 3'd2, "carrier change of a queue whose frame is being sent");
    reg_read(A_QUEUE + 16'(8 * q + 4), data);
    if (data[14:6] != 9'(sh_queue_w1[q] >> 6))
      fail($sformatf("QUEUE_W1 of the sending queue reads %h after the refused carrier change, settings were %h", data, sh_queue_w1[q]));
    reg_write(A_QUEUE + 16'(8 * 200 + 4), queue_word(3, 1, 1, 0));
    reg_write(A_QUEUE + 16'(8 * 200 + 4), queue_word(3, 1, 0, 0));
    wait_until_done(f, 3 * 200 * 45, "busy queue case");
  endtask

  task automatic test_modcod();
    logic [31:0] data;
    int qa;
    int qb;
    int f;
    int n;
    int w1;
    int kept [$];
    power_on_reset();
    write_common(200, 1000, 32'h7A3);
    write_modcods();
    qa = 17;
    qb = 33;
    reg_write(A_QUEUE + 16'(8 * qa + 4), queue_word(1, 1, 0, 1));
    reg_write(A_QUEUE + 16'(8 * qb + 4), queue_word(2, 0, 0, 1));
    reg_write(A_QUEUE + 16'(8 * 90 + 4), queue_word(1, 0, 1, 1));
    reg_write(A_CARRIER_ENABLE, 3);
    reg_write(A_CREDIT_LIMIT, 40);
    // a live terminal switching MODCOD from frame to frame (SR-3)
    for (int k = 0; k < 6; k++) begin
      void'(new_frame(0, qa, 2, k % 2 == 0 ? 2 : 3));
      if (k != 1) void'(new_frame(0, qb, 2, 20 + 3 * (k % 2)));
    end
    for (int k = 0; k < 6; k++) void'(new_frame(1, 90, 2, 5 + 9 * (k % 2)));
    wait_sym(1500);
    start_strobes(0);

    // rewrite word 1 of queue A while it holds frames (DR-5)
    n = 0;
    while (exp_fifo[qa].size() < 3 || exp_fifo[qb].size() < 1) begin
      @(negedge clk_sym);
      n++;
      if (n > 20000) begin
        fail("queues A and B never held frames together");
        break;
      end
    end
    enc_hold[0] = 1;
    while (page_active && page_carrier == 0 && enc_beat[0] == 0) @(negedge clk_sym);
    reg_read(A_QUEUE + 16'(8 * qa), data);
    if (data[22:16] == 0) fail("QUEUE_W0 depth is 0 although the queue holds frames");
    w1 = queue_word(2, 0, 0, 1) | 9;
    reg_write(A_QUEUE + 16'(8 * qa + 4), w1);
    reg_expect(A_QUEUE + 16'(8 * qa + 4), w1, "QUEUE_W1 just written");

    // moving a busy queue to another carrier is refused (SR-2)
    expect_error(1, A_QUEUE + 16'(8 * qb + 4), queue_word(2, 0, 1, 1), 3'd2, "carrier change of a busy queue");
    reg_read(A_QUEUE + 16'(8 * qb + 4), data);
    if (data[14:6] != 9'(sh_queue_w1[qb] >> 6))
      fail($sformatf("QUEUE_W1 of the busy queue reads %h after the refused carrier change, settings were %h", data, sh_queue_w1[qb]));

    // frames of A not yet sent would no longer fit with the new spreading; send one that does
    kept.delete();
    while (enc_list[0].size() > 0) begin
      f = enc_list[0].pop_front();
      if (f_queue[f] != qa) kept.push_back(f);
    end
    foreach (kept[k]) enc_list[0].push_back(kept[k]);
    f = new_frame(0, qa, 2, 5);
    enc_hold[0] = 0;
    n = 0;
    while (f_eligible[f] == 0 && n < 40000) begin
      @(negedge clk_sym);
      n++;
    end
    wait_sym(100);
    reg_read(A_QUEUE + 16'(8 * qa + 4), data);
    if (data[5:0] != 6'd5) fail($sformatf("QUEUE_W1 MODCOD field %0d after a MODCOD 5 frame was enqueued", data[5:0]));
    if (data[14:6] != 9'(w1 >> 6)) fail($sformatf("QUEUE_W1 settings %h changed by an enqueue", data));

    // once queue B is idle it can move
    n = 0;
    while (!queue_frames_done(qb) && n < 80000) begin
      @(negedge clk_sym);
      n++;
    end
    wait_sym(300);
    reg_write(A_QUEUE + 16'(8 * qb + 4), queue_word(2, 0, 1, 1));
    for (int k = 0; k < 3; k++) void'(new_frame(1, qb, 2, 20 + 3 * (k % 2)));
    drain(10 * 200 * 45);
    check_credits("at the end");
    read_counters(expected_drops, 0, 0, 15, 0, 1);

    carrier_change_race();
    drain(2 * 200 * 45);
    check_credits("after the carrier change race");
    read_counters(expected_drops, 0, 0, 13, 0, 1);

    sending_queue_case();
    drain(2 * 200 * 45);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int resp;
    int expected;
    power_on_reset();
    // every register at reset (DR-6)
    reg_expect(A_ID, 32'h5FA1_0000 + NC, "ID");
    reg_expect(A_STATUS, 1, "STATUS");
    reg_expect(A_SF_LENGTH, 6806, "SF_LENGTH");
    reg_expect(A_CARRIER_ENABLE, 0, "CARRIER_ENABLE");
    reg_expect(A_HDR_GAIN, 1024, "HDR_GAIN");
    reg_expect(A_SF_FORMAT, 0, "SF_FORMAT");
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
    reg_expect(A_IRQ_ENABLE, 0, "IRQ_ENABLE");
    reg_expect(A_DROP_COUNT, 0, "DROP_COUNT");
    reg_expect(A_UNDERRUN_COUNT, 0, "UNDERRUN_COUNT");
    reg_expect(A_EARLY_COUNT, 0, "EARLY_STROBE_COUNT");
    for (int c = 0; c < NC; c++) begin
      reg_expect(A_CREDIT_LIMIT + 16'(4 * c), 96 / NC, "CREDIT_LIMIT");
      reg_expect(A_PL_INIT + 16'(4 * c), 1, "PL_SCRAMBLE_INIT");
      reg_expect(A_SF_INIT + 16'(4 * c), 1, "SF_SCRAMBLE_INIT");
    end
    for (int m = 0; m < 64; m++) reg_expect(A_MODCOD + 16'(4 * m), 0, $sformatf("MODCOD[%0d]", m));
    for (int q = 0; q < 256; q++) begin
      reg_expect(A_QUEUE + 16'(8 * q), 0, $sformatf("QUEUE_W0[%0d]", q));
      reg_expect(A_QUEUE + 16'(8 * q + 4), 32'h40, $sformatf("QUEUE_W1[%0d]", q));
    end

    // zero-wait IDLE and BUSY, and no response when not selected
    @(negedge clk_fab);
    for (int k = 0; k < 4; k++) begin
      ahb_hsel = (k != 3);
      ahb_haddr = A_HDR_GAIN;
      ahb_htrans = k == 1 ? 2'b01 : (k == 3 ? 2'b10 : 2'b00);
      ahb_hwrite = k[0];
      @(negedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%s gives hreadyout %b hresp %b, not a zero-wait OKAY",
                       k == 1 ? "BUSY" : (k == 3 ? "NONSEQ with hsel low" : "IDLE"), ahb_hreadyout, ahb_hresp));
    end
    bus_idle();

    // write and read back with wait states; unused bits read 0
    bus_access(1, A_HDR_GAIN, 32'hFFFF_F9A5, 3'd2, data, resp);
    if (resp != RESP_OKAY) fail("HDR_GAIN write failed");
    if (last_waits == 0) fail("write finished with no wait state, so it cannot have crossed to the symbol domain");
    reg_read(A_HDR_GAIN, data);
    if (last_waits == 0) fail("read finished with no wait state");
    if (data !== 32'h0000_01A5) fail($sformatf("HDR_GAIN reads %h after writing FFFFF9A5, expected 000001A5", data));
    reg_write(A_SF_FORMAT, 32'hFFFF_F5C3);
    reg_expect(A_SF_FORMAT, 32'h05C3, "SF_FORMAT masked");
    reg_write(A_SF_LENGTH, 32'h0000_0010);
    reg_expect(A_SF_LENGTH, 16, "SF_LENGTH at its lower bound");
    reg_write(A_SF_LENGTH, 6806);
    reg_write(A_CARRIER_ENABLE, 32'hFFFF_FFFF);
    reg_expect(A_CARRIER_ENABLE, (1 << NC) - 1, "CARRIER_ENABLE masked");
    reg_write(A_CARRIER_ENABLE, 0);
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_ENABLE, 15, "IRQ_ENABLE masked");
    reg_write(A_IRQ_ENABLE, 0);
    for (int c = 0; c < NC; c++) begin
      reg_write(A_CREDIT_LIMIT + 16'(4 * c), 96 - c);
      reg_expect(A_CREDIT_LIMIT + 16'(4 * c), 96 - c, "CREDIT_LIMIT");
      reg_write(A_PL_INIT + 16'(4 * c), 32'hFFFC_0000 | (32'h15A5A + c));
      reg_expect(A_PL_INIT + 16'(4 * c), 32'h15A5A + c, "PL_SCRAMBLE_INIT masked");
      reg_write(A_SF_INIT + 16'(4 * c), 32'h3FFFF - c);
      reg_expect(A_SF_INIT + 16'(4 * c), 32'h3FFFF - c, "SF_SCRAMBLE_INIT");
    end
    for (int m = 0; m < 64; m += 7) begin
      reg_write(A_MODCOD + 16'(4 * m), 32'hFFFF_0000 | (32'h1357 * (m + 1)));
      expected = (32'h1357 * (m + 1)) & 32'hF7FF;
      reg_expect(A_MODCOD + 16'(4 * m), expected, "MODCOD masked");
    end
    reg_write(A_QUEUE + 8 * 200 + 4, 32'hFFFF_8000 | queue_word(5, 1, NC - 1, 1) | 6'h2A);
    reg_expect(A_QUEUE + 8 * 200 + 4, queue_word(5, 1, NC - 1, 1) | 6'h2A, "QUEUE_W1 masked");
    reg_write(A_DROP_COUNT, 32'h1234);
    reg_expect(A_DROP_COUNT, 0, "DROP_COUNT after a write");

    // two-cycle ERROR cases
    expect_error(0, A_HDR_GAIN, 0, 3'd1, "halfword size");
    expect_error(1, A_HDR_GAIN, 77, 3'd0, "byte size");
    expect_error(1, A_HDR_GAIN, 78, 3'd3, "doubleword size");
    reg_expect(A_HDR_GAIN, 32'h01A5, "HDR_GAIN after refused writes");
    expect_error(0, A_HDR_GAIN + 1, 0, 3'd2, "misaligned address");
    expect_error(1, A_HDR_GAIN + 2, 9, 3'd2, "misaligned address");
    expect_error(0, 16'h002C, 0, 3'd2, "unmapped address");
    expect_error(0, 16'h0030, 0, 3'd2, "unmapped address");
    expect_error(0, A_CREDIT_LIMIT + 16'(4 * NC), 0, 3'd2, "credit limit of a missing carrier");
    expect_error(0, A_PL_INIT + 16'(4 * NC), 0, 3'd2, "PL init of a missing carrier");
    expect_error(0, 16'h0200, 0, 3'd2, "unmapped address");
    expect_error(1, 16'h0700, 5, 3'd2, "unmapped address");
    expect_error(0, 16'h1000, 0, 3'd2, "unmapped address");
    expect_error(0, 16'hFFFC, 0, 3'd2, "unmapped address");
    expect_error(1, A_ID, 1, 3'd2, "write to ID");
    expect_error(1, A_STATUS, 0, 3'd2, "write to STATUS");
    expect_error(1, A_QUEUE + 8 * 5, 32'h0101, 3'd2, "write to QUEUE_W0");
    expect_error(1, A_SF_LENGTH, 15, 3'd2, "SF_LENGTH below range");
    expect_error(1, A_SF_LENGTH, 6807, 3'd2, "SF_LENGTH above range");
    expect_error(1, A_SF_LENGTH, 0, 3'd2, "SF_LENGTH zero");
    reg_expect(A_SF_LENGTH, 6806, "SF_LENGTH after refused writes");
    expect_error(1, A_CREDIT_LIMIT, 97, 3'd2, "CREDIT_LIMIT above 96");
    expect_error(1, A_CREDIT_LIMIT, 127, 3'd2, "CREDIT_LIMIT above 96");
    reg_expect(A_CREDIT_LIMIT, 96, "CREDIT_LIMIT after refused writes");
    // a limit of 1 is refused on every carrier (MC-2)
    for (int c = 0; c < NC; c++) begin
      expect_error(1, A_CREDIT_LIMIT + 16'(4 * c), 1, 3'd2, "CREDIT_LIMIT of 1 (MC-2)");
      reg_expect(A_CREDIT_LIMIT + 16'(4 * c), 96 - c, "CREDIT_LIMIT after a refused write of 1 (MC-2)");
    end
    reg_write(A_CREDIT_LIMIT + 4, 0);
    reg_expect(A_CREDIT_LIMIT + 4, 0, "CREDIT_LIMIT of 0");
    expect_error(1, A_QUEUE + 8 * 9 + 4, queue_word(0, 0, 0, 1), 3'd2, "spreading factor 0");
    expect_error(1, A_QUEUE + 8 * 9 + 4, queue_word(6, 0, 0, 1), 3'd2, "spreading factor 6");
    expect_error(1, A_QUEUE + 8 * 9 + 4, queue_word(7, 0, 0, 1), 3'd2, "spreading factor 7");
    expect_error(1, A_QUEUE + 8 * 9 + 4, queue_word(1, 0, NC, 1), 3'd2, "carrier out of range");
    reg_expect(A_QUEUE + 8 * 9 + 4, 32'h40, "QUEUE_W1 after refused writes");

    // pipelined pair: the second address phase waits out the first data phase
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = A_IRQ_ENABLE;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge clk_fab);
    ahb_hwdata = 32'h9;
    ahb_haddr = A_IRQ_ENABLE;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) fail("pipelined write got ERROR");
      @(negedge clk_fab);
    end
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = 32'hDEAD_BEEF;
    ahb_data_phase(32'hDEAD_BEEF, data, resp);
    if (resp != RESP_OKAY || data !== 32'h9) fail($sformatf("pipelined read after write gives %h (response %0d)", data, resp));
    shadow_write(A_IRQ_ENABLE, 9);

    // incrementing burst of writes with SEQ beats
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = A_MODCOD + 16'(4 * 40);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge clk_fab);
    for (int k = 1; k <= 4; k++) begin
      ahb_hwdata = 32'h100 + k - 1;
      if (k < 4) begin
        ahb_haddr = A_MODCOD + 16'(4 * (40 + k));
        ahb_htrans = 2'b11;
      end else bus_idle();
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1) fail("burst write got ERROR");
        @(negedge clk_fab);
      end
      @(negedge clk_fab);
    end
    for (int k = 0; k < 4; k++) reg_expect(A_MODCOD + 16'(4 * (40 + k)), 32'h100 + k, "MODCOD written by a burst");

    // symbol domain in reset and initializing
    sym_release_cyc = 0;
    rst_sym_n = 1'b0;
    sym_reset_seen();
    wait_fab(2);
    expect_error(0, A_ID, 0, 3'd2, "symbol domain in reset");
    expect_error(1, A_HDR_GAIN, 5, 3'd2, "symbol domain in reset");
    #(SYM_RESET_NS);
    rst_sym_n = 1'b1;
    sym_release_cyc = cyc;
    expect_error(0, A_ID, 0, 3'd2, "symbol domain initializing");
    expect_error(1, A_HDR_GAIN, 7, 3'd2, "symbol domain initializing");
    wait_link_up();
    wait_fab(4);
    reg_expect(A_HDR_GAIN, 1024, "HDR_GAIN after the symbol reset");
    reg_expect(A_IRQ_ENABLE, 0, "IRQ_ENABLE after the symbol reset");
    reg_expect(A_CREDIT_LIMIT, 96 / NC, "CREDIT_LIMIT after the symbol reset");
  endtask

  task automatic test_short_sf();
    int qa;
    int qb;
    int f;
    int n;
    power_on_reset();
    rr_check = 0;
    write_common(16, 1100, 32'h3C1);
    write_modcods();
    qa = 60;
    qb = 61;
    reg_write(A_QUEUE + 16'(8 * qa + 4), queue_word(1, 0, 0, 1));
    reg_write(A_QUEUE + 16'(8 * qb + 4), queue_word(1, 1, 0, 1));
    reg_write(A_CARRIER_ENABLE, 1);
    reg_write(A_IRQ_ENABLE, 2);
    // two superframes at the lower bound, dummies only
    start_strobes(200);
    wait_sym(2 * 16 * 45 + 300);
    if (ck_frame_cus[0] != 16) fail($sformatf("carrier 0 checked %0d frame CUs in two 16-CU superframes", ck_frame_cus[0]));
    // one late strobe: the carrier idles 100 cycles between superframes
    n = strobe_count;
    while (strobe_count == n) @(negedge clk_sym);
    strobe_next += 100;
    // 8 + 61 CUs: one 8PSK short frame fills each superframe exactly
    reg_write(A_SF_LENGTH, 69);
    while (ck_sf_len[0] != 69) @(negedge clk_sym);
    for (int k = 0; k < 4; k++) begin
      void'(new_frame(0, qa, 2, 3 + 9 * (k % 2)));
      if (k == 1) begin
        f = new_frame(0, qb, 0, 6);
        f_force_drop[f] = 1;
      end
    end
    drain(10 * 69 * 45);
    if (ck_frames[0] != 4) fail($sformatf("carrier 0 sent %0d frames, expected 4", ck_frames[0]));
    if (ck_data_cus[0] < 4 * 61) fail("a frame that just fits did not fill its superframe");
    check_credits("at the end");
    read_counters(1, 0, 0, 15, 10, 1);
    if (ahb_irq !== 1'b1) fail("ahb_irq low after a drop with IRQ_ENABLE bit 1 set");
  endtask

  // scheduler drop of a frame on every queue, each found once as the first of its group of 16
  // the batches load while carrier 2 is disabled, so that no frame is picked while it is still arriving
  task automatic pick_sweep();
    int first;
    int n;
    int limit;
    reg_write(A_DROP_COUNT, 0);
    expected_drops = 0;
    limit = 64;
    reg_write(A_CREDIT_LIMIT + 8, limit);
    reg_write(A_SF_LENGTH, 16);
    for (int q = 0; q < 256; q++) reg_write(A_QUEUE + 16'(8 * q + 4), queue_word(1, 0, 2, 1));
    for (int batch = 0; batch < 32; batch++) begin
      n = 0;
      while (credits[2] != limit && n < 5000) begin
        @(negedge clk_sym);
        n++;
      end
      first = f_count;
      for (int group = 8 * (batch % 2); group < 8 * (batch % 2) + 8; group++)
        void'(new_frame(2, 16 * group + batch / 2, 2, 3));
      n = 0;
      while (f_sent_beats[f_count - 1] != f_beats[f_count - 1] && n < 5000) begin
        @(negedge clk_sym);
        n++;
      end
      reg_write(A_CARRIER_ENABLE, sh_enable | 4);
      n = strobe_count;
      while (strobe_count == n) @(negedge clk_sym);
      reg_write(A_CARRIER_ENABLE, sh_enable & ~4);
      n = strobe_count;
      while (strobe_count == n) @(negedge clk_sym);
      wait_sym(50);
      if (credits[2] != limit)
        fail($sformatf("pick sweep: frames %0d to %0d on queues %0d to %0d not all dropped, carrier 2 holds %0d credits of %0d",
                       first, f_count - 1, f_queue[first], f_queue[f_count - 1], credits[2], limit));
    end
    reg_write(A_CREDIT_LIMIT + 8, 96 / NC);
    reg_expect(A_DROP_COUNT, 256, "DROP_COUNT after a frame too long for the superframe on every queue");
  endtask

  task automatic test_drops();
    int qa;
    int qb;
    int qoff;
    int qc;
    int f;
    logic [31:0] data;
    power_on_reset();
    write_common(100, 900, 32'h1E2);
    write_modcods();
    reg_write(A_MODCOD + 4 * 40, modcod_word(500, 1, 0, 0));
    reg_write(A_MODCOD + 4 * 41, modcod_word(500, 3, 0, 1));
    qa = 100;
    qb = 150;
    qoff = 151;
    qc = 152;
    reg_write(A_QUEUE + 16'(8 * qa + 4), queue_word(1, 1, 0, 1));
    reg_write(A_QUEUE + 16'(8 * qb + 4), queue_word(1, 0, 1, 1));
    reg_write(A_QUEUE + 16'(8 * qoff + 4), queue_word(1, 0, 0, 0));
    reg_write(A_QUEUE + 16'(8 * qc + 4), queue_word(1, 0, 1, 1));
    reg_write(A_CARRIER_ENABLE, 3);
    reg_write(A_IRQ_ENABLE, 2);
    void'(new_frame(0, qa, 2, 3));
    void'(new_frame(0, qa, 3, 3));
    void'(new_frame(1, qb, 2, 6));
    void'(new_frame(0, qa, 2, 40));
    void'(new_frame(0, qa, 2, 12));
    void'(new_frame(0, qa, 2, 0));
    void'(new_frame(1, qb, 2, 41));
    void'(new_frame(0, qoff, 2, 3));
    void'(new_frame(0, qc, 2, 3));
    void'(new_frame(0, qa, 2, 21));
    void'(new_frame(1, qb, 2, 12));
    void'(new_frame(0, qa, 2, 3));
    wait_sym(500);
    start_strobes(0);
    drain(10 * 100 * 45);
    check_credits("after the drops");
    if (expected_drops != 6) fail($sformatf("bench planned 6 drops but counted %0d", expected_drops));
    read_counters(expected_drops, 0, 0, 15, 2, 1);
    if (ahb_irq !== 1'b1) fail("ahb_irq low after drops with IRQ_ENABLE bit 1 set");
    reg_write(A_IRQ_STATUS, 1);
    reg_expect(A_IRQ_STATUS, 2, "IRQ_STATUS after clearing another bit");
    reg_write(A_IRQ_STATUS, 2);
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    wait_fab(4);
    if (ahb_irq !== 1'b0) fail("ahb_irq high after IRQ_STATUS was cleared");
    reg_write(A_DROP_COUNT, 0);
    reg_expect(A_DROP_COUNT, 0, "DROP_COUNT after its write");
    pick_sweep();
  endtask

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) fab_period_ns = period_ns * 2.006;
    forever #(period_ns / 2.0) clk_sym = ~clk_sym;
  end

  initial begin
    #3.1;
    forever #(fab_period_ns / 2.0) clk_fab = ~clk_fab;
  end

  // watchdog
  initial begin
    #(3_000_000.0 * period_ns / 10.0);
    $display("ERROR: watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    for (int slot = 0; slot < 2 * NC; slot++) x_table_init[slot] = -1;
    for (int c = 0; c < NC; c++) begin
      enc_frame[c] = -1;
      enc_hold[c] = 0;
      enc_stall[c] = 0;
      credits[c] = 0;
      sof_start[c] = 0;
      ck_first_sof[c] = -1;
      ck_symbols[c] = 0;
      ck_data_cus[c] = 0;
      ck_frame_cus[c] = 0;
      ck_frames[c] = 0;
      ck_cuts[c] = 0;
      ck_zero[c] = 0;
      ck_errors[c] = 0;
      ck_frame_start[c] = 0;
      ck_prev_start[c] = 0;
      ck_sf_len[c] = 0;
      enc_resume[c] = 0;
      credit_cyc[c] = 0;
      probe_frame[c] = -1;
    end
    build_y_table();
    $display("test %s, symbol clock %0.2f ns, fabric clock %0.2f ns", test_name, period_ns, fab_period_ns);
    case (test_name)
      "workload": test_workload();
      "scenario_a": test_scenario_a();
      "reset_sym": test_reset_sym();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "early_stall": test_early_stall();
      "enable": test_enable();
      "modcod": test_modcod();
      "ahb": test_ahb();
      "short_sf": test_short_sf();
      "drops": test_drops();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
