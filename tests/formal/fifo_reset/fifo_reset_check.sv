// Reset handshake of the dual-clock FIFO from any starting state, any clock order and any reset order.
module fifo_reset_check;

  localparam int DEPTH_LOG2 = 2;
  localparam int DEPTH      = 1 << DEPTH_LOG2;
  localparam int WIDTH      = 2;
  localparam int ROUNDS     = `ROUNDS;

  logic step_clk, wr_clk, rd_clk, wr_edge, rd_edge;
  logic wr_rst, rd_rst, wr_en, rd_en;
  logic [WIDTH-1:0] wr_data, rd_data;
  logic wr_full, wr_active, rd_valid, rd_active;
  logic [DEPTH_LOG2:0] wr_level, rd_level;

  formal_clocks clocks (.*);

  c2c_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // DESIGN EVENTS
  // The step clock samples what the design samples on a clock edge of the same step. A transfer
  // offered while the side's unit reset is asserted is dropped by the design and counts as none.
  logic                  wr_clear, rd_clear, wr_push, fetch, pop;
  logic [DEPTH_LOG2-1:0] wr_addr, fetch_addr, rd_addr;

  assign wr_clear   = dut.wr_unit_rst;
  assign rd_clear   = dut.rd_unit_rst;
  assign wr_push    = dut.wr_push && !wr_clear;
  assign fetch      = dut.fetch && !rd_clear;
  assign pop        = dut.pop && !rd_clear;
  assign wr_addr    = dut.wr_ptr[DEPTH_LOG2-1:0];
  assign fetch_addr = dut.fetch_ptr[DEPTH_LOG2-1:0];
  assign rd_addr    = dut.rd_ptr[DEPTH_LOG2-1:0];

  // POWER-UP
  // Both resets are asserted at power-up, so the first edge of each clock is a reset edge.
  // Later resets have any length of at least one edge and come at any time.
  logic wr_started = 1'b0, rd_started = 1'b0;

  always_ff @(posedge step_clk) begin
    if (wr_edge) wr_started <= 1'b1;
    if (rd_edge) rd_started <= 1'b1;
  end

  always_comb begin
    if (!wr_started) assume (wr_rst);
    if (!rd_started) assume (rd_rst);
  end

`ifdef CHECK_RESET
  // CLEARED SINCE THE LAST RESET
  // A side may accept a write or a read only while it is active and its unit reset is released,
  // and then both sides must have cleared their pointers on a clock edge of their own since
  // either reset was last asserted.
  logic wr_cleared_since_reset = 1'b0, rd_cleared_since_reset = 1'b0;
  logic wr_may_transfer, rd_may_transfer;

  always_ff @(posedge step_clk) begin
    if (wr_rst || rd_rst) begin
      wr_cleared_since_reset <= 1'b0;
      rd_cleared_since_reset <= 1'b0;
    end else begin
      if (wr_edge && wr_clear) wr_cleared_since_reset <= 1'b1;
      if (rd_edge && rd_clear) rd_cleared_since_reset <= 1'b1;
    end
  end

  assign wr_may_transfer = wr_active && !wr_clear;
  assign rd_may_transfer = rd_active && !rd_clear;

  always_comb begin
    if (wr_started && wr_may_transfer) assert (wr_cleared_since_reset && rd_cleared_since_reset);
    if (rd_started && rd_may_transfer) assert (wr_cleared_since_reset && rd_cleared_since_reset);
  end

`endif

`ifdef CHECK_ENTRIES
  // ENTRIES
  // A slot is occupied from its write until its pop or the next clear of the read side. A write
  // must find its slot free, and a fetch and the head must find theirs occupied, with the head
  // holding the value written. The head stays valid after a reset begins until the read side's
  // next edge, and its value is still the one written.
  logic [DEPTH-1:0]            occupied = '0;
  logic [DEPTH-1:0][WIDTH-1:0] written;
  logic [DEPTH-1:0]            occupied_next;

  always_comb begin
    occupied_next = occupied;
    if (wr_edge && wr_push) occupied_next[wr_addr] = 1'b1;
    if (rd_edge && pop)     occupied_next[rd_addr] = 1'b0;
    if (rd_edge && rd_clear) occupied_next = '0;
  end

  always_ff @(posedge step_clk) begin
    occupied <= occupied_next;
    if (wr_edge && wr_push) written[wr_addr] <= wr_data;
  end

  always_comb begin
    if (wr_started && wr_edge && wr_push) assert (!occupied[wr_addr]);
    if (rd_started && rd_edge && fetch)   assert (occupied[fetch_addr]);
    if (rd_started && rd_valid) begin
      assert (occupied[rd_addr]);
      assert (rd_data == written[rd_addr]);
    end
  end

`endif

`ifdef CHECK_RESET
  // BRING-UP
  // A round ends when both clocks have risen since the last round. Once both resets have stayed
  // low for ROUNDS rounds, both sides must be active.
  logic                       wr_ticked = 1'b0, rd_ticked = 1'b0;
  logic [$clog2(ROUNDS+1)-1:0] rounds = '0;

  always_ff @(posedge step_clk) begin
    if (wr_rst || rd_rst) begin
      wr_ticked <= 1'b0;
      rd_ticked <= 1'b0;
      rounds    <= '0;
    end else if ((wr_ticked || wr_edge) && (rd_ticked || rd_edge)) begin
      wr_ticked <= 1'b0;
      rd_ticked <= 1'b0;
      if (rounds != ROUNDS) rounds <= rounds + 1'b1;
    end else begin
      wr_ticked <= wr_ticked || wr_edge;
      rd_ticked <= rd_ticked || rd_edge;
    end
  end

  always_comb begin
    if (rounds == ROUNDS) assert (wr_active && rd_active);
  end

`endif

endmodule
