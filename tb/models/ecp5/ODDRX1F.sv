// Behavioural ECP5 2:1 output DDR cell, D0 on the rising half.
`timescale 1ps / 1ps
// Simulation model only: unused vendor parameters are intended
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rise_data;
  logic fall_data;

  always @(posedge SCLK) begin
    rise_data <= RST ? 1'b0 : D0;
    fall_data <= RST ? 1'b0 : D1;
  end

  assign Q = SCLK ? rise_data : fall_data;

endmodule
