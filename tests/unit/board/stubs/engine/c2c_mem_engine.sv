// Stand-in for the memory engine: the memory port passes straight through and the register window answers from one register.
module c2c_mem_engine (
  input  logic        clk_core,
  input  logic        rst_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        por,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [7:0]  reg_req_offset,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,
  input  logic        sub_mem_cmd_valid,
  output logic        sub_mem_cmd_ready,
  input  logic        sub_mem_cmd_write,
  input  logic [24:0] sub_mem_cmd_addr,
  input  logic [9:0]  sub_mem_cmd_len,
  input  logic        sub_mem_wdata_valid,
  output logic        sub_mem_wdata_ready,
  input  logic [63:0] sub_mem_wdata,
  output logic        sub_mem_wresp_valid,
  output logic        sub_mem_wresp_error,
  output logic        sub_mem_rdata_valid,
  input  logic        sub_mem_rdata_ready,
  output logic [63:0] sub_mem_rdata,
  output logic        sub_mem_rdata_last,
  output logic        sub_mem_rdata_error,
  output logic        sub_mem_active,
  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [24:0] mem_cmd_addr,
  output logic [9:0]  mem_cmd_len,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [63:0] mem_wdata,
  input  logic        mem_wresp_valid,
  input  logic        mem_wresp_error,
  input  logic        mem_rdata_valid,
  output logic        mem_rdata_ready,
  input  logic [63:0] mem_rdata,
  input  logic        mem_rdata_last,
  input  logic        mem_rdata_error,
  input  logic        mem_active
);

  // MEMORY PORT
  assign mem_cmd_valid       = sub_mem_cmd_valid;
  assign sub_mem_cmd_ready   = mem_cmd_ready;
  assign mem_cmd_write       = sub_mem_cmd_write;
  assign mem_cmd_addr        = sub_mem_cmd_addr;
  assign mem_cmd_len         = sub_mem_cmd_len;
  assign mem_wdata_valid     = sub_mem_wdata_valid;
  assign sub_mem_wdata_ready = mem_wdata_ready;
  assign mem_wdata           = sub_mem_wdata;
  assign sub_mem_wresp_valid = mem_wresp_valid;
  assign sub_mem_wresp_error = mem_wresp_error;
  assign sub_mem_rdata_valid = mem_rdata_valid;
  assign mem_rdata_ready     = sub_mem_rdata_ready;
  assign sub_mem_rdata       = mem_rdata;
  assign sub_mem_rdata_last  = mem_rdata_last;
  assign sub_mem_rdata_error = mem_rdata_error;
  assign sub_mem_active      = mem_active;

  // REGISTER WINDOW
  logic [31:0] value;

  assign reg_req_ready = 1'b1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      value         <= '0;
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
      reg_rsp_error <= 1'b0;
    end else begin
      reg_rsp_valid <= reg_req_valid;
      reg_rsp_rdata <= value;
      reg_rsp_error <= reg_req_offset != 8'd0;
      if (reg_req_valid && reg_req_write && reg_req_offset == 8'd0) value <= reg_req_wdata;
    end
  end

endmodule
