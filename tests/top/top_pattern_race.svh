// Pattern RAM writes racing the end of a session. A clears its request and writes one word of a
// TX pattern RAM at once and again every few rows until its lane reads inactive: every write
// before is refused, the first after lands, and B's checkers count no differing byte. Then B
// disarms a checker in a session and writes its RAM the same way. A peer write to
// PATTERN_CTRL is refused.
task automatic pat_race_write(input int board, input bit rx, input int lane, input int word,
                              input int seed, input int active_bit, output int refused,
                              output int late_refusals);
  logic [31:0] value, address;
  logic [63:0] wrong = ~pattern(seed, word);
  bit          ok;
  bit          landed = 0;
  refused = 0;
  late_refusals = 0;
  reg_write(board, PATTERN_ADDR, {19'd0, rx, 3'(lane), 9'(word)});
  reg_write(board, PATTERN_DATA_LO, wrong[31:0]);
  for (int tries = 0; tries < 200 && !landed; tries++) begin
    reg_write_try(board, PATTERN_DATA_HI, wrong[63:32], ok);
    reg_read(board, PATTERN_ADDR, address);
    pat_ctrl(board, value);
    if (ok) begin
      landed = 1;
      // the active state that refused the earlier writes has gone
      if (value[active_bit] || (!rx && value[1:0] != 0))
        fail($sformatf("board %s took a write of its %s RAM of lane %0d while PATTERN_CTRL read %08h",
                       board_name(board), rx ? "checker" : "TX", lane, value));
      if (address[8:0] != 9'(word + 1))
        fail($sformatf("PATTERN_ADDR reads word %0d after the write landed, expected %0d", address[8:0],
                       word + 1));
    end else begin
      refused++;
      if (address[8:0] != 9'(word))
        fail($sformatf("PATTERN_ADDR moved to word %0d on a refused write", address[8:0]));
      if (!value[active_bit] && (rx || value[1:0] == 0))
        late_refusals++;
    end
  end
  if (!landed)
    fail($sformatf("no write of the %s RAM of lane %0d landed after 200 tries", rx ? "checker" : "TX", lane));
  // the word is put back, so the RAM holds its pattern again
  reg_write(board, PATTERN_ADDR, {19'd0, rx, 3'(lane), 9'(word)});
  reg_write(board, PATTERN_DATA_LO, pattern(seed, word) >> 0);
  reg_write(board, PATTERN_DATA_HI, pattern(seed, word) >> 32);
endtask

task automatic top_pattern_race();
  bit          up;
  bit          ok;
  checker_t    readings [8];
  int          lane = $urandom_range(7);
  int          refused, late;
  realtime     took;
  logic [31:0] value;

  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end

  // a peer write to PATTERN_CTRL is refused and starts nothing
  peer_reg_write(B, PATTERN_CTRL, 32'd1, ok);
  pat_ctrl(A, value);
  if (ok || value != 0)
    fail($sformatf("B's write to A's PATTERN_CTRL ended %s and A reads %08h", ok ? "good" : "with an error",
                   value));

  fork
    pat_load_quick(A, 0, 7100, '{0, 300});
    begin
      pat_load_quick(B, 1, 7100, '{0, 300});
      pat_names_reversed(B);
    end
  join

  segment_start("_tx");
  reg_write(B, CHECK_CTRL, 32'hFF);
  #(2.5 * PERIOD_NS);
  reg_write(A, PATTERN_CTRL, 32'd1);
  #(3 * PERIOD_NS);

  // TX RAM: a write while the request is set is refused, then the race at the clear
  reg_write(A, PATTERN_ADDR, {20'd0, 3'(lane), 9'd100});
  reg_write_try(A, PATTERN_DATA_HI, 32'hDEAD_BEEF, ok);
  if (ok)
    fail("A took a TX pattern RAM write while its request was set");
  reg_write(A, PATTERN_CTRL, 32'd0);
  pat_race_write(A, 0, lane, 200 + $urandom_range(250), pat_tx_seed[A][lane], 8 + lane, refused, late);
  $display("TX RAM of lane %0d: %0d writes refused before one landed, %0d of them after PATTERN_CTRL read inactive",
           lane, refused, late);
  if (refused == 0)
    fail("the first write after the request was cleared landed, so the race was not met");
  pat_wait_rx_done(B, 40);
  #(2000);
  for (int p = 0; p < 8; p++) begin
    pat_read_checker(B, p, readings[p]);
    $display("checker of lane %0d: %s", p, checker_text(readings[p]));
    pat_expect_checker(A_TO_B, p, readings[p]);
    if (!checker_clean(readings[p], 3))
      fail($sformatf("checker of lane %0d after the TX RAM race: %s", p, checker_text(readings[p])));
  end
  reg_write(B, CHECK_CTRL, 32'h00);
  pat_expect_patterns(A);
  expect_line(A_TO_B, "option min-pattern-periods=3");
  #(PERIOD_NS);
  segment_end();

  // checker RAM: refused while armed, then disarmed in a session and written until it lands
  segment_start("_rx");
  reg_write(B, CHECK_CTRL, 32'hFF);
  #(2.5 * PERIOD_NS);
  reg_write(A, PATTERN_CTRL, 32'd1);
  #(3 * PERIOD_NS);
  reg_write(B, PATTERN_ADDR, {19'd0, 1'b1, 3'(lane), 9'd50});
  reg_write_try(B, PATTERN_DATA_HI, 32'hDEAD_BEEF, ok);
  if (ok)
    fail("B took a checker RAM write while the checker was armed");
  reg_write(B, CHECK_CTRL, 32'hFF & ~(32'd1 << lane));
  pat_race_write(B, 1, lane, $urandom_range(503), pat_rx_seed[B][lane], 16 + lane, refused, late);
  $display("checker RAM of lane %0d: %0d writes refused after the disarm before one landed", lane, refused);
  #(2 * PERIOD_NS);
  pat_stop(A, 40, took);
  pat_wait_rx_done(B, 40);
  #(2000);
  for (int p = 0; p < 8; p++) begin
    pat_read_checker(B, p, readings[p]);
    $display("second session, checker of lane %0d: %s", p, checker_text(readings[p]));
    // the disarmed checker stopped in mid-session
    pat_expect_checker(A_TO_B, p, readings[p], p == lane ? "partial=1" : "");
    if (p == lane ? readings[p].differ != 0 || readings[p].missing > 63 || readings[p].periods == 0
                  : !checker_clean(readings[p], 5))
      fail($sformatf("checker of lane %0d after the checker RAM race: %s", p, checker_text(readings[p])));
  end
  reg_write(B, CHECK_CTRL, 32'h00);

  pat_expect_patterns(A);
  expect_line(A_TO_B, "option min-pattern-periods=5");
  #(PERIOD_NS);
  segment_end();
endtask
