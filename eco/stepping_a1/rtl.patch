--- a/rtl/atemoya_sfa.sv
+++ b/rtl/atemoya_sfa.sv
@@ -160,6 +160,7 @@
   logic [NUM_CARRIERS-1:0]                   open_valid;
   logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0]   open_queue;
   logic                                      ingress_drop;
+  logic                                      stream_error;
 
   // scheduler and lanes
   logic [NUM_CARRIERS-1:0]                      want_ticket;
@@ -246,6 +247,7 @@
     .irq            (irq_sym),
     .init_done      (init_done),
     .ingress_drop   (ingress_drop),
+    .stream_error   (stream_error),
     .scheduler_drop (scheduler_drop),
     .underrun       (underrun),
     .early_strobe   (early_strobe),
@@ -309,7 +311,8 @@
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
@@ -918,6 +919,67 @@
     end
   end
 
+  // page index of each carrier's frame, for the position of a beat in its frame
+  logic [NUM_CARRIERS-1:0][4:0] page_index;
+  logic [4:0]                   selected_index;
+  logic [1:0]                   selected_size;
+
+  always_comb begin
+    selected_index = '0;
+    selected_size = '0;
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      if (beat_select[c]) begin
+        selected_index = page_index[c];
+        selected_size = frame_size[c];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      page_index <= '0;
+    end else begin
+      for (int c = 0; c < NUM_CARRIERS; c++) begin
+        if (consume && beat_select[c] && act_start) begin
+          page_index[c] <= '0;
+        end
+        if (consume && beat_select[c] && act_new_page) begin
+          page_index[c] <= selected_index + 1'b1;
+        end
+      end
+    end
+  end
+
+  // stream errors: a new page inside a page, a carrier out of range, a misplaced last beat
+  logic position_last;
+  logic page_error;
+  logic carrier_error;
+  logic last_error;
+
+  // The last positions (1012, 506 and 253) are compared as page index and beats already in the page.
+  // None of them is a multiple of 32, so the beat after a full page (count 32) never matches, and no adder
+  // is needed.
+  always_comb begin
+    case (selected_size)
+      SIZE_NORMAL: position_last = (selected_index == 5'd31) & (selected_count == 6'd20);
+      SIZE_MEDIUM: position_last = (selected_index == 5'd15) & (selected_count == 6'd26);
+      SIZE_SHORT: position_last = (selected_index == 5'd7) & (selected_count == 6'd29);
+      default: position_last = 1'b0;
+    endcase
+  end
+
+  assign page_error = live & ~beat_frame_start & beat_user[TUSER_PAGE_START] & ~selected_full;
+  assign carrier_error = ~beat_known;
+  assign last_error = beat_last & ((act_start & (beat_size != 2'd3)) | (live & ~beat_frame_start & ~position_last));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_error <= 1'b0;
+    end else begin
+      stream_error <= consume & (page_error | carrier_error | last_error);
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
 
