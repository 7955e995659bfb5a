--- a/tb/atemoya_sfa_tb.sv
+++ b/tb/atemoya_sfa_tb.sv
@@ -269,6 +269,16 @@
   int stall_cycles = 0;
   longint stall_until = 0;
 
+  // one beat of one frame made into a stream error of stepping A1
+  localparam int STREAM_E1 = 1;
+  localparam int STREAM_E2 = 2;
+  localparam int STREAM_E3 = 3;
+  int bad_frame = -1;
+  int bad_kind = 0;
+  int bad_beat = 0;
+  int bad_field = 0;
+  realtime bad_taken_ns = -1.0;
+
   always @(posedge clk_sym) beat_taken <= fec_tvalid & fec_tready;
 
   function automatic int new_frame(input int carrier, input int queue, input int size, input int modcod);
@@ -361,6 +371,7 @@
     int j;
     logic [63:0] value;
     bit gap;
+    bit bad;
 
     // the beat shown in the last cycle
     if (beat_taken && page_active) begin
@@ -371,6 +382,8 @@
         f_first[f] = cyc;
         first_beat_taken(f);
       end
+      bad = (f == bad_frame && j == bad_beat && !enc_resume[c]);
+      if (bad) bad_taken_ns = $realtime - period_ns / 2.0;
       enc_x[c] = xorshift(enc_x[c]);
       enc_beat[c]++;
       page_beat++;
@@ -380,7 +393,8 @@
         enc_stall[c] = 1;
         stall_until = cyc + stall_cycles;
       end
-      if (enc_beat[c] == f_beats[f]) begin
+      // an early tlast ends the frame at that beat
+      if (enc_beat[c] == f_beats[f] || (bad && bad_kind == STREAM_E3)) begin
         f_complete[f] = cyc;
         enc_frame[c] = -1;
         enc_resume[c] = 0;
@@ -449,6 +463,13 @@
       fec_tuser[20] = (j % 32 == 0);
       fec_tuser[21] = (j == 0);
       fec_tuser[23:22] = 2'(j);
+      if (f == bad_frame && j == bad_beat && !enc_resume[c]) begin
+        case (bad_kind)
+          STREAM_E1: fec_tuser[20] = 1'b1;
+          STREAM_E2: fec_tuser[19:16] = 4'(bad_field);
+          default: fec_tlast = 1'b1;
+        endcase
+      end
     end else begin
       fec_tvalid = 1'b0;
       fec_tuser[21:20] = 2'b00;
@@ -3035,6 +3056,234 @@
     pick_sweep();
   endtask
 
+  // stream errors of stepping A1
+  // bad beats go on frames of the odd carriers, which stay disabled and keep their frames, while the even
+  // carriers send traffic that the symbol checker follows
+  localparam int STREAM_SF_LENGTH = 260;
+  localparam int OFF_QUEUE = 250;
+  int irq_edges = 0;
+  int irq_rise_edge = -1;
+  bit bad_held = 0;
+
+  // clk_fab edges after edge t + 5 of a bad beat taken at edge t, up to the one at which ahb_irq rises
+  always @(posedge clk_fab) if (bad_taken_ns >= 0.0 && $realtime > bad_taken_ns + 5.0 * period_ns + 0.01) irq_edges++;
+  always @(posedge ahb_irq) if (bad_taken_ns >= 0.0 && irq_rise_edge < 0) irq_rise_edge = irq_edges;
+  always @(negedge clk_sym)
+    if (bad_taken_ns >= 0.0 && $realtime < bad_taken_ns + 3.0 * period_ns && fec_tready !== 1'b1) bad_held = 1;
+
+  // what the block does with a bad beat is not specified, so its carrier sends nothing more until the next
+  // symbol reset, and its credits are no longer held to the limit
+  function automatic int bad_frame_of(input int c, input int queue, input int size, input int kind,
+                                      input int beat, input int field);
+    int f;
+    f = new_frame(c, queue, size, 3);
+    f_force_drop[f] = 1;
+    sh_credit_max[c] = 96;
+    bad_frame = f;
+    bad_kind = kind;
+    bad_beat = beat;
+    bad_field = field;
+    bad_taken_ns = -1.0;
+    irq_edges = 0;
+    irq_rise_edge = -1;
+    bad_held = 0;
+    return f;
+  endfunction
+
+  task automatic expect_stream_bit(input bit value, input string what);
+    logic [31:0] data;
+    reg_read(A_IRQ_STATUS, data);
+    if (data[4] !== value) fail($sformatf("%s: IRQ_STATUS reads %h, bit 4 should be %0d", what, data, value));
+  endtask
+
+  task automatic legal_reads(input int count, input string what);
+    repeat (count) begin
+      wait_sym(150 + rand_below(200));
+      expect_stream_bit(0, what);
+    end
+  endtask
+
+  task automatic wait_frame_sent(input int f, input string what);
+    int n;
+    n = 0;
+    while (f_complete[f] == 0 && n < 12000) begin
+      @(negedge clk_sym);
+      n++;
+    end
+    if (f_complete[f] == 0) fail($sformatf("%s: frame %0d not sent within 12000 cycles", what, f));
+    wait_sym(8);
+  endtask
+
+  // ahb_irq rises at the second or third clk_fab edge after edge t + 5
+  task automatic check_irq_rise(input string what);
+    int n;
+    n = 0;
+    while (bad_taken_ns < 0.0 && n < 12000) begin
+      @(negedge clk_sym);
+      n++;
+    end
+    n = 0;
+    while (irq_rise_edge < 0 && n < 40) begin
+      @(negedge clk_fab);
+      n++;
+    end
+    if (bad_taken_ns < 0.0) fail($sformatf("%s: the bad beat was not taken within 12000 cycles", what));
+    else if (irq_rise_edge < 0) fail($sformatf("%s: ahb_irq did not rise with IRQ_ENABLE bit 4 set", what));
+    else if (bad_held) $display("note cycle %0d: %s: the ingress held the bad beat, so the rise time is not judged", cyc, what);
+    else if (irq_rise_edge < 2 || irq_rise_edge > 3)
+      fail($sformatf("%s: ahb_irq rose at clk_fab edge %0d after edge t+5 of the bad beat, not 2 or 3", what, irq_rise_edge));
+    else $display("%s: ahb_irq rose at clk_fab edge %0d after edge t+5", what, irq_rise_edge);
+  endtask
+
+  // one stream error, then bit 4 read, written with 0 and with 1, and read again; an enable of -1 leaves
+  // IRQ_ENABLE as it is
+  task automatic stream_error_case(input int kind, input int c, input int queue, input int size, input int beat,
+                                   input int field, input int enable, input string what);
+    int f;
+    bit irq_on;
+    irq_on = (enable == 32'h10);
+    if (enable >= 0) reg_write(A_IRQ_ENABLE, enable);
+    wait_fab(4);
+    if (ahb_irq !== 1'b0) fail($sformatf("%s: ahb_irq high before the error", what));
+    f = bad_frame_of(c, queue, size, kind, beat, field);
+    if (irq_on) check_irq_rise(what);
+    wait_frame_sent(f, what);
+    expect_stream_bit(1, what);
+    if (irq_on) begin
+      if (ahb_irq !== 1'b1) fail($sformatf("%s: ahb_irq low while bit 4 and its enable are set", what));
+      reg_write(A_IRQ_ENABLE, 0);
+      wait_fab(4);
+      if (ahb_irq !== 1'b0) fail($sformatf("%s: ahb_irq high with IRQ_ENABLE clear", what));
+      reg_write(A_IRQ_ENABLE, 32'h10);
+      wait_fab(4);
+      if (ahb_irq !== 1'b1) fail($sformatf("%s: ahb_irq low after IRQ_ENABLE bit 4 was set again", what));
+    end else if (irq_rise_edge >= 0) fail($sformatf("%s: ahb_irq rose with IRQ_ENABLE clear", what));
+    reg_write(A_IRQ_STATUS, 32'hF);
+    expect_stream_bit(1, $sformatf("%s, after a write of 0 to bit 4", what));
+    reg_write(A_IRQ_STATUS, 32'h10);
+    expect_stream_bit(0, $sformatf("%s, after a write of 1 to bit 4", what));
+    wait_fab(4);
+    if (ahb_irq !== 1'b0) fail($sformatf("%s: ahb_irq high after bit 4 was cleared", what));
+    bad_frame = -1;
+  endtask
+
+  // a frame that the block discards is checked for E2 alone
+  task automatic discarded_case(input int kind, input int c, input int size, input int beat, input string what);
+    int f;
+    f = bad_frame_of(c, OFF_QUEUE, size, kind, beat, 0);
+    wait_frame_sent(f, what);
+    expect_stream_bit(0, what);
+    bad_frame = -1;
+  endtask
+
+  // checked traffic on the even carriers
+  task automatic stream_setup(input int cus_per_carrier, input int first_carrier);
+    int total;
+    int f;
+    write_common(STREAM_SF_LENGTH, 1000, 32'h7A3);
+    write_modcods();
+    write_workload_queues();
+    reg_write(A_CARRIER_ENABLE, 32'h55);
+    for (int c = first_carrier; c < NC; c += 2) begin
+      total = 0;
+      while (total < cus_per_carrier) begin
+        f = random_frame(c, rand_below(3), STREAM_SF_LENGTH - 8, 0);
+        total += frame_cus(f_size[f], (f_modcod[f] - 1) % 3, slot_spread(c, (f_queue[f] - 7) / 10 % 3),
+                           slot_pilots(c, (f_queue[f] - 7) / 10 % 3), f_modcod[f] == 10 ? 1 : 0);
+      end
+    end
+  endtask
+
+  task automatic test_stream_error();
+    int f;
+    int normal_frame;
+    int medium_frame;
+    int n;
+    realtime remaining;
+    power_on_reset();
+    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(A_IRQ_ENABLE, 32'h0F, "IRQ_ENABLE, whose bit 4 reads 0");
+    reg_write(A_IRQ_ENABLE, 0);
+    stream_setup(200, 0);
+    wait_sym(300);
+    start_strobes(0);
+    legal_reads(3, "legal traffic before the first error");
+
+    // E1 with one beat in the page, E2 on a beat of the last page, E3 mid-frame, E2 on a discarded beat
+    stream_error_case(STREAM_E1, 1, workload_queue(1, 0), 2, 225, 0, 32'h10, "E1 on carrier 1");
+    legal_reads(2, "legal traffic after E1");
+    stream_error_case(STREAM_E2, 3, workload_queue(3, 0), 2, 240, 11, 0, "E2 on carrier 3");
+    legal_reads(2, "legal traffic after E2");
+    stream_error_case(STREAM_E3, 5, workload_queue(5, 0), 1, 100, 0, 32'h10, "E3 on carrier 5");
+    legal_reads(2, "legal traffic after E3");
+    reg_write(A_IRQ_ENABLE, 32'h10);
+    wait_fab(4);
+    if (ahb_irq !== 1'b0) fail("ahb_irq high before the error on a discarded beat");
+    f = bad_frame_of(7, OFF_QUEUE, 2, STREAM_E2, 40, 15);
+    check_irq_rise("E2 on a discarded beat of carrier 7");
+    wait_frame_sent(f, "E2 on a discarded beat of carrier 7");
+    expect_stream_bit(1, "E2 on a discarded beat of carrier 7");
+    bad_frame = -1;
+
+    // symbol reset in mid-traffic with bit 4 and its enable set
+    if (ahb_irq !== 1'b1) fail("ahb_irq low before the symbol reset with bit 4 and its enable set");
+    @(negedge clk_sym);
+    #(2.0);
+    sym_release_cyc = 0;
+    rst_sym_n = 1'b0;
+    for (int k = 0; k < NC; k++) enc_hold[k] = 1;
+    sym_reset_seen();
+    #(2.0 * fab_period_ns + 0.1);
+    if (ahb_irq !== 1'b0) fail("ahb_irq high two clk_fab cycles after rst_sym_n fell");
+    remaining = SYM_RESET_NS - 2.0 * fab_period_ns - 0.1;
+    if (remaining > 0.0) #(remaining);
+    rst_sym_n = 1'b1;
+    sym_release_cyc = cyc;
+    wait_link_up();
+    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after the symbol reset");
+    reg_expect(A_IRQ_ENABLE, 0, "IRQ_ENABLE after the symbol reset");
+    for (int k = 0; k < NC; k++) while (enc_list[k].size() > 0) void'(enc_list[k].pop_front());
+    n = 0;
+    while ((resumes_pending() || page_active) && n < 4000) begin
+      @(negedge clk_sym);
+      n++;
+    end
+    wait_sym(200);
+    check_credits("after the symbol reset");
+    expect_stream_bit(0, "after the rest of the cut frames was discarded");
+
+    // a normal and a medium frame, eligible before the first strobe so that both go in its superframe
+    normal_frame = new_frame(0, workload_queue(0, 0), 0, 3);
+    medium_frame = new_frame(2, workload_queue(2, 0), 1, 6);
+    stream_setup(120, 4);
+    for (int k = 0; k < NC; k++) enc_hold[k] = 0;
+    n = 0;
+    while ((f_eligible[normal_frame] == 0 || f_eligible[medium_frame] == 0) && n < 5000) begin
+      @(negedge clk_sym);
+      n++;
+    end
+    start_strobes(0);
+    legal_reads(2, "legal traffic after the symbol reset");
+
+    // page start and an early tlast on discarded frames, and tlast on the first beat of frame size 3
+    discarded_case(STREAM_E1, 5, 2, 50, "page start inside a page of a discarded frame");
+    discarded_case(STREAM_E3, 5, 2, 70, "early tlast on a discarded frame");
+    discarded_case(STREAM_E3, 5, 3, 0, "tlast on the first beat of frame size 3");
+
+    // E2 in mid-frame with IRQ_ENABLE as the reset left it, E1 with 31 beats in the page, E3 on the
+    // frame-start beat
+    stream_error_case(STREAM_E2, 1, workload_queue(1, 0), 2, 200, 9, -1, "E2 on carrier 1");
+    legal_reads(2, "legal traffic after E2");
+    stream_error_case(STREAM_E1, 3, workload_queue(3, 0), 2, 223, 0, 32'h10, "E1 on carrier 3");
+    legal_reads(2, "legal traffic after E1");
+    stream_error_case(STREAM_E3, 7, workload_queue(7, 0), 2, 0, 0, 32'h10, "E3 on carrier 7");
+    drain(2 * STREAM_SF_LENGTH * 45);
+    for (int c = 0; c < NC; c += 2)
+      if (credits[c] != sh_credit_limit[c])
+        fail($sformatf("at the end: carrier %0d holds %0d credits, its limit is %0d", c, credits[c], sh_credit_limit[c]));
+    expect_stream_bit(0, "after the legal traffic drained");
+  endtask
+
   // clocks
   initial begin
     if ($value$plusargs("period_ns=%f", period_ns)) fab_period_ns = period_ns * 2.006;
@@ -3094,6 +3343,7 @@
       "ahb": test_ahb();
       "short_sf": test_short_sf();
       "drops": test_drops();
+      "stream_error": test_stream_error();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
