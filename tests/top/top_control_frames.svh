// Control frames end to end while both sides write: peer register access, counter snapshot, peer
// lane counter reads, re-init and remote reset.
`ifndef TB_NO_PROBES
typedef struct {
  int      board;
  int      index;
  realtime go;
  realtime last_busy;
  realtime ended;
  int      outcome;       // 0 good, 1 error, 2 gone without done
} cfr_write_t;

cfr_write_t cfr_writes [$];
bit         cfr_traffic;
int         cfr_stopped;
bit         cfr_quiet [2];
bit         cfr_polling [2];

function automatic logic [31:0] cfr_remote(input int board, input int index);
  return (board == A ? 32'h0300_0000 : 32'h0400_0000) + 32'h1000 * (index % 64);
endfunction

// 4 KB writes on A's channel 0 and B's channel 1. A quiet board makes no USB access, so a
// transfer can run on while the test owns the FIFO.
task automatic cfr_writer(input int board);
  int          channel = board == A ? 0 : 1;
  logic [11:0] base = 12'h040 + 12'(8 * channel);
  logic [31:0] local_address = board == A ? 32'h0010_0000 : 32'h0020_0000;
  int          seed = board == A ? 121 : 122;
  logic [31:0] status;
  for (int i = 0; cfr_traffic; i++) begin
    cfr_write_t write;
    while (cfr_quiet[board]) #(1000);
    write.board = board;
    write.index = i;
    write.last_busy = 0;
    cfr_polling[board] = 1;
    reg_write(board, base + 0, local_address);
    reg_write(board, base + 1, cfr_remote(board, i));
    reg_write(board, base + 2, 4096);
    write.go = $realtime;
    reg_write(board, base + 3, 32'h1);
    forever begin
      realtime sent;
      cfr_polling[board] = 0;
      #(1000);
      while (cfr_quiet[board]) #(1000);
      cfr_polling[board] = 1;
      sent = $realtime;
      reg_read(board, base + 4, status);
      if (status[2:0] != 3'b001)
        break;
      write.last_busy = sent;
      if ($realtime > write.go + 3_000_000.0) begin
        fail($sformatf("write %0d of board %s still busy after 3 ms", i, board_name(board)));
        cfr_traffic = 0;
        break;
      end
    end
    write.ended = $realtime;
    write.outcome = status[1] && !status[2] ? 0 : (status[1] || status[2] ? 1 : 2);
    if (status[2] && !status[1])
      fail($sformatf("write %0d of board %s showed error without done", i, board_name(board)));
    reg_write(board, base + 4, 32'h6);
    cfr_polling[board] = 0;
    if (write.outcome == 0)
      check_memory(board == A ? B : A, cfr_remote(board, i), 512, seed,
                   $sformatf("write %0d of board %s reported good", i, board_name(board)));
    cfr_writes.push_back(write);
  end
  cfr_stopped++;
endtask

// One control request from a board to its peer, waited for by its done bit.
task automatic cfr_request(input int board, input logic [2:0] command, input logic [11:0] address,
                           input logic [31:0] data, output bit ok, output logic [31:0] read_data,
                           output realtime took);
  logic [31:0] status;
  realtime     start;
  reg_write(board, 12'h060, {20'd0, address});
  reg_write(board, 12'h061, data);
  start = $realtime;
  reg_write(board, 12'h062, {29'd0, command});
  do begin
    reg_read(board, 12'h063, status);
  end while (!status[1] && $realtime < start + 1_500_000.0);
  took = $realtime - start;
  ok = status[1] && !status[2];
  if (!status[1])
    fail($sformatf("control request %0d of board %s not done after 1.5 ms", command, board_name(board)));
  reg_read(board, 12'h064, read_data);
  reg_write(board, 12'h063, 32'h6);
endtask

// A peer register access that must succeed, with its time against the specification's 198 us.
task automatic cfr_peer(input int board, input logic [2:0] command, input logic [11:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
  bit      ok;
  realtime took;
  cfr_request(board, command, address, data, ok, read_data, took);
  if (!ok)
    fail($sformatf("board %s: control request %0d of register %03h ended with an error", board_name(board),
                   command, address));
  if (took > 198_000.0)
    fail($sformatf("board %s: control request %0d of register %03h took %.1f us", board_name(board), command,
                   address, took / 1000.0));
endtask

task automatic top_control_frames();
  localparam logic [31:0] KEEP = 32'h0700_0000;
  bit          up;
  bit          ok;
  realtime     took;
  logic [31:0] value;
  logic [31:0] peer_value;
  logic [31:0] live_before [12];
  logic [31:0] live_after [12];
  logic [31:0] snap [12];
  logic [31:0] blocks [8];
  logic [31:0] generation [2][2];
  logic [31:0] bond_losses [2];
  logic [31:0] bond_ups;
  logic [31:0] received;
  realtime     longest = 0;
  realtime     request_end;
  realtime     fall [2][2];       // [event][board], event 0 re-init, 1 remote reset
  realtime     back [2];
  realtime     core_reset_start = 0;
  realtime     core_reset_end = 0;
  bit          other_reset = 0;
  realtime     blocks_time;
  int          naks = 0;
  int          wrong = 0;
  int          gone = 0;
  int          counts [2][3];

  segment_start("");
  fill_memory(A, 32'h0010_0000, 512, 121);
  fill_memory(B, 32'h0020_0000, 512, 122);
  fill_memory(A, 32'h0030_0000, 512, 123);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end

  // data in B's SDRAM that the remote reset must leave alone
  dma(A, 2, 32'h0030_0000, KEEP, 4096, 0, 2000, ok);
  if (!ok)
    fail("write of the kept block ended with an error");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x%08h data=%s", KEEP,
                                pattern_hex(123, 0, 512)));

  cfr_writes.delete();
  cfr_traffic = 1;
  cfr_stopped = 0;
  cfr_quiet = '{0, 0};
  fork
    cfr_writer(A);
    cfr_writer(B);
  join_none
  #(30_000);

  // PEER REGISTER ACCESS
  cfr_peer(A, 3'd0, 12'h001, 32'h5EED_0001, peer_value);
  reg_read(B, 12'h001, value);
  if (value != 32'h5EED_0001)
    fail($sformatf("B's SCRATCH reads %08h after A's peer write of 5EED0001", value));
  cfr_peer(A, 3'd1, 12'h001, 0, peer_value);
  if (peer_value != 32'h5EED_0001)
    fail($sformatf("A's peer read of B's SCRATCH returned %08h", peer_value));
  cfr_peer(A, 3'd1, 12'h000, 0, peer_value);
  if (peer_value != 32'hC2C0_0100)
    fail($sformatf("A's peer read of B's ID returned %08h", peer_value));
  cfr_peer(A, 3'd0, 12'h005, 32'd40_000, peer_value);
  reg_read(B, 12'h005, value);
  if (value != 32'd40_000)
    fail($sformatf("B's TIMEOUT reads %0d after A's peer write of 40000", value));
  expect_line(A_TO_B, "expect CTL_REQ REG_WRITE status=OK reg=0x001 value=0x5eed0001");
  expect_line(B_TO_A, "expect CTL_RSP REG_WRITE_ACK status=OK reg=0x001");
  expect_line(A_TO_B, "expect CTL_REQ REG_READ status=OK reg=0x001");
  expect_line(B_TO_A, "expect CTL_RSP REG_READ_DATA status=OK reg=0x001 value=0x5eed0001");
  expect_line(A_TO_B, "expect CTL_REQ REG_READ status=OK reg=0x000");
  expect_line(B_TO_A, "expect CTL_RSP REG_READ_DATA status=OK reg=0x000 value=0xc2c00100");
  expect_line(A_TO_B, "expect CTL_REQ REG_WRITE status=OK reg=0x005 value=0x00009c40");
  expect_line(B_TO_A, "expect CTL_RSP REG_WRITE_ACK status=OK reg=0x005");

  // a read-only and an unmapped register answer BAD_REQUEST, and the ID is unchanged
  cfr_request(A, 3'd0, 12'h000, 32'h1234_5678, ok, peer_value, took);
  if (ok)
    fail("A's peer write of B's read-only ID ended without an error");
  cfr_request(A, 3'd1, 12'h0FF, 0, ok, peer_value, took);
  if (ok)
    fail("A's peer read of B's unmapped register 0FF ended without an error");
  reg_read(B, 12'h000, value);
  if (value != 32'hC2C0_0100)
    fail($sformatf("B's ID reads %08h after a peer write to it", value));
  expect_line(B_TO_A, "expect CTL_RSP REG_WRITE_ACK status=BAD_REQUEST reg=0x000");
  expect_line(B_TO_A, "expect CTL_RSP REG_READ_DATA status=BAD_REQUEST reg=0x0ff");

  // and the other way
  cfr_peer(B, 3'd0, 12'h001, 32'h5EED_0002, peer_value);
  cfr_peer(B, 3'd1, 12'h001, 0, peer_value);
  if (peer_value != 32'h5EED_0002)
    fail($sformatf("B's peer read of A's SCRATCH returned %08h", peer_value));
  reg_read(A, 12'h001, value);
  if (value != 32'h5EED_0002)
    fail($sformatf("A's SCRATCH reads %08h after B's peer write", value));
  expect_line(B_TO_A, "expect CTL_REQ REG_WRITE status=OK reg=0x001 value=0x5eed0002");
  expect_line(B_TO_A, "expect CTL_REQ REG_READ status=OK reg=0x001");
  expect_line(A_TO_B, "expect CTL_RSP REG_READ_DATA status=OK reg=0x001 value=0x5eed0002");

  // COUNTER SNAPSHOT
  // Counters that cannot move in mid-traffic must equal B's own reading, and the moving ones
  // must lie between B's readings before and after the request.
  for (int c = 0; c < 12; c++)
    reg_read(B, 12'h010 + 12'(c), live_before[c]);
  cfr_peer(A, 3'd3, 12'h000, 0, peer_value);
  for (int c = 0; c < 12; c++)
    reg_read(B, 12'h010 + 12'(c), live_after[c]);
  expect_line(A_TO_B, "expect CTL_REQ SNAPSHOT status=OK");
  expect_line(B_TO_A, "expect CTL_RSP SNAPSHOT_DONE status=OK");
  for (int c = 0; c < 12; c++) begin
    cfr_peer(A, 3'd1, 12'h020 + 12'(c), 0, snap[c]);
    if (snap[c] < live_before[c] || snap[c] > live_after[c])
      fail($sformatf("snapshot counter %03h of B is %0d, B read %0d before and %0d after", 12'h010 + 12'(c),
                     snap[c], live_before[c], live_after[c]));
  end
  $display("B's snapshot read by A: bond ups %0d, bond losses %0d, malformed %0d, dropped %0d, timeouts %0d, stale %0d, frames sent %0d, received %0d",
           snap[0], snap[1], snap[2], snap[3], snap[5], snap[8], snap[9], snap[10]);
  if (snap[0] < 1 || snap[9] == 0 || snap[10] == 0)
    fail("B's snapshot shows no bond or no frames in mid-traffic");
  cfr_peer(A, 3'd1, 12'h029, 0, peer_value);
  if (peer_value != snap[9])
    fail($sformatf("B's snapshot of frames sent moved from %0d to %0d without a new snapshot", snap[9], peer_value));

  // LANE COUNTERS READ BY THE PEER
  // Lane 0 is read again at the end, and its count must have grown at the lane's block rate,
  // 6.06 blocks a us, within the spread of the two reads' own delays.
  for (int p = 0; p < 8; p++) begin
    if (p == 0)
      blocks_time = $realtime;
    cfr_peer(A, 3'd1, 12'h100 + 12'(8 * p), 0, peer_value);
    if (peer_value[2:0] != 3'b111 || peer_value[8])
      fail($sformatf("A read LANE_STATE %08h for B's lane %0d, expected locked, qualified, in bond, fresh", peer_value, p));
    cfr_peer(A, 3'd1, 12'h101 + 12'(8 * p), 0, blocks[p]);
    cfr_peer(A, 3'd1, 12'h103 + 12'(8 * p), 0, peer_value);
    reg_read(B, 12'h103 + 12'(8 * p), value);
    if (peer_value != value)
      fail($sformatf("lane %0d of B: lock losses %0d read by A, %0d by B's host", p, peer_value, value));
  end
  $display("B's lane block counts read by A: %0d %0d %0d %0d %0d %0d %0d %0d", blocks[0], blocks[1], blocks[2],
           blocks[3], blocks[4], blocks[5], blocks[6], blocks[7]);
  cfr_peer(A, 3'd1, 12'h101, 0, peer_value);
  begin
    real rate = real'(peer_value - blocks[0]) * 1000.0 / ($realtime - blocks_time);
    $display("lane 0 of B: %0d blocks, %0d more over the %.1f us since the first read, %.2f blocks a us", peer_value,
             peer_value - blocks[0], ($realtime - blocks_time) / 1000.0, rate);
    if (rate < 5.0 || rate > 7.2)
      fail($sformatf("B's lane 0 counted %.2f blocks a us between two reads by A", rate));
  end
  for (int p = 0; p < 8; p++)
    if (blocks[p] < 1000)
      fail($sformatf("B's lane %0d counted only %0d blocks after bring-up", p, blocks[p]));

  // RE-INIT
  // B drops its receive bond and restarts its TX lanes, so both sides relock.
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h004, generation[0][b]);
    reg_read(b, 12'h011, bond_losses[b]);
  end
  fall = '{'{0, 0}, '{0, 0}};
  fork
    begin
      @(negedge board_a.u_subsystem.link_up);
      fall[0][A] = $realtime;
    end
    begin
      @(negedge board_b.u_subsystem.link_up);
      fall[0][B] = $realtime;
    end
  join_none
  cfr_request(A, 3'd2, 12'h000, 0, ok, peer_value, took);
  request_end = $realtime;
  if (!ok)
    fail("A's re-init request ended with an error");
  expect_line(A_TO_B, "expect CTL_REQ REINIT status=OK");
  back = '{0, 0};
  while ((back[A] == 0 || back[B] == 0) && $realtime < request_end + 500_000.0) begin
    @(posedge board_a.u_subsystem.clk_core);
    if (fall[0][A] > 0 && back[A] == 0 && board_a.u_subsystem.link_up) back[A] = $realtime;
    if (fall[0][B] > 0 && back[B] == 0 && board_b.u_subsystem.link_up) back[B] = $realtime;
  end
  if (fall[0][A] == 0 || fall[0][B] == 0 || back[A] == 0 || back[B] == 0)
    fail("the re-init did not drop and relock the link on both sides within 500 us");
  else
    $display("re-init: link_up fell on B %.2f us after A's request was done, back on both %.1f us after its fall",
             (fall[0][B] - request_end) / 1000.0, ((back[A] > back[B] ? back[A] : back[B]) - fall[0][B]) / 1000.0);
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h004, generation[1][b]);
    reg_read(b, 12'h011, value);
    if (generation[1][b] != generation[0][b] + 1)
      fail($sformatf("board %s generation went from %0d to %0d for one re-init", board_name(b),
                     generation[0][b], generation[1][b]));
    if (b == B && value == bond_losses[b])
      fail("B counted no bond loss for the re-init");
  end
  #(60_000);

  // REMOTE RESET
  // B's writer makes no USB access across the reset, and B starts a 64 KB transfer on channel 2
  // just before it, so a transfer is in progress when the reset comes. Reads of B's ID are queued
  // as B's target takes the request, so one can be pending at the reset.
  cfr_quiet[B] = 1;
  while (cfr_polling[B]) #(100);
  reg_write(B, 12'h001, 32'h5EED_0003);
  reg_read(B, 12'h010, bond_ups);
  reg_read(B, 12'h01A, received);
  reg_read(B, 12'h004, generation[0][B]);
  reg_read(A, 12'h004, generation[0][A]);
  reg_read(B, 12'h101, blocks[0]);
  reg_read(B, 12'h060, value);
  if (value != 32'h001)
    fail($sformatf("B's CTL_ADDR reads %03h before the remote reset", value));
  reg_write(B, 12'h050, 32'h0020_0000);
  reg_write(B, 12'h051, 32'h0500_0000);
  reg_write(B, 12'h052, 32'h0001_0000);
  reg_write(B, 12'h053, 32'h1);
  fork
    begin
      @(posedge board_b.rst_core);
      core_reset_start = $realtime;
      @(negedge board_b.rst_core);
      core_reset_end = $realtime;
    end
    begin
      realtime limit = $realtime + 300_000.0;
      while ($realtime < limit && core_reset_end == 0) begin
        @(posedge board_b.u_subsystem.clk_core);
        if (board_b.rst_tx_left || board_b.rst_tx_right || board_b.rst_rx_left || board_b.rst_rx_right ||
            board_b.rst_sdram || board_b.rst_host)
          other_reset = 1;
      end
    end
    begin
      @(negedge board_a.u_subsystem.link_up);
      fall[1][A] = $realtime;
    end
    begin
      logic [7:0] reply;
      bit         got;
      @(posedge board_b.u_subsystem.remote_reset_req);
      usb_claim(B);
      for (int i = 0; i < 16; i++) begin
        usb_b.send(8'h52);
        usb_b.send(8'h00);
        usb_b.send(8'h00);
      end
      for (int i = 0; i < 16; i++) begin
        logic [31:0] id;
        usb_b.receive(reply, got);
        for (int j = 0; j < 4; j++) begin
          logic [7:0] data_byte;
          bit         more;
          usb_b.receive(data_byte, more);
          id[8 * j +: 8] = data_byte;
          got &= more;
        end
        if (!got)
          fail("B stopped answering register reads across the remote reset");
        else if (reply == 8'h15)
          naks++;
        else if (reply != 8'h06 || id != 32'hC2C0_0100)
          wrong++;
      end
      usb_release(B);
    end
  join_none
  reg_read(B, 12'h054, value);
  if (value[2:0] != 3'b001)
    fail($sformatf("B's channel 2 shows STATUS %08h just before the remote reset, expected busy", value));
  cfr_request(A, 3'd4, 12'h000, 0, ok, peer_value, took);
  if (!ok)
    fail("A's remote reset request ended with an error");
  expect_line(A_TO_B, "expect CTL_REQ REMOTE_RESET status=OK");
  begin
    realtime limit = $realtime + 200_000.0;
    while (core_reset_end == 0 && $realtime < limit)
      #(1000);
  end
  #(60_000);
  if (core_reset_end == 0) begin
    fail("B's core was not reset by the remote reset");
  end else begin
    $display("B's core held in reset for %.2f us; %0d of 16 reads of B queued at it answered NAK",
             (core_reset_end - core_reset_start) / 1000.0, naks);
    if (core_reset_end - core_reset_start < 2400.0 || core_reset_end - core_reset_start > 3000.0)
      fail($sformatf("B's core reset lasted %.2f us, the specification's remote reset is 64 oscillator cycles",
                     (core_reset_end - core_reset_start) / 1000.0));
  end
  if (other_reset)
    fail("the remote reset also reset a domain of B other than the core");
  if (wrong != 0)
    fail($sformatf("%0d reads of B's ID across the remote reset returned a wrong value", wrong));
  if (fall[1][A] == 0)
    fail("A's link_up did not fall at B's remote reset");

  // B's own view after the reset
  reg_read(B, 12'h001, value);
  if (value != 0) fail($sformatf("B's SCRATCH reads %08h after the remote reset", value));
  reg_read(B, 12'h005, value);
  if (value != 32'd50_000) fail($sformatf("B's TIMEOUT reads %0d after the remote reset", value));
  reg_read(B, 12'h060, value);
  if (value != 0) fail($sformatf("B's CTL_ADDR reads %03h after the remote reset", value));
  for (int ch = 1; ch < 3; ch++)
    for (int k = 0; k < 6; k++) begin
      reg_read(B, 12'h040 + 12'(8 * ch + k), value);
      if (value != 0)
        fail($sformatf("B's DMA register %03h reads %08h after the remote reset, so channel %0d did not return to reset",
                       12'h040 + 12'(8 * ch + k), value, ch));
    end
  reg_read(B, 12'h004, value);
  if (value != generation[0][B] + 1)
    fail($sformatf("B's generation went from %0d to %0d across its remote reset", generation[0][B], value));
  reg_read(A, 12'h004, value);
  if (value != generation[0][A] + 1)
    fail($sformatf("A's generation went from %0d to %0d at B's remote reset", generation[0][A], value));
  reg_read(B, 12'h010, value);
  if (value >= bond_ups)
    fail($sformatf("B's bond-up counter went from %0d to %0d across its core reset", bond_ups, value));
  reg_read(B, 12'h01A, value);
  if (value >= received)
    fail($sformatf("B's received-frame counter went from %0d to %0d across its core reset", received, value));
  reg_read(B, 12'h101, value);
  if (value <= blocks[0])
    fail($sformatf("B's lane 0 block count went from %0d to %0d, the lane counters were cleared", blocks[0], value));
  check_memory(B, KEEP, 512, 123, "block kept in B's SDRAM across the remote reset");
  cfr_quiet[B] = 0;

  // the link relocks and later writes are good
  wait_link(1000, up);
  if (!up)
    fail("link did not return after the remote reset");
  back[A] = $realtime;
  #(150_000);
  cfr_traffic = 0;
  wait (cfr_stopped == 2);

  // outcomes: a write in flight at a link fall ends with an error or, on B at its own reset,
  // without done; a write started well after the last event ends good
  foreach (cfr_writes[i]) begin
    cfr_write_t write;
    bit         cut = 0;
    write = cfr_writes[i];
    counts[write.board][write.outcome]++;
    for (int e = 0; e < 2; e++) begin
      realtime when = (e == 1 && write.board == B) ? core_reset_start : fall[e][write.board];
      if (when > 0 && write.go < when && (write.ended > when || write.last_busy > when))
        cut = 1;
    end
    if (cut && write.outcome == 0)
      fail($sformatf("write %0d of board %s was in flight at a link fall and ended good", write.index,
                     board_name(write.board)));
    if (write.outcome == 2) begin
      gone++;
      if (write.board != B || write.go > core_reset_start || write.ended < core_reset_end)
        fail($sformatf("write %0d of board %s ended without done away from B's core reset", write.index,
                       board_name(write.board)));
    end
    if (write.go > back[A] + 20_000.0 && write.outcome != 0)
      fail($sformatf("write %0d of board %s, started after the link returned, ended with an error",
                     write.index, board_name(write.board)));
  end
  $display("A writes: %0d good, %0d error; B writes: %0d good, %0d error, %0d gone at the reset", counts[A][0],
           counts[A][1], counts[B][0], counts[B][1], gone);
  if (counts[A][0] == 0 || counts[B][0] == 0)
    fail("no write completed in one direction");

  // final transfers are exact
  fill_memory(A, 32'h0011_0000, 512, 124);
  fill_memory(B, 32'h0021_0000, 512, 125);
  dma(A, 2, 32'h0011_0000, 32'h0310_0000, 4096, 0, 2000, ok);
  if (!ok) fail("A's write after the control frames ended with an error");
  dma(B, 3, 32'h0021_0000, 32'h0410_0000, 4096, 0, 2000, ok);
  if (!ok) fail("B's write after the control frames ended with an error");
  check_memory(B, 32'h0310_0000, 512, 124, "A to B write after the control frames");
  check_memory(A, 32'h0410_0000, 512, 125, "B to A write after the control frames");

  #(15_000);
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any errors=0");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x03100000 data=%s",
                                pattern_hex(124, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x04100000 data=%s",
                                pattern_hex(125, 0, 512)));
  segment_end();
endtask
`else
task automatic top_control_frames();
  fail("top_control_frames watches signals inside the image, which a netlist build does not have");
endtask
`endif
