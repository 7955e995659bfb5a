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

  // a lane's free goes ahead of its release, so that pages come back in the order it read them
  assign asking = free_valid | release_valid;
  assign slot_free = !return_valid || return_ready;

  // round-robin pick from the pointer
  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int step = 0; step < NUM_CARRIERS; step++) begin
      int lane;
      lane = int'(pointer) + step;
      if (lane >= NUM_CARRIERS) begin
        lane = lane - NUM_CARRIERS;
      end
      if (!found && asking[lane]) begin
        found = 1'b1;
        pick = CARRIER_BITS'(lane);
      end
    end
  end

  always_comb begin
    free_ack = '0;
    release_ack = '0;
    if (slot_free && found) begin
      if (free_valid[pick]) begin
        free_ack[pick] = 1'b1;
      end else begin
        release_ack[pick] = 1'b1;
      end
    end
  end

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
        return_release <= !free_valid[pick];
        return_carrier <= pick;
        return_page <= free_valid[pick] ? free_page[pick] : release_page[pick];
        pointer <= (int'(pick) == NUM_CARRIERS - 1) ? '0 : pick + 1'b1;
      end
    end
  end

endmodule
