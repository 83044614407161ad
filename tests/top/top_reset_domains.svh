// Each clock domain of B reset alone in mid-traffic; the link and memory traffic recover.
`ifndef TB_NO_PROBES
task automatic top_reset_domain(input int domain);
  bit          up;
  bit          ok_a, ok_b;
  int          outcomes [2][2];
  string       names [6] = '{"tx_lane_left", "tx_lane_right", "rx_lane_left", "rx_lane_right",
                             "core", "sdram"};

  segment_start("");
  fill_memory(A, 32'h0010_0000, 512, 61);
  fill_memory(B, 32'h0020_0000, 512, 62);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end

  // Traffic both ways, each write to its own address, since the reference model takes two
  // equal request frames in one generation for a replay. B's writer sends the reset with
  // register reads behind it, so only one process uses B's USB FIFO.
  txl_writes.delete();
  txl_traffic = 1;
  txl_stopped = 0;
  txl_reset_now = 0;
  txl_reset_done = 0;
  txl_mask = 8'(1 << domain);
  txl_seed = '{61, 62};
  txl_done_monitor();
  fork
    txl_writer(A);
    txl_writer(B);
  join_none

  #(40_000);
  $display("resetting B's %s domain", names[domain]);
  txl_reset_now = 1;
  wait (txl_reset_done);

  // Reads straight across the reset release never return a wrong value. Only a core reset
  // may refuse them, since the host crossing is then inactive.
  if (txl_wrong != 0)
    fail($sformatf("%0d register reads of B returned a wrong ID around the reset", txl_wrong));
  if (txl_refused != 0 && domain != 4)
    fail($sformatf("%0d register reads of B were refused around the reset", txl_refused));
  $display("of 48 register reads around the reset, %0d refused", txl_refused);

  #(100_000);
  txl_traffic = 0;
  wait (txl_stopped == 2);
  foreach (txl_writes[i])
    outcomes[txl_writes[i].board][txl_writes[i].ok]++;
  $display("A writes: %0d good, %0d error; B writes: %0d good, %0d error", outcomes[0][1],
           outcomes[0][0], outcomes[1][1], outcomes[1][0]);

  // recovery
  wait_link(2000, up);
  if (!up)
    fail($sformatf("link did not return after the %s reset", names[domain]));
  fill_memory(A, 32'h0011_0000, 512, 63);
  fill_memory(B, 32'h0021_0000, 512, 64);
  dma(A, 2, 32'h0011_0000, 32'h0310_0000, 4096, 0, 2000, ok_a);
  dma(B, 3, 32'h0021_0000, 32'h0410_0000, 4096, 0, 2000, ok_b);
  if (!ok_a || !ok_b)
    fail("DMA after the reset ended with an error");
  check_memory(B, 32'h0310_0000, 512, 63, "A to B write after the reset");
  check_memory(A, 32'h0410_0000, 512, 64, "B to A write after the reset");

  #(15_000);
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any errors=any");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x03100000 data=%s",
                                pattern_hex(63, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x04100000 data=%s",
                                pattern_hex(64, 0, 512)));
  segment_end();
endtask
`else
task automatic top_reset_domain(input int domain);
  fail($sformatf("top_reset_domain(%0d) shares the watches of top_reset_tx_left, which a netlist build does not have", domain));
endtask
`endif
