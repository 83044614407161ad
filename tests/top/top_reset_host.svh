// B's host domain reset during a register read: the next read returns its own value.
// The host domain has no bit in the reset command, so the testbench forces B's host reset net
// for 64 host cycles, as the reset controller would drive it.
`ifndef TB_NO_PROBES
task automatic top_reset_host();
  bit          up;
  bit          ok;
  logic [31:0] value;
  logic [31:0] bond_losses;
  int          replies_seen = 0;
  int          late = 0;

  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  reg_read(B, 12'h011, bond_losses);

  // The reset lands a few core cycles after the read reaches the register bus, or just after
  // its response leaves it, so the response is in the crossing or in the bridge.
  for (int k = 0; k < 10; k++) begin
    logic [31:0] scratch = 32'h5A00_0000 + 32'h0101 * k;
    int          delay = k % 5;
    bit          at_response = k >= 5;
    logic [7:0]  byte_value;
    bit          got;
    realtime     released;
    int          stale_bytes;

    reg_write(B, 12'h001, scratch);
    usb_b.send(8'h52);
    usb_b.send(8'h01);
    usb_b.send(8'h00);
    if (at_response)
      @(posedge board_b.host_reg_rsp_valid);
    else
      @(posedge board_b.host_reg_req_valid);
    repeat (delay) @(posedge board_b.u_subsystem.clk_core);
    // +no_host_reset leaves the cut read's reply in place, to see the check fail
    if (!$test$plusargs("no_host_reset"))
      force board_b.rst_host = 1'b1;
    repeat (64) @(posedge usb_b.clkout);

    // what the bridge sent before the reset is thrown away; the next read is queued so that
    // the bridge finds it in the first cycle after the reset ends
    stale_bytes = usb_b.from_board.size();
    if (!$test$plusargs("no_host_reset"))
      usb_b.flush_replies();
    fork
      begin
        @(posedge usb_b.clkout);
        if (!$test$plusargs("no_host_reset"))
          release board_b.rst_host;
        released = $realtime;
      end
    join_none
    usb_b.reg_read(12'h000, value, ok);
    if (!ok || value != 32'hC2C0_0100)
      fail($sformatf("round %0d: first read after the host reset returned %s %08h, expected ACK and the ID",
                     k, ok ? "ACK" : "NAK", value));
    if (value == scratch)
      late++;
    reg_read(B, 12'h001, value);
    if (value != scratch)
      fail($sformatf("round %0d: SCRATCH reads %08h after the host reset, expected %08h", k, value, scratch));
    $display("round %0d: reset %0d core cycles after the %s, %0d reply bytes before it, next read %08h",
             k, delay, at_response ? "response" : "request", stale_bytes, value);
    replies_seen += stale_bytes;
  end
  if (late != 0)
    fail($sformatf("%0d reads returned the value of the read cut by the reset", late));

  // the core and the link are not affected
  reg_read(B, 12'h011, value);
  if (value != bond_losses)
    fail($sformatf("B counted %0d bond losses across host resets", value - bond_losses));
  reg_read(B, 12'h002, value);
  if (!value[2])
    fail($sformatf("link_up low after the host resets, LINK_STATUS %08h", value));
endtask
`else
task automatic top_reset_host();
  fail("top_reset_host watches signals inside the image, which a netlist build does not have");
endtask
`endif
