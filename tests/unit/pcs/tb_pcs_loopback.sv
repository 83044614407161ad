// Testbench for one lane: TX FIFO, TX PCS, a bit channel, RX PCS and RX FIFO, checked block by block.
`timescale 1ps/1ps
module tb_pcs_loopback;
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

  // DUT
  logic        txf_wr_en;
  logic [71:0] txf_wr_data;
  logic        txf_full, txf_wr_active;
  logic [9:0]  txf_wr_level;
  logic        txf_rd_en, txf_rd_valid, txf_rd_active;
  logic [71:0] txf_rd_data;
  logic [9:0]  txf_rd_level;
  logic [3:0]  tx_bits, rx_bits;
  logic        underrun;

  logic tx_flush = 0;

  c2c_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) tx_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst || tx_flush), .wr_en(txf_wr_en), .wr_data(txf_wr_data),
    .wr_full(txf_full), .wr_level(txf_wr_level), .wr_active(txf_wr_active),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(txf_rd_en), .rd_data(txf_rd_data),
    .rd_valid(txf_rd_valid), .rd_level(txf_rd_level), .rd_active(txf_rd_active));

  c2c_pcs_tx pcs_tx (
    .clk(tx_clk), .rst(tx_rst),
    .fifo_rd_en(txf_rd_en), .fifo_rd_data(txf_rd_data), .fifo_rd_valid(txf_rd_valid),
    .fifo_rd_level(txf_rd_level), .fifo_rd_active(txf_rd_active),
    .tx_bits(tx_bits), .underrun(underrun));

  logic        rxf_wr_en;
  logic [71:0] rxf_wr_data;
  logic        locked, qualified;
  logic [2:0]  lane_name;
  logic [31:0] count_blocks, count_invalid_headers, count_lock_losses, count_marker_errors, count_qualify_losses;

  c2c_pcs_rx pcs_rx (
    .clk(rx_clk), .rst(rx_rst), .rx_bits(rx_bits),
    .fifo_wr_en(rxf_wr_en), .fifo_wr_data(rxf_wr_data),
    .locked(locked), .qualified(qualified), .lane_name(lane_name),
    .count_blocks(count_blocks), .count_invalid_headers(count_invalid_headers),
    .count_lock_losses(count_lock_losses), .count_marker_errors(count_marker_errors),
    .count_qualify_losses(count_qualify_losses));

  // UNGATED REFERENCE
  // A second receive PCS with its block gate held open takes the same bits. Its outputs must match
  // the gated one in every cycle.
  logic        ref_wr_en;
  logic [71:0] ref_wr_data;
  logic        ref_locked, ref_qualified;
  logic [2:0]  ref_lane_name;
  logic [4:0][31:0] ref_counts;

  c2c_pcs_rx reference (
    .clk(rx_clk), .rst(rx_rst), .rx_bits(rx_bits),
    .fifo_wr_en(ref_wr_en), .fifo_wr_data(ref_wr_data),
    .locked(ref_locked), .qualified(ref_qualified), .lane_name(ref_lane_name),
    .count_blocks(ref_counts[0]), .count_invalid_headers(ref_counts[1]),
    .count_lock_losses(ref_counts[2]), .count_marker_errors(ref_counts[3]),
    .count_qualify_losses(ref_counts[4]));

  initial force reference.block_on = 1'b1;

  logic        rxf_full, rxf_wr_active, rxf_rd_valid, rxf_rd_active;
  logic [9:0]  rxf_wr_level, rxf_rd_level;
  logic [71:0] rxf_rd_data;

  c2c_async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rxf_wr_en), .wr_data(rxf_wr_data),
    .wr_full(rxf_full), .wr_level(rxf_wr_level), .wr_active(rxf_wr_active),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(1'b1), .rd_data(rxf_rd_data),
    .rd_valid(rxf_rd_valid), .rd_level(rxf_rd_level), .rd_active(rxf_rd_active));

  // CHECK BOOKKEEPING
  int errors = 0;
  task automatic fail(input string what);
    errors++;
    if (errors <= 12) $display("ERROR at %0t: %s", $time, what);
  endtask

  string scenario = "clean";
  int    offset = 0;
  int    wrong_expect = -1;

  // LOCKSTEP WITH THE REFERENCE
  int lockstep_errors = 0;
  int gated_cycles = 0, gated_locked = 0, block_edges = 0;

  always @(negedge rx_clk) begin
    logic [239:0] got, want;
    got  = {rxf_wr_en, rxf_wr_en ? rxf_wr_data : 72'd0, locked, qualified, lane_name, count_blocks,
            count_invalid_headers, count_lock_losses, count_marker_errors, count_qualify_losses, 3'd0};
    want = {ref_wr_en, ref_wr_en ? ref_wr_data : 72'd0, ref_locked, ref_qualified, ref_lane_name, ref_counts[0],
            ref_counts[1], ref_counts[2], ref_counts[3], ref_counts[4], 3'd0};
    if (got !== want) begin
      lockstep_errors++;
      fail($sformatf("receive PCS outputs %h, ungated %h", got, want));
    end
    if (!rx_rst && pcs_rx.block_on === 1'b0) gated_cycles++;
    if (!rx_rst && locked && pcs_rx.block_on === 1'b0) gated_locked++;
  end

  always @(posedge pcs_rx.block_clk) block_edges++;

  // The bad gate closes one cycle early, in the cycle that only clears the FIFO write.
  bit bad_gate = 0;

  always @(negedge rx_clk) begin
    if (bad_gate && !rx_rst && rxf_wr_en && !pcs_rx.raw_valid && !pcs_rx.desc_valid) begin
      force pcs_rx.block_on = 1'b0;
      @(negedge rx_clk);
      release pcs_rx.block_on;
    end
  end

  // TX BLOCK SOURCE (core)
  logic [65:0] sent [$];
  logic [63:0] flip [int];             // payload bits flipped on the wire, as seen after descrambling
  bit          header_bad [int];

  bit bad_control [int];               // block index -> a control block of unknown type
  int bad_marker [int];               // block index -> 1 wrong sequence count, 2 wrong lane name

  function automatic logic [65:0] make_block(input int j);
    int kind;
    if (j % MARKER_ROWS == 0) begin
      if (bad_marker.exists(j) && bad_marker[j] == 1) return marker_block(LANE, 3'(j / MARKER_ROWS + 2), 1'b1, 1'b0);
      if (bad_marker.exists(j) && bad_marker[j] == 2) return marker_block(LANE + 3'd1, 3'(j / MARKER_ROWS), 1'b1, 1'b0);
      return marker_block(LANE, 3'(j / MARKER_ROWS), 1'b1, 1'b0);
    end
    if (bad_control.exists(j)) return ctrl_block(8'h55, '0);
    kind = $urandom_range(99);
    if (kind < 5)  return idle_block(kind[0]);
    if (kind < 10) return ctrl_block(TYPE_START, '0);
    if (kind < 15) return ctrl_block(TYPE_END, '0);
    return data_block({$urandom(), 32'(j)});
  endfunction

  // The first three blocks after a start come slowly, so a TX PCS that starts before four
  // entries are in its FIFO runs dry.
  bit source_on = 0;
  int source_gap = 0;
  always @(posedge core_clk) begin
    if (txf_wr_en && !txf_full) begin
      sent.push_back(txf_wr_data[65:0]);
      if (sent.size() < TX_START_FILL) source_gap = 150;
    end
    if (source_gap > 0) source_gap--;
    txf_wr_en <= source_on && txf_wr_active && txf_wr_level < 10'(TX_FILL_ROWS) && source_gap == 0 &&
                 !(txf_wr_en && sent.size() < TX_START_FILL);
  end

  // The TX PCS takes its first block after a restart only from a FIFO holding four entries.
  bit tx_waiting_start = 1;
  always @(posedge tx_clk) begin
    if (tx_rst || !txf_rd_active) tx_waiting_start = 1;
    else if (txf_rd_en) begin
      if (tx_waiting_start && txf_rd_level < 10'(TX_START_FILL))
        fail($sformatf("TX PCS started with %0d entries in its FIFO", txf_rd_level));
      tx_waiting_start = 0;
    end
  end
  always @(negedge core_clk) txf_wr_data = {6'd0, make_block_cached(sent.size())};

  logic [65:0] cache_block;
  int          cache_index = -1;
  function automatic logic [65:0] make_block_cached(input int j);
    if (cache_index != j) begin
      cache_block = make_block(j);
      cache_index = j;
    end
    return cache_block;
  endfunction

  // TX BLOCK POSITIONS (tx lane)
  // Each gearbox load takes the block staged two loads before. The positions let the channel
  // corrupt a chosen block by its index in the sent list.
  int loaded_ids [$];
  int pops = 0;
  longint word_index = 0;
  bit header_target [int];
  int flip_target [int];               // block index -> payload bit to flip on the wire
  bit corrupt_header_at [longint];
  bit flip_at [longint];

  initial loaded_ids.push_back(-1);
  // The word on tx_bits at this edge was made at the previous one, word_index - 1.
  always @(posedge tx_clk) begin
    if (!tx_rst) begin
      if (word_index > 0) begin
        for (int i = 0; i < 4; i++) begin
          bit     value;
          longint position;
          position = 4 * (word_index - 1) + i;
          value = tx_bits[i];
          if (corrupt_header_at.exists(position)) value = 0;
          if (flip_at.exists(position)) value = !value;
          channel.push_back(value);
        end
      end
      if (pcs_tx.refill_step) begin
        loaded_ids.push_back(txf_rd_en ? pops : -1);
        if (txf_rd_en) pops++;
      end
      if (pcs_tx.load) begin
        int id;
        longint start;
        id = loaded_ids.pop_front();
        start = 4 * word_index + longint'(pcs_tx.fill);
        if (id >= 0 && header_target.exists(id)) begin
          corrupt_header_at[start] = 1;
          corrupt_header_at[start + 1] = 1;
          header_bad[id] = 1;
        end
        if (id >= 0 && flip_target.exists(id)) begin
          int b;
          b = flip_target[id];
          flip_at[start + 2 + b] = 1;
          // the descrambler repeats the error 39 and 58 bits later
          for (int k = 0; k < 3; k++) begin
            int p;
            p = b + (k == 0 ? 0 : (k == 1 ? 39 : 58));
            if (!flip.exists(id + p / 64)) flip[id + p / 64] = '0;
            flip[id + p / 64][p % 64] = !flip[id + p / 64][p % 64];
          end
        end
      end
      word_index++;
    end
  end

  // CHANNEL
  bit     channel [$];
  bit     square_wave = 0;
  bit     lane_dead = 0;                 // the channel sends zeros

  always @(posedge rx_clk) begin
    logic [3:0] word;
    // The channel runs from the first transmitted word, so the offset bits arrive first.
    for (int i = 0; i < 4; i++) word[i] = (word_index > 1 && channel.size() > 0) ? channel.pop_front() : 1'($urandom_range(1));
    rx_bits <= lane_dead ? 4'b0000 : square_wave ? 4'b1100 : word;
  end

  // EXPECTED LANE BEHAVIOUR (core, on the sent blocks)
  typedef enum {HUNT, MARKER1, QUAL} model_state_t;
  model_state_t model_state = HUNT;
  int  model_since = 0, model_bad_run = 0, window_count = 0, window_bad = 0;
  logic [2:0] model_name, model_seq;
  int  expect_invalid = 0, expect_marker_errors = 0, expect_qualify_losses = 0, expect_lock_losses = 0;
  int  received = 0, checked = 0, qualified_entries = 0, marker_entries = 0;
  int  next_j = -1;
  logic [71:0] pending [$];
  int  first_qualified_entry = -1;

  function automatic logic [65:0] expected_block(input int j);
    logic [65:0] block;
    block = sent[j];
    if (header_bad.exists(j)) block[1:0] = 2'b00;
    if (flip.exists(j)) block[65:2] = block[65:2] ^ flip[j];
    return block;
  endfunction

  task automatic check_entry(input logic [71:0] entry, input int j);
    logic [65:0] block;
    bit sync_bad, marker_ok, ctrl_bad, due, match, lose, qualified_now;
    model_state_t state_next;
    block     = expected_block(j);
    sync_bad  = block[0] == block[1];
    marker_ok = marker_valid(block);
    ctrl_bad  = block[1:0] == SYNC_CTRL && !ctrl_block_valid(block);
    lose      = sync_bad && window_bad == LOCK_LOSS_BAD - 1;
    due       = model_since == MARKER_ROWS - 1;
    match     = marker_ok && block[12:10] == model_name && block[16:14] == model_seq + 3'd1;

    state_next = model_state;
    if (model_state == HUNT) begin
      if (marker_ok) state_next = MARKER1;
    end else if (due) begin
      if (!match) expect_marker_errors++;
      state_next = match ? QUAL : (marker_ok ? MARKER1 : HUNT);
    end else if (marker_ok) begin
      expect_marker_errors++;
      state_next = MARKER1;
    end else if (model_state == MARKER1 && (sync_bad || ctrl_bad)) begin
      state_next = HUNT;
    end else if (model_state == QUAL && sync_bad && model_bad_run == BAD_RUN_LOSS - 1) begin
      state_next = HUNT;
    end
    if (lose) state_next = HUNT;
    if (model_state == QUAL && state_next != QUAL) expect_qualify_losses++;
    if (sync_bad) expect_invalid++;
    qualified_now = state_next == QUAL;
    if (checked == wrong_expect) qualified_now = !qualified_now;

    if (entry[65:0] !== block)
      fail($sformatf("entry %0d (block %0d): got %h, expected %h", received, j, entry[65:0], block));
    if (entry[71:66] !== {3'b000, qualified_now, marker_ok, sync_bad})
      fail($sformatf("entry %0d (block %0d): flags %b, expected %b", received, j, entry[71:66],
                     {3'b000, qualified_now, marker_ok, sync_bad}));
    if (qualified_now) begin
      qualified_entries++;
      if (first_qualified_entry < 0) first_qualified_entry = received;
    end
    if (marker_ok) marker_entries++;
    checked++;

    model_bad_run = sync_bad ? model_bad_run + 1 : 0;
    if (marker_ok) begin
      model_since = 0;
      model_name  = block[12:10];
      model_seq   = block[16:14];
    end else begin
      model_since++;
    end
    model_state = state_next;
    if (window_count == MARKER_ROWS - 1) begin
      window_count = 0;
      window_bad = 0;
    end else begin
      window_count++;
      if (sync_bad) window_bad++;
    end
    if (lose) begin
      expect_lock_losses++;
      model_state = HUNT;
      model_since = 0;
      model_bad_run = 0;
      window_count = 0;
      window_bad = 0;
      next_j = -1;
    end
  endtask

  // Entries are placed by the index carried in data payloads, after lock and after a relock.
  bit exact = 1;
  int idle_entries = 0;
  always @(posedge core_clk) begin
    if (rxf_rd_valid && !exact) begin
      received++;
      if (rxf_rd_data[65:0] == idle_block(1'b0)) idle_entries++;
      if (rxf_rd_data[RXF_SYNC_BAD] && scenario != "held") fail("invalid header on a clean lane");
    end
    if (rxf_rd_valid && exact && !square_wave) begin
      if (next_j < 0) begin
        logic [71:0] entry;
        int          index;
        bit          placed;
        entry = rxf_rd_data;
        index = int'(entry[33:2]);
        pending.push_back(entry);
        placed = 0;
        if (entry[1:0] == SYNC_DATA && index < sent.size()) placed = sent[index] == entry[65:0];
        if (placed) begin
          next_j = index - (pending.size() - 1);
          if (next_j < 0) fail("received blocks ahead of the first sent block");
          while (pending.size() > 0 && next_j >= 0) begin
            check_entry(pending.pop_front(), next_j);
            next_j = (next_j < 0) ? next_j : next_j + 1;
          end
        end else if (pending.size() > 8) begin
          fail("no data block to place the received stream");
          pending.delete();
        end
      end else begin
        check_entry(rxf_rd_data, next_j);
        if (next_j >= 0) next_j++;
      end
      received++;
    end
    if (square_wave && rxf_rd_valid) begin
      received++;
      if (rxf_rd_data[RXF_MARKER_OK] || rxf_rd_data[RXF_QUALIFIED]) fail("square wave entry flagged as marker or qualified");
    end
  end

  // SCENARIO
  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  int rx_cycles = 0, lock_cycle = -1, qualify_cycle = -1;
  always @(posedge rx_clk) begin
    if (!rx_rst) rx_cycles++;
    if (locked && lock_cycle < 0) lock_cycle = rx_cycles;
    if (qualified && qualify_cycle < 0) qualify_cycle = rx_cycles;
    if (square_wave && qualified) fail("square wave qualified");
  end

  // Block index in a quiet part of the marker period, a few blocks ahead of the TX PCS.
  function automatic int quiet_block(input int length);
    int j;
    j = pops + 4;
    while (j % MARKER_ROWS < 8 || j % MARKER_ROWS > MARKER_ROWS - 8 - length) j++;
    return j;
  endfunction

  // Position of a future block in the lock-loss window, while no lock loss comes first.
  function automatic int window_position(input int j);
    return (window_count + (j - next_j)) % MARKER_ROWS;
  endfunction

  // Bad headers on every other block from a window position of 2 to 30, markers left alone.
  task automatic spaced_bad_headers(input int count, output int last);
    int j, k;
    while (next_j < 0) @(posedge core_clk);
    j = pops + 6;
    while (window_position(j) < 2 || window_position(j) > 28) j++;
    k = 0;
    while (k < count) begin
      if (j % MARKER_ROWS != 0) begin
        header_target[j] = 1;
        k++;
      end
      last = j;
      j += 2;
    end
  endtask

  task automatic wait_blocks(input int n);
    repeat (n) @(posedge pcs_rx.header_lock.block_valid or posedge rx_rst);
  endtask

  task automatic report(input string name, input bit ok);
    if (ok) $display("PASS pcs_%s_offset%0d", name, offset);
    else    $display("FAIL pcs_%s_offset%0d", name, offset);
  endtask

  int errors_at;
  int marker_kinds [2] = '{1, 2};
  initial begin
    int seed, qual_losses_before, marker_errors_before, lock_losses_before;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("wrong_expect=%d", wrong_expect));
    if ($test$plusargs("bad_gate")) begin
      $display("note: the block gate closes one cycle early");
      bad_gate = 1;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < offset; i++) channel.push_back(1'($urandom_range(1)));
    square_wave = scenario == "square";

    core_cycles(4);
    core_rst <= 0;
    @(posedge tx_clk) tx_rst <= 0;
    @(posedge rx_clk) rx_rst <= 0;
    source_on = 1;

    // lock and qualification
    wait_blocks(100);
    if (!locked) fail("no header lock within 100 blocks");
    // 64 whole blocks take 1056 cycles at four bits a cycle
    if (scenario != "square" && lock_cycle < 64 * BLOCK_BITS / 4) fail($sformatf("header lock after only %0d cycles", lock_cycle));
    $display("info: locked after %0d rx cycles (%.1f blocks)", lock_cycle, lock_cycle / 16.5);

    if (scenario == "square") begin
      wait_blocks(3000);
      if (!locked) fail("square wave lost header lock");
      if (qualified || qualify_cycle >= 0) fail("square wave qualified");
      if (received < 2500) fail($sformatf("only %0d entries from the square wave", received));
      if (count_marker_errors != 0) fail("marker errors counted on the square wave");
      report("square_wave_never_qualifies", errors == 0);
      $finish;
    end

    wait_blocks(2 * MARKER_ROWS + 4);
    if (!qualified) fail("not qualified two marker periods after lock");
    wait_blocks(200);
    $display("info: qualified after %0d rx cycles (%.1f blocks), lane name %0d", qualify_cycle, qualify_cycle / 16.5, lane_name);
    if (lane_name != LANE) fail("lane name");
    if (first_qualified_entry < 0) fail("no qualified entry");
    else if (marker_entries < 2) fail("qualified with fewer than two markers");

    if (scenario == "clean") begin
      wait_blocks(600);
      core_cycles(100);
      report("loopback_exact", errors == 0 && checked > 700);
    end

    // The channel goes quiet: the lane loses lock, its block path stops and holds its counters,
    // and it locks and qualifies again when the channel returns.
    if (scenario == "held") begin
      int          gated_before, edges_before, cycles;
      logic [159:0] held;
      errors_at = errors;
      @(posedge core_clk);
      exact = 0;
      lane_dead = 1;
      cycles = 0;
      while (locked && cycles < 2000) begin
        @(posedge rx_clk);
        cycles++;
      end
      if (locked) fail("the lane kept lock on a quiet channel");
      repeat (4) @(posedge rx_clk);
      held         = {count_blocks, count_invalid_headers, count_lock_losses, count_marker_errors, count_qualify_losses};
      gated_before = gated_cycles;
      edges_before = block_edges;
      repeat (3000) @(posedge rx_clk);
      if ({count_blocks, count_invalid_headers, count_lock_losses, count_marker_errors, count_qualify_losses} !== held)
        fail("counters changed while the lane was held without lock");
      if (qualified || rxf_wr_en) fail("a lane without lock is qualified or writes its FIFO");
      if (gated_cycles - gated_before != 3000)
        fail($sformatf("block gate closed in %0d of 3000 cycles without lock", gated_cycles - gated_before));
      $display("info: block gate closed in %0d of 3000 cycles without lock, %0d block clock edges",
               gated_cycles - gated_before, block_edges - edges_before);
`ifdef C2C_TAPEOUT
      if (block_edges != edges_before) fail("the block clock ran while the lane had no lock");
`endif
      if (count_lock_losses != 32'd1) fail($sformatf("lock losses %0d on a quiet channel", count_lock_losses));
      lane_dead = 0;
      cycles = 0;
      while (!qualified && cycles < 20000) begin
        @(posedge rx_clk);
        cycles++;
      end
      if (!qualified) fail("the lane did not qualify again after the channel returned");
      $display("info: qualified %0d rx cycles after the channel returned", cycles);
      wait_blocks(300);
      core_cycles(100);
      if (count_blocks != 32'(received)) fail($sformatf("block counter %0d, %0d entries read", count_blocks, received));
      report("held_lane_stops_and_resumes", errors == errors_at && lockstep_errors == 0);
      $display("info: block gate closed in %0d of %0d rx cycles, %0d of them with lock", gated_cycles,
               rx_cycles, gated_locked);
      $finish;
    end

    if (scenario == "underrun") begin
      // the source stops, the TX PCS reports underrun and sends IDLE
      errors_at = errors;
      @(posedge core_clk);
      exact = 0;
      source_on = 0;
      wait_blocks(20);
      if (!underrun) fail("no underrun with an empty TX FIFO");
      wait_blocks(2 * MARKER_ROWS);
      if (qualified) fail("lane still qualified without markers");
      if (!locked) fail("lock lost during the underrun");
      if (idle_entries < 2 * MARKER_ROWS) fail($sformatf("only %0d IDLE entries during the underrun", idle_entries));
      report("underrun_sends_idle", errors == errors_at);

      // a FIFO flush is the restart: underrun clears and the stream starts again at marker 0
      errors_at = errors;
      @(posedge core_clk) tx_flush <= 1;
      core_cycles(2);
      tx_flush <= 0;
      sent.delete();
      cache_index = -1;
      wait (!txf_wr_active);
      wait (txf_wr_active);
      source_on = 1;
      wait_blocks(4);
      if (underrun) fail("underrun not cleared by the restart");
      wait_blocks(3 * MARKER_ROWS + 8);
      if (!qualified) fail("lane did not qualify again after the restart");
      if (underrun) fail("underrun after the restart");
      report("restart_clears_underrun", errors == errors_at);
      core_cycles(100);
    end

    if (scenario == "faults") begin
      // three invalid headers in a row keep the lane qualified
      errors_at = errors;
      qual_losses_before = expect_qualify_losses;
      begin
        int j;
        j = quiet_block(3);
        for (int k = 0; k < 3; k++) header_target[j + k] = 1;
      end
      wait_blocks(40);
      if (!qualified || expect_qualify_losses != qual_losses_before) fail("three invalid headers un-qualified the lane");
      report("three_bad_headers_stay_qualified", errors == errors_at);

      // four in a row un-qualify, then two markers qualify again
      errors_at = errors;
      wait_blocks(64);
      begin
        int j;
        j = quiet_block(4);
        for (int k = 0; k < 4; k++) header_target[j + k] = 1;
        while (pops < j + 8) @(posedge tx_clk);
      end
      wait_blocks(12);
      if (qualified) fail("four invalid headers in a row did not un-qualify the lane");
      if (count_qualify_losses != 1) fail($sformatf("qualify losses %0d after four bad headers", count_qualify_losses));
      if (!locked) fail("four invalid headers lost header lock");
      wait_blocks(3 * MARKER_ROWS);
      if (!qualified) fail("lane did not qualify again after four bad headers");
      report("four_bad_headers_unqualify", errors == errors_at);

      // a corrupted marker un-qualifies and counts a marker error
      errors_at = errors;
      marker_errors_before = int'(count_marker_errors);
      begin
        int j;
        j = pops + 4;
        while (j % MARKER_ROWS != 0) j++;
        flip_target[j] = 3;
        while (pops < j + 8) @(posedge tx_clk);
      end
      wait_blocks(12);
      if (qualified) fail("missed marker did not un-qualify the lane");
      if (int'(count_marker_errors) != marker_errors_before + 1) fail("missed marker not counted");
      wait_blocks(3 * MARKER_ROWS);
      if (!qualified) fail("lane did not qualify again after the missed marker");
      report("missed_marker_unqualifies", errors == errors_at);

      // a marker with a wrong sequence count, then one with a wrong lane name, un-qualify
      foreach (marker_kinds[m]) begin
        errors_at = errors;
        marker_errors_before = int'(count_marker_errors);
        qual_losses_before = int'(count_qualify_losses);
        begin
          int j;
          j = sent.size() + 2;
          while (j % MARKER_ROWS != 0) j++;
          bad_marker[j] = marker_kinds[m];
          while (pops < j + 8) @(posedge tx_clk);
        end
        wait_blocks(12);
        if (qualified) fail("bad marker did not un-qualify the lane");
        if (int'(count_qualify_losses) != qual_losses_before + 1) fail("bad marker qualify loss not counted");
        if (int'(count_marker_errors) <= marker_errors_before) fail("bad marker not counted");
        wait_blocks(4 * MARKER_ROWS);
        if (!qualified) fail("lane did not qualify again after the bad marker");
        report(marker_kinds[m] == 1 ? "wrong_sequence_unqualifies" : "wrong_name_unqualifies", errors == errors_at);
      end

      // after a missed marker, an unknown control type between the next two markers delays
      // qualification by one marker period
      errors_at = errors;
      begin
        int j;
        j = sent.size() + 2;
        while (j % MARKER_ROWS != 0) j++;
        flip_target[j] = 3;
        bad_control[j + MARKER_ROWS + 20] = 1;
        while (pops < j + 2 * MARKER_ROWS + 10) @(posedge tx_clk);
        wait_blocks(12);
        if (qualified) fail("lane qualified across an unknown control type");
        while (pops < j + 3 * MARKER_ROWS + 10) @(posedge tx_clk);
        wait_blocks(12);
        if (!qualified) fail("lane did not qualify on the next marker pair");
      end
      report("unknown_control_restarts_qualification", errors == errors_at);

      // fifteen invalid headers in a window keep lock, sixteen lose it, and the lane locks again
      errors_at = errors;
      lock_losses_before = int'(count_lock_losses);
      begin
        int last;
        spaced_bad_headers(LOCK_LOSS_BAD - 1, last);
        while (pops < last + 8) @(posedge tx_clk);
      end
      wait_blocks(12);
      if (int'(count_lock_losses) != lock_losses_before || !locked) fail("fifteen invalid headers in a window lost lock");
      report("fifteen_bad_headers_keep_lock", errors == errors_at);
      wait_blocks(MARKER_ROWS);

      errors_at = errors;
      begin
        int last;
        spaced_bad_headers(LOCK_LOSS_BAD, last);
        while (pops < last + 4) @(posedge tx_clk);
      end
      wait_blocks(4);
      if (int'(count_lock_losses) != lock_losses_before + 1) fail("sixteen invalid headers in a window did not lose lock");
      wait_blocks(100);
      if (!locked) fail("no relock within 100 blocks after the bad headers");
      wait_blocks(2 * MARKER_ROWS + 4);
      if (!qualified) fail("lane did not qualify again after relock");
      report("sixteen_bad_headers_lose_lock_and_relock", errors == errors_at);

      wait_blocks(100);
      core_cycles(100);
    end

    // counters against the model, and the whole entry stream, except for the held lane
    if (scenario != "held") begin
      if (count_blocks != 32'(received)) fail($sformatf("block counter %0d, %0d entries read", count_blocks, received));
      if (count_invalid_headers != 32'(expect_invalid)) fail($sformatf("invalid header counter %0d, expected %0d", count_invalid_headers, expect_invalid));
      if (exact) begin
        if (count_marker_errors != 32'(expect_marker_errors)) fail($sformatf("marker error counter %0d, expected %0d", count_marker_errors, expect_marker_errors));
        if (count_qualify_losses != 32'(expect_qualify_losses)) fail($sformatf("qualify loss counter %0d, expected %0d", count_qualify_losses, expect_qualify_losses));
      end else if (count_marker_errors == 0 || count_qualify_losses == 0) begin
        fail("missing markers were not counted");
      end
      if (count_lock_losses != 32'(expect_lock_losses)) fail($sformatf("lock loss counter %0d, expected %0d", count_lock_losses, expect_lock_losses));
      if (underrun) fail("TX underrun");
      $display("info: %0d entries read, %0d checked exactly (%0d qualified, %0d markers); counters: %0d blocks, %0d invalid headers, %0d marker errors, %0d qualify losses, %0d lock losses",
               received, checked, qualified_entries, marker_entries, count_blocks, count_invalid_headers,
               count_marker_errors, count_qualify_losses, count_lock_losses);
      $display("info: block gate closed in %0d of %0d rx cycles, %0d of them with lock", gated_cycles,
               rx_cycles, gated_locked);
      if (lockstep_errors != 0) $display("info: %0d cycles differ from the ungated receive PCS", lockstep_errors);
      report({scenario, "_entries_and_counters"}, errors == 0);
      $finish;
    end
  end

  initial begin
    #20ms;
    fail("time-out");
    report("timeout", 0);
    $finish;
  end

endmodule
