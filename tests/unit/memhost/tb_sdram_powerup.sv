// First SDRAM initialization of the controller from an arbitrary start of its flops.
`timescale 1ns/1ps
module tb_sdram_powerup;

  localparam real SDRAM_PERIOD = 7.0;
  localparam real POWER_UP_NS  = 200000.0;
  localparam real LATER_NS     = 1000.0;

  logic clk = 1'b0;

  always #(SDRAM_PERIOD / 2.0) clk = !clk;

  // RESET
  // The reset reaches the controller through a synchronizer from a level with a configuration
  // value, as on the board, so the first edges see whatever the chain held at the start.
  logic power_on = 1'b1;
  logic rst;

  c2c_reset_sync reset_sync (.clk, .rst_in(power_on), .rst_out(rst));

  // DUT
  logic        init_done, cmd_ready, wdata_pop, rdata_push, rdata_last, wresp_push;
  logic [63:0] rdata;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [7:0]  sdram_dqm;
  logic [63:0] sdram_dq_out, sdram_dq_hiz;

  c2c_sdram_ctrl dut (
    .clk, .rst, .clk_capture(clk), .enable(1'b0), .init_done,
    .cmd_valid(1'b0), .cmd_ready, .cmd_write(1'b0), .cmd_addr(25'd0), .cmd_len(10'd0),
    .wdata_count(11'd0), .wdata_valid(1'b0), .wdata(64'd0), .wdata_pop,
    .rdata_level(11'd0), .rdata_push, .rdata, .rdata_last,
    .wresp_space(1'b1), .wresp_push,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_hiz, .sdram_dq_in(64'd0)
  );

  // DEPOSITED START
  // +deposit=done starts with init_done set, +deposit=sequencer one cycle before the sequencer
  // sets it. Both start with the reset chain clear, so the first edge sees no reset.
  string deposit;

  initial begin
    if ($value$plusargs("deposit=%s", deposit)) begin
      reset_sync.chain = '0;
      if (deposit == "done") begin
        dut.init_done = 1'b1;
      end else if (deposit == "sequencer") begin
        dut.init_done  = 1'b0;
        dut.state      = dut.ST_INIT_WAIT;
        dut.after_wait = dut.ST_IDLE;
        dut.wait_count = '0;
      end else begin
        $display("FAIL unknown deposit %s", deposit);
        $finish;
      end
      $display("INFO deposit %s", deposit);
    end
  end

  // COMMAND MONITOR
  // The first command with CS low after the reset release, and the rise of init_done. The
  // release time is taken by the sequence, because a random start can show an edge on rst at
  // time zero.
  realtime released_at = -1.0;
  realtime command_at = -1.0;
  realtime done_at = -1.0;

  always @(posedge clk) begin
    if (released_at >= 0.0 && command_at < 0.0 && !sdram_cs_n &&
        {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111)
      command_at = $realtime;
    if (released_at >= 0.0 && done_at < 0.0 && init_done) done_at = $realtime;
  end

  task automatic release_reset();
    released_at = -1.0;
    command_at = -1.0;
    done_at = -1.0;
    power_on <= 1'b0;
    @(negedge rst);
    released_at = $realtime;
    wait (done_at >= 0.0);
    repeat (10) @(posedge clk);
  endtask

  // RESULTS
  `include "check_results.svh"

  task automatic report(input string name);
    $display("INFO %s: first command %0.3f us and init_done %0.3f us after the reset release",
             name, (command_at - released_at) / 1000.0, (done_at - released_at) / 1000.0);
  endtask

  // SEQUENCE
  initial begin
    repeat (20) @(posedge clk);
    release_reset();
    report("first initialization");
    check("first initialization: no command within 200 us of the reset release",
          command_at - released_at >= POWER_UP_NS);
    check("first initialization: init_done 200 us or more after the reset release",
          done_at - released_at >= POWER_UP_NS);
    check("first initialization: CKE high, powered recorded", sdram_cke && dut.powered);

    // A reset of the domain alone gives the short initialization
    power_on <= 1'b1;
    repeat (10) @(posedge clk);
    release_reset();
    report("later initialization");
    check("later initialization: init_done within 1 us of the reset release",
          done_at - released_at < LATER_NS);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
