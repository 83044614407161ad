// A truncated host request is dropped after the inter-byte timeout, and unused CTL_CMD codes end at once.
task automatic top_host_protocol();
  bit          up;
  bit          ok;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] timeout_cycles;
  logic [31:0] sent_before, malformed_before, timeouts_before;
  int          replies_before;
  realtime     started;
  int          gap_us = 150;

  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  reg_write(A, 12'h001, 32'h5A5A_0001);

  // TRUNCATED REQUEST
  // A register write stops after its first data byte. The bridge must drop it without a reply
  // once 136.5 us pass, and the next requests must be parsed from their command bytes.
  // +host_gap_us=100 resumes inside the timeout, to see the checks fail.
  void'($value$plusargs("host_gap_us=%d", gap_us));
  usb_claim(A);
  replies_before = usb_a.bytes_from_board;
  usb_a.send(8'h57);
  usb_a.send(8'h01);
  usb_a.send(8'h00);
  usb_a.send(8'hEE);
  while (usb_a.to_board.size() != 0) @(posedge usb_a.clkout);
  #(gap_us * 1000.0);
  if (usb_a.bytes_from_board != replies_before)
    fail($sformatf("%0d reply bytes to a truncated write", usb_a.bytes_from_board - replies_before));
  usb_a.reg_read(12'h001, value, ok);
  if (!ok || value != 32'h5A5A_0001)
    fail($sformatf("read after a truncated write: %s %08h, expected ACK and 5a5a0001",
                   ok ? "ACK" : "NAK", value));
  usb_a.reg_write(12'h001, 32'hC0DE_0123, ok);
  if (!ok)
    fail("write after a truncated write refused");
  usb_a.reg_read(12'h001, value, ok);
  if (!ok || value != 32'hC0DE_0123)
    fail($sformatf("SCRATCH reads %s %08h after the write, expected ACK and c0de0123",
                   ok ? "ACK" : "NAK", value));
  usb_release(A);

  // UNUSED CONTROL CODES
  // Each must end with done and error long before the response timeout, and nothing may reach
  // the peer, whose malformed-frame counter would count it.
  reg_read(A, 12'h005, timeout_cycles);
  for (int code = 5; code < 8; code++) begin
    reg_read(A, 12'h019, sent_before);
    reg_read(A, 12'h015, timeouts_before);
    reg_read(B, 12'h012, malformed_before);
    reg_write(A, 12'h063, 32'h6);
    started = $realtime;
    reg_write(A, 12'h062, code);
    reg_read(A, 12'h063, status);
    if (status[2:0] != 3'b110)
      fail($sformatf("CTL_STATUS %08h at the first read after CTL_CMD %0d, expected done and error",
                     status, code));
    if ($realtime - started > timeout_cycles * 20.0 / 10)
      fail($sformatf("CTL_CMD %0d took %0.1f us to end, against a timeout of %0.1f us", code,
                     ($realtime - started) / 1000.0, timeout_cycles * 20.0 / 1000.0));
    reg_read(A, 12'h062, value);
    if (value != code)
      fail($sformatf("CTL_CMD reads %0d after a write of %0d", value, code));
    #(20_000);
    reg_read(A, 12'h019, value);
    if (value != sent_before)
      fail($sformatf("A sent %0d frames for CTL_CMD %0d", value - sent_before, code));
    reg_read(B, 12'h012, value);
    if (value != malformed_before)
      fail($sformatf("B counted %0d malformed frames after CTL_CMD %0d", value - malformed_before, code));
    reg_read(A, 12'h015, value);
    if (value != timeouts_before)
      fail($sformatf("A counted %0d timeouts after CTL_CMD %0d", value - timeouts_before, code));
    $display("CTL_CMD %0d ended with CTL_STATUS %08h after %0.2f us", code, status,
             ($realtime - started) / 1000.0);
  end
  reg_write(A, 12'h063, 32'h6);

  // a valid control request still completes
  peer_reg_read(A, 12'h000, value, ok);
  if (!ok || value != 32'hC2C0_0100)
    fail($sformatf("peer read of B's ID after the unused codes: %s %08h", ok ? "done" : "error", value));
endtask
