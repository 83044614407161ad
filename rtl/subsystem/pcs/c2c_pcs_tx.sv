// Lane transmit PCS: lane FIFO reader, scrambler and 66-to-4 gearbox.
module c2c_pcs_tx
  import c2c_pkg::*;
#(
  parameter int LEVEL_W = 10
) (
  input  logic               clk,
  input  logic               rst,

  output logic               fifo_rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]        fifo_rd_data,   // [71:66] are zero in TX lane FIFO entries
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               fifo_rd_valid,
  input  logic [LEVEL_W-1:0] fifo_rd_level,
  input  logic               fifo_rd_active,

  output logic [3:0]         tx_bits,
  output logic               underrun,

  output logic               pattern_active,
  output logic               pattern_rd_en,
  output logic [8:0]         pattern_rd_addr,
  input  logic [63:0]        pattern_rd_data
);

  localparam logic [65:0] IDLE_NO_BOND = idle_block(1'b0);

  // BLOCK PIPELINE
  // Each gearbox load is followed by a scramble step and then a refill step, so the next
  // block is ready well before the gearbox needs it 16 or 17 cycles later.
  logic        load, scramble_step, refill_step, primed;
  logic        started, reseed;
  logic [65:0] staged;
  logic [65:0] scrambled_block;
  logic [57:0] history;
  logic [63:0] scrambled_payload;
  logic [57:0] history_next;
  logic        can_start, take;
  logic        substitute;
  logic [63:0] pattern_word;

  assign take = refill_step && fifo_rd_active && fifo_rd_valid && !underrun && (started || can_start);
  assign fifo_rd_en = take;

  c2c_scrambler scrambler (
    .payload     (substitute ? pattern_word : staged[65:2]),
    .history     (reseed ? '1 : history),
    .scrambled   (scrambled_payload),
    .history_next(history_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      scramble_step   <= 1'b1;
      refill_step     <= 1'b0;
      primed          <= 1'b0;
      started         <= 1'b0;
      can_start       <= 1'b0;
      underrun        <= 1'b0;
      reseed          <= 1'b0;
      staged          <= IDLE_NO_BOND;
      scrambled_block <= '0;
      history         <= '1;
    end else begin
      can_start     <= fifo_rd_active && fifo_rd_valid && (fifo_rd_level >= LEVEL_W'(TX_START_FILL));
      scramble_step <= load;
      refill_step   <= scramble_step;

      // scramble
      if (scramble_step) begin
        scrambled_block <= {scrambled_payload, staged[1:0]};
        history         <= history_next;
        primed          <= 1'b1;
      end

      // refill
      if (refill_step) begin
        if (take) staged <= fifo_rd_data[65:0];
        else      staged <= IDLE_NO_BOND;
        if (fifo_rd_active && can_start)                 started  <= 1'b1;
        if (fifo_rd_active && started && !fifo_rd_valid) underrun <= 1'b1;
      end

      // The block in flight at a flush is scrambled from the reloaded state and arrives garbled.
      // In a pattern period it goes out as IDLE, so the peer's checker counts it as missing.
      if (!fifo_rd_active && pattern_active) staged <= IDLE_NO_BOND;

      // A flush can be shorter than one block, so it is seen on every cycle, not only at a
      // refill step. A lane that kept its started flag across a flush would find the FIFO empty
      // at once, report an underrun and restart all lanes again, without end.
      if (!fifo_rd_active) begin
        started  <= 1'b0;
        underrun <= 1'b0;
      end

      // A restart sends its first block from an all-ones scrambler state.
      reseed <= (reseed && !scramble_step) || (!fifo_rd_active && started);
    end
  end

  // PATTERN PERIOD
  // A block taken at a refill step is decoded from staged in the next cycle, which also reads its
  // pattern word. The word is registered before it reaches the scrambler, because the block RAM
  // output is already the slowest start point of this clock. It is needed only at the next
  // scramble step, at least 14 cycles after the decode.
  logic       decode_step, word_step, took;
  logic [5:0] period_left;               // blocks of the pattern period not yet taken
  logic       staged_marker, staged_flag, staged_data;
  logic [2:0] staged_sequence;

  assign staged_marker   = marker_valid(staged);
  assign staged_flag     = staged[13];
  assign staged_sequence = staged[16:14];
  assign staged_data     = staged[1:0] == SYNC_DATA;
  assign pattern_rd_en   = decode_step && took && period_left != '0 && staged_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_step     <= 1'b0;
      word_step       <= 1'b0;
      took            <= 1'b0;
      substitute      <= 1'b0;
      pattern_active  <= 1'b0;
      period_left     <= '0;
      pattern_rd_addr <= '0;
    end else begin
      decode_step <= refill_step;
      word_step   <= pattern_rd_en;
      if (refill_step) took <= take;

      // decode
      if (decode_step) begin
        substitute <= pattern_rd_en;
        if (took && staged_marker) begin
          pattern_active  <= staged_flag;
          period_left     <= staged_flag ? 6'd63 : 6'd0;
          pattern_rd_addr <= {staged_sequence, 6'd0} - 9'(staged_sequence);
        end else if (took && period_left != '0) begin
          period_left     <= period_left - 6'd1;
          pattern_rd_addr <= pattern_rd_addr + 9'd1;
        end
      end

      if (!fifo_rd_active) begin
        pattern_active <= 1'b0;
        period_left    <= '0;
        substitute     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_step) pattern_word <= pattern_rd_data;
  end

  // GEARBOX
  // fill counts the bits left in gear_buffer and is always even, so a new block lands at
  // bit 0 or bit 2.
  logic [6:0]  fill;
  logic [63:0] gear_buffer;
  logic [67:0] gear_in;

  assign load    = primed && (fill < 7'd4);
  assign gear_in = fill[1] ? {scrambled_block, gear_buffer[1:0]} : {2'b00, scrambled_block};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill        <= '0;
      gear_buffer <= '0;
      tx_bits     <= '0;
    end else if (load) begin
      tx_bits     <= gear_in[3:0];
      gear_buffer <= gear_in[67:4];
      fill        <= fill + 7'd62;
    end else if (primed) begin
      tx_bits     <= gear_buffer[3:0];
      gear_buffer <= gear_buffer >> 4;
      fill        <= fill - 7'd4;
    end
  end

endmodule
