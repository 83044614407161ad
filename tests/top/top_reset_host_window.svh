// B's host domain reset while a board window command is in progress or its reply is being written.
`ifndef TB_NO_PROBES

// HOST RESET
// The host domain has no bit in the reset command, so B's host reset net is forced for 64 host
// cycles, as the reset controller drives it. It is forced between host clock edges, where the
// synchronous logic sees it whole, or at the edge, as its asynchronous assertion can land.
// Reply bytes that arrived before it belong to the cut command and are dropped, as a host does
// once it has lost its count. +window_no_reset leaves the reset out, to see the checks fail.
task automatic window_reset(input bit at_edge, output int bytes_before);
  bit skip = $test$plusargs("window_no_reset");
  if (!at_edge)
    @(negedge board_b.clk_host);
  bytes_before = usb_b.from_board.size();
  if (!skip)
    force board_b.rst_host = 1'b1;
  repeat (64) @(negedge board_b.clk_host);
  if (!skip) begin
    claim(board_b.u_rx_delay.delay_move == 8'h00 && board_b.u_rx_delay.delay_loadn == 8'hFF,
          "MOVE and LOADN are released in the host reset");
    usb_b.flush_replies();
    release board_b.rst_host;
  end
endtask

// Nothing may follow from the cut command, not even a late response from the core.
task automatic window_quiet(input string what);
  #(20_000);
  claim(usb_b.from_board.size() == 0, $sformatf("%s: no reply byte arrived after the reset (%0d)", what,
                                                usb_b.from_board.size()));
  usb_b.flush_replies();
endtask

task automatic window_send(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data);
  usb_b.send(command);
  usb_b.send(address[7:0]);
  usb_b.send(address[15:8]);
  if (command == 8'h57)
    for (int k = 0; k < 4; k++)
      usb_b.send(data[8*k +: 8]);
endtask

// The kept delay state: RX_DELAY_CTRL as expected (0 after a cut), no refused lane, and once the
// power-up taps are measured every shadow count equals its delay line's tap.
task automatic window_delay_state(input string what, input bit measured, input logic [31:0] expected_ctrl = 0);
  logic [31:0] status;
  logic [31:0] ctrl;
  int          taps [8];
  bit          valid;
  bit          ack;
  bit          same = 1;
  string       lines = "";
  realtime     limit = $realtime + 50_000.0;
  do begin
    board_read(B, RX_DELAY_STATUS, status, ack);
  end while (status[10] && $realtime < limit);
  board_read(B, RX_DELAY_CTRL, ctrl, ack);
  delay_read(B, status, taps, valid);
  for (int p = 0; p < 8; p++) begin
    same &= taps[p] == delayf_tap(B, p);
    lines = {lines, $sformatf(" %0d/%0d", taps[p], delayf_tap(B, p))};
  end
  claim(ack && ctrl == expected_ctrl && status[7:0] == 0 && status[10] == 0 && status[9] == measured,
        $sformatf("%s: RX_DELAY_CTRL %08h, RX_DELAY_STATUS %08h (idle, no refused lane, measured %0d)", what, ctrl,
                  status, measured));
  if (measured)
    claim(valid && same, $sformatf("%s: shadow counts equal the delay lines (shadow/tap%s)", what, lines));
  else
    claim(!valid, $sformatf("%s: shadow counts read as not valid", what));
endtask

task automatic top_reset_host_window();
  bit          up;
  bit          ack;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] bond_losses [2];
  int          bytes_before;
  mem_result_t result;
  logic [31:0] length = 32'h1_0000;
  logic [31:0] previous_words;

  claims_held = 0;
  claims_failed = 0;
  board_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  reg_read(B, 12'h011, bond_losses[0]);

  // DELAY OPERATIONS
  // B's own pattern request takes its link_up down, which the delay writes need.
  reg_write(B, PATTERN_CTRL, 32'd1);
  do begin
    board_read(B, RX_DELAY_STATUS, status, ack);
  end while (status[8]);

  // The first accepted step runs the power-up measurement, which the reset cuts partway down.
  window_send(8'h57, RX_DELAY_CTRL, {22'd0, DELAY_UP, 8'h01});
  wait (board_b.u_rx_delay.measuring);
  repeat (300) @(posedge board_b.clk_host);
  window_reset(0, bytes_before);
  window_quiet("measurement cut");
  window_delay_state("measurement cut", 0);
  begin
    bit at_powerup = 1;
    for (int p = 0; p < 8; p++)
      at_powerup &= delayf_tap(B, p) == 40;
    claim(at_powerup, "every lane is back at its power-up tap after the cut measurement");
  end

  delay_write(B, 8'hFF, DELAY_LOAD, ack);
  claim(ack, "a load after the cut measurement is acknowledged");
  window_delay_state("measurement after the cut", 1, {22'd0, DELAY_LOAD, 8'hFF});

  // A step of every lane, cut at each host cycle from its request to past its reply.
  for (int k = 0; k < 10; k++) begin
    logic [1:0] operation = k % 2 ? DELAY_DOWN : DELAY_UP;
    window_send(8'h57, RX_DELAY_CTRL, {22'd0, operation, 8'hFF});
    @(posedge board_b.board_req_valid);
    repeat (k) @(posedge board_b.clk_host);
    window_reset(0, bytes_before);
    $display("step %s cut %0d host cycles after its request, %0d reply bytes before the reset",
             k % 2 ? "down" : "up", k, bytes_before);
    window_quiet($sformatf("step cut at cycle %0d", k));
    window_delay_state($sformatf("step cut at cycle %0d", k), 1);
  end

  // The same cuts with the reset asserted at a host clock edge. A lane whose MOVE was about to
  // rise can then differ from its shadow count by that one step, and a load of the lanes puts
  // both back on the power-up tap.
  for (int k = 0; k < 10; k++) begin
    logic [1:0] operation = k % 2 ? DELAY_DOWN : DELAY_UP;
    int          offsets [$];
    int          taps [8];
    logic [31:0] status;
    bit          valid;
    bit          near;
    bit          at_powerup;
    window_send(8'h57, RX_DELAY_CTRL, {22'd0, operation, 8'hFF});
    @(posedge board_b.board_req_valid);
    repeat (k) @(posedge board_b.clk_host);
    window_reset(1, bytes_before);
    window_quiet($sformatf("step cut at the edge of cycle %0d", k));
    delay_read(B, status, taps, valid);
    for (int p = 0; p < 8; p++)
      offsets.push_back(taps[p] - delayf_tap(B, p));
    $display("step %s cut at the edge %0d host cycles after its request: shadow minus tap %p", k % 2 ? "down" : "up",
             k, offsets);
    near = 1;
    foreach (offsets[p])
      near &= offsets[p] >= -1 && offsets[p] <= 1;
    claim(near, $sformatf("edge cut at cycle %0d: every shadow is within one step of its tap", k));
    delay_write(B, 8'hFF, DELAY_LOAD, ack);
    window_delay_state($sformatf("load after the edge cut at cycle %0d", k), 1, {22'd0, DELAY_LOAD, 8'hFF});
    at_powerup = 1;
    for (int p = 0; p < 8; p++)
      at_powerup &= delayf_tap(B, p) == 40;
    claim(at_powerup, $sformatf("load after the edge cut at cycle %0d: every lane is at its power-up tap", k));
  end

  // A read reply cut after each of its first four bytes, with the chip slow to take them.
  for (int j = 1; j <= 4; j++) begin
    int unsigned from;
    logic [31:0] expected;
    board_read(B, RX_DELAY_TAP + 16'(j), expected, ack);
    from = usb_b.bytes_from_board;
    usb_b.txe_stall_percent = 70;
    window_send(8'h52, RX_DELAY_TAP + 16'(j), 0);
    while (usb_b.bytes_from_board < from + j)
      @(posedge usb_b.clkout);
    window_reset(0, bytes_before);
    usb_b.txe_stall_percent = 0;
    window_quiet($sformatf("tap read cut after %0d bytes", bytes_before));
    board_read(B, RX_DELAY_TAP + 16'(j), value, ack);
    claim(ack && value == expected && value[7],
          $sformatf("the next read of lane %0d's tap returns its own reply (%08h, %08h before the cut)", j, value,
                    expected));
  end
  #(2000);
  claim(usb_b.from_board.size() == 0, "no byte follows the last tap read");

  reg_write(B, PATTERN_CTRL, 32'd0);
  wait_link(200, up);
  claim(up, "the link is back after B's pattern request is cleared");

  // MEMORY ENGINE
  // A fill runs in the core while B's host reset cuts a read of its progress partway through the
  // reply. The fill goes on, and the next operation finds it exact.
  engine_backdoor_fill(B, 32'h0030_0000, length, 32'h77, 32'h0030_0000);
  mem_start(B, MEM_FILL, 32'h0030_0000, length, 32'h1234_5601, 32'h0030_0000, 0, ack);
  claim(ack, "the fill is accepted");
  #(20_000);
  begin
    int unsigned from = usb_b.bytes_from_board;
    usb_b.txe_stall_percent = 70;
    window_send(8'h52, MEM_WORDS, 0);
    while (usb_b.bytes_from_board < from + 2)
      @(posedge usb_b.clkout);
    claim(board_b.u_mem_engine.busy, "the fill is still running when the reset arrives");
    window_reset(0, bytes_before);
    usb_b.txe_stall_percent = 0;
  end
  window_quiet("engine read cut during a fill");
  result = '{default: 0};
  result.accepted = 1;
  mem_wait(B, 2000, result);
  claim(mem_good(result) && result.words == length / 8,
        $sformatf("the fill ran to its end through the host reset: %s", mem_text(result)));
  engine_backdoor_equal(B, 32'h0030_0000, length, 32'h1234_5601, 32'h0030_0000, "fill through a host reset");
  mem_check_equal(B, 32'h0030_0000, length, 32'h1234_5601, 32'h0030_0000, "check after the host reset");

  // An engine write of MEM_CTRL cut in the host crossing, at several points. It either reaches
  // the engine whole or not at all, and its acknowledge never reaches the next access. The
  // operation before each is a check, so MEM_CTRL tells whether the fill got through.
  previous_words = length / 8;
  for (int k = 0; k < 4; k++) begin
    logic [31:0] address = 32'h0040_0000 + (32'(k) << 14);
    logic [15:0] registers [4] = '{MEM_ADDR, MEM_LENGTH, MEM_SEED, MEM_BASE};
    logic [31:0] values [4];
    logic [31:0] seed = 32'h5EED_0000 + k;
    bit          started;
    engine_backdoor_fill(B, address, 32'h4000, 32'h88 + k, address);
    values = '{address, 32'h4000, seed, address};
    for (int i = 0; i < 4; i++) begin
      board_write(B, registers[i], values[i], ack);
      claim(ack, $sformatf("the write of %04h is acknowledged", registers[i]));
    end
    window_send(8'h57, MEM_CTRL, {29'd0, MEM_FILL});
    @(posedge board_b.u_host.issue_push);
    repeat (k * k * 4) @(posedge board_b.clk_host);
    window_reset(0, bytes_before);
    window_quiet($sformatf("MEM_CTRL write cut %0d host cycles into the crossing", k * k * 4));
    board_read(B, MEM_CTRL, value, ack);
    started = value[2:0] == MEM_FILL;
    result = '{default: 0};
    result.accepted = 1;
    mem_wait(B, 1000, result);
    $display("MEM_CTRL write cut %0d host cycles after it entered the crossing: %s, %s", k * k * 4,
             started ? "the fill ran" : "no fill", mem_text(result));
    if (started) begin
      claim(mem_good(result) && result.words == 32'h4000 / 8, "the fill that got through ended good");
    end else begin
      claim(result.status[2:0] == 3'b010 && result.words == previous_words,
            "the engine still shows the previous check, which no fill replaced");
      seed = 32'h88 + k;
    end
    engine_backdoor_equal(B, address, 32'h4000, seed, address, "range after a cut MEM_CTRL write");
    mem_check_equal(B, address, 32'h4000, seed, address, "check after a cut MEM_CTRL write");
    previous_words = 32'h4000 / 8;
  end

  // CORE AND LINK
  reg_read(B, 12'h011, bond_losses[1]);
  claim(bond_losses[1] == bond_losses[0], $sformatf("B counted no bond loss across the host resets (%0d)",
                                                    bond_losses[1] - bond_losses[0]));
  reg_read(B, LINK_STATUS, value);
  claim(value[2], $sformatf("link_up is high at the end, LINK_STATUS %08h", value));
  claims_summary();
endtask

// PROCESS OF ITS OWN
event window_go, window_done;

task automatic run_reset_host_window();
  -> window_go;
  @(window_done);
endtask

initial forever begin
  @(window_go);
  top_reset_host_window();
  -> window_done;
end
`else
task automatic run_reset_host_window();
  fail("top_reset_host_window watches signals inside the image, which a netlist build does not have");
endtask
`endif
