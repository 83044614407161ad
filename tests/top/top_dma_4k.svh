// 4 KB DMA writes each way and reads back, one of them at the last 4 KB of the SDRAM.
task automatic top_dma_4k();
  localparam logic [31:0] DEEP = 32'h0FFF_F000;
  bit          up;
  bit          ok;
  logic [31:0] status;

  segment_start("");
  fill_memory(A, 32'h0001_0000, 512, 11);
  fill_memory(B, 32'h0002_0000, 512, 22);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end

  // A go with LENGTH 12 is refused, and the next go of that channel is written over its end
  dma(A, 0, 32'h0001_0000, DEEP, 12, 0, 2000, ok);
  reg_read(A, 12'h044, status);
  if (status[2:0] != 3'b110)
    fail($sformatf("A's channel 0 shows STATUS %03b after a go with LENGTH 12, expected done and error",
                   status[2:0]));

  // A writes B's deep address, B writes A
  dma(A, 0, 32'h0001_0000, DEEP, 4096, 0, 2000, ok);
  if (!ok) fail("DMA write from A to B's last 4 KB ended with an error");
  check_memory(B, DEEP, 512, 11, "A to B write at the last 4 KB");
  dma(B, 1, 32'h0002_0000, 32'h0040_0000, 4096, 0, 2000, ok);
  if (!ok) fail("DMA write from B to A ended with an error");
  check_memory(A, 32'h0040_0000, 512, 22, "B to A write");

  // read back into other local buffers
  dma(A, 2, 32'h0050_0000, DEEP, 4096, 1, 2000, ok);
  if (!ok) fail("DMA read by A of B's last 4 KB ended with an error");
  check_memory(A, 32'h0050_0000, 512, 11, "A read back from B's last 4 KB");
  dma(B, 3, 32'h0060_0000, 32'h0040_0000, 4096, 1, 2000, ok);
  if (!ok) fail("DMA read by B from A ended with an error");
  check_memory(B, 32'h0060_0000, 512, 22, "B read back from A");

  #(15_000);
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x%08h data=%s", DEEP,
                                pattern_hex(11, 0, 512)));
  expect_line(B_TO_A, $sformatf("expect MEM_RSP WRITE_ACK status=OK len=512 addr=0x%08h", DEEP));
  expect_line(B_TO_A, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x00400000 data=%s",
                                pattern_hex(22, 0, 512)));
  expect_line(A_TO_B, "expect MEM_RSP WRITE_ACK status=OK len=512 addr=0x00400000");
  expect_line(A_TO_B, $sformatf("expect MEM_REQ READ status=OK len=512 addr=0x%08h", DEEP));
  expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x%08h data=%s",
                                DEEP, pattern_hex(11, 0, 512)));
  expect_line(B_TO_A, "expect MEM_REQ READ status=OK len=512 addr=0x00400000");
  expect_line(A_TO_B, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x00400000 data=%s",
                                pattern_hex(22, 0, 512)));
  for (int d = 0; d < 2; d++)
    expect_line(d, "option tx-start=1");
  segment_end();
endtask
