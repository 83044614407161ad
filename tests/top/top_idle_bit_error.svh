// Single wire bit errors on the bond bit of IDLE blocks while both sides write: the link stays up.
`ifndef TB_NO_PROBES
bit idle_traffic;
int idle_stopped;
int idle_bad_blocks [2];
bit idle_link_fell;

task automatic top_idle_bit_error();
  bit          up;
  int          flips = 8;
  int          outcomes [2][2];
  logic [31:0] count_before [2][4];
  logic [31:0] count_after [2][4];
  logic [11:0] counters [4] = '{12'h011, 12'h01B, 12'h018, 12'h004};
  string       counter_names [4] = '{"bond losses", "peer-bond changes", "stale responses", "generation"};

  void'($value$plusargs("flips=%d", flips));
  // Three blocks of skew on every lane let the cable see the block after the one it flips.
  for (int p = 0; p < 8; p++) begin
    cable_ab.set_skew_blocks(p, 3);
    cable_ba.set_skew_blocks(p, 3);
  end
  fill_memory(A, 32'h0010_0000, 512, 81);
  fill_memory(B, 32'h0020_0000, 512, 82);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  for (int b = 0; b < 2; b++)
    for (int c = 0; c < 4; c++)
      reg_read(b, counters[c], count_before[b][c]);

  // watchers: bad blocks out of each bond unit, and any fall of link_up
  idle_bad_blocks = '{0, 0};
  idle_link_fell = 0;
  idle_traffic = 1;
  idle_stopped = 0;
  fork
    forever begin
      @(posedge board_a.u_subsystem.clk_core);
      if (board_a.u_subsystem.rx_blk_valid && board_a.u_subsystem.rx_blk_bad)
        idle_bad_blocks[A]++;
    end
    forever begin
      @(posedge board_b.u_subsystem.clk_core);
      if (board_b.u_subsystem.rx_blk_valid && board_b.u_subsystem.rx_blk_bad)
        idle_bad_blocks[B]++;
    end
    begin
      @(negedge board_a.u_subsystem.link_up or negedge board_b.u_subsystem.link_up);
      if (idle_traffic) begin
        idle_link_fell = 1;
        $display("link_up fell at %0t", $realtime);
      end
    end
  join_none

  // 4 KB writes both ways, each to its own address
  fork
    begin
      for (int i = 0; idle_traffic; i++) begin
        bit ok;
        dma(A, 0, 32'h0010_0000, 32'h0300_0000 + 32'h1000 * (i % 64), 4096, 0, 3000, ok);
        outcomes[A][ok]++;
        if (ok) check_memory(B, 32'h0300_0000 + 32'h1000 * (i % 64), 512, 81, "A to B write");
      end
      idle_stopped++;
    end
    begin
      for (int i = 0; idle_traffic; i++) begin
        bit ok;
        dma(B, 1, 32'h0020_0000, 32'h0400_0000 + 32'h1000 * (i % 64), 4096, 0, 3000, ok);
        outcomes[B][ok]++;
        if (ok) check_memory(A, 32'h0400_0000 + 32'h1000 * (i % 64), 512, 82, "B to A write");
      end
      idle_stopped++;
    end
  join_none

  // one flip at a time, alternating the direction, on a random lane
  for (int f = 0; f < flips; f++) begin
    int      direction = f % 2;
    int      lane = $urandom_range(7);
    realtime limit;
    #(5000 + 1000 * $urandom_range(15));
    limit = $realtime + 200_000.0;
    if (direction == A_TO_B) begin
      int count = cable_ab.idle_flips[lane];
      cable_ab.arm_idle_flip(lane);
      while (cable_ab.idle_flips[lane] == count && $realtime < limit)
        #(100);
    end else begin
      int count = cable_ba.idle_flips[lane];
      cable_ba.arm_idle_flip(lane);
      while (cable_ba.idle_flips[lane] == count && $realtime < limit)
        #(100);
    end
    if ($realtime >= limit) begin
      cable_ab.idle_armed[lane] = 0;
      cable_ba.idle_armed[lane] = 0;
      fail($sformatf("no IDLE run found on %s lane %0d within 200 us", direction_name(direction), lane));
      continue;
    end
    $display("flip %0d: %s RX lane %0d, IDLE bond bit %0d inverted at %0t", f, direction_name(direction),
             lane, direction == A_TO_B ? cable_ab.idle_bond_seen[lane] : cable_ba.idle_bond_seen[lane],
             direction == A_TO_B ? cable_ab.idle_flip_time[lane] : cable_ba.idle_flip_time[lane]);
    if ((direction == A_TO_B ? cable_ab.idle_bond_seen[lane] : cable_ba.idle_bond_seen[lane]) !== 1'b1)
      fail("the flipped IDLE did not carry bond 1, the cable's decoding is wrong");
  end
  #(20_000);
  idle_traffic = 0;
  wait (idle_stopped == 2);

  $display("A writes: %0d good, %0d error; B writes: %0d good, %0d error", outcomes[A][1], outcomes[A][0],
           outcomes[B][1], outcomes[B][0]);
  $display("bad blocks out of the bond: A %0d, B %0d", idle_bad_blocks[A], idle_bad_blocks[B]);
  if (outcomes[A][0] != 0 || outcomes[B][0] != 0)
    fail("a write ended with an error");
  if (outcomes[A][1] == 0 || outcomes[B][1] == 0)
    fail("no write completed in one direction");
  if (idle_link_fell)
    fail("link_up fell");
  // each flip spoils its IDLE and, through the descrambler, the IDLE after it
  if (idle_bad_blocks[B] < (flips + 1) / 2 || idle_bad_blocks[A] < flips / 2)
    fail("fewer invalid blocks reached the bond units than flips were made");
  for (int b = 0; b < 2; b++)
    for (int c = 0; c < 4; c++) begin
      reg_read(b, counters[c], count_after[b][c]);
      if (count_after[b][c] != count_before[b][c])
        fail($sformatf("board %s %s moved from %0d to %0d", board_name(b), counter_names[c],
                       count_before[b][c], count_after[b][c]));
    end
endtask
`else
task automatic top_idle_bit_error();
  fail("top_idle_bit_error watches signals inside the image, which a netlist build does not have");
endtask
`endif
