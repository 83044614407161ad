// Testbench for the receive lane payload checker, driven with RX lane FIFO entries.
`timescale 1ps/1ps
module tb_pattern_check;
  import c2c_pkg::*;

  logic clk = 1'b0;        // lane clock, 100 MHz
  logic core_clk = 1'b0;   // core clock, 50 MHz, for the arm bit and the name
  logic rst = 1'b1;

  always #5000 clk = !clk;
  always #10000 core_clk = !core_clk;

  logic        block_valid = 1'b0;
  logic [68:0] block_entry = '0;
  logic        locked = 1'b0;
  logic        arm = 1'b0;
  logic [2:0]  expected_name = 3'd5;
  logic        active, in_period;
  logic        pattern_rd_en;
  logic [8:0]  pattern_rd_addr;
  logic [63:0] pattern_rd_data;
  logic [47:0] bytes_compared;
  logic [31:0] bytes_differ, missing_blocks, misrouted_periods, periods_checked;
  logic        first_valid;
  logic [8:0]  first_index;
  logic [63:0] first_xor;

  // PATTERN RAM, loaded from the core side
  logic        ram_wr_en = 1'b0;
  logic [8:0]  ram_wr_addr = '0;
  logic [63:0] ram_wr_data = '0;

  c2c_sram_2p #(.DEPTH(512), .WIDTH(64)) u_ram (
    .wr_clk(core_clk), .wr_en(ram_wr_en), .wr_addr(ram_wr_addr), .wr_data(ram_wr_data),
    .rd_clk(clk), .rd_en(pattern_rd_en), .rd_addr(pattern_rd_addr), .rd_data(pattern_rd_data)
  );

  c2c_pattern_check dut (.*);

  // RESULTS
  localparam string BENCH = "check";
  `include "step_results.svh"

  // PATTERN
  function automatic logic [63:0] word_of(input int seed, input int index);
    logic [63:0] x;
    x = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(index) * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 32);
  endfunction

  localparam int SEED = 77;

  task automatic load_ram(input int seed);
    for (int i = 0; i < 512; i++) begin
      @(posedge core_clk);
      ram_wr_en <= 1'b1;
      ram_wr_addr <= 9'(i);
      ram_wr_data <= word_of(seed, i);
    end
    @(posedge core_clk);
    ram_wr_en <= 1'b0;
  endtask

  // BLOCKS AS THE RX PCS WRITES THEM
  // One entry every 16 or 17 lane cycles, as 66 bits arrive 4 a cycle.
  bit qualified = 1'b1;
  int gap_phase = 0;

  task automatic send(input logic [65:0] blk, input logic sync_bad = 1'b0);
    logic marker_ok = marker_valid(blk);
    @(posedge clk);
    block_valid <= 1'b1;
    block_entry <= {qualified, marker_ok, sync_bad, blk};
    @(posedge clk);
    block_valid <= 1'b0;
    repeat (14 + gap_phase) @(posedge clk);
    gap_phase ^= 1;
  endtask

  function automatic logic [65:0] marker(input int name, input int seq, input bit flag);
    return marker_block(3'(name), 3'(seq), 1'b1, flag);
  endfunction

  function automatic logic [65:0] data(input logic [63:0] payload);
    return {payload, SYNC_DATA};
  endfunction

  function automatic logic [65:0] idle();
    return ctrl_block(TYPE_IDLE, 56'h2);
  endfunction

  // A flagged marker of name and sequence count, then blocks first to last of its period with
  // the right pattern words.
  task automatic period(input int name, input int seq, input int first = 0, input int last = 62,
                        input bit flag = 1'b1);
    if (first == 0)
      send(marker(name, seq, flag));
    for (int n = first; n <= last; n++)
      send(data(word_of(SEED, seq * 63 + n)));
  endtask

  task automatic lane_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic set_arm(input logic value);
    @(posedge core_clk);
    arm <= value;
    // the arm bit crosses into the lane domain
    repeat (8) @(posedge clk);
  endtask

  function automatic int ones_bytes(input logic [63:0] x);
    int n = 0;
    for (int k = 0; k < 8; k++)
      if (x[8*k +: 8] != 0) n++;
    return n;
  endfunction

  function automatic string counts();
    return $sformatf("periods %0d misrouted %0d bytes %0d differ %0d missing %0d first %0d/%0d/%016h",
                     periods_checked, misrouted_periods, bytes_compared, bytes_differ, missing_blocks,
                     first_valid, first_index, first_xor);
  endfunction

  task automatic expect_counts(input string what, input int periods, input int misrouted,
                               input longint bytes, input int differ, input int missing);
    lane_cycles(4);
    expect_that(periods_checked == 32'(periods) && misrouted_periods == 32'(misrouted) &&
                bytes_compared == 48'(bytes) && bytes_differ == 32'(differ) &&
                missing_blocks == 32'(missing),
                $sformatf("%s: %s, expected periods %0d misrouted %0d bytes %0d differ %0d missing %0d",
                          what, counts(), periods, misrouted, bytes, differ, missing));
  endtask

  task automatic rearm();
    set_arm(1'b0);
    set_arm(1'b1);
  endtask

  int e;

  initial begin
    load_ram(SEED);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    locked <= 1'b1;
    repeat (4) @(posedge clk);
    expect_that(!active && bytes_compared == 0 && !first_valid, "state after reset");

    // CLEAN PERIODS
    // An unflagged period before arming and one after it are not checked; then eight flagged
    // periods with every sequence count, so words 0 to 503 are all read.
    e = errors;
    period(5, 6, 0, 62, 1'b0);
    set_arm(1'b1);
    expect_that(active, "active after arming");
    period(5, 7, 0, 62, 1'b0);
    period(5, 0, 0, 30);
    expect_that(in_period, "in a checked period");
    period(5, 0, 31, 62);
    for (int s = 1; s < 8; s++)
      period(5, s);
    send(marker(5, 0, 1'b0));
    expect_counts("eight clean periods", 8, 0, 8 * 504, 0, 0);
    expect_that(!first_valid, "no first difference in clean periods");
    step("clean_periods_every_word", e);

    // ARMING CLEARS
    e = errors;
    rearm();
    expect_counts("after arming again", 0, 0, 0, 0, 0);
    step("arming_clears", e);

    // DIFFERING BYTES AND THE FIRST DIFFERENCE
    // Block 10 of sequence count 2 has three bytes wrong, block 40 one byte; the first stays.
    e = errors;
    send(marker(5, 2, 1'b1));
    for (int n = 0; n < 63; n++)
      send(data(word_of(SEED, 2 * 63 + n) ^ (n == 10 ? 64'h0100_0000_0080_0001 :
                                              n == 40 ? 64'h0000_FF00_0000_0000 : 64'd0)));
    send(marker(5, 3, 1'b0));
    expect_counts("four differing bytes", 1, 0, 504, 4, 0);
    expect_that(first_valid && first_index == 9'(2 * 63 + 10) && first_xor == 64'h0100_0000_0080_0001,
                $sformatf("first difference %0d/%0d/%016h, expected word %0d", first_valid, first_index,
                          first_xor, 2 * 63 + 10));
    step("differing_bytes_and_first", e);

    // MISSING BLOCKS
    // An IDLE, a block with an invalid header and a marker-less control block in a period.
    e = errors;
    rearm();
    send(marker(5, 4, 1'b1));
    for (int n = 0; n < 63; n++)
      case (n)
        3:  send(idle());
        17: send({word_of(SEED, 4 * 63 + n), 2'b11}, 1'b1);
        30: send({word_of(SEED, 4 * 63 + n), 2'b00}, 1'b1);
        50: send(ctrl_block(8'h55, 56'd0));
        default: send(data(word_of(SEED, 4 * 63 + n)));
      endcase
    send(marker(5, 5, 1'b0));
    expect_counts("four missing blocks", 1, 0, 59 * 8, 0, 4);
    expect_that(!first_valid, "a missing block is no difference");
    step("missing_blocks", e);

    // MISROUTED
    // Periods named 3 on a checker expecting 5 count as misrouted, and their wrong payload is
    // never compared.
    e = errors;
    rearm();
    send(marker(3, 1, 1'b1));
    for (int n = 0; n < 63; n++)
      send(data(~word_of(SEED, 63 + n)));
    send(marker(3, 2, 1'b1));
    for (int n = 0; n < 63; n++)
      send(idle());
    period(5, 3);
    send(marker(5, 4, 1'b0));
    expect_counts("two misrouted periods", 1, 2, 504, 0, 0);
    expect_that(!first_valid, "nothing of a misrouted period compared");
    step("misrouted", e);

    // EARLY MARKER
    // An unflagged marker after 20 blocks ends the period with 43 missing, and the DATA blocks
    // after it wait for the next flagged marker. The PCS writes an early marker and the blocks
    // after it unqualified, and the next flagged marker, itself early, still starts a period.
    e = errors;
    rearm();
    period(5, 6, 0, 19);
    qualified = 1'b0;
    send(marker(5, 7, 1'b0));
    for (int n = 0; n < 20; n++)
      send(data(~word_of(SEED, 7 * 63 + n)));
    period(5, 0, 0, 29);
    send(marker(5, 3, 1'b0));
    for (int n = 0; n < 5; n++)
      send(data(~word_of(SEED, 3 * 63 + n)));
    qualified = 1'b1;
    expect_counts("early markers", 2, 0, (20 + 30) * 8, 0, 43 + 33);
    step("early_marker", e);

    // LOCK LOSS
    // The block with the 16th invalid header is written unqualified, then lock falls: the 62
    // blocks not yet seen are missing, and after lock returns nothing is compared until a
    // flagged marker, which need not qualify.
    e = errors;
    rearm();
    send(marker(5, 1, 1'b1));
    qualified = 1'b0;
    send({64'd0, 2'b00}, 1'b1);
    lane_cycles(5);
    locked <= 1'b0;
    lane_cycles(400);
    locked <= 1'b1;
    for (int n = 0; n < 10; n++)
      send(data(~word_of(SEED, 63 + n)));
    period(5, 2);
    expect_that(in_period == 1'b0, "period over after 63 blocks");
    qualified = 1'b1;
    period(5, 3);
    expect_counts("lock loss", 3, 0, 2 * 504, 0, 63);
    step("lock_loss", e);

    // QUALIFICATION LOSS
    // Four invalid headers in a row end QUALIFIED at the fourth: the period stops there, the
    // rest is missing and good DATA after it is not compared.
    e = errors;
    rearm();
    send(marker(5, 4, 1'b1));
    for (int n = 0; n < 12; n++)
      send(data(word_of(SEED, 4 * 63 + n)));
    for (int n = 12; n < 15; n++)
      send({word_of(SEED, 4 * 63 + n), 2'b11}, 1'b1);
    qualified = 1'b0;
    send({word_of(SEED, 4 * 63 + 15), 2'b11}, 1'b1);
    for (int n = 16; n < 63; n++)
      send(data(word_of(SEED, 4 * 63 + n)));
    send(marker(5, 5, 1'b1));
    for (int n = 0; n < 63; n++)
      send(data(word_of(SEED, 5 * 63 + n)));
    qualified = 1'b1;
    send(marker(5, 6, 1'b0));
    expect_counts("qualification loss", 2, 0, (12 + 63) * 8, 0, 51);
    step("qualification_loss", e);

    // DISARM
    // Disarming stops the checker at once, and the part of the period already seen stays
    // counted with nothing added for the rest.
    e = errors;
    rearm();
    period(5, 7, 0, 24);
    set_arm(1'b0);
    for (int n = 25; n < 63; n++)
      send(data(~word_of(SEED, 7 * 63 + n)));
    period(5, 0);
    expect_that(!active, "inactive after disarming");
    expect_counts("disarmed", 1, 0, 25 * 8, 0, 0);
    step("disarm_keeps_counts", e);

    // ARMING IN A PERIOD
    // Arming in the middle of a period waits for the next flagged marker.
    e = errors;
    send(marker(5, 1, 1'b1));
    for (int n = 0; n < 30; n++)
      send(data(~word_of(SEED, 63 + n)));
    set_arm(1'b1);
    for (int n = 30; n < 63; n++)
      send(data(~word_of(SEED, 63 + n)));
    period(5, 2);
    send(marker(5, 3, 1'b0));
    expect_counts("armed in a period", 1, 0, 504, 0, 0);
    step("arming_in_a_period", e);

    // SATURATION
    // The 32-bit counters stop at all ones; bytes compared carries into its high half and wraps
    // at 48 bits.
    e = errors;
    rearm();
    force dut.bytes_differ = 32'hFFFF_FFFE;
    force dut.missing_blocks = 32'hFFFF_FFFF;
    force dut.periods_checked = 32'hFFFF_FFFF;
    force dut.misrouted_periods = 32'hFFFF_FFFF;
    force dut.bytes_compared = 48'h0000_FFFF_FFF8;
    lane_cycles(1);
    release dut.bytes_differ;
    release dut.missing_blocks;
    release dut.periods_checked;
    release dut.misrouted_periods;
    release dut.bytes_compared;
    send(marker(5, 6, 1'b1));
    send(data(word_of(SEED, 6 * 63) ^ 64'h00FF_0000_0000_0101));
    send(idle());
    send(marker(2, 7, 1'b1));
    lane_cycles(4);
    expect_that(bytes_differ == 32'hFFFF_FFFF && missing_blocks == 32'hFFFF_FFFF &&
                periods_checked == 32'hFFFF_FFFF && misrouted_periods == 32'hFFFF_FFFF,
                $sformatf("saturation: %s", counts()));
    expect_that(bytes_compared == 48'h0001_0000_0000, $sformatf("bytes compared %h, expected a carry into bit 32",
                                                                 bytes_compared));
    force dut.bytes_compared = 48'hFFFF_FFFF_FFF8;
    lane_cycles(1);
    release dut.bytes_compared;
    period(5, 0, 0, 0);
    lane_cycles(4);
    expect_that(bytes_compared == 48'd0, $sformatf("bytes compared %h, expected a wrap at 48 bits", bytes_compared));
    step("saturation", e);

    // LANE RESET
    // A reset of the lane domain clears the counters; the arm bit stays, so the checker
    // restarts at the next flagged marker.
    e = errors;
    rearm();
    period(5, 1);
    period(5, 2, 0, 9);
    @(posedge clk);
    rst <= 1'b1;
    lane_cycles(3);
    rst <= 1'b0;
    lane_cycles(10);
    expect_counts("right after the lane reset", 0, 0, 0, 0, 0);
    for (int n = 10; n < 63; n++)
      send(data(~word_of(SEED, 2 * 63 + n)));
    period(5, 3);
    send(marker(5, 4, 1'b0));
    expect_counts("after the lane reset", 1, 0, 504, 0, 0);
    step("lane_reset_restarts", e);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL pattern_check_time_out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
