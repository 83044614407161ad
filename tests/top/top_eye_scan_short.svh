// The bench of the full scan with 8 taps scanned across lane 2's upper edge and lane 5's lower
// one: every lane's pass and fail boundary within one tap of the model's.
task automatic top_eye_scan_short();
  bit ready;
  bit ok;
  bit up;
  int names [8];
  int first = 43;
  int last = 50;
  int edge_lanes [2] = '{2, 5};
  realtime took;

  void'($value$plusargs("eye_first=%d", first));
  void'($value$plusargs("eye_last=%d", last));
  eye_cable();
  eye_spread();
  eye_power_up();
  eye_names_reversed(names);
  eye_session_start(B, 6200, names, ready);
  if (!ready) begin
    fail("B does not accept delay moves");
    return;
  end
  eye_scan(B, first, last);
  eye_print("of a window");
  if (eye_aborted) begin
    fail($sformatf("scan aborted: %s", eye_abort_reason));
    return;
  end
  for (int p = 0; p < 8; p++)
    if (eye_map_errors(p) != 0)
      fail($sformatf("lane %0d: %0d taps more than a tap from the model's boundary", p, eye_map_errors(p)));
  foreach (edge_lanes[i]) begin
    int passing = 0;
    for (int t = first; t <= last; t++)
      passing += eye_pass[edge_lanes[i]][t];
    if (passing == 0 || passing == last - first + 1)
      fail($sformatf("no boundary found on lane %0d", edge_lanes[i]));
  end

  // no eyes, every lane back to its power-up value, and the link returns
  cable_ab.clear_eyes();
  delay_write(B, 8'hFF, DELAY_LOAD, ok);
  if (!ok)
    fail("B refused a load with the peer in pattern mode");
  pat_stop(A, 40, took);
  reg_write(B, CHECK_CTRL, 32'h00);
  wait_link_pins(200, up);
  if (!up)
    fail("link not up 200 us after the session ended");
endtask
