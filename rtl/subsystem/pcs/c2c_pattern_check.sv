// Receive lane payload checker for the pattern periods that follow flagged markers.
module c2c_pattern_check
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        block_valid,
  input  logic [68:0] block_entry,       // RX lane FIFO entry
  input  logic        locked,
  input  logic        arm,               // core domain
  input  logic [2:0]  expected_name,     // core domain, static while armed or active

  output logic        active,
  output logic        in_period,
  output logic        pattern_rd_en,
  output logic [8:0]  pattern_rd_addr,
  input  logic [63:0] pattern_rd_data,

  output logic [47:0] bytes_compared,
  output logic [31:0] bytes_differ,
  output logic [31:0] missing_blocks,
  output logic [31:0] misrouted_periods,
  output logic [31:0] periods_checked,
  output logic        first_valid,
  output logic [8:0]  first_index,
  output logic [63:0] first_xor
);

  // CORE CONTROL
  // The name cannot change while armed, so its bits may pass the synchronizer a cycle apart.
  logic       armed, armed_seen, arm_rise;
  logic [2:0] name;

  c2c_sync_bit arm_sync (.clk(clk), .d(arm), .q(armed));
  c2c_sync_bit #(.WIDTH(3)) name_sync (.clk(clk), .d(expected_name), .q(name));

  assign arm_rise = armed && !armed_seen;
  assign active   = armed;

  // INPUT STAGE
  // The checker works on its own copy of the lane's block, one cycle late, so that the
  // descrambler's output register does not drive the 64-bit compare beside the PCS's own loads.
  logic        block_seen, locked_seen;
  logic [68:0] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_seen  <= 1'b0;
      locked_seen <= 1'b0;
    end else begin
      block_seen  <= block_valid;
      locked_seen <= locked;
    end
    entry <= block_entry;
  end

  // BLOCK FIELDS
  logic        entry_qualified, entry_marker, entry_data, entry_flag;
  logic [2:0]  entry_name, entry_sequence;
  logic [63:0] entry_payload;

  assign entry_qualified = entry[RXF_QUALIFIED];
  assign entry_marker    = entry[RXF_MARKER_OK];
  assign entry_data      = entry[1:0] == SYNC_DATA && !entry[RXF_SYNC_BAD];
  assign entry_flag      = entry[13];
  assign entry_name      = entry[12:10];
  assign entry_sequence  = entry[16:14];
  assign entry_payload   = entry[65:2];

  // PATTERN WORD
  // The RAM is read while armed, and its word is registered on every cycle. The address moves
  // one cycle after each block, so the next expected word is ready long before the next block.
  logic [63:0] pattern_word;

  assign pattern_rd_en = armed;

  always_ff @(posedge clk) begin
    pattern_word <= pattern_rd_data;
  end

  // PERIOD TRACKING
  logic       checking, was_qualified;
  logic [5:0] position;                  // blocks of the checked period seen so far
  logic [5:0] unseen;

  assign unseen    = ~position;          // 63 - position
  assign in_period = checking;

  logic        compare, count_missing, count_checked, count_misrouted;
  logic [5:0]  missing_add;
  logic [8:0]  compare_index;
  logic [63:0] difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_seen      <= 1'b0;
      was_qualified   <= 1'b0;
      checking        <= 1'b0;
      position        <= '0;
      pattern_rd_addr <= '0;
      compare         <= 1'b0;
      count_missing   <= 1'b0;
      count_checked   <= 1'b0;
      count_misrouted <= 1'b0;
      missing_add     <= '0;
      compare_index   <= '0;
      difference      <= '0;
    end else begin
      armed_seen      <= armed;
      compare         <= 1'b0;
      count_missing   <= 1'b0;
      count_checked   <= 1'b0;
      count_misrouted <= 1'b0;
      if (block_seen) was_qualified <= entry_qualified;

      if (arm_rise || !armed) begin
        checking <= 1'b0;

      // lock loss
      end else if (checking && !locked_seen) begin
        checking      <= 1'b0;
        count_missing <= 1'b1;
        missing_add   <= unseen;

      // An early marker also ends qualification, and is then taken as a marker.
      end else if (block_seen && entry_marker) begin
        if (checking) begin
          count_missing <= 1'b1;
          missing_add   <= unseen;
        end
        checking        <= entry_flag && entry_name == name;
        count_checked   <= entry_flag && entry_name == name;
        count_misrouted <= entry_flag && entry_name != name;
        position        <= '0;
        pattern_rd_addr <= {entry_sequence, 6'd0} - 9'(entry_sequence);

      // qualification loss
      end else if (block_seen && checking && was_qualified && !entry_qualified) begin
        checking      <= 1'b0;
        count_missing <= 1'b1;
        missing_add   <= unseen;

      // compare
      end else if (block_seen && checking) begin
        compare         <= entry_data;
        count_missing   <= !entry_data;
        missing_add     <= 6'd1;
        compare_index   <= pattern_rd_addr;
        difference      <= entry_payload ^ pattern_word;
        position        <= position + 6'd1;
        pattern_rd_addr <= pattern_rd_addr + 9'd1;
        if (position == 6'd62) checking <= 1'b0;
      end
    end
  end

  // BYTE DIFFERENCES
  // A block's compare runs over three stages: XOR, a flag per byte, then the count of flags.
  logic       compared;
  logic [7:0] byte_differs;
  logic [3:0] differ_add;

  always_ff @(posedge clk) begin
    if (rst || arm_rise) begin
      compared     <= 1'b0;
      byte_differs <= '0;
      differ_add   <= '0;
    end else begin
      compared <= compare;
      for (int b = 0; b < 8; b++) byte_differs[b] <= compare && difference[8*b +: 8] != '0;
      differ_add <= 4'($countones(byte_differs));
    end
  end

  // COUNTERS
  logic [32:0] differ_sum, missing_sum;

  assign differ_sum  = {1'b0, bytes_differ} + 33'(differ_add);
  assign missing_sum = {1'b0, missing_blocks} + 33'(missing_add);

  always_ff @(posedge clk) begin
    if (rst || arm_rise) begin
      bytes_compared    <= '0;
      bytes_differ      <= '0;
      missing_blocks    <= '0;
      misrouted_periods <= '0;
      periods_checked   <= '0;
      first_valid       <= 1'b0;
      first_index       <= '0;
      first_xor         <= '0;
    end else begin
      if (compare)         bytes_compared    <= bytes_compared + 48'd8;
      if (count_missing)   missing_blocks    <= missing_sum[32] ? '1 : missing_sum[31:0];
      if (count_checked && periods_checked != '1)     periods_checked   <= periods_checked + 32'd1;
      if (count_misrouted && misrouted_periods != '1) misrouted_periods <= misrouted_periods + 32'd1;
      bytes_differ <= differ_sum[32] ? '1 : differ_sum[31:0];

      // first difference
      if (compared && byte_differs != '0 && !first_valid) begin
        first_valid <= 1'b1;
        first_index <= compare_index;
        first_xor   <= difference;
      end
    end
  end

endmodule
