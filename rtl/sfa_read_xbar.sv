module sfa_read_xbar
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // lane request registers; grant is combinational in the same cycle
  input  logic [NUM_CARRIERS-1:0]                     request_valid,
  input  logic [NUM_CARRIERS-1:0][3:0]                request_bank,
  input  logic [NUM_CARRIERS-1:0][BANK_ADDR_BITS-1:0] request_addr,
  output logic [NUM_CARRIERS-1:0]                     request_grant,

  // next value of the read-address registers of each group's banks
  output logic [NUM_READ_GROUPS-1:0]                      group_read_valid,
  output logic [NUM_READ_GROUPS-1:0][GROUP_SLOT_BITS-1:0] group_read_slot,
  output logic [NUM_READ_GROUPS-1:0][BANK_ADDR_BITS-1:0]  group_read_addr,
  input  logic [NUM_READ_GROUPS-1:0][31:0]                group_read_data,

  // word for each lane, three cycles after its grant; the lane registers it at the fourth edge
  output logic [NUM_CARRIERS-1:0]       response_valid,
  output logic [NUM_CARRIERS-1:0][31:0] response_data
);

  localparam int LANE_BITS = $clog2(NUM_CARRIERS);

  logic [NUM_READ_GROUPS-1:0][NUM_CARRIERS-1:0] group_request;
  logic [NUM_READ_GROUPS-1:0][NUM_CARRIERS-1:0] group_grant;
  logic [NUM_READ_GROUPS-1:0][LANE_BITS-1:0]    grant_lane;
  logic [NUM_READ_GROUPS-1:0][LANE_BITS-1:0]    grant_pointer;
  logic [NUM_CARRIERS-1:0][GROUP_SLOT_BITS-1:0] request_slot;

  // requests by group, and the slot of each request's bank in its row
  // Bank numbers 12 to 15 match no group, so such a request is never granted.
  always_comb begin
    group_request = '0;
    request_slot = '0;
    for (int group = 0; group < NUM_READ_GROUPS; group++) begin
      for (int slot = 0; slot < GROUP_BANKS; slot++) begin
        for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
          if (request_bank[lane] == 4'(6 * (group / 2) + 2 * slot + group % 2)) begin
            group_request[group][lane] = request_valid[lane];
            request_slot[lane] = GROUP_SLOT_BITS'(slot);
          end
        end
      end
    end
  end

  // round-robin grant: the first requesting lane at or after the group's pointer, wrapping
  for (genvar group = 0; group < NUM_READ_GROUPS; group++) begin : g_arbiter

    logic [NUM_CARRIERS-1:0] after_pointer;
    logic [NUM_CARRIERS-1:0] late_request;
    logic [NUM_CARRIERS-1:0] late_grant;
    logic [NUM_CARRIERS-1:0] early_grant;
    logic                    late_seen;
    logic                    early_seen;

    always_comb begin
      late_seen = 1'b0;
      early_seen = 1'b0;
      for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
        after_pointer[lane] = LANE_BITS'(lane) >= grant_pointer[group];
        late_request[lane] = group_request[group][lane] & after_pointer[lane];
        late_grant[lane] = late_request[lane] & ~late_seen;
        early_grant[lane] = group_request[group][lane] & ~early_seen;
        late_seen = late_seen | late_request[lane];
        early_seen = early_seen | group_request[group][lane];
      end
      group_grant[group] = late_seen ? late_grant : early_grant;
    end

    always_comb begin
      grant_lane[group] = '0;
      for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
        if (group_grant[group][lane]) begin
          grant_lane[group] = grant_lane[group] | LANE_BITS'(lane);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_pointer[group] <= '0;
      end else if (group_read_valid[group]) begin
        if (grant_lane[group] == LANE_BITS'(NUM_CARRIERS - 1)) begin
          grant_pointer[group] <= '0;
        end else begin
          grant_pointer[group] <= grant_lane[group] + 1'b1;
        end
      end
    end

  end

  // slot and address select onto each group's read-address bus
  always_comb begin
    for (int group = 0; group < NUM_READ_GROUPS; group++) begin
      group_read_valid[group] = |group_request[group];
      group_read_slot[group] = '0;
      group_read_addr[group] = '0;
      for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
        group_read_slot[group] = group_read_slot[group] | (request_slot[lane] & {GROUP_SLOT_BITS{group_grant[group][lane]}});
        group_read_addr[group] = group_read_addr[group] | (request_addr[lane] & {BANK_ADDR_BITS{group_grant[group][lane]}});
      end
    end
  end

  always_comb begin
    request_grant = '0;
    for (int group = 0; group < NUM_READ_GROUPS; group++) begin
      request_grant = request_grant | group_grant[group];
    end
  end

  // owner of each group's read: address register, macro, bank read register
  logic [NUM_READ_GROUPS-1:0]                   address_owner_valid;
  logic [NUM_READ_GROUPS-1:0][LANE_BITS-1:0]    address_owner;
  logic [NUM_READ_GROUPS-1:0]                   macro_owner_valid;
  logic [NUM_READ_GROUPS-1:0][LANE_BITS-1:0]    macro_owner;
  logic [NUM_READ_GROUPS-1:0][NUM_CARRIERS-1:0] data_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_owner_valid <= '0;
      macro_owner_valid <= '0;
      data_owner <= '0;
    end else begin
      address_owner_valid <= group_read_valid;
      macro_owner_valid <= address_owner_valid;
      for (int group = 0; group < NUM_READ_GROUPS; group++) begin
        for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
          data_owner[group][lane] <= macro_owner_valid[group] & (macro_owner[group] == LANE_BITS'(lane));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    address_owner <= grant_lane;
    macro_owner <= address_owner;
  end

  // word select for each lane; a lane owns at most one group in any cycle
  always_comb begin
    for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
      response_valid[lane] = 1'b0;
      response_data[lane] = '0;
      for (int group = 0; group < NUM_READ_GROUPS; group++) begin
        response_valid[lane] = response_valid[lane] | data_owner[group][lane];
        response_data[lane] = response_data[lane] | (group_read_data[group] & {32{data_owner[group][lane]}});
      end
    end
  end

endmodule
