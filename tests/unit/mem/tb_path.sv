// Initiator and framers on side A, framers and target on side B, joined by a block channel each way.
module tb_path;
  import c2c_pkg::*;

  localparam int SLOT_W = $clog2(TX_SLOTS);

  // CLOCK AND CONTROL
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic por = 1'b1;
  logic link_up = 1'b0;
  logic link_down = 1'b0;

  always #10 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int    errors = 0;
  string test_name;

  task automatic fail(input string message);
    $display("FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    errors++;
  endtask

  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
  endtask

  // SIDE A: INITIATOR
  logic        ini_rsp_valid, ini_rsp_ready, ini_rsp_data_valid, ini_rsp_data_ready;
  logic [63:0] ini_rsp_hdr, ini_rsp_data;
  logic        ini_rsp_data_last, ini_rsp_data_ecc_fatal;
  logic        txbuf_wr_en, txbuf_free_valid;
  logic [SLOT_W-1:0] txbuf_wr_slot, txbuf_free_slot;
  logic [8:0]  txbuf_wr_index;
  logic [63:0] txbuf_wr_data;
  logic        ini_tx_valid, ini_tx_ready;
  logic [63:0] ini_tx_hdr;
  logic [SLOT_W-1:0] ini_tx_slot;

  logic        a_cmd_valid, a_cmd_ready, a_cmd_write;
  logic [24:0] a_cmd_addr;
  logic [9:0]  a_cmd_len;
  logic        a_wdata_valid, a_wdata_ready, a_wresp_valid, a_wresp_error;
  logic [63:0] a_wdata, a_rdata;
  logic        a_rdata_valid, a_rdata_ready, a_rdata_last, a_rdata_error;

  logic [3:0][31:0] dma_local_addr = '0, dma_remote_addr = '0, dma_length = '0;
  logic [3:0][31:0] dma_frames_done;
  logic [3:0]       dma_dir = '0, dma_go = '0;
  logic [3:0]       dma_busy, dma_done_set, dma_error_set;
  logic             ctl_busy, ctl_done_set, ctl_error_set, ctl_rdata_set;
  logic [31:0]      ctl_rdata;
  logic [7:0]       generation;
  logic             reinit_timeout, cnt_timeout, cnt_stale;

  c2c_initiator u_initiator (
    .clk, .rst, .por, .link_up, .link_down,
    .ini_rsp_valid, .ini_rsp_ready, .ini_rsp_hdr,
    .ini_rsp_data_valid, .ini_rsp_data_ready, .ini_rsp_data, .ini_rsp_data_last,
    .ini_rsp_data_ecc_fatal,
    .txbuf_wr_en, .txbuf_wr_slot, .txbuf_wr_index, .txbuf_wr_data,
    .txbuf_free_valid, .txbuf_free_slot,
    .ini_tx_valid, .ini_tx_ready, .ini_tx_hdr, .ini_tx_slot,
    .ini_mem_cmd_valid(a_cmd_valid), .ini_mem_cmd_ready(a_cmd_ready),
    .ini_mem_cmd_write(a_cmd_write), .ini_mem_cmd_addr(a_cmd_addr), .ini_mem_cmd_len(a_cmd_len),
    .ini_mem_wdata_valid(a_wdata_valid), .ini_mem_wdata_ready(a_wdata_ready),
    .ini_mem_wdata(a_wdata), .ini_mem_wresp_valid(a_wresp_valid),
    .ini_mem_wresp_error(a_wresp_error), .ini_mem_rdata_valid(a_rdata_valid),
    .ini_mem_rdata_ready(a_rdata_ready), .ini_mem_rdata(a_rdata),
    .ini_mem_rdata_last(a_rdata_last), .ini_mem_rdata_error(a_rdata_error),
    .ini_mem_active(!rst),
    .dma_local_addr, .dma_remote_addr, .dma_length, .dma_dir, .dma_go,
    .dma_busy, .dma_done_set, .dma_error_set, .dma_frames_done,
    .ctl_addr(12'd0), .ctl_wdata(32'd0), .ctl_cmd(3'd0), .ctl_go(1'b0), .ctl_busy, .ctl_done_set,
    .ctl_error_set, .ctl_rdata, .ctl_rdata_set, .timeout_cycles(32'd50_000), .generation,
    .reinit_timeout, .cnt_timeout, .cnt_stale
  );

  tb_mem_model #(.LATENCY(10), .SEED(5)) u_mem_a (
    .clk, .active(!rst),
    .cmd_valid(a_cmd_valid), .cmd_ready(a_cmd_ready), .cmd_write(a_cmd_write),
    .cmd_addr(a_cmd_addr), .cmd_len(a_cmd_len),
    .wdata_valid(a_wdata_valid), .wdata_ready(a_wdata_ready), .wdata(a_wdata),
    .wresp_valid(a_wresp_valid), .wresp_error(a_wresp_error),
    .rdata_valid(a_rdata_valid), .rdata_ready(a_rdata_ready), .rdata(a_rdata),
    .rdata_last(a_rdata_last), .rdata_error(a_rdata_error)
  );

  // SIDE A: FRAMERS
  logic        ab_valid, ab_ready, ab_ctrl;
  logic [63:0] ab_data;
  logic        ba_valid, ba_ctrl, ba_marker_ok;
  logic [63:0] ba_data;
  logic [2:0]  a_tx_counts;
  logic [4:0]  a_rx_counts;

  c2c_framer_tx u_ftx_a (
    .clk, .rst, .link_up, .link_down,
    .txbuf_wr_en, .txbuf_wr_slot, .txbuf_wr_index, .txbuf_wr_data, .txbuf_free_valid, .txbuf_free_slot,
    .ini_tx_valid, .ini_tx_ready, .ini_tx_hdr, .ini_tx_slot,
    .tgt_tx_valid(1'b0), .tgt_tx_ready(), .tgt_tx_hdr(64'd0), .tgt_tx_data_valid(1'b0),
    .tgt_tx_data_ready(), .tgt_tx_data(64'd0), .tgt_tx_data_abort(1'b0),
    .tx_blk_valid(ab_valid), .tx_blk_ready(ab_ready), .tx_blk_ctrl(ab_ctrl), .tx_blk_data(ab_data),
    .cnt_frames_sent(a_tx_counts[0]), .cnt_ecc_corrected(a_tx_counts[1]), .cnt_ecc_fatal(a_tx_counts[2])
  );

  c2c_framer_rx u_frx_a (
    .clk, .rst,
    .rx_blk_valid(ba_valid), .rx_blk_ctrl(ba_ctrl), .rx_blk_data(ba_data), .rx_blk_bad(1'b0),
    .row_marker_ok(ba_marker_ok), .link_down,
    .tgt_req_valid(), .tgt_req_ready(1'b1), .tgt_req_hdr(), .tgt_req_aborted(),
    .tgt_req_data_valid(), .tgt_req_data_ready(1'b1), .tgt_req_data(), .tgt_req_data_last(),
    .tgt_req_data_ecc_fatal(),
    .ini_rsp_valid, .ini_rsp_ready, .ini_rsp_hdr, .ini_rsp_data_valid, .ini_rsp_data_ready,
    .ini_rsp_data, .ini_rsp_data_last, .ini_rsp_data_ecc_fatal,
    .cnt_malformed(a_rx_counts[0]), .cnt_dropped(a_rx_counts[1]), .cnt_frames_rcvd(a_rx_counts[2]),
    .cnt_ecc_corrected(a_rx_counts[3]), .cnt_ecc_fatal(a_rx_counts[4])
  );

  // SIDE B: FRAMERS
  logic        ba_tx_valid, ba_tx_ready, ba_tx_ctrl;
  logic [63:0] ba_tx_data;
  logic        ab_rx_valid, ab_rx_ctrl, ab_marker_ok;
  logic [63:0] ab_rx_data;
  logic [2:0]  b_tx_counts;
  logic [4:0]  b_rx_counts;

  logic        tgt_req_valid, tgt_req_ready, tgt_req_aborted;
  logic [63:0] tgt_req_hdr, tgt_req_data;
  logic        tgt_req_data_valid, tgt_req_data_ready, tgt_req_data_last, tgt_req_data_ecc_fatal;
  logic        tgt_tx_valid, tgt_tx_ready, tgt_tx_data_valid, tgt_tx_data_ready, tgt_tx_data_abort;
  logic [63:0] tgt_tx_hdr, tgt_tx_data;

  c2c_framer_rx u_frx_b (
    .clk, .rst,
    .rx_blk_valid(ab_rx_valid), .rx_blk_ctrl(ab_rx_ctrl), .rx_blk_data(ab_rx_data), .rx_blk_bad(1'b0),
    .row_marker_ok(ab_marker_ok), .link_down,
    .tgt_req_valid, .tgt_req_ready, .tgt_req_hdr, .tgt_req_aborted,
    .tgt_req_data_valid, .tgt_req_data_ready, .tgt_req_data, .tgt_req_data_last,
    .tgt_req_data_ecc_fatal,
    .ini_rsp_valid(), .ini_rsp_ready(1'b1), .ini_rsp_hdr(), .ini_rsp_data_valid(),
    .ini_rsp_data_ready(1'b1), .ini_rsp_data(), .ini_rsp_data_last(), .ini_rsp_data_ecc_fatal(),
    .cnt_malformed(b_rx_counts[0]), .cnt_dropped(b_rx_counts[1]), .cnt_frames_rcvd(b_rx_counts[2]),
    .cnt_ecc_corrected(b_rx_counts[3]), .cnt_ecc_fatal(b_rx_counts[4])
  );

  c2c_framer_tx u_ftx_b (
    .clk, .rst, .link_up, .link_down,
    .txbuf_wr_en(1'b0), .txbuf_wr_slot('0), .txbuf_wr_index(9'd0), .txbuf_wr_data(64'd0),
    .txbuf_free_valid(), .txbuf_free_slot(),
    .ini_tx_valid(1'b0), .ini_tx_ready(), .ini_tx_hdr(64'd0), .ini_tx_slot('0),
    .tgt_tx_valid, .tgt_tx_ready, .tgt_tx_hdr, .tgt_tx_data_valid, .tgt_tx_data_ready, .tgt_tx_data,
    .tgt_tx_data_abort,
    .tx_blk_valid(ba_tx_valid), .tx_blk_ready(ba_tx_ready), .tx_blk_ctrl(ba_tx_ctrl),
    .tx_blk_data(ba_tx_data),
    .cnt_frames_sent(b_tx_counts[0]), .cnt_ecc_corrected(b_tx_counts[1]), .cnt_ecc_fatal(b_tx_counts[2])
  );

  // SIDE B: TARGET
  logic        b_cmd_valid, b_cmd_ready, b_cmd_write;
  logic [24:0] b_cmd_addr;
  logic [9:0]  b_cmd_len;
  logic        b_wdata_valid, b_wdata_ready, b_wresp_valid, b_wresp_error;
  logic [63:0] b_wdata, b_rdata;
  logic        b_rdata_valid, b_rdata_ready, b_rdata_last, b_rdata_error;
  logic        tgt_ecc_corrected, tgt_ecc_fatal;

  c2c_target u_target (
    .clk, .rst, .link_up, .link_down,
    .tgt_req_valid, .tgt_req_ready, .tgt_req_hdr, .tgt_req_aborted,
    .tgt_req_data_valid, .tgt_req_data_ready, .tgt_req_data, .tgt_req_data_last,
    .tgt_req_data_ecc_fatal,
    .tgt_tx_valid, .tgt_tx_ready, .tgt_tx_hdr, .tgt_tx_data_valid, .tgt_tx_data_ready, .tgt_tx_data,
    .tgt_tx_data_abort,
    .tgt_mem_cmd_valid(b_cmd_valid), .tgt_mem_cmd_ready(b_cmd_ready),
    .tgt_mem_cmd_write(b_cmd_write), .tgt_mem_cmd_addr(b_cmd_addr), .tgt_mem_cmd_len(b_cmd_len),
    .tgt_mem_wdata_valid(b_wdata_valid), .tgt_mem_wdata_ready(b_wdata_ready),
    .tgt_mem_wdata(b_wdata), .tgt_mem_wresp_valid(b_wresp_valid),
    .tgt_mem_wresp_error(b_wresp_error), .tgt_mem_rdata_valid(b_rdata_valid),
    .tgt_mem_rdata_ready(b_rdata_ready), .tgt_mem_rdata(b_rdata),
    .tgt_mem_rdata_last(b_rdata_last), .tgt_mem_rdata_error(b_rdata_error),
    .tgt_mem_active(!rst),
    .tgt_reg_req_valid(), .tgt_reg_req_ready(1'b0), .tgt_reg_req_write(), .tgt_reg_req_addr(),
    .tgt_reg_req_wdata(), .tgt_reg_rsp_valid(1'b0), .tgt_reg_rsp_rdata(32'd0),
    .tgt_reg_rsp_error(1'b0),
    .snapshot_req(), .reinit_req(), .remote_reset_req(),
    .ecc_corrected(tgt_ecc_corrected), .ecc_fatal(tgt_ecc_fatal)
  );

  tb_mem_model #(.LATENCY(14), .SEED(9)) u_mem_b (
    .clk, .active(!rst),
    .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready), .cmd_write(b_cmd_write),
    .cmd_addr(b_cmd_addr), .cmd_len(b_cmd_len),
    .wdata_valid(b_wdata_valid), .wdata_ready(b_wdata_ready), .wdata(b_wdata),
    .wresp_valid(b_wresp_valid), .wresp_error(b_wresp_error),
    .rdata_valid(b_rdata_valid), .rdata_ready(b_rdata_ready), .rdata(b_rdata),
    .rdata_last(b_rdata_last), .rdata_error(b_rdata_error)
  );

  // BLOCK CHANNELS
  // Each direction takes a block on most cycles and delivers it after a fixed delay. A marker pulse
  // goes into the stream every 64 slots, behind the blocks taken before it, as the bond sends it.
  localparam int CHANNEL_DELAY = 40;

  typedef struct {
    bit          marker;
    bit          ctrl;
    logic [63:0] data;
    int          due;
  } item_t;

  item_t to_b [$];
  item_t to_a [$];
  int    slots = 0;
  int    aborts_seen [2] = '{0, 0};    // abort blocks on the wire, A to B and B to A

  function automatic item_t block_item(input bit ctrl, input logic [63:0] data);
    item_t it;
    it.marker = 1'b0;
    it.ctrl   = ctrl;
    it.data   = data;
    it.due    = cycle + CHANNEL_DELAY;
    return it;
  endfunction

  always @(posedge clk) begin
    ab_ready    <= !rst && $urandom_range(99) < 95;
    ba_tx_ready <= !rst && $urandom_range(99) < 95;
    if (!rst) begin
      if (ab_valid && ab_ready) begin
        to_b.push_back(block_item(ab_ctrl, ab_data));
        if (ab_ctrl && ab_data == {ABORT_BODY, TYPE_END}) aborts_seen[0]++;
      end
      if (ba_tx_valid && ba_tx_ready) begin
        to_a.push_back(block_item(ba_tx_ctrl, ba_tx_data));
        if (ba_tx_ctrl && ba_tx_data == {ABORT_BODY, TYPE_END}) aborts_seen[1]++;
      end
      slots++;
      if (slots % 64 == 0) begin
        item_t it;
        it        = block_item(1'b0, '0);
        it.marker = 1'b1;
        to_b.push_back(it);
        to_a.push_back(it);
      end
    end
  end

  always @(posedge clk) begin
    item_t it;
    ab_rx_valid  <= 1'b0;
    ab_marker_ok <= 1'b0;
    ba_valid     <= 1'b0;
    ba_marker_ok <= 1'b0;
    if (to_b.size() != 0 && to_b[0].due <= cycle) begin
      it = to_b.pop_front();
      ab_marker_ok <= it.marker;
      ab_rx_valid  <= !it.marker;
      ab_rx_ctrl   <= it.ctrl;
      ab_rx_data   <= it.data;
    end
    if (to_a.size() != 0 && to_a[0].due <= cycle) begin
      it = to_a.pop_front();
      ba_marker_ok <= it.marker;
      ba_valid     <= !it.marker;
      ba_ctrl      <= it.ctrl;
      ba_data      <= it.data;
    end
  end

  // MONITORS
  bit [3:0] done_seen = '0, error_seen = '0;
  int       timeouts_seen = 0, target_fatal_seen = 0, tx_fatal_seen = 0;
  int       malformed_seen = 0, aborted_requests = 0;

  always @(posedge clk) begin
    done_seen  = done_seen | dma_done_set;
    error_seen = error_seen | dma_error_set;
    if (cnt_timeout) timeouts_seen++;
    if (tgt_ecc_fatal) target_fatal_seen++;
    if (a_tx_counts[2]) tx_fatal_seen++;
    if (a_rx_counts[0] || b_rx_counts[0]) malformed_seen++;
    if (tgt_req_valid && tgt_req_ready && tgt_req_aborted) aborted_requests++;
  end

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endtask

  // MEMORY CONTENTS
  function automatic logic [63:0] word_of(input int seed, input int index);
    return {32'(seed), 32'(index)} ^ 64'hA5A5_0000_0000_0000;
  endfunction

  task automatic fill(input bit side_b, input logic [31:0] byte_addr, input int words, input int seed);
    for (int i = 0; i < words; i++)
      if (side_b) u_mem_b.poke(byte_addr[27:3] + 25'(i), word_of(seed, i));
      else        u_mem_a.poke(byte_addr[27:3] + 25'(i), word_of(seed, i));
  endtask

  // Returns the number of words that differ from the seed's pattern.
  function automatic int differ(input bit side_b, input logic [31:0] byte_addr, input int words,
                                input int seed);
    int bad = 0;
    for (int i = 0; i < words; i++) begin
      logic [63:0] value;
      value = side_b ? u_mem_b.peek(byte_addr[27:3] + 25'(i)) : u_mem_a.peek(byte_addr[27:3] + 25'(i));
      if (value != word_of(seed, i)) bad++;
    end
    return bad;
  endfunction

  task automatic dma(input bit read, input logic [31:0] local_addr, input logic [31:0] remote_addr,
                     input int bytes, output int cycles);
    int start;
    done_seen[0]       = 0;
    error_seen[0]      = 0;
    dma_dir[0]         <= read;
    dma_local_addr[0]  <= local_addr;
    dma_remote_addr[0] <= remote_addr;
    dma_length[0]      <= 32'(bytes);
    tick();
    dma_go[0] <= 1'b1;
    tick();
    dma_go[0] <= 1'b0;
    start = cycle;
    while (!done_seen[0] && cycle - start < 200_000) tick();
    if (!done_seen[0]) fail("DMA did not finish");
    cycles = cycle - start;
  endtask

  // TESTS
  // A double-bit error in the read-reply buffer after the reply header has left.
  task automatic test_reply_ecc();
    int          cycles;
    logic [11:0] word;
    fill(1, 32'h0010_0000, 512, 1);
    fill(0, 32'h0002_0000, 512, 2);
    dma(1, 32'h0003_0000, 32'h0010_0000, 4096, cycles);
    expect_equal("first read error", error_seen[0], 0);
    expect_equal("first read words wrong", differ(0, 32'h0003_0000, 512, 1), 0);

    fork
      dma(1, 32'h0002_0000, 32'h0010_0000, 4096, cycles);
      begin
        while (!(tgt_tx_valid && tgt_tx_ready)) @(negedge clk);
        word = {u_target.reply_head, 9'd200};
        u_target.u_reply_buffer.mem[word][7]  = ~u_target.u_reply_buffer.mem[word][7];
        u_target.u_reply_buffer.mem[word][61] = ~u_target.u_reply_buffer.mem[word][61];
      end
    join
    $display("     reply_ecc: read ended after %0d cycles", cycles);
    expect_equal("read error", error_seen[0], 1);
    expect_equal("aborted replies on the wire", aborts_seen[1], 1);
    expect_equal("double-bit errors at the target", target_fatal_seen, 1);
    expect_equal("timeouts", timeouts_seen, 0);
    expect_equal("malformed frames", malformed_seen, 0);
    expect_equal("local words changed", differ(0, 32'h0002_0000, 512, 2), 0);
    if (cycles > 3000) fail("the read did not end at once");

    dma(1, 32'h0002_0000, 32'h0010_0000, 4096, cycles);
    expect_equal("later read error", error_seen[0], 0);
    expect_equal("later read words wrong", differ(0, 32'h0002_0000, 512, 1), 0);
  endtask

  // A double-bit error in the TX frame buffer while a write payload waits there.
  task automatic test_write_ecc();
    int          cycles;
    int          commands;
    logic [SLOT_W+8:0] word;
    fill(0, 32'h0004_0000, 512, 3);
    fill(1, 32'h0020_0000, 512, 4);
    commands = u_mem_b.commands_seen;
    fork
      dma(0, 32'h0004_0000, 32'h0020_0000, 4096, cycles);
      begin
        while (!(ini_tx_valid && ini_tx_ready)) @(negedge clk);
        word = {ini_tx_slot, 9'd300};
        u_ftx_a.u_buffer.mem[word][0]  = ~u_ftx_a.u_buffer.mem[word][0];
        u_ftx_a.u_buffer.mem[word][33] = ~u_ftx_a.u_buffer.mem[word][33];
      end
    join
    $display("     write_ecc: write ended after %0d cycles", cycles);
    expect_equal("write error", error_seen[0], 1);
    expect_equal("aborted requests on the wire", aborts_seen[0], 1);
    expect_equal("aborted requests at the target", aborted_requests, 1);
    expect_equal("double-bit errors at framer TX", tx_fatal_seen, 1);
    expect_equal("memory commands at the target", u_mem_b.commands_seen, commands);
    expect_equal("remote words changed", differ(1, 32'h0020_0000, 512, 4), 0);
    expect_equal("timeouts", timeouts_seen, 0);
    expect_equal("malformed frames", malformed_seen, 0);
    if (cycles > 3000) fail("the write did not end at once");

    dma(0, 32'h0004_0000, 32'h0020_0000, 4096, cycles);
    expect_equal("later write error", error_seen[0], 0);
    expect_equal("later write words wrong", differ(1, 32'h0020_0000, 512, 3), 0);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "reply_ecc";
    tick(5);
    por <= 1'b0;
    tick(5);
    rst <= 1'b0;
    tick(5);
    link_up <= 1'b1;
    tick(5);

    case (test_name)
      "reply_ecc": test_reply_ecc();
      "write_ecc": test_write_ecc();
      default:     fail("unknown test");
    endcase

    tick(50);
    if (errors == 0) $display("PASS %s", test_name);
    $finish;
  end

  initial begin
    #100_000_000;
    fail("simulation time limit");
    $finish;
  end

endmodule
