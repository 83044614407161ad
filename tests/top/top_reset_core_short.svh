// B's core reset while a write runs each way, kept short for CI: both transfers end without a good
// status, the peer's bond drops and forms again, and the next writes are exact.
`ifndef TB_NO_PROBES
task automatic top_reset_core_short();
  bit          up;
  bit          ok_a, ok_b;
  logic [31:0] status;
  logic [31:0] value;
  logic [31:0] generation [2];
  realtime     fall = 0;
  realtime     reset_end = 0;

  segment_start("");
  fill_memory(A, 32'h0010_0000, 512, 131);
  fill_memory(B, 32'h0020_0000, 512, 132);
  fill_memory(A, 32'h0011_0000, 512, 133);
  fill_memory(B, 32'h0021_0000, 512, 134);
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end
  for (int b = 0; b < 2; b++)
    reg_read(b, 12'h004, generation[b]);
  fork
    begin
      @(negedge board_a.u_subsystem.link_up);
      fall = $realtime;
    end
    begin
      @(posedge board_b.rst_core);
      @(negedge board_b.rst_core);
      reset_end = $realtime;
    end
  join_none

  // B's transfer is not polled across its reset, so no access of B's is pending then
  reg_write(B, 12'h048, 32'h0020_0000);
  reg_write(B, 12'h049, 32'h0400_0000);
  reg_write(B, 12'h04A, 4096);
  reg_write(B, 12'h04B, 32'h1);
  fork
    dma(A, 0, 32'h0010_0000, 32'h0300_0000, 4096, 0, 1000, ok_a);
    begin
      #(8000);
      $display("resetting B's core at %0t", $realtime);
      domain_reset(B, 8'h10);
    end
  join

  // B's channel was cleared by the reset, without a done bit
  #(5000);
  reg_read(B, 12'h04C, status);
  reg_read(B, 12'h048, value);
  $display("B's channel 1 after its core reset: STATUS %08h, LOCAL_ADDR %08h; A's write %s; link_up fell on A %.2f us after B's reset ended",
           status, value, ok_a ? "good" : "error", (fall - reset_end) / 1000.0);
  if (status[2:0] != 3'b000 || value != 0)
    fail("B's channel 1 did not return to its reset state");
  if (ok_a)
    fail("A's write in flight at B's core reset ended good");
  if (reset_end == 0 || fall == 0)
    fail("B's core reset or A's link fall was not seen");

  // recovery, and the generations advanced
  wait_link(200, up);
  if (!up) begin
    fail("link did not return after B's core reset");
    segment_end();
    return;
  end
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h004, value);
    if (value == generation[b])
      fail($sformatf("board %s generation did not advance", board_name(b)));
  end
  fork
    dma(A, 2, 32'h0011_0000, 32'h0310_0000, 4096, 0, 1000, ok_a);
    dma(B, 3, 32'h0021_0000, 32'h0410_0000, 4096, 0, 1000, ok_b);
  join
  if (!ok_a || !ok_b)
    fail("a write after B's core reset ended with an error");
  check_memory(B, 32'h0310_0000, 512, 133, "A to B write after the reset");
  check_memory(A, 32'h0410_0000, 512, 134, "B to A write after the reset");

  #(12_000);
  // B's lanes restart at its core reset, which can cut a block on the wire
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any");
  expect_line(A_TO_B, "option errors=0");
  expect_line(B_TO_A, "option min-epochs=2 errors=any");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x03100000 data=%s",
                                pattern_hex(133, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x04100000 data=%s",
                                pattern_hex(134, 0, 512)));
  segment_end();
endtask
`else
task automatic top_reset_core_short();
  fail("top_reset_core_short watches signals inside the image, which a netlist build does not have");
endtask
`endif
