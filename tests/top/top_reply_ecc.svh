// A double-bit error in B's read-reply buffer after the reply header has left: A's read ends with
// an error well inside the timeout, nothing of it reaches A's memory, and a later read is exact.
// The testbench flips two stored bits of one reply word through the design hierarchy, so the test
// needs the probes and fails without them.
task automatic top_reply_ecc();
  localparam logic [31:0] REMOTE = 32'h0280_0000;
  localparam logic [31:0] LOCAL  = 32'h0180_0000;
  localparam logic [31:0] LATER  = 32'h0181_0000;
  localparam int          BAD_BEAT = 200;
  bit          up;
  bit          ok;
  logic [31:0] value;
  realtime     started;
  realtime     took;

  segment_start("");
  fill_memory(B, REMOTE, 512, 61);
  fill_memory(A, LOCAL, 512, 62);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end

`ifdef TB_PROBES
  // corrupt beat BAD_BEAT of the reply slot once its header has gone to framer TX
  fork
    begin
      logic [11:0] word;
      do @(negedge board_b.u_subsystem.clk_core);
      while (!(board_b.u_subsystem.u_target.tgt_tx_valid && board_b.u_subsystem.u_target.tgt_tx_ready));
      word = {board_b.u_subsystem.u_target.head, 9'(BAD_BEAT)};
      board_b.u_subsystem.u_target.u_reply_buffer.mem[word][9] =
        ~board_b.u_subsystem.u_target.u_reply_buffer.mem[word][9];
      board_b.u_subsystem.u_target.u_reply_buffer.mem[word][44] =
        ~board_b.u_subsystem.u_target.u_reply_buffer.mem[word][44];
      $display("flipped bits 9 and 44 of reply buffer word %03h at %0t", word, $realtime);
    end
  join_none
`else
  fail("top_reply_ecc needs the design probes, which TB_NO_PROBES leaves out");
`endif

  started = $realtime;
  dma(A, 0, LOCAL, REMOTE, 4096, 1'b1, 2000, ok);
  took = $realtime - started;
  $display("read with the bad reply word ended after %0.1f us, ok %0d", took / 1000.0, ok);
  if (ok) fail("a read whose reply word was uncorrectable ended good");
  if (took > 200_000.0) fail($sformatf("the read took %0.1f us to end, not at once", took / 1000.0));
  check_memory(A, LOCAL, 512, 62, "local buffer of the failed read");

  reg_read(B, 12'h017, value);
  if (value != 1) fail($sformatf("B counted %0d uncorrectable words, expected 1", value));
  reg_read(A, 12'h015, value);
  if (value != 0) fail($sformatf("A counted %0d timeouts, expected 0", value));
  reg_read(A, 12'h012, value);
  if (value != 0) fail($sformatf("A counted %0d malformed frames, expected 0", value));

  dma(A, 1, LATER, REMOTE, 4096, 1'b1, 2000, ok);
  if (!ok) fail("the later read ended with an error");
  check_memory(A, LATER, 512, 61, "later read");

  // The later read reuses tag 0 in the same generation, so its request repeats the first one.
  #(15_000);
  for (int k = 0; k < 2; k++)
    expect_line(A_TO_B, $sformatf("expect MEM_REQ READ status=OK len=512 addr=0x%08h", REMOTE));
  expect_line(A_TO_B, "option duplicates=1");
  expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x%08h aborted=1 data=%s",
                                REMOTE, pattern_hex(61, 0, BAD_BEAT)));
  expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x%08h data=%s",
                                REMOTE, pattern_hex(61, 0, 512)));
  for (int d = 0; d < 2; d++)
    expect_line(d, "option tx-start=1");
  segment_end();
endtask
