// Commands waiting in B's USB FIFO as B's host reset ends are taken in the first host cycle after
// it and served exactly, after power-on and after a forced host reset.
//
// The host bridge is the one port that the pins reach in its first cycle. The others are left to
// their unit tests. The register bus sits behind the host crossing, which becomes active some core
// cycles after a core reset ends, so the test only reports how soon a waiting access gets there
// (tests/unit/memhost/tb_regbank.sv takes a request in the first cycle). The memory port is driven
// by the target and initiator inside the core and has no pin (tb_arbiter.sv and tb_sdram.sv). The
// lane model drives every receive lane in every cycle, so each lane reset test already presents
// data in the first cycle after the reset, and the transmit lanes take nothing from the pins.
`ifndef TB_NO_PROBES
int fcy_oe_cycle;
int fcy_rd_cycle;

// Hold B's host reset for 64 host cycles while the FIFO chip already holds a command, queued
// early cycles before the reset ends, and watch the bridge's strobes around the release.
task automatic fcy_forced_round(input int early, input logic [7:0] bytes [$], output logic rxf_at_first);
  int unsigned taken = usb_b.bytes_to_board;
  force board_b.rst_host = 1'b1;
  for (int j = 1; j <= 64; j++) begin
    @(posedge usb_b.clkout);
    if (j >= 3 && (b_usb_rd_n !== 1'b1 || b_usb_wr_n !== 1'b1 || b_usb_oe_n !== 1'b1))
      fail($sformatf("B's USB strobes RD# %b WR# %b OE# %b in host reset cycle %0d", b_usb_rd_n, b_usb_wr_n,
                     b_usb_oe_n, j));
    @(negedge usb_b.clkout);
    if (j == 64 - early)
      foreach (bytes[i]) usb_b.send(bytes[i]);
    if (j == 64)
      release board_b.rst_host;
  end
  if (usb_b.bytes_to_board != taken)
    fail($sformatf("B's host bridge took %0d bytes while in reset", usb_b.bytes_to_board - taken));

  // the first host clock after the reset, and the strobes in the cycles after it
  @(posedge usb_b.clkout);
  rxf_at_first = !b_usb_rxf_n;
  fcy_oe_cycle = -1;
  fcy_rd_cycle = -1;
  for (int k = 0; k < 12; k++) begin
    @(negedge usb_b.clkout);
    if (fcy_oe_cycle < 0 && !b_usb_oe_n) fcy_oe_cycle = k;
    if (fcy_rd_cycle < 0 && !b_usb_rd_n) fcy_rd_cycle = k;
    @(posedge usb_b.clkout);
  end
endtask

task automatic fcy_receive(input int count, output logic [7:0] reply, output logic [31:0] value, output bit got);
  value = 0;
  usb_b.receive(reply, got);
  for (int i = 0; i < count - 1; i++) begin
    logic [7:0] data_byte;
    bit         more;
    usb_b.receive(data_byte, more);
    value[8 * i +: 8] = data_byte;
    got &= more;
  end
endtask

task automatic top_first_cycle();
  int          offsets [3] = '{16, 1, 0};
  bit          up;
  bit          got;
  bit          ok_a, ok_b;
  logic [7:0]  reply;
  logic [31:0] value;
  logic        rxf_at_first;
  realtime     host_release = 0;
  realtime     first_edge = 0;
  realtime     core_release = 0;
  realtime     first_request = 0;
  int          oe_cycle = -1;

  // POWER-ON
  // A read of the ID waits in B's FIFO chip from the start, so RXF# is low through the whole
  // power-on reset and in the first host cycle after it.
  fork
    begin
      @(negedge board_b.rst_host);
      host_release = $realtime;
      @(posedge usb_b.clkout);
      first_edge = $realtime;
      rxf_at_first = !b_usb_rxf_n;
      for (int k = 0; k < 12 && oe_cycle < 0; k++) begin
        @(negedge usb_b.clkout);
        if (!b_usb_oe_n) oe_cycle = k;
        @(posedge usb_b.clkout);
      end
    end
  join_none
  usb_b.send(8'h52);
  usb_b.send(8'h00);
  usb_b.send(8'h00);
  segment_start("");
  fill_memory(A, 32'h0010_0000, 512, 151);
  fill_memory(B, 32'h0020_0000, 512, 152);
  power_up();
  fcy_receive(5, reply, value, got);
  if (host_release == 0)
    fail("B's host reset was never seen to end");
  $display("power-on: RXF# %s at B's first host clock after the reset, OE# low after edge %0d, reply %02h %08h",
           rxf_at_first ? "low" : "high", oe_cycle, reply, value);
  if (!rxf_at_first)
    fail("the FIFO chip did not offer the waiting byte at the first host clock after power-on");
  if (oe_cycle != 0)
    fail($sformatf("B's host bridge enabled the FIFO's output %0d cycles after its first, not in it", oe_cycle));
  if (!got || reply != 8'h06 || value != 32'hC2C0_0100)
    fail($sformatf("read waiting at power-on answered %02h %08h, expected ACK and the ID", reply, value));

  wait_link(2000, up);
  if (!up)
    fail("link did not come up both ways");

  // FORCED HOST RESET
  // The reset command has no bit for the host domain, so the testbench forces B's host reset
  // net, as the reset controller drives it at power-on. The command reaches the chip 16 cycles,
  // 1 cycle or 0 cycles before the release, so RXF# falls during the reset, at its last edge or
  // at the first edge after it. RXF# passes one input register, so the bridge acts on it in the
  // cycle after the edge that took it. Writes and reads of SCRATCH are both tried.
  for (int round = 0; round < 6; round++) begin
    int          early = offsets[round % 3];
    bit          write = round >= 3;
    logic [31:0] scratch = 32'h0F1C_0000 + 32'h0101 * round;
    logic [7:0]  bytes [$];

    bytes.push_back(write ? 8'h57 : 8'h52);
    bytes.push_back(8'h01);
    bytes.push_back(8'h00);
    if (write)
      for (int i = 0; i < 4; i++) bytes.push_back(scratch[8 * i +: 8]);
    if (!write)
      reg_write(B, 12'h001, scratch);
    usb_claim(B);
    fcy_forced_round(early, bytes, rxf_at_first);
    fcy_receive(write ? 1 : 5, reply, value, got);
    usb_release(B);
    $display("round %0d: %s queued %0d cycles before the release, RXF# %s at the first host clock, OE# low after edge %0d, RD# after edge %0d, reply %02h %08h",
             round, write ? "write" : "read", early, rxf_at_first ? "low" : "high", fcy_oe_cycle, fcy_rd_cycle,
             reply, value);
    if (rxf_at_first != (early > 0))
      fail($sformatf("round %0d: RXF# %s at the first host clock, the FIFO model did not follow the queue",
                     round, rxf_at_first ? "low" : "high"));
    if (fcy_oe_cycle != (early >= 2 ? 0 : 2 - early))
      fail($sformatf("round %0d: OE# fell after edge %0d, expected %0d", round, fcy_oe_cycle,
                     early >= 2 ? 0 : 2 - early));
    if (fcy_rd_cycle < 0)
      fail($sformatf("round %0d: the first byte after the reset was not taken", round));
    if (!got || reply != 8'h06 || (!write && value != scratch))
      fail($sformatf("round %0d: answered %02h %08h, expected ACK%s", round, reply, value,
                     write ? "" : $sformatf(" and %08h", scratch)));
    if (write) begin
      reg_read(B, 12'h001, value);
      if (value != scratch)
        fail($sformatf("round %0d: SCRATCH reads %08h after the write taken at the reset end", round, value));
    end
  end

  // CORE RESET
  // A read queued behind the reset command waits for the host crossing and is served from the
  // reset register bank, never with the value from before.
  reg_write(B, 12'h001, 32'h0F1C_00FF);
  fork
    begin
      @(negedge board_b.rst_core);
      core_release = $realtime;
      while (first_request == 0 && $realtime < core_release + 50_000.0) begin
        @(posedge board_b.u_subsystem.clk_core);
        if (board_b.host_reg_req_valid && board_b.host_reg_req_ready)
          first_request = $realtime;
      end
    end
  join_none
  usb_claim(B);
  usb_b.send(8'h58);
  usb_b.send(8'h10);
  usb_b.send(8'h52);
  usb_b.send(8'h01);
  usb_b.send(8'h00);
  fcy_receive(1, reply, value, got);
  if (!got || reply != 8'h06)
    fail("B did not acknowledge the core reset");
  fcy_receive(5, reply, value, got);
  usb_release(B);
  if (core_release == 0 || first_request == 0)
    fail("the core reset or the access after it was not seen");
  else
    $display("core reset: the waiting read reached B's register bus %0d core cycles after the reset ended, reply %02h %08h",
             int'((first_request - core_release) / 20.0), reply, value);
  if (!got || (reply == 8'h06 && value != 0) || (reply != 8'h06 && reply != 8'h15))
    fail($sformatf("read behind the core reset answered %02h %08h, expected SCRATCH's reset value or NAK",
                   reply, value));
  reg_read(B, 12'h001, value);
  if (value != 0)
    fail($sformatf("SCRATCH reads %08h after the core reset", value));

  // the link returns after B's core reset and carries exact writes
  wait_link(1000, up);
  if (!up)
    fail("link did not return after B's core reset");
  dma(A, 0, 32'h0010_0000, 32'h0310_0000, 4096, 0, 2000, ok_a);
  dma(B, 1, 32'h0020_0000, 32'h0410_0000, 4096, 0, 2000, ok_b);
  if (!ok_a || !ok_b)
    fail("a write after B's core reset ended with an error");
  check_memory(B, 32'h0310_0000, 512, 151, "A to B write after the core reset");
  check_memory(A, 32'h0410_0000, 512, 152, "B to A write after the core reset");

  #(15_000);
  // B's lanes restart at its core reset, which can cut a block on the wire
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 malformed=0");
  expect_line(A_TO_B, "option errors=0");
  expect_line(B_TO_A, "option min-epochs=2 errors=any");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x03100000 data=%s",
                                pattern_hex(151, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x04100000 data=%s",
                                pattern_hex(152, 0, 512)));
  segment_end();
endtask
`else
task automatic top_first_cycle();
  fail("top_first_cycle watches signals inside the image, which a netlist build does not have");
endtask
`endif
