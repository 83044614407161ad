// B's tx_lane_left domain reset alone in mid-traffic: one joint TX restart, the peer rebonds in time.
`ifndef TB_NO_PROBES
typedef struct {
  int      board;
  int      index;
  realtime go;
  realtime last_busy;     // when the last status read that still showed busy was sent
  realtime done;          // when the channel set done or error, seen at the register bank
  bit      down_at_go;    // link_up was low at the go
  bit      down_at_end;   // and still low when the channel stopped
  bit      error_alone;   // STATUS showed error without done
  bit      ok;
} txl_write_t;

txl_write_t txl_writes [$];
bit         txl_traffic;
int         txl_stopped;
bit         txl_reset_now;
bit         txl_reset_done;
logic [7:0] txl_mask;
int         txl_seed [2];
int         txl_refused;
int         txl_wrong;
realtime    txl_reset_end;
realtime    txl_link_fall [2];
realtime    txl_bond_fall;
realtime    txl_bond_rise;
realtime    txl_request_times [$];
realtime    txl_done_time [2];

function automatic logic [31:0] txl_remote(input int board, input int index);
  return (board == A ? 32'h0300_0000 : 32'h0400_0000) + 32'h1000 * (index % 64);
endfunction

// The reads follow the reset command at once, so one of them reaches the register bus close to
// the end of the reset. A read answered NAK is refused, one answered ACK with another value wrong.
task automatic txl_reset_with_reads();
  logic [7:0] reply;
  bit         got;
  txl_refused = 0;
  txl_wrong = 0;
  usb_b.send(8'h58);
  usb_b.send(txl_mask);
  for (int i = 0; i < 48; i++) begin
    usb_b.send(8'h52);
    usb_b.send(8'h00);
    usb_b.send(8'h00);
  end
  usb_b.receive(reply, got);
  if (!got || reply != 8'h06)
    fail($sformatf("B did not acknowledge the domain reset %02h", txl_mask));
  for (int i = 0; i < 48; i++) begin
    logic [31:0] value;
    usb_b.receive(reply, got);
    for (int j = 0; j < 4; j++) begin
      logic [7:0] data_byte;
      bit         more;
      usb_b.receive(data_byte, more);
      value[8 * j +: 8] = data_byte;
      got &= more;
    end
    if (!got || reply != 8'h06)
      txl_refused++;
    else if (value != 32'hC2C0_0100)
      txl_wrong++;
  end
endtask

function automatic bit txl_link_up(input int board);
  return board == A ? board_a.u_subsystem.link_up : board_b.u_subsystem.link_up;
endfunction

// A go while link_up is low ends at once with done and error, and a failed transfer sets done
// and error together.
task automatic txl_check_channel_rules();
  int refused = 0;
  int error_alone = 0;
  foreach (txl_writes[i]) begin
    txl_write_t write;
    write = txl_writes[i];
    if (write.down_at_go && write.down_at_end && !write.ok)
      refused++;
    if (write.error_alone)
      error_alone++;
  end
  $display("%0d DMA gos issued with link_up low ended with an error", refused);
  if (error_alone != 0)
    fail($sformatf("%0d failed DMA transfers showed error without done in STATUS", error_alone));
endtask

// End times (done or error set) of the channels that the writers use, A channel 0 and B channel 1.
task automatic txl_done_monitor();
  fork
    forever begin
      @(posedge board_a.u_subsystem.clk_core);
      if (board_a.u_subsystem.dma_done_set[0] || board_a.u_subsystem.dma_error_set[0]) txl_done_time[A] = $realtime;
    end
    forever begin
      @(posedge board_b.u_subsystem.clk_core);
      if (board_b.u_subsystem.dma_done_set[1] || board_b.u_subsystem.dma_error_set[1]) txl_done_time[B] = $realtime;
    end
  join_none
endtask

task automatic txl_writer(input int board);
  int          channel = board == A ? 0 : 1;
  logic [11:0] base = 12'h040 + 12'(8 * channel);
  logic [31:0] local_address = board == A ? 32'h0010_0000 : 32'h0020_0000;
  logic [31:0] status;
  for (int i = 0; txl_traffic; i++) begin
    txl_write_t write;
    write.board = board;
    write.index = i;
    write.last_busy = 0;
    reg_write(board, base + 0, local_address);
    reg_write(board, base + 1, txl_remote(board, i));
    reg_write(board, base + 2, 4096);
    write.go = $realtime;
    txl_done_time[board] = 0;
    write.down_at_go = !txl_link_up(board);
    reg_write(board, base + 3, 32'h1);
    forever begin
      realtime sent;
      #(1000);
      if (board == B && txl_reset_now && !txl_reset_done) begin
        txl_reset_with_reads();
        txl_reset_done = 1;
      end
      sent = $realtime;
      reg_read(board, base + 4, status);
      if (status[2:0] != 3'b001)
        break;
      write.last_busy = sent;
      if ($realtime > write.go + 3_000_000.0) begin
        fail($sformatf("write %0d of board %s still busy after 3 ms", i, board_name(board)));
        txl_traffic = 0;
        break;
      end
    end
    write.ok = status[1] && !status[2];
    write.done = txl_done_time[board];
    write.down_at_end = !txl_link_up(board);
    write.error_alone = status[2] && !status[1];
    reg_write(board, base + 4, 32'h6);
    if (write.ok)
      check_memory(board == A ? B : A, txl_remote(board, i), 512, txl_seed[board],
                   $sformatf("write %0d of board %s reported good", i, board_name(board)));
    txl_writes.push_back(write);
    if (!write.ok)
      $display("write %0d of board %s ended with an error at %0t", i, board_name(board), $realtime);
  end
  txl_stopped++;
endtask

task automatic top_reset_tx_left();
  bit          up;
  bit          ok_a, ok_b;
  logic [31:0] restarts_before, restarts_after;
  int          nearest = 1 << 30;
  int          outstanding = 0;

  txl_writes.delete();
  txl_request_times.delete();
  txl_traffic = 1;
  txl_stopped = 0;
  txl_reset_now = 0;
  txl_reset_done = 0;
  txl_mask = 8'h01;
  txl_seed = '{91, 92};
  txl_reset_end = 0;
  txl_link_fall = '{0, 0};
  txl_bond_fall = 0;
  txl_bond_rise = 0;
  segment_start("");
  fill_memory(A, 32'h0010_0000, 512, 91);
  fill_memory(B, 32'h0020_0000, 512, 92);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end
  reg_read(B, 12'h014, restarts_before);

  // watchers
  fork
    begin
      @(posedge board_b.rst_tx_left);
      @(negedge board_b.rst_tx_left);
      txl_reset_end = $realtime;
    end
    begin
      wait (txl_reset_now);
      @(negedge board_a.u_subsystem.rx_bonded);
      txl_bond_fall = $realtime;
      @(posedge board_a.u_subsystem.rx_bonded);
      txl_bond_rise = $realtime;
    end
    begin
      wait (txl_reset_now);
      @(negedge board_a.u_subsystem.link_up);
      txl_link_fall[A] = $realtime;
    end
    begin
      wait (txl_reset_now);
      @(negedge board_b.u_subsystem.link_up);
      txl_link_fall[B] = $realtime;
    end
    forever begin
      @(posedge board_b.u_subsystem.clk_core);
      if (txl_reset_now && !txl_reset_done && board_b.host_reg_req_valid && board_b.host_reg_req_ready)
        txl_request_times.push_back($realtime);
    end
    // a short timeline of the link state and of B's TX restarts, for the log
    begin
      int changes = 0;
      wait (txl_reset_now);
      while (changes < 24) begin
        @(board_a.u_subsystem.rx_bonded or board_a.u_subsystem.link_up or board_b.u_subsystem.rx_bonded or
          board_b.u_subsystem.link_up or posedge board_b.u_subsystem.u_scheduler.cnt_tx_restart);
        changes++;
        $display("%0t: A rx_bonded %b link_up %b, B rx_bonded %b link_up %b, B TX restart %b (underrun %b, active %b)",
                 $realtime, board_a.u_subsystem.rx_bonded, board_a.u_subsystem.link_up,
                 board_b.u_subsystem.rx_bonded, board_b.u_subsystem.link_up,
                 board_b.u_subsystem.u_scheduler.cnt_tx_restart, board_b.u_subsystem.u_scheduler.underrun_core,
                 board_b.u_subsystem.u_scheduler.active_q);
      end
    end
  join_none

  txl_done_monitor();
  fork
    txl_writer(A);
    txl_writer(B);
  join_none
  #(40_000);
  txl_reset_now = 1;
  wait (txl_reset_done);
  #(150_000);
  txl_traffic = 0;
  wait (txl_stopped == 2);

  if (txl_refused != 0 || txl_wrong != 0)
    fail($sformatf("of 48 register reads of B around the reset %0d were refused and %0d wrong", txl_refused,
                   txl_wrong));

  // the peer's bond
  if (txl_reset_end == 0)
    fail("the tx_lane_left reset of B was not seen");
  if (txl_bond_fall == 0 || txl_bond_rise == 0)
    fail("A's receive bond did not drop and form again");
  else begin
    $display("A's bond fell %.2f us and formed again %.2f us after B's tx_lane_left reset ended",
             (txl_bond_fall - txl_reset_end) / 1000.0, (txl_bond_rise - txl_reset_end) / 1000.0);
    if (txl_bond_rise - txl_reset_end > 100_000.0)
      fail($sformatf("A's bond formed again %.1f us after the reset, limit 100 us",
                     (txl_bond_rise - txl_reset_end) / 1000.0));
  end

  // one joint restart
  reg_read(B, 12'h014, restarts_after);
  if (restarts_after - restarts_before != 1)
    fail($sformatf("B counted %0d TX restarts for one tx_lane_left reset", restarts_after - restarts_before));

  // the register accesses around the reset end
  foreach (txl_request_times[i]) begin
    int cycles = int'((txl_request_times[i] - txl_reset_end) / 20.0);
    if (txl_request_times[i] >= txl_reset_end && cycles < nearest)
      nearest = cycles;
  end
  $display("%0d register requests of B during the reset sequence, the nearest %0d core cycles after the reset end",
           txl_request_times.size(), nearest);

  // every write outstanding when link_up fell ended with an error
  $display("link_up fell at %0t on A and %0t on B", txl_link_fall[A], txl_link_fall[B]);
  foreach (txl_writes[i]) begin
    txl_write_t write;
    realtime    fall;
    write = txl_writes[i];
    fall = txl_link_fall[write.board];
    if (i < 8)
      $display("  write %0d of board %s: go %0t, done %0t, %s", write.index, board_name(write.board),
               write.go, write.done, write.ok ? "good" : "error");
    if (fall > 0 && write.go < fall && (write.done > fall || write.last_busy > fall)) begin
      outstanding++;
      if (write.ok)
        fail($sformatf("write %0d of board %s was outstanding when link_up fell and ended good",
                       write.index, board_name(write.board)));
    end
    if (txl_bond_rise > 0 && write.go > txl_bond_rise + 20_000.0 && !write.ok)
      fail($sformatf("write %0d of board %s, issued after the link returned, ended with an error",
                     write.index, board_name(write.board)));
  end
  $display("%0d writes in all, %0d outstanding when link_up fell", txl_writes.size(), outstanding);
  txl_check_channel_rules();
  if (outstanding == 0)
    fail("no write was outstanding when link_up fell, the reset did not meet the traffic");

  // later transfers
  wait_link(1000, up);
  if (!up)
    fail("link did not return after the tx_lane_left reset");
  fill_memory(A, 32'h0011_0000, 512, 93);
  fill_memory(B, 32'h0021_0000, 512, 94);
  dma(A, 2, 32'h0011_0000, 32'h0310_0000, 4096, 0, 2000, ok_a);
  dma(B, 3, 32'h0021_0000, 32'h0410_0000, 4096, 0, 2000, ok_b);
  if (!ok_a || !ok_b)
    fail("DMA after the reset ended with an error");
  check_memory(B, 32'h0310_0000, 512, 93, "A to B write after the reset");
  check_memory(A, 32'h0410_0000, 512, 94, "B to A write after the reset");

  // no request frame is replayed after the reset
  #(15_000);
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any errors=any");
  segment_end();
endtask
`else
task automatic top_reset_tx_left();
  fail("top_reset_tx_left watches signals inside the image, which a netlist build does not have");
endtask
`endif
