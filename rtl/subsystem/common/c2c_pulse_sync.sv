// Single-cycle pulse crossing through a toggle and a two-flop synchronizer.
module c2c_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst) src_toggle <= 1'b0;
    else         src_toggle <= src_toggle ^ src_pulse;
  end

  c2c_sync_bit sync_toggle (.clk(dst_clk), .d(src_toggle), .q(dst_toggle));

  // A source reset that clears a set toggle gives one destination pulse. Pulses closer than
  // three destination cycles can merge. A pulse is given only for a change seen between two
  // known samples, so an unclocked source that is unknown in four-state simulation gives none.
  always_ff @(posedge dst_clk) begin
    dst_seen <= dst_toggle;
    if (!dst_rst && dst_toggle != dst_seen) dst_pulse <= 1'b1;
    else                                    dst_pulse <= 1'b0;
  end

endmodule
