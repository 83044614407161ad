// B's sdram reset with a command behind it in the same USB write, then the same reset under reads.
`ifndef TB_NO_PROBES
task automatic top_reset_sdram_batch();
  localparam logic [31:0] SCRATCH_VALUE = 32'h0BA7_C400;
  // The address bytes 0x10, 0x44 and 0x03 would ask for the core, rx_lane_left and both
  // tx_lane sides if they were taken for a reset mask.
  logic [11:0] addresses [3] = '{12'h010, 12'h044, 12'h003};
  bit          up;
  logic [31:0] expected;
  logic [31:0] value;
  logic [31:0] bond_losses [2];
  logic [31:0] generation [2];
  logic [7:0]  reply [$];

  segment_start("");
  sdram_reset_fill();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end
  reg_write(B, 12'h001, SCRATCH_VALUE);
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h011, bond_losses[b]);
    reg_read(b, 12'h004, generation[b]);
  end
  sdram_link_watch();

  // RESET AND READ IN ONE WRITE
  foreach (addresses[i]) begin
    string what = $sformatf("sdram reset and read of %03h in one write", addresses[i]);
    reg_read(B, addresses[i], expected);
    sdram_pulse_start();
    usb_raw(B, '{8'h58, 8'h20, 8'h52, addresses[i][7:0], {4'h0, addresses[i][11:8]}}, 6, reply);
    #(3000);
    sdram_pulse_check(what);
    value = {reply[5], reply[4], reply[3], reply[2]};
    if (reply[0] != 8'h06)
      fail($sformatf("%s: reset answered %02h", what, reply[0]));
    if (reply[1] != 8'h06 || value != expected)
      fail($sformatf("%s: read answered %02h %08h, expected 06 %08h", what, reply[1], value, expected));
    reg_read(B, 12'h001, value);
    if (value != SCRATCH_VALUE)
      fail($sformatf("%s: SCRATCH reads %08h, expected %08h", what, value, SCRATCH_VALUE));
  end

  // RESET, WRITE AND READ IN ONE WRITE
  begin
    string what = "sdram reset, SCRATCH write and read in one write";
    sdram_pulse_start();
    usb_raw(B, '{8'h58, 8'h20, 8'h57, 8'h01, 8'h00, 8'h44, 8'h33, 8'h22, 8'h11, 8'h52, 8'h01, 8'h00}, 7, reply);
    #(3000);
    sdram_pulse_check(what);
    value = {reply[6], reply[5], reply[4], reply[3]};
    if (reply[0] != 8'h06 || reply[1] != 8'h06 || reply[2] != 8'h06 || value != 32'h1122_3344)
      fail($sformatf("%s: answered %02h, %02h, %02h %08h, expected 06, 06, 06 11223344", what, reply[0],
                     reply[1], reply[2], value));
  end

  if (sdram_link_fell)
    fail("link_up fell during the batched sdram resets");
  sdram_reset_watch = 0;
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h011, value);
    if (value != bond_losses[b])
      fail($sformatf("board %s counted %0d bond losses in the batched resets", board_name(b), value - bond_losses[b]));
    reg_read(b, 12'h004, value);
    if (value != generation[b])
      fail($sformatf("board %s generation moved from %0d to %0d in the batched resets", board_name(b),
                     generation[b], value));
  end

  // READS ACROSS THE RESET
  if (!$test$plusargs("batch_only"))
    sdram_reset_traffic(1);

  #(15_000);
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any errors=any");
  segment_end();
endtask
`else
task automatic top_reset_sdram_batch();
  fail("top_reset_sdram_batch watches signals inside the image, which a netlist build does not have");
endtask
`endif
