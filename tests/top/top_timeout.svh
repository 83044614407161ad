// A read reply lost to a corrupted frame ends by timeout; a late reply to a read whose timer ran
// out before the reply arrived is discarded and counted stale.
`ifndef TB_NO_PROBES
bit      tmo_watch;
int      tmo_retired_tag;
int      tmo_retired_cycles;
int      tmo_bad_cycles;
bit      tmo_channel_waiting;
logic [7:0] tmo_retire_generation;

// Tag table of A's initiator, from the retire of a timed-out tag to the generation advance. The
// tag must stay RETIRED and must not be allocated in between.
task automatic tmo_retire_monitor();
  fork
    forever begin
      @(posedge board_a.u_subsystem.clk_core);
      if (!tmo_watch)
        continue;
      if (tmo_retired_tag < 0 && board_a.u_subsystem.u_initiator.cnt_timeout) begin
        for (int t = 0; t <= c2c_pkg::CTL_TAG; t++)
          if (int'(board_a.u_subsystem.u_initiator.tag_state[t]) == 2)
            tmo_retired_tag = t;
        tmo_retire_generation = board_a.u_subsystem.u_initiator.generation;
        tmo_channel_waiting = |board_a.u_subsystem.u_initiator.ch_want;
        if (tmo_retired_tag < 0)
          fail("a timeout was counted, but no tag of A is retired");
      end else if (tmo_retired_tag >= 0 &&
                   board_a.u_subsystem.u_initiator.generation == tmo_retire_generation) begin
        tmo_retired_cycles++;
        if (int'(board_a.u_subsystem.u_initiator.tag_state[tmo_retired_tag]) != 2)
          tmo_bad_cycles++;
        if (board_a.u_subsystem.u_initiator.c_allocate &&
            int'(board_a.u_subsystem.u_initiator.commit.tag) == tmo_retired_tag)
          tmo_bad_cycles++;
      end
    end
  join_none
endtask

// Link state of both boards and their TX restarts, for the log.
task automatic tmo_timeline(input int lines);
  fork
    for (int changes = 0; changes < lines; changes++) begin
      @(board_a.u_subsystem.rx_bonded or board_a.u_subsystem.link_up or board_b.u_subsystem.rx_bonded or
        board_b.u_subsystem.link_up or posedge board_a.u_subsystem.u_scheduler.cnt_tx_restart or
        posedge board_b.u_subsystem.u_scheduler.cnt_tx_restart);
      $display("%0t: A rx_bonded %b link_up %b restart %b, B rx_bonded %b link_up %b restart %b", $realtime,
               board_a.u_subsystem.rx_bonded, board_a.u_subsystem.link_up,
               board_a.u_subsystem.u_scheduler.cnt_tx_restart, board_b.u_subsystem.rx_bonded,
               board_b.u_subsystem.link_up, board_b.u_subsystem.u_scheduler.cnt_tx_restart);
    end
  join_none
endtask

// Start a read on A's channel 0 just after a marker row passes B's bond, so the request meets the
// same release wait at B in every round. A watcher notes when A allocates the tag and when B's
// framer sends its next frame, the reply, which can be after the read has ended.
int      tmo_round;
realtime tmo_allocated;
realtime tmo_sent;

task automatic tmo_aligned_read(input logic [31:0] local_address, input logic [31:0] remote_address,
                                input logic [31:0] length, output bit ok);
  logic [31:0] status;
  realtime     limit;
  reg_write(A, 12'h040, local_address);
  reg_write(A, 12'h041, remote_address);
  reg_write(A, 12'h042, length);
  tmo_round++;
  tmo_allocated = 0;
  tmo_sent = 0;
  @(posedge board_b.u_subsystem.row_marker_ok);
  fork
    begin
      int      round = tmo_round;
      realtime start = $realtime;
      while (tmo_allocated == 0 && round == tmo_round && $realtime < start + 100_000.0) begin
        @(posedge board_a.u_subsystem.clk_core);
        if (board_a.u_subsystem.u_initiator.c_allocate && round == tmo_round)
          tmo_allocated = $realtime;
      end
      while (tmo_sent == 0 && round == tmo_round && $realtime < start + 300_000.0) begin
        @(posedge board_b.u_subsystem.clk_core);
        if (board_b.u_subsystem.cnt_inc[c2c_pkg::CNT_FRAMES_SENT] && round == tmo_round)
          tmo_sent = $realtime;
      end
    end
  join_none
  reg_write(A, 12'h043, 32'h3);
  limit = $realtime + 1_500_000.0;
  do begin
    #(1000);
    reg_read(A, 12'h044, status);
  end while (status[2:0] == 3'b001 && $realtime < limit);
  ok = status[1] && !status[2];
  if (status[2] && !status[1])
    fail("a failed read showed error without done");
  if (status[2:0] == 3'b001)
    fail("a short read of A still busy after 1.5 ms");
  reg_write(A, 12'h044, 32'h6);
endtask

task automatic top_timeout();
  localparam logic [31:0] LOST_LOCAL   = 32'h0010_0000;
  localparam logic [31:0] LOST_REMOTE  = 32'h0300_0000;
  localparam logic [31:0] STREAM_LOCAL = 32'h0100_0000;
  localparam logic [31:0] STREAM_REMOTE = 32'h0400_0000;
  localparam logic [31:0] SHORT_LOCAL  = 32'h0020_0000;
  localparam logic [31:0] SHORT_REMOTE = 32'h0500_0000;
  localparam int          LOST_TIMEOUT = 5000;          // 100 us
  bit          up;
  bit          ok;
  bit          stream_ok;
  int          lane;
  int          skip;
  realtime     go_time;
  realtime     end_time;
  logic [31:0] malformed [2];
  logic [31:0] timeouts [2];
  logic [31:0] stale [2];
  logic [31:0] generation [2];
  int          round_trip;
  int          early;
  int          attempts = 6;
  logic [31:0] value;
  logic [31:0] peer_generation;
  bit          late_seen = 0;

  void'($value$plusargs("attempts=%d", attempts));

  // One lane of each cable has the full 32 blocks of skew, so every row spends 5.3 us on the
  // wire. A reply that leaves B just before B's link falls then still reaches A after A has
  // bonded again.
  for (int p = 0; p < 8; p++) begin
    cable_ab.set_skew_blocks(p, $urandom_range(31), $urandom_range(65));
    cable_ba.set_skew_blocks(p, $urandom_range(31), $urandom_range(65));
  end
  cable_ab.set_skew_blocks($urandom_range(7), 32);
  cable_ba.set_skew_blocks($urandom_range(7), 32);
  segment_start("");
  fill_memory(B, LOST_REMOTE, 512, 201);
  fill_memory(B, STREAM_REMOTE, 32768, 202);
  fill_memory(B, LOST_REMOTE + 32'h1000, 512, 203);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end
  tmo_watch = 0;
  tmo_retired_tag = -1;
  tmo_retired_cycles = 0;
  tmo_bad_cycles = 0;
  tmo_retire_monitor();
  tmo_timeline(40);

  // LOST REPLY
  // A one-block hold starts in the payload of the reply and spoils the next sync header, so A's
  // framer drops the reply as malformed. Channel 1 then streams reads, so a tag freed at the
  // timeout would be taken again at once.
  reg_write(A, 12'h005, LOST_TIMEOUT);
  reg_read(A, 12'h012, malformed[0]);
  reg_read(A, 12'h015, timeouts[0]);
  reg_read(A, 12'h004, generation[0]);
  reg_read(B, 12'h004, peer_generation);
  lane = $urandom_range(7);
  skip = $urandom_range(50);
  cable_ba.arm_hold(lane, 1'($urandom_range(1)), 1, skip);
  tmo_watch = 1;
  fork
    begin
      go_time = $realtime;
      dma(A, 0, LOST_LOCAL, LOST_REMOTE, 4096, 1'b1, 1000, ok);
      end_time = $realtime;
    end
    begin
      realtime limit = $realtime + 200_000.0;
      while (cable_ba.armed(lane) && $realtime < limit)
        #(200);
      if (cable_ba.armed(lane)) begin
        fail("the hold never started inside the reply");
        cable_ba.disarm_toggle(lane);
      end
      #(5000);
      dma(A, 1, STREAM_LOCAL, STREAM_REMOTE, 32'h4_0000, 1'b1, 1500, stream_ok);
    end
    begin
      #(60_000);
      reg_read(A, 12'h012, malformed[1]);
    end
  join
  tmo_watch = 0;
  reg_read(A, 12'h015, timeouts[1]);
  reg_read(A, 12'h004, generation[1]);
  $display("lost reply: hold on RX lane %0d of B to A after %0d data blocks; read ended %s after %.1f us; channel 1 %s",
           lane, skip, ok ? "good" : "with an error", (end_time - go_time) / 1000.0, stream_ok ? "good" : "error");
  $display("A counted %0d malformed frames and %0d timeouts; generation %0d to %0d", malformed[1] - malformed[0],
           timeouts[1] - timeouts[0], generation[0], generation[1]);
  if (ok)
    fail("the read whose reply was dropped ended good");
  if (malformed[1] - malformed[0] != 1)
    fail($sformatf("A counted %0d malformed frames for one spoilt reply", malformed[1] - malformed[0]));
  if (timeouts[1] - timeouts[0] != 1)
    fail($sformatf("A counted %0d timeouts, expected 1", timeouts[1] - timeouts[0]));
  if (end_time - go_time < LOST_TIMEOUT * 20.0)
    fail($sformatf("the read ended %.1f us after its go, before its %0d-cycle timer ran out",
                   (end_time - go_time) / 1000.0, LOST_TIMEOUT));
  if (end_time - go_time > LOST_TIMEOUT * 20.0 + 40_000.0)
    fail($sformatf("the read ended %.1f us after its go, long after its timer ran out", (end_time - go_time) / 1000.0));
  if (generation[1] == generation[0])
    fail("A's generation did not advance after the timeout");
  if (tmo_retired_tag < 0)
    fail("no retired tag was seen at A");
  else begin
    $display("tag %0d retired at the timeout, %0d core cycles until the generation advanced, channel 1 %s waiting for a tag",
             tmo_retired_tag, tmo_retired_cycles, tmo_channel_waiting ? "was" : "was not");
    if (tmo_bad_cycles != 0)
      fail($sformatf("tag %0d left RETIRED or was allocated before the generation advanced", tmo_retired_tag));
    if (!tmo_channel_waiting)
      fail("no channel was waiting for a tag at the timeout, the retire rule was not exercised");
  end
  expect_line(A_TO_B, $sformatf("expect MEM_REQ READ status=OK len=512 addr=0x%08h gen=%0d", LOST_REMOTE,
                                generation[0]));

  // The link relocks with no host action, and a read issued as soon as both sides report
  // link_up is exact. The re-init drops each side's link once, so each generation advances by
  // exactly one.
  reg_write(A, 12'h005, 50_000);
  wait_link(1000, up);
  if (!up)
    fail("link did not return after the timeout");
  dma(A, 2, LOST_LOCAL + 32'h1000, LOST_REMOTE + 32'h1000, 4096, 1'b1, 2000, ok);
  if (!ok)
    fail("read after the timeout ended with an error");
  check_memory(A, LOST_LOCAL + 32'h1000, 512, 203, "read after the timeout");
  reg_read(A, 12'h004, value);
  if (value != generation[0] + 1)
    fail($sformatf("A's generation went from %0d to %0d for one timeout", generation[0], value));
  reg_read(B, 12'h004, value);
  if (value != peer_generation + 1)
    fail($sformatf("B's generation went from %0d to %0d for one re-init", peer_generation, value));
  expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x%08h data=%s",
                                LOST_REMOTE + 32'h1000, pattern_hex(203, 0, 512)));

  // LATE REPLY
  // One 8-byte read with the default timer gives the time from A's tag allocation to B's reply
  // leaving B. Each attempt sets the timer to run out about 5 us before that. B's link then
  // falls only after the reply has left, and A has bonded again on a marker row sent ahead of
  // the reply when it arrives.
  fill_memory(B, SHORT_REMOTE, 1, 300);
  tmo_round = 0;
  tmo_aligned_read(SHORT_LOCAL, SHORT_REMOTE, 8, ok);
  #(5000);
  if (!ok || tmo_allocated == 0 || tmo_sent == 0) begin
    fail("the calibrating read failed or was not seen");
    segment_end();
    return;
  end
  round_trip = int'((tmo_sent - tmo_allocated) / 20.0);
  check_memory(A, SHORT_LOCAL, 1, 300, "calibrating read");
  $display("calibrating read: B's reply left %0d core cycles after A allocated the tag", round_trip);
  early = 250;

  for (int k = 1; k <= attempts && !late_seen; k++) begin
    logic [31:0] remote = SHORT_REMOTE + 32'h1000 * k;
    logic [31:0] local_address = SHORT_LOCAL + 32'h1000 * k;
    int unsigned writes_before;
    int          timer = round_trip - early;
    int          sent;

    fill_memory(B, remote, 1, 300 + k);
    fill_memory(A, local_address, 1, 600 + k);
    reg_read(A, 12'h015, timeouts[0]);
    reg_read(A, 12'h018, stale[0]);
    reg_read(A, 12'h004, generation[0]);
    reg_write(A, 12'h005, timer);
    writes_before = sdram_a.writes;
    tmo_aligned_read(local_address, remote, 8, ok);
    wait_link(1000, up);
    if (!up) begin
      fail($sformatf("attempt %0d: link did not return after the timeout", k));
      break;
    end
    #(20_000);
    sent = tmo_sent > 0 ? int'((tmo_sent - tmo_allocated) / 20.0) : -1;
    reg_read(A, 12'h015, timeouts[1]);
    reg_read(A, 12'h018, stale[1]);
    reg_read(A, 12'h004, generation[1]);
    $display("attempt %0d: timer %0d cycles, read %s, reply %s %0d cycles after the allocation, stale +%0d, timeouts +%0d, generation %0d to %0d",
             k, timer, ok ? "good" : "error", sent >= 0 ? "left B" : "never left B",
             sent, stale[1] - stale[0], timeouts[1] - timeouts[0],
             generation[0], generation[1]);
    expect_line(A_TO_B, $sformatf("expect MEM_REQ READ status=OK len=1 addr=0x%08h gen=%0d", remote, generation[0]));

    // a read that failed never wrote its local buffer
    if (!ok) begin
      check_memory(A, local_address, 1, 600 + k, $sformatf("attempt %0d: local buffer of a failed read", k));
      if (sdram_a.writes != writes_before)
        fail($sformatf("attempt %0d: A's SDRAM was written %0d times by a read that failed", k,
                       sdram_a.writes - writes_before));
    end else begin
      check_memory(A, local_address, 1, 300 + k, $sformatf("attempt %0d: read reported good", k));
    end

    if (!ok && stale[1] - stale[0] == 1) begin
      late_seen = 1;
      if (timeouts[1] - timeouts[0] != 1)
        fail($sformatf("the late reply's read counted %0d timeouts", timeouts[1] - timeouts[0]));
      if (generation[1] != generation[0] + 1)
        fail($sformatf("A's generation went from %0d to %0d for one timeout", generation[0], generation[1]));
      expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=1 addr=0x%08h gen=%0d data=%s",
                                    remote, generation[0], pattern_hex(300 + k, 0, 1)));
    end else if (stale[1] != stale[0]) begin
      fail($sformatf("attempt %0d counted %0d stale replies for one read", k, stale[1] - stale[0]));
    end else if (ok || sent >= 0) begin
      early += 75;
      if (sent >= 0)
        round_trip = sent;
    end else begin
      early -= 75;
    end
  end
  if (!late_seen)
    fail($sformatf("no late reply reached A in %0d attempts", attempts));

  // a later read and write are exact
  reg_write(A, 12'h005, 50_000);
  fill_memory(B, SHORT_REMOTE + 32'h0010_0000, 512, 210);
  fill_memory(A, 32'h0030_0000, 512, 211);
  dma(A, 3, 32'h0031_0000, SHORT_REMOTE + 32'h0010_0000, 4096, 1'b1, 2000, ok);
  if (!ok)
    fail("final read ended with an error");
  check_memory(A, 32'h0031_0000, 512, 210, "final read");
  dma(A, 0, 32'h0030_0000, SHORT_REMOTE + 32'h0011_0000, 4096, 1'b0, 2000, ok);
  if (!ok)
    fail("final write ended with an error");
  check_memory(B, SHORT_REMOTE + 32'h0011_0000, 512, 211, "final write");

  #(15_000);
  expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x%08h data=%s",
                                SHORT_REMOTE + 32'h0010_0000, pattern_hex(210, 0, 512)));
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x%08h data=%s",
                                SHORT_REMOTE + 32'h0011_0000, pattern_hex(211, 0, 512)));
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any");
  expect_line(A_TO_B, "option errors=0");
  expect_line(B_TO_A, "option min-malformed=1 errors=any");
  segment_end();
endtask
`else
task automatic top_timeout();
  fail("top_timeout watches signals inside the image, which a netlist build does not have");
endtask
`endif
