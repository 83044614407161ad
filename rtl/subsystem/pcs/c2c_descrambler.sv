// Self-synchronizing x^58 + x^39 + 1 descrambler for one lane, one block per valid cycle.
module c2c_descrambler (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  output logic        out_valid,
  output logic [65:0] out_block
);

  logic [57:0]  history;                 // last 58 received payload bits, [57] most recent
  logic [121:0] stream;
  logic [63:0]  payload;

  assign stream = {in_block[65:2], history};

  always_comb begin
    for (int j = 0; j < 64; j++) payload[j] = stream[58+j] ^ stream[19+j] ^ stream[j];
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      if (rst) begin
        history   <= '0;
        out_valid <= 1'b0;
        out_block <= '0;
      end else begin
        out_valid <= in_valid;
        if (in_valid) begin
          history   <= in_block[65:8];
          out_block <= {payload, in_block[1:0]};
        end
      end
    end
  end

endmodule
