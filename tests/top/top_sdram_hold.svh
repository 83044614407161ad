// B's sdram domain held in reset while A reads from it; reads issued after the release return
// B's data, never a late reply to an earlier read.
// The reset command pulses the domain for 64 host cycles only, so the testbench forces the input
// of B's sdram reset synchronizer. The target answers TARGET_ERROR at once while its memory port
// is inactive, so no read waits for the response timeout. The hold is kept to 50 us, inside the
// parts' refresh limit, so B's contents stay valid for the reads after it.
`ifndef TB_NO_PROBES
task automatic top_sdram_hold();
  localparam logic [31:0] REMOTE = 32'h0300_0000;
  bit up;
  bit ok;
  int failed_reads = 0;
  realtime held_at;

  for (int k = 0; k < 4; k++)
    fill_memory(B, REMOTE + 32'(k) * 32'h1000, 512, 40 + k);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // a read into A that reaches B while its memory port stays inactive
  force board_b.u_reset.sdram_sync.rst_in = 1'b1;
  held_at = $realtime;
  fork
    begin
      #(50_000);
      release board_b.u_reset.sdram_sync.rst_in;
    end
  join_none
  #(2_000);
  dma(A, 0, 32'h0100_0000, REMOTE, 4096, 1'b1, 400, ok);
  if (ok) fail("a read reported good while B's SDRAM was held in reset");
  else    failed_reads++;
  $display("%0d read ended with an error while B's sdram domain was held in reset", failed_reads);
  wait ($realtime >= held_at + 50_000.0);

  // after the release and the SDRAM re-initialization, the same reads return B's data
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come back after the sdram reset");
    return;
  end
  #(20_000);
  for (int k = 0; k < 4; k++) begin
    dma(A, k, 32'h0110_0000 + 32'(k) * 32'h1000, REMOTE + 32'(k) * 32'h1000, 4096, 1'b1, 3000, ok);
    if (!ok) fail($sformatf("read %0d after the release ended with an error", k));
    check_memory(A, 32'h0110_0000 + 32'(k) * 32'h1000, 512, 40 + k,
                 $sformatf("read %0d after the release", k));
  end
endtask
`else
task automatic top_sdram_hold();
  fail("top_sdram_hold watches signals inside the image, which a netlist build does not have");
endtask
`endif
