// Unknown-value watch on a group of board outputs, sampled on their own clock out of reset.
`timescale 1ns / 1ps

module xprop_watch #(
  parameter string NAME  = "output",
  parameter int    WIDTH = 1,
  parameter bit    BOTH_EDGES = 1'b0   // sample on both clock edges, for DDR pins
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] value
);

  int unsigned samples  = 0;   // all windows
  int unsigned unknown  = 0;
  int unsigned releases = 0;   // windows opened, one for each end of a reset
  int unsigned window   = 0;   // samples in the open window
  bit          open     = 0;

  task automatic sample();
    if (rst !== 1'b0) begin
      if (open)
        $display("  %s: window %0d closed by reset after %0d samples at %0t", NAME, releases, window,
                 $realtime);
      open = 0;
    end else begin
      if (!open) begin
        releases++;
        window = 0;
        open = 1;
      end
      samples++;
      window++;
      if ((^value) === 1'bx) begin
        unknown++;
        if (unknown <= 5)
          $display("UNKNOWN %s = %b at %0t, %0d samples after reset release %0d", NAME, value,
                   $realtime, window, releases);
      end
    end
  endtask

  always @(posedge clk) sample();
  always @(negedge clk) if (BOTH_EDGES) sample();

endmodule
