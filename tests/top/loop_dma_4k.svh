// 4 KB writes over the loop and their reads back, one to the last 4 KB of the SDRAM, each with its
// source apart from its destination and compared byte for byte.
task automatic loop_dma_4k();
  bit up;

  segment_start("");
  loop_bench();
  loop_power_up(up);
  if (!up) begin
    segment_end();
    return;
  end
  loop_transfer(32'h4D4A_0001, 32'h0001_0000, 32'h0FFF_F000, 32'h0050_0000, "last 4 KB");
  loop_transfer(32'h4D4A_0002, 32'h0002_0000, 32'h0040_0000, 32'h0060_0000, "middle");

  #(15_000);
  loop_expect_transfer(32'h4D4A_0001, 32'h0001_0000, 32'h0FFF_F000);
  loop_expect_transfer(32'h4D4A_0002, 32'h0002_0000, 32'h0040_0000);
  expect_line(A_TO_B, "option tx-start=1");
  loop_expect_quiet_b();
  segment_end();
  claims_summary();
endtask
