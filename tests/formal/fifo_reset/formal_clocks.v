// Clocks and free inputs of the FIFO reset proof, on the solver's global clock.
module formal_clocks (
  output reg             step_clk,
  output reg             wr_clk,
  output reg             rd_clk,
  output wire            wr_edge,
  output wire            rd_edge,
  output reg             wr_rst,
  output reg             rd_rst,
  output wire            wr_en,
  output wire            rd_en,
  output wire [1:0] wr_data
);

  (* anyseq *) wire wr_tick;
  (* anyseq *) wire rd_tick;
  (* anyseq *) wire wr_rst_any;
  (* anyseq *) wire rd_rst_any;
  (* anyseq *) wire wr_en_any;
  (* anyseq *) wire rd_en_any;
  (* anyseq *) wire [1:0] wr_data_any;

  initial begin
    step_clk = 1'b0;
    wr_clk   = 1'b0;
    rd_clk   = 1'b0;
    wr_rst   = 1'b1;
    rd_rst   = 1'b1;
  end

  // Every second global step is a step edge. Either clock may rise with it, or stay low for
  // any number of steps, so each clock starts, stops and runs at any rate. A reset changes only on
  // a step edge, with or without an edge of its own clock, so its assertion is asynchronous.
  always @($global_clock) begin
    step_clk <= !step_clk;
    wr_clk   <= !step_clk && wr_tick;
    rd_clk   <= !step_clk && rd_tick;
    if (!step_clk) begin
      wr_rst <= wr_rst_any;
      rd_rst <= rd_rst_any;
    end
  end

  assign wr_edge = !step_clk && wr_tick;
  assign rd_edge = !step_clk && rd_tick;
  assign wr_en   = wr_en_any;
  assign rd_en   = rd_en_any;
  assign wr_data = wr_data_any;

endmodule
