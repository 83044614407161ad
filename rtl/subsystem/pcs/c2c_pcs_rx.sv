// Lane receive PCS: header lock, descrambler, marker qualification and lane counters.
module c2c_pcs_rx
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  rx_bits,

  output logic        fifo_wr_en,
  output logic [71:0] fifo_wr_data,

  output logic        locked,
  output logic        qualified,
  output logic [2:0]  lane_name,         // valid while qualified

  output logic [31:0] count_blocks,
  output logic [31:0] count_invalid_headers,
  output logic [31:0] count_lock_losses,
  output logic [31:0] count_marker_errors,
  output logic [31:0] count_qualify_losses
);

  // LOCK AND DESCRAMBLE
  logic        lose_lock;
  logic        raw_valid, desc_valid;
  logic [65:0] raw_block, desc_block;

  c2c_header_lock header_lock (
    .clk        (clk),
    .rst        (rst),
    .rx_bits    (rx_bits),
    .lock_lost  (lose_lock),
    .locked     (locked),
    .block_valid(raw_valid),
    .block      (raw_block)
  );

  // BLOCK CLOCK
  // Everything after header lock changes only in a cycle that carries a block, clears a valid, or
  // follows a lock loss, so it runs on a gated clock. A lane without lock leaves it stopped.
  logic fresh;
  logic classed;                         // a block's classes are held
  logic block_on;
  logic block_clk;
  logic block_clk_en;

  assign block_on = rst || raw_valid || desc_valid || classed || fifo_wr_en || (!locked && !fresh);

  c2c_clock_gate block_gate (
    .clk        (clk),
    .enable     (block_on),
    .gated_clk  (block_clk),
    .clk_enable (block_clk_en)
  );

  c2c_descrambler descrambler (
    .clk      (block_clk),
    .clk_en   (block_clk_en),
    .rst      (rst),
    .in_valid (raw_valid),
    .in_block (raw_block),
    .out_valid(desc_valid),
    .out_block(desc_block)
  );

  // The descrambler history is empty for the first block after lock, so that block is dropped.
  logic block;

  assign block = desc_valid && !fresh;

  always_ff @(posedge block_clk) begin
    if (block_clk_en) begin
      if (rst || !locked) fresh <= 1'b1;
      else if (desc_valid) fresh <= 1'b0;
    end
  end

  // BLOCK CLASSES
  // The classes are registered a cycle after the descrambler, and lock loss, qualification, the
  // FIFO entry and the counters act on them, so the 64-bit compares end at a register.
  logic       sync_bad, marker_ok, ctrl_bad;
  logic [2:0] name, seq_count;

  always_ff @(posedge block_clk) begin
    if (block_clk_en) begin
      if (rst) begin
        classed   <= 1'b0;
        sync_bad  <= 1'b0;
        marker_ok <= 1'b0;
        ctrl_bad  <= 1'b0;
        name      <= '0;
        seq_count <= '0;
      end else begin
        classed   <= block;
        sync_bad  <= desc_block[0] == desc_block[1];
        marker_ok <= marker_valid(desc_block);
        ctrl_bad  <= desc_block[1:0] == SYNC_CTRL && !ctrl_block_valid(desc_block);
        name      <= desc_block[12:10];
        seq_count <= desc_block[16:14];
      end
    end
  end

  // LOCK LOSS WINDOW
  logic [5:0] window_count;
  logic [4:0] window_bad;

  assign lose_lock = classed && sync_bad && (window_bad == 5'(LOCK_LOSS_BAD - 1));

  always_ff @(posedge block_clk) begin
    if (block_clk_en) begin
      if (rst || !locked) begin
        window_count <= '0;
        window_bad   <= '0;
      end else if (classed) begin
        window_count <= window_count + 6'd1;
        if (window_count == 6'(MARKER_ROWS - 1)) window_bad <= '0;
        else if (sync_bad)                        window_bad <= window_bad + 5'd1;
      end
    end
  end

  // QUALIFICATION
  typedef enum logic [1:0] {HUNT, MARKER1, QUALIFIED} qual_state_t;

  qual_state_t state, state_next;
  logic [5:0]  since_marker;
  logic [2:0]  marker_name, marker_sequence;
  logic [1:0]  bad_run;
  logic        due, match, marker_error, qualify_loss;

  assign due   = since_marker == 6'(MARKER_ROWS - 1);
  assign match = marker_ok && name == marker_name && seq_count == marker_sequence + 3'd1;

  always_comb begin
    state_next   = state;
    marker_error = 1'b0;
    case (state)
      HUNT: begin
        if (marker_ok) state_next = MARKER1;
      end
      MARKER1: begin
        if (due) begin
          marker_error = !match;
          if (match)          state_next = QUALIFIED;
          else if (marker_ok) state_next = MARKER1;
          else                state_next = HUNT;
        end else if (marker_ok) begin
          marker_error = 1'b1;
        end else if (sync_bad || ctrl_bad) begin
          state_next = HUNT;
        end
      end
      default: begin
        if (due) begin
          marker_error = !match;
          if (match)          state_next = QUALIFIED;
          else if (marker_ok) state_next = MARKER1;
          else                state_next = HUNT;
        end else if (marker_ok) begin
          marker_error = 1'b1;
          state_next   = MARKER1;
        end else if (sync_bad && bad_run == 2'(BAD_RUN_LOSS - 1)) begin
          state_next = HUNT;
        end
      end
    endcase
    if (lose_lock) state_next = HUNT;
  end

  assign qualify_loss  = classed && state == QUALIFIED && state_next != QUALIFIED;

  always_ff @(posedge block_clk) begin
    if (block_clk_en) begin
      if (rst || !locked) begin
        state           <= HUNT;
        since_marker    <= '0;
        marker_name     <= '0;
        marker_sequence <= '0;
        bad_run         <= '0;
      end else if (classed) begin
        state   <= state_next;
        bad_run <= !sync_bad ? 2'd0 : (bad_run == 2'd3 ? 2'd3 : bad_run + 2'd1);
        if (marker_ok) begin
          since_marker    <= '0;
          marker_name     <= name;
          marker_sequence <= seq_count;
        end else begin
          since_marker <= since_marker + 6'd1;
        end
      end
    end
  end

  assign qualified = state == QUALIFIED;
  assign lane_name = marker_name;

  // LANE FIFO ENTRY
  // The block itself is taken from the descrambler, which holds it until the next block at least
  // 16 cycles later, rather than from a 66-bit copy beside the classes.
  always_ff @(posedge block_clk) begin
    if (block_clk_en) begin
      if (rst) begin
        fifo_wr_en   <= 1'b0;
        fifo_wr_data <= '0;
      end else begin
        fifo_wr_en <= classed;
        if (classed) fifo_wr_data <= {3'b000, state_next == QUALIFIED, marker_ok, sync_bad, desc_block};
      end
    end
  end

  // COUNTERS
  always_ff @(posedge block_clk) begin
    if (block_clk_en) begin
      if (rst) begin
        count_blocks          <= '0;
        count_invalid_headers <= '0;
        count_lock_losses     <= '0;
        count_marker_errors   <= '0;
        count_qualify_losses  <= '0;
      end else begin
        if (classed)                 count_blocks          <= count_blocks + 32'd1;
        if (classed && sync_bad)     count_invalid_headers <= count_invalid_headers + 32'd1;
        if (lose_lock)               count_lock_losses     <= count_lock_losses + 32'd1;
        if (classed && marker_error) count_marker_errors   <= count_marker_errors + 32'd1;
        if (qualify_loss)            count_qualify_losses  <= count_qualify_losses + 32'd1;
      end
    end
  end

endmodule
