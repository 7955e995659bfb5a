module sfa_page_return
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // lanes: a free returns one read page, a release hands back the rest of a frame
  input  logic [NUM_CARRIERS-1:0]                free_valid,
  input  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0] free_page,
  output logic [NUM_CARRIERS-1:0]                free_ack,
  input  logic [NUM_CARRIERS-1:0]                release_valid,
  input  logic [NUM_CARRIERS-1:0][PAGE_BITS-1:0] release_page,
  output logic [NUM_CARRIERS-1:0]                release_ack,

  // one request a cycle to the ingress; ready is a register there
  output logic                    return_valid,
  output logic                    return_release,
  output logic [CARRIER_BITS-1:0] return_carrier,
  output logic [PAGE_BITS-1:0]    return_page,
  input  logic                    return_ready
);

  logic                    slot_free;
  logic                    found;
  logic [CARRIER_BITS-1:0] pick;
  logic [CARRIER_BITS-1:0] pointer;
  logic [NUM_CARRIERS-1:0] asking;
  logic [NUM_CARRIERS-1:0] chosen;
  logic                    chosen_free;
  logic [PAGE_BITS-1:0]    chosen_page;

  // a lane's free goes ahead of its release, so that pages come back in the order it read them
  assign asking = free_valid | release_valid;
  assign slot_free = !return_valid || return_ready;

  // round-robin pick: the lowest asking lane at or after the pointer, else the lowest asking lane
  always_comb begin
    found = |asking;
    pick = '0;
    for (int lane = NUM_CARRIERS - 1; lane >= 0; lane--) begin
      if (asking[lane]) begin
        pick = CARRIER_BITS'(lane);
      end
    end
    for (int lane = NUM_CARRIERS - 1; lane >= 0; lane--) begin
      if (asking[lane] && CARRIER_BITS'(lane) >= pointer) begin
        pick = CARRIER_BITS'(lane);
      end
    end
  end

  // the picked lane's request
  always_comb begin
    chosen = '0;
    chosen_free = 1'b0;
    chosen_page = '0;
    for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
      if (pick == CARRIER_BITS'(lane)) begin
        chosen[lane] = 1'b1;
        chosen_free = free_valid[lane];
        chosen_page = free_valid[lane] ? free_page[lane] : release_page[lane];
      end
    end
  end

  assign free_ack = (slot_free && found) ? chosen & free_valid : '0;
  assign release_ack = (slot_free && found && !chosen_free) ? chosen : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_release <= 1'b0;
      return_carrier <= '0;
      return_page <= '0;
      pointer <= '0;
    end else if (slot_free) begin
      return_valid <= found;
      if (found) begin
        return_release <= !chosen_free;
        return_carrier <= pick;
        return_page <= chosen_page;
        pointer <= (int'(pick) == NUM_CARRIERS - 1) ? '0 : pick + 1'b1;
      end
    end
  end

endmodule
