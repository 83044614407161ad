// Stand-in for the USB FIFO host bridge.
module c2c_host_bridge (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        clk_core,
  input  logic        rst_core,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        host_reg_req_valid,
  input  logic        host_reg_req_ready,
  output logic        host_reg_req_write,
  output logic [11:0] host_reg_req_addr,
  output logic        host_reg_req_engine,
  output logic [31:0] host_reg_req_wdata,
  input  logic        host_reg_rsp_valid,
  input  logic [31:0] host_reg_rsp_rdata,
  input  logic        host_reg_rsp_error,
  output logic        board_req_valid,
  output logic        board_req_write,
  output logic [7:0]  board_req_offset,
  output logic [31:0] board_req_wdata,
  input  logic        board_rsp_valid,
  input  logic [31:0] board_rsp_rdata,
  input  logic        board_rsp_error,
  output logic [5:0]  domain_reset_req
);

  // HOST SIDE
  logic [31:0] shift;
  logic [7:0]  count;
  logic        response;
  logic        board_response;

  c2c_sync_bit #(.WIDTH(1)) rsp_sync (.clk(clk_host), .d(^host_reg_rsp_rdata), .q(response));

  always_ff @(posedge clk_host)
    board_response <= board_rsp_valid ? ^{board_rsp_error, board_rsp_rdata} : board_response;

  // BOARD REGISTERS
  assign board_req_write  = shift[30];
  assign board_req_offset = shift[15:8];
  assign board_req_wdata  = shift;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      shift <= '0;
      count <= '0;
      domain_reset_req <= '0;
      board_req_valid <= 1'b0;
    end else begin
      count <= count + 1'b1;
      if (!usb_rxf_n) shift <= {shift[23:0], usb_d};
      domain_reset_req <= shift[31:26] & {6{count == 8'hFF}};
      board_req_valid <= shift[29] && count == 8'h7F;
    end
  end

  assign usb_d      = !usb_txe_n && count[0] ? shift[7:0] ^ {6'd0, board_response, response} : 'z;
  assign usb_rd_n   = usb_rxf_n;
  assign usb_wr_n   = usb_txe_n || !count[0];
  assign usb_oe_n   = usb_rxf_n;
  assign usb_siwu_n = 1'b1;

  // CORE SIDE
  logic [31:0] request;
  c2c_sync_bit #(.WIDTH(32)) request_sync (.clk(clk_core), .d(shift), .q(request));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      host_reg_req_valid <= 1'b0;
      host_reg_req_write <= 1'b0;
      host_reg_req_addr  <= '0;
      host_reg_req_engine <= 1'b0;
      host_reg_req_wdata <= '0;
    end else begin
      host_reg_req_valid <= request[31] && host_reg_req_ready;
      host_reg_req_write <= request[30];
      host_reg_req_addr  <= request[11:0];
      host_reg_req_engine <= request[12];
      host_reg_req_wdata <= request ^ {31'd0, host_reg_rsp_valid ^ host_reg_rsp_error};
    end
  end

endmodule
