// Four-state run of one lane in loopback: no unknown control output after each reset.
`timescale 1ns/1ps
// Unknowns are tested with a reduction XOR, because $isunknown in Icarus 13 reads uninitialized
// memory for vectors whose width is not a multiple of 32 and can report a known value unknown.
module tb_four_state;
  import c2c_pkg::*;

  logic core_clk = 0, tx_clk = 0, rx_clk = 0;
  logic core_rst = 1, tx_rst = 1, rx_rst = 1;

  always #10 core_clk = !core_clk;
  always #5 tx_clk = !tx_clk;
  initial begin
    #2.7;
    forever #5 rx_clk = !rx_clk;
  end

  // LANE
  logic        tx_wr_en = 0;
  logic [71:0] tx_wr_data = '0;
  logic        tx_wr_full, tx_wr_active, rx_rd_valid, rx_rd_active;
  logic [9:0]  tx_wr_level, rx_rd_level;
  logic [71:0] rx_rd_data;
  logic [3:0]  tx_bits, rx_bits;
  logic        underrun, locked, qualified;
  logic [2:0]  lane_name;
  logic [31:0] count_blocks, count_invalid_headers, count_lock_losses, count_marker_errors, count_qualify_losses;

  logic        txf_rd_en, txf_rd_valid, txf_rd_active;
  logic [71:0] txf_rd_data;
  logic [9:0]  txf_rd_level;
  logic        rxf_wr_en, rxf_full, rxf_wr_active;
  logic [71:0] rxf_wr_data;
  logic [9:0]  rxf_wr_level;

  c2c_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) tx_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(tx_wr_en), .wr_data(tx_wr_data),
    .wr_full(tx_wr_full), .wr_level(tx_wr_level), .wr_active(tx_wr_active),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(txf_rd_en), .rd_data(txf_rd_data),
    .rd_valid(txf_rd_valid), .rd_level(txf_rd_level), .rd_active(txf_rd_active));

  c2c_pcs_tx pcs_tx (
    .clk(tx_clk), .rst(tx_rst),
    .fifo_rd_en(txf_rd_en), .fifo_rd_data(txf_rd_data), .fifo_rd_valid(txf_rd_valid),
    .fifo_rd_level(txf_rd_level), .fifo_rd_active(txf_rd_active),
    .tx_bits(tx_bits), .underrun(underrun));

  always @(posedge rx_clk) rx_bits <= tx_bits;

  c2c_pcs_rx pcs_rx (
    .clk(rx_clk), .rst(rx_rst), .rx_bits(rx_bits),
    .fifo_wr_en(rxf_wr_en), .fifo_wr_data(rxf_wr_data),
    .locked(locked), .qualified(qualified), .lane_name(lane_name),
    .count_blocks(count_blocks), .count_invalid_headers(count_invalid_headers),
    .count_lock_losses(count_lock_losses), .count_marker_errors(count_marker_errors),
    .count_qualify_losses(count_qualify_losses));

  c2c_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rxf_wr_en), .wr_data(rxf_wr_data),
    .wr_full(rxf_full), .wr_level(rxf_wr_level), .wr_active(rxf_wr_active),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(1'b1), .rd_data(rx_rd_data),
    .rd_valid(rx_rd_valid), .rd_level(rx_rd_level), .rd_active(rx_rd_active));

  // COUNTER COPY AND A PULSE INTO CORE
  logic [31:0] blocks_copy;
  logic        blocks_stale, lock_pulse, locked_seen;

  c2c_snapshot #(.WIDTH(32)) blocks_snapshot (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_value(count_blocks),
    .core_clk(core_clk), .core_rst(core_rst), .src_clock_lost(1'b0),
    .value(blocks_copy), .stale(blocks_stale));

  always @(posedge rx_clk) locked_seen <= rx_rst ? 1'b0 : locked;

  c2c_pulse_sync lock_sync (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(locked && !locked_seen),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(lock_pulse));

  // BLOCK SOURCE
  int sent = 0;
  always @(posedge core_clk) begin
    if (tx_wr_en && !tx_wr_full) sent = sent + 1;
    tx_wr_en <= tx_wr_active && tx_wr_level < 10'd8;
    if (sent % 64 == 0) tx_wr_data <= {6'd0, marker_block(3'd2, 3'(sent / 64), 1'b0, 1'b0)};
    else                tx_wr_data <= {6'd0, data_block({$random, $random})};
  end

  // UNKNOWN CHECKS
  int errors = 0;
  bit check_core = 0, check_tx = 0, check_rx = 0;

  always @(posedge core_clk) if (check_core) begin
    if ((^({tx_wr_full, tx_wr_level, tx_wr_active, rx_rd_valid, rx_rd_active, rx_rd_level,
                    blocks_stale, lock_pulse}) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 10) $display("ERROR at %0t: unknown core-side control output", $time);
    end
    if (rx_rd_valid === 1'b1 && (^(rx_rd_data) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 10) $display("ERROR at %0t: unknown RX lane FIFO entry", $time);
    end
    if (blocks_stale === 1'b0 && (^(blocks_copy) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 10) $display("ERROR at %0t: unknown counter copy", $time);
    end
  end

  always @(posedge tx_clk) if (check_tx && (^({tx_bits, underrun, txf_rd_en}) === 1'bx)) begin
    errors = errors + 1;
    if (errors < 10) $display("ERROR at %0t: unknown TX lane output", $time);
  end

  always @(posedge rx_clk) if (check_rx && (^({locked, qualified, lane_name, rxf_wr_en, count_blocks,
      count_invalid_headers, count_lock_losses, count_marker_errors, count_qualify_losses}) === 1'bx)) begin
    errors = errors + 1;
    if (errors < 10) $display("ERROR at %0t: unknown RX lane output", $time);
  end

  task automatic run_until_qualified(input string step);
    int n;
    n = 0;
    while (qualified !== 1'b1 && n < 6000) begin
      @(posedge rx_clk);
      n = n + 1;
    end
    if (qualified !== 1'b1) begin
      errors = errors + 1;
      $display("ERROR: %s: lane not qualified", step);
    end
  endtask

  initial begin
    repeat (20) @(posedge core_clk);
    core_rst <= 0;
    tx_rst <= 0;
    rx_rst <= 0;
    // outputs of each domain are checked from the first cycle after its reset ends
    @(posedge core_clk) check_core = 1;
    @(posedge tx_clk) check_tx = 1;
    @(posedge rx_clk) check_rx = 1;
    run_until_qualified("power-on");
    repeat (200) @(posedge core_clk);

    // each domain reset alone in mid-traffic
    @(posedge core_clk) core_rst <= 1;
    repeat (5) @(posedge core_clk);
    core_rst <= 0;
    repeat (3000) @(posedge core_clk);
    @(posedge tx_clk) tx_rst <= 1;
    repeat (5) @(posedge tx_clk);
    tx_rst <= 0;
    repeat (3000) @(posedge core_clk);
    @(posedge rx_clk) rx_rst <= 1;
    repeat (5) @(posedge rx_clk);
    rx_rst <= 0;
    run_until_qualified("rx reset");
    repeat (200) @(posedge core_clk);
    if (blocks_stale !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR: counter copy still stale");
    end

    if (errors == 0) $display("PASS four_state_no_unknown_after_reset");
    else             $display("FAIL four_state_no_unknown_after_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL four_state_no_unknown_after_reset: time-out");
    $finish;
  end

endmodule
