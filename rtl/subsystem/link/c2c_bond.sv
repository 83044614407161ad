// Lane deskew, bond state and the crossbar that puts receive lanes into bond order.
module c2c_bond
  import c2c_pkg::*;
#(
  parameter int LEVEL_W = 10                           // lane FIFO level width
) (
  input  logic                              clk,
  input  logic                              rst,

  // RX LANE FIFO READ SIDES
  input  logic [LANES-1:0]                  rd_valid,
  input  logic [LANES-1:0][LANE_FIFO_W-1:0] rd_data,
  input  logic [LANES-1:0][LEVEL_W-1:0]     rd_level,
  input  logic [LANES-1:0]                  rd_active,
  output logic [LANES-1:0]                  rd_en,

  // LOSS SOURCES
  input  logic [1:0]                        rx_clk_present,   // [0] left, [1] right
  input  logic                              reinit,
  input  logic                              pattern_hold,     // either direction in pattern mode
  input  logic                              link_hold,        // board hold, from a flop

  // BONDED BLOCK STREAM
  output logic                              rx_blk_valid,
  output logic                              rx_blk_ctrl,
  output logic [63:0]                       rx_blk_data,
  output logic                              rx_blk_sync_bad,
  output logic                              rx_blk_bad,

  // LINK STATE
  output logic                              rx_bonded,
  output logic                              rx_bond_lost,
  output logic                              tx_up,
  output logic                              link_up,
  output logic                              link_down,
  output logic                              row_marker_ok,
  output logic                              rx_pattern,
  output logic [3*LANES-1:0]                bond_lane_map,
  output logic [LANES-1:0]                  lane_in_bond,

  // COUNTER PULSES
  output logic                              cnt_bond_up,
  output logic                              cnt_bond_loss,
  output logic                              cnt_peer_bond_change
);

  localparam int HEAD_W        = 69;                   // block, sync_bad, marker_ok, qualified
  localparam int ROW_W         = 67;                   // block, sync_bad
  localparam int STARVE_LEVEL  = 48;
  localparam int HOLD_LEVEL    = 96;
  localparam int AGREE_BLOCKS  = 8;
  localparam int ROW_INDEX_W   = $clog2(MARKER_ROWS);

  logic running;

  always_ff @(posedge clk) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end

  // REGISTERED LOSS SOURCES
  logic [LANES-1:0] active_q, empty_q, deep_q, over_q;
  logic             clock_ok_q, reinit_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      active_q[p] <= rd_active[p];
      empty_q[p]  <= !rd_valid[p];
      deep_q[p]   <= rd_level[p] > LEVEL_W'(STARVE_LEVEL);
      over_q[p]   <= rd_level[p] > LEVEL_W'(HOLD_LEVEL);
    end
    clock_ok_q <= &rx_clk_present;
    reinit_q   <= reinit && !rst;
  end

  // LANE HEADS
  // The FIFO outputs are registered here before anything looks across lanes, because the
  // lanes sit on opposite sides of the die. A pop depends only on this lane's own head and
  // the bond state, so while hunting a lane skips one block a cycle.
  logic [LANE_FIFO_W-1:0] fifo_out [LANES];
  logic [HEAD_W-1:0]      head [LANES];
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0]       head_keep;                   // head_valid next, before the load
  logic [LANES-1:0]       head_marker;                 // a qualified marker, valid or not

  always_comb for (int p = 0; p < LANES; p++) fifo_out[p] = rd_data[p];

  assign rd_en = rd_valid & rd_active & {LANES{running}} &
                 (~head_valid | (~head_marker & {LANES{!rx_bonded}}));

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (rd_en[p]) head[p] <= fifo_out[p][HEAD_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) head_valid <= '0;
    else     head_valid <= head_keep | rd_en;
  end

  logic [LANES-1:0] hold;
  logic [2:0]       head_name [LANES];
  logic [2:0]       head_seq [LANES];
  logic [LANES-1:0] head_flag;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      head_name[p] = head[p][12:10];                   // pl[10:8]
      head_seq[p]  = head[p][16:14];                   // pl[14:12]
      head_flag[p] = head[p][13];                      // pl[11]
      head_marker[p] = head[p][RXF_MARKER_OK] && head[p][RXF_QUALIFIED];
      hold[p]      = head_valid[p] && head_marker[p];
    end
  end

  // HUNT EVALUATION
  logic [LANES-1:0] name_hit [LANES];                  // lanes naming each position
  logic [LANES-1:0] behind;
  logic             all_hold, names_distinct, seq_equal;

  assign all_hold = &hold;

  always_comb begin
    names_distinct = 1'b1;
    seq_equal      = 1'b1;
    for (int q = 0; q < LANES; q++) begin
      for (int p = 0; p < LANES; p++) name_hit[q][p] = head_name[p] == 3'(q);
      names_distinct = names_distinct && |name_hit[q];
    end
    // A held marker that another lane has already passed can never bond, so it is dropped
    // at once. A lead of 4 is ambiguous, so both lanes drop their markers and hunt again.
    for (int p = 0; p < LANES; p++) begin
      seq_equal = seq_equal && head_seq[p] == head_seq[0];
      behind[p] = 1'b0;
      for (int r = 0; r < LANES; r++) begin
        logic [2:0] lead;
        lead = head_seq[r] - head_seq[p];
        if (hold[p] && hold[r] && lead != 3'd0 && lead <= 3'd4) behind[p] = 1'b1;
      end
    end
  end

  logic             eval_pending, eval_form;
  logic [LANES-1:0] eval_drop, behind_q;
  logic             form;

  always_ff @(posedge clk) begin
    if (rst || rx_bonded) begin
      eval_pending <= 1'b0;
    end else begin
      eval_pending <= all_hold && !eval_pending;
    end
    eval_form <= names_distinct && seq_equal && clock_ok_q && &active_q && !reinit_q;
    eval_drop <= |behind ? behind : '1;
    behind_q  <= behind;
  end

  assign form = eval_pending && all_hold && eval_form;

  // BOND STATE
  logic                   take, drop, row_fail, starve;
  logic                   marker_row;
  logic [ROW_INDEX_W-1:0] row_index;
  logic [2:0]             expect_seq;
  logic [2:0]             lane_name [LANES];
  logic [1:0]             bad_run [LANES];
  logic [LANES-1:0]       lane_fail;
  logic                   row_room;
  logic                   period_flag;                 // the rows since the last marker row are pattern

  assign starve     = |empty_q && |deep_q;
  assign drop       = rx_bonded && (row_fail || starve || !clock_ok_q || reinit_q || !(&active_q));
  assign marker_row = row_index == '0;
  assign take       = rx_bonded && &head_valid && row_room;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      logic marker_good;
      marker_good  = head[p][RXF_MARKER_OK] && head_name[p] == lane_name[p] &&
                     head_seq[p] == expect_seq && head_flag[p] == head_flag[0];
      lane_fail[p] = !head[p][RXF_QUALIFIED] ||
                     (head[p][RXF_SYNC_BAD] && bad_run[p] == 2'(BAD_RUN_LOSS - 1)) ||
                     (marker_row ? !marker_good : head[p][RXF_MARKER_OK]);
    end
  end

  always_comb begin
    head_keep = head_valid;
    if (!rx_bonded) begin
      for (int p = 0; p < LANES; p++) begin
        if (!hold[p] || behind_q[p] || (over_q[p] && !all_hold) || !active_q[p]) head_keep[p] = 1'b0;
      end
      if (eval_pending && all_hold && !eval_form) head_keep = head_valid & ~eval_drop;
      if (reinit_q) head_keep = '0;
    end else if (take || drop) begin
      head_keep = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_bonded   <= 1'b0;
      row_fail    <= 1'b0;
      row_index   <= '0;
      expect_seq  <= '0;
      period_flag <= 1'b0;
      cnt_bond_up <= 1'b0;
      for (int p = 0; p < LANES; p++) begin
        lane_name[p] <= '0;
        bad_run[p]   <= '0;
      end
    end else begin
      cnt_bond_up <= form;
      row_fail    <= take && |lane_fail;
      if (form) begin
        rx_bonded  <= 1'b1;
        row_index  <= '0;
        expect_seq <= head_seq[0];
        period_flag <= 1'b0;
        for (int p = 0; p < LANES; p++) begin
          lane_name[p] <= head_name[p];
          bad_run[p]   <= '0;
        end
      end else if (drop) begin
        rx_bonded  <= 1'b0;
      end else if (take) begin
        row_index <= row_index + 1'b1;
        if (marker_row) begin
          expect_seq  <= expect_seq + 1'b1;
          period_flag <= head_flag[0];
        end
        for (int p = 0; p < LANES; p++) begin
          if (!head[p][RXF_SYNC_BAD])        bad_run[p] <= '0;
          else if (bad_run[p] != 2'd3)       bad_run[p] <= bad_run[p] + 1'b1;
        end
      end
    end
  end

  // ROW BUFFER
  // A row leaves the heads whole and is emitted from here over eight cycles while the heads
  // refill, so a row can follow a row with no gap.
  logic [ROW_W-1:0] row [LANES];
  logic             row_valid, row_is_marker;
  logic             row_flag, row_pattern;         // marker row flag, pattern row
  logic [2:0]       row_pos;
  logic [LANES-1:0] order [LANES];                     // one-hot lane for each position, rotating

  assign row_room = !row_valid || row_pos == 3'(LANES - 1);

  always_ff @(posedge clk) begin
    if (take) begin
      for (int p = 0; p < LANES; p++) row[p] <= head[p][ROW_W-1:0];
      row_is_marker <= marker_row;
      row_flag      <= head_flag[0];
      row_pattern   <= !marker_row && period_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      row_valid <= 1'b0;
      row_pos   <= '0;
    end else if (take) begin
      row_valid <= 1'b1;
      row_pos   <= '0;
    end else if (row_valid) begin
      row_pos <= row_pos + 1'b1;
      if (row_pos == 3'(LANES - 1)) row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      for (int q = 0; q < LANES; q++) order[q] <= name_hit[q];
    end else if (row_valid) begin
      for (int q = 0; q < LANES - 1; q++) order[q] <= order[q+1];
      order[LANES-1] <= order[0];
    end
  end

  // CROSSBAR
  // Bond position name(p) takes receive lane p. The select is one-hot and registered, so the
  // path is one AND-OR level from the row buffer.
  logic [ROW_W-1:0] crossed;

  always_comb begin
    crossed = '0;
    for (int p = 0; p < LANES; p++) crossed = crossed | (row[p] & {ROW_W{order[0][p]}});
  end

  logic [ROW_W-1:0] pick;
  logic             pick_valid, pick_marker_row, pick_flag, pick_pattern;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      pick_valid      <= 1'b0;
      pick_marker_row <= 1'b0;
    end else begin
      pick_valid      <= row_valid;
      pick_marker_row <= row_valid && row_is_marker && row_pos == '0;
    end
    pick         <= crossed;
    pick_flag    <= row_flag;
    pick_pattern <= row_pattern;
  end

  // BLOCK DECODE
  logic [65:0] pick_blk;
  logic [63:0] pick_pl;
  logic        pick_ctrl, pick_sync_bad, pick_invalid, pick_carries, pick_bond;

  assign pick_blk      = pick[65:0];
  assign pick_pl       = pick_blk[65:2];
  assign pick_ctrl     = pick_blk[1:0] == SYNC_CTRL;
  assign pick_sync_bad = pick[RXF_SYNC_BAD] || !(pick_ctrl || pick_blk[1:0] == SYNC_DATA);
  assign pick_invalid  = pick_sync_bad || (pick_ctrl && !ctrl_block_valid(pick_blk));
  assign pick_carries  = !pick_invalid && pick_ctrl &&
                         (pick_pl[7:0] == TYPE_IDLE || pick_pl[7:0] == TYPE_MARKER);
  assign pick_bond     = pick_pl[7:0] == TYPE_IDLE ? pick_pl[8] : pick_pl[15];

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      rx_blk_valid  <= 1'b0;
      row_marker_ok <= 1'b0;
    end else begin
      rx_blk_valid  <= pick_valid && !pick_carries && !pick_pattern;
      row_marker_ok <= pick_valid && pick_marker_row;
    end
  end

  // PATTERN STATE
  // rx_pattern changes with the row_marker_ok of its marker row, so the frames before a flagged
  // row are released before link_up falls. The hold is registered here, because link_up is on
  // the path from rx_bonded to the initiator.
  logic pattern_hold_q;

  always_ff @(posedge clk) begin
    if (rst || drop || !rx_bonded)          rx_pattern <= 1'b0;
    else if (pick_valid && pick_marker_row) rx_pattern <= pick_flag;
    pattern_hold_q <= pattern_hold && !rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_blk_ctrl     <= 1'b0;
      rx_blk_data     <= '0;
      rx_blk_sync_bad <= 1'b0;
      rx_blk_bad      <= 1'b0;
    end else if (pick_valid) begin
      rx_blk_ctrl     <= pick_ctrl;
      rx_blk_data     <= pick_pl;
      rx_blk_sync_bad <= pick_sync_bad;
      rx_blk_bad      <= pick_invalid;
    end
  end

  // PEER BOND STATE
  // tx_up follows the peer only after eight bond-carrying blocks in a row agree, so one
  // corrupted IDLE can never flip it. Any invalid block restarts the run.
  logic [$clog2(AGREE_BLOCKS)-1:0] agree;

  // A re-init or a core reset restarts our TX lanes while the peer still reports its bond on our
  // old stream. Our own bond can form again before that report turns to 0, so tx_up is held
  // low until the peer's loss of our stream can have come back (14.6 us at 32 blocks of skew).
  localparam int STALE_PEER_CYCLES = 1024;            // 20.5 us
  logic [$clog2(STALE_PEER_CYCLES):0] stale_peer;

  always_ff @(posedge clk) begin
    if (rst || reinit_q)       stale_peer <= ($bits(stale_peer))'(STALE_PEER_CYCLES);
    else if (stale_peer != '0) stale_peer <= stale_peer - 1'b1;
  end

  always_ff @(posedge clk) begin
    cnt_peer_bond_change <= 1'b0;
    if (rst || drop || !rx_bonded || stale_peer != '0) begin
      tx_up <= 1'b0;
      agree <= '0;
    end else if (pick_valid && pick_invalid) begin
      agree <= '0;
    end else if (pick_valid && pick_carries) begin
      if (pick_bond == tx_up) begin
        agree <= '0;
      end else if (agree == $bits(agree)'(AGREE_BLOCKS - 1)) begin
        tx_up                <= pick_bond;
        agree                <= '0;
        cnt_peer_bond_change <= 1'b1;
      end else begin
        agree <= agree + 1'b1;
      end
    end
  end

  // LINK EVENTS
  logic link_up_q, rx_bonded_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q   <= 1'b0;
      rx_bonded_q <= 1'b0;
    end else begin
      link_up_q   <= link_up;
      rx_bonded_q <= rx_bonded;
    end
  end

  // The board grants its hold only while link_up is low and drives it from a flop, so it is
  // taken here unregistered. A registered copy would let link_up rise for one cycle after the grant.
  assign link_up       = rx_bonded && tx_up && !pattern_hold_q && !link_hold;
  assign link_down     = (link_up_q && !link_up) || (rx_bonded_q && !rx_bonded);
  assign rx_bond_lost  = rx_bonded_q && !rx_bonded;
  assign cnt_bond_loss = rx_bond_lost;
  always_comb for (int p = 0; p < LANES; p++) bond_lane_map[3*p +: 3] = lane_name[p];
  assign lane_in_bond  = {LANES{rx_bonded}};

  // Bits [71:69] of a lane FIFO entry are reserved and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][LANE_FIFO_W-HEAD_W-1:0] reserved_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  always_comb for (int p = 0; p < LANES; p++) reserved_bits[p] = fifo_out[p][LANE_FIFO_W-1:HEAD_W];

endmodule
