module sfa_ahb_slave (
  input  logic clk,
  input  logic rst_n,

  // AHB-Lite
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

  // handshake to the symbol side; ack, busy, ready and irq are asynchronous here
  output logic        hs_req,
  output logic [15:0] hs_addr,
  output logic [31:0] hs_wdata,
  output logic        hs_write,
  input  logic        hs_ack,
  input  logic        hs_busy,
  input  logic        hs_ready,
  input  logic [31:0] hs_rdata,
  input  logic        hs_error,
  input  logic        irq_sym
);

  // bit 4 drives hreadyout, bit 3 hresp and bit 2 the request
  typedef enum logic [4:0] {
    RESET     = 5'b00000,
    CAPTURE   = 5'b00001,
    START     = 5'b00010,
    CROSS     = 5'b00100,
    ERROR     = 5'b01000,
    ERROR_END = 5'b11000,
    IDLE      = 5'b10000
  } state_t;

  state_t state;

  logic ack;
  logic busy;
  logic ready;

  logic [15:2] addr;
  logic        write;
  logic        access_ok;
  logic [31:0] wdata;

  logic address_phase;
  logic accept;
  logic start;

  // synchronizers; ack and busy come out of reset as set so that nothing starts before they are sampled
  sfa_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_ack),
    .q     (ack)
  );

  sfa_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_busy),
    .q     (busy)
  );

  sfa_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_ready),
    .q     (ready)
  );

  sfa_sync u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_sym),
    .q     (ahb_irq)
  );

  assign ahb_hreadyout = state[4];
  assign ahb_hresp = state[3];
  assign hs_req = state[2];

  // while hreadyout is low after reset or in a first error cycle, a high hready ends another slave's data phase
  assign address_phase = ahb_hreadyout | (state == RESET) | (state == ERROR);
  assign accept = address_phase & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign start = ready & ~busy & ~ack;

  // address phase
  always_ff @(posedge clk) begin
    if (address_phase) begin
      addr <= ahb_haddr[15:2];
      write <= ahb_hwrite;
      access_ok <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
    end
  end

  // write data of the first data-phase cycle
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      wdata <= ahb_hwdata;
    end
  end

  // transfer words, loaded only when a transfer starts
  always_ff @(posedge clk) begin
    if (state == START && start) begin
      hs_addr[15:2] <= addr;
      hs_wdata <= wdata;
      hs_write <= write;
    end
  end

  assign hs_addr[1:0] = 2'b00;

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET;
    end else begin
      case (state)
        IDLE, ERROR_END: begin
          if (accept) begin
            state <= CAPTURE;
          end else begin
            state <= IDLE;
          end
        end
        CAPTURE: begin
          if (access_ok) begin
            state <= START;
          end else begin
            state <= ERROR;
          end
        end
        START: begin
          if (!ready) begin
            state <= ERROR;
          end else if (start) begin
            state <= CROSS;
          end
        end
        // an acknowledge that arrived before a symbol reset still gives its own response
        CROSS: begin
          if (ack) begin
            if (hs_error) begin
              state <= ERROR;
            end else begin
              state <= IDLE;
            end
          end else if (!ready) begin
            state <= ERROR;
          end
        end
        // an error started for another slave's wait state ends when the bus goes ready
        ERROR: begin
          if (accept) begin
            state <= CAPTURE;
          end else if (ahb_hready) begin
            state <= IDLE;
          end else begin
            state <= ERROR_END;
          end
        end
        // a data phase cut by the reset ends with the two-cycle error
        default: begin
          if (accept) begin
            state <= CAPTURE;
          end else if (ahb_hready) begin
            state <= IDLE;
          end else begin
            state <= ERROR;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == CROSS && ack) begin
      ahb_hrdata <= hs_rdata;
    end
  end

endmodule
