// Delay writes that reach B's delay control before, during and after the rise of B's link_up as A leaves pattern mode.
`ifndef TB_NO_PROBES

// B AS SEEN FROM THE TESTBENCH
int         linkup_moves = 0;             // LOADN falls and MOVE rises
int         linkup_falls = 0;             // falls of link_up
realtime    linkup_ready_at;              // the bond could raise link_up, hold aside
realtime    linkup_up_at;
realtime    linkup_hold_on_at;
realtime    linkup_hold_off_at;
realtime    linkup_taken_at;              // a write reached the delay control
bit         linkup_taken_core_up;
bit         linkup_taken_host_up;
logic [7:0] linkup_move_was = '0;
logic [7:0] linkup_loadn_was = '1;

wire linkup_ready = board_b.u_subsystem.u_bond.rx_bonded && board_b.u_subsystem.u_bond.tx_up &&
                    !board_b.u_subsystem.u_bond.pattern_hold_q;

always @(board_b.delay_move or board_b.delay_loadn) begin
  linkup_moves += $countones(board_b.delay_move & ~linkup_move_was) +
                  $countones(~board_b.delay_loadn & linkup_loadn_was);
  linkup_move_was = board_b.delay_move;
  linkup_loadn_was = board_b.delay_loadn;
end

always @(posedge linkup_ready) linkup_ready_at = $realtime;
always @(posedge led_b[0]) linkup_up_at = $realtime;
always @(negedge led_b[0]) linkup_falls++;
always @(posedge board_b.link_hold) linkup_hold_on_at = $realtime;
always @(negedge board_b.link_hold) linkup_hold_off_at = $realtime;

// The write and both views of link_up in the cycle before the control acts on it
always @(negedge board_b.clk_host)
  if (board_b.u_rx_delay.ctrl_write) begin
    linkup_taken_at = $realtime;
    linkup_taken_core_up = led_b[0];
    linkup_taken_host_up = board_b.u_rx_delay.link_up_host;
  end

// STEPS
// A's transmit direction in pattern mode, until B's host domain sees link_up low.
task automatic linkup_pattern_on(output bit down);
  realtime limit;
  reg_write(A, PATTERN_CTRL, 32'd1);
  limit = $realtime + 100_000.0;
  while ((led_b[0] || board_b.u_rx_delay.link_up_host || board_b.link_hold) && $realtime < limit)
    #(100);
  down = !led_b[0] && !board_b.u_rx_delay.link_up_host && !board_b.link_hold;
  if (!down)
    fail("B's link_up still high 100 us after A entered pattern mode");
endtask

task automatic linkup_wait_up(input int timeout_us, output bit up);
  realtime limit = $realtime + timeout_us * 1000.0;
  while (!led_b[0] && $realtime < limit)
    #(100);
  up = led_b[0];
endtask

// A write of RX_DELAY_CTRL on B whose last byte goes out at a chosen time. The first six bytes
// wait in the bridge, which drops a command only after 136 us without a byte.
task automatic linkup_send_head(input logic [31:0] value);
  logic [7:0] bytes [6] = '{8'h57, RX_DELAY_CTRL[7:0], RX_DELAY_CTRL[15:8], value[7:0], value[15:8],
                            value[23:16]};
  usb_claim(B);
  foreach (bytes[i])
    usb_b.send(bytes[i]);
endtask

task automatic linkup_send_tail(input logic [31:0] value, output bit ack);
  logic [7:0] reply;
  bit         got;
  usb_b.send(value[31:24]);
  usb_b.receive(reply, got);
  usb_release(B);
  ack = got && reply == 8'h06;
  if (!got || (reply != 8'h06 && reply != 8'h15))
    fail($sformatf("B answered %s to a write of RX_DELAY_CTRL", got ? $sformatf("%02h", reply) : "nothing"));
endtask

// TEST
task automatic top_delay_linkup();
  bit          up;
  bit          down;
  bit          ack;
  bit          valid;
  int          expected [8];
  int          taps [8];
  logic [31:0] status;
  logic [31:0] ctrl;
  realtime     trigger_at;
  realtime     lead;                     // A's unflagged marker row to B's bond ready
  realtime     latency;                  // last command byte to the delay control
  realtime     correction = 0.0;
  realtime     sent_at;
  int          held = 0;
  int          across = 0;               // held while the bond became ready
  int          window = 0;
  int          after = 0;
  bit          step_down = 0;
  int          offsets [$] = '{-300, -120, -60, -20, 0, 8, 16, 24, 32, 40, 48, 56, 64, 80, 120, 400, 3000};

  eye_cable();
  eye_power_up();
  wait_link_pins(400, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  for (int p = 0; p < 8; p++)
    expected[p] = delayf_tap(B, p);

  // Lead from A's first unflagged marker row to B's bond ready, with no delay write
  linkup_pattern_on(down);
  if (!down)
    return;
  fork
    reg_write(A, PATTERN_CTRL, 32'd0);
    begin
      @(negedge board_a.u_subsystem.tx_pattern);
      trigger_at = $realtime;
    end
  join
  linkup_wait_up(100, up);
  if (!up) begin
    fail("B's link_up not back 100 us after A left pattern mode");
    return;
  end
  lead = linkup_ready_at - trigger_at;
  $display("B's bond ready %0.3f us after A's first unflagged marker row", lead / 1000.0);

  // BEFORE: the first write runs the power-up measurement while A leaves pattern mode
  linkup_pattern_on(down);
  if (!down)
    return;
  linkup_send_head({22'd0, DELAY_UP, 8'hFF});
  #(2000);
  sent_at = $realtime;
  fork
    linkup_send_tail({22'd0, DELAY_UP, 8'hFF}, ack);
    begin
      wait (board_b.link_hold);
      reg_write(A, PATTERN_CTRL, 32'd0);
    end
  join
  latency = linkup_taken_at - sent_at;
  linkup_wait_up(100, up);
  $display("before: %s, hold %0.2f us, bond ready %0.2f us and link_up %0.2f us after the write was taken",
           ack ? "ACK" : "NAK", (linkup_hold_off_at - linkup_hold_on_at) / 1000.0,
           (linkup_ready_at - linkup_taken_at) / 1000.0, (linkup_up_at - linkup_taken_at) / 1000.0);
  if (!ack || !up || !board_b.u_rx_delay.measured || linkup_up_at < linkup_hold_off_at)
    fail("the first write before link-up was not held through the power-up measurement");
  held++;
  for (int p = 0; p < 8; p++)
    expected[p]++;

  // SWEEP ACROSS THE RISE
  // Each write is aimed at a time from B's bond ready, and the aim is corrected by the last miss.
  foreach (offsets[k]) begin
    logic [31:0] value = {22'd0, step_down ? DELAY_DOWN : DELAY_UP, 8'hFF};
    logic [31:0] ctrl_before;
    logic [31:0] status_before;
    int          moves_before;
    int          falls_before;
    realtime     relative;
    string       where;

    linkup_pattern_on(down);
    if (!down)
      return;
    board_read(B, RX_DELAY_CTRL, ctrl_before, ack);
    delay_read(B, status_before, taps, valid);
    linkup_send_head(value);
    fork
      reg_write(A, PATTERN_CTRL, 32'd0);
      begin
        @(negedge board_a.u_subsystem.tx_pattern);
        #(lead - latency + correction + offsets[k]);
        moves_before = linkup_moves;
        falls_before = linkup_falls;
        linkup_send_tail(value, ack);
      end
    join
    linkup_wait_up(100, up);
    relative = linkup_taken_at - linkup_ready_at;
    correction += offsets[k] - relative;
    where = linkup_taken_host_up ? "after" : linkup_taken_core_up ? "window" : "before";
    $display("offset %0d ns: taken %0.0f ns from bond ready, core %0d host %0d, %s, %s", offsets[k], relative,
             linkup_taken_core_up, linkup_taken_host_up, where, ack ? "ACK" : "NAK");
    if (!up) begin
      fail($sformatf("offset %0d ns: B's link_up not back 100 us after A left pattern mode", offsets[k]));
      return;
    end

    if (ack) begin
      if (where != "before")
        fail($sformatf("offset %0d ns: a write taken with link_up high in the core was acknowledged", offsets[k]));
      if (linkup_up_at < linkup_hold_off_at || linkup_hold_on_at < linkup_taken_at)
        fail($sformatf("offset %0d ns: link_up rose at %0t, the write's hold was %0t to %0t", offsets[k],
                       linkup_up_at, linkup_hold_on_at, linkup_hold_off_at));
      for (int p = 0; p < 8; p++)
        expected[p] += step_down ? -1 : 1;
      step_down = !step_down;
      held++;
      if (linkup_ready_at > linkup_hold_on_at && linkup_ready_at < linkup_hold_off_at)
        across++;
    end else begin
      board_read(B, RX_DELAY_CTRL, ctrl, ack);
      delay_read(B, status, taps, valid);
      if (linkup_moves != moves_before || linkup_falls != falls_before)
        fail($sformatf("offset %0d ns: a refused write moved %0d controls or dropped the link %0d times",
                       offsets[k], linkup_moves - moves_before, linkup_falls - falls_before));
      if (ctrl != ctrl_before || status[7:0] != status_before[7:0])
        fail($sformatf("offset %0d ns: RX_DELAY_CTRL %08h and refused lanes %02h after a refused write, %08h and %02h before",
                       offsets[k], ctrl, status[7:0], ctrl_before, status_before[7:0]));
      if (where == "window")
        window++;
      else if (where == "after")
        after++;
    end

    for (int p = 0; p < 8; p++)
      if (delayf_tap(B, p) != expected[p])
        fail($sformatf("offset %0d ns: B's lane %0d at tap %0d, expected %0d", offsets[k], p, delayf_tap(B, p),
                       expected[p]));
  end

  $display("writes held %0d (%0d while the bond became ready), refused in the crossing window %0d, refused after it %0d",
           held, across, window, after);
  if (across == 0 || window == 0 || after == 0)
    fail("the sweep did not hold a write across the bond becoming ready, or place one in the crossing window and one after it");

  // the shadows agree and the link stays up
  delay_read(B, status, taps, valid);
  for (int p = 0; p < 8; p++)
    if (!valid || taps[p] != expected[p])
      fail($sformatf("B's lane %0d: shadow %0d, expected %0d", p, taps[p], expected[p]));
  wait_link_pins(200, up);
  if (!up)
    fail("link not up both ways at the end");
endtask
`else
task automatic top_delay_linkup();
  fail("top_delay_linkup watches signals inside the image, which a netlist build does not have");
endtask
`endif
