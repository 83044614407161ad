// Pin-level harness that places the host bridge with its I/O cells for timing.
module host_bridge_pins (
  input  logic       usb_clkout,
  input  logic       clk_core,
  input  logic       rst_host,
  input  logic       rst_core,
  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,
  output logic [5:0] domain_reset_req
);

  logic        req_valid, req_write, rsp_valid;
  logic [11:0] req_addr;
  logic [31:0] req_wdata, rsp_rdata, scratch;
  logic        board_req_valid, board_req_write, board_rsp_valid;
  logic [7:0]  board_req_offset;
  logic [31:0] board_req_wdata, board_rsp_rdata, board_scratch;

  // REGISTER RESPONDER
  always_ff @(posedge clk_core) begin
    rsp_valid <= req_valid;
    rsp_rdata <= scratch ^ {20'd0, req_addr};
    if (req_valid && req_write) scratch <= req_wdata;
  end

  always_ff @(posedge usb_clkout) begin
    board_rsp_valid <= board_req_valid;
    board_rsp_rdata <= board_scratch ^ {24'd0, board_req_offset};
    if (board_req_valid && board_req_write) board_scratch <= board_req_wdata;
  end

  c2c_host_bridge bridge (
    .clk_host           (usb_clkout),
    .rst_host,
    .clk_core,
    .rst_core,
    .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .host_reg_req_valid (req_valid),
    .host_reg_req_ready (1'b1),
    .host_reg_req_write (req_write),
    .host_reg_req_addr  (req_addr),
    .host_reg_req_wdata (req_wdata),
    .host_reg_rsp_valid (rsp_valid),
    .host_reg_rsp_rdata (rsp_rdata),
    .host_reg_rsp_error (rsp_rdata[31]),
    .board_req_valid,
    .board_req_write,
    .board_req_offset,
    .board_req_wdata,
    .board_rsp_valid,
    .board_rsp_rdata,
    .board_rsp_error    (board_rsp_rdata[31]),
    .domain_reset_req
  );

endmodule
