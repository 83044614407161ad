// Testbench for the payload checker's register window 0x200 to 0x2FF of the register bank.
`timescale 1ns/1ps
module tb_pattern_regs;
  import c2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = !clk;

  logic        host_req_valid = 1'b0, host_req_ready, host_req_write;
  logic [11:0] host_req_addr;
  logic [31:0] host_req_wdata;
  logic        host_rsp_valid, host_rsp_error;
  logic [31:0] host_rsp_rdata;
  logic        tgt_req_valid = 1'b0, tgt_req_ready, tgt_req_write;
  logic [11:0] tgt_req_addr;
  logic [31:0] tgt_req_wdata;
  logic        tgt_rsp_valid, tgt_rsp_error;
  logic [31:0] tgt_rsp_rdata;

  logic        reinit_reg;
  logic [31:0] timeout_cycles;
  logic [3:0][31:0] dma_local_addr, dma_remote_addr, dma_length;
  logic [3:0]  dma_dir, dma_go;
  logic [11:0] ctl_addr;
  logic [31:0] ctl_wdata;
  logic [2:0]  ctl_cmd;
  logic        ctl_go;
  logic [7:0][4:0][31:0] lane_counters = '0;
  logic        trace_reg_sel, trace_reg_write;
  logic [6:0]  trace_reg_addr;
  logic [31:0] trace_reg_wdata;
  logic        trace_reg_rsp_valid = 1'b0;

  always_ff @(posedge clk)
    trace_reg_rsp_valid <= trace_reg_sel;

  // PAYLOAD CHECKER SIDE
  logic                pattern_request;
  logic                pattern_held = 1'b0;
  logic                tx_pattern = 1'b0;
  logic                rx_pattern = 1'b0;
  logic [7:0]          tx_pattern_active = '0;
  logic [7:0]          check_arm;
  logic [23:0]         check_names;
  logic [7:0]          check_active = '0;
  logic [7:0]          check_in_period = '0;
  logic [7:0]          check_stale = '0;
  check_counts_t [7:0] check_counts;
  logic [15:0]         pattern_wr_en;
  logic [8:0]          pattern_wr_addr;
  logic [63:0]         pattern_wr_data;

  c2c_regbank dut (
    .clk, .rst,
    .host_reg_req_valid(host_req_valid), .host_reg_req_ready(host_req_ready),
    .host_reg_req_write(host_req_write), .host_reg_req_addr(host_req_addr),
    .host_reg_req_wdata(host_req_wdata), .host_reg_rsp_valid(host_rsp_valid),
    .host_reg_rsp_rdata(host_rsp_rdata), .host_reg_rsp_error(host_rsp_error),
    .tgt_reg_req_valid(tgt_req_valid), .tgt_reg_req_ready(tgt_req_ready),
    .tgt_reg_req_write(tgt_req_write), .tgt_reg_req_addr(tgt_req_addr),
    .tgt_reg_req_wdata(tgt_req_wdata), .tgt_reg_rsp_valid(tgt_rsp_valid),
    .tgt_reg_rsp_rdata(tgt_rsp_rdata), .tgt_reg_rsp_error(tgt_rsp_error),
    .rx_bonded(1'b1), .tx_up(1'b1), .link_up(1'b1), .peer_clk_present(1'b1),
    .bond_lane_map(24'o01234567), .generation(8'h11),
    .reinit_reg, .timeout_cycles,
    .dma_local_addr, .dma_remote_addr, .dma_length, .dma_dir, .dma_go, .dma_busy(4'b0),
    .dma_done_set(4'b0), .dma_error_set(4'b0), .dma_frames_done('0),
    .ctl_addr, .ctl_wdata, .ctl_cmd, .ctl_go, .ctl_busy(1'b0), .ctl_done_set(1'b0),
    .ctl_error_set(1'b0), .ctl_rdata(32'd0), .ctl_rdata_set(1'b0),
    .cnt_inc('0), .cnt_ecc_corrected(4'b0), .cnt_ecc_fatal(4'b0), .snapshot_req(1'b0),
    .lane_locked(8'hFF), .lane_qualified(8'hFF), .lane_in_bond(8'hFF), .lane_stale(8'h00),
    .lane_counters,
    .pattern_request, .pattern_held, .tx_pattern, .rx_pattern, .tx_pattern_active, .check_arm,
    .check_names, .check_active, .check_in_period, .check_stale, .check_counts, .pattern_wr_en,
    .pattern_wr_addr, .pattern_wr_data,
    .trace_reg_sel, .trace_reg_write, .trace_reg_addr, .trace_reg_wdata,
    .trace_reg_rsp_valid(trace_reg_rsp_valid), .trace_reg_rdata(32'd0), .trace_reg_rsp_error(1'b0)
  );

  // RESULTS
  localparam string BENCH = "regs";
  `include "step_results.svh"

  // RAM WRITES SEEN
  int          ram_writes = 0;
  logic [15:0] last_wr_en;
  logic [8:0]  last_wr_addr;
  logic [63:0] last_wr_data;

  always @(posedge clk)
    if (pattern_wr_en != 0) begin
      ram_writes++;
      last_wr_en = pattern_wr_en;
      last_wr_addr = pattern_wr_addr;
      last_wr_data = pattern_wr_data;
      if ($countones(pattern_wr_en) != 1)
        expect_that(1'b0, $sformatf("pattern RAM write enables %04h", pattern_wr_en));
    end

  // BUS MASTERS
  logic [31:0] value;
  logic        error;

  // Requests are driven and responses sampled on the falling edge, clear of the bank's own.
  task automatic access(input bit peer, input logic write, input logic [11:0] address,
                        input logic [31:0] wdata, output logic [31:0] rdata, output logic rsp_error);
    @(negedge clk);
    if (peer) begin
      tgt_req_valid = 1'b1;
      tgt_req_write = write;
      tgt_req_addr = address;
      tgt_req_wdata = wdata;
      while (!tgt_req_ready) @(negedge clk);
      @(negedge clk);
      tgt_req_valid = 1'b0;
      while (!tgt_rsp_valid) @(negedge clk);
      rdata = tgt_rsp_rdata;
      rsp_error = tgt_rsp_error;
    end else begin
      host_req_valid = 1'b1;
      host_req_write = write;
      host_req_addr = address;
      host_req_wdata = wdata;
      while (!host_req_ready) @(negedge clk);
      @(negedge clk);
      host_req_valid = 1'b0;
      while (!host_rsp_valid) @(negedge clk);
      rdata = host_rsp_rdata;
      rsp_error = host_rsp_error;
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic expected_error = 1'b0, input bit peer = 0);
    access(peer, 1'b1, address, data, value, error);
    expect_that(error === expected_error, $sformatf("%s write of %08h to %03h answered error %b, expected %b",
                                                     peer ? "peer" : "host", data, address, error,
                                                     expected_error));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input bit peer = 0);
    access(peer, 1'b0, address, 32'd0, data, error);
    expect_that(!error, $sformatf("read of %03h answered an error", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    expect_that((data & mask) === (expected & mask),
                $sformatf("%s: %03h reads %08h, expected %08h", what, address, data & mask, expected & mask));
  endtask

  function automatic bit mapped(input int address);
    if (address >= 'h200 && address <= 'h205)
      return 1;
    return address >= 'h280 && (address - 'h280) % 16 <= 9;
  endfunction

  function automatic logic [31:0] addr_word(input bit rx, input int lane, input int word);
    return {19'd0, rx, 3'(lane), 9'(word)};
  endfunction

  // One RAM write through the window, taken or refused.
  task automatic ram_write(input bit rx, input int lane, input int word, input logic [63:0] data,
                           input bit refused, input string what);
    int writes_before;
    write_reg(12'h203, addr_word(rx, lane, word));
    write_reg(12'h204, data[31:0]);
    writes_before = ram_writes;
    write_reg(12'h205, data[63:32], refused);
    repeat (2) @(posedge clk);
    if (refused) begin
      expect_that(ram_writes == writes_before, $sformatf("%s: a refused write reached the RAM", what));
      expect_read(12'h203, addr_word(rx, lane, word), {what, ", address after a refused write"});
    end else begin
      expect_that(ram_writes == writes_before + 1 && last_wr_en == 16'(1) << (8 * rx + lane) &&
                  last_wr_addr == 9'(word) && last_wr_data == data,
                  $sformatf("%s: RAM write %0d enables %04h word %0d data %016h", what,
                            ram_writes - writes_before, last_wr_en, last_wr_addr, last_wr_data));
      expect_read(12'h203, addr_word(rx, lane, word + 1), {what, ", address after the write"});
    end
  endtask

  int e;

  initial begin
    for (int p = 0; p < 8; p++)
      check_counts[p] = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // RESET VALUES AND THE WINDOW MAP
    e = errors;
    expect_read(12'h200, 32'd0, "PATTERN_CTRL reset");
    expect_read(12'h201, 32'd0, "CHECK_CTRL reset");
    expect_read(12'h202, 32'h00FA_C688, "CHECK_NAMES reset");
    expect_read(12'h203, 32'd0, "PATTERN_ADDR reset");
    expect_that(check_names == 24'hFAC688 && check_arm == 0 && !pattern_request, "outputs at reset");
    for (int address = 'h200; address <= 'h2FF; address++)
      if (!mapped(address)) begin
        access(0, 1'b0, 12'(address), 32'd0, value, error);
        expect_that(error && value == 0, $sformatf("unmapped %03h read %08h error %b", address, value, error));
        access(0, 1'b1, 12'(address), 32'hFFFF_FFFF, value, error);
        expect_that(error, $sformatf("unmapped %03h write answered without error", address));
      end
    for (int p = 0; p < 8; p++)
      for (int k = 0; k <= 9; k++)
        write_reg(12'h280 + 12'(16 * p + k), 32'h1, 1'b1);
    expect_that(ram_writes == 0 && check_arm == 0 && !pattern_request, "window writes had an effect");
    step("window_map", e);

    // PATTERN_CTRL
    // Only the host writes it; the peer's write answers with an error and changes nothing.
    e = errors;
    write_reg(12'h200, 32'd1, 1'b1, 1);
    expect_that(!pattern_request, "peer write set the pattern request");
    expect_read(12'h200, 32'd0, "PATTERN_CTRL after the peer's write");
    write_reg(12'h200, 32'd1);
    expect_that(pattern_request, "host write did not set the pattern request");
    write_reg(12'h200, 32'd0, 1'b1, 1);
    expect_that(pattern_request, "peer write cleared the pattern request");
    tx_pattern <= 1'b1;
    rx_pattern <= 1'b1;
    tx_pattern_active <= 8'hA5;
    check_active <= 8'h3C;
    repeat (2) @(posedge clk);
    expect_read(12'h200, 32'h003C_A507, "PATTERN_CTRL read-back", 32'h00FF_FF07);
    write_reg(12'h200, 32'd0);
    tx_pattern <= 1'b0;
    rx_pattern <= 1'b0;
    tx_pattern_active <= 8'h00;
    check_active <= 8'h00;
    repeat (2) @(posedge clk);
    expect_read(12'h200, 32'd0, "PATTERN_CTRL after clearing", 32'h00FF_FF07);
    step("pattern_ctrl_host_only", e);

    // INDIRECT LOADING
    // DATA_HI writes {HI, LO} and advances the word, wrapping at 512; it reads back the last
    // high half written.
    e = errors;
    ram_write(0, 3, 100, 64'h0123_4567_89AB_CDEF, 0, "TX lane 3 word 100");
    ram_write(1, 6, 7, 64'hFEDC_BA98_7654_3210, 0, "checker lane 6 word 7");
    expect_read(12'h205, 32'hFEDC_BA98, "DATA_HI read-back");
    write_reg(12'h203, addr_word(0, 0, 511));
    write_reg(12'h204, 32'h1111_1111);
    write_reg(12'h205, 32'h2222_2222);
    repeat (2) @(posedge clk);
    expect_that(last_wr_addr == 9'd511 && last_wr_en == 16'h0001, "write of word 511");
    expect_read(12'h203, addr_word(0, 0, 0), "PATTERN_ADDR wraps at 512");
    write_reg(12'h205, 32'h3333_3333);
    repeat (2) @(posedge clk);
    expect_that(last_wr_addr == 9'd0 && last_wr_data == 64'h3333_3333_1111_1111,
                "a second high half reuses the low half at the next word");
    step("indirect_loading", e);

    // TX RAM REFUSALS
    // Refused while the request is set or held, while tx_pattern is set, or while that lane's
    // active bit is set; the other lanes' RAMs are taken while only one lane is active.
    e = errors;
    write_reg(12'h200, 32'd1);
    ram_write(0, 2, 10, 64'hA, 1, "TX RAM with the request set");
    ram_write(1, 2, 10, 64'hA, 0, "checker RAM with the TX request set");
    write_reg(12'h200, 32'd0);
    pattern_held <= 1'b1;
    ram_write(0, 2, 11, 64'hB, 1, "TX RAM with the request held in the scheduler");
    pattern_held <= 1'b0;
    tx_pattern <= 1'b1;
    ram_write(0, 5, 12, 64'hC, 1, "TX RAM with tx_pattern set");
    tx_pattern <= 1'b0;
    tx_pattern_active <= 8'h10;
    repeat (2) @(posedge clk);
    ram_write(0, 4, 13, 64'hD, 1, "TX RAM of an active lane");
    ram_write(0, 3, 13, 64'hD, 0, "TX RAM of an inactive lane beside an active one");
    tx_pattern_active <= 8'h00;
    repeat (2) @(posedge clk);
    ram_write(0, 4, 14, 64'hE, 0, "TX RAM once its lane is inactive");
    step("tx_ram_refused_while_active", e);

    // CHECKER RAM REFUSALS AND CHECK_NAMES
    // Refused while its arm bit or its active bit is set. CHECK_NAMES is refused while any
    // checker is armed or active.
    e = errors;
    write_reg(12'h201, 32'h0000_0042, 1'b0, 1);
    expect_that(check_arm == 8'h42, "peer write of CHECK_CTRL");
    ram_write(1, 1, 20, 64'h1, 1, "checker RAM of an armed lane");
    ram_write(1, 6, 20, 64'h1, 1, "checker RAM of another armed lane");
    ram_write(1, 2, 20, 64'h1, 0, "checker RAM of a lane not armed");
    write_reg(12'h202, 32'h0012_3456, 1'b1);
    expect_read(12'h202, 32'h00FA_C688, "CHECK_NAMES after a refused write");
    write_reg(12'h201, 32'd0);
    check_active <= 8'h02;
    repeat (2) @(posedge clk);
    ram_write(1, 1, 21, 64'h2, 1, "checker RAM of a disarmed lane still active");
    write_reg(12'h202, 32'h0012_3456, 1'b1);
    check_active <= 8'h00;
    repeat (2) @(posedge clk);
    ram_write(1, 1, 22, 64'h3, 0, "checker RAM once inactive");
    write_reg(12'h202, 32'h0012_3456);
    expect_that(check_names == 24'h12_3456, "CHECK_NAMES output");
    expect_read(12'h202, 32'h0012_3456, "CHECK_NAMES read-back");
    write_reg(12'h202, 32'h0012_3456, 1'b0, 1);
    step("checker_ram_and_names_refused_while_armed", e);

    // COUNTERS
    e = errors;
    for (int p = 0; p < 8; p++) begin
      check_counts[p].bytes <= 48'h0000_1234_5678 + 48'(p);
      check_counts[p].differ <= 32'h100 + 32'(p);
      check_counts[p].missing <= 32'h200 + 32'(p);
      check_counts[p].misrouted <= 32'h300 + 32'(p);
      check_counts[p].periods <= 32'h400 + 32'(p);
      check_counts[p].first_valid <= p % 2;
      check_counts[p].first_index <= 9'(500 - p);
      check_counts[p].first_xor <= {32'hA000_0000 + 32'(p), 32'h0500_0000 + 32'(p)};
    end
    write_reg(12'h201, 32'h0000_0081);
    check_active <= 8'h01;
    check_in_period <= 8'h80;
    check_stale <= 8'h08;
    repeat (4) @(posedge clk);
    for (int p = 0; p < 8; p++) begin
      logic [11:0] base;
      base = 12'h280 + 12'(16 * p);
      expect_read(base + 0, {28'd0, p == 3, p == 7, p == 0, p == 0 || p == 7}, $sformatf("CHECK_STATE %0d", p),
                  32'h0000_000F);
      expect_read(base + 1, 32'h1234_5678 + 32'(p), $sformatf("CHECK_BYTES_LO %0d", p));
      expect_read(base + 2, 32'h0000_0000, $sformatf("CHECK_BYTES_HI %0d", p), 32'h0000_FFFF);
      expect_read(base + 3, 32'h100 + 32'(p), $sformatf("CHECK_DIFFER %0d", p));
      expect_read(base + 4, 32'h200 + 32'(p), $sformatf("CHECK_MISSING %0d", p));
      expect_read(base + 5, 32'h300 + 32'(p), $sformatf("CHECK_MISROUTED %0d", p));
      expect_read(base + 6, 32'h400 + 32'(p), $sformatf("CHECK_PERIODS %0d", p));
      expect_read(base + 7, {p % 2 == 1, 22'd0, 9'(500 - p)}, $sformatf("CHECK_FIRST_INDEX %0d", p),
                  32'h8000_01FF);
      expect_read(base + 8, 32'h0500_0000 + 32'(p), $sformatf("CHECK_FIRST_XOR_LO %0d", p));
      expect_read(base + 9, 32'hA000_0000 + 32'(p), $sformatf("CHECK_FIRST_XOR_HI %0d", p));
    end
    write_reg(12'h201, 32'd0);
    check_active <= 8'h00;
    check_in_period <= 8'h00;
    check_stale <= 8'h00;
    step("counter_registers", e);

    // BYTES COMPARED READ IN TWO HALVES
    // The count carries from 0x0000_FFFF_FFF8 to 0x0001_0000_0000 between the reads of the low
    // and the high half; the high half read is still the one of the low half's copy.
    e = errors;
    check_counts[2].bytes <= 48'h0000_FFFF_FFF8;
    check_counts[5].bytes <= 48'h7777_0000_0010;
    repeat (4) @(posedge clk);
    expect_read(12'h2A1, 32'hFFFF_FFF8, "lane 2 low half before the carry");
    check_counts[2].bytes <= 48'h0001_0000_0000;
    repeat (4) @(posedge clk);
    expect_read(12'h2D1, 32'h0000_0010, "lane 5 low half between lane 2's reads");
    expect_read(12'h2A2, 32'h0000_0000, "lane 2 high half after the carry, latched with its low half",
                32'h0000_FFFF);
    expect_read(12'h2D2, 32'h0000_7777, "lane 5 high half", 32'h0000_FFFF);
    expect_read(12'h2A1, 32'h0000_0000, "lane 2 low half after the carry");
    expect_read(12'h2A2, 32'h0000_0001, "lane 2 high half with its new low half", 32'h0000_FFFF);
    step("bytes_halves_belong_together", e);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(5_000_000);
    $display("FAIL pattern_regs_time_out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
