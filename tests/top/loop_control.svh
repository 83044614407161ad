// Each control request sent over the loop to the board itself: peer register access, counter
// snapshot, re-init and remote reset, each followed by an exact 4 KB transfer with no other host
// action in between.
`ifndef TB_NO_PROBES
task automatic loop_control();
  bit          up;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] generation [2];
  logic [31:0] live_before [12];
  logic [31:0] live_after [12];
  logic [31:0] snap;
  int          done_polls;
  realtime     took;
  realtime     sent;
  int          seed = 32'h4C43_0000;

  segment_start("");
  loop_bench();
  loop_power_up(up);
  if (!up) begin
    segment_end();
    return;
  end

  // PEER REGISTER ACCESS
  loop_control_good(3'd0, 12'h001, 32'h5EED_1001, value, "a peer write of SCRATCH");
  reg_read(A, 12'h001, value);
  claim(value == 32'h5EED_1001, $sformatf("the peer write landed in A's own SCRATCH (%08h)", value));
  loop_control_good(3'd1, 12'h001, 0, value, "a peer read of SCRATCH");
  claim(value == 32'h5EED_1001, $sformatf("the peer read returned A's own SCRATCH (%08h)", value));
  loop_control_good(3'd1, 12'h000, 0, value, "a peer read of ID");
  claim(value == 32'hC2C0_0100, $sformatf("the peer read returned A's own ID (%08h)", value));
  expect_line(A_TO_B, "expect CTL_REQ REG_WRITE status=OK reg=0x001 value=0x5eed1001");
  expect_line(A_TO_B, "expect CTL_RSP REG_WRITE_ACK status=OK reg=0x001");
  expect_line(A_TO_B, "expect CTL_REQ REG_READ status=OK reg=0x001");
  expect_line(A_TO_B, "expect CTL_RSP REG_READ_DATA status=OK reg=0x001 value=0x5eed1001");
  expect_line(A_TO_B, "expect CTL_REQ REG_READ status=OK reg=0x000");
  expect_line(A_TO_B, "expect CTL_RSP REG_READ_DATA status=OK reg=0x000 value=0xc2c00100");
  loop_transfer(seed + 1, 32'h0001_0000, 32'h0400_0000, 32'h0050_0000, "after the peer register access");
  loop_expect_transfer(seed + 1, 32'h0001_0000, 32'h0400_0000);

  // COUNTER SNAPSHOT
  // A's own counters are copied, each between A's readings before and after the request.
  for (int c = 0; c < 12; c++)
    reg_read(A, 12'h010 + 12'(c), live_before[c]);
  loop_control_good(3'd3, 12'h000, 0, value, "a counter snapshot");
  for (int c = 0; c < 12; c++)
    reg_read(A, 12'h010 + 12'(c), live_after[c]);
  for (int c = 0; c < 12; c++) begin
    reg_read(A, 12'h020 + 12'(c), snap);
    claim(snap >= live_before[c] && snap <= live_after[c],
          $sformatf("snapshot of counter %03h is %0d, between A's own %0d and %0d", 12'h010 + 12'(c), snap,
                    live_before[c], live_after[c]));
  end
  expect_line(A_TO_B, "expect CTL_REQ SNAPSHOT status=OK");
  expect_line(A_TO_B, "expect CTL_RSP SNAPSHOT_DONE status=OK");
  loop_transfer(seed + 2, 32'h0002_0000, 32'h0410_0000, 32'h0051_0000, "after the snapshot");
  loop_expect_transfer(seed + 2, 32'h0002_0000, 32'h0410_0000);

  // RE-INIT
  // The request restarts A's own TX lanes and drops its own receive bond.
  begin
    realtime fall = 0;
    realtime back = 0;
    int      falls = 0;
    int      rises = 0;
    bit      watching = 1;
    reg_read(A, REG_GENERATION, generation[0]);
    fork
      while (watching) begin
        @(negedge board_a.u_subsystem.link_up);
        if (watching) begin
          falls++;
          if (fall == 0) fall = $realtime;
        end
      end
      while (watching) begin
        @(posedge board_a.u_subsystem.link_up);
        if (watching) begin
          rises++;
          if (back == 0) back = $realtime;
        end
      end
    join_none
    sent = $realtime;
    loop_control_request(3'd2, 12'h000, 0, status, done_polls, took);
    claim(status[2:0] == 3'b010, $sformatf("a re-init over the loop ends done without error after %.1f us (CTL_STATUS %03b)",
                                           took / 1000.0, status[2:0]));
    reg_write(A, 12'h063, 32'h6);
    begin
      realtime limit = sent + 600_000.0;
      while ((fall == 0 || back == 0) && $realtime < limit)
        #(1000);
    end
    #(20_000);
    watching = 0;
    claim(fall > 0 && back > 0 && back - fall < 500_000.0 && falls == 1 && rises == 1,
          $sformatf("A's link_up fell %.1f us after the request and rose again %.1f us later, %0d falls and %0d rises",
                    (fall - sent) / 1000.0, (back - fall) / 1000.0, falls, rises));
    reg_read(A, REG_GENERATION, generation[1]);
    claim(generation[1] == generation[0] + 1, $sformatf("A's generation went from %0d to %0d for the re-init",
                                                        generation[0], generation[1]));
  end
  expect_line(A_TO_B, "expect CTL_REQ REINIT status=OK");
  loop_transfer(seed + 3, 32'h0003_0000, 32'h0420_0000, 32'h0052_0000, "after the re-init");
  loop_expect_transfer(seed + 3, 32'h0003_0000, 32'h0420_0000);

  // REMOTE RESET
  // The request resets A's own core, which clears CTL_STATUS and SCRATCH, so the host can only
  // tell that it acted from GENERATION.
  begin
    realtime reset_start = 0;
    realtime reset_end = 0;
    realtime back = 0;
    bit      other_reset = 0;
    bit      watching = 1;
    reg_write(A, 12'h001, 32'h5EED_1003);
    reg_read(A, REG_GENERATION, generation[0]);
    fork
      begin
        @(posedge board_a.rst_core);
        reset_start = $realtime;
        @(negedge board_a.rst_core);
        reset_end = $realtime;
      end
      while (watching) begin
        @(posedge board_a.u_subsystem.clk_core);
        if (board_a.rst_tx_left || board_a.rst_tx_right || board_a.rst_rx_left || board_a.rst_rx_right ||
            board_a.rst_sdram || board_a.rst_host)
          other_reset = 1;
      end
    join_none
    sent = $realtime;
    loop_control_request(3'd4, 12'h000, 0, status, done_polls, took);
    begin
      realtime limit = $realtime + 200_000.0;
      while (reset_end == 0 && $realtime < limit)
        #(1000);
    end
    watching = 0;
    claim(reset_end > 0, $sformatf("A's own core was reset %.2f us after the CTL_CMD write and held for %.2f us",
                                   (reset_start - sent) / 1000.0, (reset_end - reset_start) / 1000.0));
    claim(reset_end - reset_start > 2400.0 && reset_end - reset_start < 3000.0,
          "the core reset lasted the remote reset's 64 oscillator cycles");
    claim(!other_reset, "no domain of A other than the core was reset");
    $display("CTL_STATUS polls: %0d saw done before the reset, the last read %03b", done_polls, status[2:0]);
    reg_read(A, 12'h063, status);
    claim(status[2:0] == 3'b000, $sformatf("after the reset A's CTL_STATUS reads %03b, neither done nor error",
                                           status[2:0]));
    reg_read(A, 12'h001, value);
    claim(value == 0, $sformatf("A's SCRATCH reads %08h after the reset", value));
    if (reset_end > 0) begin
      while (led_a[0] && $realtime < reset_end + 50_000.0)
        #(100);
      loop_wait_pins(500, up);
      back = $realtime;
      claim(up, $sformatf("A's link is up again %.1f us after the core reset ended", (back - reset_end) / 1000.0));
    end
    reg_read(A, REG_GENERATION, generation[1]);
    $display("A's generation went from %0d to %0d across the remote reset", generation[0], generation[1]);
    claim(generation[1] != generation[0], $sformatf("GENERATION advanced across the remote reset, by %0d",
                                                    8'(generation[1] - generation[0])));
  end
  expect_line(A_TO_B, "expect CTL_REQ REMOTE_RESET status=OK");
  loop_transfer(seed + 4, 32'h0004_0000, 32'h0430_0000, 32'h0053_0000, "after the remote reset");
  loop_expect_transfer(seed + 4, 32'h0004_0000, 32'h0430_0000);

  #(15_000);
  expect_line(A_TO_B, "option duplicates=0 truncated=any malformed=any errors=0");
  loop_expect_quiet_b();
  segment_end();
  claims_summary();
endtask
`else
task automatic loop_control();
  fail("loop_control watches signals inside the image, which a netlist build does not have");
endtask
`endif
