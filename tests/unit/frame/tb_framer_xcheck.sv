// Four-state check that no framer control output is unknown after reset.
`timescale 1ns/1ps
module tb_framer_xcheck;
  import c2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10 clk = ~clk;

  logic        link_up = 1'b0;
  logic        link_down = 1'b0;
  logic        row_marker_ok = 1'b0;
  logic        ini_tx_valid = 1'b0;
  logic [63:0] ini_tx_hdr = '0;
  logic        tx_blk_ready = 1'b1;
  logic        loop_valid;
  logic        loop_ctrl;
  logic [63:0] loop_data;

  logic        ini_tx_ready, tgt_tx_ready, tgt_tx_data_ready, txbuf_free_valid;
  logic [3:0]  txbuf_free_slot;
  logic [2:0]  tx_counts;
  logic [4:0]  rx_counts;
  logic        tgt_req_valid, tgt_req_aborted, tgt_req_data_valid, tgt_req_data_last, tgt_req_data_ecc_fatal;
  logic        ini_rsp_valid, ini_rsp_data_valid, ini_rsp_data_last, ini_rsp_data_ecc_fatal;
  logic [63:0] tgt_req_hdr, tgt_req_data, ini_rsp_hdr, ini_rsp_data;

  c2c_framer_tx u_tx (
    .clk (clk), .rst (rst), .link_up (link_up), .link_down (link_down),
    .txbuf_wr_en (1'b0), .txbuf_wr_slot (4'd0), .txbuf_wr_index (9'd0), .txbuf_wr_data (64'd0),
    .txbuf_free_valid (txbuf_free_valid), .txbuf_free_slot (txbuf_free_slot),
    .ini_tx_valid (ini_tx_valid), .ini_tx_ready (ini_tx_ready), .ini_tx_hdr (ini_tx_hdr), .ini_tx_slot (4'd1),
    .tgt_tx_valid (1'b0), .tgt_tx_ready (tgt_tx_ready), .tgt_tx_hdr (64'd0),
    .tgt_tx_data_valid (1'b0), .tgt_tx_data_ready (tgt_tx_data_ready), .tgt_tx_data (64'd0),
    .tgt_tx_data_abort (1'b0),
    .tx_blk_valid (loop_valid), .tx_blk_ready (tx_blk_ready), .tx_blk_ctrl (loop_ctrl),
    .tx_blk_data (loop_data),
    .cnt_frames_sent (tx_counts[0]), .cnt_ecc_corrected (tx_counts[1]), .cnt_ecc_fatal (tx_counts[2])
  );

  c2c_framer_rx u_rx (
    .clk (clk), .rst (rst),
    .rx_blk_valid (loop_valid && tx_blk_ready), .rx_blk_ctrl (loop_ctrl), .rx_blk_data (loop_data),
    .rx_blk_bad (1'b0), .row_marker_ok (row_marker_ok), .link_down (link_down),
    .tgt_req_valid (tgt_req_valid), .tgt_req_ready (1'b1), .tgt_req_hdr (tgt_req_hdr),
    .tgt_req_aborted (tgt_req_aborted),
    .tgt_req_data_valid (tgt_req_data_valid), .tgt_req_data_ready (1'b1), .tgt_req_data (tgt_req_data),
    .tgt_req_data_last (tgt_req_data_last), .tgt_req_data_ecc_fatal (tgt_req_data_ecc_fatal),
    .ini_rsp_valid (ini_rsp_valid), .ini_rsp_ready (1'b1), .ini_rsp_hdr (ini_rsp_hdr),
    .ini_rsp_data_valid (ini_rsp_data_valid), .ini_rsp_data_ready (1'b1), .ini_rsp_data (ini_rsp_data),
    .ini_rsp_data_last (ini_rsp_data_last), .ini_rsp_data_ecc_fatal (ini_rsp_data_ecc_fatal),
    .cnt_malformed (rx_counts[0]), .cnt_dropped (rx_counts[1]), .cnt_frames_rcvd (rx_counts[2]),
    .cnt_ecc_corrected (rx_counts[3]), .cnt_ecc_fatal (rx_counts[4])
  );

  int errors = 0;
  int checked = 0;
  int delivered = 0;

  wire [23:0] controls = {ini_tx_ready, tgt_tx_ready, tgt_tx_data_ready, txbuf_free_valid, loop_valid,
                          loop_valid ? loop_ctrl : 1'b0, tx_counts, rx_counts, tgt_req_valid, tgt_req_aborted,
                          tgt_req_data_valid, tgt_req_data_last, tgt_req_data_ecc_fatal, ini_rsp_valid,
                          ini_rsp_data_valid, ini_rsp_data_last, ini_rsp_data_ecc_fatal};

  always @(posedge clk) begin
    if (!rst) begin
      checked++;
      if ($isunknown(controls) || (loop_valid && $isunknown(loop_ctrl))) begin
        errors++;
        if (errors < 5) $display("ERROR unknown control output %b at %0t", controls, $time);
      end
      if (tgt_req_valid) delivered++;
    end
  end

  initial begin
    if ($test$plusargs("unknown_input")) tx_blk_ready = 1'bx;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    link_up = 1'b1;
    repeat (4) @(negedge clk);
    ini_tx_hdr   = {32'h100, 12'd8, 8'd3, 4'd1, ST_OK, CMD_READ, CLS_MEM_REQ};
    ini_tx_valid = 1'b1;
    #1;
    while (!ini_tx_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ini_tx_valid = 1'b0;
    repeat (20) @(negedge clk);
    row_marker_ok = 1'b1;
    @(negedge clk);
    row_marker_ok = 1'b0;
    repeat (20) @(negedge clk);
    if (delivered != 1) begin
      errors++;
      $display("ERROR frame not delivered (%0d)", delivered);
    end
    $display("xcheck: %0d cycles checked, %0d errors", checked, errors);
    if (errors == 0) $display("PASS tb_framer_xcheck");
    else             $display("FAIL tb_framer_xcheck");
    $finish;
  end

endmodule
