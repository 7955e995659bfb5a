module sfa_scheduler
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // lanes
  input  logic [NUM_CARRIERS-1:0] want_ticket,
  output logic [NUM_CARRIERS-1:0] ticket_valid,
  output ticket_t [NUM_CARRIERS-1:0] ticket,

  // queue state
  input  logic [NUM_QUEUES-1:0]                   queue_nonempty,
  input  logic [NUM_QUEUES-1:0]                   queue_enabled,
  input  logic [NUM_QUEUES-1:0][CARRIER_BITS-1:0] queue_carrier,

  // frames still arriving at the ingress, one for each carrier
  input  logic [NUM_CARRIERS-1:0]                 open_valid,
  input  logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0] open_queue,
  output logic                  dequeue_valid,
  output logic [QUEUE_BITS-1:0] dequeue_queue,
  input  logic                  dequeue_ready,
  input  logic                  dequeue_done,
  input  logic                  dequeue_empty,
  input  logic [PAGE_BITS-1:0]  dequeue_page,

  // frame and MODCOD data
  input  frame_meta_t [NUM_PAGES-1:0]     page_meta,
  input  modcod_entry_t [NUM_MODCODS-1:0] modcod_table,
  input  logic [SF_LENGTH_BITS-1:0]       sf_length,

  // kept tickets that the lanes hand back as drops
  input  logic [NUM_CARRIERS-1:0] lane_drop,

  output logic drop_pulse
);

  localparam int LANE_BITS = $clog2(NUM_CARRIERS);
  localparam int GROUP_SIZE = 16;
  localparam int NUM_GROUPS = NUM_QUEUES / GROUP_SIZE;
  localparam int GROUP_BITS = 4;
  localparam int DEQUEUE_DEPTH = 4;
  localparam int DEQUEUE_INDEX_BITS = 2;
  localparam int CU_INDEX_BITS = 9;

  // frame length in CUs by {vlsnr, pilots, size, modulation, spread}; 0 where undefined
  typedef logic [2**CU_INDEX_BITS-1:0][FRAME_CU_BITS-1:0] cu_table_t;

  function automatic cu_table_t build_cu_table();
    cu_table_t cus;
    int spread;
    int modulation;
    int size;
    int pilots;
    int vlsnr;
    int slots;
    int pilot_blocks;
    for (int index = 0; index < 2**CU_INDEX_BITS; index++) begin
      spread = index % 8;
      modulation = (index / 8) % 4;
      size = (index / 32) % 4;
      pilots = (index / 128) % 2;
      vlsnr = index / 256;
      cus[index] = '0;
      if (spread >= 1 && spread <= 5 && modulation <= 2 && size <= 2) begin
        slots = (64800 >> size) * spread / ((modulation + 1) * 90);
        pilot_blocks = (pilots == 1) ? (slots - 1) / 16 : 0;
        cus[index] = FRAME_CU_BITS'(1 + 10 * vlsnr + slots + (2 * pilot_blocks + 4) / 5);
      end
    end
    return cus;
  endfunction

  localparam cu_table_t CU_TABLE = build_cu_table();

  function automatic logic [GROUP_BITS-1:0] lowest_set(logic [GROUP_SIZE-1:0] bits);
    lowest_set = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = GROUP_BITS'(i);
      end
    end
  endfunction

  function automatic logic [NUM_CARRIERS-1:0] carrier_select(logic [LANE_BITS-1:0] carrier);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      carrier_select[c] = carrier == LANE_BITS'(c);
    end
  endfunction

  // requests from the lanes, registered because the lanes sit across the die
  logic [NUM_CARRIERS-1:0] want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want <= '0;
    end else begin
      want <= want_ticket;
    end
  end

  // carrier launch, round robin over carriers that want a ticket and have no decision open
  logic [NUM_CARRIERS-1:0] busy;
  logic [NUM_CARRIERS-1:0] ready_carrier;
  logic [NUM_CARRIERS-1:0] late_carrier;
  logic [NUM_CARRIERS-1:0] launch_select;
  logic [NUM_CARRIERS-1:0] late_select;
  logic [NUM_CARRIERS-1:0] early_select;
  logic                    late_seen;
  logic                    early_seen;
  logic                    launch;
  logic [LANE_BITS-1:0]    launch_carrier;
  logic [QUEUE_BITS-1:0]   launch_pointer;
  logic [LANE_BITS-1:0]    carrier_pointer;
  logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0] queue_pointer;

  always_comb begin
    ready_carrier = want & ~busy;
    late_seen = 1'b0;
    early_seen = 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      late_carrier[c] = ready_carrier[c] & (LANE_BITS'(c) >= carrier_pointer);
      late_select[c] = late_carrier[c] & ~late_seen;
      early_select[c] = ready_carrier[c] & ~early_seen;
      late_seen = late_seen | late_carrier[c];
      early_seen = early_seen | ready_carrier[c];
    end
    launch_select = late_seen ? late_select : early_select;
    launch = early_seen;
  end

  always_comb begin
    launch_carrier = '0;
    launch_pointer = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (launch_select[c]) begin
        launch_carrier = launch_carrier | LANE_BITS'(c);
        launch_pointer = launch_pointer | queue_pointer[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_pointer <= '0;
    end else if (launch) begin
      if (launch_carrier == LANE_BITS'(NUM_CARRIERS - 1)) begin
        carrier_pointer <= '0;
      end else begin
        carrier_pointer <= launch_carrier + 1'b1;
      end
    end
  end

  // pick stage 1: eligible queues, first one of each group of 16
  logic                    scan_valid;
  logic [LANE_BITS-1:0]    scan_carrier;
  logic [QUEUE_BITS-1:0]   scan_pointer;
  logic [NUM_QUEUES-1:0]   eligible;
  logic [NUM_GROUPS-1:0]   group_any;
  logic [NUM_GROUPS-1:0][GROUP_BITS-1:0] group_first;
  logic [GROUP_SIZE-1:0]   own_group;
  logic                    open_here;
  logic [QUEUE_BITS-1:0]   open_here_queue;
  logic                    open_eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    scan_carrier <= launch_carrier;
    scan_pointer <= launch_pointer;
  end

  // The queue of the carrier's open frame is passed over while another queue of the carrier is
  // eligible: its frame can wait for credits that only the other frames' pages return.
  always_comb begin
    open_here = open_valid[scan_carrier];
    open_here_queue = open_queue[scan_carrier];
    open_eligible = open_here & queue_nonempty[open_here_queue] & queue_enabled[open_here_queue]
                  & (queue_carrier[open_here_queue] == CARRIER_BITS'(scan_carrier));
    for (int q = 0; q < NUM_QUEUES; q++) begin
      eligible[q] = queue_nonempty[q] & queue_enabled[q] & (queue_carrier[q] == CARRIER_BITS'(scan_carrier))
                  & ~(open_here & (open_here_queue == QUEUE_BITS'(q)));
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_any[g] = |eligible[g*GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = lowest_set(eligible[g*GROUP_SIZE +: GROUP_SIZE]);
    end
    own_group = eligible[scan_pointer[QUEUE_BITS-1 -: GROUP_BITS]*GROUP_SIZE +: GROUP_SIZE];
  end

  // pick stage 2: first eligible queue at or after the pointer, wrapping
  logic                    group_valid;
  logic [LANE_BITS-1:0]    group_carrier;
  logic [QUEUE_BITS-1:0]   group_pointer;
  logic [NUM_GROUPS-1:0]   group_any_q;
  logic [NUM_GROUPS-1:0][GROUP_BITS-1:0] group_first_q;
  logic [GROUP_SIZE-1:0]   own_group_q;
  logic [GROUP_SIZE-1:0]   own_after;
  logic [NUM_GROUPS-1:0]   groups_after;
  logic [GROUP_BITS-1:0]   next_group;
  logic [QUEUE_BITS-1:0]   picked_queue;
  logic                    open_eligible_q;
  logic [QUEUE_BITS-1:0]   open_queue_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_carrier <= scan_carrier;
    group_pointer <= scan_pointer;
    group_any_q <= group_any;
    group_first_q <= group_first;
    own_group_q <= own_group;
    open_eligible_q <= open_eligible;
    open_queue_q <= open_here_queue;
  end

  always_comb begin
    own_after = own_group_q & ({GROUP_SIZE{1'b1}} << group_pointer[GROUP_BITS-1:0]);
    groups_after = group_any_q & ({{(NUM_GROUPS-1){1'b1}}, 1'b0} << group_pointer[QUEUE_BITS-1 -: GROUP_BITS]);
    if (|groups_after) begin
      next_group = lowest_set(groups_after);
    end else begin
      next_group = lowest_set(group_any_q);
    end
    if (!(|group_any_q)) begin
      picked_queue = open_queue_q;
    end else if (|own_after) begin
      picked_queue = {group_pointer[QUEUE_BITS-1 -: GROUP_BITS], lowest_set(own_after)};
    end else begin
      picked_queue = {next_group, group_first_q[next_group]};
    end
  end

  // pick stage 3: issue the dequeue, or end the decision without a ticket
  logic                    pick_valid;
  logic                    pick_found;
  logic [LANE_BITS-1:0]    pick_carrier;
  logic [QUEUE_BITS-1:0]   pick_queue;
  logic [NUM_CARRIERS-1:0] pick_select;
  logic                    pick_wanted;
  logic                    issue;
  logic                    pick_end;
  logic [LANE_BITS-1:0]    issue_carrier;
  logic [DEQUEUE_INDEX_BITS:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_found <= (|group_any_q) | open_eligible_q;
    pick_carrier <= group_carrier;
    pick_queue <= picked_queue;
  end

  // A pick that finds the dequeue port taken is not held: the carrier is released and
  // launched again, and its pointer stays where it was.
  always_comb begin
    pick_select = carrier_select(pick_carrier);
    pick_wanted = |(pick_select & want);
    issue = pick_valid & pick_found & pick_wanted & (~dequeue_valid | dequeue_ready) &
            ((outstanding + (DEQUEUE_INDEX_BITS + 1)'(dequeue_valid)) < (DEQUEUE_INDEX_BITS + 1)'(DEQUEUE_DEPTH));
    pick_end = pick_valid & ~issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_valid <= 1'b0;
      dequeue_queue <= '0;
      issue_carrier <= '0;
    end else if (issue) begin
      dequeue_valid <= 1'b1;
      dequeue_queue <= pick_queue;
      issue_carrier <= pick_carrier;
    end else if (dequeue_ready) begin
      dequeue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pointer <= '0;
    end else if (issue) begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (pick_select[c]) begin
          queue_pointer[c] <= pick_queue + 1'b1;
        end
      end
    end
  end

  // dequeues accepted by the queue table, answered in order
  logic [DEQUEUE_DEPTH-1:0][LANE_BITS-1:0]    flight_carrier;
  logic [DEQUEUE_DEPTH-1:0][QUEUE_BITS-1:0]   flight_queue;
  logic [DEQUEUE_INDEX_BITS-1:0]              flight_write;
  logic [DEQUEUE_INDEX_BITS-1:0]              flight_read;
  logic                                       flight_push;
  logic                                       flight_pop;

  assign flight_push = dequeue_valid & dequeue_ready;
  assign flight_pop = dequeue_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_write <= '0;
      flight_read <= '0;
      outstanding <= '0;
    end else begin
      if (flight_push) begin
        flight_write <= flight_write + 1'b1;
      end
      if (flight_pop) begin
        flight_read <= flight_read + 1'b1;
      end
      if (flight_push & ~flight_pop) begin
        outstanding <= outstanding + 1'b1;
      end else if (flight_pop & ~flight_push) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_push) begin
      flight_carrier[flight_write] <= issue_carrier;
      flight_queue[flight_write] <= dequeue_queue;
    end
  end

  // ticket stage 1: answer of the queue table
  logic                    answer_valid;
  logic                    answer_empty;
  logic [PAGE_BITS-1:0]    answer_page;
  logic [LANE_BITS-1:0]    answer_carrier;
  logic [QUEUE_BITS-1:0]   answer_queue;
  logic                    answer_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= dequeue_done;
    end
  end

  always_ff @(posedge clk) begin
    answer_empty <= dequeue_empty;
    answer_page <= dequeue_page;
    answer_carrier <= flight_carrier[flight_read];
    answer_queue <= flight_queue[flight_read];
  end

  assign answer_end = answer_valid & answer_empty;

  // ticket stage 2: first-page metadata
  logic                    meta_valid;
  logic [LANE_BITS-1:0]    meta_carrier;
  logic [QUEUE_BITS-1:0]   meta_queue;
  logic [PAGE_BITS-1:0]    meta_page;
  frame_meta_t             answer_meta;
  frame_meta_t             meta;
  logic                    entry_valid;
  logic                    entry_vlsnr;
  logic [1:0]              entry_modulation;
  logic [GAIN_BITS-1:0]    entry_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= answer_valid & ~answer_empty;
    end
  end

  always_comb begin
    answer_meta = '0;
    for (int page = 0; page < NUM_PAGES; page++) begin
      if (answer_page == PAGE_BITS'(page)) begin
        answer_meta = answer_meta | page_meta[page];
      end
    end
  end

  always_ff @(posedge clk) begin
    meta_carrier <= answer_carrier;
    meta_queue <= answer_queue;
    meta_page <= answer_page;
    meta <= answer_meta;
  end

  assign entry_valid = modcod_table[meta.modcod].valid;
  assign entry_vlsnr = modcod_table[meta.modcod].vlsnr;
  assign entry_modulation = modcod_table[meta.modcod].modulation;
  assign entry_gain = modcod_table[meta.modcod].gain;

  // ticket stage 3: MODCOD entry
  logic                    mode_valid;
  logic [LANE_BITS-1:0]    mode_carrier;
  logic [QUEUE_BITS-1:0]   mode_queue;
  logic [PAGE_BITS-1:0]    mode_page;
  frame_meta_t             mode_meta;
  logic [1:0]              mode_modulation;
  logic                    mode_vlsnr;
  logic [GAIN_BITS-1:0]    mode_gain;
  logic                    mode_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_valid <= 1'b0;
    end else begin
      mode_valid <= meta_valid;
    end
  end

  always_ff @(posedge clk) begin
    mode_carrier <= meta_carrier;
    mode_queue <= meta_queue;
    mode_page <= meta_page;
    mode_meta <= meta;
    mode_modulation <= entry_modulation;
    mode_vlsnr <= entry_vlsnr;
    mode_gain <= entry_gain;
    mode_invalid <= ~entry_valid | (entry_modulation == 2'd3) | (meta.modcod == '0);
  end

  // ticket stage 4: frame length
  logic                      frame_valid;
  logic [NUM_CARRIERS-1:0]   frame_select;
  logic [QUEUE_BITS-1:0]     frame_queue;
  logic [PAGE_BITS-1:0]      frame_page;
  frame_meta_t               frame_meta;
  logic [1:0]                frame_modulation;
  logic                      frame_vlsnr;
  logic [GAIN_BITS-1:0]      frame_gain;
  logic [FRAME_CU_BITS-1:0]  frame_cus;
  logic                      frame_invalid;
  logic [SF_LENGTH_BITS-1:0] frame_limit;
  logic                      frame_dead;
  logic                      frame_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= mode_valid;
    end
  end

  always_ff @(posedge clk) begin
    frame_select <= carrier_select(mode_carrier);
    frame_queue <= mode_queue;
    frame_page <= mode_page;
    frame_meta <= mode_meta;
    frame_modulation <= mode_modulation;
    frame_vlsnr <= mode_vlsnr;
    frame_gain <= mode_gain;
    frame_cus <= CU_TABLE[{mode_vlsnr, mode_meta.pilots, mode_meta.size, mode_modulation, mode_meta.spread}];
    frame_invalid <= mode_invalid;
    frame_limit <= sf_length - SF_LENGTH_BITS'(8);
  end

  // the ingress marks a frame that it dropped after the enqueue with frame size 3, and has counted it
  assign frame_dead = frame_meta.size == 2'd3;
  assign frame_drop = frame_dead | frame_invalid | ({1'b0, frame_cus} > frame_limit);

  // ticket register, shared by all lanes
  ticket_t                 ticket_q;
  logic [NUM_CARRIERS-1:0] ticket_valid_q;
  logic [NUM_CARRIERS-1:0] ticket_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticket_q <= '0;
    end else if (frame_valid) begin
      ticket_q.drop <= frame_drop;
      ticket_q.queue <= frame_queue;
      ticket_q.first_page <= frame_page;
      ticket_q.modcod <= frame_meta.modcod;
      ticket_q.modulation <= frame_modulation;
      ticket_q.vlsnr <= frame_vlsnr;
      ticket_q.spread <= frame_meta.spread;
      ticket_q.pilots <= frame_meta.pilots;
      ticket_q.size <= frame_meta.size;
      ticket_q.cus <= frame_cus;
      ticket_q.gain <= frame_gain;
    end
  end

  // The drop count takes one event a cycle from here, so drops handed back by the lanes wait for a
  // cycle without a drop at ticket issue.
  logic [NUM_CARRIERS-1:0] lane_drop_q;
  logic [NUM_CARRIERS-1:0] lane_drop_waiting;
  logic [NUM_CARRIERS-1:0] lane_drop_first;
  logic                    issue_drop;
  logic                    lane_drop_count;

  assign issue_drop = frame_valid & frame_drop & ~frame_dead;
  assign lane_drop_first = lane_drop_waiting & (~lane_drop_waiting + 1'b1);
  assign lane_drop_count = (|lane_drop_waiting) & ~issue_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticket_valid_q <= '0;
      ticket_after <= '0;
      lane_drop_q <= '0;
      lane_drop_waiting <= '0;
      drop_pulse <= 1'b0;
    end else begin
      ticket_valid_q <= frame_select & {NUM_CARRIERS{frame_valid}};
      ticket_after <= ticket_valid_q;
      lane_drop_q <= lane_drop;
      lane_drop_waiting <= (lane_drop_waiting & ~(lane_drop_first & {NUM_CARRIERS{lane_drop_count}})) | lane_drop_q;
      drop_pulse <= issue_drop | lane_drop_count;
    end
  end

  assign ticket_valid = ticket_valid_q;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      ticket[c] = ticket_q;
    end
  end

  // A decision ends at a pick without a dequeue, at an empty answer, or one cycle after its
  // ticket, so the next launch sees the lane's request of the cycle after the ticket.
  logic [NUM_CARRIERS-1:0] decision_end;

  assign decision_end = (pick_select & {NUM_CARRIERS{pick_end}}) |
                        (carrier_select(answer_carrier) & {NUM_CARRIERS{answer_end}}) |
                        ticket_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~decision_end) | (launch_select & {NUM_CARRIERS{launch}});
    end
  end

  // interface checks
  assert property (@(posedge clk) disable iff (!rst_n) dequeue_done |-> (outstanding != '0));
  assert property (@(posedge clk) disable iff (!rst_n) (dequeue_valid & ~dequeue_ready) |=> dequeue_valid);

endmodule
