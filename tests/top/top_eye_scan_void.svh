// Scans disturbed in mid-scan, each in a session of its own: a core reset of B, the scanning side,
// and a clear of A's pattern request must abort the scan (the clear by void readings or by the
// refused step once the link is up again), and a stop of A's forwarded clock must void the tap and
// redo it; none may give a centre from a void reading. Then two checkers armed with each other's
// names are reported as misnamed, and taps at which every lane is closed fail on every lane while
// the scan goes on.
task automatic top_eye_scan_void();
  bit    ready;
  bit    ok;
  bit    up;
  int    names [8];
  int    taps_before [8];
  int    hit_tap = 49;
  string cases [3] = '{"core reset of B", "clear of A's pattern request", "stop of A's forwarded clock"};

  eye_cable();
  // lane 2 fails at taps 50 to 65 at 25 ps a tap, and tap 40 passes on every lane
  cable_ab.set_eye(2, 870, 400);
  eye_power_up();
  wait_link_pins(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  for (int c = 0; c < 3; c++) begin
    $display("scan with a %s at tap %0d", cases[c], hit_tap);
    eye_names_reversed(names);
    eye_session_start(B, 6400 + 100 * c, names, ready);
    if (!ready) begin
      fail($sformatf("%s: B does not accept delay moves", cases[c]));
      return;
    end
    fork
      begin
        do
          @(eye_tap_started);
        while (eye_tap_now != hit_tap);
        #(5000);
`ifndef TB_NO_PROBES
        for (int p = 0; p < 8; p++)
          taps_before[p] = delayf_tap(B, p);
`endif
        case (c)
          0: domain_reset(B, 8'h10);
          1: reg_write(A, PATTERN_CTRL, 32'd0);
          default: begin
            cable_ab.stop_clock();
            #(20_000);
            cable_ab.start_clock();
          end
        endcase
      end
      eye_scan(B, 44, 55);
    join
    eye_print(cases[c]);
    for (int p = 0; p < 8; p++)
      if (eye_tap[p] >= 0)
        fail($sformatf("%s: lane %0d given tap %0d", cases[c], p, eye_tap[p]));
    if (c < 2) begin
      if (!eye_aborted)
        fail($sformatf("%s: the scan went on to its end", cases[c]));
`ifndef TB_NO_PROBES
      for (int p = 0; p < 8; p++)
        if (delayf_tap(B, p) != taps_before[p])
          fail($sformatf("%s: B's delay line of lane %0d moved from %0d to %0d", cases[c], p, taps_before[p],
                         delayf_tap(B, p)));
`endif
    end else begin
      if (eye_aborted)
        fail($sformatf("%s: scan aborted: %s", cases[c], eye_abort_reason));
      if (eye_voids == 0)
        fail($sformatf("%s: no reading was void", cases[c]));
      for (int p = 0; p < 8; p++)
        if (eye_map_errors(p) != 0)
          fail($sformatf("%s: lane %0d has %0d taps away from the model's edges against the model", cases[c], p,
                         eye_map_errors(p)));
    end

    // Every lane back at its power-up value, A's pattern mode cleared, B's checkers disarmed.
    // With A's request cleared the link may already be up again, and B then refuses the load.
    eye_session_end(ok);
    if (!ok && !(c == 1 && led_b[0]))
      fail($sformatf("%s: B did not take its taps back", cases[c]));
    wait_link_pins(300, up);
    if (!up) begin
      fail($sformatf("%s: link not up 300 us after the session ended", cases[c]));
      return;
    end
  end

  // two checkers armed with each other's names
  begin
    int first = $urandom_range(6);
    eye_names_reversed(names);
    names[first] = 7 - (first + 1);
    names[first + 1] = 7 - first;
    eye_session_start(B, 6800, names, ready);
    if (!ready) begin
      fail("misnamed checkers: B does not accept delay moves");
      return;
    end
    eye_scan(B, 40, 43);
    eye_print("with two checkers misnamed");
    for (int p = 0; p < 8; p++)
      if ((eye_report[p] == EYE_MISNAMED) != (p == first || p == first + 1))
        fail($sformatf("lane %0d armed with name %0d reported %s", p, names[p], eye_report_text(eye_report[p])));
    eye_session_end(ok);
    if (!ok)
      fail("misnamed checkers: B did not take its taps back");
    wait_link_pins(300, up);
    if (!up) begin
      fail("misnamed checkers: link not up 300 us after the session ended");
      return;
    end
  end

  // every lane closed at taps 48 to 51 at 25 ps a tap
  begin
    for (int p = 0; p < 8; p++)
      cable_ab.set_eye(p, 1210, 100);
    eye_names_reversed(names);
    eye_session_start(B, 6900, names, ready);
    if (!ready) begin
      fail("eyes closed together: B does not accept delay moves");
      return;
    end
    eye_scan(B, 46, 53);
    eye_print("with every eye closed at the same taps");
    if (eye_aborted)
      fail($sformatf("eyes closed together: scan aborted: %s", eye_abort_reason));
    if (eye_stalled_taps == 0)
      fail("eyes closed together: no tap failed on every lane");
    for (int p = 0; p < 8; p++)
      if (eye_map_errors(p) != 0)
        fail($sformatf("eyes closed together: lane %0d has %0d taps away from the model's edges against the model",
                       p, eye_map_errors(p)));
    eye_session_end(ok);
    if (!ok)
      fail("eyes closed together: B did not take its taps back");
    wait_link_pins(300, up);
    if (!up)
      fail("eyes closed together: link not up 300 us after the session ended");
  end
endtask
