// Full-length rate runs with every channel of both boards busy and every byte compared at its destination.
localparam real RATE_TARGET_GBPS = 2.9;
localparam real LINK_1K_GBPS = 2.918;       // 1 KB frames with both sides sending
// The end-to-end figure is judged from 2 MB a direction up, because the first and the last round
// trips do not shrink with the size.
localparam longint END_TO_END_BYTES = 2 * 1024 * 1024;

// shared with the forked channel and window processes
int      rate_channels;
int      rate_finished;
int      rate_windows_open;
int      rate_windows_done;
bit      rate_window_started [2];
longint  rate_window_beats [2];
realtime rate_window_start [2];
realtime rate_window_end [2];
longint  rate_sdram_reads [2];
longint  rate_sdram_writes [2];

// PROBE SPAN
// The design probes and the SDRAM beat counts run from the first window's start to the last
// window's end, so that their figures describe the steady state that the window rate measures.
task automatic rate_probes_start();
  rate_sdram_reads[A]  = -longint'(sdram_a.reads);
  rate_sdram_reads[B]  = -longint'(sdram_b.reads);
  rate_sdram_writes[A] = -longint'(sdram_a.writes);
  rate_sdram_writes[B] = -longint'(sdram_b.writes);
`ifdef TB_PROBES
  tb_rate_pkg::clear();
  tb_rate_pkg::counting = 1;
`endif
endtask

task automatic rate_probes_stop();
`ifdef TB_PROBES
  tb_rate_pkg::counting = 0;
`endif
  rate_sdram_reads[A]  += longint'(sdram_a.reads);
  rate_sdram_reads[B]  += longint'(sdram_b.reads);
  rate_sdram_writes[A] += longint'(sdram_a.writes);
  rate_sdram_writes[B] += longint'(sdram_b.writes);
endtask

// Writes into one SDRAM between a quarter and three quarters of the expected beats.
task automatic rate_window(input int board, input longint beats, input int windows);
  longint  base = board == A ? sdram_a.writes : sdram_b.writes;
  longint  count = base;
  longint  start_count;

  rate_window_started[board] = 0;
  rate_window_beats[board] = 0;
  while (count - base < beats / 4 && rate_finished < rate_channels) begin
    #(100);
    count = board == A ? sdram_a.writes : sdram_b.writes;
  end
  start_count = count;
  rate_window_start[board] = $realtime;
  rate_window_started[board] = 1;
  if (rate_windows_open++ == 0)
    rate_probes_start();

  while (count - base < beats * 3 / 4 && rate_finished < rate_channels) begin
    #(100);
    count = board == A ? sdram_a.writes : sdram_b.writes;
  end
  rate_window_end[board] = $realtime;
  if (count - base >= beats * 3 / 4)
    rate_window_beats[board] = count - start_count;
  if (++rate_windows_done == windows)
    rate_probes_stop();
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

// Where the cycles of each board went over the probe span.
task automatic rate_probe_report(input int boards = 2);
`ifdef TB_PROBES
  for (int board = 0; board < boards; board++) begin
    real   cycles = real'(tb_rate_pkg::core_cycles[board]);
    real   sdram_cycles = real'(tb_rate_pkg::sdram_cycles[board]);
    real   sdram_busy;
    string histogram = "";

    if (cycles == 0 || sdram_cycles == 0) begin
      fail($sformatf("no probe cycles counted on board %s", board_name(board)));
      continue;
    end
    for (int n = 0; n <= tb_rate_pkg::pool_tags; n++)
      histogram = {histogram, $sformatf(" %0d:%.1f%%", n, 100.0 * tb_rate_pkg::tags_held[board][n] / cycles)};

    $display("POOL %s board %s: all %0d memory tags held %.1f%% of %0d core cycles, held with a channel waiting %.1f%%, no tag for a waiting channel %.1f%%, most held %0d",
             test_name, board_name(board), tb_rate_pkg::pool_tags,
             100.0 * tb_rate_pkg::tags_held[board][tb_rate_pkg::pool_tags] / cycles,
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
             board_name(board), tb_rate_pkg::sdram_cycles[board], 100.0 * rate_sdram_reads[board] / sdram_cycles,
             100.0 * rate_sdram_writes[board] / sdram_cycles,
             100.0 * (sdram_busy - rate_sdram_reads[board] - rate_sdram_writes[board]) / sdram_cycles,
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

// START OFFSETS
// Channel c of board b gives its go b * board_offset_ns + c * channel_offset_ns after the first,
// which moves the phase in which the two directions' frames meet.
function automatic int rate_start_ns(input int board, input int channel);
  int board_offset_ns = 0;
  int channel_offset_ns = 0;
  void'($value$plusargs("board_offset_ns=%d", board_offset_ns));
  void'($value$plusargs("channel_offset_ns=%d", channel_offset_ns));
  return board * board_offset_ns + channel * channel_offset_ns;
endfunction

function automatic string rate_goes_text(input int boards);
  realtime first = dma_go_time[A][0];
  string   text = "";
  for (int board = 0; board < boards; board++)
    for (int channel = 0; channel < 4; channel++)
      if (dma_go_time[board][channel] < first) first = dma_go_time[board][channel];
  for (int board = 0; board < boards; board++) begin
    text = {text, board ? "; " : "", "board ", board_name(board), ":"};
    for (int channel = 0; channel < 4; channel++)
      text = {text, $sformatf(" %.3f", (dma_go_time[board][channel] - first) / 1000.0)};
  end
  return text;
endfunction

// A bit of reads is set for each channel that reads from the peer, the others write to it.
// With command_bytes above 0 each channel moves its share as a run of commands of that size,
// whose rate has no bar.
task automatic rate_run(input logic [3:0] reads, input bit peer_probe, input int command_bytes = 0);
  localparam real REG_LIMIT_US = 100.0;     // well inside the 1 ms response timeout
  string       kind = reads == 4'b0000 ? "writes" : reads == 4'b1111 ? "reads" : "mixed";
  int          megabytes = 2;
  int          kilobytes = 0;
  int          corrupt_byte = -1;
  int          skew_blocks = 32;
  longint      bytes;
  logic [31:0] length;
  int          commands = 1;
  int          words;
  bit          up;
  bit          staged;
  realtime     goes_start;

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
  if (command_bytes > 0)
    commands = int'(length) / command_bytes;

  // self-test of the compare, inverts one byte of the data into the first destination
  void'($value$plusargs("corrupt_byte=%d", corrupt_byte));

  // source patterns, one seed per initiating board and channel
  for (int board = 0; board < 2; board++)
    for (int channel = 0; channel < 4; channel++)
      fill_memory(reads[channel] ? 1 - board : board, rate_source(reads[channel], channel), words,
                  rate_seed(reads[channel], board, channel));

  // the board's reversed cable, with the slowest lane of each direction skew_blocks behind
  void'($value$plusargs("skew_blocks=%d", skew_blocks));
  rate_cable(skew_blocks);
  if (rate_start_ns(B, 0) != 0 || rate_start_ns(A, 1) != 0)
    $display("start offsets: board B %0d ns after A, each channel %0d ns after the one before", rate_start_ns(B, 0),
             rate_start_ns(A, 1));

  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // one window per direction, on the SDRAM the data lands in
  rate_channels = 8;
  rate_finished = 0;
  rate_windows_open = 0;
  rate_windows_done = 0;
  for (int d = 0; d < 2; d++) begin
    automatic int destination = d;
    fork
      rate_window(destination, bytes / 8, 2);
    join_none
  end

  // With start offsets every channel's addresses and length go in first, and only its go waits
  // for the offset, so that the goes keep their spacing on the shared USB FIFO.
  staged = command_bytes == 0 && (rate_start_ns(B, 0) != 0 || rate_start_ns(A, 1) != 0);
  if (staged)
    fork
      for (int channel = 0; channel < 4; channel++)
        dma_setup(A, channel, rate_local(reads[channel], channel), rate_remote(reads[channel], channel), length);
      for (int channel = 0; channel < 4; channel++)
        dma_setup(B, channel, rate_local(reads[channel], channel), rate_remote(reads[channel], channel), length);
    join
  goes_start = $realtime;

  for (int c = 0; c < 8; c++) begin
    automatic int board = c / 4;
    automatic int channel = c % 4;
    fork
      begin
        bit          ok = 1;
        bit          read = reads[channel];
        logic [31:0] local_base = rate_local(read, channel);
        logic [31:0] remote_base = rate_remote(read, channel);
        logic [31:0] size = command_bytes > 0 ? 32'(command_bytes) : length;
        realtime     first_go;

        if (staged) begin
          if (goes_start + rate_start_ns(board, channel) > $realtime)
            #(goes_start + rate_start_ns(board, channel) - $realtime);
          dma_go(board, channel, read, 100_000, ok);
        end else begin
          dma(board, channel, local_base, remote_base, size, read, 100_000, ok);
        end
        first_go = dma_go_time[board][channel];
        for (int n = 1; n < commands && ok; n++)
          dma(board, channel, local_base + size * n, remote_base + size * n, size, read, 100_000, ok);
        dma_go_time[board][channel] = first_go;
        if (!ok)
          fail($sformatf("%s DMA on board %s channel %0d ended with an error", read ? "read" : "write",
                         board_name(board), channel));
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
  $display("goes after the first, us: %s", rate_goes_text(2));

  if (corrupt_byte >= 0) begin
    int          board = reads[0] ? A : B;
    logic [31:0] address = (reads[0] ? rate_destination(1, 0) : rate_destination(0, 0)) +
                           (32'(corrupt_byte / int'(length)) << 22) + 32'(corrupt_byte % int'(length));
    logic [63:0] word = sdram_peek(board, address);
    word[8 * address[2:0] +: 8] = ~word[8 * address[2:0] +: 8];
    sdram_poke(board, address, word);
    $display("self-test: byte %0d of the %s into %s inverted at %08h before the compare", corrupt_byte, kind,
             board_name(board), address);
  end

  rate_probe_report();

  // compare and report each direction, the one that A's first channel feeds first
  for (int i = 0; i < 2; i++) begin
    int      destination = reads[0] ? i : 1 - i;
    realtime first_go = 0;
    realtime last_go = 0;
    realtime first_done = 0;
    realtime last_done = 0;
    bit      any = 0;
    real     window = 0.0;
    real     end_to_end;
    int      shown = 0;
    longint  differ = 0;

    for (int board = 0; board < 2; board++)
      for (int channel = 0; channel < 4; channel++) begin
        bit read = reads[channel];
        if ((read ? board : 1 - board) != destination)
          continue;
        if (!any || dma_go_time[board][channel] < first_go) first_go = dma_go_time[board][channel];
        if (!any || dma_go_time[board][channel] > last_go) last_go = dma_go_time[board][channel];
        if (!any || dma_done_time[board][channel] < first_done) first_done = dma_done_time[board][channel];
        if (!any || dma_done_time[board][channel] > last_done) last_done = dma_done_time[board][channel];
        any = 1;
        rate_compare(destination, (read ? rate_destination(1, channel) : rate_destination(0, channel)), words,
                     rate_seed(read, board, channel), shown, differ);
      end
    if (rate_window_beats[destination] > 0)
      window = rate_window_beats[destination] * 64.0 / (rate_window_end[destination] - rate_window_start[destination]);
    end_to_end = bytes * 8.0 / (last_done - first_go);

    $display("  %s into %s: window of %0d beats from %t to %t, goes from %t to %t, dones from %t to %t",
             kind, board_name(destination), rate_window_beats[destination], rate_window_start[destination],
             rate_window_end[destination], first_go, last_go, first_done, last_done);
    if (command_bytes > 0) begin
      $display("COMMANDS %s %0d-byte %s into %s: window %.3f Gb/s, end-to-end %.3f Gb/s, against %.3f Gb/s of the link, %0d commands, %0d bytes compared, %0d differ",
               test_name, command_bytes, kind, board_name(destination), window, end_to_end, LINK_1K_GBPS,
               4 * commands, bytes, differ);
    end else begin
      $display("RATE %s %s into %s: window %.3f Gb/s, end-to-end %.3f Gb/s, %0d bytes compared, %0d differ",
               test_name, kind, board_name(destination), window, end_to_end, bytes, differ);
      // Every channel must be started before any ends, so that all of them share the pool throughout.
      if (last_go >= first_done)
        fail($sformatf("a channel into %s ended at %t before the last one started at %t",
                       board_name(destination), first_done, last_go));
      if (window < RATE_TARGET_GBPS || (bytes >= END_TO_END_BYTES && end_to_end < RATE_TARGET_GBPS))
        fail($sformatf("%s into %s below %.1f Gb/s", kind, board_name(destination), RATE_TARGET_GBPS));
    end
    if (rate_window_beats[destination] == 0)
      fail($sformatf("%s into %s ended before the window closed", kind, board_name(destination)));
    if (differ != 0)
      fail($sformatf("%0d of %0d bytes of the %s into %s differ from their source", differ, bytes, kind,
                     board_name(destination)));
  end
endtask

// REGIONS
// A write's source sits on its own board and a read's on the peer, each channel 4 MB apart.
function automatic logic [31:0] rate_source(input bit read, input int channel);
  return (read ? 32'h0200_0000 : 32'h0100_0000) + (32'(channel) << 22);
endfunction

function automatic logic [31:0] rate_destination(input bit read, input int channel);
  return (read ? 32'h0400_0000 : 32'h0800_0000) + (32'(channel) << 22);
endfunction

// A read's local side is its destination, a write's its source.
function automatic logic [31:0] rate_local(input bit read, input int channel);
  return read ? rate_destination(1, channel) : rate_source(0, channel);
endfunction

function automatic logic [31:0] rate_remote(input bit read, input int channel);
  return read ? rate_source(1, channel) : rate_destination(0, channel);
endfunction

function automatic int rate_seed(input bit read, input int board, input int channel);
  return 100 * (int'(read) + 1) + 10 * board + channel;
endfunction

task automatic top_rate_write();
  rate_run(4'b0000, 0);
endtask

task automatic top_rate_read();
  rate_run(4'b1111, 0);
endtask

// Channels 0 and 2 of each board write to the peer and channels 1 and 3 read from it, so each
// direction carries one board's writes and the other's read replies.
task automatic top_rate_mixed();
  rate_run(4'b1010, 0);
endtask

// Writes of 1 KB commands, one after another on every channel, or reads with +reads.
task automatic top_rate_1k();
  rate_run($test$plusargs("reads") ? 4'b1111 : 4'b0000, 0, 1024);
endtask
