// Testbench for the memory arbiter with two random clients and a memory responder.
`timescale 1ns/1ps

// A random memory client that owns one region of words and checks its own responses.
module arb_client #(
  parameter int BASE = 0,
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        run,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [24:0] cmd_addr,
  output logic [9:0]  cmd_len,
  output logic        wdata_valid,
  input  logic        wdata_ready,
  output logic [63:0] wdata,
  input  logic        wresp_valid,
  input  logic        rdata_valid,
  output logic        rdata_ready,
  input  logic [63:0] rdata,
  input  logic        rdata_last,
  input  logic        active
);

  localparam int WORDS = 2048;
  localparam int QUEUE = 1 << 15;

  logic [63:0] expected [WORDS];
  logic        known    [WORDS];
  logic [63:0] beats [QUEUE];
  int          beat_head = 0, beat_tail = 0;
  logic [63:0] reads [QUEUE];
  logic        read_known [QUEUE];
  logic        read_last [QUEUE];
  int          read_head = 0, read_tail = 0;
  int          writes_open = 0;
  int          errors = 0;
  int          commands = 0;
  int          wresps = 0;
  int          read_beats = 0;
  int          seed = SEED;
  logic        gap;

  initial begin
    for (int i = 0; i < WORDS; i++) known[i] = 1'b0;
    cmd_valid = 1'b0;
    wdata_valid = 1'b0;
    rdata_ready = 1'b0;
  end

  // COMMANDS
  always @(posedge clk) begin
    int offset, length;
    logic write;
    if (cmd_valid && cmd_ready) begin
      cmd_valid <= 1'b0;
      commands++;
    end
    if (!active) cmd_valid <= 1'b0;
    if (run && active && (!cmd_valid || cmd_ready) && $urandom(seed) % 4 != 0 &&
        read_tail - read_head < 4000 && beat_tail - beat_head < 4000) begin
      seed = seed + 1;
      write  = $urandom % 2;
      length = $urandom % 8 == 0 ? 512 : 1 + $urandom % 24;
      offset = $urandom % (WORDS - length);
      for (int beat = 0; beat < length; beat++) begin
        if (write) begin
          beats[beat_tail % QUEUE] = {16'(BASE), 16'(offset + beat), $urandom};
          expected[offset + beat] = beats[beat_tail % QUEUE];
          known[offset + beat] = 1'b1;
          beat_tail = beat_tail + 1;
        end else begin
          reads[read_tail % QUEUE] = expected[offset + beat];
          read_known[read_tail % QUEUE] = known[offset + beat];
          read_last[read_tail % QUEUE] = beat == length - 1;
          read_tail = read_tail + 1;
        end
      end
      if (write) writes_open++;
      cmd_valid <= 1'b1;
      cmd_write <= write;
      cmd_addr  <= 25'(BASE + offset);
      cmd_len   <= 10'(length);
    end
  end

  // WRITE DATA, with random gaps
  always @(posedge clk) begin
    if (wdata_valid && wdata_ready) beat_head = beat_head + 1;
    if (!active) beat_head = beat_tail;
    gap = $urandom % 5 == 0;
    wdata_valid <= active && beat_head != beat_tail && !gap;
    wdata       <= beats[beat_head % QUEUE];
  end

  // READ DATA AND RESPONSES
  always @(posedge clk) begin
    if (rdata_valid && rdata_ready) begin
      if (read_head == read_tail) begin
        errors++;
        $display("%0t client %0d: read beat not expected", $time, BASE);
      end else begin
        if (read_known[read_head % QUEUE] && rdata !== reads[read_head % QUEUE]) begin
          errors++;
          if (errors < 5) $display("%0t client %0d: read %h expected %h", $time, BASE, rdata,
                                   reads[read_head % QUEUE]);
        end
        if (rdata_last !== read_last[read_head % QUEUE]) errors++;
        read_head = read_head + 1;
        read_beats++;
      end
    end
    if (wresp_valid) begin
      if (writes_open == 0) begin
        errors++;
        $display("%0t client %0d: write response not expected", $time, BASE);
      end else begin
        writes_open--;
        wresps++;
      end
    end
    if (!active) begin
      // Commands in flight are aborted and their words are unknown from now on.
      read_head = read_tail;
      writes_open = 0;
      for (int i = 0; i < WORDS; i++) known[i] = 1'b0;
    end
    rdata_ready <= $urandom % 4 != 0;
  end

  function automatic logic idle();
    return read_head == read_tail && beat_head == beat_tail && writes_open == 0 && !cmd_valid;
  endfunction

endmodule

module tb_arbiter;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic mem_active = 1'b0;
  logic run = 1'b0;

  always #10 clk = !clk;

  logic        tgt_cmd_valid, tgt_cmd_ready, tgt_cmd_write;
  logic [24:0] tgt_cmd_addr;
  logic [9:0]  tgt_cmd_len;
  logic        tgt_wdata_valid, tgt_wdata_ready;
  logic [63:0] tgt_wdata;
  logic        tgt_wresp_valid, tgt_wresp_error, tgt_rdata_valid, tgt_rdata_ready;
  logic [63:0] tgt_rdata;
  logic        tgt_rdata_last, tgt_rdata_error, tgt_active;

  logic        ini_cmd_valid, ini_cmd_ready, ini_cmd_write;
  logic [24:0] ini_cmd_addr;
  logic [9:0]  ini_cmd_len;
  logic        ini_wdata_valid, ini_wdata_ready;
  logic [63:0] ini_wdata;
  logic        ini_wresp_valid, ini_wresp_error, ini_rdata_valid, ini_rdata_ready;
  logic [63:0] ini_rdata;
  logic        ini_rdata_last, ini_rdata_error, ini_active;

  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [9:0]  mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [63:0] mem_wdata;
  logic        mem_wresp_valid = 1'b0;
  logic        mem_rdata_valid = 1'b0;
  logic        mem_rdata_ready;
  logic [63:0] mem_rdata;
  logic        mem_rdata_last;

  c2c_mem_arbiter dut (
    .clk, .rst,
    .tgt_mem_cmd_valid(tgt_cmd_valid), .tgt_mem_cmd_ready(tgt_cmd_ready),
    .tgt_mem_cmd_write(tgt_cmd_write), .tgt_mem_cmd_addr(tgt_cmd_addr),
    .tgt_mem_cmd_len(tgt_cmd_len), .tgt_mem_wdata_valid(tgt_wdata_valid),
    .tgt_mem_wdata_ready(tgt_wdata_ready), .tgt_mem_wdata(tgt_wdata),
    .tgt_mem_wresp_valid(tgt_wresp_valid), .tgt_mem_wresp_error(tgt_wresp_error),
    .tgt_mem_rdata_valid(tgt_rdata_valid), .tgt_mem_rdata_ready(tgt_rdata_ready),
    .tgt_mem_rdata(tgt_rdata), .tgt_mem_rdata_last(tgt_rdata_last),
    .tgt_mem_rdata_error(tgt_rdata_error), .tgt_mem_active(tgt_active),
    .ini_mem_cmd_valid(ini_cmd_valid), .ini_mem_cmd_ready(ini_cmd_ready),
    .ini_mem_cmd_write(ini_cmd_write), .ini_mem_cmd_addr(ini_cmd_addr),
    .ini_mem_cmd_len(ini_cmd_len), .ini_mem_wdata_valid(ini_wdata_valid),
    .ini_mem_wdata_ready(ini_wdata_ready), .ini_mem_wdata(ini_wdata),
    .ini_mem_wresp_valid(ini_wresp_valid), .ini_mem_wresp_error(ini_wresp_error),
    .ini_mem_rdata_valid(ini_rdata_valid), .ini_mem_rdata_ready(ini_rdata_ready),
    .ini_mem_rdata(ini_rdata), .ini_mem_rdata_last(ini_rdata_last),
    .ini_mem_rdata_error(ini_rdata_error), .ini_mem_active(ini_active),
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata,
    .mem_wresp_valid, .mem_wresp_error(1'b0),
    .mem_rdata_valid, .mem_rdata_ready, .mem_rdata, .mem_rdata_last,
    .mem_rdata_error(1'b0), .mem_active
  );

  arb_client #(.BASE(0), .SEED(11)) target (
    .clk, .run, .cmd_valid(tgt_cmd_valid), .cmd_ready(tgt_cmd_ready),
    .cmd_write(tgt_cmd_write), .cmd_addr(tgt_cmd_addr), .cmd_len(tgt_cmd_len),
    .wdata_valid(tgt_wdata_valid), .wdata_ready(tgt_wdata_ready), .wdata(tgt_wdata),
    .wresp_valid(tgt_wresp_valid), .rdata_valid(tgt_rdata_valid),
    .rdata_ready(tgt_rdata_ready), .rdata(tgt_rdata), .rdata_last(tgt_rdata_last),
    .active(tgt_active)
  );

  arb_client #(.BASE(4096), .SEED(23)) initiator (
    .clk, .run, .cmd_valid(ini_cmd_valid), .cmd_ready(ini_cmd_ready),
    .cmd_write(ini_cmd_write), .cmd_addr(ini_cmd_addr), .cmd_len(ini_cmd_len),
    .wdata_valid(ini_wdata_valid), .wdata_ready(ini_wdata_ready), .wdata(ini_wdata),
    .wresp_valid(ini_wresp_valid), .rdata_valid(ini_rdata_valid),
    .rdata_ready(ini_rdata_ready), .rdata(ini_rdata), .rdata_last(ini_rdata_last),
    .active(ini_active)
  );

  // MEMORY RESPONDER
  // Commands run in order. A write takes its beats, then answers after a random delay;
  // a read streams its beats with random gaps.
  logic [63:0] memory [8192];
  logic        cmd_write_q [64];
  logic [24:0] cmd_addr_q [64];
  logic [9:0]  cmd_len_q [64];
  int          cmd_head = 0, cmd_tail = 0;
  int          beat = 0;
  int          response_delay = 0;
  logic        responding = 1'b0;
  int          address_errors = 0;

  int          wdata_gap = 0;

  assign mem_cmd_ready = mem_active && cmd_tail - cmd_head < 16;
  assign mem_wdata_ready = mem_active && cmd_head != cmd_tail && cmd_write_q[cmd_head % 64] &&
                           !responding && wdata_gap == 0;

  always @(posedge clk) begin
    if (mem_cmd_valid && mem_cmd_ready) begin
      cmd_write_q[cmd_tail % 64] = mem_cmd_write;
      cmd_addr_q[cmd_tail % 64]  = mem_cmd_addr;
      cmd_len_q[cmd_tail % 64]   = mem_cmd_len;
      cmd_tail = cmd_tail + 1;
    end
    mem_wresp_valid <= 1'b0;
    if (mem_wdata_valid && mem_wdata_ready) begin
      if (16'(mem_wdata[63:48] + mem_wdata[47:32]) != 16'(cmd_addr_q[cmd_head % 64] + beat))
        address_errors++;
      memory[cmd_addr_q[cmd_head % 64] + beat] = mem_wdata;
      beat++;
      if (beat == cmd_len_q[cmd_head % 64]) begin
        responding = 1'b1;
        response_delay = $urandom % 6;
      end
    end else if (responding) begin
      if (response_delay == 0) begin
        mem_wresp_valid <= 1'b1;
        responding = 1'b0;
        beat = 0;
        cmd_head = cmd_head + 1;
      end else begin
        response_delay--;
      end
    end
    if (mem_rdata_valid && mem_rdata_ready) begin
      beat++;
      if (beat == cmd_len_q[cmd_head % 64]) begin
        beat = 0;
        cmd_head = cmd_head + 1;
      end
    end
    wdata_gap = $urandom % 4 == 0;
    if (!mem_active) begin
      cmd_head = cmd_tail;
      beat = 0;
      responding = 1'b0;
    end
    if (cmd_head != cmd_tail && !cmd_write_q[cmd_head % 64] && $urandom % 4 != 0) begin
      mem_rdata_valid <= 1'b1;
      mem_rdata       <= memory[cmd_addr_q[cmd_head % 64] + beat];
      mem_rdata_last  <= beat == cmd_len_q[cmd_head % 64] - 1;
    end else begin
      mem_rdata_valid <= 1'b0;
    end
  end

  // GRANT ORDER
  // While both clients keep a command waiting, grants must alternate.
  int  same_in_row = 0;
  int  worst_same = 0;
  logic last_client;
  int  both_waiting_grants = 0;

  always @(posedge clk) begin
    if ((tgt_cmd_valid && tgt_cmd_ready) || (ini_cmd_valid && ini_cmd_ready)) begin
      if (dut.tgt_request && dut.ini_request) begin
        both_waiting_grants++;
        if (ini_cmd_ready == last_client) begin
          same_in_row++;
          if (same_in_row > worst_same) worst_same = same_in_row;
        end else begin
          same_in_row = 0;
        end
      end
      last_client = ini_cmd_ready;
    end
  end

  // RESULTS
  `include "check_results.svh"

  task automatic settle();
    int cycles;
    run = 1'b0;
    cycles = 0;
    while (!(target.idle() && initiator.idle()) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  int   target_commands, initiator_commands;
  logic failed_reset_take = 1'b0;

  initial begin
    mem_active = 1'b1;
    run = 1'b1;
    repeat (5) begin
      @(posedge clk);
      if (tgt_cmd_ready || ini_cmd_ready) failed_reset_take = 1'b1;
    end
    check("no command taken while in reset", !failed_reset_take && tgt_cmd_valid);
    check("no unknown control output in reset",
          (^{mem_cmd_valid, mem_cmd_write, mem_cmd_addr, mem_cmd_len,
                       mem_wdata_valid, mem_rdata_ready, tgt_cmd_ready, ini_cmd_ready,
                       tgt_wdata_ready, ini_wdata_ready, tgt_rdata_valid, ini_rdata_valid,
                       tgt_wresp_valid, ini_wresp_valid}) !== 1'bx);
    rst <= 1'b0;
    @(posedge clk);
    check("command taken in the first cycle after reset", tgt_cmd_ready || ini_cmd_ready);
    repeat (30000) @(posedge clk);
    settle();
    $display("INFO target %0d commands, initiator %0d commands, %0d grants with both waiting",
             target.commands, initiator.commands, both_waiting_grants);
    check("read data to the issuing client, in order", target.errors == 0 &&
          initiator.errors == 0 && target.read_beats > 1000 && initiator.read_beats > 1000);
    check("write data routed in command order", address_errors == 0);
    check("one write response per write, to its client", target.wresps > 50 &&
          initiator.wresps > 50 && target.writes_open == 0 && initiator.writes_open == 0);
    check("round-robin grants alternate", worst_same == 0 && both_waiting_grants > 20);

    // ABORT IN MID-TRAFFIC
    run = 1'b1;
    repeat (3000) @(posedge clk);
    mem_active = 1'b0;
    repeat (1) @(posedge clk);
    check("active passed to both clients", tgt_active == 1'b0 && ini_active == 1'b0);
    check("no command taken while inactive", !tgt_cmd_ready && !ini_cmd_ready);
    repeat (20) @(posedge clk);
    check("routing queues dropped", dut.write_head == dut.write_tail &&
          dut.read_head == dut.read_tail && dut.response_head == dut.response_tail &&
          !dut.mem_cmd_valid);
    mem_active = 1'b1;
    repeat (20000) @(posedge clk);
    settle();
    check("traffic exact after the abort", target.errors == 0 && initiator.errors == 0 &&
          address_errors == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
