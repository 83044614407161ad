// Self-checking testbench for the row scheduler, with behavioural TX lane FIFOs and lane readers.
`timescale 1ns / 1ps

module tb_row_scheduler;
  import c2c_pkg::*;

  localparam int FIFO_SIZE = 1024;
  localparam int OUT_SIZE  = 65536;
  localparam int SENT_SIZE = 1 << 20;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10 clk = ~clk;

  logic                              tx_blk_valid, tx_blk_ready, tx_blk_ctrl;
  logic [63:0]                       tx_blk_data;
  logic                              rx_bonded, link_up, reinit;
  logic [LANES-1:0]                  wr_en, wr_active, tx_underrun;
  logic [LANES-1:0][LANE_FIFO_W-1:0] wr_data;
  logic [LANES-1:0][9:0]             wr_level;
  logic                              tx_flush, cnt_tx_restart;
  logic                              pattern_request = 1'b0, pattern_held, tx_pattern;

  c2c_row_scheduler dut (.*);

  // CHECKER STATE
  int   errors, fill_errors, underruns, restarts, flushes;
  int   accepted, idles, markers, framer_blocks, rows_checked;
  int   inject_fill;
  logic bond_q;

  // FRAMER MODEL
  // Every block carries its sequence number, START and END in the body, so any loss, repeat or
  // reorder shows. The scheduler does not look inside the blocks.
  int          framer_mode;                              // 0 always valid, 1 random, 2 never
  int          next_seq, frame_left;
  logic [64:0] sent [SENT_SIZE];                         // ctrl, data by sequence number
  logic        offer;

  function automatic logic [64:0] framer_block(int seq, int left);
    if (left < 0)       return {1'b1, 56'(seq), TYPE_START};
    else if (left == 0) return {1'b1, 56'(seq), TYPE_END};
    else                return {1'b0, 8'hDA, 56'(seq)};
  endfunction

  always_comb begin
    logic [64:0] b;
    b            = framer_block(next_seq, frame_left);
    tx_blk_valid = offer;
    tx_blk_ctrl  = b[64];
    tx_blk_data  = b[63:0];
  end

  always @(posedge clk) begin
    if (tx_blk_valid && tx_blk_ready) begin
      sent[next_seq] <= {tx_blk_ctrl, tx_blk_data};
      next_seq       <= next_seq + 1;
      accepted       <= accepted + 1;
      if (frame_left < 0)       frame_left <= 1 + int'($urandom_range(30));
      else if (frame_left == 0) frame_left <= -1;
      else                      frame_left <= frame_left - 1;
    end
    case (framer_mode)
      0:       offer <= 1'b1;
      1:       offer <= (tx_blk_valid && !tx_blk_ready) || $urandom_range(1) == 1;
      default: offer <= 1'b0;
    endcase
  end

  // TX LANE FIFO MODELS
  logic [65:0] fifo_mem [LANES][FIFO_SIZE];
  logic        fifo_bond [LANES][FIFO_SIZE];
  int          wp [LANES], rp [LANES], rp_seen [LANES], rp_seen2 [LANES];
  int          inactive [LANES];
  logic [LANES-1:0] lane_reset, underrun_force, underrun_seen, started;
  int          read_num, read_den;
  int          acc [LANES];

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      int level;
      level        = wp[p] - rp_seen2[p];
      if (inject_fill != 0) level = level > 4 ? level - 4 : 0;
      wr_level[p]  = 10'(level);
      wr_active[p] = inactive[p] == 0;
      tx_underrun[p] = underrun_seen[p] || underrun_force[p];
    end
  end

  always @(posedge clk) begin
    logic [LANE_FIFO_W-1:0] lane_word;
    bond_q <= rx_bonded;
    if (tx_flush) flushes <= flushes + 1;
    for (int p = 0; p < LANES; p++) begin
      rp_seen[p]  <= rp[p];
      rp_seen2[p] <= rp_seen[p];

      // write side
      lane_word = wr_data[p];
      if (wr_en[p] && wr_active[p]) begin
        if (wp[p] - rp_seen2[p] >= TX_FILL_ROWS || wp[p] - rp[p] >= TX_FILL_ROWS) begin
          if (fill_errors < 5) $display("FAIL fill limit: lane %0d written at level %0d at %0t",
                                        p, wp[p] - rp_seen2[p], $time);
          fill_errors++;
        end
        if (lane_word[71:66] != '0) begin
          $display("FAIL lane %0d entry bits [71:66] not zero", p);
          errors++;
        end
        fifo_mem[p][wp[p] % FIFO_SIZE]  <= lane_word[65:0];
        fifo_bond[p][wp[p] % FIFO_SIZE] <= bond_q;
        wp[p]                           <= wp[p] + 1;
      end

      // read side, as the TX PCS: start at four entries, then one block every 165 ns
      if (tx_flush || lane_reset[p]) begin
        acc[p] <= acc[p];
      end else if (acc[p] + read_num >= read_den) begin
        acc[p] <= acc[p] + read_num - read_den;
        if (!started[p]) begin
          if (wr_active[p] && wp[p] - rp[p] >= TX_START_FILL) started[p] <= 1'b1;
        end else if (wp[p] == rp[p]) begin
          if (!underrun_seen[p]) underruns <= underruns + 1;
          underrun_seen[p] <= 1'b1;
        end else begin
          lane_take(p, fifo_mem[p][rp[p] % FIFO_SIZE], fifo_bond[p][rp[p] % FIFO_SIZE]);
          rp[p] <= rp[p] + 1;
        end
      end else begin
        acc[p] <= acc[p] + read_num;
      end

      // unit reset of the FIFO: both pointers cleared, write side inactive for a while
      if (tx_flush || lane_reset[p]) begin
        wp[p]            <= 0;
        rp[p]            <= 0;
        rp_seen[p]       <= 0;
        rp_seen2[p]      <= 0;
        started[p]       <= 1'b0;
        underrun_seen[p] <= 1'b0;
        inactive[p]      <= 6;
      end else if (inactive[p] != 0) begin
        inactive[p] <= inactive[p] - 1;
      end
    end
  end

  // LANE STREAM CHECKER
  // Rows are rebuilt from what the eight lane readers took since the last flush.
  logic [65:0] lane_out [LANES][OUT_SIZE];
  logic        lane_out_bond [LANES][OUT_SIZE];
  int          out_count [LANES];
  int          row_next, last_seq, epoch_first;

  task automatic lane_take(int p, logic [65:0] blk, logic bond);
    lane_out[p][out_count[p]]      = blk;
    lane_out_bond[p][out_count[p]] = bond;
    out_count[p]++;
  endtask

  always @(posedge clk) begin
    if (tx_flush) begin
      for (int p = 0; p < LANES; p++) out_count[p] = 0;
      row_next    = 0;
      epoch_first = 1;
    end
    forever begin
      logic complete;
      complete = 1'b1;
      for (int p = 0; p < LANES; p++) if (out_count[p] <= row_next) complete = 1'b0;
      if (!complete) break;
      check_row(row_next);
      row_next++;
    end
  end

  task automatic check_row(int n);
    for (int k = 0; k < LANES; k++) begin
      logic [65:0] b;
      logic        bond;
      b    = lane_out[k][n];
      bond = lane_out_bond[k][n];
      if (n % MARKER_ROWS == 0) begin
        if (b !== marker_block(3'(k), 3'(n / MARKER_ROWS), bond, 1'b0)) begin
          if (errors < 10) $display("FAIL row %0d lane %0d: expected marker seq %0d, got %h",
                                    n, k, (n / MARKER_ROWS) % 8, b);
          errors++;
        end
        markers++;
      end else if (b === idle_block(bond)) begin
        idles++;
      end else begin
        int seq;
        seq = b[1:0] == SYNC_CTRL ? int'(b[65:10]) : int'(b[57:2]);
        if (seq >= SENT_SIZE || b !== (sent[seq][64] ? {sent[seq][63:0], SYNC_CTRL}
                                                     : {sent[seq][63:0], SYNC_DATA})) begin
          if (errors < 10) $display("FAIL row %0d lane %0d: block %h is not a framer block", n, k, b);
          errors++;
        end else if (epoch_first != 0 ? seq <= last_seq : seq != last_seq + 1) begin
          if (errors < 10) $display("FAIL row %0d lane %0d: block %0d after block %0d", n, k, seq, last_seq);
          errors++;
        end
        last_seq    = seq;
        epoch_first = 0;
        framer_blocks++;
      end
    end
    rows_checked++;
  endtask

  always @(posedge clk) if (cnt_tx_restart) restarts <= restarts + 1;

  // Control outputs must never be unknown once reset has been applied (four-state simulators).
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (reset_seen && !rst && (^{tx_blk_ready, wr_en, tx_flush, cnt_tx_restart}) === 1'bx) begin
      if (errors < 10) $display("FAIL unknown control output at %0t", $time);
      errors++;
    end
  end

  // SCENARIO CONTROL
  int passed, failed;

  task automatic verdict(string name, logic ok, string why);
    if (ok && errors == 0 && fill_errors == 0) begin
      $display("PASS %s (rows %0d, framer blocks %0d, idle %0d, markers %0d, restarts %0d)",
               name, rows_checked, framer_blocks, idles, markers, restarts);
      passed++;
    end else begin
      if (ok) why = "checker errors";
      $display("FAIL %s: %s (errors %0d, fill errors %0d, rows %0d, underruns %0d, restarts %0d)",
               name, why, errors, fill_errors, rows_checked, underruns, restarts);
      failed++;
    end
  endtask

  task automatic start(int seed, int mode, logic bonded, logic up);
    int dummy;
    dummy          = $urandom(seed);
    rst            = 1'b1;
    framer_mode    = mode;
    rx_bonded      = bonded;
    link_up        = up;
    reinit         = 1'b0;
    lane_reset     = '0;
    underrun_force = '0;
    read_num       = 4;
    read_den       = 33;
    for (int p = 0; p < LANES; p++) acc[p] = int'($urandom_range(read_den - 1));
    repeat (8) @(posedge clk);
    errors        = 0;
    fill_errors   = 0;
    underruns     = 0;
    restarts      = 0;
    flushes       = 0;
    accepted      = 0;
    idles         = 0;
    markers       = 0;
    framer_blocks = 0;
    rows_checked  = 0;
    last_seq      = -1;
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic run_rows(int rows);
    repeat (rows * read_den / read_num) @(posedge clk);
  endtask

  initial begin
    string mode;
    int    flushes_before, accepted_before, cycles;
    passed      = 0;
    failed      = 0;
    next_seq    = 0;
    frame_left  = -1;
    inject_fill = 0;
    for (int p = 0; p < LANES; p++) begin
      wp[p] = 0; rp[p] = 0; rp_seen[p] = 0; rp_seen2[p] = 0; inactive[p] = 0; out_count[p] = 0;
    end
    started       = '0;
    underrun_seen = '0;
    if (!$value$plusargs("mode=%s", mode)) mode = "";

    if (mode == "inject_fill") begin
      start(3, 0, 1'b1, 1'b1);
      inject_fill = 1;
      run_rows(300);
      verdict("injected_level_error_is_caught", 1'b1, "");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    if (mode == "smoke") begin
      start(11, 1, 1'b1, 1'b1);
      run_rows(150);
      @(negedge clk) reinit = 1'b1;
      @(negedge clk) reinit = 1'b0;
      run_rows(150);
      verdict("smoke_traffic_and_restart", restarts == 1 && underruns == 0 && rows_checked > 200,
              $sformatf("restarts %0d", restarts));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // STEADY TRAFFIC
    start(1, 0, 1'b1, 1'b1);
    run_rows(200);
    accepted_before = accepted;
    cycles = 64 * 40 * read_den / read_num;
    repeat (cycles) @(posedge clk);
    begin
      real rate, link;
      rate = real'(accepted - accepted_before) / real'(cycles);
      link = 8.0 * 63.0 / 64.0 * real'(read_num) / real'(read_den);
      $display("     line rate test: %0.4f blocks a cycle accepted, link carries %0.4f", rate, link);
      verdict("line_rate_no_underrun", underruns == 0 && rate >= 0.995 * link && restarts == 0,
              $sformatf("rate %0.4f of %0.4f, underruns %0d", rate, link, underruns));
    end

    start(2, 0, 1'b1, 1'b1);
    read_num = 1;
    read_den = 4;
    run_rows(200);
    accepted_before = accepted;
    cycles = 20000;
    repeat (cycles) @(posedge clk);
    begin
      real rate;
      rate = real'(accepted - accepted_before) / real'(cycles);
      $display("     fast lanes: %0.4f blocks a cycle accepted", rate);
      verdict("one_block_per_cycle", underruns == 0 && rate >= 0.99, $sformatf("rate %0.4f", rate));
    end

    start(3, 1, 1'b1, 1'b1);
    run_rows(64 * 12);
    verdict("random_gaps_idle_fill", underruns == 0 && idles > 1000 && framer_blocks > 1000 &&
            markers == LANES * ((rows_checked + 63) / 64),
            $sformatf("idle %0d, framer %0d, markers %0d", idles, framer_blocks, markers));

    start(4, 2, 1'b0, 1'b1);
    run_rows(64 * 6);
    verdict("idle_rows_bond_0", underruns == 0 && framer_blocks == 0 && idles > 2000, "not all idle");

    start(5, 2, 1'b1, 1'b1);
    run_rows(64 * 3);
    rx_bonded = 1'b0;
    run_rows(64 * 3);
    rx_bonded = 1'b1;
    run_rows(64 * 3);
    verdict("idle_rows_follow_bond", underruns == 0 && framer_blocks == 0, "");

    start(6, 0, 1'b1, 1'b0);
    run_rows(64 * 4);
    verdict("no_frames_while_link_down", accepted == 0 && framer_blocks == 0 && underruns == 0, "blocks accepted");

    // JOINT RESTART
    start(7, 1, 1'b1, 1'b1);
    run_rows(300);
    flushes_before = flushes;
    @(negedge clk) reinit = 1'b1;
    @(negedge clk) reinit = 1'b0;
    run_rows(300);
    verdict("restart_on_reinit", restarts == 1 && flushes > flushes_before && underruns == 0 &&
            rows_checked > 500, $sformatf("restarts %0d", restarts));

    start(8, 1, 1'b1, 1'b1);
    run_rows(300);
    flushes_before = flushes;
    @(negedge clk) lane_reset[6] = 1'b1;
    @(negedge clk) lane_reset[6] = 1'b0;
    run_rows(300);
    verdict("restart_on_lane_domain_reset", restarts == 1 && flushes > flushes_before && underruns == 0,
            $sformatf("restarts %0d", restarts));

    start(9, 1, 1'b1, 1'b1);
    run_rows(300);
    flushes_before = flushes;
    @(negedge clk) underrun_force[2] = 1'b1;
    repeat (6) @(negedge clk);
    underrun_force[2] = 1'b0;
    run_rows(300);
    verdict("restart_on_underrun", restarts == 1 && flushes > flushes_before && underruns == 0,
            $sformatf("restarts %0d", restarts));

    start(10, 1, 1'b1, 1'b1);
    run_rows(300);
    flushes_before = flushes;
    @(negedge clk) rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    run_rows(300);
    verdict("restart_on_core_reset", restarts == 0 && flushes > flushes_before && underruns == 0 &&
            rows_checked > 500, $sformatf("restarts %0d", restarts));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
