// A pattern session on the looped board: A's TX lanes send pattern to its own checkers, every lane
// is compared exactly, a control request in the session is refused at once, no frame counter
// moves, and link-up and exact transfers return with no other host action.
task automatic loop_pattern();
  bit          up;
  int          periods = 8;
  checker_t    readings [8];
  logic [31:0] status;
  logic [31:0] value;
  logic [31:0] counts_before [5];
  logic [31:0] counts_after [5];
  logic [11:0] counters [5] = '{REG_BOND_LOSSES, REG_MALFORMED, REG_DROPPED, REG_TX_RESTARTS, REG_TIMEOUTS};
  string       names [5] = '{"bond losses", "malformed frames", "dropped frames", "TX restarts", "timeouts"};
  int          done_polls;
  realtime     took;

  void'($value$plusargs("periods=%d", periods));
  segment_start("");
  loop_bench();
  loop_power_up(up);
  if (!up) begin
    segment_end();
    return;
  end

  // the TX RAMs and, for the reversed loop, checker p with TX lane 7 - p's pattern
  pat_load_quick(A, 0, 3100, '{0, 250 + $urandom_range(200), 502});
  pat_load_quick(A, 1, 3100, '{0, 63 + $urandom_range(300), 502});
  pat_names_reversed(A);
  foreach (counters[k])
    reg_read(A, counters[k], counts_before[k]);

  // session
  reg_write(A, CHECK_CTRL, 32'hFF);
  #(2.5 * PERIOD_NS);
  reg_write(A, PATTERN_CTRL, 32'd1);
  #(2 * PERIOD_NS);
  claim(!led_a[0], "A's link_up is low in its own pattern session");
  loop_control_request(3'd1, 12'h000, 0, status, done_polls, took);
  claim(status[2:0] == 3'b110 && took < 20_000.0,
        $sformatf("a peer register read in the session ends at once with an error (CTL_STATUS %03b after %.1f us)",
                  status[2:0], took / 1000.0));
  reg_write(A, 12'h063, 32'h6);
  #((periods - 1) * PERIOD_NS + 2000.0);
  pat_stop(A, 40, took);
  pat_wait_rx_done(A, 40);
  #(2000);
  for (int p = 0; p < 8; p++) begin
    pat_read_checker(A, p, readings[p]);
    claim(checker_clean(readings[p], periods), $sformatf("checker of lane %0d: %s", p, checker_text(readings[p])));
    pat_expect_checker(A_TO_B, p, readings[p]);
  end
  reg_write(A, CHECK_CTRL, 32'h00);
  $display("A's TX lanes inactive %.2f us after the request was cleared", took / 1000.0);

  foreach (counters[k]) begin
    reg_read(A, counters[k], counts_after[k]);
    claim(counts_after[k] == counts_before[k], $sformatf("the session counted %0d %s", counts_after[k] - counts_before[k], names[k]));
  end
  loop_wait_pins(100, up);
  claim(up, "A's link_up returned after the session with no host action");
  loop_transfer(32'h5041_0001, 32'h0001_0000, 32'h0700_0000, 32'h0050_0000, "after the session");

  for (int k = 0; k < 8; k++)
    expect_line(A_TO_B, $sformatf("pattern tx lane=%0d seed=%0d", k, pat_tx_seed[A][k]));
  for (int p = 0; p < 8; p++)
    expect_line(A_TO_B, $sformatf("pattern rx lane=%0d seed=%0d name=%0d", p, pat_rx_seed[A][p], pat_rx_name[A][p]));
  expect_line(A_TO_B, $sformatf("option min-pattern-periods=%0d", periods));
  #(15_000);
  loop_expect_transfer(32'h5041_0001, 32'h0001_0000, 32'h0700_0000);
  loop_expect_quiet_b();
  segment_end();
  claims_summary();
endtask
