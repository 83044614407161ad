// B's pattern request meets a write that A has posted: the write reaches B's target while B's
// link_up is low and is dropped, A leaves link-up one core cycle after the flagged marker row and
// its write ends with an error at once, and nothing times out, re-inits or relocks. The request is
// then set and cleared again before B's next marker row, which still goes out flagged.
`ifndef TB_NO_PROBES
localparam int HOLD_A_FLAG_ROW = 0, HOLD_A_FALL = 1, HOLD_A_RISE = 2, HOLD_A_IDLE = 3, HOLD_B_FALL = 4,
               HOLD_B_RISE = 5, HOLD_B_MARKER = 6, HOLD_B_TAKE = 7, HOLD_REINIT = 8;

typedef struct {
  int      kind;
  longint  cycle;                           // core cycle of the board that saw it
  realtime at;
  int      value;
} hold_event_t;

hold_event_t hold_log [$];

function automatic void hold_note(input int kind, input longint cycle, input int value = 0);
  hold_event_t event_seen;
  event_seen.kind = kind;
  event_seen.cycle = cycle;
  event_seen.at = $realtime;
  event_seen.value = value;
  hold_log.push_back(event_seen);
endfunction

// Both cores are sampled on their falling edges, so every register of a cycle has settled.
task automatic hold_watch();
  fork
    begin
      longint cycle = 0;
      bit     link_was = 0, pattern_was = 0;
      bit [1:0] busy_was = 0;
      forever begin
        @(negedge board_a.u_subsystem.clk_core);
        cycle++;
        if (board_a.u_subsystem.row_marker_ok && board_a.u_subsystem.rx_pattern && !pattern_was)
          hold_note(HOLD_A_FLAG_ROW, cycle);
        if (link_was && !board_a.u_subsystem.link_up) hold_note(HOLD_A_FALL, cycle);
        if (!link_was && board_a.u_subsystem.link_up) hold_note(HOLD_A_RISE, cycle);
        for (int c = 0; c < 2; c++)
          if (busy_was[c] && !board_a.u_subsystem.dma_busy[c]) hold_note(HOLD_A_IDLE, cycle, c);
        if (board_a.u_subsystem.reinit) hold_note(HOLD_REINIT, cycle, A);
        link_was = board_a.u_subsystem.link_up;
        pattern_was = board_a.u_subsystem.rx_pattern;
        busy_was = board_a.u_subsystem.dma_busy[1:0];
      end
    end
    begin
      longint cycle = 0;
      bit     link_was = 0;
      forever begin
        @(negedge board_b.u_subsystem.clk_core);
        cycle++;
        if (link_was && !board_b.u_subsystem.link_up) hold_note(HOLD_B_FALL, cycle);
        if (!link_was && board_b.u_subsystem.link_up) hold_note(HOLD_B_RISE, cycle);
        // the row is written at the next edge, with the request as it stands now
        if (board_b.u_subsystem.u_scheduler.write_marker)
          hold_note(HOLD_B_MARKER, cycle, {board_b.u_subsystem.pattern_request,
                                           board_b.u_subsystem.u_scheduler.marker_flag});
        if (board_b.u_subsystem.u_target.req_take)
          hold_note(HOLD_B_TAKE, cycle, board_b.u_subsystem.link_up);
        if (board_b.u_subsystem.reinit) hold_note(HOLD_REINIT, cycle, B);
        link_was = board_b.u_subsystem.link_up;
      end
    end
  join_none
endtask

// Events of one kind seen after a time, oldest first.
function automatic void hold_events(input int kind, input realtime after, output hold_event_t found [$]);
  found.delete();
  foreach (hold_log[i])
    if (hold_log[i].kind == kind && hold_log[i].at >= after)
      found.push_back(hold_log[i]);
endfunction

task automatic hold_wait_a_busy(input int channel);
  do @(negedge board_a.u_subsystem.clk_core);
  while (!board_a.u_subsystem.dma_busy[channel]);
endtask

// A's write goes right after a marker row has passed B's bond. It reaches B's bond within a
// marker period, so B's target takes it at the next marker row. B's request follows once the go
// has landed, but not within 2.5 us of B's next marker row, so that a request cleared at once is
// cleared before that row and B's link_up is still low when the write is taken.
task automatic hold_post_and_request(input bit clear_at_once, output realtime request_at,
                                     output realtime cleared_at);
  hold_event_t markers [$];
  do @(negedge board_b.u_subsystem.clk_core);
  while (!board_b.u_subsystem.row_marker_ok);
  fork
    reg_write(A, 12'h043, 32'h1);
    begin
      hold_wait_a_busy(0);
      hold_events(HOLD_B_MARKER, $realtime - 1.1 * PERIOD_NS, markers);
      if (markers.size() == 0 || markers[markers.size() - 1].at + PERIOD_NS - $realtime < 2500.0) begin
        do @(negedge board_b.u_subsystem.clk_core);
        while (!board_b.u_subsystem.u_scheduler.write_marker);
      end
      request_at = $realtime;
      reg_write(B, PATTERN_CTRL, 32'd1);
      if (clear_at_once)
        reg_write(B, PATTERN_CTRL, 32'd0);
      cleared_at = $realtime;
    end
  join
endtask

// Poll a DMA channel whose registers and go have been written until it ends.
task automatic hold_dma_end(input int board, input int channel, input int timeout_us, output bit ok);
  logic [11:0] base = 12'h040 + 12'(8 * channel);
  logic [31:0] status;
  realtime     limit = $realtime + timeout_us * 1000.0;
  do begin
    #(500);
    reg_read(board, base + 4, status);
  end while (status[2:0] == 3'b001 && $realtime < limit);
  ok = status[1] && !status[2];
  if (status[0] && !status[1] && !status[2])
    fail($sformatf("board %s channel %0d still busy after %0d us", board_name(board), channel, timeout_us));
  reg_write(board, base + 4, 32'h6);
endtask

// A's fall one core cycle after the flagged row, after B's own fall, and A's write ended at it.
task automatic hold_check_fall(input string part, input realtime request_at, input int channel);
  hold_event_t rows [$], falls [$], idles [$], b_falls [$];
  longint      idle_cycle = -1;
  hold_events(HOLD_A_FLAG_ROW, request_at, rows);
  hold_events(HOLD_A_FALL, request_at, falls);
  hold_events(HOLD_A_IDLE, request_at, idles);
  hold_events(HOLD_B_FALL, request_at, b_falls);
  if (rows.size() == 0 || falls.size() == 0) begin
    fail($sformatf("%s: A saw %0d flagged marker rows and %0d falls of link_up after B's request", part,
                   rows.size(), falls.size()));
    return;
  end
  $display("%s: B's link_up fell %.2f us after its request, the flagged row reached A's bond %.2f us after it, A's link_up fell %0d cycle after its row_marker_ok",
           part, b_falls.size() ? (b_falls[0].at - request_at) / 1000.0 : -1.0,
           (rows[0].at - request_at) / 1000.0, falls[0].cycle - rows[0].cycle);
  if (falls[0].cycle != rows[0].cycle + 1)
    fail($sformatf("%s: A's link_up fell %0d cycles after row_marker_ok of the flagged row, expected 1", part,
                   falls[0].cycle - rows[0].cycle));
  if (b_falls.size() == 0 || b_falls[0].at > falls[0].at || b_falls[0].at - request_at > 2000.0)
    fail($sformatf("%s: B's link_up did not fall at once on its own request", part));

  // the channel goes idle in the cycles after A's fall, never before
  foreach (idles[i])
    if (idles[i].value == channel && idle_cycle < 0)
      idle_cycle = idles[i].cycle;
  if (idle_cycle < 0) begin
    fail($sformatf("%s: A's write channel never went idle", part));
    return;
  end
  $display("%s: A's write channel idle %0d cycles after A's link_up fell", part, idle_cycle - falls[0].cycle);
  if (idle_cycle < falls[0].cycle || idle_cycle > falls[0].cycle + 16)
    fail($sformatf("%s: A's write ended %0d cycles from A's fall of link_up, not at it", part,
                   idle_cycle - falls[0].cycle));
endtask

// B's target took exactly one request since B's own request, the write, with link_up low.
task automatic hold_check_take(input string part, input realtime request_at);
  hold_event_t takes [$], b_falls [$];
  hold_events(HOLD_B_TAKE, request_at, takes);
  hold_events(HOLD_B_FALL, request_at, b_falls);
  if (takes.size() != 1 || takes[0].value != 0 || b_falls.size() == 0 || takes[0].at < b_falls[0].at)
    fail($sformatf("%s: B's target took %0d requests after B's request, the first with link_up %0d", part,
                   takes.size(), takes.size() ? takes[0].value : -1));
  else
    $display("%s: B's target took the write with link_up low %.2f us after B's fall", part,
             (takes[0].at - b_falls[0].at) / 1000.0);
endtask

function automatic string hold_marker_text(input hold_event_t markers [$], input int index);
  string text;
  if (index >= markers.size()) text = "missing";
  else if (markers[index].value == 0) text = "unflagged";
  else if (markers[index].value == 1) text = "flagged after the clear";
  else if (markers[index].value == 3) text = "flagged before the clear";
  else text = "unflagged before the clear";
  return text;
endfunction

task automatic hold_expect_tx_patterns(input int board);
  for (int k = 0; k < 8; k++)
    expect_line(board == A ? A_TO_B : B_TO_A, $sformatf("pattern tx lane=%0d seed=%0d", k, pat_tx_seed[board][k]));
endtask

task automatic top_pattern_link_hold();
  bit           up, ok;
  counter_set_t counts_before, counts_after;
  realtime      request_at, cleared_at, took;
  int           writes_before;
  hold_event_t  markers [$], rises [$], reinits [$];

  pat_cable();
  fill_memory(A, 32'h0010_0000, 8, 901);
  fill_memory(A, 32'h0011_0000, 8, 902);
  fill_memory(A, 32'h0012_0000, 512, 903);
  fill_memory(A, 32'h0013_0000, 64, 904);
  fill_memory(B, 32'h0050_0000, 8, 905);
  fill_memory(B, 32'h0051_0000, 8, 906);
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  pat_load_quick(B, 0, 9100, '{0, 300});
  hold_watch();
  pat_counters(counts_before);

  // REQUEST HELD UNTIL CLEARED
  segment_start("_hold");
  #(2.5 * PERIOD_NS);
  reg_write(A, 12'h040, 32'h0010_0000);
  reg_write(A, 12'h041, 32'h0050_0000);
  reg_write(A, 12'h042, 64);
  writes_before = sdram_b.writes;
  hold_post_and_request(0, request_at, cleared_at);
  hold_dma_end(A, 0, 100, ok);
  if (ok)
    fail("A's write posted before B's request ended good");
  hold_check_fall("held request", request_at, 0);
  hold_events(HOLD_B_MARKER, request_at, markers);
  if (markers.size() == 0 || markers[0].value != 3)
    fail("B's first marker row after its request was not flagged with the request still set");

  #(PERIOD_NS);
  cleared_at = $realtime;
  pat_stop(B, 40, took);
  pat_wait_rx_done(A, 40);
  wait_link(200, up);
  if (!up)
    fail("link_up did not return after B cleared its request");
  hold_events(HOLD_A_RISE, cleared_at, rises);
  if (rises.size() == 0)
    fail("A's link_up did not rise after B cleared its request");
  hold_events(HOLD_B_RISE, cleared_at, rises);
  if (rises.size() == 0)
    fail("B's link_up did not rise after it cleared its request");
  hold_check_take("held request", request_at);
  if (sdram_b.writes != writes_before)
    fail($sformatf("B's SDRAM took %0d writes while the dropped write was in flight", sdram_b.writes - writes_before));
  check_memory(B, 32'h0050_0000, 8, 905, "B's memory under the dropped write");

  dma(A, 1, 32'h0012_0000, 32'h0060_0000, 4096, 0, 2000, ok);
  if (!ok)
    fail("a write after the request was cleared ended with an error");
  check_memory(B, 32'h0060_0000, 512, 903, "write after the request was cleared");

  #(15_000);
  hold_expect_tx_patterns(B);
  expect_line(A_TO_B, "option frames=2 max-pattern-periods=0 max-epochs=1");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=8 addr=0x00500000 data=%s",
                                pattern_hex(901, 0, 8)));
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x00600000 data=%s",
                                pattern_hex(903, 0, 512)));
  expect_line(B_TO_A, "option frames=1 min-pattern-periods=1 max-epochs=1");
  expect_line(B_TO_A, "expect MEM_RSP WRITE_ACK status=OK len=512 addr=0x00600000");
  segment_end();

  // REQUEST CLEARED BEFORE ITS MARKER ROW
  segment_start("_early");
  #(2.5 * PERIOD_NS);
  reg_write(A, 12'h040, 32'h0011_0000);
  reg_write(A, 12'h041, 32'h0051_0000);
  reg_write(A, 12'h042, 64);
  writes_before = sdram_b.writes;
  hold_post_and_request(1, request_at, cleared_at);
  hold_dma_end(A, 0, 100, ok);
  if (ok)
    fail("A's write posted before B's short request ended good");
  hold_check_fall("short request", request_at, 0);

  // one flagged marker row, taken after the clear, and an unflagged one after it
  wait_link(200, up);
  if (!up)
    fail("link_up did not return after the short request");
  hold_events(HOLD_B_MARKER, request_at, markers);
  if (markers.size() < 2 || markers[0].value != 1 || markers[1].value != 0)
    fail($sformatf("B's marker rows after the short request: %0d seen, the first %s, the second %s", markers.size(),
                   hold_marker_text(markers, 0), hold_marker_text(markers, 1)));
  else
    $display("short request: cleared %.2f us after it was set, B's flagged marker row %.2f us after the clear",
             (cleared_at - request_at) / 1000.0, (markers[0].at - cleared_at) / 1000.0);
  hold_events(HOLD_A_RISE, request_at, rises);
  if (rises.size() == 0)
    fail("A's link_up did not rise after the short request");
  hold_events(HOLD_B_RISE, request_at, rises);
  if (rises.size() == 0)
    fail("B's link_up did not rise after the short request");
  hold_check_take("short request", request_at);
  if (sdram_b.writes != writes_before)
    fail($sformatf("B's SDRAM took %0d writes while the second dropped write was in flight",
                   sdram_b.writes - writes_before));
  check_memory(B, 32'h0051_0000, 8, 906, "B's memory under the second dropped write");

  dma(A, 1, 32'h0013_0000, 32'h0061_0000, 512, 0, 2000, ok);
  if (!ok)
    fail("a write after the short request ended with an error");
  check_memory(B, 32'h0061_0000, 64, 904, "write after the short request");

  #(15_000);
  hold_expect_tx_patterns(B);
  expect_line(A_TO_B, "option frames=2 max-pattern-periods=0 max-epochs=1");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=8 addr=0x00510000 data=%s",
                                pattern_hex(902, 0, 8)));
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=64 addr=0x00610000 data=%s",
                                pattern_hex(904, 0, 64)));
  expect_line(B_TO_A, "option frames=1 min-pattern-periods=1 max-pattern-periods=1 max-epochs=1");
  expect_line(B_TO_A, "expect MEM_RSP WRITE_ACK status=OK len=64 addr=0x00610000");
  segment_end();

  // no timeout, re-init or relock over the test
  pat_counters(counts_after);
  pat_counters_unchanged(counts_before, counts_after,
                         '{CNT_TIMEOUTS, CNT_BOND_LOSSES, CNT_TX_RESTARTS, CNT_MALFORMED, CNT_DROPPED},
                         "pattern requests against a posted write");
  hold_events(HOLD_REINIT, 0, reinits);
  if (reinits.size() != 0)
    fail($sformatf("board %s started a link re-init", board_name(reinits[0].value)));
endtask
`else
task automatic top_pattern_link_hold();
  fail("top_pattern_link_hold watches signals inside the image, which a netlist build does not have");
endtask
`endif
