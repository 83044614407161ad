// Lane counters of B read while A's forwarded clock is stopped: prompt answers with the stale flag.
`ifndef TB_NO_PROBES
task automatic top_lane_counter_stale();
  bit          up;
  bit          ok;
  logic [31:0] value;
  logic [31:0] blocks [8];
  realtime     started;
  realtime     normal = 0;
  realtime     slowest = 0;
  realtime     restored;
  realtime     rise [2] = '{0, 0};

  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // a read with the lanes running, for the normal duration
  for (int p = 0; p < 8; p++) begin
    started = $realtime;
    reg_read(B, 12'h100 + 12'(8 * p), value);
    if (value[8])
      fail($sformatf("lane %0d of B shows stale counters with its clock running (%08h)", p, value));
    if ($realtime - started > normal)
      normal = $realtime - started;
  end

  // +keep_clock leaves the clock running, to see the stale checks fail
  if (!$test$plusargs("keep_clock"))
    cable_ab.stop_clock();
  #(10_000);

  // every lane answers at once from its last snapshot, twice the same
  for (int round = 0; round < 2; round++)
    for (int p = 0; p < 8; p++) begin
      started = $realtime;
      reg_read(B, 12'h101 + 12'(8 * p), value);
      if (round == 0)
        blocks[p] = value;
      else if (value != blocks[p])
        fail($sformatf("lane %0d block count moved from %0d to %0d with its clock stopped", p, blocks[p], value));
      reg_read(B, 12'h100 + 12'(8 * p), value);
      if (!value[8])
        fail($sformatf("lane %0d of B: LANE_STATE %08h without the stale flag while the clock is stopped", p, value));
      if ($realtime - started > slowest)
        slowest = $realtime - started;
    end
  $display("lane register pair read in %.2f us at worst with the clock stopped, a single read %.2f us with it running",
           slowest / 1000.0, normal / 1000.0);
  if (slowest > 2 * normal + 2000.0)
    fail($sformatf("lane counter reads took %.2f us with the clock stopped", slowest / 1000.0));

  // the clock returns: relock with no host access until both sides are up again
  #(20_000);
  if (board_a.u_subsystem.link_up || board_b.u_subsystem.link_up)
    fail("link_up did not fall with the forwarded clock stopped");
  cable_ab.start_clock();
  restored = $realtime;
  while ((rise[A] == 0 || rise[B] == 0) && $realtime < restored + 200_000.0) begin
    #(20);
    if (rise[A] == 0 && board_a.u_subsystem.link_up) rise[A] = $realtime;
    if (rise[B] == 0 && board_b.u_subsystem.link_up) rise[B] = $realtime;
  end
  if (rise[A] == 0 || rise[B] == 0)
    fail("link did not return within 200 us of the clock");
  else begin
    $display("link_up back %.2f us (A) and %.2f us (B) after the forwarded clock returned",
             (rise[A] - restored) / 1000.0, (rise[B] - restored) / 1000.0);
    if (rise[A] - restored > 100_000.0 || rise[B] - restored > 100_000.0)
      fail("link relock took more than 100 us");
  end

  // fresh snapshots again
  for (int p = 0; p < 8; p++) begin
    reg_read(B, 12'h100 + 12'(8 * p), value);
    if (value[8])
      fail($sformatf("lane %0d of B still stale after the clock returned (%08h)", p, value));
    reg_read(B, 12'h101 + 12'(8 * p), value);
    if (value == blocks[p])
      fail($sformatf("lane %0d block count still %0d after the clock returned", p, value));
  end
endtask
`else
task automatic top_lane_counter_stale();
  fail("top_lane_counter_stale watches signals inside the image, which a netlist build does not have");
endtask
`endif
