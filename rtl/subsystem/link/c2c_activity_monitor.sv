// Watches one side's receive lane clock from the core and holds that side's lanes in reset while it is away.
module c2c_activity_monitor #(
  parameter int LOSS_CYCLES  = 32,                     // core cycles without a toggle edge, 640 ns
  parameter int RETURN_EDGES = 4,                      // toggle edges that prove the clock is back
  parameter int HOLD_CYCLES  = 50                      // lane reset kept after the return, 1 us
) (
  // RX LANE CLOCK
  input  logic rx_clk,
  input  logic por,

  // CORE
  input  logic clk,
  input  logic rst,
  output logic rx_clk_present,
  output logic rx_lane_reset_req
);

  // RX CLOCK DIVIDER
  // Only the power-on reset clears the divider, so it keeps running while the lane domain is
  // held in reset. The toggle halves the divided clock again, to the lane clock divided by 16.
  // Its reset is asynchronous because the divided clock stands still during the power-on reset.
  logic por_rx;
  logic divided_clk;
  logic divided_clk_en;
  logic rx_toggle;

  c2c_reset_sync sync_por (.clk(rx_clk), .rst_in(por), .rst_out(por_rx));

  c2c_clock_divider #(.RATIO(8)) divider (
    .clk        (rx_clk),
    .rst        (por_rx),
    .divided_clk(divided_clk),
    .clk_enable (divided_clk_en)
  );

  always_ff @(posedge divided_clk or posedge por_rx) begin
    if (por_rx)              rx_toggle <= 1'b0;
    else if (divided_clk_en) rx_toggle <= !rx_toggle;
  end

  // CORE SIDE
  logic toggle, toggle_q, edge_seen;

  c2c_sync_bit #(.WIDTH(1)) sync_toggle (.clk(clk), .d(rx_toggle), .q(toggle));

  always_ff @(posedge clk) toggle_q <= toggle;

  assign edge_seen = toggle != toggle_q;

  logic [$clog2(LOSS_CYCLES+1)-1:0]  quiet;
  logic [$clog2(RETURN_EDGES+1)-1:0] edges;
  logic [$clog2(HOLD_CYCLES+1)-1:0]  hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet             <= '0;
      edges             <= '0;
      hold              <= '0;
      rx_clk_present    <= 1'b0;
      rx_lane_reset_req <= 1'b0;
    end else begin
      if (edge_seen) begin
        quiet <= '0;
        if (edges != $bits(edges)'(RETURN_EDGES)) edges <= edges + 1'b1;
      end else if (quiet != $bits(quiet)'(LOSS_CYCLES)) begin
        quiet <= quiet + 1'b1;
      end

      if (quiet == $bits(quiet)'(LOSS_CYCLES)) begin
        rx_clk_present    <= 1'b0;
        rx_lane_reset_req <= 1'b1;
        edges             <= '0;
        hold              <= $bits(hold)'(HOLD_CYCLES);
      end else if (edges == $bits(edges)'(RETURN_EDGES)) begin
        rx_clk_present <= 1'b1;
        if (hold != '0) hold <= hold - 1'b1;
        else            rx_lane_reset_req <= 1'b0;
      end
    end
  end

endmodule
