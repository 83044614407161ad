// Deadline of the first SDRAM initialization, seen at the memory engine's two ports.
`timescale 1ns/1ps
module tb_sdram_deadline;
  import c2c_board_pkg::*;

  localparam int DEADLINE = 20000;   // core cycles from the end of power-on, 400 us at 50 MHz

  localparam logic [7:0] MEM_CTRL   = 8'h00;
  localparam logic [7:0] MEM_STATUS = 8'h01;
  localparam logic [7:0] MEM_ADDR   = 8'h02;
  localparam logic [7:0] MEM_LENGTH = 8'h03;
  localparam logic [7:0] MEM_SEED   = 8'h04;
  localparam logic [7:0] MEM_BASE   = 8'h05;
  localparam logic [7:0] MEM_DIFF   = 8'h09;
  localparam int         OP_FILL    = 1;
  localparam int         OP_CHECK   = 2;

  localparam logic [24:0] SUB_WORD    = 25'h0180040;
  localparam logic [27:0] ENGINE_ADDR = 28'h0900000;

  // CLOCK, RESETS AND THE SDRAM
  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  logic por = 1'b1;
  logic sdram_up = 1'b0;

  always #10 clk_core = ~clk_core;

  int since_por = 0;   // core cycles since power-on ended

  always @(posedge clk_core) since_por <= por ? 0 : since_por + 1;

  // DUT AND BRIDGE
  logic        reg_req_valid = 1'b0, reg_req_ready, reg_req_write = 1'b0;
  logic [7:0]  reg_req_offset = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid, reg_rsp_error;
  logic [31:0] reg_rsp_rdata;

  logic        sub_mem_cmd_valid = 1'b0, sub_mem_cmd_ready, sub_mem_cmd_write = 1'b1;
  logic [24:0] sub_mem_cmd_addr = SUB_WORD;
  logic [9:0]  sub_mem_cmd_len = 10'd8;
  logic        sub_mem_wdata_valid = 1'b0, sub_mem_wdata_ready;
  logic [63:0] sub_mem_wdata = '0;
  logic        sub_mem_wresp_valid, sub_mem_wresp_error;
  logic        sub_mem_rdata_valid, sub_mem_rdata_ready = 1'b1;
  logic [63:0] sub_mem_rdata;
  logic        sub_mem_rdata_last, sub_mem_rdata_error, sub_mem_active;

  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [9:0]  mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [63:0] mem_wdata;
  logic        mem_wresp_valid, mem_wresp_error;
  logic        mem_rdata_valid, mem_rdata_ready;
  logic [63:0] mem_rdata;
  logic        mem_rdata_last, mem_rdata_error, mem_active;

  // The bridge's crossing has no value before the resets act, so a start can find mem_active
  // high. The bench models that with a flop of no declared value that rst_core clears.
  logic bridge_active;
  logic start_active;

  always @(posedge clk_core) if (rst_core) start_active <= 1'b0;

  assign mem_active = bridge_active || start_active;

  c2c_mem_engine dut (.*);

  tb_mem_bridge bridge (
    .clk        (clk_core),
    .mem_active (bridge_active),
    .*
  );

  // RESULTS
  string test_name;
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;

  function automatic void error(input string message);
    $display("  error: %s (cycle %0d after power-on)", message, since_por);
    errors++;
  endfunction

  function automatic void claim(input string text);
    if (errors == 0) begin
      $display("PASS %s: %s", test_name, text);
      passed++;
    end else begin
      $display("FAIL %s: %s (%0d errors)", test_name, text, errors);
      failed++;
    end
    errors = 0;
  endfunction

  // MONITOR
  // The cycles in which the subsystem first sees the port inactive, the bridge first reports it
  // active and the engine first offers the bridge a command, all after the first power-on
  bit powered = 1'b0;
  int fall_cycle = -1;
  int rise_cycle = -1;
  int command_cycle = -1;

  always @(posedge clk_core) begin
    if (powered && !por && !sub_mem_active && fall_cycle < 0) fall_cycle = since_por;
    if (powered && !por && bridge_active && rise_cycle < 0) rise_cycle = since_por;
    if (powered && !por && mem_cmd_valid && command_cycle < 0) command_cycle = since_por;
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk_core);
    reg_req_valid  = 1'b1;
    reg_req_write  = write;
    reg_req_offset = offset;
    reg_req_wdata  = wdata;
    @(negedge clk_core);
    reg_req_valid = 1'b0;
    if (!reg_rsp_valid) error($sformatf("no response to the access at 0x%02h", offset));
    if (reg_rsp_error) error($sformatf("access at 0x%02h answered with an error", offset));
    rdata = reg_rsp_rdata;
  endtask

  task automatic engine_start(input int operation, input logic [28:0] length, input logic [31:0] seed);
    logic [31:0] unused;
    reg_access(1'b1, MEM_ADDR, {4'd0, ENGINE_ADDR}, unused);
    reg_access(1'b1, MEM_LENGTH, {3'd0, length}, unused);
    reg_access(1'b1, MEM_SEED, seed, unused);
    reg_access(1'b1, MEM_BASE, {4'd0, ENGINE_ADDR}, unused);
    reg_access(1'b1, MEM_CTRL, 32'(operation), unused);
  endtask

  task automatic engine_status(output logic [31:0] status);
    reg_access(1'b0, MEM_STATUS, '0, status);
  endtask

  // Waits for the engine to end and checks its outcome: cause 0 for good, 3 for aborted.
  task automatic engine_end(input int limit, input int cause, input string what);
    logic [31:0] status;
    int waited = 0;
    do begin
      repeat (20) @(negedge clk_core);
      waited += 20;
      engine_status(status);
    end while (status[0] && waited < limit);
    if (status[0]) error($sformatf("%s still busy after %0d cycles", what, limit));
    else if (!status[1] || status[2] != (cause != 0) || int'(status[6:4]) != cause)
      error($sformatf("%s ended with MEM_STATUS 0x%03h, expected done and cause %0d", what, status, cause));
  endtask

  // SUBSYSTEM WRITE
  // Offered until taken, or dropped when the subsystem sees its port inactive, as the target and
  // the initiator do.
  task automatic sub_write(input logic [31:0] seed, output bit taken);
    @(negedge clk_core);
    sub_mem_cmd_valid = 1'b1;
    forever begin
      #1;
      if (sub_mem_cmd_ready || !sub_mem_active) break;
      @(negedge clk_core);
    end
    taken = sub_mem_cmd_ready;
    @(negedge clk_core);
    sub_mem_cmd_valid = 1'b0;
    if (!taken) return;
    for (int k = 0; k < 8; k++) begin
      sub_mem_wdata_valid = 1'b1;
      sub_mem_wdata = c2c_mem_pattern_word(seed, SUB_WORD, SUB_WORD + 25'(k));
      #1;
      while (!sub_mem_wdata_ready) begin
        @(negedge clk_core);
        #1;
      end
      @(negedge clk_core);
    end
    sub_mem_wdata_valid = 1'b0;
    do @(negedge clk_core); while (!sub_mem_wresp_valid);
  endtask

  function automatic int sub_differ(input logic [31:0] seed);
    int count = 0;
    for (int k = 0; k < 8; k++)
      if (bridge.peek(SUB_WORD + 25'(k)) !== c2c_mem_pattern_word(seed, SUB_WORD, SUB_WORD + 25'(k))) count++;
    return count;
  endfunction

  task automatic at_cycle(input int cycle);
    while (since_por < cycle) @(negedge clk_core);
  endtask

  task automatic power_on();
    por = 1'b1;
    rst_core = 1'b1;
    repeat (8) @(negedge clk_core);
    por = 1'b0;
    rst_core = 1'b0;
    powered = 1'b1;
    @(negedge clk_core);
  endtask

  // The first edges come before the reset synchronizers assert por and rst_core. +start_active
  // deposits mem_active high there, and a random start gives the engine and the crossing
  // arbitrary values.
  task automatic start_before_resets();
    por = 1'b0;
    rst_core = 1'b0;
    if ($test$plusargs("start_active")) start_active = 1'b1;
    #1;
    $display("INFO start: mem_active %0b before power-on", mem_active);
    repeat (4) @(negedge clk_core);
  endtask

  function automatic void expect_fall(input int after, input string what);
    if (fall_cycle < after + DEADLINE || fall_cycle > after + DEADLINE + 2)
      error($sformatf("sub_mem_active fell %0d cycles after power-on, expected %0d", fall_cycle, after + DEADLINE));
    else
      $display("  %s: sub_mem_active fell %0d cycles after power-on", what, fall_cycle);
  endfunction

  // CASES
  // The SDRAM stays in reset past the deadline and initializes later.
  task automatic test_held();
    logic [31:0] status;
    bit          taken;

    fork
      sub_write(32'h5EED_0001, taken);
      begin
        at_cycle(100);
        engine_start(OP_FILL, 29'h1000, 32'h1417);
      end
    join
    expect_fall(0, "held");
    if (taken) error("the subsystem's write was taken while the SDRAM was in reset");
    if (bridge.cmd_count != 0) error($sformatf("%0d commands reached the bridge", bridge.cmd_count));
    engine_end(100, 3, "fill waiting at the deadline");
    claim("at the deadline the waiting write is dropped and the waiting fill ends with cause 3");

    engine_start(OP_CHECK, 29'h1000, 32'h1417);
    repeat (4) @(negedge clk_core);
    engine_status(status);
    if (status[0] || status[2:1] != 2'b11 || status[6:4] != 3'd3)
      error($sformatf("check after the deadline has MEM_STATUS 0x%03h", status));
    claim("a check started after the deadline ends at once with cause 3");

    at_cycle(30000);
    sdram_up = 1'b1;
    wait (mem_active);
    #1;
    if (!sub_mem_active) error("sub_mem_active low while mem_active is high");
    sub_write(32'h5EED_0002, taken);
    if (!taken || sub_differ(32'h5EED_0002) != 0) error("the subsystem's write after the return is not exact");
    engine_start(OP_FILL, 29'h1000, 32'h2718);
    engine_end(5000, 0, "fill after the return");
    engine_start(OP_CHECK, 29'h1000, 32'h2718);
    engine_end(5000, 0, "check after the return");
    reg_access(1'b0, MEM_DIFF, '0, status);
    if (status != 0) error($sformatf("check after the return counts %0d differing bytes", status));
    claim("when the SDRAM initializes after the deadline, mem_active rises and traffic is exact");
  endtask

  // The SDRAM initializes before the deadline, and a later fall of mem_active passes through.
  task automatic test_early();
    bit taken;

    fork
      sub_write(32'h5EED_0003, taken);
      begin
        at_cycle(100);
        engine_start(OP_FILL, 29'h1000, 32'h3141);
      end
      begin
        at_cycle(10000);
        sdram_up = 1'b1;
      end
    join
    engine_end(5000, 0, "fill waiting for the initialization");
    if (!taken || sub_differ(32'h5EED_0003) != 0) error("the waiting subsystem write is not exact");
    at_cycle(DEADLINE + 1000);
    if (fall_cycle >= 0) error($sformatf("sub_mem_active fell %0d cycles after power-on", fall_cycle));
    claim("an initialization before the deadline completes the waiting write and fill, and the deadline does nothing");

    sdram_up = 1'b0;
    wait (!mem_active);
    #1;
    if (sub_mem_active) error("sub_mem_active high while mem_active is low");
    claim("a later fall of mem_active reaches the subsystem in the same cycle");
  endtask

  // A core reset in the wait leaves the count running.
  task automatic test_core_reset();
    at_cycle(5000);
    rst_core = 1'b1;
    repeat (8) @(negedge clk_core);
    rst_core = 1'b0;
    at_cycle(DEADLINE + 100);
    expect_fall(0, "core reset");
    claim("a core reset at 5000 cycles leaves the deadline at its count from power-on");
  endtask

  // Power-on again in the wait restarts the count, as it restarts the initialization.
  task automatic test_power_on_again();
    at_cycle(8000);
    power_on();
    at_cycle(DEADLINE + 100);
    expect_fall(0, "power-on again");
    claim("power-on asserted again at 8000 cycles restarts the count");
  endtask

  // A start with mem_active high before power-on leaves the hold to the real rise or the deadline.
  task automatic test_start(input bit sdram_early);
    if (!dut.first_init) error("first_init cleared before the end of power-on");
    claim("the first initialization is still held after power-on");

    if (sdram_early) begin
      test_early();
      if (command_cycle < 0 || command_cycle < rise_cycle)
        error($sformatf("first command at cycle %0d, mem_active rose at %0d", command_cycle, rise_cycle));
      else
        $display("  start: mem_active rose %0d cycles after power-on, first command at %0d",
                 rise_cycle, command_cycle);
      claim("the first command waits for the rise of mem_active");
    end else begin
      test_held();
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    fork
      begin
        #(60_000 * 20);
        $display("FAIL %s: time limit", test_name);
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    if (test_name.substr(0, 5) == "start_") start_before_resets();
    power_on();
    case (test_name)
      "held":           test_held();
      "early":          test_early();
      "core_reset":     test_core_reset();
      "power_on_again": test_power_on_again();
      "start_held":     test_start(1'b0);
      "start_early":    test_start(1'b1);
      default: begin
        $display("FAIL unknown test %s", test_name);
        failed++;
      end
    endcase
    if (bridge.violations != 0) begin
      errors += bridge.violations;
      claim("the bridge model saw no breach of the port rules");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
