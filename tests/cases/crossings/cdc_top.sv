// Two clocks joined by a FIFO, a pulse, a snapshot, a reset synchronizer and RAMs, for the crossing finder.
module cdc_top (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic din,
  output logic dout
);

  // RESETS
  logic rst_a, rst_b;

  c2c_reset_sync reset_a (.clk(clk_a), .rst_in(!rst_n), .rst_out(rst_a));
  c2c_reset_sync reset_b (.clk(clk_b), .rst_in(!rst_n), .rst_out(rst_b));

  // SOURCE, CLOCK A
  logic [7:0] count;

  always_ff @(posedge clk_a) begin
    if (rst_a) count <= '0;
    else       count <= {count[6:0], din} + 8'd1;
  end

  // CROSSINGS
  logic [7:0] fifo_data, snapshot;
  logic       fifo_valid, pulse, stale;
  logic       unused_full, unused_wr_active, unused_rd_active;
  logic [4:0] unused_wr_level, unused_rd_level;

  c2c_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(count[0]), .wr_data(count), .wr_full(unused_full),
    .wr_level(unused_wr_level), .wr_active(unused_wr_active),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(1'b1), .rd_data(fifo_data), .rd_valid(fifo_valid),
    .rd_level(unused_rd_level), .rd_active(unused_rd_active)
  );

  c2c_pulse_sync wrap (.src_clk(clk_a), .src_rst(rst_a), .src_pulse(&count), .dst_clk(clk_b),
                       .dst_rst(rst_b), .dst_pulse(pulse));

  c2c_snapshot #(.WIDTH(8)) copy (.src_clk(clk_a), .src_rst(rst_a), .src_value(count), .core_clk(clk_b),
                                  .core_rst(rst_b), .src_clock_lost(1'b0), .value(snapshot), .stale(stale));

  // RAMS WRITTEN ON CLOCK A AND READ ON CLOCK B
  // The guarded one has the name of a pattern RAM. The other is the fault the finder must catch.
  logic [63:0] guarded_word, plain_word;

  c2c_sram_2p #(.DEPTH(512), .WIDTH(64)) u_pattern_ram (
    .wr_clk(clk_a), .wr_en(count[1]), .wr_addr({1'b0, count}), .wr_data({8{count}}),
    .rd_clk(clk_b), .rd_en(1'b1), .rd_addr({1'b0, fifo_data}), .rd_data(guarded_word)
  );

`ifdef DIRECT_RAM
  c2c_sram_2p #(.DEPTH(512), .WIDTH(64)) plain_ram (
    .wr_clk(clk_a), .wr_en(count[2]), .wr_addr({1'b0, count}), .wr_data({8{count}}),
    .rd_clk(clk_b), .rd_en(1'b1), .rd_addr({1'b0, fifo_data}), .rd_data(plain_word)
  );
`else
  assign plain_word = '0;
`endif

  // SINK, CLOCK B
  logic result;

`ifdef DIRECT_FLOP
  // A bare flop on another clock's counter, the fault the finder must catch
  logic direct;

  always_ff @(posedge clk_b) direct <= count[7];
`else
  logic direct;

  assign direct = 1'b0;
`endif

  always_ff @(posedge clk_b) result <= ^fifo_data ^ fifo_valid ^ pulse ^ ^snapshot ^ stale ^ direct ^
                                        ^guarded_word ^ ^plain_word;

  assign dout = result;

endmodule
