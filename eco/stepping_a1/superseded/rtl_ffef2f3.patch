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
@@ -951,6 +952,144 @@
     end
   end
 
+  // Stream errors (stepping A1). The check runs one cycle after the beat, on registered copies of the
+  // beat's fields and of the ingress decision, so that it loads each net of the ingress that it reads
+  // once and starts its own logic from registers.
+  localparam int SELECT_BITS = $clog2(NUM_CARRIERS);
+
+  logic                    seen_consume;
+  logic [CARRIER_BITS-1:0] seen_carrier;
+  logic                    seen_start;
+  logic                    seen_live;
+  logic                    seen_frame_start;
+  logic                    seen_page_start;
+  logic [5:0]              seen_count;
+  logic                    seen_last;
+  logic [1:0]              seen_size;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seen_consume <= 1'b0;
+      seen_carrier <= '0;
+      seen_start <= 1'b0;
+      seen_live <= 1'b0;
+      seen_frame_start <= 1'b0;
+      seen_page_start <= 1'b0;
+      seen_count <= '0;
+      seen_last <= 1'b0;
+      seen_size <= '0;
+    end else begin
+      seen_consume <= consume;
+      seen_carrier <= beat_carrier;
+      seen_start <= act_start;
+      seen_live <= live;
+      seen_frame_start <= beat_frame_start;
+      seen_page_start <= beat_user[TUSER_PAGE_START];
+      seen_count <= selected_count;
+      seen_last <= beat_last;
+      seen_size <= beat_size;
+    end
+  end
+
+  // page index of each carrier's frame, for the position of a beat in its frame; each carrier counts
+  // its own pages, so the counters need no shared adder
+  logic [NUM_CARRIERS-1:0][4:0] page_index;
+  logic [NUM_CARRIERS-1:0]      seen_select;
+  logic [NUM_CARRIERS-1:0]      index_last;
+  logic                         seen_known;
+  logic                         seen_new_page;
+
+  assign seen_known = seen_carrier < CARRIER_BITS'(NUM_CARRIERS);
+  assign seen_new_page = seen_live & ~seen_frame_start & seen_page_start & seen_count[5];
+
+  always_comb begin
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      seen_select[c] = seen_consume & (seen_carrier == CARRIER_BITS'(c));
+      case (frame_size[c])
+        SIZE_NORMAL: index_last[c] = page_index[c] == 5'd31;
+        SIZE_MEDIUM: index_last[c] = page_index[c] == 5'd15;
+        SIZE_SHORT: index_last[c] = page_index[c] == 5'd7;
+        default: index_last[c] = 1'b0;
+      endcase
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      page_index <= '0;
+    end else begin
+      for (int c = 0; c < NUM_CARRIERS; c++) begin
+        if (seen_select[c] && seen_start) begin
+          page_index[c] <= '0;
+        end
+        if (seen_select[c] && seen_new_page) begin
+          page_index[c] <= page_index[c] + 1'b1;
+        end
+      end
+    end
+  end
+
+  // the checked beat's carrier: its page index against the last page, and its frame size
+  // A frame's size changes only on its frame-start beat, whose position is not compared.
+  logic       selected_index_last;
+  logic [1:0] selected_size;
+  logic       position_last;
+
+  assign selected_index_last = index_last[seen_carrier[SELECT_BITS-1:0]];
+  assign selected_size = frame_size[seen_carrier[SELECT_BITS-1:0]];
+
+  // The last positions (1012, 506 and 253) are compared as page index and beats already in the page.
+  // None of them is a multiple of 32, so the beat after a full page (count 32) never matches.
+  always_comb begin
+    case (selected_size)
+      SIZE_NORMAL: position_last = selected_index_last & (seen_count == 6'd20);
+      SIZE_MEDIUM: position_last = selected_index_last & (seen_count == 6'd26);
+      SIZE_SHORT: position_last = selected_index_last & (seen_count == 6'd29);
+      default: position_last = 1'b0;
+    endcase
+  end
+
+  // a new page inside a page or a misplaced last beat in the body of a frame, a carrier out of range,
+  // and a last beat on a frame-start beat
+  logic body_error;
+  logic carrier_error;
+  logic start_error;
+
+  assign body_error = seen_live & ~seen_frame_start
+                    & ((seen_page_start & ~seen_count[5]) | (seen_last & ~position_last));
+  assign carrier_error = ~seen_known;
+  assign start_error = seen_last & seen_start & (seen_size != 2'd3);
+
+  // A body error of a frame whose first-beat lookup has not answered is held until the answer, and
+  // forgotten if the first-beat checks drop the frame, because its beats are then discards.
+  logic [NUM_CARRIERS-1:0] lookup_open;
+  logic [NUM_CARRIERS-1:0] held_error;
+  logic                    seen_waiting;
+  logic                    error_release;
+
+  always_comb begin
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      lookup_open[c] = seen_select[c] & check_wait[c];
+    end
+  end
+
+  assign seen_waiting = |lookup_open;
+  assign error_release = ~answer_bad & (|(answer_select & held_error)
+                                      | (body_error & |(answer_select & lookup_open)));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_error <= '0;
+      stream_error <= 1'b0;
+    end else begin
+      for (int c = 0; c < NUM_CARRIERS; c++) begin
+        held_error[c] <= (held_error[c] | (lookup_open[c] & body_error)) & ~answer_select[c];
+      end
+      stream_error <= (seen_consume & (carrier_error | start_error | (body_error & ~seen_waiting)))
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
 
