// The loop cable pulled in mid-transfer, every lane and the forwarded clock together, and put back:
// transfers in flight end with an error, and the link relocks and delivers payload within 100 us
// of the cable's return with no host action.
typedef struct {
  int      channel;
  int      index;
  realtime go;
  realtime ended;
  bit      good;
} loop_transfer_t;

loop_transfer_t loop_transfers [$];
bit             loop_traffic;
int             loop_stopped;
int             loop_differ;

// 4 KB transfers on one channel, each to its own address: writes on channel 0, reads on channel 1.
`ifndef TB_NO_PROBES
task automatic loop_traffic_channel(input int channel);
  logic [11:0] base = 12'h040 + 12'(8 * channel);
  logic [31:0] source = channel == 0 ? 32'h0010_0000 : 32'h0020_0000;
  logic [31:0] seed = channel == 0 ? 32'h4350_0000 : 32'h4350_0001;
  logic [31:0] status;
  for (int i = 0; loop_traffic; i++) begin
    loop_transfer_t t;
    logic [31:0] remote = channel == 0 ? 32'h0300_0000 + 32'h1000 * (i % 64) : source;
    logic [31:0] local_address = channel == 0 ? source : 32'h0400_0000 + 32'h1000 * (i % 64);
    longint      differ;
    logic [31:0] first;
    t.channel = channel;
    t.index = i;
    if (channel == 1)
      engine_backdoor_fill(A, local_address, 4096, ~seed, local_address);
    reg_write(A, base + 0, local_address);
    reg_write(A, base + 1, remote);
    reg_write(A, base + 2, 4096);
    t.go = $realtime;
    reg_write(A, base + 3, {30'd0, channel == 1, 1'b1});
    forever begin
      #(1000);
      reg_read(A, base + 4, status);
      if (status[2:0] != 3'b001)
        break;
      if ($realtime > t.go + 3_000_000.0) begin
        fail($sformatf("transfer %0d of channel %0d still busy after 3 ms", i, channel));
        loop_traffic = 0;
        break;
      end
    end
    t.ended = $realtime;
    t.good = status[1] && !status[2];
    reg_write(A, base + 4, 32'h6);
    if (t.good) begin
      engine_backdoor_compare(A, channel == 0 ? remote : local_address, 4096, seed, channel == 0 ? remote : local_address,
                              differ, first);
      loop_differ += int'(differ);
    end
    loop_transfers.push_back(t);
  end
  loop_stopped++;
endtask

task automatic loop_cable_pull();
  bit      up;
  int      rounds = 2;
  realtime pulled [$];
  realtime returned [$];
  int      in_flight [$];
  logic [1:0] busy_at_pull [$];
  int      good_after = 0;

  void'($value$plusargs("rounds=%d", rounds));
  loop_bench();
  engine_backdoor_fill(A, 32'h0010_0000, 4096, 32'h4350_0000, 32'h0010_0000);
  engine_backdoor_fill(A, 32'h0020_0000, 4096, 32'h4350_0001, 32'h0020_0000);
  loop_power_up(up);
  if (!up)
    return;

  loop_transfers.delete();
  loop_traffic = 1;
  loop_stopped = 0;
  loop_differ = 0;
  fork
    loop_traffic_channel(0);
    loop_traffic_channel(1);
  join_none

  for (int r = 0; r < rounds; r++) begin
    realtime back;
    realtime relocked;
    realtime delivered;
    realtime first_frame;
    int      writes_before;
    #(30_000 + 1000 * $urandom_range(20));
    // pull while a transfer is under way, as the initiator's channel state shows
    while (board_a.u_subsystem.u_initiator.ch_busy[1:0] == 0) #(100);
    busy_at_pull.push_back(board_a.u_subsystem.u_initiator.ch_busy[1:0]);
    pulled.push_back($realtime);
    loop_pull();
    #(50_000);
    claim(!led_a[0], $sformatf("round %0d: link_up is low with the cable pulled", r));
    writes_before = sdram_a.writes;
    loop_restore();
    back = $realtime;
    returned.push_back(back);
    relocked = 0;
    first_frame = 0;
    fork
      begin
        wait (board_a.u_subsystem.tgt_req_valid && board_a.u_subsystem.tgt_req_ready);
        first_frame = $realtime;
      end
    join_none
    while (sdram_a.writes == writes_before && $realtime < back + 1_000_000.0) begin
      if (relocked == 0 && led_a[0])
        relocked = $realtime;
      #(100);
    end
    delivered = $realtime;
    $display("round %0d: link up %.1f us, first frame at the target %.1f us and first payload written %.1f us after the cable returned",
             r, (relocked - back) / 1000.0, (first_frame - back) / 1000.0, (delivered - back) / 1000.0);
    claim(relocked > 0 && delivered - back <= 100_000.0,
          $sformatf("round %0d: payload delivered %.1f us after the cable returned, within 100 us", r,
                    (delivered - back) / 1000.0));
  end
  #(100_000);
  loop_traffic = 0;
  wait (loop_stopped == 2);

  // outcomes: a transfer still busy after a pull ends with an error, and one that started well
  // after the link returned ends good
  for (int r = 0; r < rounds; r++)
    in_flight.push_back(0);
  foreach (loop_transfers[i]) begin
    loop_transfer_t t = loop_transfers[i];
    for (int r = 0; r < rounds; r++)
      if (busy_at_pull[r][t.channel] && t.go < pulled[r] && t.ended > pulled[r]) begin
        in_flight[r]++;
        claim(!t.good, $sformatf("transfer %0d of channel %0d, in flight at pull %0d, ends with an error", t.index,
                                 t.channel, r));
      end
    if (t.go > returned[rounds - 1] + 120_000.0) begin
      good_after += t.good;
      if (!t.good)
        fail($sformatf("transfer %0d of channel %0d, started after the link returned, ended with an error", t.index,
                       t.channel));
    end
  end
  for (int r = 0; r < rounds; r++) begin
    realtime first_go = 0;
    foreach (loop_transfers[i])
      if (loop_transfers[i].good && loop_transfers[i].go > returned[r] && (first_go == 0 || loop_transfers[i].go < first_go))
        first_go = loop_transfers[i].go;
    $display("round %0d: the first transfer to end good was started %.1f us after the cable returned", r,
             (first_go - returned[r]) / 1000.0);
  end
  for (int r = 0; r < rounds; r++)
    claim(in_flight[r] > 0, $sformatf("pull %0d came with %0d transfers in flight", r, in_flight[r]));
  claim(good_after > 0, $sformatf("%0d transfers started after the last return ended good", good_after));
  claim(loop_differ == 0, $sformatf("every transfer that ended good is exact (%0d bytes differ)", loop_differ));
  $display("%0d transfers in all", loop_transfers.size());
  claims_summary();
endtask
`else
task automatic loop_cable_pull();
  fail("loop_cable_pull watches the initiator inside the image, which a netlist build does not have");
endtask
`endif
