// One lane of A to B dropped for 3 us while a write runs each way, kept short for CI: both writes end
// with an error, and a write issued at the link's return delivers its payload within 100 us.
`ifndef TB_NO_PROBES
task automatic top_lane_loss_short();
  int          lane = $urandom_range(7);
  bit          up;
  bit          ok_a, ok_b;
  realtime     restored;
  realtime     delivered = 0;
  realtime     rise = 0;

  for (int p = 0; p < 8; p++) begin
    cable_ab.set_skew_blocks(p, $urandom_range(32), $urandom_range(65));
    cable_ba.set_skew_blocks(p, $urandom_range(32), $urandom_range(65));
  end
  segment_start("");
  fill_memory(A, 32'h0010_0000, 512, 141);
  fill_memory(B, 32'h0020_0000, 512, 142);
  fill_memory(A, 32'h0011_0000, 512, 143);
  fill_memory(B, 32'h0021_0000, 512, 144);
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end

  // both writes are still being staged or sent when the lane goes
  fork
    dma(A, 0, 32'h0010_0000, 32'h0300_0000, 4096, 0, 1000, ok_a);
    dma(B, 1, 32'h0020_0000, 32'h0400_0000, 4096, 0, 1000, ok_b);
    begin
      #(8000);
      cable_ab.drop_lane(lane);
      #(3000);
      cable_ab.restore_lane(lane);
      restored = $realtime;
    end
  join
  $display("RX lane %0d of A to B dropped for 3 us: A's write %s, B's write %s", lane, ok_a ? "good" : "error",
           ok_b ? "good" : "error");
  if (ok_a || ok_b)
    fail("a write in flight at the lane drop ended good");

  // A writes again as soon as both sides report link_up, and the payload is timed at B's target
  fork
    while ((rise == 0 || delivered == 0) && $realtime < restored + 300_000.0) begin
      @(posedge board_b.u_subsystem.clk_core);
      if (rise == 0 && board_a.u_subsystem.link_up && board_b.u_subsystem.link_up)
        rise = $realtime;
      if (delivered == 0 && lls_write_delivered(B))
        delivered = $realtime;
    end
    begin
      wait_link(300, up);
      fork
        dma(A, 2, 32'h0011_0000, 32'h0310_0000, 4096, 0, 1000, ok_a);
        dma(B, 3, 32'h0021_0000, 32'h0410_0000, 4096, 0, 1000, ok_b);
      join
    end
  join
  if (rise == 0 || delivered == 0)
    fail("link or payload not back within 300 us of the lane's return");
  else begin
    $display("link_up back on both sides %.1f us and the first write delivered to B's target %.1f us after the lane returned",
             (rise - restored) / 1000.0, (delivered - restored) / 1000.0);
    if (delivered - restored > 100_000.0)
      fail($sformatf("first payload delivered %.1f us after the lane returned, budget 100 us",
                     (delivered - restored) / 1000.0));
  end
  if (!ok_a || !ok_b)
    fail("a write after the lane's return ended with an error");
  check_memory(B, 32'h0310_0000, 512, 143, "A to B write after the lane drop");
  check_memory(A, 32'h0410_0000, 512, 144, "B to A write after the lane drop");

  #(12_000);
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any");
  expect_line(A_TO_B, "option errors=any");
  expect_line(B_TO_A, "option errors=0");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x03100000 data=%s",
                                pattern_hex(143, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x04100000 data=%s",
                                pattern_hex(144, 0, 512)));
  segment_end();
endtask
`else
task automatic top_lane_loss_short();
  fail("top_lane_loss_short watches signals inside the image, which a netlist build does not have");
endtask
`endif
