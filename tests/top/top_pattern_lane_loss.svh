// One receive lane of B dropped for 20 us and restored during a session from A: its checker
// counts the missing blocks, stops and resumes at a flagged marker, the other lanes keep exact
// counts, the bond relocks within 100 us and pattern mode is still in force after it.
`ifndef TB_NO_PROBES
task automatic top_pattern_lane_loss();
  bit          up;
  checker_t    readings [8];
  int          lane = $urandom_range(7);
  longint      dropped_at, restored_at;
  realtime     restored, relocked = 0, took;
  logic [31:0] value;

  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  fork
    pat_load_quick(A, 0, 4100, '{0, 300});
    begin
      pat_load_quick(B, 1, 4100, '{0, 300});
      pat_names_reversed(B);
    end
  join

  segment_start("");
  reg_write(B, CHECK_CTRL, 32'hFF);
  #(2.5 * PERIOD_NS);
  reg_write(A, PATTERN_CTRL, 32'd1);
  #(5.3 * PERIOD_NS);

  dropped_at = cable_ab.capture_index();
  cable_ab.drop_lane(lane);
  #(20_000);
  cable_ab.restore_lane(lane);
  restored = $realtime;
  restored_at = cable_ab.capture_index();
  // the bond of B must fall and form again
  while (relocked == 0 && $realtime < restored + 300_000.0) begin
    @(posedge board_b.u_subsystem.clk_core);
    if (board_b.u_subsystem.rx_bonded)
      relocked = $realtime;
  end
  if (relocked == 0)
    fail("B's bond did not form again within 300 us of the lane's return");
  else begin
    $display("RX lane %0d of B dropped for 20 us; bond formed again %.1f us after its return", lane,
             (relocked - restored) / 1000.0);
    if (relocked - restored > 100_000.0)
      fail($sformatf("bond formed again %.1f us after the lane returned, budget 100 us",
                     (relocked - restored) / 1000.0));
  end

  // pattern mode still in force on both sides
  #(2 * PERIOD_NS);
  pat_ctrl(A, value);
  if (value[1:0] != 2'b11 || value[15:8] != 8'hFF)
    fail($sformatf("A reads PATTERN_CTRL %08h after the relock, expected the request, tx_pattern and every TX lane active", value));
  pat_ctrl(B, value);
  if (!value[2] || value[23:16] != 8'hFF)
    fail($sformatf("B reads PATTERN_CTRL %08h after the relock, expected rx_pattern and every checker active", value));
  #(4 * PERIOD_NS);
  pat_stop(A, 40, took);
  pat_wait_rx_done(B, 40);
  #(2000);

  for (int p = 0; p < 8; p++) begin
    pat_read_checker(B, p, readings[p]);
    $display("checker of lane %0d: %s", p, checker_text(readings[p]));
    pat_expect_checker(A_TO_B, p, readings[p]);
    if (p != lane && !checker_clean(readings[p], 14))
      fail($sformatf("checker of lane %0d, which stayed up: %s", p, checker_text(readings[p])));
  end
  reg_write(B, CHECK_CTRL, 32'h00);
  // The block in which the drop begins can keep a valid header with part of its payload gone,
  // so up to its 8 bytes may differ; the model predicts them exactly.
  if (readings[lane].missing == 0 || readings[lane].differ > 8 || readings[lane].misrouted != 0 ||
      readings[lane].bytes / 8 + readings[lane].missing != 48'(readings[lane].periods) * 63)
    fail($sformatf("checker of the dropped lane %0d: %s, expected missing blocks, whole periods and at most one block differing",
                   lane, checker_text(readings[lane])));
  // 20 us takes two or three periods away from the lane, which then resumes
  if (readings[lane].periods + 2 > readings[(lane + 1) % 8].periods ||
      readings[lane].periods + 4 < readings[(lane + 1) % 8].periods)
    fail($sformatf("dropped lane checked %0d periods against %0d on the others", readings[lane].periods,
                   readings[(lane + 1) % 8].periods));

  pat_expect_patterns(A);
  expect_line(A_TO_B, $sformatf("fault lane=%0d from=%0d to=%0d", lane, dropped_at - 4, restored_at + 4));
  // the periods around the drop have no whole marker row, so the model decodes fewer
  expect_line(A_TO_B, "option min-pattern-periods=11 errors=0");
  #(PERIOD_NS);
  segment_end();
endtask
`else
task automatic top_pattern_lane_loss();
  fail("top_pattern_lane_loss watches signals inside the image, which a netlist build does not have");
endtask
`endif
