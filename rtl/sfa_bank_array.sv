module sfa_bank_array
  import sfa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // write port from the ingress: both banks of one pair
  input  logic [NUM_PAIRS-1:0]      write_pair_en,
  input  logic [BANK_ADDR_BITS-1:0] write_addr,
  input  logic [63:0]               write_data,

  // read port, one bus for each read group (bank row)
  input  logic [NUM_READ_GROUPS-1:0]                      group_read_valid,
  input  logic [NUM_READ_GROUPS-1:0][GROUP_SLOT_BITS-1:0] group_read_slot,
  input  logic [NUM_READ_GROUPS-1:0][BANK_ADDR_BITS-1:0]  group_read_addr,
  output logic [NUM_READ_GROUPS-1:0][31:0]                group_read_data
);

  // The macro address pins allow almost no transition, so every one of them is driven
  // straight from a register placed at the pins.

  // write registers, one set per pair
  logic [NUM_PAIRS-1:0]                      pair_write_en;
  logic [NUM_PAIRS-1:0][BANK_ADDR_BITS-1:0]  pair_write_addr;
  logic [NUM_PAIRS-1:0][63:0]                pair_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_write_en <= '0;
    end else begin
      pair_write_en <= write_pair_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_write_addr[pair] <= write_addr;
      pair_write_data[pair] <= write_data;
    end
  end

  // read-address registers, bank read registers and their valid flags, one set per bank
  // All three banks of a row load their group's address, and the slot decides which one reads.
  logic [NUM_BANKS-1:0]                     bank_read_en;
  logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0] bank_read_addr;
  logic [NUM_BANKS-1:0][31:0]               macro_read_data;
  logic [NUM_BANKS-1:0]                     macro_read_valid;
  logic [NUM_BANKS-1:0][31:0]               read_word;
  logic [NUM_BANKS-1:0]                     read_word_valid;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_read

    localparam int GROUP = 2 * (bank / 6) + bank % 2;
    localparam int SLOT = (bank % 6) / 2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read_en[bank] <= 1'b0;
        macro_read_valid[bank] <= 1'b0;
        read_word_valid[bank] <= 1'b0;
      end else begin
        bank_read_en[bank] <= group_read_valid[GROUP] & (group_read_slot[GROUP] == GROUP_SLOT_BITS'(SLOT));
        macro_read_valid[bank] <= bank_read_en[bank];
        read_word_valid[bank] <= macro_read_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      bank_read_addr[bank] <= group_read_addr[GROUP];
      read_word[bank] <= macro_read_data[bank];
    end

  end

  // group read words
  // The bank read registers load every cycle, so each word is masked by its own valid flag before
  // the OR to keep the stale words of the row's other banks off the group bus.
  logic [NUM_BANKS-1:0][31:0] valid_word;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      valid_word[bank] = read_word[bank] & {32{read_word_valid[bank]}};
    end
  end

  always_comb begin
    for (int group = 0; group < NUM_READ_GROUPS; group++) begin
      group_read_data[group] = '0;
      for (int slot = 0; slot < GROUP_BANKS; slot++) begin
        group_read_data[group] = group_read_data[group] | valid_word[6 * (group / 2) + 2 * slot + group % 2];
      end
    end
  end

  // banks: the even bank of a pair holds the upper word of each beat
  sfa_sram_512x32 u_bank_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[0]),
    .write_addr (pair_write_addr[0]),
    .write_data (pair_write_data[0][63:32]),
    .read_en    (bank_read_en[0]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (macro_read_data[0])
  );

  sfa_sram_512x32 u_bank_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[0]),
    .write_addr (pair_write_addr[0]),
    .write_data (pair_write_data[0][31:0]),
    .read_en    (bank_read_en[1]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (macro_read_data[1])
  );

  sfa_sram_512x32 u_bank_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[1]),
    .write_addr (pair_write_addr[1]),
    .write_data (pair_write_data[1][63:32]),
    .read_en    (bank_read_en[2]),
    .read_addr  (bank_read_addr[2]),
    .read_data  (macro_read_data[2])
  );

  sfa_sram_512x32 u_bank_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[1]),
    .write_addr (pair_write_addr[1]),
    .write_data (pair_write_data[1][31:0]),
    .read_en    (bank_read_en[3]),
    .read_addr  (bank_read_addr[3]),
    .read_data  (macro_read_data[3])
  );

  sfa_sram_512x32 u_bank_4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[2]),
    .write_addr (pair_write_addr[2]),
    .write_data (pair_write_data[2][63:32]),
    .read_en    (bank_read_en[4]),
    .read_addr  (bank_read_addr[4]),
    .read_data  (macro_read_data[4])
  );

  sfa_sram_512x32 u_bank_5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[2]),
    .write_addr (pair_write_addr[2]),
    .write_data (pair_write_data[2][31:0]),
    .read_en    (bank_read_en[5]),
    .read_addr  (bank_read_addr[5]),
    .read_data  (macro_read_data[5])
  );

  sfa_sram_512x32 u_bank_6 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[3]),
    .write_addr (pair_write_addr[3]),
    .write_data (pair_write_data[3][63:32]),
    .read_en    (bank_read_en[6]),
    .read_addr  (bank_read_addr[6]),
    .read_data  (macro_read_data[6])
  );

  sfa_sram_512x32 u_bank_7 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[3]),
    .write_addr (pair_write_addr[3]),
    .write_data (pair_write_data[3][31:0]),
    .read_en    (bank_read_en[7]),
    .read_addr  (bank_read_addr[7]),
    .read_data  (macro_read_data[7])
  );

  sfa_sram_512x32 u_bank_8 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[4]),
    .write_addr (pair_write_addr[4]),
    .write_data (pair_write_data[4][63:32]),
    .read_en    (bank_read_en[8]),
    .read_addr  (bank_read_addr[8]),
    .read_data  (macro_read_data[8])
  );

  sfa_sram_512x32 u_bank_9 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[4]),
    .write_addr (pair_write_addr[4]),
    .write_data (pair_write_data[4][31:0]),
    .read_en    (bank_read_en[9]),
    .read_addr  (bank_read_addr[9]),
    .read_data  (macro_read_data[9])
  );

  sfa_sram_512x32 u_bank_10 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[5]),
    .write_addr (pair_write_addr[5]),
    .write_data (pair_write_data[5][63:32]),
    .read_en    (bank_read_en[10]),
    .read_addr  (bank_read_addr[10]),
    .read_data  (macro_read_data[10])
  );

  sfa_sram_512x32 u_bank_11 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (pair_write_en[5]),
    .write_addr (pair_write_addr[5]),
    .write_data (pair_write_data[5][31:0]),
    .read_en    (bank_read_en[11]),
    .read_addr  (bank_read_addr[11]),
    .read_data  (macro_read_data[11])
  );

endmodule
