// Scheduler and bond joined through real lane FIFOs, lane clocks and a permuting, skewing wire.
`timescale 1ns / 1ps

module tb_link_loop;
  import c2c_pkg::*;

  localparam int WIRE_SIZE = 1 << 16;
  localparam int SENT_SIZE = 1 << 18;

  // CLOCKS AND RESETS
  logic clk = 1'b0, tx_clk_left = 1'b0, tx_clk_right = 1'b0, rx_clk_left = 1'b0, rx_clk_right = 1'b0;
  logic rst = 1'b1, tx_rst_left = 1'b1, tx_rst_right = 1'b1, rx_rst = 1'b1;

  always #10 clk = ~clk;
  initial begin
    #1.3 forever #5 tx_clk_left = ~tx_clk_left;
  end
  initial begin
    #3.1 forever #5 tx_clk_right = ~tx_clk_right;
  end
  initial begin
    #0.7 forever #5 rx_clk_left = ~rx_clk_left;
  end
  initial begin
    #4.4 forever #5 rx_clk_right = ~rx_clk_right;
  end

  logic [LANES-1:0] tx_lane_clk, rx_lane_clk, tx_lane_rst;
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      tx_lane_clk[p] = p < 4 ? tx_clk_left : tx_clk_right;
      rx_lane_clk[p] = p < 4 ? rx_clk_left : rx_clk_right;
      tx_lane_rst[p] = p < 4 ? tx_rst_left : tx_rst_right;
    end
  end

  // CORE UNITS
  logic                              tx_blk_valid, tx_blk_ready, tx_blk_ctrl;
  logic [63:0]                       tx_blk_data;
  logic                              rx_bonded, link_up, tx_flush, cnt_tx_restart;
  logic [LANES-1:0]                  wr_en, wr_active, tx_underrun;
  logic [LANES-1:0][LANE_FIFO_W-1:0] wr_data;
  logic [LANES-1:0][9:0]             wr_level;

  c2c_row_scheduler scheduler (
    .clk, .rst, .tx_blk_valid, .tx_blk_ready, .tx_blk_ctrl, .tx_blk_data, .rx_bonded, .link_up,
    .reinit(1'b0), .pattern_request(1'b0), .pattern_held(), .tx_pattern(), .wr_en, .wr_data, .wr_level,
    .wr_active, .tx_underrun, .tx_flush, .cnt_tx_restart
  );

  logic [LANES-1:0]                  rd_valid, rd_en, rd_active;
  logic [LANES-1:0][LANE_FIFO_W-1:0] rd_data;
  logic [LANES-1:0][9:0]             rd_level;
  logic                              rx_blk_valid, rx_blk_ctrl, rx_blk_sync_bad, rx_blk_bad;
  logic [63:0]                       rx_blk_data;
  logic                              rx_bond_lost, tx_up, link_down, row_marker_ok;
  logic [3*LANES-1:0]                bond_lane_map;
  logic [LANES-1:0]                  lane_in_bond;
  logic                              cnt_bond_up, cnt_bond_loss, cnt_peer_bond_change;

  c2c_bond bond (
    .clk, .rst, .rd_valid, .rd_data, .rd_level, .rd_active, .rd_en, .rx_clk_present(2'b11),
    .reinit(1'b0), .pattern_hold(1'b0), .link_hold(1'b0), .rx_blk_valid, .rx_blk_ctrl, .rx_blk_data, .rx_blk_sync_bad,
    .rx_blk_bad, .rx_bonded, .rx_bond_lost, .tx_up, .link_up, .link_down, .row_marker_ok, .rx_pattern(),
    .bond_lane_map,
    .lane_in_bond, .cnt_bond_up, .cnt_bond_loss, .cnt_peer_bond_change
  );

  // LANES
  int          perm [LANES];                             // RX lane p hears TX lane perm[p]
  int          skew [LANES];
  logic [65:0] wire_blk [LANES][WIRE_SIZE];
  int          wire_count [LANES];
  int          underruns;

  for (genvar p = 0; p < LANES; p++) begin : lane
    // TX lane FIFO and a TX PCS reader: one block per 16.5 lane cycles, starting at four entries
    logic                   t_valid, t_en, t_active, started, tick;
    logic [LANE_FIFO_W-1:0] t_data;
    logic [9:0]             t_level;
    logic [4:0]             count;
    logic                   long_gap, underrun;

    c2c_async_fifo #(.WIDTH(LANE_FIFO_W), .DEPTH_LOG2(9)) tx_fifo (
      .wr_clk(clk), .wr_rst(rst || tx_flush), .wr_en(wr_en[p]), .wr_data(wr_data[p]), .wr_full(),
      .wr_level(wr_level[p]), .wr_active(wr_active[p]),
      .rd_clk(tx_lane_clk[p]), .rd_rst(tx_lane_rst[p]), .rd_en(t_en), .rd_data(t_data),
      .rd_valid(t_valid), .rd_level(t_level), .rd_active(t_active)
    );

    assign tick           = count == 5'd0;
    assign t_en           = tick && started && t_valid;
    assign tx_underrun[p] = underrun;

    always @(posedge tx_lane_clk[p]) begin
      if (tx_lane_rst[p] || !t_active) begin
        count    <= 5'd0;
        long_gap <= 1'b0;
        started  <= 1'b0;
        underrun <= 1'b0;
      end else begin
        count <= tick ? (long_gap ? 5'd16 : 5'd15) : count - 5'd1;
        if (tick) begin
          long_gap <= !long_gap;
          if (!started) begin
            started <= t_level >= 10'(TX_START_FILL);
          end else if (!t_valid) begin
            if (!underrun) underruns++;
            underrun <= 1'b1;
          end else begin
            wire_blk[p][wire_count[p] % WIRE_SIZE] = t_data[65:0];
            wire_count[p]++;
          end
        end
      end
    end

    // RX lane: a PCS that qualifies on two markers 64 blocks apart, and the RX lane FIFO
    logic                   r_en, r_active, r_qualified, r_have;
    logic [LANE_FIFO_W-1:0] r_data;
    logic [4:0]             r_count;
    logic                   r_long;
    int                     r_index, since_marker, marker_state;
    logic [2:0]             last_name, last_seq;

    c2c_async_fifo #(.WIDTH(LANE_FIFO_W), .DEPTH_LOG2(9)) rx_fifo (
      .wr_clk(rx_lane_clk[p]), .wr_rst(rx_rst), .wr_en(r_en), .wr_data(r_data), .wr_full(),
      .wr_level(), .wr_active(r_active),
      .rd_clk(clk), .rd_rst(rst), .rd_en(rd_en[p]), .rd_data(rd_data[p]), .rd_valid(rd_valid[p]),
      .rd_level(rd_level[p]), .rd_active(rd_active[p])
    );

    always @(posedge rx_lane_clk[p]) begin
      r_en <= 1'b0;
      if (rx_rst) begin
        r_count      <= 5'd0;
        r_long       <= 1'b0;
        r_index      <= 0;
        marker_state <= 0;
        since_marker <= 0;
        r_qualified  <= 1'b0;
      end else begin
        r_count <= r_count == 0 ? (r_long ? 5'd16 : 5'd15) : r_count - 5'd1;
        if (r_count == 0) begin
          r_long <= !r_long;
          if (wire_count[perm[p]] > r_index + skew[p]) begin
            logic [65:0] b;
            logic        valid_marker, qualified;
            b            = wire_blk[perm[p]][r_index % WIRE_SIZE];
            valid_marker = marker_valid(b);
            qualified    = r_qualified;
            if (valid_marker) begin
              if (marker_state != 0 && since_marker == 63 && b[12:10] == last_name &&
                  b[16:14] == last_seq + 3'd1) begin
                qualified    = 1'b1;
                marker_state = 2;
              end else begin
                qualified    = 1'b0;
                marker_state = 1;
              end
              last_name    = b[12:10];
              last_seq     = b[16:14];
              since_marker = 0;
            end else begin
              since_marker++;
              if (since_marker >= 64) begin
                qualified    = 1'b0;
                marker_state = 0;
              end
            end
            r_qualified <= qualified;
            r_data      <= {3'b000, qualified, valid_marker, 1'b0, b};
            r_en        <= 1'b1;
            r_index     <= r_index + 1;
          end
        end
      end
    end
  end

  // FRAMER MODEL
  int          next_seq, frame_left, epoch;
  logic [64:0] sent [SENT_SIZE];
  int          epoch_start;

  always_comb begin
    tx_blk_valid = link_up;
    if (frame_left < 0) begin
      tx_blk_ctrl = 1'b1;
      tx_blk_data = {56'd0, TYPE_START};
    end else if (frame_left == 0) begin
      tx_blk_ctrl = 1'b1;
      tx_blk_data = {56'd0, TYPE_END};
    end else begin
      tx_blk_ctrl = 1'b0;
      tx_blk_data = {8'hDA, 24'(epoch), 32'(next_seq)};
    end
  end

  always @(posedge clk) begin
    if (link_down) begin
      frame_left  <= -1;
      epoch       <= epoch + 1;
      epoch_start <= next_seq;
    end else if (tx_blk_valid && tx_blk_ready) begin
      sent[next_seq] <= {tx_blk_ctrl, tx_blk_data};
      next_seq       <= next_seq + 1;
      if (frame_left < 0)       frame_left <= 1 + int'($urandom_range(60));
      else if (frame_left == 0) frame_left <= -1;
      else                      frame_left <= frame_left - 1;
    end
  end

  // RECEIVED STREAM CHECK
  // Blocks of a link-up period must be the framer's blocks of that period in order. The tail
  // of a period may be lost when the link drops.
  int   expect_seq, errors, received, restarts, ups, bad_blocks;
  logic checking;

  always @(posedge clk) begin
    if (cnt_tx_restart) restarts++;
    for (int p = 0; p < LANES; p++) begin
      if (wr_en[p] && wr_active[p] && wr_level[p] >= 10'(TX_FILL_ROWS)) begin
        if (errors < 5) $display("FAIL TX lane FIFO %0d written at level %0d", p, wr_level[p]);
        errors++;
      end
    end
    if (link_up && !checking) begin
      checking   = 1'b1;
      expect_seq = epoch_start;
      ups++;
    end
    if (!link_up) checking = 1'b0;
    if (rx_blk_valid) begin
      if (rx_blk_bad) bad_blocks++;
      if (!checking) begin
        // blocks sent before the last drop may still arrive while the link is down
      end else if ({rx_blk_ctrl, rx_blk_data} !== sent[expect_seq] || expect_seq >= next_seq) begin
        if (errors < 5) $display("FAIL received %b %h, expected block %0d %b %h", rx_blk_ctrl,
                                 rx_blk_data, expect_seq, sent[expect_seq][64], sent[expect_seq][63:0]);
        errors++;
      end else begin
        expect_seq++;
        received++;
      end
    end
  end

  // SCENARIOS
  int passed = 0, failed = 0;

  task automatic verdict(string name, logic ok, string detail);
    if (ok && errors == 0) begin
      $display("PASS %s (%s)", name, detail);
      passed++;
    end else begin
      $display("FAIL %s: %s, errors %0d", name, detail, errors);
      failed++;
    end
  endtask

  initial begin
    realtime t_release, t_up, t_drop;
    int      received_before;
    next_seq    = 0;
    frame_left  = -1;
    epoch       = 0;
    epoch_start = 0;
    errors      = 0;
    received    = 0;
    restarts    = 0;
    ups         = 0;
    underruns   = 0;
    bad_blocks  = 0;
    checking    = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      perm[p]       = LANES - 1 - p;                     // the board's reversed copper
      skew[p]       = int'($urandom_range(32));
      wire_count[p] = 0;
    end
    skew[1] = 0;
    skew[6] = 32;

    #200;
    rx_rst = 1'b0;
    tx_rst_left  = 1'b0;
    tx_rst_right = 1'b0;
    #100;
    @(negedge clk) rst = 1'b0;
    t_release = $realtime;

    wait (link_up);
    t_up = $realtime;
    #50000;
    received_before = received;
    #150000;
    begin
      logic map_ok;
      real  rate, link;
      map_ok = 1'b1;
      for (int p = 0; p < LANES; p++) if (bond_lane_map[3*p +: 3] != 3'(perm[p])) map_ok = 1'b0;
      rate = real'(received - received_before) / 150.0;     // blocks a microsecond
      link = 8.0 / 0.165 * 63.0 / 64.0;
      verdict("loop_link_up_and_stream", map_ok && received > 9000 && underruns == 0 &&
              restarts == 0 && bad_blocks == 0 && rate >= 0.99 * link,
              $sformatf("link up %0.1f us after reset, %0d blocks in order, %0.2f M blocks/s against %0.2f",
                        (t_up - t_release) / 1000.0, received, rate, link));
    end

    // the right-side TX lane domain is reset in mid-traffic
    received_before = received;
    @(negedge tx_clk_right) tx_rst_right = 1'b1;
    repeat (20) @(negedge tx_clk_right);
    tx_rst_right = 1'b0;
    t_drop = $realtime;
    wait (!link_up);
    wait (link_up);
    t_up = $realtime;
    #100000;
    verdict("loop_tx_domain_reset_recovers", restarts == 1 && ups == 2 && underruns == 0 &&
            received > received_before + 4000 && (t_up - t_drop) < 100000.0,
            $sformatf("restarts %0d, link ups %0d, %0d blocks after, link up again %0.1f us after the reset", restarts, ups, received - received_before,
                      (t_up - t_drop) / 1000.0));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
