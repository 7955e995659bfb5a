module sfa_lane
  import sfa_pkg::*;
(
  input  logic clk,
  input  logic clk_free,
  input  logic rst_n,

  // superframe start, six edges before the first SOSF symbol must leave the output register
  input  logic                      sf_start,
  input  logic                      enable_cfg,
  input  logic [SF_LENGTH_BITS-1:0] sf_length,

  // configuration
  input  logic [GAIN_BITS-1:0]      hdr_gain,
  input  logic [7:0]                sosf_row,
  input  logic [3:0]                sffi_format,
  input  logic [SCRAMBLER_BITS-1:0] pl_init,
  input  logic [SCRAMBLER_BITS-1:0] sf_init,

  // enable of this lane's clock gate, from a flop on clk_free
  output logic clock_enable,

  // tickets
  output logic    want_ticket,
  input  logic    ticket_valid,
  input  ticket_t ticket,

  // reads through the crossbar
  output logic                      read_valid,
  output logic [3:0]                read_bank,
  output logic [BANK_ADDR_BITS-1:0] read_addr,
  input  logic                      read_grant,
  input  logic                      response_valid,
  input  logic [31:0]               response_data,

  // state of one page from the page-state copy, one cycle after status_page
  output logic [PAGE_BITS-1:0]       status_page,
  input  logic [PAGE_BITS-1:0]       status_next,
  input  logic                       status_next_valid,
  input  logic [BEAT_COUNT_BITS-1:0] status_beats,
  input  logic                       status_last,

  // pages back to the ingress
  output logic                 free_valid,
  output logic [PAGE_BITS-1:0] free_page,
  input  logic                 free_ack,
  output logic                 release_valid,
  output logic [PAGE_BITS-1:0] release_page,
  input  logic                 release_ack,

  // queues of the ticket [0] and of the frame being sent [1]
  output logic [1:0]                 queue_valid,
  output logic [1:0][QUEUE_BITS-1:0] queue_id,

  // events
  output logic underrun_pulse,
  output logic drop_pulse,
  output logic early_strobe_pulse,
  output logic late_strobe_pulse,

  // symbol port, registered
  output logic [47:0] sym_data,
  output logic        sym_valid,
  output logic        sym_sof
);

  // ticket, held without its drop flag
  typedef struct packed {
    logic [QUEUE_BITS-1:0]    terminal_queue;
    logic [PAGE_BITS-1:0]     first_page;
    logic [MODCOD_BITS-1:0]   modcod;
    logic [1:0]               modulation;
    logic                     vlsnr;
    logic [2:0]               spread;
    logic                     pilots;
    logic [1:0]               size;
    logic [FRAME_CU_BITS-1:0] cus;
    logic [GAIN_BITS-1:0]     gain;
  } held_ticket_t;

  held_ticket_t              ticket_held;
  logic                      ticket_fits;
  logic [SF_LENGTH_BITS-1:0] ticket_cus_after;
  logic                      ticket_stale;

  // strobe capture, enable and clock gate on the free clock
  logic                      start_strobe;
  logic                      active;
  logic [SF_LENGTH_BITS-1:0] sf_length_taken;
  logic                      drained;
  logic                      d_valid;
  logic                      d_sof;
  logic                      ticket_take;
  logic                      ticket_refuse;
  logic                      held_release;
  logic                      drop_pending;
  logic [PAGE_BITS-1:0]      drop_page;
  logic                      drop_ready;
  logic                      has_ticket;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      start_strobe <= 1'b0;
      active <= 1'b0;
      sf_length_taken <= SF_LENGTH_BITS'(SF_CUS_DEFAULT);
      drop_pending <= 1'b0;
      drop_page <= '0;
      // set in reset, so the gate is open while the reset holds the lane and no path runs from the reset
      // tree to its enable pin. The one extra edge that the gate passes after release finds the lane idle.
      clock_enable <= 1'b1;
      sym_valid <= 1'b0;
      sym_sof <= 1'b0;
    end else begin
      start_strobe <= sf_start;
      if (sf_start) begin
        active <= enable_cfg;
        sf_length_taken <= sf_length;
      end

      // a ticket that comes after the stop is taken here, even with the gate closed, and handed back
      if (ticket_refuse) begin
        drop_pending <= 1'b1;
        drop_page <= ticket.first_page;
      end else if (held_release) begin
        drop_pending <= 1'b1;
        drop_page <= ticket_held.first_page;
      end else if (drop_ready && clock_enable) begin
        drop_pending <= 1'b0;
      end

      // the gate closes only after the stop was seen and nothing is left in flight
      if ((sf_start && enable_cfg) || ticket_refuse || drop_pending) begin
        clock_enable <= 1'b1;
      end else if (!active && !start_strobe && drained && !want_ticket && !ticket_valid) begin
        clock_enable <= 1'b0;
      end

      sym_valid <= d_valid;
      sym_sof <= d_sof;
    end
  end

  // segment types
  typedef enum logic [2:0] {
    SEG_IDLE,
    SEG_SOSF,
    SEG_SFFI,
    SEG_PLHEADER,
    SEG_VLSNR,
    SEG_PAYLOAD,
    SEG_PILOT,
    SEG_PADDING
  } segment_t;

  // symbol kinds between stages
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_PAYLOAD = 2'd2;
  localparam logic [1:0] KIND_DUMMY = 2'd3;

  // SOF and PLS scrambling mask, first symbol leftmost, padded to 128
  localparam logic [127:0] PLHEADER_SEQUENCE = {26'h18D2E82, 64'h719D83C953422DFE, 38'd0};

  // sequencer state
  segment_t                  segment;
  logic [8:0]                segment_cycle;
  logic [5:0]                cu_cycle;
  logic [SF_LENGTH_BITS-1:0] frame_cus;
  logic [SF_LENGTH_BITS-1:0] sf_cus;
  logic                      frame_data;

  // current frame
  logic [MODCOD_BITS-1:0] frame_modcod;
  logic [1:0]             frame_modulation;
  logic                   frame_vlsnr;
  logic [2:0]             frame_spread;
  logic                   frame_pilots;
  logic [1:0]             frame_size;
  logic [GAIN_BITS-1:0]   frame_gain;
  logic [QUEUE_BITS-1:0]  frame_queue;

  // payload state
  logic [5:0]  slot_cycle;
  logic [11:0] slots_left;
  logic [3:0]  slot_group;
  logic [2:0]  repeat_count;
  logic [4:0]  bit_offset;
  logic [31:0] word_current;
  logic [31:0] word_next;
  logic [10:0] words_taken;
  logic        frame_underran;

  // reader port
  logic        reader_start;
  logic        reader_finish;
  logic        take;
  logic [31:0] take_data;
  logic        take_empty;
  logic        reader_idle;

  // frame boundaries and strobes
  logic in_superframe;
  logic cu_end;
  logic boundary;
  logic superframe_end;
  logic strobe_restart;
  logic strobe_cut;

  assign in_superframe = segment != SEG_IDLE;
  assign cu_end = cu_cycle == 6'd44;
  assign boundary = in_superframe && cu_end && frame_cus == SF_LENGTH_BITS'(1);
  assign superframe_end = boundary && sf_cus == '0;
  assign strobe_restart = start_strobe && active;
  assign strobe_cut = start_strobe && in_superframe && !superframe_end;

  // The rest of the superframe's configuration is taken one edge after sf_length, as SOSF enters
  // stage a, so that the last symbols of the ending superframe keep their own values. The header
  // gain then passes the three registers of the gain unit with the first SOSF symbol.
  logic [GAIN_BITS-1:0]      hdr_gain_taken;
  logic [7:0]                sosf_row_taken;
  logic [3:0]                sffi_format_taken;
  logic [SCRAMBLER_BITS-1:0] pl_init_taken;
  logic [SCRAMBLER_BITS-1:0] sf_init_taken;

  always_ff @(posedge clk) begin
    if (strobe_restart) begin
      hdr_gain_taken <= hdr_gain;
      sosf_row_taken <= sosf_row;
      sffi_format_taken <= sffi_format;
      pl_init_taken <= pl_init;
      sf_init_taken <= sf_init;
    end
  end

  // frame start at a boundary
  logic start_ticket_frame;

  assign start_ticket_frame = boundary && !superframe_end && !start_strobe && has_ticket && ticket_fits;
  assign reader_start = start_ticket_frame;
  assign reader_finish = frame_data && (boundary || start_strobe);

  // payload slots, N / (90 bps) times the spreading factor
  logic [9:0]  base_slots;
  logic [11:0] payload_slots;

  always_comb begin
    case ({frame_modulation, frame_size})
      {MOD_PI2BPSK, SIZE_MEDIUM}: base_slots = 10'd360;
      {MOD_PI2BPSK, SIZE_SHORT}:  base_slots = 10'd180;
      {MOD_QPSK, SIZE_NORMAL}:    base_slots = 10'd360;
      {MOD_QPSK, SIZE_MEDIUM}:    base_slots = 10'd180;
      {MOD_QPSK, SIZE_SHORT}:     base_slots = 10'd90;
      {MOD_8PSK, SIZE_NORMAL}:    base_slots = 10'd240;
      {MOD_8PSK, SIZE_MEDIUM}:    base_slots = 10'd120;
      {MOD_8PSK, SIZE_SHORT}:     base_slots = 10'd60;
      default:                    base_slots = 10'd720;
    endcase
  end

  assign payload_slots = (frame_spread[0] ? {2'd0, base_slots} : 12'd0)
                       + (frame_spread[1] ? {1'b0, base_slots, 1'b0} : 12'd0)
                       + (frame_spread[2] ? {base_slots, 2'd0} : 12'd0);

  logic [10:0] words_total;

  always_comb begin
    case (frame_size)
      SIZE_MEDIUM: words_total = 11'd1013;
      SIZE_SHORT:  words_total = 11'd507;
      default:     words_total = 11'd2025;
    endcase
  end

  // bit extraction with spreading
  logic [1:0]  bits_per_symbol;
  logic [37:0] bit_span;
  logic [37:0] bit_aligned;
  logic [5:0]  bit_window;
  logic        same_symbol;
  logic [1:0]  symbols_done;
  logic [2:0]  repeat_next;
  logic [2:0]  repeat_sum;
  logic [2:0]  bits_done;
  logic [5:0]  offset_sum;
  logic        word_shift;
  logic        header_load;
  logic        take_allowed;
  logic [2:0]  payload_bits0;
  logic [2:0]  payload_bits1;

  assign bits_per_symbol = frame_modulation == MOD_PI2BPSK ? 2'd1
                         : frame_modulation == MOD_QPSK ? 2'd2
                         : 2'd3;
  assign bit_span = {word_current, word_next[31:26]};
  assign bit_aligned = bit_span << bit_offset;
  assign bit_window = bit_aligned[37:32];
  assign same_symbol = repeat_count + 3'd1 < frame_spread;
  assign repeat_sum = repeat_count + 3'd2;

  always_comb begin
    if (frame_spread == 3'd1) begin
      symbols_done = 2'd2;
      repeat_next = 3'd0;
    end else if (repeat_sum >= frame_spread) begin
      symbols_done = 2'd1;
      repeat_next = repeat_sum - frame_spread;
    end else begin
      symbols_done = 2'd0;
      repeat_next = repeat_sum;
    end
  end

  always_comb begin
    case (symbols_done)
      2'd1: bits_done = {1'b0, bits_per_symbol};
      2'd2: bits_done = {bits_per_symbol, 1'b0};
      default: bits_done = 3'd0;
    endcase
  end

  assign offset_sum = {1'b0, bit_offset} + {3'd0, bits_done};
  assign word_shift = segment == SEG_PAYLOAD && offset_sum[5];
  assign header_load = frame_data
                    && ((segment == SEG_PLHEADER && !frame_vlsnr && segment_cycle >= 9'd43)
                     || (segment == SEG_VLSNR && segment_cycle >= 9'd448));
  assign take_allowed = words_taken != words_total;
  assign take = (word_shift || header_load) && take_allowed && !strobe_cut && !boundary;

  assign payload_bits0 = bit_window[5:3];

  always_comb begin
    if (same_symbol) begin
      payload_bits1 = bit_window[5:3];
    end else if (frame_modulation == MOD_PI2BPSK) begin
      payload_bits1 = {bit_window[4], 2'd0};
    end else if (frame_modulation == MOD_QPSK) begin
      payload_bits1 = {bit_window[3:2], 1'b0};
    end else begin
      payload_bits1 = bit_window[2:0];
    end
  end

  // header bits, symbol k = 2 * segment_cycle + e
  logic [6:0] header_index;
  logic [4:0] pls_index;
  logic [5:0] pls_code;
  logic       pls_word_bit;
  logic [1:0] header_bits;
  logic [6:0] plheader_pair;

  assign header_index = segment_cycle[6:0];
  assign pls_index = 5'(6'd44 - segment_cycle[5:0]);
  assign plheader_pair = {segment_cycle[5:0], 1'b0};

  // b0 .. b5 are MODCOD[5] .. MODCOD[0]; y is the biorthogonal code bit at index pls_index
  assign pls_code = {frame_modcod[0], frame_modcod[1], frame_modcod[2],
                     frame_modcod[3], frame_modcod[4], frame_modcod[5]};
  assign pls_word_bit = (pls_code[0] && !pls_index[0])
                      ^ (pls_code[1] && !pls_index[1])
                      ^ (pls_code[2] && !pls_index[2])
                      ^ (pls_code[3] && !pls_index[3])
                      ^ (pls_code[4] && !pls_index[4])
                      ^ pls_code[5];

  always_comb begin
    case (segment)
      SEG_SOSF: begin
        header_bits[0] = ^(sosf_row_taken[7:1] & header_index);
        header_bits[1] = header_bits[0] ^ sosf_row_taken[0];
      end
      SEG_SFFI: begin
        header_bits[0] = (header_index[0] ? sffi_format_taken[1] : sffi_format_taken[3]) ^ (^header_index);
        header_bits[1] = (header_index[0] ? sffi_format_taken[0] : sffi_format_taken[2]) ^ !(^header_index);
      end
      SEG_VLSNR: begin
        header_bits[0] = ^(header_index & {2'b10, frame_modcod[5:1]});
        header_bits[1] = header_bits[0] ^ frame_modcod[0];
      end
      default: begin
        header_bits[0] = PLHEADER_SEQUENCE[7'd127 - plheader_pair];
        header_bits[1] = PLHEADER_SEQUENCE[7'd126 - plheader_pair];
        if (segment_cycle[5:0] >= 6'd13) begin
          header_bits[0] = header_bits[0] ^ pls_word_bit;
          header_bits[1] = header_bits[1] ^ pls_word_bit ^ frame_pilots;
        end
      end
    endcase
  end

  // stage a outputs
  logic [1:0] a_kind;
  logic [2:0] a_bits0;
  logic [2:0] a_bits1;
  logic       a_sof;
  logic       a_pl_on;
  logic       a_sf_on;

  always_comb begin
    a_bits0 = {header_bits[0], 2'd0};
    a_bits1 = {header_bits[1], 2'd0};
    case (segment)
      SEG_IDLE: begin
        a_kind = KIND_NONE;
      end
      SEG_SOSF, SEG_SFFI, SEG_PLHEADER, SEG_VLSNR: begin
        a_kind = KIND_HEADER;
      end
      SEG_PAYLOAD: begin
        a_kind = KIND_PAYLOAD;
        a_bits0 = payload_bits0;
        a_bits1 = payload_bits1;
      end
      default: begin
        a_kind = KIND_DUMMY;
      end
    endcase
  end

  assign a_sof = segment == SEG_SOSF && segment_cycle == '0;
  assign a_pl_on = segment == SEG_VLSNR || segment == SEG_PAYLOAD
                || segment == SEG_PILOT || segment == SEG_PADDING;
  assign a_sf_on = a_pl_on || segment == SEG_PLHEADER;

  // ticket register and the fit check for the next boundary
  logic [FRAME_CU_BITS-1:0] ticket_cus_next;
  logic [SF_LENGTH_BITS:0]  ticket_difference;

  // a ticket without a length cannot be sent, so it is handed back like a dropped one
  assign ticket_take = ticket_valid && !ticket.drop && ticket.cus != '0 && active;
  assign ticket_refuse = ticket_valid && !ticket_take;
  assign held_release = has_ticket && (!active || ticket_stale) && !drop_pending && !ticket_refuse;
  assign ticket_cus_next = ticket_take ? ticket.cus : ticket_held.cus;
  assign ticket_difference = {1'b0, sf_cus} - {2'd0, ticket_cus_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_ticket <= 1'b0;
      ticket_held <= '0;
      ticket_fits <= 1'b0;
      ticket_cus_after <= '0;
      ticket_stale <= 1'b0;
      want_ticket <= 1'b0;
    end else begin
      ticket_fits <= !ticket_difference[SF_LENGTH_BITS];
      ticket_cus_after <= ticket_difference[SF_LENGTH_BITS-1:0];

      if (ticket_take) begin
        has_ticket <= 1'b1;
        ticket_held <= '{terminal_queue: ticket.queue, first_page: ticket.first_page, modcod: ticket.modcod,
                         modulation: ticket.modulation, vlsnr: ticket.vlsnr, spread: ticket.spread,
                         pilots: ticket.pilots, size: ticket.size, cus: ticket.cus, gain: ticket.gain};
      end else if (start_ticket_frame) begin
        has_ticket <= 1'b0;
      end else if (held_release) begin
        has_ticket <= 1'b0;
      end

      // In SOSF cycle 1 the fit check has seen the new superframe's CUs, so a kept ticket that
      // fails it can never fit. It is handed back and counted as a drop.
      if (held_release) begin
        ticket_stale <= 1'b0;
      end else if (segment == SEG_SOSF && segment_cycle == 9'd1) begin
        ticket_stale <= has_ticket && !ticket_fits;
      end

      want_ticket <= active && !has_ticket && !ticket_valid && !drop_pending
                  && (!in_superframe || frame_cus <= SF_LENGTH_BITS'(2));
    end
  end

  assign queue_valid = {frame_data, has_ticket};
  assign queue_id = {frame_queue, ticket_held.terminal_queue};

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= SEG_IDLE;
      segment_cycle <= '0;
      cu_cycle <= '0;
      frame_cus <= '0;
      sf_cus <= '0;
      frame_data <= 1'b0;
      frame_modcod <= '0;
      frame_modulation <= '0;
      frame_vlsnr <= 1'b0;
      frame_spread <= 3'd1;
      frame_pilots <= 1'b0;
      frame_size <= '0;
      frame_gain <= '0;
      frame_queue <= '0;
      slot_cycle <= '0;
      slots_left <= '0;
      slot_group <= '0;
      repeat_count <= '0;
      bit_offset <= '0;
      words_taken <= '0;
      frame_underran <= 1'b0;
    end else begin
      if (start_strobe) begin
        frame_data <= 1'b0;
        if (strobe_restart) begin
          segment <= SEG_SOSF;
          segment_cycle <= '0;
          cu_cycle <= '0;
          frame_cus <= SF_LENGTH_BITS'(8);
          sf_cus <= sf_length_taken - SF_LENGTH_BITS'(8);
        end else begin
          segment <= SEG_IDLE;
        end
      end else if (superframe_end) begin
        segment <= SEG_IDLE;
        frame_data <= 1'b0;
      end else if (boundary) begin
        segment <= SEG_PLHEADER;
        segment_cycle <= '0;
        cu_cycle <= '0;
        frame_underran <= 1'b0;
        words_taken <= '0;
        if (start_ticket_frame) begin
          frame_data <= 1'b1;
          frame_cus <= SF_LENGTH_BITS'(ticket_held.cus);
          sf_cus <= ticket_cus_after;
          frame_modcod <= ticket_held.modcod;
          frame_modulation <= ticket_held.modulation;
          frame_vlsnr <= ticket_held.vlsnr;
          frame_spread <= ticket_held.spread;
          frame_pilots <= ticket_held.pilots;
          frame_size <= ticket_held.size;
          frame_gain <= ticket_held.gain;
          frame_queue <= ticket_held.terminal_queue;
        end else begin
          // dummy of the CUs left for a ticket that does not fit, else of one CU
          frame_data <= 1'b0;
          frame_modcod <= '0;
          frame_pilots <= 1'b0;
          frame_vlsnr <= 1'b0;
          if (has_ticket) begin
            frame_cus <= sf_cus;
            sf_cus <= '0;
          end else begin
            frame_cus <= SF_LENGTH_BITS'(1);
            sf_cus <= sf_cus - 1'b1;
          end
        end
      end else if (in_superframe) begin
        if (cu_end) begin
          cu_cycle <= '0;
          frame_cus <= frame_cus - 1'b1;
        end else begin
          cu_cycle <= cu_cycle + 1'b1;
        end

        if (take) begin
          words_taken <= words_taken + 1'b1;
          if (take_empty) begin
            frame_underran <= 1'b1;
          end
        end

        case (segment)
          SEG_SOSF: begin
            if (segment_cycle == 9'd134) begin
              segment <= SEG_SFFI;
              segment_cycle <= '0;
            end else begin
              segment_cycle <= segment_cycle + 1'b1;
            end
          end
          SEG_PLHEADER: begin
            slots_left <= payload_slots;
            slot_cycle <= '0;
            slot_group <= '0;
            repeat_count <= '0;
            bit_offset <= '0;
            if (segment_cycle == 9'd44) begin
              segment_cycle <= '0;
              if (!frame_data) begin
                segment <= SEG_PADDING;
              end else if (frame_vlsnr) begin
                segment <= SEG_VLSNR;
              end else begin
                segment <= SEG_PAYLOAD;
              end
            end else begin
              segment_cycle <= segment_cycle + 1'b1;
            end
          end
          SEG_SFFI: begin
            segment_cycle <= segment_cycle + 1'b1;
          end
          SEG_VLSNR: begin
            if (segment_cycle == 9'd449) begin
              segment <= SEG_PAYLOAD;
              segment_cycle <= '0;
            end else begin
              segment_cycle <= segment_cycle + 1'b1;
            end
          end
          SEG_PAYLOAD: begin
            repeat_count <= repeat_next;
            bit_offset <= offset_sum[4:0];
            if (slot_cycle == 6'd44) begin
              slot_cycle <= '0;
              slots_left <= slots_left - 1'b1;
              slot_group <= slot_group + 1'b1;
              if (slots_left == 12'd1) begin
                segment <= SEG_PADDING;
              end else if (frame_pilots && slot_group == 4'd15) begin
                segment <= SEG_PILOT;
                segment_cycle <= '0;
              end
            end else begin
              slot_cycle <= slot_cycle + 1'b1;
            end
          end
          SEG_PILOT: begin
            if (segment_cycle == 9'd17) begin
              segment <= SEG_PAYLOAD;
            end else begin
              segment_cycle <= segment_cycle + 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // payload words
  always_ff @(posedge clk) begin
    if (header_load || word_shift) begin
      word_current <= word_next;
      word_next <= take ? take_data : 32'd0;
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_pulse <= 1'b0;
      drop_pulse <= 1'b0;
      early_strobe_pulse <= 1'b0;
      late_strobe_pulse <= 1'b0;
    end else begin
      underrun_pulse <= take && take_empty && !frame_underran;
      drop_pulse <= held_release && ticket_stale;
      early_strobe_pulse <= strobe_cut;
      late_strobe_pulse <= superframe_end && !start_strobe;
    end
  end

  // page walk, word fifo, frees and releases
  sfa_lane_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (reader_start),
    .start_page      (ticket_held.first_page),
    .start_size      (ticket_held.size),
    .finish          (reader_finish),
    .take            (take),
    .take_data       (take_data),
    .take_empty      (take_empty),
    .drop_valid      (drop_pending),
    .drop_page       (drop_page),
    .drop_ready      (drop_ready),
    .idle            (reader_idle),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .status_page       (status_page),
    .status_next       (status_next),
    .status_next_valid (status_next_valid),
    .status_beats      (status_beats),
    .status_last       (status_last),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .free_ack        (free_ack),
    .release_valid   (release_valid),
    .release_page    (release_page),
    .release_ack     (release_ack)
  );

  // stage b, with the scrambler states of the same pair
  logic       b_valid;
  logic       b_sof;
  logic [1:0] b_kind;
  logic [2:0] b_bits0;
  logic [2:0] b_bits1;
  logic [1:0] b_modulation;
  logic       b_pl_on;
  logic       b_sf_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_sof <= 1'b0;
      b_kind <= KIND_NONE;
      b_bits0 <= '0;
      b_bits1 <= '0;
      b_modulation <= '0;
      b_pl_on <= 1'b0;
      b_sf_on <= 1'b0;
    end else begin
      b_valid <= in_superframe;
      b_sof <= a_sof;
      b_kind <= a_kind;
      b_bits0 <= a_bits0;
      b_bits1 <= a_bits1;
      b_modulation <= frame_modulation;
      b_pl_on <= a_pl_on;
      b_sf_on <= a_sf_on;
    end
  end

  logic [1:0] pl_rotation0;
  logic [1:0] pl_rotation1;
  logic [1:0] sf_rotation0;
  logic [1:0] sf_rotation1;

  sfa_lane_scrambler u_pl_scrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .init      (pl_init_taken),
    .restart   (a_pl_on && !b_pl_on),
    .advance   (a_pl_on),
    .rotation0 (pl_rotation0),
    .rotation1 (pl_rotation1)
  );

  sfa_lane_scrambler u_sf_scrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .init      (sf_init_taken),
    .restart   (a_sf_on && !b_sf_on),
    .advance   (a_sf_on),
    .rotation0 (sf_rotation0),
    .rotation1 (sf_rotation1)
  );

  // component code, Ar unless full (A) or header (Hr) is set
  typedef struct packed {
    logic zero;
    logic full;
    logic header;
    logic negative;
  } component_t;

  localparam component_t COMPONENT_ZERO = '{zero: 1'b1, full: 1'b0, header: 1'b0, negative: 1'b0};

  function automatic component_t reduced(input logic header, input logic negative);
    reduced = '{zero: 1'b0, full: 1'b0, header: header, negative: negative};
  endfunction

  function automatic component_t full(input logic negative);
    full = '{zero: 1'b0, full: 1'b1, header: 1'b0, negative: negative};
  endfunction

  // mapping of one symbol before scrambling; odd is the parity of k
  function automatic logic [7:0] map_symbol(input logic [1:0] kind, input logic [2:0] bits,
                                            input logic [1:0] modulation, input logic odd);
    component_t i_part;
    component_t q_part;
    i_part = COMPONENT_ZERO;
    q_part = COMPONENT_ZERO;
    case (kind)
      KIND_HEADER: begin
        i_part = reduced(1'b1, bits[2] ^ odd);
        q_part = reduced(1'b1, bits[2]);
      end
      KIND_DUMMY: begin
        i_part = reduced(1'b1, 1'b0);
        q_part = reduced(1'b1, 1'b0);
      end
      KIND_PAYLOAD: begin
        if (modulation == MOD_PI2BPSK) begin
          i_part = reduced(1'b0, bits[2] ^ odd);
          q_part = reduced(1'b0, bits[2]);
        end else if (modulation == MOD_QPSK) begin
          i_part = reduced(1'b0, bits[2]);
          q_part = reduced(1'b0, bits[1]);
        end else begin
          case (bits)
            3'b000: begin
              i_part = reduced(1'b0, 1'b0);
              q_part = reduced(1'b0, 1'b0);
            end
            3'b001: begin
              i_part = full(1'b0);
              q_part = COMPONENT_ZERO;
            end
            3'b010: begin
              i_part = full(1'b1);
              q_part = COMPONENT_ZERO;
            end
            3'b011: begin
              i_part = reduced(1'b0, 1'b1);
              q_part = reduced(1'b0, 1'b1);
            end
            3'b100: begin
              i_part = COMPONENT_ZERO;
              q_part = full(1'b0);
            end
            3'b101: begin
              i_part = reduced(1'b0, 1'b0);
              q_part = reduced(1'b0, 1'b1);
            end
            3'b110: begin
              i_part = reduced(1'b0, 1'b1);
              q_part = reduced(1'b0, 1'b0);
            end
            default: begin
              i_part = COMPONENT_ZERO;
              q_part = full(1'b1);
            end
          endcase
        end
      end
      default: begin
        i_part = COMPONENT_ZERO;
        q_part = COMPONENT_ZERO;
      end
    endcase
    map_symbol = {i_part, q_part};
  endfunction

  // stage c, mapped components and rotation
  logic       c_valid;
  logic       c_sof;
  logic [7:0] c_symbol0;
  logic [7:0] c_symbol1;
  logic [1:0] c_rotation0;
  logic [1:0] c_rotation1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_sof <= 1'b0;
      c_symbol0 <= {COMPONENT_ZERO, COMPONENT_ZERO};
      c_symbol1 <= {COMPONENT_ZERO, COMPONENT_ZERO};
      c_rotation0 <= '0;
      c_rotation1 <= '0;
    end else begin
      c_valid <= b_valid;
      c_sof <= b_sof;
      c_symbol0 <= map_symbol(b_kind, b_bits0, b_modulation, 1'b0);
      c_symbol1 <= map_symbol(b_kind, b_bits1, b_modulation, 1'b1);
      c_rotation0 <= (b_pl_on ? pl_rotation0 : 2'd0) + (b_sf_on ? sf_rotation0 : 2'd0);
      c_rotation1 <= (b_pl_on ? pl_rotation1 : 2'd0) + (b_sf_on ? sf_rotation1 : 2'd0);
    end
  end

  // multiply by j^R: 1 (-Q, I), 2 (-I, -Q), 3 (Q, -I)
  function automatic logic [7:0] rotate(input logic [7:0] symbol, input logic [1:0] rotation);
    component_t i_part;
    component_t q_part;
    component_t i_out;
    component_t q_out;
    {i_part, q_part} = symbol;
    case (rotation)
      2'd1: begin
        i_out = q_part;
        i_out.negative = !q_part.negative;
        q_out = i_part;
      end
      2'd2: begin
        i_out = i_part;
        i_out.negative = !i_part.negative;
        q_out = q_part;
        q_out.negative = !q_part.negative;
      end
      2'd3: begin
        i_out = q_part;
        q_out = i_part;
        q_out.negative = !i_part.negative;
      end
      default: begin
        i_out = i_part;
        q_out = q_part;
      end
    endcase
    rotate = {i_out, q_out};
  endfunction

  // stage d, rotated components
  logic       d_symbol_valid;
  logic [7:0] d_symbol0;
  logic [7:0] d_symbol1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_symbol_valid <= 1'b0;
      d_sof <= 1'b0;
      d_symbol0 <= {COMPONENT_ZERO, COMPONENT_ZERO};
      d_symbol1 <= {COMPONENT_ZERO, COMPONENT_ZERO};
    end else begin
      d_symbol_valid <= c_valid;
      d_sof <= c_sof;
      d_symbol0 <= rotate(c_symbol0, c_rotation0);
      d_symbol1 <= rotate(c_symbol1, c_rotation1);
    end
  end

  assign d_valid = d_symbol_valid;

  // Hr follows the taken HDR_GAIN, A and Ar are computed during each PLHEADER
  logic [11:0] full_pos;
  logic [11:0] full_neg;
  logic [11:0] reduced_pos;
  logic [11:0] reduced_neg;
  logic [11:0] header_pos;
  logic [11:0] header_neg;

  sfa_lane_gain u_gain (
    .clk          (clk),
    .rst_n        (rst_n),
    .hdr_gain     (hdr_gain_taken),
    .frame_gain   (frame_gain),
    .select_frame (segment == SEG_PLHEADER && segment_cycle == 9'd4 && frame_data),
    .full_pos     (full_pos),
    .full_neg     (full_neg),
    .reduced_pos  (reduced_pos),
    .reduced_neg  (reduced_neg),
    .header_pos   (header_pos),
    .header_neg   (header_neg)
  );

  function automatic logic [11:0] amplitude(input component_t part,
                                            input logic [11:0] full_p, input logic [11:0] full_n,
                                            input logic [11:0] reduced_p, input logic [11:0] reduced_n,
                                            input logic [11:0] header_p, input logic [11:0] header_n);
    if (part.zero) begin
      amplitude = 12'd0;
    end else if (part.header) begin
      amplitude = part.negative ? header_n : header_p;
    end else if (part.full) begin
      amplitude = part.negative ? full_n : full_p;
    end else begin
      amplitude = part.negative ? reduced_n : reduced_p;
    end
  endfunction

  // output register {Q1, I1, Q0, I0}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= '0;
    end else begin
      sym_data <= {amplitude(d_symbol1[3:0], full_pos, full_neg, reduced_pos, reduced_neg, header_pos, header_neg),
                   amplitude(d_symbol1[7:4], full_pos, full_neg, reduced_pos, reduced_neg, header_pos, header_neg),
                   amplitude(d_symbol0[3:0], full_pos, full_neg, reduced_pos, reduced_neg, header_pos, header_neg),
                   amplitude(d_symbol0[7:4], full_pos, full_neg, reduced_pos, reduced_neg, header_pos, header_neg)};
    end
  end

  // the gate may close once the stopped lane has nothing left
  assign drained = !in_superframe && !b_valid && !c_valid && !d_symbol_valid && reader_idle
                && !has_ticket && !drop_pending;

endmodule
