// Self-checking testbench for the bond, fed by lane streams through behavioural lane FIFOs.
`timescale 1ns / 1ps

module tb_bond;
  import c2c_pkg::*;

  localparam int ROWS      = 3072;
  localparam int BLOCKS    = ROWS * LANES;
  localparam int FIFO_SIZE = 1024;
  localparam int NEVER     = 1 << 30;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10 clk = ~clk;

  logic [LANES-1:0]                  rd_valid, rd_en, rd_active;
  logic [LANES-1:0][LANE_FIFO_W-1:0] rd_data;
  logic [LANES-1:0][9:0]             rd_level;
  logic [1:0]                        rx_clk_present;
  logic                              reinit;
  logic                              pattern_hold = 1'b0, link_hold = 1'b0, rx_pattern;
  logic                              rx_blk_valid, rx_blk_ctrl, rx_blk_sync_bad, rx_blk_bad;
  logic [63:0]                       rx_blk_data;
  logic                              rx_bonded, rx_bond_lost, tx_up, link_up, link_down, row_marker_ok;
  logic [3*LANES-1:0]                bond_lane_map;
  logic [LANES-1:0]                  lane_in_bond;
  logic                              cnt_bond_up, cnt_bond_loss, cnt_peer_bond_change;

  c2c_bond dut (.*);

  // REFERENCE STREAM
  // Row r, column k is the block that TX lane k sends in row r.
  logic [65:0] ref_blk [BLOCKS];
  logic        ref_bad [BLOCKS];                        // sync header forced invalid
  logic        peer_bond [ROWS];
  int          tx_name [LANES];

  function automatic logic consumed(int g);
    logic [65:0] b;
    b = ref_blk[g];
    return !ref_bad[g] && b[1:0] == SYNC_CTRL && ctrl_block_valid(b) &&
           (b[9:2] == TYPE_IDLE || b[9:2] == TYPE_MARKER);
  endfunction

  function automatic int next_expected(int g);
    int n;
    n = g;
    while (n < BLOCKS && consumed(n)) n++;
    return n;
  endfunction

  task automatic build_stream(int seed, int data_share);
    int     in_frame, beats;
    int     dummy;
    dummy    = $urandom(seed);
    in_frame = 0;
    beats    = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < LANES; k++) begin
        int g;
        g = r * LANES + k;
        ref_bad[g] = 1'b0;
        if (r % MARKER_ROWS == 0) begin
          ref_blk[g] = marker_block(3'(tx_name[k]), 3'(r / MARKER_ROWS), peer_bond[r], 1'b0);
        end else if (in_frame != 0) begin
          if (beats > 0) begin
            ref_blk[g] = data_block({16'hDA7A, 16'(r), 32'(g)});
            beats--;
          end else begin
            ref_blk[g] = ctrl_block(TYPE_END, '0);
            in_frame = 0;
          end
        end else if (int'($urandom_range(99)) < data_share) begin
          ref_blk[g] = ctrl_block(TYPE_START, '0);
          in_frame   = 1;
          beats      = 1 + int'($urandom_range(40));
        end else begin
          ref_blk[g] = idle_block(peer_bond[r]);
        end
      end
    end
  endtask

  // LANE SOURCES
  int   perm [LANES];                                   // RX lane p carries TX lane perm[p]
  int   skew [LANES];
  int   lock_block [LANES];
  int   qualify_block [LANES];
  int   unqualify_block [LANES];
  int   stall_tick [LANES];
  int   rate_num, rate_den;
  int   acc [LANES];
  int   ticks [LANES];
  logic lane_enable;

  // CHECKER STATE
  int   errors;
  int   checked;
  int   expect_g;
  logic armed;
  int   form_row;
  int   forms, losses, marker_pulses, peer_changes, link_downs, arms;
  int   bond_rows [8];
  logic tx_up_q;
  int   tx_up_changes;
  int   inject_order;
  int   max_bonded_level;
  int      watch_row;                                  // last lane write of this row is timed
  realtime watch_time, watch_first, form_time;

  // LANE FIFO MODELS
  logic [LANE_FIFO_W-1:0] fifo_mem [LANES][FIFO_SIZE];
  int                     fifo_block [LANES][FIFO_SIZE];
  int                     wp [LANES], rp [LANES];
  int                     last_pop [LANES];
  int                     max_level;
  logic [LANES-1:0]       active_force;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      rd_active[p] = !active_force[p];
      rd_valid[p]  = wp[p] != rp[p] && rd_active[p];
      rd_data[p]   = fifo_mem[p][rp[p] % FIFO_SIZE];
      rd_level[p]  = 10'(wp[p] - rp[p]);
    end
  end

  function automatic logic [LANE_FIFO_W-1:0] lane_entry(int p, int b);
    int          g;
    logic [65:0] blk;
    logic        bad, qualified, marker_ok;
    g         = b * LANES + perm[p];
    // the injected fault swaps the blocks of receive lanes 2 and 5 in row 100
    if (inject_order != 0 && b == 100 && p == 2) g = b * LANES + perm[5];
    if (inject_order != 0 && b == 100 && p == 5) g = b * LANES + perm[2];
    blk       = ref_blk[g];
    bad       = ref_bad[g];
    if (bad) blk[1:0] = 2'b00;
    marker_ok = !bad && marker_valid(blk);
    qualified = b >= qualify_block[p] && b < unqualify_block[p];
    return {3'b000, qualified, marker_ok, bad, blk};
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (rd_en[p]) begin
        if (!rd_valid[p]) begin
          $display("FAIL rd_en on empty lane FIFO %0d at %0t", p, $time);
          errors++;
        end
        last_pop[p] <= fifo_block[p][rp[p] % FIFO_SIZE];
        rp[p]       <= rp[p] + 1;
      end
      if (active_force[p]) begin
        rp[p] <= 0;
        wp[p] <= 0;
      end else if (lane_enable) begin
        int b;
        if (acc[p] + rate_num >= rate_den) begin
          acc[p]   <= acc[p] + rate_num - rate_den;
          ticks[p] <= ticks[p] + 1;
          b = ticks[p] - skew[p];
          if (b >= lock_block[p] && b < ROWS && ticks[p] < stall_tick[p]) begin
            fifo_mem[p][wp[p] % FIFO_SIZE]   <= lane_entry(p, b);
            fifo_block[p][wp[p] % FIFO_SIZE] <= b;
            if (b == watch_row) begin
              if (watch_first < 0.0) watch_first = $realtime;
              watch_time = $realtime;
            end
            wp[p]                            <= wp[p] + 1;
          end
        end else begin
          acc[p] <= acc[p] + rate_num;
        end
      end
      if (wp[p] - rp[p] > max_level) max_level <= wp[p] - rp[p];
      if (rx_bonded && wp[p] - rp[p] > max_bonded_level) max_bonded_level <= wp[p] - rp[p];
      if (wp[p] - rp[p] >= FIFO_SIZE) begin
        $display("FAIL lane FIFO %0d overflow at %0t", p, $time);
        errors++;
      end
    end
  end

  // OUTPUT CHECKER

  // The peer bond state is only known through a bond of our own, so it falls with it.
  always @(posedge clk) begin
    if (!rst && !rx_bonded && tx_up === 1'b1) begin
      if (errors < 10) $display("FAIL tx_up held without a receive bond at %0t", $time);
      errors++;
    end
  end

  // Control outputs must never be unknown once reset has been applied (four-state simulators).
  always @(posedge clk) begin
    if (!rst && (^{rd_en, rx_blk_valid, rx_bonded, rx_bond_lost, tx_up, link_up, link_down,
                   row_marker_ok, cnt_bond_up, cnt_bond_loss, cnt_peer_bond_change,
                   rx_blk_ctrl, rx_blk_bad, rx_blk_sync_bad}) === 1'bx) begin
      if (errors < 10) $display("FAIL unknown control output at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (cnt_bond_up)          forms++;
      if (cnt_bond_loss)        losses++;
      if (cnt_peer_bond_change) peer_changes++;
      if (link_down)            link_downs++;
      if (tx_up != tx_up_q)     tx_up_changes++;
      tx_up_q <= tx_up;

      if (rx_bonded && !armed) begin
        form_row = last_pop[0];
        for (int p = 0; p < LANES; p++) begin
          if (last_pop[p] != form_row) begin
            $display("FAIL bond formed on mixed rows: lane %0d row %0d, lane 0 row %0d",
                     p, last_pop[p], form_row);
            errors++;
          end
        end
        if (form_row % MARKER_ROWS != 0) begin
          $display("FAIL bond formed on row %0d, not a marker row", form_row);
          errors++;
        end
        if (arms < 8) bond_rows[arms] = form_row;
        if (arms == 0) form_time = $realtime;
        arms++;
        expect_g      = next_expected(form_row * LANES);
        marker_pulses = 0;
        armed         = 1'b1;
      end
      if (!rx_bonded) armed = 1'b0;

      if (rx_blk_valid) begin
        if (!armed) begin
          $display("FAIL block forwarded while not bonded at %0t", $time);
          errors++;
        end else begin
          logic [65:0] b;
          logic        bad, ctrl, invalid;
          b       = ref_blk[expect_g];
          bad     = ref_bad[expect_g];
          ctrl    = !bad && b[1:0] == SYNC_CTRL;
          invalid = bad || (ctrl && !ctrl_block_valid(b));
          if (rx_blk_data !== b[65:2] || rx_blk_ctrl !== ctrl || rx_blk_bad !== invalid ||
              rx_blk_sync_bad !== bad) begin
            if (errors < 10)
              $display("FAIL block %0d (row %0d pos %0d): got ctrl %b bad %b data %h, expected ctrl %b bad %b data %h",
                       expect_g, expect_g / LANES, expect_g % LANES, rx_blk_ctrl, rx_blk_bad,
                       rx_blk_data, ctrl, invalid, b[65:2]);
            errors++;
          end
          checked++;
          expect_g = next_expected(expect_g + 1);
        end
      end

      if (row_marker_ok) begin
        int row;
        row = form_row + MARKER_ROWS * marker_pulses;
        if (!armed || expect_g != next_expected(row * LANES)) begin
          $display("FAIL row_marker_ok for row %0d out of place (next expected block %0d)", row, expect_g);
          errors++;
        end
        marker_pulses++;
      end
    end
  end

  // SCENARIO CONTROL
  int passed, failed;

  task automatic setup(int seed);
    int dummy;
    dummy = $urandom(seed);
    for (int k = 0; k < LANES; k++) tx_name[k] = k;
    for (int r = 0; r < ROWS; r++) peer_bond[r] = 1'b1;
    for (int p = 0; p < LANES; p++) begin
      perm[p]            = p;
      skew[p]            = 0;
      lock_block[p]      = 0;
      unqualify_block[p] = NEVER;
      stall_tick[p]      = NEVER;
    end
    rate_num       = 4;
    rate_den       = 33;
    inject_order   = 0;
    watch_row      = -1;
    rx_clk_present = 2'b11;
    reinit         = 1'b0;
    active_force   = '0;
  endtask

  task automatic start(int seed, int data_share = 60);
    rst         = 1'b1;
    lane_enable = 1'b0;
    armed       = 1'b0;
    repeat (2) @(posedge clk);
    for (int p = 0; p < LANES; p++) begin
      // a lane qualifies on the second marker after it locks
      qualify_block[p] = ((lock_block[p] + MARKER_ROWS - 1) / MARKER_ROWS + 1) * MARKER_ROWS;
    end
    build_stream(seed, data_share);
    repeat (4) @(posedge clk);
    for (int p = 0; p < LANES; p++) begin
      wp[p]       = 0;
      rp[p]       = 0;
      acc[p]      = int'($urandom_range(rate_den - 1));
      ticks[p]    = 0;
      last_pop[p] = -1;
    end
    errors        = 0;
    checked       = 0;
    armed         = 1'b0;
    forms         = 0;
    losses        = 0;
    marker_pulses = 0;
    peer_changes  = 0;
    link_downs    = 0;
    tx_up_changes = 0;
    tx_up_q       = 1'b0;
    max_level     = 0;
    max_bonded_level = 0;
    arms          = 0;
    form_row      = -1;
    @(negedge clk);
    rst         = 1'b0;
    lane_enable = 1'b1;
  endtask

  function automatic int expected_form_row();
    int row;
    row = 0;
    for (int p = 0; p < LANES; p++) if (qualify_block[p] > row) row = qualify_block[p];
    return row;
  endfunction

  task automatic run_rows(int rows);
    repeat (rows * rate_den * LANES / (rate_num * LANES)) @(posedge clk);
  endtask

  task automatic verdict(string name, logic ok, string why);
    if (ok && errors == 0) begin
      $display("PASS %s (bonds %0d on rows %0d %0d, losses %0d, blocks checked %0d, marker rows %0d%s)",
               name, forms, bond_rows[0], forms > 1 ? bond_rows[1] : -1, losses, checked, marker_pulses,
               watch_row >= 0 ? $sformatf(", formed %0.0f ns after the last and %0.0f ns after the first marker",
                                          form_time - watch_time, form_time - watch_first) : "");
      passed++;
    end else begin
      if (ok) why = "checker errors";
      $display("FAIL %s: %s (errors %0d, checked %0d, forms %0d, losses %0d)",
               name, why, errors, checked, forms, losses);
      failed++;
    end
  endtask

  task automatic random_perm();
    for (int p = 0; p < LANES; p++) perm[p] = p;
    for (int p = LANES - 1; p > 0; p--) begin
      int j, t;
      j       = int'($urandom_range(p));
      t       = perm[p];
      perm[p] = perm[j];
      perm[j] = t;
    end
  endtask

  // Bonds on the expected row and passes the stream exactly for a while.
  // The bond must form within 1 us of the last qualifying marker reaching its lane FIFO.
  task automatic bond_and_check(string name, int seed, int rows);
    int want;
    watch_row   = -1;
    watch_first = -1.0;
    start(seed);
    want      = expected_form_row();
    watch_row = want;
    run_rows(rows);
    verdict(name, rx_bonded && forms == 1 && losses == 0 && bond_rows[0] == want && checked > 500 &&
            link_up && max_bonded_level <= 48 && form_time - watch_time < 1500.0,
            $sformatf("bonded %b form row %0d want %0d, checked %0d, link_up %b, max level %0d, %0.0f ns after the last marker",
                      rx_bonded, bond_rows[0], want, checked, link_up, max_bonded_level,
                      form_time - watch_time));
  endtask

  initial begin
    int seed;
    string mode;
    passed = 0;
    failed = 0;
    errors = 0;
    seed   = 1;
    if (!$value$plusargs("mode=%s", mode)) mode = "";

    if (mode == "inject_order") begin
      setup(7);
      inject_order = 1;
      start(7);
      run_rows(700);
      verdict("injected_order_error_is_caught", 1'b1, "");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // PERMUTATIONS AND SKEW
    setup(seed);
    bond_and_check("identity_no_skew", seed, 700);

    if (mode == "smoke") begin
      setup(++seed);
      random_perm();
      for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(32));
      bond_and_check("smoke_random_perm_skew", seed, 400);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    setup(++seed);
    for (int p = 0; p < LANES; p++) perm[p] = LANES - 1 - p;
    bond_and_check("reversed_no_skew", seed, 700);

    setup(++seed);
    for (int p = 0; p < LANES; p++) begin
      perm[p] = LANES - 1 - p;
      skew[p] = int'($urandom_range(32));
    end
    skew[2] = 0;
    skew[5] = 32;
    bond_and_check("reversed_skew_0_32", seed, 700);

    for (int n = 0; n < 6; n++) begin
      setup(++seed);
      random_perm();
      for (int p = 0; p < LANES; p++) begin
        skew[p]       = int'($urandom_range(32));
        lock_block[p] = int'($urandom_range(150));
      end
      bond_and_check($sformatf("random_perm_%0d_skew_lock", n), seed, 900);
    end

    // every skew value from 0 to 32 on some lane, against a lane at 0
    for (int s = 0; s <= 32; s++) begin
      setup(++seed);
      random_perm();
      for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(s));
      skew[s % LANES]       = s;
      skew[(s + 3) % LANES] = 0;
      bond_and_check($sformatf("skew_%0d", s), seed, 500);
    end

    // one block a core cycle, faster than the link, must not fall behind
    setup(++seed);
    random_perm();
    for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(32));
    rate_num = 1;
    rate_den = 8;
    bond_and_check("full_core_rate", seed, 2500);

    // random faults: every loss must end in a new bond and the stream must stay exact
    for (int n = 0; n < 12; n++) begin
      int drops;
      setup(++seed);
      random_perm();
      for (int p = 0; p < LANES; p++) begin
        skew[p]       = int'($urandom_range(32));
        lock_block[p] = int'($urandom_range(100));
      end
      start(seed);
      drops = 0;
      for (int f = 0; f < 3; f++) begin
        int row, column, length, g;
        row    = 300 + 150 * f + int'($urandom_range(60));
        column = int'($urandom_range(LANES - 1));
        case ($urandom_range(2))
          0: begin
            length = 1 + int'($urandom_range(4));
            for (int r = row; r < row + length; r++) ref_bad[r * LANES + column] = 1'b1;
            if (length >= BAD_RUN_LOSS) drops++;
          end
          1: begin
            g = (row / MARKER_ROWS + 1) * MARKER_ROWS * LANES + column;
            ref_blk[g][30] = ~ref_blk[g][30];
            drops++;
          end
          default: begin
            g = row * LANES;
            while (!(ref_blk[g][1:0] == SYNC_CTRL && ref_blk[g][9:2] == TYPE_IDLE)) g++;
            ref_blk[g][10] = ~ref_blk[g][10];
          end
        endcase
      end
      run_rows(900);
      verdict($sformatf("random_faults_%0d", n), rx_bonded && losses == drops && forms == drops + 1 &&
              checked > 3000, $sformatf("expected %0d losses, bonded %b", drops, rx_bonded));
    end

    // BOND REFUSED
    setup(++seed);
    random_perm();
    tx_name[3] = 5;
    start(seed);
    run_rows(900);
    verdict("duplicate_name_no_bond", forms == 0 && !rx_bonded, "bond formed");

    setup(++seed);
    random_perm();
    lock_block[4] = NEVER;
    start(seed);
    run_rows(900);
    verdict("missing_lane_no_bond", forms == 0 && !rx_bonded, "bond formed");

    setup(++seed);
    unqualify_block[6] = 0;
    start(seed);
    run_rows(900);
    verdict("unqualified_lane_no_bond", forms == 0 && !rx_bonded, "bond formed");

    // BOND LOSS AND RECOVERY
    setup(++seed);
    random_perm();
    for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(32));
    start(seed);
    // marker of TX lane 2 in row 256 with a wrong sequence count, still well formed
    ref_blk[256 * LANES + 2] = marker_block(3'd2, 3'd5, 1'b1, 1'b0);
    run_rows(700);
    verdict("bad_marker_seq_drops_and_rebonds",
            losses == 1 && forms == 2 && bond_rows[1] == 320 && rx_bonded && checked > 500,
            $sformatf("forms %0d rows %0d,%0d", forms, bond_rows[0], bond_rows[1]));

    setup(++seed);
    random_perm();
    start(seed);
    ref_blk[256 * LANES + 6][40] = ~ref_blk[256 * LANES + 6][40];   // signature bit
    run_rows(700);
    verdict("corrupt_marker_drops", losses == 1 && forms == 2 && bond_rows[1] == 320, "no single loss");

    setup(++seed);
    random_perm();
    for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(32));
    start(seed);
    for (int r = 300; r < 303; r++) ref_bad[r * LANES + 1] = 1'b1;
    run_rows(700);
    verdict("three_sync_bad_keep_bond", losses == 0 && forms == 1 && checked > 500, "bond lost");

    setup(++seed);
    random_perm();
    for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(32));
    start(seed);
    for (int r = 300; r < 304; r++) ref_bad[r * LANES + 1] = 1'b1;
    run_rows(700);
    verdict("four_sync_bad_drop", losses == 1 && forms == 2 && bond_rows[1] == 320, "no single loss");

    setup(++seed);
    random_perm();
    for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(32));
    stall_tick[3] = 300;
    start(seed);
    run_rows(700);
    verdict("stalled_lane_drops", losses == 1 && forms == 1 && !rx_bonded && max_bonded_level <= 56,
            $sformatf("max bonded level %0d", max_bonded_level));

    setup(++seed);
    random_perm();
    unqualify_block[5] = 200;
    start(seed);
    run_rows(700);
    verdict("qualified_flag_low_drops", losses == 1 && forms == 1 && !rx_bonded, "not dropped once");

    setup(++seed);
    random_perm();
    for (int p = 0; p < LANES; p++) skew[p] = int'($urandom_range(32));
    start(seed);
    run_rows(250);
    rx_clk_present = 2'b01;
    run_rows(40);
    rx_clk_present = 2'b11;
    run_rows(300);
    verdict("peer_clock_lost_drops_and_rebonds", losses == 1 && forms == 2 && rx_bonded &&
            bond_rows[1] % 64 == 0 && bond_rows[1] > 250, "unexpected bond history");

    setup(++seed);
    random_perm();
    start(seed);
    run_rows(250);
    @(negedge clk) reinit = 1'b1;
    @(negedge clk) reinit = 1'b0;
    run_rows(200);
    verdict("reinit_drops_and_rebonds", losses == 1 && forms == 2 && rx_bonded, "unexpected bond history");

    setup(++seed);
    random_perm();
    start(seed);
    run_rows(250);
    @(negedge clk) active_force[4] = 1'b1;
    repeat (10) @(negedge clk);
    active_force[4] = 1'b0;
    run_rows(100);
    verdict("lane_fifo_reset_drops_and_rebonds", losses == 1 && forms == 2 && rx_bonded &&
            bond_rows[1] % 64 == 0 && bond_rows[1] > 250, "unexpected bond history");

    // PEER BOND STATE
    setup(++seed);
    random_perm();
    start(seed, 20);
    begin
      int g;
      g = 200 * LANES;
      while (!(ref_blk[g][1:0] == SYNC_CTRL && ref_blk[g][9:2] == TYPE_IDLE)) g++;
      ref_blk[g][10] = 1'b0;                           // bond bit only, body now invalid
      g = 230 * LANES;
      while (!(ref_blk[g][1:0] == SYNC_CTRL && ref_blk[g][9:2] == TYPE_IDLE)) g++;
      ref_blk[g][11:10] = 2'b10;                       // both bits, a well-formed IDLE saying 0
    end
    run_rows(400);
    verdict("idle_bond_bit_flip_ignored", tx_up && tx_up_changes == 1 && peer_changes == 1 &&
            link_downs == 0 && checked > 200, $sformatf("tx_up %b changes %0d", tx_up, tx_up_changes));

    setup(++seed);
    random_perm();
    for (int r = 260; r < ROWS; r++) peer_bond[r] = 1'b0;
    start(seed, 20);
    run_rows(400);
    verdict("peer_bond_falls", rx_bonded && !tx_up && !link_up && peer_changes == 2 &&
            link_downs == 1 && tx_up_changes == 2, $sformatf("tx_up %b changes %0d", tx_up, peer_changes));

    // a receive bond lost while the peer reports its own bond clears tx_up at once
    setup(++seed);
    random_perm();
    start(seed, 20);
    run_rows(300);
    @(negedge clk) reinit = 1'b1;
    @(negedge clk) reinit = 1'b0;
    repeat (4) @(negedge clk);
    verdict("bond_loss_clears_tx_up", !rx_bonded && !tx_up && !link_up,
            $sformatf("rx_bonded %b tx_up %b", rx_bonded, tx_up));

    // After our own re-init the bond forms again on the next marker row, while the peer still
    // reports its bond on our old stream. tx_up waits out the 1024 cycles of that stale report.
    begin
      int waited = 0;
      int bonded_at = -1;
      while (!tx_up && waited < 4000) begin
        @(posedge clk);
        waited++;
        if (bonded_at < 0 && rx_bonded) bonded_at = waited;
      end
      verdict("stale_peer_bond_held", tx_up && bonded_at >= 0 && bonded_at < 1024 && waited >= 1024,
              $sformatf("bond again after %0d cycles, tx_up after %0d", bonded_at, waited));
    end
    run_rows(200);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
