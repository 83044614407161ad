// A pattern session A to B for 8 marker periods with every pattern word loaded through the host,
// so that it runs on the synthesized netlist as well.
task automatic top_pattern_pins();
  bit           up;
  realtime      start;
  checker_t     readings [8];
  counter_set_t counts_before, counts_after;

  pat_cable();
  power_up();

  // A's TX RAMs and B's checker RAMs, both boards at once, while the link comes up
  start = $realtime;
  fork
    pat_load_board(A, 0, 2300);
    begin
      pat_load_board(B, 1, 2300);
      pat_names_reversed(B);
    end
  join
  $display("pattern RAMs of A and B loaded through the host in %0.1f us", ($realtime - start) / 1000.0);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  pat_counters(counts_before);
  pat_one_way(A, "", 8, readings);
  foreach (readings[p])
    if (!checker_clean(readings[p], 8))
      fail($sformatf("checker of lane %0d on B: %s", p, checker_text(readings[p])));
  pat_counters(counts_after);
  pat_counters_unchanged(counts_before, counts_after, '{CNT_MALFORMED, CNT_DROPPED, CNT_TIMEOUTS, CNT_TX_RESTARTS},
                         "pattern session");
endtask
