// The looped board comes up from power-up alone, on the reversed cable with skew, and stays up.
task automatic loop_bringup();
  bit          up;
  bit          stayed = 1;
  logic [31:0] status;
  logic [31:0] value;
  logic [31:0] losses [2];
  realtime     window_end;

  segment_start("");
  loop_bench();
  loop_power_up(up);
  if (!up) begin
    segment_end();
    return;
  end

  // every lane in the bond under the name of the TX lane that the reversed cable brings to it
  reg_read(A, LINK_STATUS, status);
  claim(status[2], $sformatf("A reads link up in LINK_STATUS %08h", status));
  for (int p = 0; p < 8; p++) begin
    reg_read(A, 12'h100 + 12'(8 * p), value);
    claim(value[2:0] == 3'b111 && value[6:4] == 3'(7 - p) && !value[8],
          $sformatf("lane %0d locked, qualified and in the bond as lane %0d (LANE_STATE %03h)", p, 7 - p, value));
  end
  reg_read(B, LINK_STATUS, status);
  claim(!status[2], $sformatf("B, whose receive pins are held low, has no link (LINK_STATUS %08h)", status));

  // 100 us with no fall and no bond loss
  reg_read(A, REG_BOND_LOSSES, losses[0]);
  window_end = $realtime + 100_000.0;
  while ($realtime < window_end) begin
    stayed &= led_a[0];
    #(100);
  end
  reg_read(A, REG_BOND_LOSSES, losses[1]);
  claim(stayed && losses[1] == losses[0], $sformatf("link_up stays high for 100 us with %0d bond losses",
                                                    losses[1] - losses[0]));

  expect_line(A_TO_B, "option tx-start=1");
  loop_expect_quiet_b();
  segment_end();
  claims_summary();
endtask
