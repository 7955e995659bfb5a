module atemoya_sfa
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  // clocks and resets
  input  logic clk_sym,
  input  logic clk_fab,
  input  logic rst_sym_n,
  input  logic rst_fab_n,

  // FEC encoder stream
  input  logic                    fec_tvalid,
  output logic                    fec_tready,
  input  logic [63:0]             fec_tdata,
  input  logic                    fec_tlast,
  input  logic [TUSER_BITS-1:0]   fec_tuser,
  output logic                    fec_credit_valid,
  output logic [CARRIER_BITS-1:0] fec_credit_carrier,
  output logic                    fec_link_up,

  // superframe timing
  input  logic sf_strobe,

  // AHB-Lite configuration port
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // symbol bus to the pulse shaper
  output logic [48*NUM_CARRIERS-1:0] sym_data,
  output logic [NUM_CARRIERS-1:0]    sym_valid,
  output logic [NUM_CARRIERS-1:0]    sym_sof,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic sym_rst_n;
  logic fab_rst_n;

  sfa_reset_sync u_sym_reset_sync (
    .clk         (clk_sym),
    .rst_async_n (rst_sym_n),
    .test_mode   (test_mode),
    .rst_n       (sym_rst_n)
  );

  sfa_reset_sync u_fab_reset_sync (
    .clk         (clk_fab),
    .rst_async_n (rst_fab_n),
    .test_mode   (test_mode),
    .rst_n       (fab_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // configuration
  logic [SF_LENGTH_BITS-1:0]                   sf_length;
  logic [NUM_CARRIERS-1:0]                     carrier_enable;
  logic [GAIN_BITS-1:0]                        hdr_gain;
  logic [7:0]                                  sosf_row;
  logic [3:0]                                  sffi_format;
  logic [NUM_CARRIERS-1:0][6:0]                credit_limit;
  logic [NUM_CARRIERS-1:0][SCRAMBLER_BITS-1:0] pl_init;
  logic [NUM_CARRIERS-1:0][SCRAMBLER_BITS-1:0] sf_init;
  logic                                        init_write_pl;
  logic                                        init_write_sf;
  logic [3:0]                                  init_write_lane;
  logic [SCRAMBLER_BITS-1:0]                   init_write_value;
  modcod_entry_t [NUM_MODCODS-1:0]             modcod_table;
  logic                                        irq_sym;

  // handshake between the clock domains
  logic        hs_req;
  logic [15:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_write;
  logic        hs_ack;
  logic        hs_busy;
  logic        hs_ready;
  logic [31:0] hs_rdata;
  logic        hs_error;

  // queue table
  logic                    init_done;
  logic                    check_valid;
  logic [QUEUE_BITS-1:0]   check_queue;
  logic                    check_ready;
  logic                    check_done;
  logic [CARRIER_BITS-1:0] check_carrier;
  logic                    check_enable;
  logic [2:0]              check_spread;
  logic                    check_pilots;
  logic                    enqueue_valid;
  logic [QUEUE_BITS-1:0]   enqueue_queue;
  logic [PAGE_BITS-1:0]    enqueue_page;
  logic [MODCOD_BITS-1:0]  enqueue_modcod;
  logic                    enqueue_ready;
  logic                    dequeue_valid;
  logic [QUEUE_BITS-1:0]   dequeue_queue;
  logic                    dequeue_ready;
  logic                    dequeue_done;
  logic                    dequeue_empty;
  logic [PAGE_BITS-1:0]    dequeue_page;
  logic                    reg_valid;
  logic                    reg_write;
  logic [QUEUE_BITS-1:0]   reg_queue;
  logic                    reg_word;
  logic [31:0]             reg_wdata;
  logic                    reg_ready;
  logic                    reg_done;
  logic [31:0]             reg_rdata;
  logic                    reg_error;
  logic [NUM_QUEUES-1:0]                   queue_nonempty;
  logic [NUM_QUEUES-1:0]                   queue_enabled;
  logic [NUM_QUEUES-1:0][CARRIER_BITS-1:0] queue_carrier;

  // pages
  logic [NUM_PAIRS-1:0]                      write_pair_en;
  logic [BANK_ADDR_BITS-1:0]                 write_addr;
  logic [63:0]                               write_data;
  logic                                      state_write;
  logic [PAGE_BITS-1:0]                      state_page;
  logic [4:0]                                state_beat;
  logic                                      state_last;
  logic                                      state_close;
  logic                                      state_link;
  logic [PAGE_BITS-1:0]                      state_previous;
  frame_meta_t [NUM_PAGES-1:0]               page_meta;
  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0]       status_page;
  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0]       status_next;
  logic [NUM_CARRIERS-1:0]                      status_next_valid;
  logic [NUM_CARRIERS-1:0][BEAT_COUNT_BITS-1:0] status_beats;
  logic [NUM_CARRIERS-1:0]                      status_last;
  logic [NUM_CARRIERS-1:0]                   free_valid;
  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0]    free_page;
  logic [NUM_CARRIERS-1:0]                   free_ack;
  logic [NUM_CARRIERS-1:0]                   release_valid;
  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0]    release_page;
  logic [NUM_CARRIERS-1:0]                   release_ack;
  logic                                      return_valid;
  logic                                      return_release;
  logic [CARRIER_BITS-1:0]                   return_carrier;
  logic [PAGE_BITS-1:0]                      return_page;
  logic                                      return_ready;
  logic [NUM_CARRIERS-1:0]                   open_valid;
  logic [NUM_CARRIERS-1:0][QUEUE_BITS-1:0]   open_queue;
  logic                                      ingress_drop;

  // scheduler and lanes
  logic [NUM_CARRIERS-1:0]                      want_ticket;
  logic [NUM_CARRIERS-1:0]                      ticket_valid;
  ticket_t [NUM_CARRIERS-1:0]                   ticket;
  logic                                         scheduler_drop;
  logic [NUM_CARRIERS-1:0]                      lane_sf_start;
  logic [NUM_CARRIERS-1:0]                      lane_clock_enable;
  logic [NUM_CARRIERS-1:0]                      lane_clk;
  logic [NUM_CARRIERS-1:0][1:0]                 lane_queue_valid;
  logic [NUM_CARRIERS-1:0][1:0][QUEUE_BITS-1:0] lane_queue;
  logic                                         lane_busy;
  logic [NUM_CARRIERS-1:0]                      underrun;
  logic [NUM_CARRIERS-1:0]                      lane_drop;
  logic [NUM_CARRIERS-1:0]                      early_strobe;
  logic [NUM_CARRIERS-1:0]                      late_strobe;

  // read path
  logic [NUM_CARRIERS-1:0]                         request_valid;
  logic [NUM_CARRIERS-1:0][3:0]                    request_bank;
  logic [NUM_CARRIERS-1:0][BANK_ADDR_BITS-1:0]     request_addr;
  logic [NUM_CARRIERS-1:0]                         request_grant;
  logic [NUM_CARRIERS-1:0]                         response_valid;
  logic [NUM_CARRIERS-1:0][31:0]                   response_data;
  logic [NUM_READ_GROUPS-1:0]                      group_read_valid;
  logic [NUM_READ_GROUPS-1:0][GROUP_SLOT_BITS-1:0] group_read_slot;
  logic [NUM_READ_GROUPS-1:0][BANK_ADDR_BITS-1:0]  group_read_addr;
  logic [NUM_READ_GROUPS-1:0][31:0]                group_read_data;

  // fabric side
  sfa_ahb_slave u_ahb_slave (
    .clk           (clk_fab),
    .rst_n         (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .hs_req        (hs_req),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_write      (hs_write),
    .hs_ack        (hs_ack),
    .hs_busy       (hs_busy),
    .hs_ready      (hs_ready),
    .hs_rdata      (hs_rdata),
    .hs_error      (hs_error),
    .irq_sym       (irq_sym)
  );

  // registers
  sfa_regs #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_regs (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .hs_req         (hs_req),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_write       (hs_write),
    .hs_ack         (hs_ack),
    .hs_busy        (hs_busy),
    .hs_ready       (hs_ready),
    .hs_rdata       (hs_rdata),
    .hs_error       (hs_error),
    .sf_length      (sf_length),
    .carrier_enable (carrier_enable),
    .hdr_gain       (hdr_gain),
    .sosf_row       (sosf_row),
    .sffi_format    (sffi_format),
    .credit_limit   (credit_limit),
    .init_write_pl    (init_write_pl),
    .init_write_sf    (init_write_sf),
    .init_write_lane  (init_write_lane),
    .init_write_value (init_write_value),
    .modcod_table   (modcod_table),
    .irq            (irq_sym),
    .init_done      (init_done),
    .ingress_drop   (ingress_drop),
    .scheduler_drop (scheduler_drop),
    .underrun       (underrun),
    .early_strobe   (early_strobe),
    .late_strobe    (late_strobe),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_queue      (reg_queue),
    .reg_word       (reg_word),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // ingress
  sfa_ingress #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_ingress (
    .clk                (clk_sym),
    .rst_n              (sym_rst_n),
    .init_done          (init_done),
    .fec_tvalid         (fec_tvalid),
    .fec_tready         (fec_tready),
    .fec_tdata          (fec_tdata),
    .fec_tlast          (fec_tlast),
    .fec_tuser          (fec_tuser),
    .fec_credit_valid   (fec_credit_valid),
    .fec_credit_carrier (fec_credit_carrier),
    .fec_link_up        (fec_link_up),
    .credit_limit       (credit_limit),
    .modcod_table       (modcod_table),
    .write_pair_en      (write_pair_en),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .check_valid        (check_valid),
    .check_queue        (check_queue),
    .check_ready        (check_ready),
    .check_done         (check_done),
    .check_carrier      (check_carrier),
    .check_enable       (check_enable),
    .check_spread       (check_spread),
    .check_pilots       (check_pilots),
    .enqueue_valid      (enqueue_valid),
    .enqueue_queue      (enqueue_queue),
    .enqueue_page       (enqueue_page),
    .enqueue_modcod     (enqueue_modcod),
    .enqueue_ready      (enqueue_ready),
    .state_write        (state_write),
    .state_page         (state_page),
    .state_beat         (state_beat),
    .state_last         (state_last),
    .state_close        (state_close),
    .state_link         (state_link),
    .state_previous     (state_previous),
    .page_meta          (page_meta),
    .return_valid       (return_valid),
    .return_release     (return_release),
    .return_carrier     (return_carrier),
    .return_page        (return_page),
    .return_ready       (return_ready),
    .open_valid         (open_valid),
    .open_queue         (open_queue),
    .drop_pulse         (ingress_drop)
  );

  // queue table
  sfa_queue_table #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_queue_table (
    .clk              (clk_sym),
    .rst_n            (sym_rst_n),
    .test_mode        (test_mode),
    .init_done        (init_done),
    .check_valid      (check_valid),
    .check_queue      (check_queue),
    .check_ready      (check_ready),
    .check_done       (check_done),
    .check_carrier    (check_carrier),
    .check_enable     (check_enable),
    .check_spread     (check_spread),
    .check_pilots     (check_pilots),
    .enqueue_valid    (enqueue_valid),
    .enqueue_queue    (enqueue_queue),
    .enqueue_page     (enqueue_page),
    .enqueue_modcod   (enqueue_modcod),
    .enqueue_ready    (enqueue_ready),
    .dequeue_valid    (dequeue_valid),
    .dequeue_queue    (dequeue_queue),
    .dequeue_ready    (dequeue_ready),
    .dequeue_done     (dequeue_done),
    .dequeue_empty    (dequeue_empty),
    .dequeue_page     (dequeue_page),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_queue        (reg_queue),
    .reg_word         (reg_word),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .open_valid       (open_valid),
    .open_queue       (open_queue),
    .lane_busy        (lane_busy),
    .queue_nonempty   (queue_nonempty),
    .queue_enabled    (queue_enabled),
    .queue_carrier    (queue_carrier)
  );

  // fill scheduler
  sfa_scheduler #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_scheduler (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .want_ticket    (want_ticket),
    .ticket_valid   (ticket_valid),
    .ticket         (ticket),
    .queue_nonempty (queue_nonempty),
    .queue_enabled  (queue_enabled),
    .queue_carrier  (queue_carrier),
    .open_valid     (open_valid),
    .open_queue     (open_queue),
    .dequeue_valid  (dequeue_valid),
    .dequeue_queue  (dequeue_queue),
    .dequeue_ready  (dequeue_ready),
    .dequeue_done   (dequeue_done),
    .dequeue_empty  (dequeue_empty),
    .dequeue_page   (dequeue_page),
    .page_meta      (page_meta),
    .modcod_table   (modcod_table),
    .sf_length      (sf_length),
    .lane_drop      (lane_drop),
    .drop_pulse     (scheduler_drop)
  );

  // bank buffer
  sfa_bank_array u_bank_array (
    .clk              (clk_sym),
    .rst_n            (sym_rst_n),
    .test_mode        (test_mode),
    .write_pair_en    (write_pair_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .group_read_valid (group_read_valid),
    .group_read_slot  (group_read_slot),
    .group_read_addr  (group_read_addr),
    .group_read_data  (group_read_data)
  );

  sfa_read_xbar #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_read_xbar (
    .clk              (clk_sym),
    .rst_n            (sym_rst_n),
    .request_valid    (request_valid),
    .request_bank     (request_bank),
    .request_addr     (request_addr),
    .request_grant    (request_grant),
    .group_read_valid (group_read_valid),
    .group_read_slot  (group_read_slot),
    .group_read_addr  (group_read_addr),
    .group_read_data  (group_read_data),
    .response_valid   (response_valid),
    .response_data    (response_data)
  );

  // superframe strobe
  sfa_sf_timing #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_sf_timing (
    .clk           (clk_sym),
    .rst_n         (sym_rst_n),
    .sf_strobe     (sf_strobe),
    .lane_sf_start (lane_sf_start)
  );

  // east of the bank field: copies and merges that keep the crossings narrow
  sfa_page_state #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_page_state (
    .clk              (clk_sym),
    .rst_n            (sym_rst_n),
    .update_write     (state_write),
    .update_page      (state_page),
    .update_beat      (state_beat),
    .update_last      (state_last),
    .update_close     (state_close),
    .update_link      (state_link),
    .update_previous  (state_previous),
    .query_page       (status_page),
    .query_next       (status_next),
    .query_next_valid (status_next_valid),
    .query_beats      (status_beats),
    .query_last       (status_last)
  );

  sfa_page_return #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_page_return (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .free_ack       (free_ack),
    .release_valid  (release_valid),
    .release_page   (release_page),
    .release_ack    (release_ack),
    .return_valid   (return_valid),
    .return_release (return_release),
    .return_carrier (return_carrier),
    .return_page    (return_page),
    .return_ready   (return_ready)
  );

  sfa_queue_busy #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_queue_busy (
    .clk              (clk_sym),
    .rst_n            (sym_rst_n),
    .access_queue     (reg_queue),
    .lane_queue_valid (lane_queue_valid),
    .lane_queue       (lane_queue),
    .lane_busy        (lane_busy)
  );

  sfa_lane_config #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_lane_config (
    .clk         (clk_sym),
    .rst_n       (sym_rst_n),
    .write_pl    (init_write_pl),
    .write_sf    (init_write_sf),
    .write_lane  (init_write_lane),
    .write_value (init_write_value),
    .pl_init     (pl_init),
    .sf_init     (sf_init)
  );

  // carrier lanes
  for (genvar lane = 0; lane < NUM_CARRIERS; lane++) begin : g_lane

    // the enable is a flop of the lane that is set in reset, so the gate stays open in reset
    sfa_clock_gate u_clock_gate (
      .clk         (clk_sym),
      .enable      (lane_clock_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    sfa_lane u_lane (
      .clk                (lane_clk[lane]),
      .clk_free           (clk_sym),
      .rst_n              (sym_rst_n),
      .sf_start           (lane_sf_start[lane]),
      .enable_cfg         (carrier_enable[lane]),
      .sf_length          (sf_length),
      .hdr_gain           (hdr_gain),
      .sosf_row           (sosf_row),
      .sffi_format        (sffi_format),
      .pl_init            (pl_init[lane]),
      .sf_init            (sf_init[lane]),
      .clock_enable       (lane_clock_enable[lane]),
      .want_ticket        (want_ticket[lane]),
      .ticket_valid       (ticket_valid[lane]),
      .ticket             (ticket[lane]),
      .read_valid         (request_valid[lane]),
      .read_bank          (request_bank[lane]),
      .read_addr          (request_addr[lane]),
      .read_grant         (request_grant[lane]),
      .response_valid     (response_valid[lane]),
      .response_data      (response_data[lane]),
      .status_page        (status_page[lane]),
      .status_next        (status_next[lane]),
      .status_next_valid  (status_next_valid[lane]),
      .status_beats       (status_beats[lane]),
      .status_last        (status_last[lane]),
      .free_valid         (free_valid[lane]),
      .free_page          (free_page[lane]),
      .free_ack           (free_ack[lane]),
      .release_valid      (release_valid[lane]),
      .release_page       (release_page[lane]),
      .release_ack        (release_ack[lane]),
      .queue_valid        (lane_queue_valid[lane]),
      .queue_id           (lane_queue[lane]),
      .underrun_pulse     (underrun[lane]),
      .drop_pulse         (lane_drop[lane]),
      .early_strobe_pulse (early_strobe[lane]),
      .late_strobe_pulse  (late_strobe[lane]),
      .sym_data           (sym_data[48*lane +: 48]),
      .sym_valid          (sym_valid[lane]),
      .sym_sof            (sym_sof[lane])
    );

  end

endmodule
