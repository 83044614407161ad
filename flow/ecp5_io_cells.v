// read_slang needs the ports of the pad buffers that the board logic instantiates, and
// synth_ecp5 maps each to a TRELLIS_IO
(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
