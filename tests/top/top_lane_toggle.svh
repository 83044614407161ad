// Lane 3 of A to B starts toggling inside a 64-byte write frame: the write never ends good with wrong data.
task automatic top_lane_toggle();
  localparam logic [31:0] SOURCE = 32'h0010_0000;
  localparam int          WORDS  = 8;
  localparam int          LANE   = 3;
  bit          up;
  bit          ok;
  int          attempts = 8;
  int          hits = 0;
  int          held = 0;
  logic [31:0] count_before [3];
  logic [31:0] count_after [3];
  logic [11:0] counters [3] = '{12'h012, 12'h013, 12'h01A};   // malformed, dropped, received

  void'($value$plusargs("attempts=%d", attempts));
  fill_memory(A, SOURCE, WORDS, 71);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // Only A's write request crosses A to B, so the first data headers on lane 3 are that frame's.
  // Skipping one data block sometimes moves the toggle from the header beat to a payload beat.
  for (int k = 0; k < attempts; k++) begin
    logic [31:0] remote = 32'h0500_0000 + 32'h1000 * k;
    int          skip = (k % 3 == 2) ? 1 : 0;
    int          old_words = 0;
    int          new_words = 0;
    bit          toggled;
    realtime     started;

    fill_memory(B, remote, WORDS, 80 + k);
    for (int c = 0; c < 3; c++)
      reg_read(B, counters[c], count_before[c]);
    cable_ab.arm_toggle(LANE, skip);
    started = $realtime;
    dma(A, 0, SOURCE, remote, 8 * WORDS, 0, 2000, ok);
    toggled = cable_ab.toggling(LANE);
    cable_ab.disarm_toggle(LANE);

    // remote memory holds either the old words or the new ones, never anything else
    for (int i = 0; i < WORDS; i++) begin
      logic [63:0] word = sdram_peek(B, remote + 8 * i);
      if (word === memory_word(71, i)) new_words++;
      else if (word === memory_word(80 + k, i)) old_words++;
    end
    if (ok && new_words != WORDS)
      fail($sformatf("attempt %0d: write reported good, but %0d of %0d words at B are exact", k,
                     new_words, WORDS));
    if (old_words + new_words != WORDS)
      fail($sformatf("attempt %0d: %0d words at B are neither the old nor the written data", k,
                     WORDS - old_words - new_words));

    // let the bad marker row drop the bond, then give the lane back
    if (toggled) begin
      #(15_000);
      cable_ab.restore_lane(LANE);
    end
    wait_link(1000, up);
    if (!up) begin
      fail($sformatf("link did not return after attempt %0d", k));
      break;
    end
    for (int c = 0; c < 3; c++)
      reg_read(B, counters[c], count_after[c]);
    $display("attempt %0d: toggle %s %.2f us after the go, write %s, B words old %0d new %0d, malformed +%0d dropped +%0d received +%0d",
             k, toggled ? "started" : "never started", toggled ? (cable_ab.toggle_time[LANE] - started) / 1000.0 : 0.0,
             ok ? "good" : "error", old_words, new_words, count_after[0] - count_before[0], count_after[1] - count_before[1],
             count_after[2] - count_before[2]);
    if (toggled && !ok)
      hits++;
    // a complete frame with a toggled block was held and then dropped at the bond loss
    if (toggled && !ok && count_after[2] != count_before[2] && count_after[1] != count_before[1])
      held++;
  end

  $display("%0d attempts, %0d writes hit by the toggle, %0d of them complete frames held and dropped",
           attempts, hits, held);
  if (hits == 0)
    fail("no toggle landed inside a frame, the test proved nothing");
  if (held == 0)
    fail("no complete frame with a toggled block was seen, release gating was not exercised");
endtask
