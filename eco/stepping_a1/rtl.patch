--- a/rtl/atemoya_sfa.sv
+++ b/rtl/atemoya_sfa.sv
@@ -160,6 +160,7 @@
   logic [NUM_CARRIERS-1:0]                   open_valid;
   logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0]   open_queue;
   logic                                      ingress_drop;
+  logic                                      stream_error;
 
   // scheduler and lanes
   logic [NUM_CARRIERS-1:0]                      want_ticket;
@@ -247,6 +248,7 @@
     .irq            (irq_sym),
     .init_done      (init_done),
     .ingress_drop   (ingress_drop),
+    .stream_error   (stream_error),
     .scheduler_drop (scheduler_drop),
     .underrun       (underrun),
     .early_strobe   (early_strobe),
@@ -310,7 +312,8 @@
     .return_ready       (return_ready),
     .open_valid         (open_valid),
     .open_queue         (open_queue),
-    .drop_pulse         (ingress_drop)
+    .drop_pulse         (ingress_drop),
+    .stream_error       (stream_error)
   );
 
   // queue table
--- a/rtl/sfa_ingress.sv
+++ b/rtl/sfa_ingress.sv
@@ -65,7 +65,8 @@
   output logic [NUM_CARRIERS-1:0]                 open_valid,
   output logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0] open_queue,
 
-  output logic drop_pulse
+  output logic drop_pulse,
+  output logic stream_error
 );
 
   localparam int ANSWER_DEPTH = 4;
@@ -951,6 +952,125 @@
     end
   end
 
+  // Stream errors (stepping A1). The check runs one cycle after the beat. In the beat's cycle, the
+  // ingress decision and the beat's fields are registered, and so are the page index and the frame
+  // size of the beat's carrier, selected by the beat's carrier, and the compares of the beat's page
+  // count with the last positions. The check and the page-index update then work from registers.
+  logic [NUM_CARRIERS-1:0]      seen_select;
+  logic                         seen_consume;
+  logic                         seen_unknown;
+  logic                         seen_start_error;
+  logic                         seen_page_error;
+  logic                         seen_body_last;
+  logic                         seen_step;
+  logic                         seen_clear;
+  logic [4:0]                   seen_index;
+  logic [2:0]                   seen_last_count;
+  logic [NUM_CARRIERS-1:0][4:0] page_index;
+
+  // the page index and frame size of the beat's carrier
+  // A page index changes only on a frame-start or new-page beat of its carrier, which leaves that
+  // carrier's page count at 1. The index read here is therefore the one that the check of the beat
+  // needs whenever the beat's page count is 2 or more, which the last positions and a new page have.
+  logic [4:0] beat_index;
+  logic [1:0] beat_frame_size;
+
+  always_comb begin
+    beat_index = '0;
+    beat_frame_size = '0;
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      beat_index = beat_index | ({5{beat_select[c]}} & page_index[c]);
+      beat_frame_size = beat_frame_size | ({2{beat_select[c]}} & frame_size[c]);
+    end
+  end
+
+  // The last positions (1012, 506 and 253) are a page index and the beats already in the page
+  // (31 and 20, 15 and 26, 7 and 29). None of them is a multiple of 32, so the beat after a full page
+  // (count 32) never matches.
+  logic [2:0] beat_last_count;
+
+  assign beat_last_count[0] = (beat_frame_size == SIZE_NORMAL) & (selected_count == 6'd20);
+  assign beat_last_count[1] = (beat_frame_size == SIZE_MEDIUM) & (selected_count == 6'd26);
+  assign beat_last_count[2] = (beat_frame_size == SIZE_SHORT) & (selected_count == 6'd29);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seen_select <= '0;
+      seen_consume <= 1'b0;
+      seen_unknown <= 1'b0;
+      seen_start_error <= 1'b0;
+      seen_page_error <= 1'b0;
+      seen_body_last <= 1'b0;
+      seen_step <= 1'b0;
+      seen_clear <= 1'b0;
+      seen_index <= '0;
+      seen_last_count <= '0;
+    end else begin
+      seen_select <= beat_select;
+      seen_consume <= consume;
+      seen_unknown <= ~beat_known;
+      seen_start_error <= beat_last & act_start & (beat_size != 2'd3);
+      seen_page_error <= live & ~beat_frame_start & beat_user[TUSER_PAGE_START] & ~selected_count[5];
+      seen_body_last <= live & ~beat_frame_start & beat_last;
+      seen_step <= consume & act_new_page;
+      seen_clear <= consume & act_start;
+      seen_index <= beat_index;
+      seen_last_count <= beat_last_count;
+    end
+  end
+
+  // the page index of each carrier's frame: 0 at its frame-start beat, one more at each new page
+  logic [4:0] next_index;
+
+  assign next_index = seen_clear ? 5'd0 : seen_index + 5'd1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      page_index <= '0;
+    end else begin
+      for (int c = 0; c < NUM_CARRIERS; c++) begin
+        if (seen_select[c] && (seen_step || seen_clear)) begin
+          page_index[c] <= next_index;
+        end
+      end
+    end
+  end
+
+  // a new page inside a page, or a last beat off its frame size's last position, in the body of a
+  // frame; a carrier out of range; a last beat on a frame-start beat
+  logic position_last;
+  logic body_error;
+
+  assign position_last = (seen_last_count[0] & (seen_index == 5'd31))
+                       | (seen_last_count[1] & (seen_index == 5'd15))
+                       | (seen_last_count[2] & (seen_index == 5'd7));
+  assign body_error = seen_page_error | (seen_body_last & ~position_last);
+
+  // A body error of a frame whose first-beat lookup has not answered is held until the answer, and
+  // forgotten if the first-beat checks drop the frame, because its beats are then discards.
+  logic [NUM_CARRIERS-1:0] lookup_open;
+  logic [NUM_CARRIERS-1:0] held_error;
+  logic                    held_new;
+  logic                    seen_waiting;
+  logic                    error_release;
+
+  assign lookup_open = seen_select & check_wait;
+  assign held_new = seen_consume & body_error;
+  assign seen_waiting = |lookup_open;
+  assign error_release = ~answer_bad & (|(answer_select & held_error)
+                                      | (held_new & |(answer_select & lookup_open)));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_error <= '0;
+      stream_error <= 1'b0;
+    end else begin
+      held_error <= (held_error | (lookup_open & {NUM_CARRIERS{held_new}})) & ~answer_select;
+      stream_error <= (seen_consume & (seen_unknown | seen_start_error | (body_error & ~seen_waiting)))
+                    | error_release;
+    end
+  end
+
   // drops, one pulse each even when two land in one cycle
   logic [3:0] drops_waiting;
   logic [3:0] drops_total;
--- a/rtl/sfa_regs.sv
+++ b/rtl/sfa_regs.sv
@@ -36,6 +36,7 @@
   // status
   input  logic                    init_done,
   input  logic                    ingress_drop,
+  input  logic                    stream_error,
   input  logic                    scheduler_drop,
   input  logic [NUM_CARRIERS-1:0] underrun,
   input  logic [NUM_CARRIERS-1:0] early_strobe,
@@ -162,13 +163,15 @@
 
   logic [NUM_MODCODS-1:0][14:0] modcod_store;
   logic [3:0] irq_enable;
-  logic [3:0] irq_status;
+  logic       stream_irq_enable;
+  logic [4:0] irq_status;
 
   logic [1:0]            drop_events;
   logic [EVENT_BITS-1:0] underrun_events;
   logic [EVENT_BITS-1:0] early_events;
   logic                  late_event;
-  logic [3:0]            irq_events;
+  logic                  stream_event;
+  logic [4:0]            irq_events;
   logic [15:0]           drop_count;
   logic [15:0]           underrun_count;
   logic [15:0]           early_count;
@@ -246,7 +249,7 @@
       WORD_CARRIER_ENABLE: control_data[NUM_CARRIERS-1:0] = carrier_enable;
       WORD_HDR_GAIN: control_data[GAIN_BITS-1:0] = hdr_gain;
       WORD_SF_FORMAT: control_data[11:0] = {sffi_format, sosf_row};
-      WORD_IRQ_STATUS: control_data[3:0] = irq_status;
+      WORD_IRQ_STATUS: control_data[4:0] = irq_status;
       WORD_IRQ_ENABLE: control_data[3:0] = irq_enable;
       WORD_DROP_COUNT: control_data[15:0] = drop_count;
       WORD_UNDERRUN_COUNT: control_data[15:0] = underrun_count;
@@ -495,6 +498,16 @@
     end
   end
 
+  // Bit 4 of IRQ_ENABLE is loaded on the ungated clock, where the spare flops of a metal-only revision sit.
+  // It reads 0, so that the register reads back as in stepping A.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_irq_enable <= 1'b0;
+    end else if (control_write && word[3:0] == WORD_IRQ_ENABLE) begin
+      stream_irq_enable <= wdata[4];
+    end
+  end
+
   // carrier groups
   always_ff @(posedge credit_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -552,15 +565,17 @@
       underrun_events <= '0;
       early_events <= '0;
       late_event <= 1'b0;
+      stream_event <= 1'b0;
     end else begin
       drop_events <= {1'b0, ingress_drop} + {1'b0, scheduler_drop};
       underrun_events <= count_events(underrun);
       early_events <= count_events(early_strobe);
       late_event <= |late_strobe;
+      stream_event <= stream_error;
     end
   end
 
-  assign irq_events = {late_event, early_events != '0, drop_events != '0, underrun_events != '0};
+  assign irq_events = {stream_event, late_event, early_events != '0, drop_events != '0, underrun_events != '0};
 
   // counters and interrupt; an event in the cycle of a clear is kept
   always_ff @(posedge clk or negedge rst_n) begin
@@ -574,8 +589,8 @@
       drop_count <= saturate_add(drop_clear ? '0 : drop_count, EVENT_BITS'(drop_events));
       underrun_count <= saturate_add(underrun_clear ? '0 : underrun_count, underrun_events);
       early_count <= saturate_add(early_clear ? '0 : early_count, early_events);
-      irq_status <= (irq_status & ~(irq_clear ? wdata[3:0] : 4'd0)) | irq_events;
-      irq <= |(irq_status & irq_enable);
+      irq_status <= (irq_status & ~(irq_clear ? wdata[4:0] : 5'd0)) | irq_events;
+      irq <= |(irq_status & {stream_irq_enable, irq_enable});
     end
   end
 
