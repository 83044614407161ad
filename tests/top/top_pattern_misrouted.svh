// Two checkers of B armed with each other's lane names count every period as misrouted and
// compare nothing, while the other six compare every block.
task automatic top_pattern_misrouted();
  bit       up;
  checker_t readings [8];
  int       names [8];
  int       first = $urandom_range(6);
  realtime  took;

  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  for (int p = 0; p < 8; p++)
    names[p] = 7 - p;
  names[first] = 7 - (first + 1);
  names[first + 1] = 7 - first;
  fork
    pat_load_quick(A, 0, 5100, '{0, 300});
    begin
      pat_load_quick(B, 1, 5100, '{0, 300});
      pat_names(B, names);
    end
  join

  segment_start("");
  reg_write(B, CHECK_CTRL, 32'hFF);
  #(2.5 * PERIOD_NS);
  reg_write(A, PATTERN_CTRL, 32'd1);
  #(9 * PERIOD_NS + 2000.0);
  pat_stop(A, 40, took);
  pat_wait_rx_done(B, 40);
  #(2000);
  for (int p = 0; p < 8; p++) begin
    pat_read_checker(B, p, readings[p]);
    $display("checker of lane %0d named %0d: %s", p, names[p], checker_text(readings[p]));
    pat_expect_checker(A_TO_B, p, readings[p]);
    if (p == first || p == first + 1) begin
      if (readings[p].misrouted < 8 || readings[p].periods != 0 || readings[p].bytes != 0 ||
          readings[p].differ != 0 || readings[p].missing != 0 || readings[p].first_index[31])
        fail($sformatf("checker of lane %0d armed with the wrong name: %s", p, checker_text(readings[p])));
    end else if (!checker_clean(readings[p], 8))
      fail($sformatf("checker of lane %0d: %s", p, checker_text(readings[p])));
  end
  if (readings[first].misrouted != readings[(first + 2) % 8].periods)
    fail("misrouted periods differ from the periods checked on a lane with the right name");
  reg_write(B, CHECK_CTRL, 32'h00);
  pat_expect_patterns(A);
  expect_line(A_TO_B, "option min-pattern-periods=8");
  #(PERIOD_NS);
  segment_end();
endtask
