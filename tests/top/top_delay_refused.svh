// Delay moves that must be refused: a load and a step on either board during DMA, before the
// power-up taps are measured, and steps past either end of the range. Steps that reverse direction every time keep the shadow count equal to
// the delay line's own tap. Unknown and read-only board registers answer NAK.
task automatic top_delay_refused();
  bit          up;
  bit          ok;
  bit          ack;
  bit          ready;
  logic [31:0] status;
  logic [31:0] value;
  int          taps [8];
  int          targets [8];
  bit          valid;
  bit          dma_done;
  logic [15:0] unknown [5] = '{16'h80FF, 16'h8002, 16'h8010, 16'h9000, 16'h1000};

  eye_cable();
  fill_memory(A, 32'h0001_0000, 8192, 71);
  power_up(1);
  wait_link_pins(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // the host protocol's answers for board registers
  for (int board = 0; board < 2; board++) begin
    delay_read(board, status, taps, valid);
    $display("board %s: RX_DELAY_STATUS %08h, shadow taps %s", board_name(board), status, taps_text(taps));
    if (valid || status[9:8] != 2'b01 || status[10] != 1'b0)
      fail($sformatf("board %s: RX_DELAY_STATUS %08h with the link up, expected link_up, not measured and idle",
                     board_name(board), status));
    for (int p = 0; p < 8; p++)
      if (taps[p] != 40 || delayf_tap(board, p) != 40)
        fail($sformatf("board %s: lane %0d has shadow %0d and delay line tap %0d before any request, built with 40",
                       board_name(board), p, taps[p], delayf_tap(board, p)));
    board_write(board, RX_DELAY_STATUS, 32'h0, ack);
    if (ack)
      fail($sformatf("board %s acknowledged a write of RX_DELAY_STATUS", board_name(board)));
    board_write(board, RX_DELAY_TAP + 16'd3, 32'h0, ack);
    if (ack)
      fail($sformatf("board %s acknowledged a write of RX_DELAY_TAP[3]", board_name(board)));
    foreach (unknown[i]) begin
      board_read(board, unknown[i], value, ack);
      if (ack)
        fail($sformatf("board %s acknowledged a read of %04h", board_name(board), unknown[i]));
    end
  end

  // a load and a step on either board while A writes B
  dma_done = 0;
  fork
    begin
      dma(A, 0, 32'h0001_0000, 32'h0080_0000, 65536, 0, 3000, ok);
      if (!ok)
        fail("DMA write from A to B ended with an error");
      dma_done = 1;
    end
    begin
      #(20_000);
      for (int board = 0; board < 2; board++) begin
        logic [31:0] ctrl_before;
        logic [31:0] status_before;
        board_read(board, RX_DELAY_CTRL, ctrl_before, ack);
        delay_read(board, status_before, taps, valid);
        for (int k = 0; k < 2; k++) begin
          logic [1:0] operation = k == 0 ? DELAY_LOAD : DELAY_UP;
          delay_write(board, 8'hFF, operation, ack);
          if (ack)
            fail($sformatf("board %s acknowledged a %s with the link up", board_name(board),
                           k == 0 ? "load" : "step"));
        end
        if (dma_done)
          fail("the DMA ended before the delay moves");
        delay_read(board, status, taps, valid);
        board_read(board, RX_DELAY_CTRL, value, ack);
        if (status[9])
          fail($sformatf("board %s measured its power-up taps at a refused move", board_name(board)));
        if (status[7:0] != status_before[7:0] || value != ctrl_before)
          fail($sformatf("board %s: refused mask %02h and RX_DELAY_CTRL %08h after the refused moves, %02h and %08h before",
                         board_name(board), status[7:0], value, status_before[7:0], ctrl_before));
        for (int p = 0; p < 8; p++)
          if (taps[p] != 40 || delayf_tap(board, p) != 40)
            fail($sformatf("board %s lane %0d: shadow %0d, delay line %0d after the refused moves",
                           board_name(board), p, taps[p], delayf_tap(board, p)));
      end
    end
  join
  check_memory(B, 32'h0080_0000, 8192, 71, "64 KB write from A to B beside the refused moves");

  // with A's transmit direction in pattern mode B moves its delays
  reg_write(A, PATTERN_CTRL, 32'd1);
  delay_wait_ready(B, 100, ready);
  if (!ready) begin
    fail("B does not accept delay moves with A in pattern mode");
    return;
  end

  // direction reversed on every step, random lanes each time
  for (int n = 0; n < 64; n++) begin
    logic [7:0] mask = 8'($urandom_range(1, 255));
    delay_write(B, mask, n % 2 == 0 ? DELAY_UP : DELAY_DOWN, ack);
    if (!ack)
      fail($sformatf("B refused step %0d (lanes %02h)", n, mask));
    delay_read(B, status, taps, valid);
    for (int p = 0; p < 8; p++)
      if (taps[p] != delayf_tap(B, p))
        fail($sformatf("step %0d: B's lane %0d has shadow %0d, its delay line tap %0d", n, p, taps[p],
                       delayf_tap(B, p)));
  end
  delay_read(B, status, taps, valid);
  $display("after 64 steps of alternating direction: shadow taps %s", taps_text(taps));

  // steps past 127 and below 0
  for (int p = 0; p < 8; p++)
    targets[p] = p == 1 ? 127 : p == 6 ? 0 : 60;
  delay_move_to(B, targets, ok);
  if (!ok)
    fail("B refused a move inside the range");
  delay_write(B, 8'h03, DELAY_UP, ack);
  delay_read(B, status, taps, valid);
  $display("step up of lanes 0 and 1 from taps 60 and 127: %s, refused %02h, shadow taps %s", ack ? "ACK" : "NAK",
           status[7:0], taps_text(taps));
  if (ack || status[7:0] != 8'h02 || taps[1] != 127 || taps[0] != 61 || delayf_tap(B, 1) != 127 ||
      delayf_tap(B, 0) != 61)
    fail("a step past 127 was not refused and reported for lane 1 alone");
  delay_write(B, 8'hC0, DELAY_DOWN, ack);
  delay_read(B, status, taps, valid);
  $display("step down of lanes 6 and 7 from taps 0 and 60: %s, refused %02h, shadow taps %s", ack ? "ACK" : "NAK",
           status[7:0], taps_text(taps));
  if (ack || status[7:0] != 8'h40 || taps[6] != 0 || taps[7] != 59 || delayf_tap(B, 6) != 0 ||
      delayf_tap(B, 7) != 59)
    fail("a step below 0 was not refused and reported for lane 6 alone");
  delay_write(B, 8'h01, DELAY_UP, ack);
  delay_read(B, status, taps, valid);
  if (!ack || status[7:0] != 8'h00)
    fail($sformatf("a step inside the range answered %s with refused lanes %02h", ack ? "ACK" : "NAK", status[7:0]));

  // a load returns every lane to its power-up value
  delay_write(B, 8'hFF, DELAY_LOAD, ack);
  delay_read(B, status, taps, valid);
  for (int p = 0; p < 8; p++)
    if (!ack || taps[p] != 40 || delayf_tap(B, p) != 40)
      fail($sformatf("after a load lane %0d has shadow %0d and delay line tap %0d", p, taps[p], delayf_tap(B, p)));
  begin
    realtime took;
    pat_stop(A, 40, took);
  end
  wait_link_pins(200, up);
  if (!up)
    fail("link not up 200 us after A left pattern mode");
endtask
