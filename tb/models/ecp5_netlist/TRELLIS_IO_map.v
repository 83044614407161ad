// Replaces each bidirectional pad buffer of the synthesized netlist with the tristate cell that
// the netlist used before, because the model that yosys ships compares T against z and
// Verilator refuses that at the top-level pins.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";

  wire enable;

  \$_NOT_ invert (.A(T), .Y(enable));
  \$_TBUF_ buffer (.A(I), .E(enable), .Y(B));
  assign O = B;
endmodule
