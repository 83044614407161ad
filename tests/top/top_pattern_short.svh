// A short pattern session for CI: A to B for 8 marker periods, every lane compared exactly, with
// the patterns loaded mostly by backdoor.
task automatic top_pattern_short();
  bit           up;
  checker_t     readings [8];
  counter_set_t counts_before, counts_after;

  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  // most words by backdoor, three pairs of every RAM through the host
  pat_load_quick(A, 0, 2100, '{0, 250 + $urandom_range(200), 502});
  pat_load_quick(B, 1, 2100, '{0, 63 + $urandom_range(300), 502});
  pat_names_reversed(B);
  pat_counters(counts_before);
  pat_one_way(A, "", 8, readings);
  foreach (readings[p])
    if (!checker_clean(readings[p], 8))
      fail($sformatf("checker of lane %0d on B: %s", p, checker_text(readings[p])));
  pat_counters(counts_after);
  pat_counters_unchanged(counts_before, counts_after, '{CNT_MALFORMED, CNT_DROPPED, CNT_TIMEOUTS, CNT_TX_RESTARTS},
                         "pattern session");
endtask
