// B's receive lane 7 has an eye that fails at taps 30 to 45 and so excludes the default tap 40.
// Built with B's calibration list, which puts that lane at 87, the link comes up from power-up
// with no host access on either board, carries 4 KB each way exactly, and relocks within 100 us
// of each forwarded clock's return. Built without it, lane 7 never qualifies.
localparam int CAL_LANE = 7;
localparam int CAL_TAP  = 87;

task automatic calibrated_bench();
  eye_cable();
  cable_ab.set_eye(CAL_LANE, 1370, 400);
endtask

task automatic top_calibrated_powerup();
  bit      up;
  realtime released;

  calibrated_bench();
`ifndef TB_NO_PROBES
  #(1);
  for (int p = 0; p < 8; p++)
    if (delayf_tap(B, p) != (p == CAL_LANE ? CAL_TAP : 40)) begin
      fail($sformatf("B's delay line of lane %0d powers up at tap %0d, so B was not built with its calibration list",
                     p, delayf_tap(B, p)));
      return;
    end
`endif
  power_up(1);
  released = $realtime;
  wait_link_pins(300, up);
  if (!up) begin
    fail("link not up 300 us after the memories were ready, with no host access");
    return;
  end
  $display("link up %.1f us after the memories were ready, with no host access", ($realtime - released) / 1000.0);
  if (usb_a.bytes_to_board != 0 || usb_b.bytes_to_board != 0)
    fail("the host sent bytes before the link came up");
  eye_dma_both_ways(81);

  // each forwarded clock stopped for 50 us and returned: B's first, then A's into the calibrated lane
  for (int k = 0; k < 2; k++) begin
    realtime restored;
    int      host_bytes = usb_a.bytes_to_board + usb_b.bytes_to_board;
    #(10_000);
    if (k == 0) cable_ba.stop_clock();
    else        cable_ab.stop_clock();
    #(50_000);
    if (led_a[0] || led_b[0])
      fail($sformatf("link still up with %s's forwarded clock stopped", k == 0 ? "B" : "A"));
    if (k == 0) cable_ba.start_clock();
    else        cable_ab.start_clock();
    restored = $realtime;
    wait_link_pins(1000, up);
    $display("%s's forwarded clock back: link up again after %.1f us", k == 0 ? "B" : "A",
             ($realtime - restored) / 1000.0);
    if (!up || $realtime - restored > 100_000.0)
      fail($sformatf("link not up again within 100 us of the return of %s's forwarded clock", k == 0 ? "B" : "A"));
    if (usb_a.bytes_to_board + usb_b.bytes_to_board != host_bytes)
      fail("the host sent bytes during the relock");
  end
`ifndef TB_NO_PROBES
  if (delayf_tap(B, CAL_LANE) != CAL_TAP)
    fail($sformatf("B's calibrated lane at tap %0d after the relocks", delayf_tap(B, CAL_LANE)));
`endif
  eye_dma_both_ways(83);
endtask

// The same bench on the default build: lane 7 of B stays at tap 40, never qualifies, and the link
// stays down.
task automatic top_calibrated_powerup_missing();
  bit          up;
  logic [31:0] status;

  calibrated_bench();
`ifndef TB_NO_PROBES
  #(1);
  if (delayf_tap(B, CAL_LANE) != 40) begin
    fail($sformatf("B's delay line of lane %0d powers up at tap %0d, so B was built with a calibration list",
                   CAL_LANE, delayf_tap(B, CAL_LANE)));
    return;
  end
`endif
  power_up(1);
  wait_link_pins(300, up);
  if (up)
    fail("link up with B's lane 7 at tap 40, inside its failing window");
  reg_read(B, LINK_STATUS, status);
  $display("B's LINK_STATUS %08h 300 us after the memories were ready", status);
  if (status[2] || status[23:16] != 8'h7F)
    fail($sformatf("B's LINK_STATUS %08h, expected every lane but 7 qualified and no link", status));
endtask
