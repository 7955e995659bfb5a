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
  import sfa_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input logic                                            clk,
  input logic                                            rst_n,
  input logic [NUM_CARRIERS-1:0]                         request_valid,
  input logic [NUM_CARRIERS-1:0][3:0]                    request_bank,
  input logic [NUM_CARRIERS-1:0][BANK_ADDR_BITS-1:0]     request_addr,
  input logic [NUM_CARRIERS-1:0]                         request_grant,
  input logic [NUM_READ_GROUPS-1:0]                      group_read_valid,
  input logic [NUM_READ_GROUPS-1:0][GROUP_SLOT_BITS-1:0] group_read_slot,
  input logic [NUM_READ_GROUPS-1:0][BANK_ADDR_BITS-1:0]  group_read_addr,
  input logic [NUM_READ_GROUPS-1:0][NUM_CARRIERS-1:0]    data_owner,
  input logic [NUM_CARRIERS-1:0]                         response_valid
);

  function automatic int bank_group(input logic [3:0] bank);
    return 2 * (int'(bank) / 6) + int'(bank) % 2;
  endfunction

  function automatic int bank_slot(input logic [3:0] bank);
    return (int'(bank) % 6) / 2;
  endfunction

  // requests and grants by read group
  logic [NUM_READ_GROUPS-1:0][NUM_CARRIERS-1:0] group_request;
  logic [NUM_READ_GROUPS-1:0][NUM_CARRIERS-1:0] group_grant;
  logic [NUM_CARRIERS-1:0]                      granted;

  always_comb begin
    group_request = '0;
    group_grant = '0;
    for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
      if (request_valid[lane] && request_bank[lane] < 4'(NUM_BANKS)) begin
        group_request[bank_group(request_bank[lane])][lane] = 1'b1;
        group_grant[bank_group(request_bank[lane])][lane] = request_grant[lane];
      end
    end
    granted = request_valid & request_grant;
  end

  // round-robin reference: the first requesting lane at or after the pointer, wrapping
  // The pointer's reset value is not specified, so each group is compared from its first grant on.
  logic [NUM_READ_GROUPS-1:0]                   pointer_known;
  int                                           pointer [NUM_READ_GROUPS];
  logic [NUM_READ_GROUPS-1:0][NUM_CARRIERS-1:0] expected_grant;

  always_comb begin
    expected_grant = '0;
    for (int group = 0; group < NUM_READ_GROUPS; group++) begin
      for (int step = NUM_CARRIERS - 1; step >= 0; step--) begin
        if (group_request[group][(pointer[group] + step) % NUM_CARRIERS]) begin
          expected_grant[group] = '0;
          expected_grant[group][(pointer[group] + step) % NUM_CARRIERS] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_known <= '0;
      for (int group = 0; group < NUM_READ_GROUPS; group++) begin
        pointer[group] <= 0;
      end
    end else begin
      for (int group = 0; group < NUM_READ_GROUPS; group++) begin
        for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
          if (group_grant[group][lane]) begin
            pointer_known[group] <= 1'b1;
            pointer[group] <= (lane + 1) % NUM_CARRIERS;
          end
        end
      end
    end
  end

  // cycles that each lane has waited with its request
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

  // lane side
  for (genvar lane = 0; lane < NUM_CARRIERS; lane++) begin : g_lane
    request_bank_range: assert property (@(posedge clk) disable iff (!rst_n)
      request_valid[lane] |-> request_bank[lane] < 4'(NUM_BANKS))
      else $error("lane %0d requests bank %0d", lane, $sampled(request_bank[lane]));

    grant_requested: assert property (@(posedge clk) disable iff (!rst_n)
      request_grant[lane] |-> request_valid[lane])
      else $error("lane %0d granted without a request", lane);

    grant_wait: assert property (@(posedge clk) disable iff (!rst_n)
      (request_valid[lane] && !request_grant[lane]) |-> waited[lane] < 4'(NUM_CARRIERS - 1))
      else $error("lane %0d waits more than %0d cycles for its bank", lane, NUM_CARRIERS - 1);

    owner_one_group: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({data_owner[3][lane], data_owner[2][lane], data_owner[1][lane], data_owner[0][lane]}))
      else $error("lane %0d owns the data of more than one read group", lane);

    response_after_grant: assert property (@(posedge clk) disable iff (!rst_n)
      granted[lane] |-> ##3 response_valid[lane])
      else $error("lane %0d got no word 3 cycles after its grant", lane);

    response_granted: assert property (@(posedge clk) disable iff (!rst_n)
      response_valid[lane] |-> $past(granted[lane], 3))
      else $error("lane %0d got a word without a grant 3 cycles before", lane);
  end

  // group side
  for (genvar group = 0; group < NUM_READ_GROUPS; group++) begin : g_group
    grant_one: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(group_grant[group]))
      else $error("read group %0d grants %0d lanes in one cycle", group, $countones($sampled(group_grant[group])));

    grant_given: assert property (@(posedge clk) disable iff (!rst_n)
      (|group_request[group]) |-> (|group_grant[group]))
      else $error("read group %0d leaves its requests waiting", group);

    grant_order: assert property (@(posedge clk) disable iff (!rst_n)
      (pointer_known[group] && |group_request[group]) |-> group_grant[group] == expected_grant[group])
      else $error("read group %0d grants lanes %b, round robin from lane %0d gives %b",
                  group, $sampled(group_grant[group]), $sampled(pointer[group]), $sampled(expected_grant[group]));

    bus_valid: assert property (@(posedge clk) disable iff (!rst_n)
      group_read_valid[group] == |group_request[group])
      else $error("read group %0d bus valid %b with requests %b", group, $sampled(group_read_valid[group]),
                  $sampled(group_request[group]));

    owner_one_lane: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(data_owner[group]))
      else $error("read group %0d has data owners %b", group, $sampled(data_owner[group]));

    owner_granted: assert property (@(posedge clk) disable iff (!rst_n)
      data_owner[group] == $past(group_grant[group], 3))
      else $error("read group %0d data owners %b, granted %b 3 cycles before", group,
                  $sampled(data_owner[group]), $past(group_grant[group], 3));

    for (genvar lane = 0; lane < NUM_CARRIERS; lane++) begin : g_lane
      bus_address: assert property (@(posedge clk) disable iff (!rst_n)
        group_grant[group][lane] |-> (group_read_addr[group] == request_addr[lane]
                                      && int'(group_read_slot[group]) == bank_slot(request_bank[lane])))
        else $error("read group %0d drives slot %0d address %0d for lane %0d, which asks bank %0d address %0d",
                    group, $sampled(group_read_slot[group]), $sampled(group_read_addr[group]), lane,
                    $sampled(request_bank[lane]), $sampled(request_addr[lane]));
    end
  end

endmodule

module sfa_bank_array_checks
  import sfa_pkg::*;
(
  input logic                                   clk,
  input logic                                   rst_n,
  input logic [NUM_READ_GROUPS-1:0]             group_read_valid,
  input logic [NUM_READ_GROUPS-1:0][31:0]       group_read_data
);

  // a group's read word is zero unless one of its banks was read
  for (genvar group = 0; group < NUM_READ_GROUPS; group++) begin : g_group
    read_data_idle: assert property (@(posedge clk) disable iff (!rst_n)
      !$past(group_read_valid[group], 3) |-> group_read_data[group] == '0)
      else $error("read group %0d drives word %h without a read", group, $sampled(group_read_data[group]));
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
  .clk              (clk),
  .rst_n            (rst_n),
  .request_valid    (request_valid),
  .request_bank     (request_bank),
  .request_addr     (request_addr),
  .request_grant    (request_grant),
  .group_read_valid (group_read_valid),
  .group_read_slot  (group_read_slot),
  .group_read_addr  (group_read_addr),
  .data_owner       (data_owner),
  .response_valid   (response_valid)
);

bind sfa_bank_array sfa_bank_array_checks u_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .group_read_valid (group_read_valid),
  .group_read_data  (group_read_data)
);
