// A reset of B's left receive lane domain during a session from A, then a reset of A's core:
// the checkers of lanes 0 to 3 restart at the next flagged marker, the other four keep exact
// counts, and the session ends with the link back up and exact traffic.
`ifndef TB_NO_PROBES
task automatic top_pattern_reset();
  bit          up;
  bit          ok_a, ok_b;
  checker_t    readings [8];
  longint      lanes_back;
  realtime     core_reset;
  logic [31:0] value;

  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  fork
    pat_load_quick(A, 0, 8100, '{0, 300});
    begin
      pat_load_quick(B, 1, 8100, '{0, 300});
      pat_names_reversed(B);
    end
  join

  segment_start("");
  reg_write(B, CHECK_CTRL, 32'hFF);
  #(2.5 * PERIOD_NS);
  reg_write(A, PATTERN_CTRL, 32'd1);
  #(4.4 * PERIOD_NS);

  // B's left receive lanes restart in mid-period; their arm bits stay set
  fork
    domain_reset(B, 8'h04);
    begin
      @(negedge board_b.u_subsystem.rst_rx_left);
      lanes_back = cable_ab.capture_index();
    end
  join
  reg_read(B, CHECK_CTRL, value);
  if (value[7:0] != 8'hFF)
    fail($sformatf("B reads CHECK_CTRL %08h after its left receive lanes were reset", value));
  #(8 * PERIOD_NS);

  // A's core reset clears its request, and its TX restart ends the session in mid-period
  domain_reset(A, 8'h10);
  core_reset = $realtime;
  pat_wait_rx_done(B, 100);
  wait_link(300, up);
  if (!up)
    fail("link did not return after A's core reset");
  else
    $display("link back %.1f us after A's core reset", ($realtime - core_reset) / 1000.0);
  pat_ctrl(A, value);
  if (value[1:0] != 0 || value[15:8] != 0)
    fail($sformatf("A reads PATTERN_CTRL %08h after its core reset", value));

  #(2000);
  for (int p = 0; p < 8; p++) begin
    pat_read_checker(B, p, readings[p]);
    $display("checker of lane %0d: %s", p, checker_text(readings[p]));
    // lanes 0 to 3 are predicted from their reset on
    pat_expect_checker(A_TO_B, p, readings[p], p < 4 ? $sformatf("from=%0d", lanes_back) : "");
    if (readings[p].differ != 0 || readings[p].misrouted != 0 || readings[p].periods < 6 ||
        readings[p].bytes / 8 + readings[p].missing != 48'(readings[p].periods) * 63)
      fail($sformatf("checker of lane %0d: %s, expected differing bytes none and every period whole",
                     p, checker_text(readings[p])));
  end
  if (readings[0].periods >= readings[4].periods)
    fail("the reset lanes checked as many periods as the others");
  reg_write(B, CHECK_CTRL, 32'h00);

  // traffic is exact again
  fill_memory(A, 32'h0010_0000, 512, 811);
  fill_memory(B, 32'h0020_0000, 512, 812);
  fork
    dma(A, 0, 32'h0010_0000, 32'h0300_0000, 4096, 0, 2000, ok_a);
    dma(B, 0, 32'h0020_0000, 32'h0400_0000, 4096, 0, 2000, ok_b);
  join
  if (!ok_a || !ok_b)
    fail("a write after the session ended with an error");
  check_memory(B, 32'h0300_0000, 512, 811, "A to B write after the session");
  check_memory(A, 32'h0400_0000, 512, 812, "B to A write after the session");

  #(15_000);
  pat_expect_patterns(A);
  expect_line(A_TO_B, "option min-pattern-periods=10 max-epochs=any truncated=any");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x03000000 data=%s",
                                pattern_hex(811, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x04000000 data=%s",
                                pattern_hex(812, 0, 512)));
  segment_end();
endtask
`else
task automatic top_pattern_reset();
  fail("top_pattern_reset watches signals inside the image, which a netlist build does not have");
endtask
`endif
