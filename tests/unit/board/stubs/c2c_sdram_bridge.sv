// Stand-in for the SDRAM controller with a little logic in each of its clocks.
module c2c_sdram_bridge (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        clk_sdram_capture,
  input  logic        mem_cmd_valid,
  output logic        mem_cmd_ready,
  input  logic        mem_cmd_write,
  input  logic [24:0] mem_cmd_addr,
  input  logic [9:0]  mem_cmd_len,
  input  logic        mem_wdata_valid,
  output logic        mem_wdata_ready,
  input  logic [63:0] mem_wdata,
  output logic        mem_wresp_valid,
  output logic        mem_wresp_error,
  output logic        mem_rdata_valid,
  input  logic        mem_rdata_ready,
  output logic [63:0] mem_rdata,
  output logic        mem_rdata_last,
  output logic        mem_rdata_error,
  output logic        mem_active,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [63:0] sdram_dq,
  output logic [7:0]  sdram_dqm
);

  // CORE SIDE
  logic [63:0] held;
  always_ff @(posedge clk_core) begin
    if (rst_core) held <= '0;
    else if (mem_wdata_valid) held <= held ^ mem_wdata ^ {mem_cmd_addr, mem_cmd_len, mem_cmd_write,
                                                         mem_cmd_valid, mem_rdata_ready, 26'd0};
  end

  // SDRAM SIDE
  logic [63:0] drive;
  logic [63:0] dq_out;
  logic [7:0]  dqm_out;
  logic [63:0] captured;
  logic [15:0] count;
  logic        write_phase;

  c2c_sync_bit #(.WIDTH(1)) phase_sync (.clk(clk_sdram), .d(held[0]), .q(write_phase));

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      count <= '0;
      drive <= '0;
    end else begin
      count <= count + 1'b1;
      drive <= {drive[62:0], drive[63] ^ drive[62] ^ write_phase ^ captured[{5'd0, count[0]}]};
    end
  end

  // The pads take registers of their own, which the placement holds beside the pins
  always_ff @(posedge clk_sdram) begin
    dq_out  <= drive;
    dqm_out <= ~drive[12:5];
  end

  always_ff @(posedge clk_sdram_capture) captured <= sdram_dq;

  assign sdram_dq    = count[3] ? dq_out : 'z;
  assign sdram_clk   = count[0];
  assign sdram_cke   = !rst_sdram;
  assign sdram_cs_n  = count[1];
  assign sdram_ras_n = count[2];
  assign sdram_cas_n = count[4];
  assign sdram_we_n  = count[5];
  assign sdram_ba    = count[7:6];
  assign sdram_a     = {count[15:8], drive[4:0]};
  assign sdram_dqm   = dqm_out;

  logic [63:0] returned;
  c2c_sync_bit #(.WIDTH(1)) return_sync (.clk(clk_core), .d(captured[7]), .q(returned[0]));
  assign returned[63:1] = held[63:1];

  assign mem_cmd_ready   = 1'b1;
  assign mem_wdata_ready = 1'b1;
  assign mem_wresp_valid = held[1];
  assign mem_wresp_error = 1'b0;
  assign mem_rdata_valid = held[2];
  assign mem_rdata       = returned;
  assign mem_rdata_last  = held[3];
  assign mem_rdata_error = 1'b0;
  assign mem_active      = !rst_core;

endmodule
