// Line bit errors at known places on one lane of A to B during a session: that lane's differing
// bytes, missing blocks and first difference are exactly the model's, and the other lanes stay clean.
task automatic top_pattern_errors();
  bit       up;
  checker_t readings [8];
  int       lane = $urandom_range(7);
  realtime  took;
  // block after a flagged marker and bit of the block (0 and 1 the sync header, 2 + b payload bit b).
  // The header flip comes last, because the lane model finds the block alignment from headers.
  int       flip_block [4] = '{20, 40, 62, 10};
  int       flip_offset [4] = '{2 + 4, 2 + 30, 2 + 2, 0};

  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  fork
    pat_load_quick(A, 0, 3100, '{0, 300});
    begin
      pat_load_quick(B, 1, 3100, '{0, 300});
      pat_names_reversed(B);
    end
  join

  segment_start("");
  reg_write(B, CHECK_CTRL, 32'hFF);
  #(2.5 * PERIOD_NS);
  reg_write(A, PATTERN_CTRL, 32'd1);

  // one flip a period, each after the next flagged marker on the lane
  foreach (flip_block[i]) begin
    cable_ab.arm_flip(lane, flip_block[i], flip_offset[i]);
    while (cable_ab.flip_pending(lane))
      #(1000);
  end
  #(2 * PERIOD_NS);
  pat_stop(A, 40, took);
  pat_wait_rx_done(B, 40);
  #(2000);

  for (int p = 0; p < 8; p++) begin
    pat_read_checker(B, p, readings[p]);
    $display("checker of lane %0d: %s", p, checker_text(readings[p]));
    pat_expect_checker(A_TO_B, p, readings[p]);
    if (p != lane && !checker_clean(readings[p], 6))
      fail($sformatf("checker of lane %0d, which had no error: %s", p, checker_text(readings[p])));
  end
  reg_write(B, CHECK_CTRL, 32'h00);

  // Three payload flips of three bytes each, inside their periods, and a header flip that makes
  // one block missing. The first flip reaches payload bits 4, 43 and 62 of block 20.
  $display("%0d flips on RX lane %0d of B", cable_ab.flip_index_log.size(), lane);
  if (cable_ab.flip_index_log.size() != 4)
    fail($sformatf("%0d of 4 flips made while capturing", cable_ab.flip_index_log.size()));
  if (readings[lane].differ != 9 || readings[lane].missing != 1 ||
      readings[lane].bytes != 48'(readings[lane].periods) * 504 - 8)
    fail($sformatf("checker of lane %0d with the errors: %s, expected 9 bytes differing and 1 block missing",
                   lane, checker_text(readings[lane])));
  if (!readings[lane].first_index[31] || readings[lane].first_index[8:0] % 63 != 20 ||
      readings[lane].first_xor != 64'h4000_0800_0000_0010)
    fail($sformatf("first difference of lane %0d: index %0d valid %0d XOR %016h, expected block 20 of a period with bits 4, 43 and 62",
                   lane, readings[lane].first_index[8:0], readings[lane].first_index[31], readings[lane].first_xor));

  pat_expect_patterns(A);
  pat_expect_flips(A_TO_B);
  expect_line(A_TO_B, "option min-pattern-periods=6");
  #(PERIOD_NS);
  segment_end();
endtask
