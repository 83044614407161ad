// Testbench for the register bank: map, side-band signals, counters and arbitration.
`timescale 1ns/1ps
module tb_regbank;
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

  logic        rx_bonded = 1'b1, tx_up = 1'b0, link_up = 1'b0, peer_clk_present = 1'b1;
  logic [23:0] bond_lane_map = 24'o01234567;
  logic [7:0]  generation = 8'h5C;
  logic        reinit_reg;
  logic [31:0] timeout_cycles;
  logic [3:0][31:0] dma_local_addr, dma_remote_addr, dma_length;
  logic [3:0]  dma_dir, dma_go;
  logic [3:0]  dma_busy = '0, dma_done_set = '0, dma_error_set = '0;
  logic [3:0][31:0] dma_frames_done;
  logic [11:0] ctl_addr;
  logic [31:0] ctl_wdata;
  logic [2:0]  ctl_cmd;
  logic        ctl_go;
  logic        ctl_busy = 1'b0, ctl_done_set = 1'b0, ctl_error_set = 1'b0;
  logic [31:0] ctl_rdata = '0;
  logic        ctl_rdata_set = 1'b0;
  logic [COUNTERS-1:0] cnt_inc = '0;
  logic [3:0]  cnt_ecc_corrected = '0, cnt_ecc_fatal = '0;
  logic        snapshot_req = 1'b0;
  logic [7:0]  lane_locked = 8'hFF, lane_qualified = 8'h7F, lane_in_bond = 8'h3C;
  logic [7:0]  lane_stale = 8'h81;
  logic [8*5*32-1:0] lane_counters;

  // PAYLOAD CHECKER
  logic        pattern_request, pattern_held = 1'b0, tx_pattern = 1'b0, rx_pattern = 1'b0;
  logic [7:0]  tx_pattern_active = '0, check_arm, check_active = '0, check_in_period = '0;
  logic [7:0]  check_stale = '0;
  logic [23:0] check_names;
  check_counts_t [7:0] check_counts = '0;
  logic [15:0] pattern_wr_en;
  logic [8:0]  pattern_wr_addr;
  logic [63:0] pattern_wr_data;

  // TRACE RESPONDER
  logic        trace_reg_sel, trace_reg_write, trace_reg_rsp_valid, trace_reg_rsp_error;
  logic [6:0]  trace_reg_addr;
  logic [31:0] trace_reg_wdata, trace_reg_rdata;

  always_ff @(posedge clk) begin
    trace_reg_rsp_valid <= trace_reg_sel;
    trace_reg_rdata     <= {16'h7ACE, 9'd0, trace_reg_addr};
    trace_reg_rsp_error <= trace_reg_addr >= 7'h0C;
  end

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
    .rx_bonded, .tx_up, .link_up, .peer_clk_present, .bond_lane_map, .generation,
    .reinit_reg, .timeout_cycles,
    .dma_local_addr, .dma_remote_addr, .dma_length, .dma_dir, .dma_go, .dma_busy,
    .dma_done_set, .dma_error_set, .dma_frames_done,
    .ctl_addr, .ctl_wdata, .ctl_cmd, .ctl_go, .ctl_busy, .ctl_done_set, .ctl_error_set,
    .ctl_rdata, .ctl_rdata_set,
    .cnt_inc, .cnt_ecc_corrected, .cnt_ecc_fatal, .snapshot_req,
    .lane_locked, .lane_qualified, .lane_in_bond, .lane_stale, .lane_counters,
    .pattern_request, .pattern_held, .tx_pattern, .rx_pattern, .tx_pattern_active, .check_arm,
    .check_names, .check_active, .check_in_period, .check_stale, .check_counts, .pattern_wr_en,
    .pattern_wr_addr, .pattern_wr_data,
    .trace_reg_sel, .trace_reg_write, .trace_reg_addr, .trace_reg_wdata,
    .trace_reg_rsp_valid, .trace_reg_rdata, .trace_reg_rsp_error
  );

  // RESULTS
  `include "check_results.svh"

  // BUS MASTERS
  int host_responses = 0, tgt_responses = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    if (host_rsp_valid) host_responses++;
    if (tgt_rsp_valid) tgt_responses++;
  end

  task automatic host_access(input logic write, input logic [11:0] address,
                             input logic [31:0] value, output logic [31:0] rdata,
                             output logic error);
    int latency;
    host_req_valid <= 1'b1;
    host_req_write <= write;
    host_req_addr  <= address;
    host_req_wdata <= value;
    do @(posedge clk); while (!host_req_ready);
    host_req_valid <= 1'b0;
    latency = 0;
    do begin
      @(posedge clk);
      latency++;
    end while (!host_rsp_valid);
    if (latency > worst_latency) worst_latency = latency;
    rdata = host_rsp_rdata;
    error = host_rsp_error;
  endtask

  task automatic tgt_access(input logic write, input logic [11:0] address,
                            input logic [31:0] value, output logic [31:0] rdata,
                            output logic error);
    tgt_req_valid <= 1'b1;
    tgt_req_write <= write;
    tgt_req_addr  <= address;
    tgt_req_wdata <= value;
    do @(posedge clk); while (!tgt_req_ready);
    tgt_req_valid <= 1'b0;
    do @(posedge clk); while (!tgt_rsp_valid);
    rdata = tgt_rsp_rdata;
    error = tgt_rsp_error;
  endtask

  logic [31:0] value;
  logic        error;
  logic        end_seen;
  logic        ended_done;

  task automatic expect_read(input string name, input logic [11:0] address,
                             input logic [31:0] expected, input logic expected_error);
    host_access(1'b0, address, 32'd0, value, error);
    if (value !== expected || error !== expected_error)
      $display("  %s: read %h error %b, expected %h error %b", name, value, error, expected,
               expected_error);
    check(name, value === expected && error === expected_error);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    host_access(1'b1, address, data, value, error);
    @(posedge clk);
  endtask

  // PULSE MONITORS
  int reinit_pulses = 0, ctl_go_pulses = 0;
  int dma_go_pulses [4];

  initial for (int ch = 0; ch < 4; ch++) dma_go_pulses[ch] = 0;

  always @(posedge clk) begin
    if (reinit_reg) reinit_pulses++;
    if (ctl_go) ctl_go_pulses++;
    for (int ch = 0; ch < 4; ch++) if (dma_go[ch]) dma_go_pulses[ch]++;
  end

  // CHANNEL 3 STAND-IN
  // Channel 3 answers its go with the initiator's timing. A go that meets the channel busy is
  // ignored, and one refused for a link that is down or a LENGTH that is not a multiple of 8 from
  // 8 up sets done and error in the next cycle. An accepted go runs run_cycles cycles, and busy
  // falls in the cycle that done pulses, with error when run_error is set.
  int unsigned run_cycles = 40;
  logic        run_error = 1'b0;
  int unsigned run_left = 0;

  always @(posedge clk) begin
    dma_done_set[3]  <= 1'b0;
    dma_error_set[3] <= 1'b0;
    if (dma_busy[3]) begin
      run_left <= run_left - 1;
      if (run_left <= 1) begin
        dma_busy[3]      <= 1'b0;
        dma_done_set[3]  <= 1'b1;
        dma_error_set[3] <= run_error;
      end
    end
    if (dma_go[3] && !dma_busy[3]) begin
      if (!link_up || dma_length[3] == 0 || dma_length[3][2:0] != 3'd0) begin
        dma_done_set[3]  <= 1'b1;
        dma_error_set[3] <= 1'b1;
      end else begin
        dma_busy[3] <= 1'b1;
        run_left    <= run_cycles;
      end
    end
  end

  // Channel 3's STATUS as a read in this cycle would return it
  logic [2:0] status_3;
  int         stale_cycles = 0;

  assign status_3 = {dut.dma_error[3] | dma_error_set[3], dut.dma_done[3] | dma_done_set[3],
                     dma_busy[3]};

  always @(posedge clk)
    if (!rst && status_3[0] && status_3[2:1] != 2'b00) stale_cycles++;

  // A go is written and STATUS read at once, halfway through the run and after its end.
  task automatic go_and_watch(input string name, input logic with_error, input logic [2:0] at_go,
                              input logic [2:0] ending);
    logic [31:0] first, middle, last;
    int          polls;
    run_error = with_error;
    host_access(1'b1, 12'(REG_DMA_BASE + 24 + 3), 32'h1, value, error);
    host_access(1'b0, 12'(REG_DMA_BASE + 24 + 4), 32'd0, first, error);
    repeat (run_cycles / 2) @(posedge clk);
    host_access(1'b0, 12'(REG_DMA_BASE + 24 + 4), 32'd0, middle, error);
    polls = 0;
    do begin
      host_access(1'b0, 12'(REG_DMA_BASE + 24 + 4), 32'd0, last, error);
      polls++;
    end while (last[0] && polls < 4 * run_cycles);
    if (first !== 32'(at_go) || middle !== 32'(at_go) || last !== 32'(ending))
      $display("  %s: STATUS %h at the go, %h halfway, %h at the end, expected %h, %h and %h", name,
               first, middle, last, at_go, at_go, ending);
    check(name, first === 32'(at_go) && middle === 32'(at_go) && last === 32'(ending));
  endtask

  task automatic pulse_counter(input int index, input int times);
    for (int n = 0; n < times; n++) begin
      @(posedge clk);
      cnt_inc[index] <= 1'b1;
      @(posedge clk);
      cnt_inc[index] <= 1'b0;
    end
  endtask

  logic all_ok;
  int   host_count, tgt_count;

  initial begin
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 5; k++) lane_counters[32 * (5 * p + k) +: 32] = {8'(p), 8'(k), 16'hC0DE};
    for (int ch = 0; ch < 4; ch++) dma_frames_done[ch] = 32'h100 + ch;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    check("no unknown output after reset",
          (^{host_req_ready, host_rsp_valid, host_rsp_rdata, host_rsp_error,
                       tgt_req_ready, tgt_rsp_valid, tgt_rsp_rdata, tgt_rsp_error, reinit_reg,
                       timeout_cycles, dma_local_addr, dma_remote_addr, dma_length, dma_dir,
                       dma_go, ctl_addr, ctl_wdata, ctl_cmd, ctl_go}) !== 1'bx);

    // FIXED AND RESET VALUES
    expect_read("ID", REG_ID, ID_VALUE, 1'b0);
    expect_read("SCRATCH reset", REG_SCRATCH, 32'd0, 1'b0);
    expect_read("TIMEOUT reset", REG_TIMEOUT, 32'd50_000, 1'b0);
    check("timeout output at reset", timeout_cycles == 32'd50_000);
    write_reg(REG_SCRATCH, 32'hCAFE_F00D);
    expect_read("SCRATCH read-back", REG_SCRATCH, 32'hCAFE_F00D, 1'b0);
    write_reg(REG_TIMEOUT, 32'd1234);
    check("timeout output follows", timeout_cycles == 32'd1234);
    expect_read("LINK_STATUS", REG_LINK_STATUS, {8'h3C, 8'h7F, 8'hFF, 8'h09}, 1'b0);
    expect_read("GENERATION", REG_GENERATION, 32'h5C, 1'b0);
    expect_read("LANE_MAP", REG_LANE_MAP, {8'd0, 24'o01234567}, 1'b0);
    write_reg(REG_ID, 32'h0);
    check("write to read-only answers error", error === 1'b1);
    expect_read("ID unchanged", REG_ID, ID_VALUE, 1'b0);

    // LINK CONTROL
    write_reg(REG_LINK_CTRL, 32'h1);
    check("reinit pulse, one cycle", reinit_pulses == 1);
    expect_read("LINK_CTRL reads 0", REG_LINK_CTRL, 32'd0, 1'b0);

    // DMA CHANNELS
    for (int ch = 0; ch < 4; ch++) begin
      write_reg(12'(REG_DMA_BASE + 8 * ch + 0), 32'h1000 * ch + 1);
      write_reg(12'(REG_DMA_BASE + 8 * ch + 1), 32'h2000 * ch + 2);
      write_reg(12'(REG_DMA_BASE + 8 * ch + 2), 32'h3000 * ch + 3);
    end
    all_ok = 1'b1;
    for (int ch = 0; ch < 4; ch++)
      all_ok = all_ok && dma_local_addr[ch] == 32'h1000 * ch + 1 &&
               dma_remote_addr[ch] == 32'h2000 * ch + 2 && dma_length[ch] == 32'h3000 * ch + 3;
    check("DMA address and length outputs", all_ok);
    expect_read("DMA 2 REMOTE_ADDR", 12'(REG_DMA_BASE + 16 + 1), 32'h4002, 1'b0);
    write_reg(12'(REG_DMA_BASE + 8 * 2 + 3), 32'h3);
    check("DMA go pulse and direction", dma_go_pulses[2] == 1 && dma_go_pulses[0] == 0 &&
          dma_dir == 4'b0100);
    dma_busy[2] = 1'b1;
    write_reg(12'(REG_DMA_BASE + 8 * 2 + 3), 32'h3);
    check("DMA go to a busy channel is not passed on", dma_go_pulses[2] == 1 && !error);
    expect_read("DMA 2 CTRL", 12'(REG_DMA_BASE + 16 + 3), 32'h2, 1'b0);
    @(posedge clk);
    dma_done_set[2] <= 1'b1;
    dma_error_set[1] <= 1'b1;
    @(posedge clk);
    dma_done_set <= '0;
    dma_error_set <= '0;
    expect_read("DMA 2 STATUS busy and done", 12'(REG_DMA_BASE + 16 + 4), 32'h3, 1'b0);
    expect_read("DMA 1 STATUS error", 12'(REG_DMA_BASE + 8 + 4), 32'h4, 1'b0);
    write_reg(12'(REG_DMA_BASE + 16 + 4), 32'h2);
    expect_read("DMA 2 STATUS done cleared", 12'(REG_DMA_BASE + 16 + 4), 32'h1, 1'b0);
    expect_read("DMA 3 FRAMES_DONE", 12'(REG_DMA_BASE + 24 + 5), 32'h103, 1'b0);
    expect_read("DMA unmapped offset", 12'(REG_DMA_BASE + 6), 32'd0, 1'b1);

    // CHANNEL END SEEN BY A POLL
    // Busy falls in the cycle that done is set, so a status read near that cycle must show
    // busy or done, never neither.
    end_seen = 1'b1;
    for (int lag = 0; lag < 6; lag++) begin
      dma_busy[0] = 1'b1;
      write_reg(12'(REG_DMA_BASE + 4), 32'h2);
      fork
        host_access(1'b0, 12'(REG_DMA_BASE + 4), 32'd0, value, error);
        begin
          repeat (lag) @(posedge clk);
          dma_busy[0] <= 1'b0;
          dma_done_set[0] <= 1'b1;
          @(posedge clk);
          dma_done_set[0] <= 1'b0;
        end
      join
      if (value[1:0] == 2'b00) begin
        end_seen = 1'b0;
        $display("  read %0d cycles before the end shows neither busy nor done", lag);
      end
    end
    check("DMA STATUS shows busy or done across the end of a channel", end_seen);

    // GO OVER AN ENDED TRANSFER
    // Every go is written over the previous end without a STATUS clear.
    link_up = 1'b1;
    write_reg(12'(REG_DMA_BASE + 24 + 0), 32'h0001_0000);
    write_reg(12'(REG_DMA_BASE + 24 + 1), 32'h0200_0000);
    write_reg(12'(REG_DMA_BASE + 24 + 2), 32'd4096);
    go_and_watch("DMA 3 first transfer ends done", 1'b0, 3'h1, 3'h2);
    go_and_watch("DMA 3 go after done reads busy alone, ends done with error", 1'b1, 3'h1, 3'h6);
    go_and_watch("DMA 3 go after an error reads busy alone, ends done", 1'b0, 3'h1, 3'h2);
    write_reg(12'(REG_DMA_BASE + 24 + 2), 32'd12);
    go_and_watch("DMA 3 go with LENGTH 12 is refused with done and error", 1'b0, 3'h6, 3'h6);
    write_reg(12'(REG_DMA_BASE + 24 + 2), 32'd4096);
    go_and_watch("DMA 3 go after a refusal reads busy alone, ends done", 1'b0, 3'h1, 3'h2);
    link_up = 1'b0;
    go_and_watch("DMA 3 go with the link down is refused with done and error", 1'b0, 3'h6, 3'h6);
    check("DMA 3 refused goes started nothing", !dma_busy[3]);

    // GO AROUND THE END OF A TRANSFER
    // A second go follows the first by 0 to 11 cycles, across the cycle in which the 6-cycle run
    // ends. It starts a new transfer or is ignored as a go to a busy channel.
    link_up = 1'b1;
    run_cycles = 6;
    run_error = 1'b0;
    ended_done = 1'b1;
    for (int lag = 0; lag < 12; lag++) begin
      host_access(1'b1, 12'(REG_DMA_BASE + 24 + 3), 32'h1, value, error);
      repeat (lag) @(posedge clk);
      host_access(1'b1, 12'(REG_DMA_BASE + 24 + 3), 32'h1, value, error);
      repeat (20) @(posedge clk);
      host_access(1'b0, 12'(REG_DMA_BASE + 24 + 4), 32'd0, value, error);
      if (value !== 32'h2) begin
        ended_done = 1'b0;
        $display("  second go %0d cycles after the first: STATUS %h at the end", lag, value);
      end
    end
    check("DMA 3 second go around the end leaves STATUS done", ended_done);
    if (stale_cycles != 0)
      $display("  STATUS showed busy with done or error in %0d cycles", stale_cycles);
    check("DMA 3 STATUS never shows busy with done or error", stale_cycles == 0);
    link_up = 1'b0;

    // CONTROL REQUESTS
    write_reg(REG_CTL_ADDR, 32'h0ABC);
    write_reg(REG_CTL_WDATA, 32'h1357_9BDF);
    write_reg(REG_CTL_CMD, 32'h1);
    check("control outputs and go pulse", ctl_addr == 12'hABC && ctl_wdata == 32'h1357_9BDF &&
          ctl_cmd == 3'd1 && ctl_go_pulses == 1);
    @(posedge clk);
    ctl_rdata <= 32'h7777_8888;
    ctl_rdata_set <= 1'b1;
    ctl_done_set <= 1'b1;
    ctl_busy <= 1'b1;
    @(posedge clk);
    ctl_rdata_set <= 1'b0;
    ctl_done_set <= 1'b0;
    ctl_rdata <= 32'd0;
    expect_read("CTL_RDATA", REG_CTL_RDATA, 32'h7777_8888, 1'b0);
    expect_read("CTL_STATUS busy and done", REG_CTL_STATUS, 32'h3, 1'b0);
    ctl_busy <= 1'b0;
    write_reg(REG_CTL_STATUS, 32'h2);
    expect_read("CTL_STATUS done cleared", REG_CTL_STATUS, 32'h0, 1'b0);

    // COUNTERS
    pulse_counter(CNT_MALFORMED, 5);
    pulse_counter(CNT_FRAMES_RCVD, 2);
    expect_read("counter counts pulses", REG_COUNTERS + 12'(CNT_MALFORMED), 32'd5, 1'b0);
    expect_read("other counter", REG_COUNTERS + 12'(CNT_FRAMES_RCVD), 32'd2, 1'b0);
    @(posedge clk);
    snapshot_req <= 1'b1;
    @(posedge clk);
    snapshot_req <= 1'b0;
    pulse_counter(CNT_MALFORMED, 1);
    expect_read("snapshot holds the copy", REG_SNAPSHOT + 12'(CNT_MALFORMED), 32'd5, 1'b0);
    expect_read("live counter moves on", REG_COUNTERS + 12'(CNT_MALFORMED), 32'd6, 1'b0);
    force dut.counters[CNT_TIMEOUT] = 32'hFFFF_FFFD;
    @(posedge clk);
    release dut.counters[CNT_TIMEOUT];
    pulse_counter(CNT_TIMEOUT, 5);
    expect_read("counter saturates", REG_COUNTERS + 12'(CNT_TIMEOUT), 32'hFFFF_FFFF, 1'b0);
    expect_read("counter index past the last", REG_COUNTERS + 12'(COUNTERS), 32'd0, 1'b1);

    // ECC EVENTS OF SEVERAL BUFFERS IN ONE CYCLE
    @(posedge clk);
    cnt_ecc_corrected <= 4'b0101;
    cnt_ecc_fatal     <= 4'b1011;
    @(posedge clk);
    cnt_ecc_corrected <= 4'b1000;
    cnt_ecc_fatal     <= 4'b0000;
    @(posedge clk);
    cnt_ecc_corrected <= 4'b0000;
    expect_read("ECC corrected adds one a buffer", REG_COUNTERS + 12'(CNT_ECC_CORRECTED), 32'd3, 1'b0);
    expect_read("ECC uncorrectable adds one a buffer", REG_COUNTERS + 12'(CNT_ECC_FATAL), 32'd3, 1'b0);
    pulse_counter(CNT_ECC_FATAL, 2);
    expect_read("ECC counter ignores its cnt_inc bit", REG_COUNTERS + 12'(CNT_ECC_FATAL), 32'd3, 1'b0);
    force dut.counters[CNT_ECC_FATAL] = 32'hFFFF_FFFD;
    @(posedge clk);
    release dut.counters[CNT_ECC_FATAL];
    cnt_ecc_fatal <= 4'b1111;
    @(posedge clk);
    cnt_ecc_fatal <= 4'b0000;
    expect_read("ECC counter saturates on a step of four", REG_COUNTERS + 12'(CNT_ECC_FATAL),
                32'hFFFF_FFFF, 1'b0);

    // LANES
    expect_read("lane 0 state", REG_LANE_BASE, {23'd0, 1'b1, 1'b0, 3'o7, 1'b0, 3'b011}, 1'b0);
    expect_read("lane 7 state", REG_LANE_BASE + 12'd56, {23'd0, 1'b1, 1'b0, 3'o0, 1'b0, 3'b001},
                1'b0);
    expect_read("lane 5 marker errors", REG_LANE_BASE + 12'd40 + 12'd4, 32'h0503_C0DE, 1'b0);
    expect_read("lane 3 blocks", REG_LANE_BASE + 12'd24 + 12'd1, 32'h0300_C0DE, 1'b0);
    check("lane read does not wait", worst_latency <= 3);

    // UNMAPPED
    expect_read("unmapped 0x007", 12'h007, 32'd0, 1'b1);
    expect_read("trace forwarded 0x180", 12'h180, 32'h7ACE_0000, 1'b0);
    expect_read("trace forwarded 0x18B", 12'h18B, 32'h7ACE_000B, 1'b0);
    expect_read("trace unmapped 0x1FF", 12'h1FF, 32'h7ACE_007F, 1'b1);
    expect_read("unmapped checker 0x206", 12'h206, 32'd0, 1'b1);
    expect_read("unmapped checker word 0x28A", 12'h28A, 32'd0, 1'b1);
    expect_read("unmapped 0xFFF", 12'hFFF, 32'd0, 1'b1);

    // TWO MASTERS
    // Both keep a request waiting; each request gets exactly one response.
    host_count = host_responses;
    tgt_count = tgt_responses;
    fork
      for (int n = 0; n < 20; n++) begin
        logic [31:0] rdata;
        logic        rerror;
        host_access(1'b0, REG_ID, 32'd0, rdata, rerror);
        if (rdata != ID_VALUE) all_ok = 1'b0;
      end
      for (int n = 0; n < 20; n++) begin
        logic [31:0] rdata;
        logic        rerror;
        tgt_access(1'b1, REG_SCRATCH, 32'h5000 + n, rdata, rerror);
        if (rerror) all_ok = 1'b0;
      end
    join
    expect_read("last target write landed", REG_SCRATCH, 32'h5013, 1'b0);
    check("one response per request on each master", host_responses - host_count == 21 &&
          tgt_responses - tgt_count == 20);
    check("arbitration shares the bus", all_ok);

    // RESET IN MID-TRAFFIC AND THE FIRST CYCLE AFTER IT
    host_req_valid <= 1'b1;
    host_req_write <= 1'b0;
    host_req_addr  <= REG_SCRATCH;
    @(posedge clk);
    rst <= 1'b1;
    host_count = host_responses;
    all_ok = 1'b1;
    repeat (4) begin
      @(posedge clk);
      if (host_req_ready) all_ok = 1'b0;
    end
    check("no request taken while in reset", all_ok);
    rst <= 1'b0;
    @(posedge clk);
    check("request taken in the first cycle after reset", host_req_ready === 1'b1);
    host_req_valid <= 1'b0;
    do @(posedge clk); while (!host_rsp_valid);
    check("first access after reset reads the reset value", host_rsp_rdata == 32'd0 &&
          !host_rsp_error);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
