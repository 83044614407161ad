// A board configured while its peer runs. One oscillator starts late (+osc_delay_a_us or
// +osc_delay_b_us), B powers up at the taps of its 20 ps calibration list with the lane model's
// eyes to match, and the late board's USB clock starts as its plusargs say. With no host action
// the link must come up once on each side and pass frames within 100 us of the late board's
// forwarded clock, no tap may move, and the running board's 4 KB write and read, issued at its
// link-up, must end without error and byte-exact.
`ifndef TB_NO_PROBES
int late_start_taps_b [8] = '{49, 41, 92, 84, 76, 30, 62, 98};   // B's list at 20 ps a tap

task automatic top_peer_late_start();
  int          late;
  int          early;
  realtime     clock_start = 0;
  realtime     up_time [2] = '{0, 0};
  int          rises [2] = '{0, 0};
  int          falls [2] = '{0, 0};
  realtime     first_frame = 0;
  realtime     memory_ready = 0;
  int          moved [2] = '{0, 0};
  int          taps [2][8];
  bit          watching = 1;
  bit          ok;
  bit          up;
  longint      differ;
  logic [31:0] first;
  logic [31:0] source = 32'h0001_0000;
  logic [31:0] remote = 32'h0300_0000;
  logic [31:0] landing = 32'h0050_0000;
  logic [31:0] seed = 32'h4C53_0000 + 32'(late);
  realtime     issued;

  #(1);
  if ((osc_delay_us[A] > 0) == (osc_delay_us[B] > 0)) begin
    fail("one board must start late, by +osc_delay_a_us or +osc_delay_b_us");
    return;
  end
  late = osc_delay_us[A] > 0 ? A : B;
  early = 1 - late;
  $display("board %s starts %.0f us late", board_name(late), osc_delay_us[late]);
  claim(eye_step_ps == 20, $sformatf("the DELAYF model steps %0d ps a tap, the list is for 20", eye_step_ps));
  eye_cable();
  eye_spread();
  for (int p = 0; p < 8; p++) begin
    taps[A][p] = delayf_tap(A, p);
    taps[B][p] = delayf_tap(B, p);
  end
  for (int p = 0; p < 8; p++)
    claim(taps[B][p] == late_start_taps_b[p] && taps[A][p] == 40,
          $sformatf("lane %0d powers up at tap %0d on B and %0d on A, so B was built with its list", p, taps[B][p],
                    taps[A][p]));
  engine_backdoor_fill(early, source, 4096, seed, source);
  engine_backdoor_fill(late, remote, 4096, ~seed, remote);

  // WATCHERS
  fork
    begin
      // The edge is picked by board, because a wait on fclk_tx_out[late] crashes Verilator 5.046
      if (late == A) @(posedge a_fclk_tx_p);
      else           @(posedge b_fclk_tx_p);
      clock_start = $realtime;
    end
    while (watching) begin
      @(posedge board_a.u_subsystem.link_up);
      rises[A]++;
      if (up_time[A] == 0) up_time[A] = $realtime;
    end
    while (watching) begin
      @(posedge board_b.u_subsystem.link_up);
      rises[B]++;
      if (up_time[B] == 0) up_time[B] = $realtime;
    end
    while (watching) begin
      @(negedge board_a.u_subsystem.link_up or negedge board_b.u_subsystem.link_up);
      if (!board_a.u_subsystem.link_up && up_time[A] > 0) falls[A]++;
      if (!board_b.u_subsystem.link_up && up_time[B] > 0) falls[B]++;
    end
    begin
      // the board's own mem_active, since the subsystem's is held high through the first
      // initialization
      if (late == A) @(posedge board_a.mem_active);
      else           @(posedge board_b.mem_active);
      memory_ready = $realtime;
    end
    begin
      if (late == A) wait (board_a.u_subsystem.tgt_req_valid && board_a.u_subsystem.tgt_req_ready);
      else           wait (board_b.u_subsystem.tgt_req_valid && board_b.u_subsystem.tgt_req_ready);
      first_frame = $realtime;
    end
    while (watching) begin
      #(200);
      for (int b = 0; b < 2; b++)
        for (int p = 0; p < 8; p++)
          if (delayf_tap(b, p) != taps[b][p]) begin
            moved[b]++;
            taps[b][p] = delayf_tap(b, p);
          end
    end
  join_none

  // POWER-UP
  // Both reset pins are released at once; the late board's oscillator is not yet running.
  rst_n_a = 0;
  rst_n_b = 0;
  #(1000);
  rst_n_a = 1;
  rst_n_b = 1;

  // The running board's host waits for its own link-up, as a bench program would, and then writes
  // and reads the late board at once.
  if (early == A) wait (board_a.u_subsystem.link_up);
  else            wait (board_b.u_subsystem.link_up);
  issued = $realtime;
  dma(early, 0, source, remote, 4096, 0, 2000, ok);
  $display("%s's write issued %.1f us after %s's forwarded clock started, done %.1f us later; %s's first SDRAM initialization ended %.1f us after that clock",
           board_name(early), (issued - clock_start) / 1000.0, board_name(late), (dma_done_time[early][0] - issued) / 1000.0,
           board_name(late), (memory_ready - clock_start) / 1000.0);
  claim(ok, $sformatf("%s's 4 KB write to the late board, issued at its link-up, ends without error", board_name(early)));
  engine_backdoor_compare(late, remote, 4096, seed, remote, differ, first);
  claim(differ == 0, $sformatf("the write's 4096 bytes at %s's %08h equal the source (%0d differ)", board_name(late),
                               remote, differ));
  dma(early, 1, landing, remote, 4096, 1, 2000, ok);
  claim(ok, $sformatf("%s's 4 KB read of the late board ends without error", board_name(early)));
  engine_backdoor_compare(early, landing, 4096, seed, landing, differ, first);
  claim(differ == 0, $sformatf("the read's 4096 bytes at %s's %08h equal the source (%0d differ)", board_name(early),
                               landing, differ));
  claim(memory_ready > 0 && first_frame < memory_ready,
        $sformatf("the write reached the late board's target %.1f us before its first SDRAM initialization ended",
                  (memory_ready - first_frame) / 1000.0));

  // the late board's host, once its clock runs, sees the shadow counts not yet valid
  if (late == A) wait (usb_a.running);
  else           wait (usb_b.running);
  #(20_000);
  begin
    logic [31:0] status;
    int          shadow [8];
    bit          valid;
    delay_read(late, status, shadow, valid);
    claim(!valid && !status[9], $sformatf("the late board's RX_DELAY_STATUS %08h shows no measurement taken", status));
  end
  #(100_000);
  watching = 0;

  // CLAIMS
  $display("%s's forwarded clock started at %t, link up on A %.1f us and on B %.1f us later, first frame at %s's target %.1f us later",
           board_name(late), clock_start, (up_time[A] - clock_start) / 1000.0, (up_time[B] - clock_start) / 1000.0,
           board_name(late), (first_frame - clock_start) / 1000.0);
  for (int b = 0; b < 2; b++) begin
    claim(up_time[b] > clock_start && up_time[b] - clock_start <= 100_000.0,
          $sformatf("%s's link up %.1f us after %s's forwarded clock started", board_name(b),
                    (up_time[b] - clock_start) / 1000.0, board_name(late)));
    claim(rises[b] == 1 && falls[b] == 0, $sformatf("%s's link_up rose %0d times and fell %0d times", board_name(b),
                                                    rises[b], falls[b]));
    claim(moved[b] == 0, $sformatf("%s's receive taps moved %0d times with no host request", board_name(b), moved[b]));
  end
  claim(first_frame > 0 && first_frame - clock_start <= 100_000.0,
        $sformatf("the first frame reached %s's target %.1f us after its forwarded clock started", board_name(late),
                  (first_frame - clock_start) / 1000.0));
  claims_summary();
endtask

`else
task automatic top_peer_late_start();
  fail("the late-start test watches signals inside the image, which a netlist build does not have");
endtask
`endif

// LATE-START TEST PROCESS
event late_start_test_go, late_start_test_done;

task automatic run_late_start_test();
  -> late_start_test_go;
  @(late_start_test_done);
endtask

initial forever begin
  @(late_start_test_go);
  claims_held = 0;
  claims_failed = 0;
  top_peer_late_start();
  -> late_start_test_done;
end
