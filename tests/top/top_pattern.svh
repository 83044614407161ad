// Pattern sessions A to B, B to A and both ways at once, every lane compared exactly, with the
// malformed and dropped frame counters unmoved over the whole test.
task automatic top_pattern();
  bit           up;
  checker_t     readings [8];
  counter_set_t counts_before, counts_after;
  int           periods = 16;

  void'($value$plusargs("periods=%d", periods));
  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // distinct patterns on every lane, each checker loaded with what its peer lane sends
  fork
    begin
      pat_load_board(A, 0, 1100);
      pat_load_board(A, 1, 1200);
      pat_names_reversed(A);
    end
    begin
      pat_load_board(B, 0, 1200);
      pat_load_board(B, 1, 1100);
      pat_names_reversed(B);
    end
  join
  pat_counters(counts_before);

  pat_one_way(A, "_ab", periods, readings);
  foreach (readings[p])
    if (!checker_clean(readings[p], periods))
      fail($sformatf("A to B: checker of lane %0d on B: %s", p, checker_text(readings[p])));

  pat_one_way(B, "_ba", periods, readings);
  foreach (readings[p])
    if (!checker_clean(readings[p], periods))
      fail($sformatf("B to A: checker of lane %0d on A: %s", p, checker_text(readings[p])));

  pat_both_ways("_both", periods);

  pat_counters(counts_after);
  pat_counters_unchanged(counts_before, counts_after, '{CNT_MALFORMED, CNT_DROPPED}, "pattern sessions");
  wait_link(100, up);
  if (!up)
    fail("link_up did not return after the sessions");
endtask

// Both sides send pattern at once, each checking the other.
task automatic pat_both_ways(input string suffix, input int periods);
  checker_t readings [2][8];
  realtime  took [2];
  segment_start(suffix);
  fork
    reg_write(A, CHECK_CTRL, 32'hFF);
    reg_write(B, CHECK_CTRL, 32'hFF);
  join
  #(2.5 * PERIOD_NS);
  fork
    reg_write(A, PATTERN_CTRL, 32'd1);
    reg_write(B, PATTERN_CTRL, 32'd1);
  join
  #((periods + 1) * PERIOD_NS + 2000.0);
  fork
    pat_stop(A, 40, took[A]);
    pat_stop(B, 40, took[B]);
  join
  fork
    pat_wait_rx_done(A, 40);
    pat_wait_rx_done(B, 40);
  join
  #(2000);
  for (int board = 0; board < 2; board++) begin
    int direction = board == B ? A_TO_B : B_TO_A;
    for (int p = 0; p < 8; p++) begin
      pat_read_checker(board, p, readings[board][p]);
      $display("both ways, %s checker of lane %0d: %s", direction_name(direction), p,
               checker_text(readings[board][p]));
      if (!checker_clean(readings[board][p], periods))
        fail($sformatf("both ways: checker of lane %0d on %s: %s", p, board_name(board),
                       checker_text(readings[board][p])));
      pat_expect_checker(direction, p, readings[board][p]);
    end
    reg_write(board, CHECK_CTRL, 32'h00);
  end
  pat_expect_patterns(A);
  pat_expect_patterns(B);
  for (int d = 0; d < 2; d++)
    expect_line(d, $sformatf("option min-pattern-periods=%0d", periods));
  #(PERIOD_NS);
  segment_end();
endtask
