// Full-length rate runs with every channel of both boards busy and every byte compared at its destination.
localparam real RATE_TARGET_GBPS = 2.9;

// shared with the forked channel and window processes
int      rate_finished;
int      rate_windows_done;
bit      rate_window_started [2];
longint  rate_window_beats [2];
realtime rate_window_start [2];
realtime rate_window_end [2];

// Writes into one SDRAM between a quarter and three quarters of the expected beats.
task automatic rate_window(input int direction, input int board, input longint beats);
  longint  base = board == A ? sdram_a.writes : sdram_b.writes;
  longint  count = base;
  longint  start_count;

  rate_window_started[direction] = 0;
  rate_window_beats[direction] = 0;
  while (count - base < beats / 4 && rate_finished < 8) begin
    #(100);
    count = board == A ? sdram_a.writes : sdram_b.writes;
  end
  start_count = count;
  rate_window_start[direction] = $realtime;
  rate_window_started[direction] = 1;

  while (count - base < beats * 3 / 4 && rate_finished < 8) begin
    #(100);
    count = board == A ? sdram_a.writes : sdram_b.writes;
  end
  rate_window_end[direction] = $realtime;
  if (count - base >= beats * 3 / 4)
    rate_window_beats[direction] = count - start_count;
  rate_windows_done++;
endtask

// Compare every byte of one region with its source pattern, printing the first few that differ.
task automatic rate_compare(input int board, input logic [31:0] address, input int words, input int seed,
                            inout int shown, inout longint differ);
  logic [63:0] got;
  logic [63:0] expected;
  for (int i = 0; i < words; i++) begin
    got = sdram_peek(board, address + 8 * i);
    expected = memory_word(seed, i);
    if (got === expected)
      continue;
    for (int b = 0; b < 8; b++)
      if (got[8*b +: 8] !== expected[8*b +: 8]) begin
        if (shown < 5)
          $display("  byte at %08h on board %s: %02h, expected %02h", address + 8 * i + b, board_name(board),
                   got[8*b +: 8], expected[8*b +: 8]);
        shown++;
        differ++;
      end
  end
endtask

// Where the cycles of each board went between the first go and the last done.
task automatic rate_probe_report(input longint sdram_reads [2], input longint sdram_writes [2]);
`ifdef TB_PROBES
  for (int board = 0; board < 2; board++) begin
    real   cycles = real'(tb_rate_pkg::core_cycles[board]);
    real   sdram_cycles = real'(tb_rate_pkg::sdram_cycles[board]);
    real   sdram_busy;
    string histogram = "";

    if (cycles == 0 || sdram_cycles == 0) begin
      fail($sformatf("no probe cycles counted on board %s", board_name(board)));
      continue;
    end
    for (int n = 0; n <= c2c_pkg::MEM_TAGS; n++)
      histogram = {histogram, $sformatf(" %0d:%.1f%%", n, 100.0 * tb_rate_pkg::tags_held[board][n] / cycles)};

    $display("POOL %s board %s: all %0d memory tags held %.1f%% of %0d core cycles, held with a channel waiting %.1f%%, no tag for a waiting channel %.1f%%, most held %0d",
             test_name, board_name(board), c2c_pkg::MEM_TAGS,
             100.0 * tb_rate_pkg::tags_held[board][c2c_pkg::MEM_TAGS] / cycles,
             tb_rate_pkg::core_cycles[board], 100.0 * tb_rate_pkg::pool_full_waiting[board] / cycles,
             100.0 * tb_rate_pkg::no_tag_waiting[board] / cycles, tb_rate_pkg::most_held[board]);
    $display("  board %s tags held, share of cycles:%s", board_name(board), histogram);
    $display("  board %s staging: beats %.1f%%, command waits %.1f%%, first beat waits %.1f%%, gaps %.1f%%, header waits %.1f%%; write work with staging idle %.1f%%, behind staging %.1f%%",
             board_name(board), 100.0 * tb_rate_pkg::engine_beats[board] / cycles,
             100.0 * tb_rate_pkg::engine_command[board] / cycles,
             100.0 * tb_rate_pkg::engine_first_beat[board] / cycles,
             100.0 * tb_rate_pkg::engine_gaps[board] / cycles, 100.0 * tb_rate_pkg::engine_post[board] / cycles,
             100.0 * tb_rate_pkg::write_idle_engine[board] / cycles,
             100.0 * tb_rate_pkg::write_waits_engine[board] / cycles);
    $display("  board %s target: nothing released %.1f%%, memory command waits %.1f%%, write beats %.1f%%, write beat stalls %.1f%%",
             board_name(board), 100.0 * tb_rate_pkg::target_idle[board] / cycles,
             100.0 * tb_rate_pkg::target_command[board] / cycles,
             100.0 * tb_rate_pkg::target_beats[board] / cycles,
             100.0 * tb_rate_pkg::target_beat_stalls[board] / cycles);
    $display("  board %s bridge: write held %.1f%%, command refused %.1f%%", board_name(board),
             100.0 * tb_rate_pkg::bridge_held[board] / cycles, 100.0 * tb_rate_pkg::bridge_refused[board] / cycles);
    sdram_busy = sdram_cycles - tb_rate_pkg::sdram_idle_empty[board] - tb_rate_pkg::sdram_idle_waiting[board];
    $display("  board %s SDRAM: %0d cycles, read beats %.1f%%, write beats %.1f%%, other busy %.1f%% (refresh %.1f%%), idle with no command %.1f%%, idle with a command waiting %.1f%%",
             board_name(board), tb_rate_pkg::sdram_cycles[board], 100.0 * sdram_reads[board] / sdram_cycles,
             100.0 * sdram_writes[board] / sdram_cycles,
             100.0 * (sdram_busy - sdram_reads[board] - sdram_writes[board]) / sdram_cycles,
             100.0 * tb_rate_pkg::sdram_refresh[board] / sdram_cycles,
             100.0 * tb_rate_pkg::sdram_idle_empty[board] / sdram_cycles,
             100.0 * tb_rate_pkg::sdram_idle_waiting[board] / sdram_cycles);
    $display("  board %s DMA status: %0d of %0d channel ends showed neither busy nor done for a cycle",
             board_name(board), tb_rate_pkg::dma_blank_ends[board], tb_rate_pkg::dma_ends[board]);
    $display("  board %s TX: %0d rows, markers %.1f%%, IDLE fill %.1f%% of blocks, framer with nothing offered %.1f%%, request behind a response %.1f%%, response behind a request %.1f%%",
             board_name(board), tb_rate_pkg::rows[board],
             100.0 * tb_rate_pkg::marker_rows[board] / tb_rate_pkg::rows[board],
             100.0 * tb_rate_pkg::idle_blocks[board] / (8.0 * tb_rate_pkg::rows[board]),
             100.0 * tb_rate_pkg::framer_empty[board] / cycles, 100.0 * tb_rate_pkg::request_behind[board] / cycles,
             100.0 * tb_rate_pkg::response_behind[board] / cycles);
  end
`endif
endtask

task automatic rate_run(input bit read, input bit peer_probe);
  localparam real REG_LIMIT_US = 100.0;     // well inside the 1 ms response timeout
  logic [31:0] source_base = read ? 32'h0200_0000 : 32'h0100_0000;
  logic [31:0] destination_base = read ? 32'h0400_0000 : 32'h0800_0000;
  string       kind = read ? "reads" : "writes";
  int          megabytes = 2;
  int          kilobytes = 0;
  int          corrupt_byte = -1;
  int          skew_blocks = 32;
  longint      bytes;
  logic [31:0] length;
  int          words;
  bit          up;
  longint      sdram_reads [2];
  longint      sdram_writes [2];

  // size of each direction, split over four channels of 4 KB multiples
  void'($value$plusargs("megabytes=%d", megabytes));
  bytes = longint'(megabytes) << 20;
  if ($value$plusargs("kilobytes=%d", kilobytes))
    bytes = longint'(kilobytes) << 10;
  if (bytes % 16384 != 0 || bytes == 0 || bytes > (longint'(16) << 20)) begin
    fail($sformatf("%0d bytes a direction; a run needs a multiple of 16 KB up to 16 MB", bytes));
    return;
  end
  length = 32'(bytes / 4);
  words = int'(length / 8);

  // self-test of the compare, inverts one byte of the data into the first destination
  void'($value$plusargs("corrupt_byte=%d", corrupt_byte));

  // source patterns, one seed per board and channel
  for (int board = 0; board < 2; board++)
    for (int channel = 0; channel < 4; channel++)
      fill_memory(read ? 1 - board : board, source_base + (32'(channel) << 22), words,
                  100 * (read + 1) + 10 * board + channel);

  // the board's reversed cable, with the slowest lane of each direction skew_blocks behind
  void'($value$plusargs("skew_blocks=%d", skew_blocks));
  board_cable(skew_blocks);
  $display("reversed lanes both ways, skew 0 to %0d blocks", skew_blocks);

  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // one window per direction, on the SDRAM the data lands in
  rate_finished = 0;
  rate_windows_done = 0;
  for (int d = 0; d < 2; d++) begin
    automatic int direction = d;
    fork
      rate_window(direction, read ? direction : 1 - direction, bytes / 8);
    join_none
  end

  // probes count from here to the last done
  sdram_reads[A]  = -longint'(sdram_a.reads);
  sdram_reads[B]  = -longint'(sdram_b.reads);
  sdram_writes[A] = -longint'(sdram_a.writes);
  sdram_writes[B] = -longint'(sdram_b.writes);
`ifdef TB_PROBES
  tb_rate_pkg::clear();
  tb_rate_pkg::counting = 1;
`endif

  for (int c = 0; c < 8; c++) begin
    automatic int board = c / 4;
    automatic int channel = c % 4;
    fork
      begin
        bit          ok;
        logic [31:0] source = source_base + (32'(channel) << 22);
        logic [31:0] destination = destination_base + (32'(channel) << 22);
        dma(board, channel, read ? destination : source, read ? source : destination, length, read, 100_000, ok);
        if (!ok)
          fail($sformatf("%s DMA on board %s channel %0d ended with an error", kind, board_name(board), channel));
        rate_finished++;
      end
    join_none
  end

  // peer register read from A while the link is full
  if (peer_probe) begin
    realtime     start;
    real         took;
    logic [31:0] id;
    bit          ok;
    while (!rate_window_started[A] && rate_finished < 8) #(1000);
    start = $realtime;
    peer_reg_read(A, 12'h000, id, ok);
    took = ($realtime - start) / 1000.0;
    $display("peer register read during the %s: %s, %08h, %.1f us", kind, ok ? "done" : "error", id, took);
    if (!ok || id !== 32'hC2C0_0100)
      fail($sformatf("peer register read during the %s did not return the peer's ID", kind));
    if (took > REG_LIMIT_US)
      fail($sformatf("peer register read took %.1f us during the %s", took, kind));
  end

  while (rate_finished < 8 || rate_windows_done < 2) #(1000);
`ifdef TB_PROBES
  tb_rate_pkg::counting = 0;
`endif
  sdram_reads[A]  += longint'(sdram_a.reads);
  sdram_reads[B]  += longint'(sdram_b.reads);
  sdram_writes[A] += longint'(sdram_a.writes);
  sdram_writes[B] += longint'(sdram_b.writes);

  if (corrupt_byte >= 0) begin
    int          board = read ? A : B;
    logic [31:0] address = destination_base + (32'(corrupt_byte / int'(length)) << 22) +
                           32'(corrupt_byte % int'(length));
    logic [63:0] word = sdram_peek(board, address);
    word[8 * address[2:0] +: 8] = ~word[8 * address[2:0] +: 8];
    sdram_poke(board, address, word);
    $display("self-test: byte %0d of the %s into %s inverted at %08h before the compare", corrupt_byte, kind,
             board_name(board), address);
  end

  rate_probe_report(sdram_reads, sdram_writes);

  // compare and report each direction
  for (int direction = 0; direction < 2; direction++) begin
    int      destination_board = read ? direction : 1 - direction;
    realtime first_go = dma_go_time[direction][0];
    realtime last_go = first_go;
    realtime first_done = dma_done_time[direction][0];
    realtime last_done = first_done;
    real     window = 0.0;
    real     end_to_end;
    int      shown = 0;
    longint  differ = 0;

    for (int channel = 0; channel < 4; channel++) begin
      if (dma_go_time[direction][channel] < first_go) first_go = dma_go_time[direction][channel];
      if (dma_go_time[direction][channel] > last_go) last_go = dma_go_time[direction][channel];
      if (dma_done_time[direction][channel] < first_done) first_done = dma_done_time[direction][channel];
      if (dma_done_time[direction][channel] > last_done) last_done = dma_done_time[direction][channel];
      rate_compare(destination_board, destination_base + (32'(channel) << 22), words,
                   100 * (read + 1) + 10 * direction + channel, shown, differ);
    end
    if (rate_window_beats[direction] > 0)
      window = rate_window_beats[direction] * 64.0 / (rate_window_end[direction] - rate_window_start[direction]);
    end_to_end = bytes * 8.0 / (last_done - first_go);

    $display("  %s by board %s: window of %0d beats from %t to %t, goes from %t to %t, dones from %t to %t",
             kind, board_name(direction), rate_window_beats[direction], rate_window_start[direction],
             rate_window_end[direction], first_go, last_go, first_done, last_done);
    $display("RATE %s %s into %s: window %.3f Gb/s, end-to-end %.3f Gb/s, %0d bytes compared, %0d differ",
             test_name, kind, board_name(destination_board), window, end_to_end, bytes, differ);
    // Every channel must be started before any ends, so that all four share the pool throughout.
    if (last_go >= first_done)
      fail($sformatf("a channel of board %s ended at %t before the last one started at %t",
                     board_name(direction), first_done, last_go));
    if (rate_window_beats[direction] == 0)
      fail($sformatf("%s into %s ended before the window closed", kind, board_name(destination_board)));
    if (window < RATE_TARGET_GBPS || end_to_end < RATE_TARGET_GBPS)
      fail($sformatf("%s into %s below %.1f Gb/s", kind, board_name(destination_board), RATE_TARGET_GBPS));
    if (differ != 0)
      fail($sformatf("%0d of %0d bytes of the %s into %s differ from their source", differ, bytes, kind,
                     board_name(destination_board)));
  end
endtask

task automatic top_rate_write();
  rate_run(0, 0);
endtask

task automatic top_rate_read();
  rate_run(1, 0);
endtask
