// A short eye scan of the looped board, which sends its own pattern: 8 taps across lane 2's upper
// edge and lane 5's lower one, every lane's boundary within one tap of the model's, and after the
// session the link returns and carries an exact transfer.
task automatic loop_eye_scan_short();
  bit      ready;
  bit      ok;
  bit      up;
  int      names [8];
  int      first = 43;
  int      last = 50;
  int      edge_lanes [2] = '{2, 5};
  realtime took;

  void'($value$plusargs("eye_first=%d", first));
  void'($value$plusargs("eye_last=%d", last));
  loop_bench();

  // The scan reads A's model eyes from cable_ba, which carries nothing on a loop, so the loop's
  // eyes are set on both cables.
  for (int p = 0; p < 8; p++) begin
    cable_ab.set_eye(p, eye_spread_offsets[p], 400);
    cable_ba.set_eye(p, eye_spread_offsets[p], 400);
  end
  eye_power_up();

  // A is both sides of the scan: its own TX lanes send the pattern to its own checkers
  eye_names_reversed(names);
  pat_load_quick(A, 0, 6300, '{0, 300});
  pat_load_quick(A, 1, 6300, '{0, 300});
  pat_names(A, names);
  reg_write(A, CHECK_CTRL, 32'hFF);
  reg_write(A, PATTERN_CTRL, 32'd1);
  delay_wait_ready(A, 100, ready);
  claim(ready, "A accepts delay moves in its own pattern session");
  if (!ready)
    return;
  eye_scan(A, first, last);
  eye_print("of a window on the loop");
  claim(!eye_aborted, $sformatf("the scan ends with %0d void readings%s", eye_voids,
                                eye_aborted ? {", aborted: ", eye_abort_reason} : ""));
  for (int p = 0; p < 8; p++)
    claim(eye_map_errors(p) == 0, $sformatf("lane %0d: %0d taps more than a tap from the model's boundary", p,
                                            eye_map_errors(p)));
  foreach (edge_lanes[i]) begin
    int passing = 0;
    for (int t = first; t <= last; t++)
      passing += eye_pass[edge_lanes[i]][t];
    claim(passing > 0 && passing < last - first + 1,
          $sformatf("lane %0d passes %0d of the %0d taps, so its boundary is in the window", edge_lanes[i], passing,
                    last - first + 1));
  end

  // no eyes, every lane back to its power-up tap, and the link returns
  cable_ab.clear_eyes();
  cable_ba.clear_eyes();
  delay_write(A, 8'hFF, DELAY_LOAD, ok);
  claim(ok, "A takes a load of its power-up taps in its own pattern session");
  pat_stop(A, 40, took);
  reg_write(A, CHECK_CTRL, 32'h00);
  loop_wait_pins(200, up);
  claim(up, "A's link up within 200 us of the session's end");
  if (up)
    loop_transfer(32'h4559_0001, 32'h0001_0000, 32'h0080_0000, 32'h0050_0000, "after the scan");
  claims_summary();
endtask
