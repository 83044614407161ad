// One receive lane dropped for a few us in mid-transfer with the clock present: commands in flight
// end with an error, and the link relocks and delivers payload within 100 us of the lane's return.
`ifndef TB_NO_PROBES
realtime lls_fall [8][2];                 // link_up fall of each board in each round

function automatic bit lls_write_delivered(input int board);
  if (board == A)
    return board_a.u_subsystem.tgt_req_valid && board_a.u_subsystem.tgt_req_ready &&
           board_a.u_subsystem.tgt_req_hdr[1:0] == 2'd0 && board_a.u_subsystem.tgt_req_hdr[5:2] == 4'd0;
  return board_b.u_subsystem.tgt_req_valid && board_b.u_subsystem.tgt_req_ready &&
         board_b.u_subsystem.tgt_req_hdr[1:0] == 2'd0 && board_b.u_subsystem.tgt_req_hdr[5:2] == 4'd0;
endfunction

task automatic top_lane_loss();
  int          rounds = 3;
  bit          up;
  bit          ok_a, ok_b;
  int          outstanding = 0;
  realtime     worst = 0;

  void'($value$plusargs("rounds=%d", rounds));
  if (rounds > 8)
    rounds = 8;
  for (int p = 0; p < 8; p++) begin
    cable_ab.set_skew_blocks(p, $urandom_range(32), $urandom_range(65));
    cable_ba.set_skew_blocks(p, $urandom_range(32), $urandom_range(65));
  end
  cable_ab.set_reversed();
  cable_ba.set_reversed();
  segment_start("");
  fill_memory(A, 32'h0010_0000, 512, 111);
  fill_memory(B, 32'h0020_0000, 512, 112);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end

  // 4 KB writes both ways, each to its own address
  txl_writes.delete();
  txl_traffic = 1;
  txl_stopped = 0;
  txl_reset_now = 0;
  txl_reset_done = 0;
  txl_seed = '{111, 112};
  txl_done_monitor();
  tmo_timeline(60);
  fork
    txl_writer(A);
    txl_writer(B);
  join_none

  for (int r = 0; r < rounds; r++) begin
    int          direction = r % 2;
    int          receiver = direction == A_TO_B ? B : A;
    int          lane = $urandom_range(7);
    int          drop_ns = 2000 + 100 * $urandom_range(40);
    logic [31:0] qualify_losses [2];
    logic [31:0] lock_losses [2];
    realtime     dropped, restored;
    realtime     rise [2] = '{0, 0};
    realtime     delivered = 0;
    realtime     written = 0;
    int unsigned writes_before;

    reg_read(receiver, 12'h105 + 12'(8 * lane), qualify_losses[0]);
    reg_read(receiver, 12'h103 + 12'(8 * lane), lock_losses[0]);
    #(20_000 + 1000 * $urandom_range(20));
    lls_fall[r] = '{0, 0};
    fork
      begin
        @(negedge board_a.u_subsystem.link_up);
        lls_fall[r][A] = $realtime;
      end
      begin
        @(negedge board_b.u_subsystem.link_up);
        lls_fall[r][B] = $realtime;
      end
    join_none

    // the lane goes to 0 while the forwarded clock runs on
    dropped = $realtime;
    if (direction == A_TO_B) cable_ab.drop_lane(lane);
    else                     cable_ba.drop_lane(lane);
    #(drop_ns);
    if (direction == A_TO_B) cable_ab.restore_lane(lane);
    else                     cable_ba.restore_lane(lane);
    restored = $realtime;

    // relock and first payload, with no host access but the writers' own. The peer learns of
    // the loss from our IDLE rows, so its link_up can fall after the lane has returned.
    while ((rise[A] == 0 || rise[B] == 0 || delivered == 0 || written == 0) &&
           $realtime < restored + 300_000.0) begin
      @(posedge board_a.u_subsystem.clk_core);
      if (rise[A] == 0 && lls_fall[r][A] > 0 && board_a.u_subsystem.link_up) rise[A] = $realtime;
      if (rise[B] == 0 && lls_fall[r][B] > 0 && board_b.u_subsystem.link_up) rise[B] = $realtime;
      if (delivered == 0 && lls_write_delivered(receiver)) begin
        delivered = $realtime;
        writes_before = receiver == A ? sdram_a.writes : sdram_b.writes;
      end
      if (delivered > 0 && written == 0 && (receiver == A ? sdram_a.writes : sdram_b.writes) != writes_before)
        written = $realtime;
    end
    if (lls_fall[r][A] == 0 || lls_fall[r][B] == 0 || lls_fall[r][A] > dropped + 20_000.0 ||
        lls_fall[r][B] > dropped + 20_000.0)
      fail($sformatf("round %0d: link_up did not fall on both sides within 20 us of the drop", r));
    if (rise[A] == 0 || rise[B] == 0 || delivered == 0 || written == 0) begin
      fail($sformatf("round %0d: link or payload not back within 300 us of the lane's return", r));
      continue;
    end
    $display("round %0d: %s RX lane %0d dropped for %.1f us; link_up fell %.2f us (A) and %.2f us (B) after the drop",
             r, direction_name(direction), lane, drop_ns / 1000.0, (lls_fall[r][A] - dropped) / 1000.0,
             (lls_fall[r][B] - dropped) / 1000.0);
    $display("round %0d: after the lane returned, link_up back at %.1f us (A) and %.1f us (B), first write frame delivered to %s's target at %.1f us, first payload in its SDRAM at %.1f us",
             r, (rise[A] - restored) / 1000.0, (rise[B] - restored) / 1000.0, board_name(receiver),
             (delivered - restored) / 1000.0, (written - restored) / 1000.0);
    if (delivered - restored > 100_000.0)
      fail($sformatf("round %0d: first payload delivered %.1f us after the lane returned, budget 100 us", r,
                     (delivered - restored) / 1000.0));
    if (delivered - restored > worst)
      worst = delivered - restored;

    // the lane's own counters saw the loss
    reg_read(receiver, 12'h105 + 12'(8 * lane), qualify_losses[1]);
    reg_read(receiver, 12'h103 + 12'(8 * lane), lock_losses[1]);
    $display("round %0d: %s lane %0d counted %0d qualify losses and %0d lock losses", r, board_name(receiver), lane,
             qualify_losses[1] - qualify_losses[0], lock_losses[1] - lock_losses[0]);
    // Lock falls on the 16th invalid header of a 64-block window, so a drop shorter than two
    // windows' 16 blocks (32 blocks, 5.28 us) may split its bad headers and keep the lock.
    if (qualify_losses[1] == qualify_losses[0] ||
        (drop_ns >= 5600 && lock_losses[1] == lock_losses[0]))
      fail($sformatf("round %0d: %s lane %0d did not count the loss", r, board_name(receiver), lane));
  end
  #(40_000);
  txl_traffic = 0;
  wait (txl_stopped == 2);

  // every write in flight when link_up fell ended with an error, later ones ended good
  foreach (txl_writes[i]) begin
    txl_write_t write;
    bit         cut = 0;
    bit         after = 0;
    write = txl_writes[i];
    for (int r = 0; r < rounds; r++) begin
      realtime fall = lls_fall[r][write.board];
      if (fall > 0 && write.go < fall && (write.done > fall || write.last_busy > fall))
        cut = 1;
    end
    if (cut) begin
      outstanding++;
      if (write.ok)
        fail($sformatf("write %0d of board %s was in flight when link_up fell and ended good", write.index,
                       board_name(write.board)));
    end
  end
  $display("%0d writes in all, %0d in flight when link_up fell; first payload at worst %.1f us after a lane returned",
           txl_writes.size(), outstanding, worst / 1000.0);
  txl_check_channel_rules();
  if (outstanding == 0)
    fail("no write was in flight when link_up fell, the drop did not meet the traffic");

  // later transfers are exact
  wait_link(1000, up);
  if (!up)
    fail("link did not return after the lane drops");
  fill_memory(A, 32'h0011_0000, 512, 113);
  fill_memory(B, 32'h0021_0000, 512, 114);
  dma(A, 2, 32'h0011_0000, 32'h0310_0000, 4096, 0, 2000, ok_a);
  dma(B, 3, 32'h0021_0000, 32'h0410_0000, 4096, 0, 2000, ok_b);
  if (!ok_a || !ok_b)
    fail("DMA after the lane drops ended with an error");
  check_memory(B, 32'h0310_0000, 512, 113, "A to B write after the lane drops");
  check_memory(A, 32'h0410_0000, 512, 114, "B to A write after the lane drops");
  dma(A, 2, 32'h0012_0000, 32'h0310_0000, 4096, 1, 2000, ok_a);
  if (!ok_a)
    fail("read after the lane drops ended with an error");
  check_memory(A, 32'h0012_0000, 512, 113, "read back after the lane drops");

  #(15_000);
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any errors=any");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x03100000 data=%s",
                                pattern_hex(113, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x04100000 data=%s",
                                pattern_hex(114, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x03100000 data=%s",
                                pattern_hex(113, 0, 512)));
  segment_end();
endtask
`else
task automatic top_lane_loss();
  fail("top_lane_loss watches signals inside the image, which a netlist build does not have");
endtask
`endif
