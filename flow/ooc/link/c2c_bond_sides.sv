// Bond with its eight RX lane FIFOs, for out-of-context timing with the FIFOs placed at the die sides.
module c2c_bond_sides
  import c2c_pkg::*;
(
  input  logic                              wr_clk,
  input  logic                              wr_rst,
  input  logic [LANES-1:0]                  wr_en,
  input  logic [LANES-1:0][LANE_FIFO_W-1:0] wr_data,

  input  logic                              clk,
  input  logic                              rst,
  input  logic [1:0]                        rx_clk_present,
  input  logic                              reinit,
  input  logic                              pattern_hold,
  input  logic                              link_hold,
  output logic                              rx_blk_valid,
  output logic                              rx_blk_ctrl,
  output logic [63:0]                       rx_blk_data,
  output logic                              rx_blk_sync_bad,
  output logic                              rx_blk_bad,
  output logic                              rx_bonded,
  output logic                              rx_bond_lost,
  output logic                              tx_up,
  output logic                              link_up,
  output logic                              link_down,
  output logic                              row_marker_ok,
  output logic                              rx_pattern,
  output logic [3*LANES-1:0]                bond_lane_map,
  output logic [LANES-1:0]                  lane_in_bond,
  output logic                              cnt_bond_up,
  output logic                              cnt_bond_loss,
  output logic                              cnt_peer_bond_change
);

  logic [LANES-1:0]                  rd_valid, rd_en, rd_active;
  logic [LANES-1:0][LANE_FIFO_W-1:0] rd_data;
  logic [LANES-1:0][9:0]             rd_level;

  for (genvar p = 0; p < LANES; p++) begin : lane
    c2c_async_fifo #(.WIDTH(LANE_FIFO_W), .DEPTH_LOG2(9)) fifo (
      .wr_clk, .wr_rst, .wr_en(wr_en[p]), .wr_data(wr_data[p]), .wr_full(), .wr_level(),
      .wr_active(), .rd_clk(clk), .rd_rst(rst), .rd_en(rd_en[p]), .rd_data(rd_data[p]),
      .rd_valid(rd_valid[p]), .rd_level(rd_level[p]), .rd_active(rd_active[p])
    );
  end

  c2c_bond bond (.*);

endmodule
