// One lane of PCS with its two lane FIFOs, pattern RAMs and payload checker, for out-of-context timing.
module c2c_pcs_lane_ooc (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        rx_clk,
  input  logic        rx_rst,

  // TX LANE FIFO, CORE SIDE
  input  logic        tx_wr_en,
  input  logic [71:0] tx_wr_data,
  output logic        tx_wr_full,
  output logic [9:0]  tx_wr_level,
  output logic        tx_wr_active,

  // RX LANE FIFO, CORE SIDE
  input  logic        rx_rd_en,
  output logic [71:0] rx_rd_data,
  output logic        rx_rd_valid,
  output logic [9:0]  rx_rd_level,
  output logic        rx_rd_active,

  // LANE
  output logic [3:0]  tx_bits,
  input  logic [3:0]  rx_bits,
  output logic        underrun,
  output logic        locked,
  output logic        qualified,
  output logic [2:0]  lane_name,
  output logic [31:0] count_blocks,
  output logic [31:0] count_invalid_headers,
  output logic [31:0] count_lock_losses,
  output logic [31:0] count_marker_errors,
  output logic [31:0] count_qualify_losses,

  // PATTERN RAMS, CORE SIDE
  input  logic        pattern_wr_en,
  input  logic        pattern_wr_check,  // 1 for the checker RAM
  input  logic [8:0]  pattern_wr_addr,
  input  logic [63:0] pattern_wr_data,
  input  logic        check_arm,
  input  logic [2:0]  check_name,

  // PAYLOAD CHECKER
  output logic        tx_pattern_active,
  output logic        check_active,
  output logic        check_in_period,
  output logic [47:0] check_bytes_compared,
  output logic [31:0] check_bytes_differ,
  output logic [31:0] check_missing_blocks,
  output logic [31:0] check_misrouted_periods,
  output logic [31:0] check_periods_checked,
  output logic        check_first_valid,
  output logic [8:0]  check_first_index,
  output logic [63:0] check_first_xor
);

  // TRANSMIT
  logic        tx_rd_en, tx_rd_valid, tx_rd_active;
  logic [71:0] tx_rd_data;
  logic [9:0]  tx_rd_level;

  c2c_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) tx_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(tx_wr_en), .wr_data(tx_wr_data),
    .wr_full(tx_wr_full), .wr_level(tx_wr_level), .wr_active(tx_wr_active),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(tx_rd_en), .rd_data(tx_rd_data),
    .rd_valid(tx_rd_valid), .rd_level(tx_rd_level), .rd_active(tx_rd_active));

  logic        tx_pattern_rd_en;
  logic [8:0]  tx_pattern_rd_addr;
  logic [63:0] tx_pattern_rd_data;

  c2c_sram_2p #(.DEPTH(512), .WIDTH(64)) tx_pattern_ram (
    .wr_clk(core_clk), .wr_en(pattern_wr_en && !pattern_wr_check), .wr_addr(pattern_wr_addr),
    .wr_data(pattern_wr_data),
    .rd_clk(tx_clk), .rd_en(tx_pattern_rd_en), .rd_addr(tx_pattern_rd_addr), .rd_data(tx_pattern_rd_data));

  c2c_pcs_tx pcs_tx (
    .clk(tx_clk), .rst(tx_rst),
    .fifo_rd_en(tx_rd_en), .fifo_rd_data(tx_rd_data), .fifo_rd_valid(tx_rd_valid),
    .fifo_rd_level(tx_rd_level), .fifo_rd_active(tx_rd_active),
    .tx_bits(tx_bits), .underrun(underrun),
    .pattern_active(tx_pattern_active), .pattern_rd_en(tx_pattern_rd_en),
    .pattern_rd_addr(tx_pattern_rd_addr), .pattern_rd_data(tx_pattern_rd_data));

  // RECEIVE
  logic        rx_wr_en;
  logic [71:0] rx_wr_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // The lane cannot stall, so its FIFO's write status is left open.
  logic        rx_wr_full, rx_wr_active;
  logic [9:0]  rx_wr_level;
  /* verilator lint_on UNUSEDSIGNAL */

  c2c_pcs_rx pcs_rx (
    .clk(rx_clk), .rst(rx_rst), .rx_bits(rx_bits),
    .fifo_wr_en(rx_wr_en), .fifo_wr_data(rx_wr_data),
    .locked(locked), .qualified(qualified), .lane_name(lane_name),
    .count_blocks(count_blocks), .count_invalid_headers(count_invalid_headers),
    .count_lock_losses(count_lock_losses), .count_marker_errors(count_marker_errors),
    .count_qualify_losses(count_qualify_losses));

  c2c_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rx_wr_en), .wr_data(rx_wr_data),
    .wr_full(rx_wr_full), .wr_level(rx_wr_level), .wr_active(rx_wr_active),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(rx_rd_en), .rd_data(rx_rd_data),
    .rd_valid(rx_rd_valid), .rd_level(rx_rd_level), .rd_active(rx_rd_active));

  // PAYLOAD CHECKER
  logic        check_rd_en;
  logic [8:0]  check_rd_addr;
  logic [63:0] check_rd_data;

  c2c_sram_2p #(.DEPTH(512), .WIDTH(64)) check_pattern_ram (
    .wr_clk(core_clk), .wr_en(pattern_wr_en && pattern_wr_check), .wr_addr(pattern_wr_addr),
    .wr_data(pattern_wr_data),
    .rd_clk(rx_clk), .rd_en(check_rd_en), .rd_addr(check_rd_addr), .rd_data(check_rd_data));

  c2c_pattern_check pattern_check (
    .clk(rx_clk), .rst(rx_rst), .block_valid(rx_wr_en), .block_entry(rx_wr_data[68:0]),
    .locked(locked), .arm(check_arm), .expected_name(check_name),
    .active(check_active), .in_period(check_in_period),
    .pattern_rd_en(check_rd_en), .pattern_rd_addr(check_rd_addr), .pattern_rd_data(check_rd_data),
    .bytes_compared(check_bytes_compared), .bytes_differ(check_bytes_differ),
    .missing_blocks(check_missing_blocks), .misrouted_periods(check_misrouted_periods),
    .periods_checked(check_periods_checked), .first_valid(check_first_valid),
    .first_index(check_first_index), .first_xor(check_first_xor));

endmodule
