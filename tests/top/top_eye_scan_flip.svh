// One line error on one lane in one period at one tap of a scan with no eyes: that tap fails for
// that lane, and every other lane and tap passes.
task automatic top_eye_scan_flip();
  bit ready;
  bit ok;
  bit up;
  int names [8];
  int lane = $urandom_range(7);
  int flip_tap = 41;

  eye_cable();
  eye_power_up();
  wait_link_pins(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  eye_names_reversed(names);
  eye_session_start(B, 6300, names, ready);
  if (!ready) begin
    fail("B does not accept delay moves");
    return;
  end

  // payload bit 4 of block 20 after the next flagged marker, once the tap's first counters are in
  fork
    begin
      do
        @(eye_tap_started);
      while (eye_tap_now != flip_tap);
      cable_ab.arm_flip(lane, 20, 2 + 4);
      $display("flip armed on RX lane %0d of B at tap %0d, %t", lane, flip_tap, $realtime);
    end
    eye_scan(B, 38, 44);
  join
  eye_print("with one line error");
  if (eye_aborted)
    fail($sformatf("scan aborted: %s", eye_abort_reason));
  if (cable_ab.flip_pending(lane))
    fail("the flip was never made");
  for (int p = 0; p < 8; p++)
    for (int t = 38; t <= 44; t++)
      if (eye_pass[p][t] != !(p == lane && t == flip_tap))
        fail($sformatf("lane %0d %s at tap %0d", p, eye_pass[p][t] ? "passed" : "failed", t));

  eye_session_end(ok);
  if (!ok)
    fail("B did not take its taps back");
  wait_link_pins(200, up);
  if (!up)
    fail("link not up 200 us after the session ended");
endtask
