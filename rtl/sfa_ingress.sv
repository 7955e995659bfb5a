module sfa_ingress
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  // encoder stream, registered beside the pins
  input  logic                  fec_tvalid,
  output logic                  fec_tready,
  input  logic [63:0]           fec_tdata,
  input  logic                  fec_tlast,
  input  logic [TUSER_BITS-1:0] fec_tuser,
  output logic                  fec_credit_valid,
  output logic [CARRIER_BITS-1:0] fec_credit_carrier,
  output logic                  fec_link_up,

  // configuration
  input  logic [NUM_CARRIERS-1:0][6:0] credit_limit,
  input  modcod_entry_t [NUM_MODCODS-1:0] modcod_table,

  // write port of the bank array: both banks of one pair, even word = tdata[63:32]
  output logic [NUM_PAIRS-1:0]      write_pair_en,
  output logic [BANK_ADDR_BITS-1:0] write_addr,
  output logic [63:0]               write_data,

  // queue table: lookup of word 1 at a frame's first beat
  output logic                    check_valid,
  output logic [QUEUE_BITS-1:0]   check_queue,
  input  logic                    check_ready,
  input  logic                    check_done,
  input  logic [CARRIER_BITS-1:0] check_carrier,
  input  logic                    check_enable,
  input  logic [2:0]              check_spread,
  input  logic                    check_pilots,

  // queue table: enqueue once the first page is complete
  output logic                   enqueue_valid,
  output logic [QUEUE_BITS-1:0]  enqueue_queue,
  output logic [PAGE_BITS-1:0]   enqueue_page,
  output logic [MODCOD_BITS-1:0] enqueue_modcod,
  input  logic                   enqueue_ready,

  // page state updates for the copy beside the lanes, and frame metadata for the scheduler
  output logic                 state_write,
  output logic [PAGE_BITS-1:0] state_page,
  output logic [4:0]           state_beat,
  output logic                 state_last,
  output logic                 state_close,
  output logic                 state_link,
  output logic [PAGE_BITS-1:0] state_previous,
  output frame_meta_t [NUM_PAGES-1:0] page_meta,

  // lanes return pages they have read, and hand back the rest of a frame they end early,
  // through one channel; return_ready is a register, so two requests can be in the buffer
  input  logic                    return_valid,
  input  logic                    return_release,
  input  logic [CARRIER_BITS-1:0] return_carrier,
  input  logic [PAGE_BITS-1:0]    return_page,
  output logic                    return_ready,

  // frames being received, for the queue carrier-change check
  output logic [NUM_CARRIERS-1:0]                 open_valid,
  output logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0] open_queue,

  output logic drop_pulse
);

  localparam int ANSWER_DEPTH = 4;
  localparam int PAGE_GROUPS = NUM_PAGES / 8;
  localparam int ROW_BITS = BANK_ADDR_BITS - 5;

  typedef logic [NUM_CARRIERS-1:0] carrier_set_t;

  function automatic carrier_set_t lowest_carrier(input carrier_set_t bits);
    carrier_set_t result;
    result = '0;
    for (int i = NUM_CARRIERS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        result = '0;
        result[i] = 1'b1;
      end
    end
    return result;
  endfunction

  // round-robin pick: the lowest request above the last grant, else the lowest request
  function automatic carrier_set_t round_robin(input carrier_set_t bits, input carrier_set_t above);
    carrier_set_t upper;
    upper = bits & above;
    if (upper != '0) begin
      return lowest_carrier(upper);
    end
    return lowest_carrier(bits);
  endfunction

  function automatic carrier_set_t carriers_above(input carrier_set_t grant);
    carrier_set_t result;
    result = '0;
    for (int i = 1; i < NUM_CARRIERS; i++) begin
      result[i] = result[i-1] | grant[i-1];
    end
    return result;
  endfunction

  function automatic logic [CARRIER_BITS-1:0] carrier_index(input carrier_set_t onehot);
    logic [CARRIER_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < NUM_CARRIERS; i++) begin
      if (onehot[i]) begin
        result = result | CARRIER_BITS'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [NUM_PAGES-1:0] page_decode(input logic [PAGE_BITS-1:0] page);
    logic [NUM_PAGES-1:0] result;
    result = '0;
    for (int p = 0; p < NUM_PAGES; p++) begin
      result[p] = page == PAGE_BITS'(p);
    end
    return result;
  endfunction

  // pin registers
  logic                  link_up;
  logic                  tready;
  logic                  pin_valid;
  logic [63:0]           pin_data;
  logic                  pin_last;
  logic [21:0]           pin_user;

  assign fec_link_up = link_up;
  assign fec_tready = tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      pin_user <= '0;
    end else begin
      pin_valid <= fec_tvalid & tready;
      pin_last <= fec_tlast;
      pin_user <= fec_tuser[21:0];
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= fec_tdata;
  end

  // skid buffer: two beats arrive after a stall before the registered tready falls
  logic [1:0]       skid_count;
  logic [1:0][63:0] skid_data;
  logic [1:0]       skid_last;
  logic [1:0][21:0] skid_user;
  logic [1:0]       skid_count_next;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [21:0] beat_user;
  logic        consume;

  assign beat_valid = (skid_count != '0) | pin_valid;
  assign beat_data = (skid_count != '0) ? skid_data[0] : pin_data;
  assign beat_last = (skid_count != '0) ? skid_last[0] : pin_last;
  assign beat_user = (skid_count != '0) ? skid_user[0] : pin_user;

  assign skid_count_next = skid_count + {1'b0, pin_valid} - {1'b0, consume};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_last <= '0;
      skid_user <= '0;
      link_up <= 1'b0;
      tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      link_up <= init_done;
      tready <= init_done & ({1'b0, skid_count_next} + {2'b0, tready} <= 3'd1);
      if (consume && skid_count == 2'd2) begin
        skid_last[0] <= skid_last[1];
        skid_user[0] <= skid_user[1];
      end
      if (pin_valid && skid_count_next == 2'd1 && (skid_count == '0 || consume)) begin
        skid_last[0] <= pin_last;
        skid_user[0] <= pin_user;
      end
      if (pin_valid && skid_count_next == 2'd2) begin
        skid_last[1] <= pin_last;
        skid_user[1] <= pin_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && skid_count == 2'd2) begin
      skid_data[0] <= skid_data[1];
    end
    if (pin_valid && skid_count_next == 2'd1 && (skid_count == '0 || consume)) begin
      skid_data[0] <= pin_data;
    end
    if (pin_valid && skid_count_next == 2'd2) begin
      skid_data[1] <= pin_data;
    end
  end

  // per-carrier frame state
  carrier_set_t frame_open;
  carrier_set_t frame_dead;
  carrier_set_t check_wait;
  carrier_set_t frame_approved;
  carrier_set_t enqueue_done;
  carrier_set_t first_done;
  carrier_set_t on_first_page;
  carrier_set_t frame_bad;
  carrier_set_t walk_request;
  carrier_set_t first_held;
  logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0]  frame_queue;
  logic [NUM_CARRIERS-1:0][MODCOD_BITS-1:0] frame_modcod;
  logic [NUM_CARRIERS-1:0][1:0]             frame_size;
  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0]   first_page;
  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0]   current_page;
  logic [NUM_CARRIERS-1:0][ROW_BITS-1:0]    current_row;
  logic [NUM_CARRIERS-1:0][2:0]             current_pair;
  logic [NUM_CARRIERS-1:0][5:0]             page_count;
  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0]   walk_start;

  // spare page, taken from the free bitmap one cycle ahead of its use
  logic                   spare_valid;
  logic [PAGE_BITS-1:0]   spare_page;
  logic [ROW_BITS-1:0]    spare_row;
  logic [2:0]             spare_pair;
  logic [NUM_PAGES-1:0]   free_bitmap;

  // other sources of frame state changes
  carrier_set_t answer_kill;
  carrier_set_t answer_approve;
  carrier_set_t answer_select;
  carrier_set_t walk_hit;
  carrier_set_t enqueue_pick;
  carrier_set_t drop_walk_pick;
  carrier_set_t first_freed;
  logic         answer_full;

  // beat decision
  logic [CARRIER_BITS-1:0] beat_carrier;
  logic                    beat_frame_start;
  logic                    beat_page_start;
  logic [QUEUE_BITS-1:0]   beat_queue;
  logic [MODCOD_BITS-1:0]  beat_modcod;
  logic [1:0]              beat_size;
  carrier_set_t            beat_select;
  logic                    beat_known;

  assign beat_carrier = beat_user[TUSER_CARRIER_LSB +: CARRIER_BITS];
  assign beat_frame_start = beat_user[TUSER_FRAME_START];
  assign beat_page_start = beat_user[TUSER_PAGE_START] | beat_frame_start;
  assign beat_queue = beat_user[TUSER_QUEUE_LSB +: QUEUE_BITS];
  assign beat_modcod = beat_user[TUSER_MODCOD_LSB +: MODCOD_BITS];
  assign beat_size = beat_user[TUSER_SIZE_LSB +: 2];

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      beat_select[c] = beat_valid & (beat_carrier == CARRIER_BITS'(c));
    end
  end

  assign beat_known = |beat_select;

  logic                   selected_open;
  logic                   selected_dead;
  logic                   selected_pending;
  logic                   selected_walk;
  logic                   selected_enqueued;
  logic                   selected_held;
  logic [PAGE_BITS-1:0]   selected_first;
  logic [PAGE_BITS-1:0]   selected_page;
  logic [ROW_BITS-1:0]    selected_row;
  logic [2:0]             selected_pair;
  logic [5:0]             selected_count;

  always_comb begin
    selected_open = 1'b0;
    selected_dead = 1'b0;
    selected_pending = 1'b0;
    selected_walk = 1'b0;
    selected_enqueued = 1'b0;
    selected_held = 1'b0;
    selected_first = '0;
    selected_page = '0;
    selected_row = '0;
    selected_pair = '0;
    selected_count = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (beat_select[c]) begin
        selected_open = frame_open[c];
        selected_dead = frame_dead[c] | answer_kill[c] | walk_hit[c];
        selected_pending = check_wait[c] | (frame_approved[c] & ~enqueue_done[c] & ~frame_dead[c]);
        selected_walk = walk_request[c];
        selected_enqueued = enqueue_done[c] | enqueue_pick[c];
        selected_held = first_held[c];
        selected_first = first_page[c];
        selected_page = current_page[c];
        selected_row = current_row[c];
        selected_pair = current_pair[c];
        selected_count = page_count[c];
      end
    end
  end

  logic selected_full;
  logic live;
  logic act_start;
  logic act_new_page;
  logic act_append;
  logic act_error;
  logic act_close;
  logic start_blocked;
  logic stall;
  logic take_spare;
  logic write_beat;
  logic credit_back;
  logic error_drop;

  assign selected_full = selected_count[5];
  assign live = beat_known & selected_open & ~selected_dead;
  assign act_start = beat_known & beat_frame_start & ~selected_open;
  assign act_new_page = live & ~beat_frame_start & beat_page_start & selected_full;
  assign act_append = live & ~beat_page_start & ~selected_full;
  assign act_error = live & (beat_frame_start | (beat_page_start ^ selected_full));
  assign act_close = beat_known & selected_open & selected_dead & (beat_last | beat_frame_start);

  // a new frame waits for the previous frame of its carrier to be settled and for a free check slot
  assign start_blocked = selected_pending | selected_walk | check_valid | answer_full;
  assign stall = (act_start & (start_blocked | ~spare_valid)) | (act_new_page & ~spare_valid);
  assign consume = beat_valid & ~stall;
  assign take_spare = consume & (act_start | act_new_page);
  assign write_beat = take_spare | (consume & act_append);
  // a beat that should have started a page still cost the encoder a credit
  assign credit_back = consume & beat_known & (beat_page_start | act_error) & ~act_start & ~act_new_page;
  assign error_drop = consume & act_error;

  // frame checks that need no queue state
  logic beat_bad;

  assign beat_bad = (beat_size == 2'd3)
                  | (beat_modcod == '0)
                  | ~modcod_table[beat_modcod].valid
                  | (modcod_table[beat_modcod].modulation == 2'd3);

  // bank write port and the page update that follows it by one cycle
  logic                 update_write;
  logic                 update_link;
  logic                 update_close;
  logic [PAGE_BITS-1:0] update_page;
  logic [PAGE_BITS-1:0] update_previous;
  logic [4:0]           update_beat;
  logic                 update_last;
  logic                 dead_write;
  logic [PAGE_BITS-1:0] dead_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair_en <= '0;
      write_addr <= '0;
      update_write <= 1'b0;
      update_link <= 1'b0;
      update_close <= 1'b0;
      update_page <= '0;
      update_previous <= '0;
      update_beat <= '0;
      update_last <= 1'b0;
      dead_write <= 1'b0;
      dead_page <= '0;
    end else begin
      write_pair_en <= '0;
      if (take_spare) begin
        write_pair_en <= NUM_PAIRS'(1) << spare_pair;
        write_addr <= {spare_row, 5'd0};
        update_page <= spare_page;
        update_beat <= '0;
      end else if (write_beat) begin
        write_pair_en <= NUM_PAIRS'(1) << selected_pair;
        write_addr <= {selected_row, selected_count[4:0]};
        update_page <= selected_page;
        update_beat <= selected_count[4:0];
      end else begin
        update_page <= selected_page;
      end
      update_write <= write_beat;
      update_link <= consume & act_new_page;
      update_close <= error_drop & selected_enqueued;
      update_previous <= selected_page;
      update_last <= beat_last;
      dead_write <= error_drop & selected_enqueued & selected_held;
      dead_page <= selected_first;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= beat_data;
  end

  assign state_write = update_write;
  assign state_page = update_page;
  assign state_beat = update_beat;
  assign state_last = update_last;
  assign state_close = update_close;
  assign state_link = update_link;
  assign state_previous = update_previous;

  // page state
  localparam int TABLE_SIZE = 1 << PAGE_BITS;

  logic [NUM_PAGES-1:0][PAGE_BITS-1:0] page_next;
  logic [NUM_PAGES-1:0]                 page_next_valid;
  logic [TABLE_SIZE-1:0][PAGE_BITS-1:0] next_table;
  logic [TABLE_SIZE-1:0]                next_valid_table;
  logic [NUM_PAGES-1:0] update_decode;
  logic [NUM_PAGES-1:0] previous_decode;

  assign update_decode = page_decode(update_page);
  assign previous_decode = page_decode(update_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_next_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PAGES; p++) begin
        if (update_write && update_decode[p] && update_beat == '0) begin
          page_next_valid[p] <= 1'b0;
        end
        if (update_link && previous_decode[p]) begin
          page_next_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PAGES; p++) begin
      if (update_link && previous_decode[p]) begin
        page_next[p] <= update_page;
      end
    end
  end

  // the walker reads tables padded to the index range, where a page past the buffer is unlinked
  assign next_table = {{(TABLE_SIZE - NUM_PAGES) * PAGE_BITS{1'b0}}, page_next};
  assign next_valid_table = {{(TABLE_SIZE - NUM_PAGES){1'b0}}, page_next_valid};

  // check requests; answers return in order
  logic [ANSWER_DEPTH-1:0][CARRIER_BITS-1:0] answer_queue;
  logic [1:0]                                answer_head;
  logic [1:0]                                answer_tail;
  logic [2:0]                                answer_count;
  logic                                      answer_valid;
  logic [CARRIER_BITS-1:0]                   answer_carrier;
  logic [CARRIER_BITS-1:0]                   answer_queue_carrier;
  logic                                      answer_enable;
  logic [2:0]                                answer_spread;
  logic                                      answer_pilots;
  logic                                      check_push;

  assign check_push = consume & act_start;
  assign answer_full = answer_count == 3'(ANSWER_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_queue <= '0;
      answer_queue <= '0;
      answer_head <= '0;
      answer_tail <= '0;
      answer_count <= '0;
      answer_valid <= 1'b0;
      answer_carrier <= '0;
      answer_queue_carrier <= '0;
      answer_enable <= 1'b0;
      answer_spread <= '0;
      answer_pilots <= 1'b0;
    end else begin
      if (check_push) begin
        check_valid <= 1'b1;
        check_queue <= beat_queue;
        answer_queue[answer_tail] <= beat_carrier;
        answer_tail <= answer_tail + 1'b1;
      end else if (check_ready) begin
        check_valid <= 1'b0;
      end
      if (check_done) begin
        answer_head <= answer_head + 1'b1;
        answer_carrier <= answer_queue[answer_head];
        answer_queue_carrier <= check_carrier;
        answer_enable <= check_enable;
        answer_spread <= check_spread;
        answer_pilots <= check_pilots;
      end
      answer_count <= answer_count + {2'b0, check_push} - {2'b0, check_done};
      answer_valid <= check_done;
    end
  end

  // answer: drop, or approve and store the first page's metadata
  logic answer_bad;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      answer_select[c] = answer_valid & (answer_carrier == CARRIER_BITS'(c));
    end
  end

  assign answer_bad = ~answer_enable | (answer_queue_carrier != answer_carrier) | |(answer_select & frame_bad);
  assign answer_kill = answer_select & ~frame_dead & {NUM_CARRIERS{answer_bad}};
  assign answer_approve = answer_select & ~frame_dead & {NUM_CARRIERS{~answer_bad}};

  logic                 meta_write;
  logic [PAGE_BITS-1:0] meta_page;
  frame_meta_t          meta_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_write <= 1'b0;
    end else begin
      meta_write <= |answer_approve;
    end
  end

  always_ff @(posedge clk) begin
    meta_page <= '0;
    meta_value <= '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (answer_select[c]) begin
        meta_page <= first_page[c];
        meta_value.modcod <= frame_modcod[c];
        meta_value.size <= frame_size[c];
      end
    end
    meta_value.spread <= answer_spread;
    meta_value.pilots <= answer_pilots;
  end

  // An enqueued frame that is dropped gets the reserved frame size in its metadata, so the scheduler
  // frees it without sending. Once its first page has been freed, the frame has its ticket and the
  // page may belong to another frame, so the mark is not written.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PAGES; p++) begin
      if (meta_write && meta_page == PAGE_BITS'(p)) begin
        page_meta[p] <= meta_value;
      end
      if (dead_write && dead_page == PAGE_BITS'(p)) begin
        page_meta[p].size <= 2'd3;
      end
    end
  end

  // enqueue when the first page is complete and the check has passed
  carrier_set_t enqueue_want;
  logic         enqueue_free;

  assign enqueue_want = frame_approved & first_done & ~enqueue_done & ~frame_dead;
  assign enqueue_free = ~enqueue_valid | enqueue_ready;
  assign enqueue_pick = enqueue_free ? lowest_carrier(enqueue_want) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      enqueue_queue <= '0;
      enqueue_page <= '0;
      enqueue_modcod <= '0;
    end else begin
      if (enqueue_pick != '0) begin
        enqueue_valid <= 1'b1;
      end else if (enqueue_ready) begin
        enqueue_valid <= 1'b0;
      end
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (enqueue_pick[c]) begin
          enqueue_queue <= frame_queue[c];
          enqueue_page <= first_page[c];
          enqueue_modcod <= frame_modcod[c];
        end
      end
    end
  end

  // return buffer of two entries, entry 0 first; frees leave at once, a release when the walker is idle
  logic [1:0]                   buffer_valid;
  logic [1:0]                   buffer_release;
  logic [1:0][CARRIER_BITS-1:0] buffer_carrier;
  logic [1:0][PAGE_BITS-1:0]    buffer_page;
  logic                         buffer_pop;
  logic                         buffer_push;
  logic                         free_take;
  logic                         release_take;
  logic [1:0]                   kept_valid;
  logic [1:0]                   kept_release;
  logic [1:0][CARRIER_BITS-1:0] kept_carrier;
  logic [1:0][PAGE_BITS-1:0]    kept_page;
  logic [1:0]                   buffer_count_next;

  assign buffer_pop = free_take | release_take;
  assign buffer_push = return_valid & return_ready;

  always_comb begin
    kept_valid = buffer_pop ? {1'b0, buffer_valid[1]} : buffer_valid;
    kept_release = buffer_pop ? {1'b0, buffer_release[1]} : buffer_release;
    kept_carrier = buffer_pop ? {CARRIER_BITS'(0), buffer_carrier[1]} : buffer_carrier;
    kept_page = buffer_pop ? {PAGE_BITS'(0), buffer_page[1]} : buffer_page;
    buffer_count_next = 2'(kept_valid[0]) + 2'(kept_valid[1]) + 2'(buffer_push);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_release <= '0;
      buffer_carrier <= '0;
      buffer_page <= '0;
      return_ready <= 1'b0;
    end else begin
      buffer_valid <= kept_valid;
      buffer_release <= kept_release;
      buffer_carrier <= kept_carrier;
      buffer_page <= kept_page;
      if (buffer_push) begin
        if (!kept_valid[0]) begin
          buffer_valid[0] <= 1'b1;
          buffer_release[0] <= return_release;
          buffer_carrier[0] <= return_carrier;
          buffer_page[0] <= return_page;
        end else begin
          buffer_valid[1] <= 1'b1;
          buffer_release[1] <= return_release;
          buffer_carrier[1] <= return_carrier;
          buffer_page[1] <= return_page;
        end
      end
      return_ready <= buffer_count_next <= 2'd1;
    end
  end

  // chain walker: frees a dropped frame's pages, or a released chain, one page a cycle
  logic                    walk_active;
  logic [PAGE_BITS-1:0]    walk_page;
  logic [CARRIER_BITS-1:0] walk_carrier;
  carrier_set_t            walk_select;
  logic                    walk_linked;
  logic                    walk_link_pending;
  logic                    walk_continue;
  logic [PAGE_BITS-1:0]    walk_next;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      walk_select[c] = walk_active & (walk_carrier == CARRIER_BITS'(c));
      walk_hit[c] = walk_select[c] & frame_open[c] & ~frame_dead[c] & (current_page[c] == walk_page);
    end
  end

  // the link into the walked page may still be on its way to the page state
  assign walk_linked = next_valid_table[walk_page];
  assign walk_link_pending = update_link & (update_previous == walk_page);
  assign walk_continue = ~|walk_hit & (walk_linked | walk_link_pending);
  assign walk_next = walk_linked ? next_table[walk_page] : update_page;

  assign drop_walk_pick = walk_active ? '0 : lowest_carrier(walk_request);
  assign release_take = buffer_valid[0] & buffer_release[0] & ~walk_active & (walk_request == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_page <= '0;
      walk_carrier <= '0;
    end else begin
      if (walk_active) begin
        walk_active <= walk_continue;
        walk_page <= walk_next;
      end else if (drop_walk_pick != '0) begin
        walk_active <= 1'b1;
        walk_carrier <= carrier_index(drop_walk_pick);
        for (int c = 0; c < NUM_CARRIERS; c++) begin
          if (drop_walk_pick[c]) begin
            walk_page <= walk_start[c];
          end
        end
      end else if (release_take) begin
        walk_active <= 1'b1;
        walk_carrier <= buffer_carrier[0];
        walk_page <= buffer_page[0];
      end
    end
  end

  // frame state updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= '0;
      frame_dead <= '0;
      check_wait <= '0;
      frame_approved <= '0;
      enqueue_done <= '0;
      first_done <= '0;
      on_first_page <= '0;
      frame_bad <= '0;
      walk_request <= '0;
      first_held <= '0;
      frame_queue <= '0;
      frame_modcod <= '0;
      frame_size <= '0;
      first_page <= '0;
      current_page <= '0;
      current_row <= '0;
      current_pair <= '0;
      page_count <= '0;
      walk_start <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (answer_select[c]) begin
          check_wait[c] <= 1'b0;
        end
        if (answer_approve[c]) begin
          frame_approved[c] <= 1'b1;
        end
        if (answer_kill[c]) begin
          frame_dead[c] <= 1'b1;
          walk_request[c] <= 1'b1;
          walk_start[c] <= first_page[c];
        end
        if (walk_hit[c]) begin
          frame_dead[c] <= 1'b1;
        end
        if (drop_walk_pick[c]) begin
          walk_request[c] <= 1'b0;
        end
        if (enqueue_pick[c]) begin
          enqueue_done[c] <= 1'b1;
        end
        if (first_freed[c]) begin
          first_held[c] <= 1'b0;
        end
        if (consume && beat_select[c]) begin
          if (act_start) begin
            frame_open[c] <= ~beat_last;
            first_held[c] <= 1'b1;
            frame_dead[c] <= 1'b0;
            check_wait[c] <= 1'b1;
            frame_approved[c] <= 1'b0;
            enqueue_done[c] <= 1'b0;
            first_done[c] <= beat_last;
            on_first_page[c] <= 1'b1;
            frame_bad[c] <= beat_bad;
            frame_queue[c] <= beat_queue;
            frame_modcod[c] <= beat_modcod;
            frame_size[c] <= beat_size;
            first_page[c] <= spare_page;
            current_page[c] <= spare_page;
            current_row[c] <= spare_row;
            current_pair[c] <= spare_pair;
            page_count[c] <= 6'd1;
          end
          if (act_new_page) begin
            frame_open[c] <= ~beat_last;
            on_first_page[c] <= 1'b0;
            current_page[c] <= spare_page;
            current_row[c] <= spare_row;
            current_pair[c] <= spare_pair;
            page_count[c] <= 6'd1;
          end
          if (act_append) begin
            frame_open[c] <= ~beat_last;
            page_count[c] <= page_count[c] + 1'b1;
            if (on_first_page[c] && (beat_last || page_count[c] == 6'd31)) begin
              first_done[c] <= 1'b1;
            end
          end
          // protocol error: an enqueued frame is closed at its current page and marked dead, any other is freed
          if (act_error) begin
            frame_open[c] <= 1'b0;
            frame_dead[c] <= 1'b1;
            if (!selected_enqueued) begin
              walk_request[c] <= 1'b1;
              walk_start[c] <= first_page[c];
            end
          end
          if (act_close) begin
            frame_open[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      open_valid[c] = (frame_open[c] | check_wait[c] | (frame_approved[c] & ~enqueue_done[c])) & ~frame_dead[c];
    end
  end

  assign open_queue = frame_queue;

  // page returns from the lanes, one a cycle
  assign free_take = buffer_valid[0] & ~buffer_release[0];

  logic                    lane_return_valid;
  logic [PAGE_BITS-1:0]    lane_return_page;
  logic [CARRIER_BITS-1:0] lane_return_carrier;
  logic                    walk_return_valid;
  logic [PAGE_BITS-1:0]    walk_return_page;
  logic [CARRIER_BITS-1:0] walk_return_carrier;
  logic                    discard_return_valid;
  logic [CARRIER_BITS-1:0] discard_return_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_return_valid <= 1'b0;
      lane_return_page <= '0;
      lane_return_carrier <= '0;
      walk_return_valid <= 1'b0;
      walk_return_page <= '0;
      walk_return_carrier <= '0;
      discard_return_valid <= 1'b0;
      discard_return_carrier <= '0;
    end else begin
      lane_return_valid <= free_take;
      if (free_take) begin
        lane_return_carrier <= buffer_carrier[0];
        lane_return_page <= buffer_page[0];
      end
      walk_return_valid <= walk_active;
      walk_return_page <= walk_page;
      walk_return_carrier <= walk_carrier;
      discard_return_valid <= credit_back;
      discard_return_carrier <= beat_carrier;
    end
  end

  // a frame's first page is held until the lane or the walker frees it
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      first_freed[c] = (lane_return_valid & (lane_return_page == first_page[c]))
                     | (walk_return_valid & (walk_return_page == first_page[c]));
    end
  end

  // free bitmap and spare page
  logic [NUM_PAGES-1:0]   return_mask;
  logic [PAGE_GROUPS-1:0] group_free;
  logic [PAGE_GROUPS-1:0] group_pick;
  logic [7:0]             group_bits;
  logic [7:0]             bit_pick;
  logic [PAGE_BITS-1:0]   found_page;
  logic                   refill;

  assign return_mask = ({NUM_PAGES{lane_return_valid}} & page_decode(lane_return_page))
                     | ({NUM_PAGES{walk_return_valid}} & page_decode(walk_return_page));

  always_comb begin
    for (int g = 0; g < PAGE_GROUPS; g++) begin
      group_free[g] = |free_bitmap[8*g +: 8];
    end
    group_pick = '0;
    for (int g = PAGE_GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        group_pick = '0;
        group_pick[g] = 1'b1;
      end
    end
    group_bits = '0;
    found_page = '0;
    for (int g = 0; g < PAGE_GROUPS; g++) begin
      if (group_pick[g]) begin
        group_bits = group_bits | free_bitmap[8*g +: 8];
        found_page = found_page | PAGE_BITS'(8 * g);
      end
    end
    bit_pick = '0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_pick = '0;
        bit_pick[b] = 1'b1;
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (bit_pick[b]) begin
        found_page = found_page | PAGE_BITS'(b);
      end
    end
  end

  assign refill = (~spare_valid | take_spare) & (group_free != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_bitmap <= '1;
      spare_valid <= 1'b0;
      spare_page <= '0;
      spare_row <= '0;
      spare_pair <= '0;
    end else begin
      free_bitmap <= (free_bitmap | return_mask) & ~({NUM_PAGES{refill}} & page_decode(found_page));
      if (refill) begin
        spare_valid <= 1'b1;
        spare_page <= found_page;
        spare_row <= ROW_BITS'(found_page / 7'd6);
        spare_pair <= 3'(found_page % 7'd6);
      end else if (take_spare) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // credits: pages held plus credits outstanding, per carrier
  logic [NUM_CARRIERS-1:0][6:0] in_use;
  carrier_set_t                 credit_eligible;
  carrier_set_t                 credit_above;
  carrier_set_t                 credit_pick;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      credit_eligible[c] = link_up & (in_use[c] < credit_limit[c])
                         & ~(fec_credit_valid & (fec_credit_carrier == CARRIER_BITS'(c)));
    end
  end

  assign credit_pick = round_robin(credit_eligible, credit_above);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fec_credit_valid <= 1'b0;
      fec_credit_carrier <= '0;
      credit_above <= '0;
      in_use <= '0;
    end else begin
      fec_credit_valid <= credit_pick != '0;
      if (credit_pick != '0) begin
        fec_credit_carrier <= carrier_index(credit_pick);
        credit_above <= carriers_above(credit_pick);
      end
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        in_use[c] <= in_use[c]
                   + {6'd0, fec_credit_valid && fec_credit_carrier == CARRIER_BITS'(c)}
                   - {6'd0, lane_return_valid && lane_return_carrier == CARRIER_BITS'(c)}
                   - {6'd0, walk_return_valid && walk_return_carrier == CARRIER_BITS'(c)}
                   - {6'd0, discard_return_valid && discard_return_carrier == CARRIER_BITS'(c)};
      end
    end
  end

  // drops, one pulse each even when two land in one cycle
  logic [3:0] drops_waiting;
  logic [3:0] drops_total;

  assign drops_total = drops_waiting + {3'd0, error_drop} + {3'd0, |answer_kill};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_waiting <= '0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drops_total != '0;
      drops_waiting <= drops_total - {3'd0, drops_total != '0};
    end
  end

endmodule
