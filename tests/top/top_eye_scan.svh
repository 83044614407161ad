// A full scan of B's eight lanes, their eyes spread over the UI. Each lane must end near the centre
// of the model's longest passing run and in no failing window, and once the session ends the link
// returns by itself and carries 4 KB each way exactly. The tap delay comes from +delayf_step_ps.
task automatic top_eye_scan();
  bit ready;
  bit ok;
  bit up;
  int names [8];

  eye_cable();
  eye_spread();
  power_up(1);
  eye_names_reversed(names);
  eye_session_start(B, 6100, names, ready);
  if (!ready) begin
    fail("B does not accept delay moves");
    return;
  end
  eye_scan(B, 0, 127);
  eye_print("of every tap");
  if (eye_aborted) begin
    fail($sformatf("scan aborted: %s", eye_abort_reason));
    return;
  end

  // each lane against the model
  for (int p = 0; p < 8; p++) begin
    bit model [128];
    int run_first, run_last;
    int distance = 1000;
    int half;
    int ui_half = (2500 - eye_model_window(B, p)) / eye_step_ps / 2;
    for (int t = 0; t < 128; t++)
      model[t] = !eye_model_fails(B, p, t);
    longest_run(model, 0, 127, run_first, run_last);
    half = (run_last - run_first) / 2;
    for (int t = 0; t < 128; t++)
      if (eye_model_fails(B, p, t) && (t > eye_tap[p] ? t - eye_tap[p] : eye_tap[p] - t) < distance)
        distance = t > eye_tap[p] ? t - eye_tap[p] : eye_tap[p] - t;
    $display("lane %0d: tap %0d, %0d taps from the nearest failing tap; the model's longest run %0d-%0d, half %0d taps; half the UI's eye %0d taps",
             p, eye_tap[p], distance, run_first, run_last, half, ui_half);
    if (eye_report[p] != EYE_CENTRED)
      fail($sformatf("lane %0d reported %s", p, eye_report_text(eye_report[p])));
    else begin
      if (eye_model_fails(B, p, eye_tap[p]))
        fail($sformatf("lane %0d left at tap %0d, inside its failing window", p, eye_tap[p]));
      if (distance < half - 2)
        fail($sformatf("lane %0d at tap %0d is %0d taps from a failing tap, the model's run gives %0d", p, eye_tap[p],
                       distance, half));
    end
    if (eye_map_errors(p) != 0)
      fail($sformatf("lane %0d: %0d taps away from the model's edges pass or fail against the model", p,
                     eye_map_errors(p)));
  end

  eye_session_end(ok);
  if (!ok)
    fail("B did not take the chosen taps");
`ifndef TB_NO_PROBES
  for (int p = 0; p < 8; p++)
    if (delayf_tap(B, p) != eye_tap[p])
      fail($sformatf("B's delay line of lane %0d at tap %0d, chosen %0d", p, delayf_tap(B, p), eye_tap[p]));
`endif
  wait_link_pins(200, up);
  if (!up) begin
    fail("link not up 200 us after the session ended");
    return;
  end
  $display("link up at %t with no host action", $realtime);
  eye_dma_both_ways(61);
endtask
