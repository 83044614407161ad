// Smoke testbench for the lane side of the payload checker: TX PCS with its pattern RAM, a wire, RX PCS and checker.
`timescale 1ps/1ps
module tb_pattern_lane_smoke;
  import c2c_pkg::*;

  localparam logic [2:0] LANE = 3'd5;

  // CLOCKS AND RESETS
  logic core_clk = 0, tx_clk = 0, rx_clk = 0;
  logic core_rst = 1, tx_rst = 1, rx_rst = 1;

  initial forever #10000 core_clk = !core_clk;
  initial forever #5000 tx_clk = !tx_clk;
  initial begin
    #3300;
    forever #5000 rx_clk = !rx_clk;
  end

  // PATTERN RAMS
  logic [63:0] tx_words [512];
  logic [63:0] check_words [512];
  logic        ram_wr_en = 0, ram_wr_check = 0;
  logic [8:0]  ram_wr_addr = '0;
  logic [63:0] ram_wr_data = '0;

  logic        tx_pattern_rd_en, check_rd_en;
  logic [8:0]  tx_pattern_rd_addr, check_rd_addr;
  logic [63:0] tx_pattern_rd_data, check_rd_data;

  c2c_sram_2p #(.DEPTH(512), .WIDTH(64)) tx_ram (
    .wr_clk(core_clk), .wr_en(ram_wr_en && !ram_wr_check), .wr_addr(ram_wr_addr), .wr_data(ram_wr_data),
    .rd_clk(tx_clk), .rd_en(tx_pattern_rd_en), .rd_addr(tx_pattern_rd_addr), .rd_data(tx_pattern_rd_data));

  c2c_sram_2p #(.DEPTH(512), .WIDTH(64)) check_ram (
    .wr_clk(core_clk), .wr_en(ram_wr_en && ram_wr_check), .wr_addr(ram_wr_addr), .wr_data(ram_wr_data),
    .rd_clk(rx_clk), .rd_en(check_rd_en), .rd_addr(check_rd_addr), .rd_data(check_rd_data));

  // TRANSMIT
  logic        txf_wr_en = 0;
  logic [71:0] txf_wr_data = '0;
  logic        txf_full, txf_wr_active;
  logic [9:0]  txf_wr_level;
  logic        txf_rd_en, txf_rd_valid, txf_rd_active;
  logic [71:0] txf_rd_data;
  logic [9:0]  txf_rd_level;
  logic [3:0]  tx_bits;
  logic        underrun, tx_pattern_active;
  logic        tx_flush = 0;

  c2c_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) tx_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst || tx_flush), .wr_en(txf_wr_en), .wr_data(txf_wr_data),
    .wr_full(txf_full), .wr_level(txf_wr_level), .wr_active(txf_wr_active),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(txf_rd_en), .rd_data(txf_rd_data),
    .rd_valid(txf_rd_valid), .rd_level(txf_rd_level), .rd_active(txf_rd_active));

  c2c_pcs_tx pcs_tx (
    .clk(tx_clk), .rst(tx_rst),
    .fifo_rd_en(txf_rd_en), .fifo_rd_data(txf_rd_data), .fifo_rd_valid(txf_rd_valid),
    .fifo_rd_level(txf_rd_level), .fifo_rd_active(txf_rd_active),
    .tx_bits(tx_bits), .underrun(underrun),
    .pattern_active(tx_pattern_active), .pattern_rd_en(tx_pattern_rd_en),
    .pattern_rd_addr(tx_pattern_rd_addr), .pattern_rd_data(tx_pattern_rd_data));

  // WIRE
  logic [3:0] rx_bits;
  bit         flip_next = 0, lane_dead = 0;
  int         flips = 0;

  always @(posedge rx_clk) begin
    rx_bits <= lane_dead ? 4'b0000 : tx_bits ^ {3'b000, flip_next};
    if (flip_next) flips++;
    flip_next <= 0;
  end

  // RECEIVE
  logic        rxf_wr_en, locked, qualified;
  logic [71:0] rxf_wr_data;
  logic [2:0]  lane_name;
  logic [31:0] count_blocks, count_invalid_headers, count_lock_losses, count_marker_errors, count_qualify_losses;

  c2c_pcs_rx pcs_rx (
    .clk(rx_clk), .rst(rx_rst), .rx_bits(rx_bits),
    .fifo_wr_en(rxf_wr_en), .fifo_wr_data(rxf_wr_data),
    .locked(locked), .qualified(qualified), .lane_name(lane_name),
    .count_blocks(count_blocks), .count_invalid_headers(count_invalid_headers),
    .count_lock_losses(count_lock_losses), .count_marker_errors(count_marker_errors),
    .count_qualify_losses(count_qualify_losses));

  logic        arm = 0;
  logic [2:0]  expected_name = LANE;
  logic        check_active, check_in_period, first_valid;
  logic [47:0] bytes_compared;
  logic [31:0] bytes_differ, missing_blocks, misrouted_periods, periods_checked;
  logic [8:0]  first_index;
  logic [63:0] first_xor;

  c2c_pattern_check pattern_check (
    .clk(rx_clk), .rst(rx_rst), .block_valid(rxf_wr_en), .block_entry(rxf_wr_data[68:0]),
    .locked(locked), .arm(arm), .expected_name(expected_name),
    .active(check_active), .in_period(check_in_period),
    .pattern_rd_en(check_rd_en), .pattern_rd_addr(check_rd_addr), .pattern_rd_data(check_rd_data),
    .bytes_compared(bytes_compared), .bytes_differ(bytes_differ), .missing_blocks(missing_blocks),
    .misrouted_periods(misrouted_periods), .periods_checked(periods_checked),
    .first_valid(first_valid), .first_index(first_index), .first_xor(first_xor));

  // CHECK BOOKKEEPING
  int errors = 0;
  task automatic fail(input string what);
    errors++;
    if (errors <= 12) $display("ERROR at %0t: %s", $time, what);
  endtask

  string scenario = "clean";

  // BLOCK SOURCE (core)
  // Periods 3 to 10 and 13 to 20 carry the pattern. Their DATA blocks go out with a zero payload.
  function automatic bit flagged(input int period);
    return (period >= 3 && period <= 10) || (period >= 13 && period <= 20);
  endfunction

  function automatic logic [65:0] flagged_marker(input logic [2:0] name, input logic [2:0] sequence_count,
                                                 input logic flag);
    logic [7:0] info;
    info = {1'b1, sequence_count, flag, name};
    return ctrl_block(TYPE_MARKER, {~MARKER_SIG, MARKER_SIG, ~info, info});
  endfunction

  // A flush restarts the row count, so blocks are numbered from the last restart.
  int sent = 0, origin = 0;
  function automatic logic [65:0] make_block(input int j);
    int kind;
    j = j - origin;
    if (j % MARKER_ROWS == 0) return flagged_marker(LANE, 3'(j / MARKER_ROWS), flagged(j / MARKER_ROWS));
    if (flagged(j / MARKER_ROWS)) return data_block('0);
    kind = $urandom_range(9);
    if (kind == 0) return idle_block(1'b1);
    return data_block({32'hD00D0000, 32'(j)});
  endfunction

  bit source_on = 0;
  always @(posedge core_clk) begin
    if (txf_wr_en && !txf_full) sent++;
    txf_wr_en <= source_on && txf_wr_active && txf_wr_level < 10'(TX_FILL_ROWS) && !txf_wr_en;
  end
  always @(negedge core_clk) txf_wr_data = {6'd0, make_block(sent)};

  // REFERENCE (rx lane)
  // Every entry is checked against the TX pattern RAM, and the checker counters are rebuilt from
  // the entries by the checker rules.
  int  tx_n = -1, tx_base = 0, tx_mismatch = 0, tx_words_seen = 0, plain_seen = 0;
  int  m_n = -1, m_base = 0;
  bit  m_prev_active = 0, m_prev_qualified = 0, m_first_valid = 0;
  longint m_compared = 0, m_differ = 0, m_missing = 0, m_misrouted = 0, m_periods = 0;
  int  m_first_index = 0;
  logic [63:0] m_first_xor = '0;

  function automatic int byte_count(input logic [63:0] x);
    int c = 0;
    for (int b = 0; b < 8; b++) if (x[8*b +: 8] != 0) c++;
    return c;
  endfunction

  always @(posedge rx_clk) begin
    if (!rx_rst) begin
      logic [65:0] blk;
      bit          marker, data, qual;
      blk    = rxf_wr_data[65:0];
      marker = rxf_wr_data[RXF_MARKER_OK];
      data   = blk[1:0] == SYNC_DATA && !rxf_wr_data[RXF_SYNC_BAD];
      qual   = rxf_wr_data[RXF_QUALIFIED];

      // pattern on the wire
      if (rxf_wr_en) begin
        if (marker) begin
          tx_n    = blk[13] ? 0 : -1;
          tx_base = 63 * int'(blk[16:14]);
        end else if (tx_n >= 0 && tx_n < 63) begin
          if (data && blk[65:2] !== tx_words[tx_base + tx_n]) tx_mismatch++;
          tx_words_seen++;
          tx_n++;
        end else if (data) begin
          if (blk[65:34] !== 32'hD00D0000) tx_mismatch++;
          plain_seen++;
        end
      end

      // checker rules
      if (check_active && !m_prev_active) begin
        m_compared = 0; m_differ = 0; m_missing = 0; m_misrouted = 0; m_periods = 0;
        m_first_valid = 0; m_n = -1;
      end else if (!check_active) begin
        m_n = -1;
      end else if (m_n >= 0 && !locked) begin
        m_missing += 63 - m_n;
        m_n = -1;
      end else if (rxf_wr_en && marker) begin
        if (m_n >= 0) m_missing += 63 - m_n;
        m_n = -1;
        if (blk[13] && blk[12:10] == expected_name) begin
          m_periods++;
          m_n = 0;
          m_base = 63 * int'(blk[16:14]);
        end else if (blk[13]) begin
          m_misrouted++;
        end
      end else if (rxf_wr_en && m_n >= 0 && m_prev_qualified && !qual) begin
        m_missing += 63 - m_n;
        m_n = -1;
      end else if (rxf_wr_en && m_n >= 0) begin
        if (data) begin
          logic [63:0] x;
          x = blk[65:2] ^ check_words[m_base + m_n];
          m_compared += 8;
          m_differ += byte_count(x);
          if (x != 0 && !m_first_valid) begin
            m_first_valid = 1;
            m_first_index = m_base + m_n;
            m_first_xor = x;
          end
        end else begin
          m_missing++;
        end
        m_n++;
        if (m_n == 63) m_n = -1;
      end
      m_prev_active = check_active;
      if (rxf_wr_en) m_prev_qualified = qual;
    end
  end

  // SCENARIO
  task automatic load_rams(input int planted);
    for (int w = 0; w < 512; w++) begin
      tx_words[w] = {$urandom(), $urandom()};
      check_words[w] = tx_words[w];
    end
    if (planted >= 0) check_words[planted] = check_words[planted] ^ 64'h0000_00FF_0000_0100;
    for (int r = 0; r < 2; r++) begin
      for (int w = 0; w < 512; w++) begin
        @(negedge core_clk);
        ram_wr_en = 1;
        ram_wr_check = r[0];
        ram_wr_addr = 9'(w);
        ram_wr_data = r == 0 ? tx_words[w] : check_words[w];
      end
    end
    @(negedge core_clk);
    ram_wr_en = 0;
  endtask

  function automatic int period_now();
    return (sent - origin - 24) / MARKER_ROWS;
  endfunction

  task automatic wait_period(input int period);
    while (period_now() < period) @(posedge core_clk);
  endtask

  task automatic check_counts(input string what);
    if (bytes_compared !== 48'(m_compared) || bytes_differ !== 32'(m_differ) || missing_blocks !== 32'(m_missing) ||
        misrouted_periods !== 32'(m_misrouted) || periods_checked !== 32'(m_periods) ||
        first_valid !== m_first_valid || (m_first_valid && (first_index !== 9'(m_first_index) || first_xor !== m_first_xor)))
      fail($sformatf("%s: checker %0d %0d %0d %0d %0d first %b %0d %h, rules give %0d %0d %0d %0d %0d first %b %0d %h",
                     what, bytes_compared, bytes_differ, missing_blocks, misrouted_periods, periods_checked,
                     first_valid, first_index, first_xor, m_compared, m_differ, m_missing, m_misrouted, m_periods,
                     m_first_valid, m_first_index, m_first_xor));
  endtask

  int planted = -1;
  int seed = 1;
  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (scenario == "planted") planted = 100;
    if (scenario == "misrouted") expected_name = 3'd2;

    load_rams(planted);

    // A reference that disagrees with the RAMs must fail the run.
    if ($test$plusargs("reference_fault")) begin
      tx_words[130] = ~tx_words[130];
      check_words[200] = ~check_words[200];
    end
    repeat (4) @(posedge core_clk);
    core_rst = 0;
    tx_rst = 0;
    rx_rst = 0;
    arm = 1;
    source_on = 1;

    if (scenario == "errors") begin
      // single line errors inside pattern periods, far apart
      for (int k = 0; k < 12; k++) begin
        wait_period(k < 6 ? 4 + k : 9 + k);
        repeat ($urandom_range(100, 900)) @(posedge rx_clk);
        flip_next = 1;
        wait_period(period_now() + 1);
      end
    end
    if (scenario == "lockloss") begin
      wait_period(6);
      repeat (500) @(posedge rx_clk);
      lane_dead = 1;
      repeat (40 * 17) @(posedge rx_clk);
      lane_dead = 0;
    end
    if (scenario == "flush") begin
      wait_period(6);
      repeat (300) @(posedge core_clk);
      if (!tx_pattern_active) fail("TX pattern not active in a flagged period");
      @(negedge core_clk);
      tx_flush = 1;
      repeat (4) @(negedge core_clk);
      tx_flush = 0;
      origin = sent;
      if (tx_pattern_active) fail("TX pattern still active after a flush");
    end
    if (scenario == "disarm") begin
      wait_period(8);
      repeat (300) @(posedge rx_clk);
      arm = 0;
      wait_period(10);
      check_counts("disarmed");
      if (check_active) fail("checker still active after disarm");
      arm = 1;
      wait_period(12);
      if (bytes_compared != 0 || periods_checked != 0) fail("arming did not clear the counters");
    end

    wait_period(23);
    repeat (200) @(posedge core_clk);
    check_counts("end of run");
    if (tx_mismatch != 0 && scenario != "errors" && scenario != "lockloss")
      fail($sformatf("%0d received DATA payloads differ from the sent pattern or plain data", tx_mismatch));
    if (tx_words_seen < 63 * 8 || plain_seen < 100) fail($sformatf("only %0d pattern and %0d plain blocks seen", tx_words_seen, plain_seen));
    if (tx_pattern_active) fail("TX pattern still active after an unflagged marker");
    if (scenario == "flush" && (tx_mismatch != 0 || bytes_differ != 0))
      fail("the block in flight at the flush was sent or compared as data");
    if (scenario != "lockloss" && scenario != "errors" && scenario != "flush" && (count_qualify_losses != 0 || count_marker_errors != 0))
      fail("flagged markers upset lane qualification");

    case (scenario)
      "clean", "disarm": begin
        if (periods_checked != (scenario == "clean" ? 16 : 8) || bytes_differ != 0 || missing_blocks != 0 ||
            bytes_compared != 48'(504) * periods_checked || first_valid)
          fail("clean run counts");
      end
      // word 100 has sequence count 1, sent in periods 9 and 17
      "planted": if (!first_valid || first_index != 100 || bytes_differ != 4 || periods_checked != 16 ||
                     first_xor != 64'h0000_00FF_0000_0100) fail("planted word counts");
      "misrouted": if (periods_checked != 0 || misrouted_periods != 16 || bytes_compared != 0) fail("misrouted counts");
      "errors": if (bytes_differ < 12 || bytes_differ > 36 + 8 * missing_blocks) fail("line error counts");
      "flush": if (missing_blocks == 0 || periods_checked != 20 ||
                   48'(missing_blocks) + bytes_compared / 8 != 48'(63) * periods_checked)
        fail("flush counts");
      "lockloss": if (count_lock_losses != 1 || missing_blocks == 0 ||
                      48'(missing_blocks) + bytes_compared / 8 != 48'(63) * periods_checked)
        fail("lock loss counts");
      default: fail("unknown scenario");
    endcase
    $display("info sent %0d, rx blocks %0d, locked %b qualified %b", sent, count_blocks, locked, qualified);
    $display("info %s: %0d periods checked, %0d bytes compared, %0d differ, %0d missing, %0d misrouted, first %b %0d, %0d flips",
             scenario, periods_checked, bytes_compared, bytes_differ, missing_blocks, misrouted_periods,
             first_valid, first_index, flips);
    if (errors == 0) $display("PASS pattern_lane_%s", scenario);
    else $display("FAIL pattern_lane_%s (%0d errors)", scenario, errors);
    $finish;
  end

  initial begin
    #4000000000;
    $display("FAIL pattern_lane_%s (time-out)", scenario);
    $finish;
  end

endmodule
