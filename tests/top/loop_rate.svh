// Full-length rate runs on the looped board, writes and reads in separate runs, four channels
// busy, each destination apart from its source and every byte compared with the engine's pattern.
task automatic loop_rate_run(input bit read);
  logic [31:0] source_base = 32'h0100_0000;
  logic [31:0] destination_base = 32'h0800_0000;
  string       kind = read ? "reads" : "writes";
  int          megabytes = 2;
  int          kilobytes = 0;
  int          corrupt_byte = -1;
  longint      bytes;
  logic [31:0] length;
  longint      differ = 0;
  bit          up;
  bit          staged;
  realtime     goes_start;
  realtime     first_go, last_go, first_done, last_done;
  real         window = 0.0;
  real         end_to_end;

  void'($value$plusargs("megabytes=%d", megabytes));
  bytes = longint'(megabytes) << 20;
  if ($value$plusargs("kilobytes=%d", kilobytes))
    bytes = longint'(kilobytes) << 10;
  if (bytes % 16384 != 0 || bytes == 0 || bytes > (longint'(16) << 20)) begin
    fail($sformatf("%0d bytes; a run needs a multiple of 16 KB up to 16 MB", bytes));
    return;
  end
  length = 32'(bytes / 4);
  void'($value$plusargs("corrupt_byte=%d", corrupt_byte));

  // sources by backdoor, destinations with another seed so that a missing transfer shows
  for (int channel = 0; channel < 4; channel++) begin
    logic [31:0] source = source_base + (32'(channel) << 22);
    logic [31:0] destination = destination_base + (32'(channel) << 22);
    engine_backdoor_fill(A, source, length, 32'h5241_0000 + 32'(channel), source);
    engine_backdoor_fill(A, destination, length, 32'h0BAD_0000 + 32'(channel), destination);
  end
  loop_bench();
  loop_power_up(up);
  if (!up)
    return;

  // On a loop the window counts A's SDRAM writes, which are the destination's writes alone.
  rate_channels = 4;
  rate_finished = 0;
  rate_windows_open = 0;
  rate_windows_done = 0;
  fork
    rate_window(A, bytes / 8, 1);
  join_none
  // With start offsets the addresses go in first and only the goes wait, as on two boards.
  staged = rate_start_ns(A, 1) != 0;
  if (staged)
    for (int channel = 0; channel < 4; channel++)
      dma_setup(A, channel, (read ? destination_base : source_base) + (32'(channel) << 22),
                (read ? source_base : destination_base) + (32'(channel) << 22), length);
  goes_start = $realtime;
  for (int c = 0; c < 4; c++) begin
    automatic int channel = c;
    fork
      begin
        bit          ok;
        logic [31:0] source = source_base + (32'(channel) << 22);
        logic [31:0] destination = destination_base + (32'(channel) << 22);
        if (staged) begin
          if (goes_start + rate_start_ns(A, channel) > $realtime)
            #(goes_start + rate_start_ns(A, channel) - $realtime);
          dma_go(A, channel, read, 100_000, ok);
        end else begin
          // a read's local side is its destination, a write's its source
          dma(A, channel, read ? destination : source, read ? source : destination, length, read, 100_000, ok);
        end
        claim(ok, $sformatf("%s on channel %0d end without error", kind, channel));
        rate_finished++;
      end
    join_none
  end
  while (rate_finished < 4 || rate_windows_done < 1) #(1000);
  $display("goes after the first, us: %s", rate_goes_text(1));
  rate_probe_report(1);

  if (corrupt_byte >= 0) begin
    logic [31:0] address = destination_base + (32'(corrupt_byte / int'(length)) << 22) + 32'(corrupt_byte % int'(length));
    engine_invert_byte(A, address);
    $display("self-test: byte %0d of the %s inverted at %08h before the compare", corrupt_byte, kind, address);
  end

  first_go = dma_go_time[A][0];
  last_go = first_go;
  first_done = dma_done_time[A][0];
  last_done = first_done;
  for (int channel = 0; channel < 4; channel++) begin
    longint      channel_differ;
    logic [31:0] first;
    logic [31:0] source = source_base + (32'(channel) << 22);
    if (dma_go_time[A][channel] < first_go) first_go = dma_go_time[A][channel];
    if (dma_go_time[A][channel] > last_go) last_go = dma_go_time[A][channel];
    if (dma_done_time[A][channel] < first_done) first_done = dma_done_time[A][channel];
    if (dma_done_time[A][channel] > last_done) last_done = dma_done_time[A][channel];
    engine_backdoor_compare(A, destination_base + (32'(channel) << 22), length, 32'h5241_0000 + 32'(channel),
                            destination_base + (32'(channel) << 22),
                            channel_differ, first);
    differ += channel_differ;
  end
  if (rate_window_beats[A] > 0)
    window = rate_window_beats[A] * 64.0 / (rate_window_end[A] - rate_window_start[A]);
  end_to_end = bytes * 8.0 / (last_done - first_go);
  $display("  %s on the loop: window of %0d beats from %t to %t, goes from %t to %t, dones from %t to %t", kind,
           rate_window_beats[A], rate_window_start[A], rate_window_end[A], first_go, last_go, first_done, last_done);
  $display("RATE %s %s into A: window %.3f Gb/s, end-to-end %.3f Gb/s, %0d bytes compared, %0d differ", test_name,
           kind, window, end_to_end, bytes, differ);
  claim(last_go < first_done, "every channel started before any ended");
  claim(rate_window_beats[A] > 0, "the window closed before the transfers ended");
  claim(window >= RATE_TARGET_GBPS && (bytes < END_TO_END_BYTES || end_to_end >= RATE_TARGET_GBPS),
        $sformatf("%s at %.3f Gb/s in the window and %.3f Gb/s end to end, at least %.1f", kind, window, end_to_end,
                  RATE_TARGET_GBPS));
  claim(differ == 0, $sformatf("%0d of %0d bytes of the %s differ from their source", differ, bytes, kind));
  claims_summary();
endtask

task automatic loop_rate_write();
  loop_rate_run(0);
endtask

task automatic loop_rate_read();
  loop_rate_run(1);
endtask
