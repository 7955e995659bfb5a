// These checks bind into the units, which the sign-off bench may not do, so they are compiled with the
// bench only for runs outside sign-off. A page, pair or lane number past the end would index past an
// array, where the simulator reads a default and the run goes on.

module sfa_ingress_checks
  import sfa_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 walk_active,
  input logic [PAGE_BITS-1:0] walk_page,
  input logic                 take_spare,
  input logic [2:0]           spare_pair,
  input logic                 write_beat,
  input logic [2:0]           selected_pair
);

  // chain walker
  walk_page_range: assert property (@(posedge clk) disable iff (!rst_n)
    walk_active |-> walk_page < PAGE_BITS'(NUM_PAGES))
    else $error("ingress walks page %0d, past the last page", walk_page);

  // bank pair of a written beat
  spare_pair_range: assert property (@(posedge clk) disable iff (!rst_n)
    take_spare |-> spare_pair < 3'(NUM_PAIRS))
    else $error("ingress starts a page in bank pair %0d", spare_pair);

  selected_pair_range: assert property (@(posedge clk) disable iff (!rst_n)
    (write_beat && !take_spare) |-> selected_pair < 3'(NUM_PAIRS))
    else $error("ingress appends a beat in bank pair %0d", selected_pair);

endmodule

module sfa_queue_table_checks
  import sfa_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 do_dequeue,
  input logic                 empty,
  input logic [PAGE_BITS-1:0] head,
  input logic                 link_write,
  input logic [PAGE_BITS-1:0] tail
);

  // head of a dequeued queue and tail of a linked one
  head_range: assert property (@(posedge clk) disable iff (!rst_n)
    (do_dequeue && !empty) |-> head < PAGE_BITS'(NUM_PAGES))
    else $error("queue table dequeues head page %0d", head);

  tail_range: assert property (@(posedge clk) disable iff (!rst_n)
    link_write |-> tail < PAGE_BITS'(NUM_PAGES))
    else $error("queue table links behind tail page %0d", tail);

endmodule

module sfa_page_return_checks
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [CARRIER_BITS-1:0] pointer
);

  // round-robin pointer
  pointer_range: assert property (@(posedge clk) disable iff (!rst_n)
    pointer < CARRIER_BITS'(NUM_CARRIERS))
    else $error("page return pointer at lane %0d", pointer);

endmodule

module sfa_read_xbar_checks
#(
  parameter int NUM_CARRIERS = 8
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [NUM_CARRIERS-1:0] request_valid,
  input logic [NUM_CARRIERS-1:0] request_grant
);

  // a lane holds its request until the grant, and waits at most N-1 cycles for it
  logic [NUM_CARRIERS-1:0][3:0] waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else begin
      for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
        waited[lane] <= (request_valid[lane] && !request_grant[lane]) ? waited[lane] + 1'b1 : '0;
      end
    end
  end

  for (genvar lane = 0; lane < NUM_CARRIERS; lane++) begin : g_lane
    grant_wait: assert property (@(posedge clk) disable iff (!rst_n)
      (request_valid[lane] && !request_grant[lane]) |-> waited[lane] < 4'(NUM_CARRIERS - 1))
      else $error("lane %0d waits more than %0d cycles for its bank", lane, NUM_CARRIERS - 1);
  end

endmodule

bind sfa_ingress sfa_ingress_checks u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .walk_active   (walk_active),
  .walk_page     (walk_page),
  .take_spare    (take_spare),
  .spare_pair    (spare_pair),
  .write_beat    (write_beat),
  .selected_pair (selected_pair)
);

bind sfa_queue_table sfa_queue_table_checks u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .do_dequeue (do_dequeue),
  .empty      (empty),
  .head       (head),
  .link_write (link_write),
  .tail       (tail)
);

bind sfa_page_return sfa_page_return_checks #(.NUM_CARRIERS(NUM_CARRIERS)) u_checks (
  .clk     (clk),
  .rst_n   (rst_n),
  .pointer (pointer)
);

bind sfa_read_xbar sfa_read_xbar_checks #(.NUM_CARRIERS(NUM_CARRIERS)) u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .request_valid (request_valid),
  .request_grant (request_grant)
);
