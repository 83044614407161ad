// Remote reset stretch of the board reset control: the core reset is held for exactly 64 oscillator cycles.
`timescale 1ps / 1ps
module tb_remote_hold;

  logic clk_ref = 1'b0;
  logic clk_core = 1'b0;
  logic remote_reset_req = 1'b0;
  logic rst_core, por;
  int   hold_cycles = 0;
  int   failures = 0;

  always #20000 clk_ref = !clk_ref;
  always #10000 clk_core = !clk_core;

  c2c_reset_ctrl #(.POR_CYCLES_LOG2(4)) dut (
    .clk_ref           (clk_ref),
    .button_n          (1'b1),
    .pll0_lock         (1'b1),
    .pll1_lock         (1'b1),
    .clk_tx_left       (clk_core),
    .clk_tx_right      (clk_core),
    .clk_rx_left       (clk_core),
    .clk_rx_right      (clk_core),
    .clk_core          (clk_core),
    .clk_sdram         (clk_core),
    .clk_host          (clk_core),
    .rx_lane_reset_req (2'b00),
    .remote_reset_req  (remote_reset_req),
    .domain_reset_req  (6'b0),
    .tx_eclk_stop      (),
    .tx_div_rst        (),
    .rx_eclk_stop      (),
    .rx_div_rst        (),
    .rst_tx_left       (),
    .rst_tx_right      (),
    .rst_rx_left       (),
    .rst_rx_right      (),
    .rst_core          (rst_core),
    .rst_sdram         (),
    .rst_host          (),
    .por               (por)
  );

  always @(posedge clk_ref) if (dut.remote_hold) hold_cycles++;

  initial begin
    wait (!por && !rst_core);
    repeat (20) @(posedge clk_core);
    hold_cycles = 0;
    @(posedge clk_core) remote_reset_req <= 1'b1;
    @(posedge clk_core) remote_reset_req <= 1'b0;
    wait (rst_core);
    wait (!rst_core);
    repeat (20) @(posedge clk_ref);
    if (hold_cycles == 64) begin
      $display("PASS remote reset held for %0d oscillator cycles", hold_cycles);
    end else begin
      $display("FAIL remote reset held for %0d oscillator cycles, the specification gives 64", hold_cycles);
      failures++;
    end
    $display("%0d passed, %0d failed", 1 - failures, failures);
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
