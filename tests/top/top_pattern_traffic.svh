// Pattern mode set by A while DMA runs both ways and A's peer register read waits: every command
// ends at once with an error, nothing times out, re-inits or relocks, and once the mode is
// cleared 4 KB writes both ways are exact with no other host action.
`ifndef TB_NO_PROBES
task automatic top_pattern_traffic();
  bit           up;
  bit           ok_write [2], ok_read;
  bit           read_ok;
  counter_set_t counts_before, counts_after;
  realtime      set_at, read_end = 0, took;
  realtime      fall [2] = '{0, 0};
  realtime      idle_at [2][3];             // DMA channels 0 and 1 and the control request idle
  logic [31:0]  status;

  pat_cable();
  fill_memory(A, 32'h0010_0000, 32768, 601);
  fill_memory(B, 32'h0020_0000, 32768, 602);
  fill_memory(B, 32'h0030_0000, 8192, 603);
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  pat_load_quick(A, 0, 6100, '{0, 300});
  pat_counters(counts_before);

  segment_start("");
  fork
    dma(A, 0, 32'h0010_0000, 32'h0100_0000, 256 * 1024, 0, 2000, ok_write[A]);
    dma(B, 0, 32'h0020_0000, 32'h0200_0000, 256 * 1024, 0, 2000, ok_write[B]);
    dma(A, 1, 32'h0040_0000, 32'h0030_0000, 64 * 1024, 1, 2000, ok_read);
    begin
      #(40_000);
      // the peer read is queued behind the frames, and the mode follows it at once
      reg_write(A, 12'h060, 32'h001);
      reg_write(A, 12'h062, 32'd1);
      // the falls of link_up and of the busy bits, seen in the design
      fork
        begin
          @(negedge board_a.u_subsystem.link_up);
          fall[A] = $realtime;
        end
        begin
          @(negedge board_b.u_subsystem.link_up);
          fall[B] = $realtime;
        end
        begin
          wait (!board_a.u_subsystem.dma_busy[0]);
          idle_at[A][0] = $realtime;
        end
        begin
          wait (!board_a.u_subsystem.dma_busy[1]);
          idle_at[A][1] = $realtime;
        end
        begin
          wait (!board_a.u_subsystem.ctl_busy);
          idle_at[A][2] = $realtime;
        end
        begin
          wait (!board_b.u_subsystem.dma_busy[0]);
          idle_at[B][0] = $realtime;
        end
      join_none
      set_at = $realtime;
      reg_write(A, PATTERN_CTRL, 32'd1);
      do begin
        reg_read(A, 12'h063, status);
      end while (!status[1] && !status[2] && $realtime < set_at + 1_200_000.0);
      read_end = $realtime;
      read_ok = status[1] && !status[2];
      reg_write(A, 12'h063, 32'h6);
    end
  join

  $display("pattern mode set at %.1f us: A's write ended %s after %.1f us, B's write %s after %.1f us, A's read %s after %.1f us, A's peer register read %s after %.1f us",
           set_at / 1000.0, ok_write[A] ? "good" : "with an error", (dma_done_time[A][0] - set_at) / 1000.0,
           ok_write[B] ? "good" : "with an error", (dma_done_time[B][0] - set_at) / 1000.0,
           ok_read ? "good" : "with an error", (dma_done_time[A][1] - set_at) / 1000.0,
           read_ok ? "good" : "with an error", (read_end - set_at) / 1000.0);
  if (ok_write[A] || ok_write[B] || ok_read || read_ok)
    fail("a command in flight when pattern mode was set ended good");
  if (dma_done_time[A][0] - set_at > 100_000.0 || dma_done_time[B][0] - set_at > 100_000.0 ||
      dma_done_time[A][1] - set_at > 100_000.0 || read_end - set_at > 100_000.0)
    fail("a command took more than 100 us to end after pattern mode was set");
  $display("in the design: link_up fell %.2f us (A) and %.2f us (B) after the request; A's write, read and peer read idle %.2f, %.2f and %.2f us after A's fall, B's write %.2f us after B's fall",
           (fall[A] - set_at) / 1000.0, (fall[B] - set_at) / 1000.0, (idle_at[A][0] - fall[A]) / 1000.0,
           (idle_at[A][1] - fall[A]) / 1000.0, (idle_at[A][2] - fall[A]) / 1000.0,
           (idle_at[B][0] - fall[B]) / 1000.0);
  // every command in flight ends within a microsecond of its own side's fall of link_up
  if (idle_at[A][0] - fall[A] > 1000.0 || idle_at[A][1] - fall[A] > 1000.0 || idle_at[A][2] - fall[A] > 1000.0 ||
      idle_at[B][0] - fall[B] > 1000.0)
    fail("a command did not end within 1 us of its side's fall of link_up");
  // the peer leaves link-up within 18 us of the request
  // the host's write itself takes about half a microsecond to reach the register bank
  if (fall[A] == 0 || fall[B] == 0 || fall[A] - set_at > 2000.0 || fall[B] - set_at > 18_000.0)
    fail("link_up did not fall at once on A and within 18 us on B");

  #(3 * PERIOD_NS);
  pat_stop(A, 40, took);
  pat_wait_rx_done(B, 40);
  wait_link(200, up);
  if (!up)
    fail("link_up did not return after pattern mode was cleared");
  pat_counters(counts_after);
  pat_counters_unchanged(counts_before, counts_after, '{CNT_TIMEOUTS, CNT_BOND_LOSSES, CNT_TX_RESTARTS},
                         "pattern mode entered under traffic");
  // a frame cut at the request is closed with ABORT, which is malformed only without data beats
  for (int b = 0; b < 2; b++)
    if (counts_after[b][CNT_MALFORMED] - counts_before[b][CNT_MALFORMED] > 1)
      fail($sformatf("board %s counted %0d malformed frames, at most the one frame cut at the request",
                     board_name(b), counts_after[b][CNT_MALFORMED] - counts_before[b][CNT_MALFORMED]));

  fill_memory(A, 32'h0050_0000, 512, 611);
  fill_memory(B, 32'h0060_0000, 512, 612);
  fork
    dma(A, 2, 32'h0050_0000, 32'h0070_0000, 4096, 0, 2000, ok_write[A]);
    dma(B, 2, 32'h0060_0000, 32'h0080_0000, 4096, 0, 2000, ok_write[B]);
  join
  if (!ok_write[A] || !ok_write[B])
    fail("a 4 KB write after pattern mode ended with an error");
  check_memory(B, 32'h0070_0000, 512, 611, "A to B write after pattern mode");
  check_memory(A, 32'h0080_0000, 512, 612, "B to A write after pattern mode");

  #(15_000);
  pat_expect_patterns(A);
  expect_line(A_TO_B, "option min-pattern-periods=3 duplicates=0 truncated=any malformed=1");
  expect_line(B_TO_A, "option max-pattern-periods=0 duplicates=0 truncated=any malformed=1");
  // a frame cut at a fall of link_up is closed with ABORT on either side, and only one that
  // calls for no data beats is malformed
  for (int d = 0; d < 2; d++)
    expect_line(d, "option malformed-reasons=abort_without_payload");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x00700000 data=%s",
                                pattern_hex(611, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x00800000 data=%s",
                                pattern_hex(612, 0, 512)));
  expect_line(B_TO_A, "expect MEM_RSP WRITE_ACK status=OK len=512 addr=0x00700000");
  expect_line(A_TO_B, "expect MEM_RSP WRITE_ACK status=OK len=512 addr=0x00800000");
  segment_end();
endtask
`else
task automatic top_pattern_traffic();
  fail("top_pattern_traffic watches signals inside the image, which a netlist build does not have");
endtask
`endif
