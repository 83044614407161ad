// Board top: pins, clocks, resets and lane I/O around the link subsystem.
module c2c_board_top #(
  parameter int          POR_CYCLES_LOG2     = 16,
  parameter logic [55:0] RX_DELAY_TAPS       = {8{7'd40}},   // power-up taps, input p in [7p+6:7p]
  parameter int          SDRAM_CAPTURE_STEPS = 12
) (
  input  logic        clk25,
  input  logic        rst_n_pin,
  output logic [3:0]  led,

  // LANES
  input  logic [7:0]  lane_rx_p,
  input  logic        fclk_rx_p,
  output logic [7:0]  lane_tx_p,
  output logic        fclk_tx_p,
`ifndef SYNTHESIS
  // The complement of each true-LVDS pair is made by the I/O buffer, so the netlist has no
  // _n ports and the constraint file places only the _p pin. The receiver reads _p alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  lane_rx_n,
  input  logic        fclk_rx_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  lane_tx_n,
  output logic        fclk_tx_n,
`endif

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [63:0] sdram_dq,
  output logic [7:0]  sdram_dqm,

  // USB FIFO
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // CLOCKS
  logic eclk_tx_left, eclk_tx_right, clk_tx_left, clk_tx_right;
  logic eclk_rx_left, eclk_rx_right, clk_rx_left, clk_rx_right;
  logic clk_core, clk_sdram, clk_sdram_capture, clk_host;
  logic pll0_lock, pll1_lock;
  logic tx_eclk_stop, tx_div_rst;
  logic [1:0] rx_eclk_stop, rx_div_rst;

  c2c_clocks #(.SDRAM_CAPTURE_STEPS(SDRAM_CAPTURE_STEPS)) u_clocks (
    .clk25              (clk25),
    .fclk_rx            (fclk_rx_p),
    .usb_clkout         (usb_clkout),
    .tx_eclk_stop       (tx_eclk_stop),
    .tx_div_rst         (tx_div_rst),
    .rx_eclk_stop_left  (rx_eclk_stop[0]),
    .rx_eclk_stop_right (rx_eclk_stop[1]),
    .rx_div_rst_left    (rx_div_rst[0]),
    .rx_div_rst_right   (rx_div_rst[1]),
    .eclk_tx_left       (eclk_tx_left),
    .eclk_tx_right      (eclk_tx_right),
    .clk_tx_left        (clk_tx_left),
    .clk_tx_right       (clk_tx_right),
    .eclk_rx_left       (eclk_rx_left),
    .eclk_rx_right      (eclk_rx_right),
    .clk_rx_left        (clk_rx_left),
    .clk_rx_right       (clk_rx_right),
    .clk_core           (clk_core),
    .clk_sdram          (clk_sdram),
    .clk_sdram_capture  (clk_sdram_capture),
    .clk_host           (clk_host),
    .pll0_lock          (pll0_lock),
    .pll1_lock          (pll1_lock)
  );

  // RESETS
  logic rst_tx_left, rst_tx_right, rst_rx_left, rst_rx_right;
  logic rst_core, rst_sdram, rst_host, por;
  logic [1:0] rx_lane_reset_req;
  logic remote_reset_req;
  logic [5:0] domain_reset_req;

  c2c_reset_ctrl #(.POR_CYCLES_LOG2(POR_CYCLES_LOG2)) u_reset (
    .clk_ref           (clk25),
    .button_n          (rst_n_pin),
    .pll0_lock         (pll0_lock),
    .pll1_lock         (pll1_lock),
    .clk_tx_left       (clk_tx_left),
    .clk_tx_right      (clk_tx_right),
    .clk_rx_left       (clk_rx_left),
    .clk_rx_right      (clk_rx_right),
    .clk_core          (clk_core),
    .clk_sdram         (clk_sdram),
    .clk_host          (clk_host),
    .rx_lane_reset_req (rx_lane_reset_req),
    .remote_reset_req  (remote_reset_req),
    .domain_reset_req  (domain_reset_req),
    .tx_eclk_stop      (tx_eclk_stop),
    .tx_div_rst        (tx_div_rst),
    .rx_eclk_stop      (rx_eclk_stop),
    .rx_div_rst        (rx_div_rst),
    .rst_tx_left       (rst_tx_left),
    .rst_tx_right      (rst_tx_right),
    .rst_rx_left       (rst_rx_left),
    .rst_rx_right      (rst_rx_right),
    .rst_core          (rst_core),
    .rst_sdram         (rst_sdram),
    .rst_host          (rst_host),
    .por               (por)
  );

  // LANE SHIMS
  // Lanes 0-3 sit in bank 7 (left), lanes 4-7 and the forwarded clock out in bank 2 (right).
  logic [4*8-1:0] rx_bits;
  logic [4*8-1:0] tx_bits;
  logic [7:0]     delay_loadn, delay_move, delay_direction, delay_cflag;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    localparam bit RIGHT = lane >= 4;

    c2c_lane_shim_rx #(.DELAY_TAPS(int'(RX_DELAY_TAPS[7*lane +: 7]))) u_rx (
      .pad             (lane_rx_p[lane]),
      .eclk            (RIGHT ? eclk_rx_right : eclk_rx_left),
      .sclk            (RIGHT ? clk_rx_right : clk_rx_left),
      .gear_rst        (RIGHT ? rx_div_rst[1] : rx_div_rst[0]),
      .rx_bits         (rx_bits[4*lane +: 4]),
      .delay_loadn     (delay_loadn[lane]),
      .delay_move      (delay_move[lane]),
      .delay_direction (delay_direction[lane]),
      .delay_cflag     (delay_cflag[lane])
    );

    c2c_lane_shim_tx u_tx (
      .eclk     (RIGHT ? eclk_tx_right : eclk_tx_left),
      .sclk     (RIGHT ? clk_tx_right : clk_tx_left),
      .gear_rst (tx_div_rst),
      .tx_bits  (tx_bits[4*lane +: 4]),
      .pad      (lane_tx_p[lane])
    );
  end

  // Forwarded clock: wire pattern 1010 (bit 0 first), edges aligned with the data edges
  c2c_lane_shim_tx u_fclk_tx (
    .eclk     (eclk_tx_right),
    .sclk     (clk_tx_right),
    .gear_rst (tx_div_rst),
    .tx_bits  (4'b0101),
    .pad      (fclk_tx_p)
  );

`ifndef SYNTHESIS
  assign lane_tx_n = ~lane_tx_p;
  assign fclk_tx_n = ~fclk_tx_p;
`endif

  // SUBSYSTEM
  logic        sub_mem_cmd_valid, sub_mem_cmd_ready, sub_mem_cmd_write;
  logic [24:0] sub_mem_cmd_addr;
  logic [9:0]  sub_mem_cmd_len;
  logic        sub_mem_wdata_valid, sub_mem_wdata_ready;
  logic [63:0] sub_mem_wdata;
  logic        sub_mem_wresp_valid, sub_mem_wresp_error;
  logic        sub_mem_rdata_valid, sub_mem_rdata_ready, sub_mem_rdata_last, sub_mem_rdata_error;
  logic [63:0] sub_mem_rdata;
  logic        sub_mem_active;

  logic        host_reg_req_valid, host_reg_req_ready, host_reg_req_write;
  logic [11:0] host_reg_req_addr;
  logic [31:0] host_reg_req_wdata;
  logic        host_reg_rsp_valid, host_reg_rsp_error;
  logic [31:0] host_reg_rsp_rdata;

  logic [3:0]  led_status;
  logic        link_hold;

  c2c_subsystem u_subsystem (
    .clk_tx_left        (clk_tx_left),
    .clk_tx_right       (clk_tx_right),
    .clk_rx_left        (clk_rx_left),
    .clk_rx_right       (clk_rx_right),
    .clk_core           (clk_core),
    .rst_tx_left        (rst_tx_left),
    .rst_tx_right       (rst_tx_right),
    .rst_rx_left        (rst_rx_left),
    .rst_rx_right       (rst_rx_right),
    .rst_core           (rst_core),
    .por                (por),
    .rx_bits            (rx_bits),
    .tx_bits            (tx_bits),
    .mem_cmd_valid      (sub_mem_cmd_valid),
    .mem_cmd_ready      (sub_mem_cmd_ready),
    .mem_cmd_write      (sub_mem_cmd_write),
    .mem_cmd_addr       (sub_mem_cmd_addr),
    .mem_cmd_len        (sub_mem_cmd_len),
    .mem_wdata_valid    (sub_mem_wdata_valid),
    .mem_wdata_ready    (sub_mem_wdata_ready),
    .mem_wdata          (sub_mem_wdata),
    .mem_wresp_valid    (sub_mem_wresp_valid),
    .mem_wresp_error    (sub_mem_wresp_error),
    .mem_rdata_valid    (sub_mem_rdata_valid),
    .mem_rdata_ready    (sub_mem_rdata_ready),
    .mem_rdata          (sub_mem_rdata),
    .mem_rdata_last     (sub_mem_rdata_last),
    .mem_rdata_error    (sub_mem_rdata_error),
    .mem_active         (sub_mem_active),
    .host_reg_req_valid (host_reg_req_valid),
    .host_reg_req_ready (host_reg_req_ready),
    .host_reg_req_write (host_reg_req_write),
    .host_reg_req_addr  (host_reg_req_addr),
    .host_reg_req_wdata (host_reg_req_wdata),
    .host_reg_rsp_valid (host_reg_rsp_valid),
    .host_reg_rsp_rdata (host_reg_rsp_rdata),
    .host_reg_rsp_error (host_reg_rsp_error),
    .link_hold          (link_hold),
    .rx_lane_reset_req  (rx_lane_reset_req),
    .remote_reset_req   (remote_reset_req),
    .led_status         (led_status)
  );

  assign led = led_status;

  // HOST REQUESTS IN THE CORE DOMAIN
  // The bridge holds one request at a time, so the two responses never meet.
  logic        bridge_req_valid, bridge_req_ready, bridge_req_write, bridge_req_engine;
  logic [11:0] bridge_req_addr;
  logic [31:0] bridge_req_wdata;
  logic        bridge_rsp_valid, bridge_rsp_error;
  logic [31:0] bridge_rsp_rdata;
  logic        engine_req_valid, engine_req_ready;
  logic        engine_rsp_valid, engine_rsp_error;
  logic [31:0] engine_rsp_rdata;

  assign host_reg_req_valid = bridge_req_valid && !bridge_req_engine;
  assign host_reg_req_write = bridge_req_write;
  assign host_reg_req_addr  = bridge_req_addr;
  assign host_reg_req_wdata = bridge_req_wdata;
  assign engine_req_valid   = bridge_req_valid && bridge_req_engine;
  assign bridge_req_ready   = bridge_req_engine ? engine_req_ready : host_reg_req_ready;
  assign bridge_rsp_valid   = host_reg_rsp_valid || engine_rsp_valid;
  assign bridge_rsp_rdata   = engine_rsp_valid ? engine_rsp_rdata : host_reg_rsp_rdata;
  assign bridge_rsp_error   = engine_rsp_valid ? engine_rsp_error : host_reg_rsp_error;

  // MEMORY ENGINE AND TRAFFIC METER
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [9:0]  mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [63:0] mem_wdata;
  logic        mem_wresp_valid, mem_wresp_error;
  logic        mem_rdata_valid, mem_rdata_ready, mem_rdata_last, mem_rdata_error;
  logic [63:0] mem_rdata;
  logic        mem_active;

  c2c_mem_engine u_mem_engine (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .por                 (por),
    .reg_req_valid       (engine_req_valid),
    .reg_req_ready       (engine_req_ready),
    .reg_req_write       (bridge_req_write),
    .reg_req_offset      (bridge_req_addr[7:0]),
    .reg_req_wdata       (bridge_req_wdata),
    .reg_rsp_valid       (engine_rsp_valid),
    .reg_rsp_rdata       (engine_rsp_rdata),
    .reg_rsp_error       (engine_rsp_error),
    .sub_mem_cmd_valid   (sub_mem_cmd_valid),
    .sub_mem_cmd_ready   (sub_mem_cmd_ready),
    .sub_mem_cmd_write   (sub_mem_cmd_write),
    .sub_mem_cmd_addr    (sub_mem_cmd_addr),
    .sub_mem_cmd_len     (sub_mem_cmd_len),
    .sub_mem_wdata_valid (sub_mem_wdata_valid),
    .sub_mem_wdata_ready (sub_mem_wdata_ready),
    .sub_mem_wdata       (sub_mem_wdata),
    .sub_mem_wresp_valid (sub_mem_wresp_valid),
    .sub_mem_wresp_error (sub_mem_wresp_error),
    .sub_mem_rdata_valid (sub_mem_rdata_valid),
    .sub_mem_rdata_ready (sub_mem_rdata_ready),
    .sub_mem_rdata       (sub_mem_rdata),
    .sub_mem_rdata_last  (sub_mem_rdata_last),
    .sub_mem_rdata_error (sub_mem_rdata_error),
    .sub_mem_active      (sub_mem_active),
    .mem_cmd_valid       (mem_cmd_valid),
    .mem_cmd_ready       (mem_cmd_ready),
    .mem_cmd_write       (mem_cmd_write),
    .mem_cmd_addr        (mem_cmd_addr),
    .mem_cmd_len         (mem_cmd_len),
    .mem_wdata_valid     (mem_wdata_valid),
    .mem_wdata_ready     (mem_wdata_ready),
    .mem_wdata           (mem_wdata),
    .mem_wresp_valid     (mem_wresp_valid),
    .mem_wresp_error     (mem_wresp_error),
    .mem_rdata_valid     (mem_rdata_valid),
    .mem_rdata_ready     (mem_rdata_ready),
    .mem_rdata           (mem_rdata),
    .mem_rdata_last      (mem_rdata_last),
    .mem_rdata_error     (mem_rdata_error),
    .mem_active          (mem_active)
  );

  // SDRAM CONTROLLER AND SPEED BRIDGE
  c2c_sdram_bridge u_sdram (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .clk_sdram         (clk_sdram),
    .rst_sdram         (rst_sdram),
    .clk_sdram_capture (clk_sdram_capture),
    .mem_cmd_valid     (mem_cmd_valid),
    .mem_cmd_ready     (mem_cmd_ready),
    .mem_cmd_write     (mem_cmd_write),
    .mem_cmd_addr      (mem_cmd_addr),
    .mem_cmd_len       (mem_cmd_len),
    .mem_wdata_valid   (mem_wdata_valid),
    .mem_wdata_ready   (mem_wdata_ready),
    .mem_wdata         (mem_wdata),
    .mem_wresp_valid   (mem_wresp_valid),
    .mem_wresp_error   (mem_wresp_error),
    .mem_rdata_valid   (mem_rdata_valid),
    .mem_rdata_ready   (mem_rdata_ready),
    .mem_rdata         (mem_rdata),
    .mem_rdata_last    (mem_rdata_last),
    .mem_rdata_error   (mem_rdata_error),
    .mem_active        (mem_active),
    .sdram_clk         (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a),
    .sdram_dq          (sdram_dq),
    .sdram_dqm         (sdram_dqm)
  );

  // RECEIVE DELAY CONTROL
  logic        board_req_valid, board_req_write;
  logic [7:0]  board_req_offset;
  logic [31:0] board_req_wdata;
  logic        board_rsp_valid, board_rsp_error;
  logic [31:0] board_rsp_rdata;

  c2c_rx_delay_ctrl #(.RX_DELAY_TAPS(RX_DELAY_TAPS)) u_rx_delay (
    .clk_host        (clk_host),
    .rst_host        (rst_host),
    .clk_core        (clk_core),
    .por             (por),
    .link_up         (led_status[0]),
    .link_hold       (link_hold),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .reg_req_valid   (board_req_valid),
    .reg_req_write   (board_req_write),
    .reg_req_offset  (board_req_offset),
    .reg_req_wdata   (board_req_wdata),
    .reg_rsp_valid   (board_rsp_valid),
    .reg_rsp_rdata   (board_rsp_rdata),
    .reg_rsp_error   (board_rsp_error)
  );

  // USB HOST BRIDGE
  c2c_host_bridge u_host (
    .clk_host           (clk_host),
    .rst_host           (rst_host),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .usb_d              (usb_d),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .usb_siwu_n         (usb_siwu_n),
    .host_reg_req_valid  (bridge_req_valid),
    .host_reg_req_ready  (bridge_req_ready),
    .host_reg_req_write  (bridge_req_write),
    .host_reg_req_addr   (bridge_req_addr),
    .host_reg_req_engine (bridge_req_engine),
    .host_reg_req_wdata  (bridge_req_wdata),
    .host_reg_rsp_valid  (bridge_rsp_valid),
    .host_reg_rsp_rdata  (bridge_rsp_rdata),
    .host_reg_rsp_error  (bridge_rsp_error),
    .board_req_valid    (board_req_valid),
    .board_req_write    (board_req_write),
    .board_req_offset   (board_req_offset),
    .board_req_wdata    (board_req_wdata),
    .board_rsp_valid    (board_rsp_valid),
    .board_rsp_rdata    (board_rsp_rdata),
    .board_rsp_error    (board_rsp_error),
    .domain_reset_req   (domain_reset_req)
  );

endmodule
