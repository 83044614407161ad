// Stand-in for the link subsystem with a little logic in every clock domain.
module c2c_subsystem (
  input  logic        clk_tx_left,
  input  logic        clk_tx_right,
  input  logic        clk_rx_left,
  input  logic        clk_rx_right,
  input  logic        clk_core,
  input  logic        rst_tx_left,
  input  logic        rst_tx_right,
  input  logic        rst_rx_left,
  input  logic        rst_rx_right,
  input  logic        rst_core,
  input  logic        por,
  input  logic [31:0] rx_bits,
  output logic [31:0] tx_bits,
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
  input  logic        mem_active,
  input  logic        host_reg_req_valid,
  output logic        host_reg_req_ready,
  input  logic        host_reg_req_write,
  input  logic [11:0] host_reg_req_addr,
  input  logic [31:0] host_reg_req_wdata,
  output logic        host_reg_rsp_valid,
  output logic [31:0] host_reg_rsp_rdata,
  output logic        host_reg_rsp_error,
  input  logic        link_hold,
  output logic [1:0]  rx_lane_reset_req,
  output logic        remote_reset_req,
  output logic [3:0]  led_status
);

  // LANES: a transmit pattern and a receive signature each
  logic [7:0] signature_core;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic tx_clk, tx_rst, rx_clk, rx_rst;
    logic [15:0] pattern, signature;
    assign tx_clk = lane < 4 ? clk_tx_left : clk_tx_right;
    assign tx_rst = lane < 4 ? rst_tx_left : rst_tx_right;
    assign rx_clk = lane < 4 ? clk_rx_left : clk_rx_right;
    assign rx_rst = lane < 4 ? rst_rx_left : rst_rx_right;

    always_ff @(posedge tx_clk) begin
      if (tx_rst) pattern <= 16'hACE1 ^ 16'(lane);
      else        pattern <= {pattern[11:0],
                                    pattern[15:12] ^ pattern[14:11] ^
                                    pattern[12:9] ^ pattern[3:0]};
    end
    assign tx_bits[4*lane +: 4] = pattern[3:0];

    always_ff @(posedge rx_clk) begin
      if (rx_rst) signature <= '0;
      else        signature <= {signature[11:0], signature[15:12] ^
                                      signature[11:8] ^ rx_bits[4*lane +: 4]};
    end

    c2c_sync_bit #(.WIDTH(1)) signature_sync (
      .clk(clk_core), .d(signature[15]), .q(signature_core[lane])
    );
  end

  // CORE
  logic [31:0] count;
  logic [63:0] read_sum;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      count    <= '0;
      read_sum <= '0;
    end else begin
      count <= count + 1'b1;
      if (mem_rdata_valid) read_sum <= read_sum ^ mem_rdata ^ {62'd0, mem_rdata_last, mem_rdata_error};
    end
  end

  assign mem_cmd_valid   = count[12] && mem_active;
  assign mem_cmd_write   = count[13];
  assign mem_cmd_addr    = count[24:0];
  assign mem_cmd_len     = 10'd1;
  assign mem_wdata_valid = count[14];
  assign mem_wdata       = {count, count} ^ read_sum;
  assign mem_rdata_ready = 1'b1;

  logic [31:0] scratch;
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      scratch            <= '0;
      host_reg_rsp_valid <= 1'b0;
      host_reg_rsp_rdata <= '0;
    end else begin
      host_reg_rsp_valid <= host_reg_req_valid;
      if (host_reg_req_valid && host_reg_req_write) scratch <= host_reg_req_wdata;
      host_reg_rsp_rdata <= host_reg_req_addr == 12'h001 ? scratch : count;
    end
  end

  assign host_reg_req_ready = 1'b1;
  assign host_reg_rsp_error = host_reg_req_addr[11];
  assign rx_lane_reset_req  = scratch[1:0];
  assign remote_reset_req   = scratch[2] && !por;
  assign led_status         = {^signature_core[7:4], ^signature_core[3:0], mem_wresp_valid ^ mem_wresp_error ^ mem_cmd_ready
                               ^ mem_wdata_ready, count[25] && !link_hold};

endmodule
