// Memory engine between a subsystem-side client and a behavioural speed bridge.
`timescale 1ns/1ps
module tb_mem_engine;
  import c2c_board_pkg::*;

  // REGISTER OFFSETS
  localparam logic [7:0] MEM_CTRL         = 8'h00;
  localparam logic [7:0] MEM_STATUS       = 8'h01;
  localparam logic [7:0] MEM_ADDR         = 8'h02;
  localparam logic [7:0] MEM_LENGTH       = 8'h03;
  localparam logic [7:0] MEM_SEED         = 8'h04;
  localparam logic [7:0] MEM_BASE         = 8'h05;
  localparam logic [7:0] MEM_DATA_LO      = 8'h06;
  localparam logic [7:0] MEM_DATA_HI      = 8'h07;
  localparam logic [7:0] MEM_WORDS        = 8'h08;
  localparam logic [7:0] MEM_DIFF_BYTES   = 8'h09;
  localparam logic [7:0] MEM_FIRST_ADDR   = 8'h0A;
  localparam logic [7:0] MEM_FIRST_XOR_LO = 8'h0B;
  localparam logic [7:0] MEM_FIRST_XOR_HI = 8'h0C;
  localparam logic [7:0] METER_SNAPSHOT   = 8'h10;
  localparam logic [7:0] METER_WRITE_LO   = 8'h12;
  localparam logic [7:0] METER_WRITE_HI   = 8'h13;
  localparam logic [7:0] METER_READ_LO    = 8'h14;
  localparam logic [7:0] METER_READ_HI    = 8'h15;
  localparam logic [7:0] METER_CYCLES_LO  = 8'h16;
  localparam logic [7:0] METER_CYCLES_HI  = 8'h17;

  localparam int OP_FILL  = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_READ  = 3;
  localparam int OP_WRITE = 4;

  localparam int CAUSE_RANGE     = 1;
  localparam int CAUSE_ALIGNMENT = 2;
  localparam int CAUSE_ABORTED   = 3;
  localparam int CAUSE_UNKNOWN   = 4;

  // The subsystem client works in its own region, apart from every engine range.
  localparam logic [24:0] SUB_FIRST_WORD = 25'h0180000;
  localparam int          SUB_WORDS      = 32768;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  logic por = 1'b1;
  logic sdram_up = 1'b0;

  always #10 clk_core = ~clk_core;

  longint cycle = 0;
  longint since_reset = 0;   // as a counter cleared by the core reset would hold it

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    since_reset <= rst_core ? 0 : since_reset + 1;
  end

  // DUT
  logic        reg_req_valid = 1'b0, reg_req_ready, reg_req_write = 1'b0;
  logic [7:0]  reg_req_offset = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid, reg_rsp_error;
  logic [31:0] reg_rsp_rdata;

  logic        sub_mem_cmd_valid = 1'b0, sub_mem_cmd_ready, sub_mem_cmd_write = 1'b0;
  logic [24:0] sub_mem_cmd_addr = '0;
  logic [9:0]  sub_mem_cmd_len = '0;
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

  c2c_mem_engine dut (.*);

  tb_mem_bridge bridge (
    .clk (clk_core),
    .*
  );

  // RESULTS
  string test_name;
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;   // since the last claim

  function automatic void error(input string message);
    $display("  error: %s (cycle %0d)", message, cycle);
    errors++;
  endfunction

  // Breaches of the port rules are counted apart and reported by the last claim of a test.
  int protocol_errors = 0;

  function automatic void protocol_error(input string message);
    $display("  error: %s (cycle %0d)", message, cycle);
    protocol_errors++;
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

  task automatic finish();
    errors += protocol_errors + bridge.violations;
    claim($sformatf("port rules held for %0d bridge commands and %0d register requests",
                    bridge.cmd_count, reg_accept_count));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  task automatic abort(input string message);
    $display("FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    failed++;
    finish();
  endtask

  function automatic void check_eq(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) error($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  // PATTERN FORMULA
  // Written from the formula of the interface on byte addresses, apart from the package function.
  function automatic logic [63:0] formula_word(input logic [31:0] seed, input logic [27:0] base,
                                               input logic [27:0] address);
    logic [27:0] offset;
    logic [31:0] i, x, y;
    offset = address - base;
    i = {4'd0, offset} >> 3;
    x = seed ^ i;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return {y ^ 32'h6A09E667, x};
  endfunction

  function automatic logic [63:0] pattern(input logic [31:0] seed, input logic [27:0] base, input logic [27:0] address);
    return c2c_mem_pattern_word(seed, base[27:3], address[27:3]);
  endfunction

  function automatic int differing_bytes(input logic [63:0] a, input logic [63:0] b);
    int count = 0;
    for (int lane = 0; lane < 8; lane++) if (a[lane*8 +: 8] != b[lane*8 +: 8]) count++;
    return count;
  endfunction

  // MONITORS
  int     reg_accept_count = 0;
  int     reg_rsp_count = 0;
  logic [31:0] rsp_rdata;
  logic   rsp_error;
  longint accept_since_reset, rsp_since_reset;
  longint accept_write_beats, accept_read_beats, rsp_write_beats, rsp_read_beats;

  logic [63:0] sub_shadow [int unsigned];
  logic [63:0] sub_expect_data [$];
  bit          sub_expect_last [$];
  bit          sub_log_write [$];
  logic [24:0] sub_log_addr [$];
  int          sub_log_len [$];
  longint      sub_offer_cycle = -1;
  int          sub_late_accepts = 0;
  int          sub_held_accepts = 0;   // late while 16 reads or 16 writes were owed
  bit          sub_offer_held = 0;
  longint      sub_write_beats = 0;
  longint      sub_read_beats = 0;
  int          sub_writes_done = 0;
  int          sub_wresp_count = 0;
  int          sub_reads_done = 0;
  int          sub_reads_issued = 0;
  int          sub_writes_issued = 0;

  always @(posedge clk_core) begin
    // register port
    if (rst_core) reg_rsp_count = reg_accept_count;
    else begin
      if (reg_rsp_valid) begin
        if (reg_rsp_count >= reg_accept_count) protocol_error("register response with no request waiting for it");
        else reg_rsp_count++;
        rsp_rdata       = reg_rsp_rdata;
        rsp_error       = reg_rsp_error;
        rsp_since_reset = since_reset;
        rsp_write_beats = sub_write_beats;
        rsp_read_beats  = sub_read_beats;
      end
      if (reg_req_valid && reg_req_ready) begin
        reg_accept_count++;
        accept_since_reset = since_reset;
        accept_write_beats = sub_write_beats;
        accept_read_beats  = sub_read_beats;
      end
    end

    // subsystem commands, in their order, and the data their reads must return
    if (sub_mem_cmd_valid && sub_mem_cmd_ready) begin
      sub_log_write.push_back(sub_mem_cmd_write);
      sub_log_addr.push_back(sub_mem_cmd_addr);
      sub_log_len.push_back(int'(sub_mem_cmd_len));
      if (sub_offer_cycle != cycle && sub_offer_held) sub_held_accepts++;
      else if (sub_offer_cycle != cycle) sub_late_accepts++;
      if (sub_mem_cmd_write) sub_writes_issued++;
      else sub_reads_issued++;
      if (!sub_mem_cmd_write)
        for (int k = 0; k < int'(sub_mem_cmd_len); k++) begin
          automatic logic [24:0] word = sub_mem_cmd_addr + 25'(k);
          sub_expect_data.push_back(sub_shadow.exists(int'(word)) ? sub_shadow[int'(word)] : bridge.peek(word));
          sub_expect_last.push_back(k == int'(sub_mem_cmd_len) - 1);
        end
    end

    if (sub_mem_wdata_valid && sub_mem_wdata_ready) sub_write_beats++;

    if (sub_mem_rdata_valid && sub_mem_rdata_ready) begin
      sub_read_beats++;
      if (sub_expect_data.size() == 0) error("subsystem read beat with no read owed");
      else begin
        automatic logic [63:0] expected = sub_expect_data.pop_front();
        automatic bit          last     = sub_expect_last.pop_front();
        if (sub_mem_rdata !== expected || sub_mem_rdata_last !== last)
          error($sformatf("subsystem read beat 0x%016h last %0b, expected 0x%016h last %0b",
                          sub_mem_rdata, sub_mem_rdata_last, expected, last));
        if (last) sub_reads_done++;
      end
      if (sub_mem_rdata_error !== 1'b0) error("subsystem read beat with the error flag");
    end

    if (sub_mem_wresp_valid) begin
      sub_wresp_count++;
      if (sub_wresp_count > sub_writes_done) error("subsystem write response before its write's last beat");
      if (sub_mem_wresp_error !== 1'b0) error("subsystem write response with the error flag");
    end
  end

  // REGISTER PORT
  // One process drives the port, and the tasks below post their requests to it. Concurrent
  // branches of a test take turns, and the tasks stay small where Verilator inlines them.
  int          tickets_issued = 0;   // turns are taken in order of asking
  int          ticket_serving = 0;
  bit          job_write;
  logic [7:0]  job_offset;
  logic [31:0] job_wdata, job_rdata;
  bit          job_error;
  int          jobs_posted = 0;
  int          jobs_done = 0;

  // A request posted at a falling edge is presented 1 ns later, so it meets the next rising edge.
  initial forever begin
    int waited, expected;
    @(negedge clk_core);
    #1;
    if (jobs_posted == jobs_done) continue;
    reg_req_valid  = 1'b1;
    reg_req_write  = job_write;
    reg_req_offset = job_offset;
    reg_req_wdata  = job_wdata;
    waited = 0;
    forever begin
      #1;
      if (reg_req_ready) break;
      @(negedge clk_core);
      #1;
      if (++waited > 5000) abort($sformatf("register request at 0x%02h never accepted", job_offset));
    end
    expected = reg_accept_count + 1;
    @(posedge clk_core);
    @(negedge clk_core);
    reg_req_valid = 1'b0;
    waited = 0;
    while (reg_rsp_count < expected) begin
      @(negedge clk_core);
      if (++waited > 5000) abort($sformatf("register request at 0x%02h never answered", job_offset));
    end
    job_rdata = rsp_rdata;
    job_error = rsp_error;
    jobs_done++;
  end

  task automatic reg_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit failed_access);
    int ticket = tickets_issued++;
    while (ticket_serving != ticket) @(negedge clk_core);
    job_write  = write;
    job_offset = offset;
    job_wdata  = wdata;
    jobs_posted++;
    while (jobs_done != jobs_posted) @(negedge clk_core);
    rdata = job_rdata;
    failed_access = job_error;
    ticket_serving++;
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    bit nak;
    reg_access(1'b1, offset, data, unused, nak);
    if (nak) error($sformatf("write of 0x%0h to 0x%02h answered with an error", data, offset));
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] data);
    bit nak;
    reg_access(1'b0, offset, '0, data, nak);
    if (nak) error($sformatf("read of 0x%02h answered with an error", offset));
  endtask

  task automatic reg_read64(input logic [7:0] offset, output logic [63:0] data);
    logic [31:0] low, high;
    reg_read(offset, low);
    reg_read(offset + 8'd1, high);
    data = {high, low};
  endtask

  // ENGINE
  task automatic engine_start(input int op, input logic [27:0] addr, input logic [28:0] length,
                              input logic [31:0] seed, input logic [27:0] base);
    reg_write(MEM_ADDR, {4'd0, addr});
    reg_write(MEM_LENGTH, {3'd0, length});
    reg_write(MEM_SEED, seed);
    reg_write(MEM_BASE, {4'd0, base});
    reg_write(MEM_CTRL, op);
  endtask

  // Polls MEM_STATUS until busy clears; the limit is in core cycles.
  task automatic engine_wait(output logic [31:0] status, input longint limit);
    longint start = cycle;
    do begin
      reg_read(MEM_STATUS, status);
      if (cycle - start > limit) abort($sformatf("engine still busy after %0d cycles", limit));
    end while (status[0]);
  endtask

  task automatic engine_run(input int op, input logic [27:0] addr, input logic [28:0] length,
                            input logic [31:0] seed, input logic [27:0] base, output logic [31:0] status);
    engine_start(op, addr, length, seed, base);
    engine_wait(status, 4 * longint'(length / 8) + 20000);
  endtask

  function automatic void expect_status(input logic [31:0] status, input bit error_set, input int cause);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[2] !== error_set || status[6:4] !== 3'(cause))
      error($sformatf("MEM_STATUS 0x%03h: busy %0b done %0b error %0b cause %0d, expected done, error %0b, cause %0d",
                      status, status[0], status[1], status[2], status[6:4], error_set, cause));
  endfunction

  task automatic expect_results(input longint words, input longint diff_bytes, input bit first_valid,
                                input logic [27:0] first_addr, input logic [63:0] first_xor);
    logic [31:0] value;
    logic [63:0] xor_word;
    reg_read(MEM_WORDS, value);
    check_eq("MEM_WORDS", value, words);
    reg_read(MEM_DIFF_BYTES, value);
    check_eq("MEM_DIFF_BYTES", value, diff_bytes);
    reg_read(MEM_FIRST_ADDR, value);
    check_eq("MEM_FIRST_ADDR valid", value[31], first_valid);
    if (first_valid) begin
      check_eq("MEM_FIRST_ADDR", value[27:0], first_addr);
      reg_read64(MEM_FIRST_XOR_LO, xor_word);
      check_eq("MEM_FIRST_XOR", xor_word, first_xor);
    end
  endtask

  // Backdoor comparison of a range with the pattern; also checks that the words around it are untouched.
  function automatic int backdoor_differences(input logic [27:0] addr, input int words, input logic [31:0] seed,
                                              input logic [27:0] base);
    int count = 0;
    for (int k = 0; k < words; k++) begin
      automatic logic [27:0] address = addr + 28'(k * 8);
      if (bridge.peek(address[27:3]) !== pattern(seed, base, address)) begin
        if (count < 4) error($sformatf("word at 0x%07h is 0x%016h, pattern 0x%016h", address,
                                       bridge.peek(address[27:3]), pattern(seed, base, address)));
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check_guards(input logic [27:0] addr, input int words);
    automatic logic [24:0] below = addr[27:3] - 25'd1;
    automatic logic [24:0] above = addr[27:3] + 25'(words);
    if (addr != 0 && bridge.peek(below) !== bridge.unwritten(below)) error("word below the range was written");
    if (addr[27:3] + 25'(words) != 0 && bridge.peek(above) !== bridge.unwritten(above))
      error("word above the range was written");
  endfunction

  // SUBSYSTEM CLIENT
  int sub_valid_percent = 100;
  int sub_ready_percent = 100;

  always @(negedge clk_core) sub_mem_rdata_ready <= $urandom_range(99) < sub_ready_percent;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Holds valid until the edge that takes it; returns just after that edge.
  task automatic sub_cmd_handshake();
    int waited = 0;
    forever begin
      #1;
      if (sub_mem_cmd_ready) break;
      if (sub_reads_issued - sub_reads_done >= 16 || sub_writes_issued - sub_wresp_count >= 16) sub_offer_held = 1;
      @(negedge clk_core);
      if (++waited > 200000) abort("subsystem command never accepted");
    end
    @(posedge clk_core);
  endtask

  task automatic sub_beat_handshake();
    int waited = 0;
    forever begin
      #1;
      if (sub_mem_wdata_ready) break;
      @(negedge clk_core);
      if (++waited > 200000) abort("subsystem write beat never accepted");
    end
    @(posedge clk_core);
  endtask

  // One command and, for a write, its beats. Like the subsystem's arbiter, nothing else is
  // issued until a write's last beat has been taken.
  task automatic sub_command(input bit write, input logic [24:0] addr, input int len);
    logic [63:0] data [$];
    @(negedge clk_core);
    while (!chance(sub_valid_percent)) @(negedge clk_core);
    sub_mem_cmd_valid = 1'b1;
    sub_mem_cmd_write = write;
    sub_mem_cmd_addr  = addr;
    sub_mem_cmd_len   = 10'(len);
    sub_offer_cycle   = cycle;
    sub_offer_held    = 0;
    sub_cmd_handshake();
    @(negedge clk_core);
    sub_mem_cmd_valid = 1'b0;
    if (!write) return;
    for (int k = 0; k < len; k++) begin
      while (!chance(sub_valid_percent)) begin
        sub_mem_wdata_valid = 1'b0;
        @(negedge clk_core);
      end
      sub_mem_wdata_valid = 1'b1;
      sub_mem_wdata = {$urandom(), $urandom()};
      data.push_back(sub_mem_wdata);
      sub_beat_handshake();
      @(negedge clk_core);
    end
    sub_mem_wdata_valid = 1'b0;
    for (int k = 0; k < len; k++) sub_shadow[int'(addr + 25'(k))] = data[k];
    sub_writes_done++;
  endtask

  // The client runs as its own process; sub_traffic hands it a number of random commands.
  int sub_commands_wanted = 0;
  int sub_max_len = 1;

  initial forever begin
    bit write;
    int len, offset;
    while (sub_commands_wanted == 0) @(negedge clk_core);
    write = chance(50);
    len = $urandom_range(sub_max_len, 1);
    offset = $urandom_range(SUB_WORDS - 1, 0);
    if (offset % 512 + len > 512) offset = offset - (offset % 512 + len - 512);
    if (offset + len > SUB_WORDS) offset = SUB_WORDS - len;
    sub_command(write, SUB_FIRST_WORD + 25'(offset), len);
    sub_commands_wanted--;
  end

  task automatic sub_traffic(input int count, input int max_len);
    sub_max_len = max_len;
    sub_commands_wanted = count;
    while (sub_commands_wanted != 0) @(negedge clk_core);
  endtask

  task automatic sub_drain();
    int waited = 0;
    while (sub_wresp_count < sub_writes_done || sub_expect_data.size() != 0) begin
      @(negedge clk_core);
      if (++waited > 100000) abort($sformatf("subsystem still owed %0d write responses and %0d read beats",
                                             sub_writes_done - sub_wresp_count, sub_expect_data.size()));
    end
  endtask

  // The subsystem's commands as the bridge took them, in the subsystem's own region.
  function automatic void check_sub_order();
    int index = 0;
    for (int n = 0; n < bridge.log_addr.size(); n++) begin
      if (bridge.log_addr[n] < SUB_FIRST_WORD || bridge.log_addr[n] >= SUB_FIRST_WORD + 25'(SUB_WORDS)) continue;
      if (index >= sub_log_addr.size()) begin
        error("bridge took a command in the subsystem region that the subsystem never issued");
        return;
      end
      if (bridge.log_write[n] != sub_log_write[index] || bridge.log_addr[n] != sub_log_addr[index] ||
          bridge.log_len[n] != sub_log_len[index]) begin
        error($sformatf("bridge command %0d (write %0b, word 0x%07h, %0d beats) is not subsystem command %0d",
                        n, bridge.log_write[n], bridge.log_addr[n], bridge.log_len[n], index));
        return;
      end
      index++;
    end
    if (index != sub_log_addr.size())
      error($sformatf("bridge took %0d subsystem commands of %0d", index, sub_log_addr.size()));
  endfunction

  function automatic int engine_commands_from(input int first);
    int count = 0;
    for (int n = first; n < bridge.log_addr.size(); n++)
      if (bridge.log_addr[n] < SUB_FIRST_WORD || bridge.log_addr[n] >= SUB_FIRST_WORD + 25'(SUB_WORDS)) count++;
    return count;
  endfunction

  // TESTS
  task automatic test_pattern_formula();
    string path;
    int file, vectors = 0, randoms = 0, count;
    logic [31:0] seed, status;
    logic [27:0] base, address;
    logic [63:0] word;

    // vectors written by run.sh in Python from the interface formula
    if (!$value$plusargs("vectors=%s", path)) abort("no +vectors file");
    file = $fopen(path, "r");
    if (file == 0) abort($sformatf("cannot open %s", path));
    while ($fscanf(file, "%h %h %h %h\n", seed, base, address, word) == 4) begin
      check_eq($sformatf("package word for seed 0x%08h base 0x%07h address 0x%07h", seed, base, address),
               pattern(seed, base, address), word);
      check_eq("bench formula word", formula_word(seed, base, address), word);
      vectors++;
    end
    $fclose(file);
    if (vectors < 32) error($sformatf("only %0d vectors read", vectors));
    claim($sformatf("%0d words of c2c_mem_pattern_word equal the interface formula computed in Python", vectors));

    for (int n = 0; n < 20000; n++) begin
      seed    = $urandom();
      base    = {$urandom()} & 28'hFFFFFF8;
      address = {$urandom()} & 28'hFFFFFF8;
      if (n % 4 == 0) address = base - 28'(8 * $urandom_range(16, 0));
      check_eq($sformatf("package word for seed 0x%08h base 0x%07h address 0x%07h", seed, base, address),
               pattern(seed, base, address), formula_word(seed, base, address));
      randoms++;
    end
    claim($sformatf("%0d random words equal the bench's own formula, a quarter of them below their base", randoms));

    // fill 300 words from a base above the range, so every offset wraps modulo 2^28
    engine_run(OP_FILL, 28'h0123440, 29'd2400, 32'h9E3779B9, 28'h0200008, status);
    expect_status(status, 1'b0, 0);
    count = 0;
    for (int k = 0; k < 300; k++) begin
      address = 28'h0123440 + 28'(8 * k);
      if (bridge.peek(address[27:3]) !== formula_word(32'h9E3779B9, 28'h0200008, address)) count++;
    end
    if (count != 0) error($sformatf("%0d filled words differ from the formula", count));
    check_guards(28'h0123440, 300);
    expect_results(300, 0, 1'b0, '0, '0);
    claim("a fill of 300 words below its base writes the formula's words, MEM_WORDS 300");
  endtask

  task automatic test_fill_check_2m();
    localparam logic [27:0] ADDR = 28'h0400000;
    localparam int          WORDS = 262144;
    localparam logic [31:0] SEED = 32'h1234ABCD;
    localparam int          BAD_WORD = 100003;
    logic [31:0] status;
    logic [27:0] bad_addr;
    longint start;
    int count;

    start = cycle;
    engine_run(OP_FILL, ADDR, 29'h200000, SEED, ADDR, status);
    expect_status(status, 1'b0, 0);
    count = backdoor_differences(ADDR, WORDS, SEED, ADDR);
    check_guards(ADDR, WORDS);
    expect_results(WORDS, 0, 1'b0, '0, '0);
    claim($sformatf("fill of 2 MB: %0d words by backdoor, %0d differ, MEM_WORDS %0d, in %0d cycles",
                    WORDS, count, WORDS, cycle - start));

    bad_addr = ADDR + 28'(BAD_WORD * 8);
    bridge.poke(bad_addr[27:3], bridge.peek(bad_addr[27:3]) ^ 64'h0000_FF00_0000_0000);
    start = cycle;
    engine_run(OP_CHECK, ADDR, 29'h200000, SEED, ADDR, status);
    expect_status(status, 1'b0, 0);
    expect_results(WORDS, 1, 1'b1, bad_addr, 64'h0000_FF00_0000_0000);
    claim($sformatf("check of 2 MB with byte 5 of the word at 0x%07h inverted: 1 byte differs there, XOR in lane 5, MEM_WORDS %0d, in %0d cycles",
                    bad_addr, WORDS, cycle - start));
  endtask

  task automatic test_fill_check_stalls();
    localparam logic [27:0] ADDR = 28'h0A00FE8;
    localparam logic [28:0] LENGTH = 29'h4018;
    localparam int          WORDS = 'h4018 / 8;
    localparam logic [27:0] BASE = 28'h0A00EE8;
    localparam logic [31:0] SEED = 32'h0BADF00D;
    logic [31:0] status, value;
    logic [24:0] word;
    int count;

    bridge.cmd_ready_percent = 60;
    bridge.wdata_ready_percent = 60;
    bridge.rdata_valid_percent = 60;
    engine_run(OP_FILL, ADDR, LENGTH, SEED, BASE, status);
    expect_status(status, 1'b0, 0);
    count = backdoor_differences(ADDR, WORDS, SEED, BASE);
    check_guards(ADDR, WORDS);
    expect_results(WORDS, 0, 1'b0, '0, '0);
    claim($sformatf("fill of %0d words across 4 KB boundaries with bridge stalls: %0d differ by backdoor, MEM_WORDS %0d",
                    WORDS, count, WORDS));

    // one byte inverted high in the range, two single-bit errors in two bytes of a lower word
    word = ADDR[27:3] + 25'd1000;
    bridge.poke(word, bridge.peek(word) ^ 64'h0000_0000_00FF_0000);
    word = ADDR[27:3] + 25'd37;
    bridge.poke(word, bridge.peek(word) ^ 64'h0080_0000_0000_0100);
    engine_run(OP_CHECK, ADDR, LENGTH, SEED, BASE, status);
    expect_status(status, 1'b0, 0);
    expect_results(WORDS, 3, 1'b1, ADDR + 28'(37 * 8), 64'h0080_0000_0000_0100);
    claim("check with stalls: 3 bytes differ, the lowest word first with its XOR of two bits in lanes 1 and 6");

    // a new operation clears the results while it runs
    engine_start(OP_FILL, ADDR, LENGTH, SEED ^ 32'h1, BASE);
    reg_read(MEM_STATUS, status);
    if (!status[0]) error("fill not busy at the first status read");
    reg_read(MEM_DIFF_BYTES, value);
    check_eq("MEM_DIFF_BYTES while busy", value, 0);
    reg_read(MEM_FIRST_ADDR, value);
    check_eq("MEM_FIRST_ADDR valid while busy", value[31], 0);
    reg_read(MEM_WORDS, value);
    if (value > WORDS) error($sformatf("MEM_WORDS %0d while busy", value));
    engine_wait(status, 100000);
    expect_status(status, 1'b0, 0);
    claim("a new fill clears MEM_DIFF_BYTES and the MEM_FIRST_ADDR valid bit and shows busy");

    // done only after the last write response
    bridge.wresp_delay = 300;
    engine_start(OP_FILL, 28'h0A20000, 29'd128, SEED, 28'h0A20000);
    do begin
      reg_read(MEM_STATUS, status);
      if (status[1] && bridge.outstanding_writes != 0)
        error($sformatf("fill done with %0d write responses still owed", bridge.outstanding_writes));
    end while (status[0]);
    expect_status(status, 1'b0, 0);
    claim("with write responses 300 cycles late, a fill is done only after its last response");
    bridge.wresp_delay = 4;
  endtask

  task automatic test_copy_and_part();
    localparam logic [27:0] SOURCE = 28'h0800000;
    localparam logic [27:0] DESTINATION = 28'h0F00000;
    localparam logic [27:0] FILL_BASE = SOURCE + 28'h100;
    localparam logic [28:0] LENGTH = 29'h10000;
    localparam int          WORDS = 'h10000 / 8;
    localparam logic [31:0] SEED = 32'hC0FFEE01;
    localparam logic [31:0] OTHER_SEED = 32'h5EED0002;
    logic [31:0] status;
    logic [27:0] carried_base;

    bridge.cmd_ready_percent = 80;
    bridge.rdata_valid_percent = 70;
    engine_run(OP_FILL, DESTINATION, LENGTH, OTHER_SEED, DESTINATION, status);
    expect_status(status, 1'b0, 0);
    engine_run(OP_FILL, SOURCE, LENGTH, SEED, FILL_BASE, status);
    expect_status(status, 1'b0, 0);
    if (backdoor_differences(SOURCE, WORDS, SEED, FILL_BASE) != 0) error("source fill differs by backdoor");
    claim("destination filled with another seed, source filled from a base 0x100 inside it");

    // the pattern moves with the range, so its base moves by the copy's distance
    carried_base = FILL_BASE + (DESTINATION - SOURCE);
    check_destination(SEED, carried_base, "before the copy, with the source's base carried to the destination");
    bridge.copy(SOURCE[27:3], DESTINATION[27:3], WORDS);
    engine_run(OP_CHECK, DESTINATION, LENGTH, SEED, carried_base, status);
    expect_status(status, 1'b0, 0);
    expect_results(WORDS, 0, 1'b0, '0, '0);
    claim($sformatf("copied range: %0d words checked with the source's seed and carried base, 0 differ", WORDS));

    check_destination(SEED, DESTINATION, "copied range against the destination's own start as base");
    check_destination(SEED, FILL_BASE, "copied range against the source's base as an absolute address");

    engine_run(OP_CHECK, SOURCE + 28'h1238, 29'h2F0, SEED, FILL_BASE, status);
    expect_status(status, 1'b0, 0);
    expect_results('h2F0 / 8, 0, 1'b0, '0, '0);
    engine_run(OP_CHECK, DESTINATION + 28'hF000, 29'h1000, SEED, carried_base, status);
    expect_status(status, 1'b0, 0);
    expect_results(512, 0, 1'b0, '0, '0);
    engine_run(OP_CHECK, SOURCE, 29'h8, SEED, FILL_BASE, status);
    expect_status(status, 1'b0, 0);
    expect_results(1, 0, 1'b0, '0, '0);
    claim("parts checked alone are equal: 94 words inside the source, the last 512 of the copy, the first word");
  endtask

  // Checks the destination against a base the data was not written for; the bench counts the bytes.
  task automatic check_destination(input logic [31:0] seed, input logic [27:0] base, input string what);
    localparam logic [27:0] DESTINATION = 28'h0F00000;
    localparam int          WORDS = 'h10000 / 8;
    logic [31:0] status;
    longint bytes = 0;
    bit found = 0;
    logic [27:0] first_addr = '0;
    logic [63:0] first_xor = '0;
    for (int k = 0; k < WORDS; k++) begin
      automatic logic [27:0] address = DESTINATION + 28'(8 * k);
      automatic logic [63:0] held = bridge.peek(address[27:3]);
      automatic logic [63:0] expected = pattern(seed, base, address);
      bytes += differing_bytes(held, expected);
      if (!found && held != expected) begin
        found = 1;
        first_addr = address;
        first_xor = held ^ expected;
      end
    end
    if (bytes == 0) error("the bench expects no difference, so this check shows nothing");
    engine_run(OP_CHECK, DESTINATION, 29'h10000, seed, base, status);
    expect_status(status, 1'b0, 0);
    expect_results(WORDS, bytes, 1'b1, first_addr, first_xor);
    claim($sformatf("%s: %0d bytes differ, first at 0x%07h, as the bench counts", what, bytes, first_addr));
  endtask

  task automatic test_word_ops();
    logic [31:0] status, low, high;
    int first;
    logic [24:0] last_word = 25'h1FFFFFF;

    reg_write(MEM_LENGTH, 0);
    bridge.wresp_delay = 200;
    for (int n = 0; n < 2; n++) begin
      automatic logic [27:0] addr = n == 0 ? 28'h0000000 : 28'h0FFFFFF8;
      automatic logic [63:0] value = n == 0 ? 64'h0123456789ABCDEF : 64'hFEDCBA9876543210;
      automatic logic [24:0] neighbour = n == 0 ? 25'd1 : last_word - 25'd1;
      first = bridge.cmd_count;
      reg_write(MEM_ADDR, {4'd0, addr});
      reg_write(MEM_DATA_LO, value[31:0]);
      reg_write(MEM_DATA_HI, value[63:32]);
      reg_write(MEM_CTRL, OP_WRITE);
      do begin
        reg_read(MEM_STATUS, status);
        if (status[1] && bridge.outstanding_writes != 0) error("write word done before its write response");
      end while (status[0]);
      expect_status(status, 1'b0, 0);
      check_eq("word written", bridge.peek(addr[27:3]), value);
      check_eq("neighbouring word", bridge.peek(neighbour), bridge.unwritten(neighbour));
      if (bridge.cmd_count != first + 1) error($sformatf("%0d commands for one word", bridge.cmd_count - first));
      else if (!bridge.log_write[first] || bridge.log_addr[first] != addr[27:3] || bridge.log_len[first] != 1)
        error("write word command is not one beat at its word");
      claim($sformatf("write word at 0x%07h with MEM_LENGTH 0: one write of one beat, 0x%016h stored, done after its response",
                      addr, value));
    end
    bridge.wresp_delay = 4;

    for (int n = 0; n < 2; n++) begin
      automatic logic [27:0] addr = n == 0 ? 28'h0000000 : 28'h0FFFFFF8;
      automatic logic [63:0] value = n == 0 ? 64'hA5A5_0F0F_3C3C_9696 : 64'h7E57_DA7A_1A57_B0B0;
      bridge.poke(addr[27:3], value);
      reg_write(MEM_DATA_LO, 32'h11111111);
      reg_write(MEM_DATA_HI, 32'h22222222);
      first = bridge.cmd_count;
      reg_write(MEM_ADDR, {4'd0, addr});
      reg_write(MEM_CTRL, OP_READ);
      engine_wait(status, 10000);
      expect_status(status, 1'b0, 0);
      reg_read(MEM_DATA_LO, low);
      reg_read(MEM_DATA_HI, high);
      check_eq("word read", {high, low}, value);
      if (bridge.cmd_count != first + 1) error($sformatf("%0d commands for one word", bridge.cmd_count - first));
      else if (bridge.log_write[first] || bridge.log_addr[first] != addr[27:3] || bridge.log_len[first] != 1)
        error("read word command is not one beat at its word");
      claim($sformatf("read word at 0x%07h: one read of one beat, MEM_DATA 0x%016h", addr, value));
    end
  endtask

  task automatic error_case(input string what, input int op, input logic [27:0] addr, input logic [28:0] length,
                            input logic [27:0] base, input int cause);
    logic [31:0] status, control;
    int first = bridge.cmd_count;
    engine_start(op, addr, length, 32'h600DCAFE, base);
    reg_read(MEM_STATUS, status);
    expect_status(status, 1'b1, cause);
    reg_read(MEM_CTRL, control);
    check_eq("MEM_CTRL", control[2:0], op);
    repeat (100) @(negedge clk_core);
    if (bridge.cmd_count != first) error($sformatf("%0d memory commands issued", bridge.cmd_count - first));
    claim($sformatf("%s: done, error, cause %0d at the first status read, no memory command", what, cause));
  endtask

  task automatic test_errors();
    logic [31:0] status;
    error_case("fill at MEM_ADDR 0x0100001", OP_FILL, 28'h0100001, 29'h100, 28'h0100000, CAUSE_ALIGNMENT);
    error_case("check at MEM_ADDR 0x0100004", OP_CHECK, 28'h0100004, 29'h100, 28'h0100000, CAUSE_ALIGNMENT);
    error_case("read word at MEM_ADDR 0x0100002", OP_READ, 28'h0100002, 29'h8, 28'h0100000, CAUSE_ALIGNMENT);
    error_case("write word at MEM_ADDR 0x0100007", OP_WRITE, 28'h0100007, 29'h8, 28'h0100000, CAUSE_ALIGNMENT);
    error_case("fill with MEM_BASE 0x0000003", OP_FILL, 28'h0100000, 29'h100, 28'h0000003, CAUSE_ALIGNMENT);
    error_case("check with MEM_BASE 0x0000004", OP_CHECK, 28'h0100000, 29'h100, 28'h0000004, CAUSE_ALIGNMENT);
    error_case("fill of length 0", OP_FILL, 28'h0100000, 29'h0, 28'h0100000, CAUSE_RANGE);
    error_case("check of length 12", OP_CHECK, 28'h0100000, 29'd12, 28'h0100000, CAUSE_RANGE);
    error_case("fill of 0x2000 bytes at 0x0FFFF000", OP_FILL, 28'h0FFFF000, 29'h2000, 28'h0FFFF000, CAUSE_RANGE);
    error_case("check of 0x10000008 bytes at 0", OP_CHECK, 28'h0, 29'h10000008, 28'h0, CAUSE_RANGE);
    error_case("check of 0x10000000 bytes at 0x0000008", OP_CHECK, 28'h8, 29'h10000000, 28'h8, CAUSE_RANGE);
    for (int op = 5; op <= 7; op++)
      error_case($sformatf("operation %0d", op), op, 28'h0100000, 29'h100, 28'h0100000, CAUSE_UNKNOWN);

    engine_run(OP_FILL, 28'h0FFFFFC0, 29'h40, 32'h600DCAFE, 28'h0FFFFFC0, status);
    expect_status(status, 1'b0, 0);
    if (backdoor_differences(28'h0FFFFFC0, 8, 32'h600DCAFE, 28'h0FFFFFC0) != 0) error("last 64 bytes differ");
    expect_results(8, 0, 1'b0, '0, '0);
    claim("a fill that ends exactly at 0x10000000 runs without error, 8 words");
  endtask

  // The operations table ends any operation with an unaligned MEM_BASE, word operations included.
  task automatic test_word_base_alignment();
    error_case("read word with MEM_BASE 0x0000005", OP_READ, 28'h0100000, 29'h8, 28'h0000005, CAUSE_ALIGNMENT);
    error_case("write word with MEM_BASE 0x0000002", OP_WRITE, 28'h0100000, 29'h8, 28'h0000002, CAUSE_ALIGNMENT);
  endtask

  task automatic test_busy();
    localparam logic [27:0] ADDR = 28'h0300000;
    localparam logic [31:0] SEED = 32'h0B05E5ED;
    logic [7:0]  offsets [6] = '{MEM_ADDR, MEM_LENGTH, MEM_SEED, MEM_BASE, MEM_DATA_LO, MEM_DATA_HI};
    logic [31:0] values [6] = '{32'h0300000, 32'h10000, SEED, 32'h0300000, 32'h12345678, 32'h9ABCDEF0};
    logic [31:0] status, value;
    logic [31:0] unused;
    bit nak;
    int refused = 0, reads = 0;

    bridge.cmd_ready_percent = 15;
    bridge.wdata_ready_percent = 30;
    reg_write(MEM_DATA_LO, values[4]);
    reg_write(MEM_DATA_HI, values[5]);
    engine_start(OP_FILL, ADDR, 29'h10000, SEED, ADDR);
    reg_read(MEM_STATUS, status);
    if (!status[0]) error("fill not busy");

    for (int op = 0; op < 3; op++) begin
      reg_access(1'b1, MEM_CTRL, op == 2 ? 5 : op * 2, unused, nak);
      if (nak) refused++;
      else error($sformatf("MEM_CTRL write of %0d while busy answered without error", op == 2 ? 5 : op * 2));
    end
    for (int n = 0; n < 6; n++) begin
      reg_access(1'b1, offsets[n], ~values[n] & 32'h0FFFFFF8, unused, nak);
      if (nak) refused++;
      else error($sformatf("write to 0x%02h while busy answered without error", offsets[n]));
    end
    for (int n = 0; n < 6; n++) begin
      reg_read(offsets[n], value);
      check_eq($sformatf("register 0x%02h after a refused write", offsets[n]), value, values[n]);
      reads++;
    end
    reg_read(MEM_CTRL, value);
    check_eq("MEM_CTRL after refused writes", value[2:0], OP_FILL);
    reg_read(MEM_STATUS, status);
    if (!status[0]) error("fill ended before the busy writes were done, so they prove nothing");
    claim($sformatf("while busy, %0d writes to MEM_CTRL and the parameters answered with an error, %0d reads answered with the old values",
                    refused, reads + 2));

    bridge.cmd_ready_percent = 100;
    bridge.wdata_ready_percent = 100;
    engine_wait(status, 200000);
    expect_status(status, 1'b0, 0);
    if (backdoor_differences(ADDR, 8192, SEED, ADDR) != 0) error("the fill did not use its own parameters");
    check_guards(ADDR, 8192);
    expect_results(8192, 0, 1'b0, '0, '0);
    claim("the fill ran with its own parameters: 8192 words by backdoor, none outside the range");
  endtask

  task automatic test_window();
    logic [31:0] status, value_before, value_after, unused;
    bit nak;
    int unused_offsets = 0, read_only = 0;
    logic [7:0] writable [8] = '{MEM_CTRL, MEM_ADDR, MEM_LENGTH, MEM_SEED, MEM_BASE, MEM_DATA_LO, MEM_DATA_HI, MEM_CTRL};
    logic [31:0] samples [8] = '{32'h0, 32'h0ABCDE8, 32'h0123450, 32'hDEADBEEF, 32'h0FEDCB8, 32'h76543210, 32'hFEDCBA98, 32'h0};

    // a check of memory never written gives every result register a value
    engine_run(OP_CHECK, 28'h0500000, 29'h100, 32'h1, 28'h0500000, status);
    expect_status(status, 1'b0, 0);
    reg_read(METER_SNAPSHOT, unused);

    for (int offset = 0; offset < 256; offset++) begin
      automatic logic [7:0] o = 8'(offset);
      automatic bit is_rw = o <= 8'h07 && o != MEM_STATUS;
      automatic bit is_ro = o == MEM_STATUS || (o >= 8'h08 && o <= 8'h0C) || o == METER_SNAPSHOT ||
                            (o >= 8'h12 && o <= 8'h17);
      if (is_rw) continue;
      if (is_ro) begin
        reg_read(o, value_before);
        reg_access(1'b1, o, 32'hFFFFFFFF, unused, nak);
        if (!nak) error($sformatf("write to read-only 0x%02h answered without error", o));
        reg_read(o, value_after);
        if (o == METER_SNAPSHOT) check_eq("METER_SNAPSHOT after a refused write", value_after, value_before + 1);
        else check_eq($sformatf("read-only 0x%02h after a refused write", o), value_after, value_before);
        read_only++;
      end else begin
        reg_access(1'b0, o, '0, unused, nak);
        if (!nak) error($sformatf("read of unused 0x%02h answered without error", o));
        reg_access(1'b1, o, 32'hFFFFFFFF, unused, nak);
        if (!nak) error($sformatf("write to unused 0x%02h answered without error", o));
        unused_offsets++;
      end
    end
    claim($sformatf("%0d unused offsets answer reads and writes with an error, %0d read-only registers refuse writes unchanged",
                    unused_offsets, read_only));

    for (int n = 0; n < 8; n++) begin
      reg_write(writable[n], samples[n]);
      reg_read(writable[n], value_after);
      check_eq($sformatf("register 0x%02h", writable[n]), value_after, samples[n]);
    end
    claim("the seven read-write registers take writes without error and read them back");
  endtask

  task automatic test_sdram_reset();
    localparam logic [27:0] ADDR = 28'h0600000;
    localparam logic [31:0] SEED = 32'h5D5D0003;
    logic [31:0] status, value;
    int fell_after;

    bridge.wdata_ready_percent = 80;
    engine_start(OP_FILL, ADDR, 29'h10000, SEED, ADDR);
    repeat (1500) @(negedge clk_core);
    reg_read(MEM_STATUS, status);
    if (!status[0]) error("fill over before the SDRAM reset, so the case shows nothing");
    sdram_up = 1'b0;
    fell_after = -1;
    for (int n = 0; n < 4 && fell_after < 0; n++) begin
      #1;
      if (!sub_mem_active) fell_after = n;
      @(negedge clk_core);
    end
    if (fell_after < 0) error("sub_mem_active still high 3 cycles after mem_active fell");
    reg_read(MEM_STATUS, status);
    check_eq("MEM_STATUS bit 8 while mem_active is low", status[8], 0);
    repeat (50) @(negedge clk_core);
    sdram_up = 1'b1;
    engine_wait(status, 20000);
    expect_status(status, 1'b1, CAUSE_ABORTED);
    check_eq("MEM_STATUS bit 8 after mem_active rose", status[8], 1);
    claim($sformatf("SDRAM reset in mid-fill: done, error, cause 3; sub_mem_active fell %0d cycles after mem_active", fell_after));

    // an operation started in the first cycle after mem_active returns
    sdram_up = 1'b0;
    repeat (20) @(negedge clk_core);
    fork
      reg_write(MEM_CTRL, OP_FILL);
      begin
        @(negedge clk_core);
        sdram_up = 1'b1;
      end
    join
    engine_wait(status, 200000);
    expect_status(status, 1'b0, 0);
    if (backdoor_differences(ADDR, 8192, SEED, ADDR) != 0) error("refill differs by backdoor");
    claim("a fill started in the first cycle after mem_active returns writes all 8192 words");

    engine_start(OP_CHECK, ADDR, 29'h10000, SEED, ADDR);
    repeat (2000) @(negedge clk_core);
    sdram_up = 1'b0;
    repeat (50) @(negedge clk_core);
    sdram_up = 1'b1;
    engine_wait(status, 20000);
    expect_status(status, 1'b1, CAUSE_ABORTED);
    reg_read(MEM_WORDS, value);
    if (value == 0 || value >= 8192) error($sformatf("MEM_WORDS %0d after an abort in mid-check", value));
    reg_read(MEM_DIFF_BYTES, status);
    check_eq("MEM_DIFF_BYTES after an aborted check of equal data", status, 0);
    claim($sformatf("SDRAM reset in mid-check: cause 3, MEM_WORDS stopped at %0d of 8192, no difference", value));

    engine_run(OP_CHECK, ADDR, 29'h10000, SEED, ADDR, status);
    expect_status(status, 1'b0, 0);
    expect_results(8192, 0, 1'b0, '0, '0);
    claim("the same check after the SDRAM's return finds 8192 words equal");
  endtask

  task automatic test_core_reset();
    localparam logic [27:0] ADDR = 28'h0700000;
    localparam logic [31:0] SEED = 32'hC0DE0004;
    logic [31:0] status, value, snapshots;
    logic [63:0] wide;

    fork
      sub_traffic(40, 16);
    join
    sub_drain();
    reg_read(METER_SNAPSHOT, snapshots);
    engine_run(OP_CHECK, 28'h0710000, 29'h80, SEED, ADDR, status);
    engine_start(OP_FILL, ADDR, 29'h10000, SEED, ADDR);
    repeat (1500) @(negedge clk_core);
    rst_core = 1'b1;
    repeat (5) @(negedge clk_core);
    rst_core = 1'b0;
    sub_expect_data.delete();
    sub_writes_done = 0;
    sub_writes_issued = 0;
    sub_reads_issued = 0;
    sub_reads_done = 0;
    sub_wresp_count = 0;

    // the first access after the reset is presented in its first cycle
    reg_read(MEM_STATUS, status);
    if (status[6:0] != 0) error($sformatf("MEM_STATUS 0x%03h after a core reset", status));
    reg_read(MEM_WORDS, value);
    check_eq("MEM_WORDS after a core reset", value, 0);
    reg_read(MEM_DIFF_BYTES, value);
    check_eq("MEM_DIFF_BYTES after a core reset", value, 0);
    reg_read(MEM_FIRST_ADDR, value);
    check_eq("MEM_FIRST_ADDR valid after a core reset", value[31], 0);
    reg_read(MEM_CTRL, value);
    check_eq("MEM_CTRL after a core reset", value[2:0], 0);
    claim("core reset in mid-fill: idle, done, error and cause clear, results 0, first read in the first cycle");

    for (logic [7:0] offset = METER_WRITE_LO; offset <= METER_CYCLES_HI; offset++) begin
      reg_read(offset, value);
      check_eq($sformatf("meter register 0x%02h after a core reset", offset), value, 0);
    end
    reg_read(METER_SNAPSHOT, value);
    check_eq("METER_SNAPSHOT at its first read after a core reset", value, 1);
    reg_read64(METER_CYCLES_LO, wide);
    if (wide == 0 || wide > longint'(cycle)) error($sformatf("METER_CYCLES %0d after the first snapshot", wide));
    claim($sformatf("the meter restarts: latched counts 0, the first snapshot read returns %0d", value));

    engine_run(OP_FILL, ADDR, 29'h10000, SEED ^ 32'hFF, ADDR, status);
    expect_status(status, 1'b0, 0);
    engine_run(OP_CHECK, ADDR, 29'h10000, SEED ^ 32'hFF, ADDR, status);
    expect_status(status, 1'b0, 0);
    expect_results(8192, 0, 1'b0, '0, '0);
    if (backdoor_differences(ADDR, 8192, SEED ^ 32'hFF, ADDR) != 0) error("fill after the reset differs");
    claim("after the core reset a fill and a check of 8192 words run exactly");
  endtask

  task automatic test_first_init();
    logic [31:0] status;
    int cmd_ready_cycles = 0, valid_cycles = 0, inactive = 0;

    if (mem_active) abort("mem_active high at power-up");
    fork
      sub_command(1'b1, SUB_FIRST_WORD + 25'h40, 8);
      begin
        reg_write(MEM_DATA_LO, 32'hF1F2F3F4);
        reg_write(MEM_DATA_HI, 32'hE1E2E3E4);
        engine_start(OP_FILL, 28'h0900000, 29'h800, 32'h1417, 28'h0900000);
        reg_read(MEM_STATUS, status);
        if (!status[0] || status[2]) error($sformatf("MEM_STATUS 0x%03h while waiting for the first initialization", status));
        check_eq("MEM_STATUS bit 8 before the first initialization", status[8], 0);
        for (int n = 0; n < 2000; n++) begin
          #1;
          if (sub_mem_cmd_ready) cmd_ready_cycles++;
          if (mem_cmd_valid) valid_cycles++;
          if (!sub_mem_active) inactive++;
          @(negedge clk_core);
        end
        if (bridge.cmd_count != 0) error($sformatf("%0d commands reached the bridge", bridge.cmd_count));
        if (cmd_ready_cycles != 0) error($sformatf("sub_mem_cmd_ready high in %0d cycles", cmd_ready_cycles));
        if (inactive != 0) error($sformatf("sub_mem_active low in %0d cycles", inactive));
        reg_read(MEM_STATUS, status);
        if (!status[0] || status[2]) error($sformatf("MEM_STATUS 0x%03h after 2000 cycles of waiting", status));
        claim($sformatf("first initialization pending for 2000 cycles: sub_mem_active high, sub_mem_cmd_ready low, engine busy, nothing taken by the bridge (mem_cmd_valid high in %0d cycles)",
                        valid_cycles));
        sdram_up = 1'b1;
      end
    join
    engine_wait(status, 100000);
    expect_status(status, 1'b0, 0);
    sub_drain();
    if (backdoor_differences(28'h0900000, 256, 32'h1417, 28'h0900000) != 0) error("waiting fill differs");
    for (int k = 0; k < 8; k++)
      check_eq("waiting subsystem write", bridge.peek(SUB_FIRST_WORD + 25'h40 + 25'(k)), sub_shadow[int'(SUB_FIRST_WORD + 25'h40 + 25'(k))]);
    claim("when mem_active rises, the waiting subsystem write and the engine's fill both complete exactly");

    repeat (100) @(negedge clk_core);
    sdram_up = 1'b0;
    repeat (3) @(negedge clk_core);
    #1;
    if (sub_mem_active) error("sub_mem_active still high 3 cycles after a later fall of mem_active");
    repeat (20) @(negedge clk_core);
    sdram_up = 1'b1;
    repeat (10) @(negedge clk_core);
    if (!sub_mem_active) error("sub_mem_active low after mem_active returned");
    claim("a later fall of mem_active makes sub_mem_active fall");
  endtask

  task automatic test_mixed();
    localparam logic [27:0] ADDR = 28'h0B00000;
    localparam logic [31:0] SEED = 32'h31415926;
    logic [31:0] status;
    logic [24:0] word;
    int first, subsystem_commands, engine_commands;

    bridge.cmd_ready_percent = 70;
    bridge.wdata_ready_percent = 70;
    bridge.rdata_valid_percent = 70;
    sub_valid_percent = 60;
    sub_ready_percent = 70;
    first = bridge.cmd_count;

    for (int round = 0; round < 2; round++) begin
      automatic logic [31:0] seed = SEED + 32'(round);
      fork
        sub_traffic(250, 64);
        begin
          engine_run(OP_FILL, ADDR, 29'h40000, seed, ADDR, status);
          expect_status(status, 1'b0, 0);
          if (round == 1) begin
            word = ADDR[27:3] + 25'd20000;
            bridge.poke(word, bridge.peek(word) ^ 64'h0000_0000_0000_00FF);
          end
          engine_run(OP_CHECK, ADDR, 29'h40000, seed, ADDR, status);
          expect_status(status, 1'b0, 0);
          if (round == 0) expect_results(32768, 0, 1'b0, '0, '0);
          else expect_results(32768, 1, 1'b1, ADDR + 28'(20000 * 8), 64'hFF);
        end
      join
      sub_drain();
      if (round == 0 && backdoor_differences(ADDR, 32768, seed, ADDR) != 0) error("engine fill differs by backdoor");
    end
    check_sub_order();
    subsystem_commands = sub_log_addr.size();
    engine_commands = engine_commands_from(first);
    if (sub_wresp_count != sub_writes_done) error("subsystem write responses do not match its writes");
    claim($sformatf("mixed traffic with stalls on both sides: %0d subsystem commands in order, %0d write responses, %0d reads with %0d beats exact; %0d engine commands, fills and checks exact",
                    subsystem_commands, sub_wresp_count, sub_reads_done, sub_read_beats, engine_commands));
  endtask

  task automatic test_no_added_cycle();
    int compared = 0, mismatches = 0, held = 0;
    bit checking = 1;
    logic [31:0] status;

    // the engine has run and is idle again, so no grant is left over from it
    engine_run(OP_FILL, 28'h0E00000, 29'h1000, 32'h1D1E, 28'h0E00000, status);
    expect_status(status, 1'b0, 0);
    engine_run(OP_CHECK, 28'h0E00000, 29'h1000, 32'h1D1E, 28'h0E00000, status);
    expect_status(status, 1'b0, 0);

    fork
      begin
        sub_traffic(100, 32);
        sub_drain();
        if (sub_late_accepts != 0) error($sformatf("%0d subsystem commands accepted after the cycle they were offered", sub_late_accepts));
        claim($sformatf("engine idle after a fill and a check, bridge always ready: %0d subsystem commands accepted in the cycle offered, %0d held only while 16 reads or writes were owed",
                        sub_log_addr.size() - sub_held_accepts, sub_held_accepts));
        bridge.cmd_ready_percent = 50;
        bridge.wdata_ready_percent = 50;
        bridge.rdata_valid_percent = 50;
        sub_valid_percent = 50;
        sub_ready_percent = 50;
        sub_traffic(100, 32);
        sub_drain();
        checking = 0;
      end
      while (checking) begin
        @(negedge clk_core);
        #2;
        compared++;
        // With 16 reads or 16 writes of the subsystem owed, their order entries are full and no
        // command is passed.
        if (sub_mem_cmd_valid && !mem_cmd_valid && !sub_mem_cmd_ready &&
            (sub_reads_issued - sub_reads_done >= 16 || sub_writes_issued - sub_wresp_count >= 16)) begin
          held++;
          continue;
        end
        // readies are compared only where a valid needs them
        if (mem_cmd_valid !== sub_mem_cmd_valid ||
            (sub_mem_cmd_valid && (sub_mem_cmd_ready !== mem_cmd_ready || mem_cmd_write !== sub_mem_cmd_write ||
                                   mem_cmd_addr !== sub_mem_cmd_addr || mem_cmd_len !== sub_mem_cmd_len)) ||
            mem_wdata_valid !== sub_mem_wdata_valid ||
            (sub_mem_wdata_valid && (sub_mem_wdata_ready !== mem_wdata_ready || mem_wdata !== sub_mem_wdata)) ||
            sub_mem_rdata_valid !== mem_rdata_valid ||
            (mem_rdata_valid && (mem_rdata_ready !== sub_mem_rdata_ready || sub_mem_rdata !== mem_rdata ||
                                 sub_mem_rdata_last !== mem_rdata_last))) begin
          if (mismatches < 4)
            error($sformatf("memory port differs from the subsystem port in the same cycle: cmd %0b%0b ready %0b%0b, wdata %0b%0b ready %0b%0b, rdata %0b%0b ready %0b%0b, writes owed %0d, reads owed %0d",
                            sub_mem_cmd_valid, mem_cmd_valid, sub_mem_cmd_ready, mem_cmd_ready,
                            sub_mem_wdata_valid, mem_wdata_valid, sub_mem_wdata_ready, mem_wdata_ready,
                            sub_mem_rdata_valid, mem_rdata_valid, sub_mem_rdata_ready, mem_rdata_ready,
                            sub_writes_issued - sub_wresp_count, sub_reads_issued - sub_reads_done));
          mismatches++;
        end
      end
    join
    check_sub_order();
    claim($sformatf("%0d cycles with stalls compared: commands, write beats and read data pass in the same cycle, %0d differ, %0d held with 16 reads or writes owed",
                    compared - held, mismatches, held));
  endtask

  task automatic snapshot(output logic [31:0] count, output logic [63:0] written, output logic [63:0] read,
                          output logic [63:0] cycles, output longint accept_cycles, output longint rsp_cycles,
                          output longint write_low, output longint write_high, output longint read_low,
                          output longint read_high);
    reg_read(METER_SNAPSHOT, count);
    accept_cycles = accept_since_reset;
    rsp_cycles = rsp_since_reset;
    write_low = accept_write_beats * 8;
    write_high = rsp_write_beats * 8;
    read_low = accept_read_beats * 8;
    read_high = rsp_read_beats * 8;
    reg_read64(METER_WRITE_LO, written);
    reg_read64(METER_READ_LO, read);
    reg_read64(METER_CYCLES_LO, cycles);
  endtask

  task automatic test_meter();
    logic [31:0] status, count0, count1, count2;
    logic [63:0] written, read, cycles, written_again, read_again, cycles_again;
    longint accept0, rsp0, accept1, rsp1, accept2, rsp2, wl, wh, rl, rh;
    logic [63:0] cycles0;
    bit done = 0;

    bridge.cmd_ready_percent = 80;
    bridge.rdata_valid_percent = 80;
    sub_valid_percent = 80;
    snapshot(count0, written, read, cycles0, accept0, rsp0, wl, wh, rl, rh);
    if (written != 0 || read != 0) error("meter counted traffic before any was sent");
    if (cycles0 + 1 < accept0 || cycles0 > rsp0)
      error($sformatf("METER_CYCLES %0d outside the request's cycles %0d to %0d since the core reset", cycles0, accept0, rsp0));

    // a snapshot in mid-traffic stays latched while traffic goes on
    fork
      begin
        sub_traffic(600, 48);
        done = 1;
      end
      begin
        engine_run(OP_FILL, 28'h0D00000, 29'h20000, 32'h3E7E4, 28'h0D00000, status);
        expect_status(status, 1'b0, 0);
        engine_run(OP_CHECK, 28'h0D00000, 29'h20000, 32'h3E7E4, 28'h0D00000, status);
        expect_status(status, 1'b0, 0);
        expect_results(16384, 0, 1'b0, '0, '0);
      end
      begin
        repeat (8000) @(negedge clk_core);
        snapshot(count1, written, read, cycles, accept1, rsp1, wl, wh, rl, rh);
        if (written == 0 || read == 0) error("no write or no read counted before the mid-traffic snapshot");
        if (written < wl || written > wh) error($sformatf("mid-traffic write bytes %0d outside %0d to %0d", written, wl, wh));
        if (read < rl || read > rh) error($sformatf("mid-traffic read bytes %0d outside %0d to %0d", read, rl, rh));
        if (cycles + 1 < accept1 || cycles > rsp1) error($sformatf("mid-traffic cycles %0d outside %0d to %0d", cycles, accept1, rsp1));
        if (done) error("subsystem traffic over before the mid-traffic snapshot, so it shows nothing");
        repeat (300) @(negedge clk_core);
        reg_read64(METER_WRITE_LO, written_again);
        reg_read64(METER_READ_LO, read_again);
        reg_read64(METER_CYCLES_LO, cycles_again);
        if (written_again != written || read_again != read || cycles_again != cycles)
          error("latched meter values moved without a snapshot read");
      end
    join
    sub_drain();
    claim($sformatf("a snapshot in mid-traffic holds %0d write and %0d read bytes within the port's counts at its request, and stays latched",
                    written, read));

    snapshot(count2, written, read, cycles, accept2, rsp2, wl, wh, rl, rh);
    check_eq("METER_WRITE_BYTES", written, sub_write_beats * 8);
    check_eq("METER_READ_BYTES", read, sub_read_beats * 8);
    if (count0 != 1 || count1 != 2 || count2 != 3)
      error($sformatf("METER_SNAPSHOT returned %0d, %0d, %0d", count0, count1, count2));
    if (cycles - cycles0 != accept2 - accept0)
      error($sformatf("METER_CYCLES advanced %0d between snapshots, the bench counted %0d", cycles - cycles0, accept2 - accept0));
    if (cycles + 1 < accept2 || cycles > rsp2) error($sformatf("METER_CYCLES %0d outside %0d to %0d", cycles, accept2, rsp2));
    claim($sformatf("after %0d write beats and %0d read beats of the subsystem beside a 128 KB engine fill and check: METER_WRITE_BYTES %0d, METER_READ_BYTES %0d, METER_CYCLES %0d (bench %0d at the request), snapshots %0d, %0d, %0d",
                    sub_write_beats, sub_read_beats, written, read, cycles, accept2, count0, count1, count2));
  endtask

  // SEQUENCE
  initial begin
    longint limit = 2000000;
    void'($value$plusargs("limit=%d", limit));
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    fork
      begin
        #(limit * 20);
        abort($sformatf("time limit of %0d cycles", limit));
      end
    join_none

    repeat (8) @(negedge clk_core);
    rst_core = 1'b0;
    por = 1'b0;
    if (test_name != "first_init") begin
      repeat (4) @(negedge clk_core);
      sdram_up = 1'b1;
      while (!mem_active) @(negedge clk_core);
      repeat (4) @(negedge clk_core);
    end

    case (test_name)
      "pattern_formula":     test_pattern_formula();
      "fill_check_2m":       test_fill_check_2m();
      "fill_check_stalls":   test_fill_check_stalls();
      "copy_and_part":       test_copy_and_part();
      "word_ops":            test_word_ops();
      "errors":              test_errors();
      "word_base_alignment": test_word_base_alignment();
      "busy":                test_busy();
      "window":              test_window();
      "sdram_reset":         test_sdram_reset();
      "core_reset":          test_core_reset();
      "first_init":          test_first_init();
      "mixed":               test_mixed();
      "no_added_cycle":      test_no_added_cycle();
      "meter":               test_meter();
      default:               abort("unknown test");
    endcase
    finish();
  end

endmodule
