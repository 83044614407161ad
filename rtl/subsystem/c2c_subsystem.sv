// Chip-to-chip link subsystem: eight bonded lanes each way, framer, remote-memory bridge and DMA.
module c2c_subsystem
  import c2c_pkg::*;
(
  // CLOCKS AND RESETS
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
  // por is synchronous to core, and the activity monitors also assert it asynchronously into
  // their receive clock domains.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        por,
  /* verilator lint_on SYNCASYNCNET */

  // LANES, 4 BITS PER LANE CLOCK, BIT 0 FIRST
  input  logic [31:0] rx_bits,
  output logic [31:0] tx_bits,

  // MEMORY PORT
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

  // HOST REGISTER PORT
  input  logic        host_reg_req_valid,
  output logic        host_reg_req_ready,
  input  logic        host_reg_req_write,
  input  logic [11:0] host_reg_req_addr,
  input  logic [31:0] host_reg_req_wdata,
  output logic        host_reg_rsp_valid,
  output logic [31:0] host_reg_rsp_rdata,
  output logic        host_reg_rsp_error,

  // RESET REQUESTS AND STATUS
  output logic [1:0]  rx_lane_reset_req,    // [0] left, [1] right
  output logic        remote_reset_req,
  output logic [3:0]  led_status
);

  localparam int LEVEL_W = 10;

  // LINK STATE
  logic rx_bonded, tx_up, link_up, link_down, row_marker_ok;
  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_bond_lost;                          // link_down covers it
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3*LANES-1:0] bond_lane_map;
  logic [LANES-1:0] lane_in_bond;
  logic reinit;
  logic [1:0] rx_clk_present;

  // COUNTER PULSES
  logic [COUNTERS-1:0] cnt_inc;

  // PAYLOAD CHECKER
  logic                       pattern_request, pattern_held, tx_pattern, rx_pattern;
  logic [LANES-1:0]           tx_pattern_active;
  logic [LANES-1:0]           check_arm, check_active, check_in_period, check_stale;
  logic [3*LANES-1:0]         check_names;
  check_counts_t [LANES-1:0]  check_counts;
  logic [2*LANES-1:0]         pattern_wr_en;
  logic [8:0]                 pattern_wr_addr;
  logic [63:0]                pattern_wr_data;

  // TX LANES
  logic [LANES-1:0]                  tx_wr_en, tx_wr_active;
  logic [LANES-1:0][LANE_FIFO_W-1:0] tx_wr_data;
  logic [LANES-1:0][LEVEL_W-1:0]     tx_wr_level;
  logic [LANES-1:0]                  tx_underrun;
  logic                              tx_flush;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_tx_lane
    logic lane_clk, lane_rst;
    logic rd_en, rd_valid, rd_active;
    logic [LANE_FIFO_W-1:0] rd_data;
    logic [LEVEL_W-1:0] rd_level;
    /* verilator lint_off UNUSEDSIGNAL */
    logic wr_full;                             // the fill limit keeps it low
    /* verilator lint_on UNUSEDSIGNAL */
    logic pattern_active, pattern_rd_en;
    logic [8:0] pattern_rd_addr;
    logic [63:0] pattern_rd_data;

    if (lane < LANES / 2) begin : gen_left
      assign lane_clk = clk_tx_left;
      assign lane_rst = rst_tx_left;
    end else begin : gen_right
      assign lane_clk = clk_tx_right;
      assign lane_rst = rst_tx_right;
    end

    // The flush is a reset of the core side, so the FIFO runs its unit-reset handshake.
    c2c_async_fifo #(.WIDTH(LANE_FIFO_W), .DEPTH_LOG2(9)) u_fifo (
      .wr_clk   (clk_core),
      .wr_rst   (rst_core || tx_flush),
      .wr_en    (tx_wr_en[lane]),
      .wr_data  (tx_wr_data[lane]),
      .wr_full  (wr_full),
      .wr_level (tx_wr_level[lane]),
      .wr_active(tx_wr_active[lane]),
      .rd_clk   (lane_clk),
      .rd_rst   (lane_rst),
      .rd_en    (rd_en),
      .rd_data  (rd_data),
      .rd_valid (rd_valid),
      .rd_level (rd_level),
      .rd_active(rd_active)
    );

    c2c_pcs_tx #(.LEVEL_W(LEVEL_W)) u_pcs_tx (
      .clk           (lane_clk),
      .rst           (lane_rst),
      .fifo_rd_en    (rd_en),
      .fifo_rd_data  (rd_data),
      .fifo_rd_valid (rd_valid),
      .fifo_rd_level (rd_level),
      .fifo_rd_active(rd_active),
      .tx_bits        (tx_bits[4*lane +: 4]),
      .underrun       (tx_underrun[lane]),
      .pattern_active (pattern_active),
      .pattern_rd_en  (pattern_rd_en),
      .pattern_rd_addr(pattern_rd_addr),
      .pattern_rd_data(pattern_rd_data)
    );

    c2c_sram_2p #(.DEPTH(PATTERN_WORDS), .WIDTH(64)) u_pattern_ram (
      .wr_clk (clk_core),
      .wr_en  (pattern_wr_en[lane]),
      .wr_addr(pattern_wr_addr),
      .wr_data(pattern_wr_data),
      .rd_clk (lane_clk),
      .rd_en  (pattern_rd_en),
      .rd_addr(pattern_rd_addr),
      .rd_data(pattern_rd_data)
    );

    c2c_sync_bit u_pattern_active_sync (.clk(clk_core), .d(pattern_active), .q(tx_pattern_active[lane]));
  end

  // RX LANES
  logic [LANES-1:0]                  rx_rd_en, rx_rd_valid, rx_rd_active;
  logic [LANES-1:0][LANE_FIFO_W-1:0] rx_rd_data;
  logic [LANES-1:0][LEVEL_W-1:0]     rx_rd_level;
  logic [LANES-1:0]                  lane_locked, lane_qualified;
  logic [LANES-1:0][159:0]           lane_counters;
  logic [LANES-1:0]                  lane_stale;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_rx_lane
    logic lane_clk, lane_rst, clock_lost;
    logic wr_en;
    logic [LANE_FIFO_W-1:0] wr_data;
    logic locked, qualified;
    // The core drains each RX lane FIFO at eight times its fill rate, and names come from the
    // markers in the FIFO, so these stay unread.
    /* verilator lint_off UNUSEDSIGNAL */
    logic wr_full, wr_active;
    logic [LEVEL_W-1:0] wr_level;
    logic [2:0] lane_name;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0][31:0] counts;
    logic check_active_lane, check_in_period_lane, check_rd_en;
    logic [8:0] check_rd_addr;
    logic [63:0] check_rd_data;
    check_counts_t check_lane_counts;

    if (lane < LANES / 2) begin : gen_left
      assign lane_clk   = clk_rx_left;
      assign lane_rst   = rst_rx_left;
      assign clock_lost = !rx_clk_present[0];
    end else begin : gen_right
      assign lane_clk   = clk_rx_right;
      assign lane_rst   = rst_rx_right;
      assign clock_lost = !rx_clk_present[1];
    end

    c2c_pcs_rx u_pcs_rx (
      .clk                  (lane_clk),
      .rst                  (lane_rst),
      .rx_bits              (rx_bits[4*lane +: 4]),
      .fifo_wr_en           (wr_en),
      .fifo_wr_data         (wr_data),
      .locked               (locked),
      .qualified            (qualified),
      .lane_name            (lane_name),
      .count_blocks         (counts[0]),
      .count_invalid_headers(counts[1]),
      .count_lock_losses    (counts[2]),
      .count_marker_errors  (counts[3]),
      .count_qualify_losses (counts[4])
    );

    c2c_async_fifo #(.WIDTH(LANE_FIFO_W), .DEPTH_LOG2(9)) u_fifo (
      .wr_clk   (lane_clk),
      .wr_rst   (lane_rst),
      .wr_en    (wr_en),
      .wr_data  (wr_data),
      .wr_full  (wr_full),
      .wr_level (wr_level),
      .wr_active(wr_active),
      .rd_clk   (clk_core),
      .rd_rst   (rst_core),
      .rd_en    (rx_rd_en[lane]),
      .rd_data  (rx_rd_data[lane]),
      .rd_valid (rx_rd_valid[lane]),
      .rd_level (rx_rd_level[lane]),
      .rd_active(rx_rd_active[lane])
    );

    // lane status and counters into core
    // A lane whose clock is absent reads unlocked, because its registers may never have run.
    logic [1:0] status_at_core;

    c2c_sync_bit #(.WIDTH(2)) u_status_sync (.clk(clk_core), .d({qualified, locked}), .q(status_at_core));

    assign {lane_qualified[lane], lane_locked[lane]} = clock_lost ? 2'b00 : status_at_core;

    c2c_snapshot #(.WIDTH(160)) u_counters (
      .src_clk       (lane_clk),
      .src_rst       (lane_rst),
      .src_value     (counts),
      .core_clk      (clk_core),
      .core_rst      (rst_core),
      .src_clock_lost(clock_lost),
      .value         (lane_counters[lane]),
      .stale         (lane_stale[lane])
    );

    // payload checker beside the lane FIFO
    c2c_sram_2p #(.DEPTH(PATTERN_WORDS), .WIDTH(64)) u_check_ram (
      .wr_clk (clk_core),
      .wr_en  (pattern_wr_en[LANES + lane]),
      .wr_addr(pattern_wr_addr),
      .wr_data(pattern_wr_data),
      .rd_clk (lane_clk),
      .rd_en  (check_rd_en),
      .rd_addr(check_rd_addr),
      .rd_data(check_rd_data)
    );

    c2c_pattern_check u_check (
      .clk              (lane_clk),
      .rst              (lane_rst),
      .block_valid      (wr_en),
      .block_entry      (wr_data[68:0]),
      .locked           (locked),
      .arm              (check_arm[lane]),
      .expected_name    (check_names[3*lane +: 3]),
      .active           (check_active_lane),
      .in_period        (check_in_period_lane),
      .pattern_rd_en    (check_rd_en),
      .pattern_rd_addr  (check_rd_addr),
      .pattern_rd_data  (check_rd_data),
      .bytes_compared   (check_lane_counts.bytes),
      .bytes_differ     (check_lane_counts.differ),
      .missing_blocks   (check_lane_counts.missing),
      .misrouted_periods(check_lane_counts.misrouted),
      .periods_checked  (check_lane_counts.periods),
      .first_valid      (check_lane_counts.first_valid),
      .first_index      (check_lane_counts.first_index),
      .first_xor        (check_lane_counts.first_xor)
    );

    c2c_sync_bit #(.WIDTH(2)) u_check_state_sync (
      .clk(clk_core), .d({check_in_period_lane, check_active_lane}),
      .q({check_in_period[lane], check_active[lane]})
    );

    c2c_snapshot #(.WIDTH($bits(check_counts_t))) u_check_counters (
      .src_clk       (lane_clk),
      .src_rst       (lane_rst),
      .src_value     (check_lane_counts),
      .core_clk      (clk_core),
      .core_rst      (rst_core),
      .src_clock_lost(clock_lost),
      .value         (check_counts[lane]),
      .stale         (check_stale[lane])
    );
  end

  // PEER CLOCK ACTIVITY
  c2c_activity_monitor u_activity_left (
    .rx_clk           (clk_rx_left),
    .por              (por),
    .clk              (clk_core),
    .rst              (rst_core),
    .rx_clk_present   (rx_clk_present[0]),
    .rx_lane_reset_req(rx_lane_reset_req[0])
  );

  c2c_activity_monitor u_activity_right (
    .rx_clk           (clk_rx_right),
    .por              (por),
    .clk              (clk_core),
    .rst              (rst_core),
    .rx_clk_present   (rx_clk_present[1]),
    .rx_lane_reset_req(rx_lane_reset_req[1])
  );

  // BOND AND CROSSBAR
  logic rx_blk_valid, rx_blk_ctrl, rx_blk_sync_bad, rx_blk_bad;
  logic [63:0] rx_blk_data;

  c2c_bond #(.LEVEL_W(LEVEL_W)) u_bond (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .rd_valid            (rx_rd_valid),
    .rd_data             (rx_rd_data),
    .rd_level            (rx_rd_level),
    .rd_active           (rx_rd_active),
    .rd_en               (rx_rd_en),
    .rx_clk_present      (rx_clk_present),
    .reinit              (reinit),
    .pattern_hold        (pattern_held || tx_pattern || rx_pattern),
    .rx_blk_valid        (rx_blk_valid),
    .rx_blk_ctrl         (rx_blk_ctrl),
    .rx_blk_data         (rx_blk_data),
    .rx_blk_sync_bad     (rx_blk_sync_bad),
    .rx_blk_bad          (rx_blk_bad),
    .rx_bonded           (rx_bonded),
    .rx_bond_lost        (rx_bond_lost),
    .tx_up               (tx_up),
    .link_up             (link_up),
    .link_down           (link_down),
    .row_marker_ok       (row_marker_ok),
    .rx_pattern          (rx_pattern),
    .bond_lane_map       (bond_lane_map),
    .lane_in_bond        (lane_in_bond),
    .cnt_bond_up         (cnt_inc[CNT_BOND_UP]),
    .cnt_bond_loss       (cnt_inc[CNT_BOND_LOSS]),
    .cnt_peer_bond_change(cnt_inc[CNT_PEER_BOND_CHG])
  );

  // ROW SCHEDULER
  logic tx_blk_valid, tx_blk_ready, tx_blk_ctrl;
  logic [63:0] tx_blk_data;

  c2c_row_scheduler #(.LEVEL_W(LEVEL_W)) u_scheduler (
    .clk           (clk_core),
    .rst           (rst_core),
    .tx_blk_valid  (tx_blk_valid),
    .tx_blk_ready  (tx_blk_ready),
    .tx_blk_ctrl   (tx_blk_ctrl),
    .tx_blk_data   (tx_blk_data),
    .rx_bonded     (rx_bonded),
    .link_up       (link_up),
    .reinit        (reinit),
    .pattern_request(pattern_request),
    .pattern_held  (pattern_held),
    .tx_pattern    (tx_pattern),
    .wr_en         (tx_wr_en),
    .wr_data       (tx_wr_data),
    .wr_level      (tx_wr_level),
    .wr_active     (tx_wr_active),
    .tx_underrun   (tx_underrun),
    .tx_flush      (tx_flush),
    .cnt_tx_restart(cnt_inc[CNT_TX_RESTART])
  );

  // FRAMER RX
  logic        tgt_req_valid, tgt_req_ready;
  logic [63:0] tgt_req_hdr;
  logic        tgt_req_aborted;
  logic        tgt_req_data_valid, tgt_req_data_ready, tgt_req_data_last, tgt_req_data_ecc_fatal;
  logic [63:0] tgt_req_data;
  logic        ini_rsp_valid, ini_rsp_ready;
  logic [63:0] ini_rsp_hdr;
  logic        ini_rsp_data_valid, ini_rsp_data_ready, ini_rsp_data_last, ini_rsp_data_ecc_fatal;
  logic [63:0] ini_rsp_data;
  logic        rx_ecc_corrected, rx_ecc_fatal, tx_ecc_corrected, tx_ecc_fatal;
  logic        tgt_ecc_corrected, tgt_ecc_fatal;
  logic        trace_reg_sel, trace_reg_write, trace_reg_rsp_valid, trace_reg_rsp_error;
  logic [6:0]  trace_reg_addr;
  logic [31:0] trace_reg_wdata, trace_reg_rdata;
  logic        trace_ecc_corrected, trace_ecc_fatal;

  c2c_framer_rx u_framer_rx (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .rx_blk_valid          (rx_blk_valid),
    .rx_blk_ctrl           (rx_blk_ctrl),
    .rx_blk_data           (rx_blk_data),
    .rx_blk_bad            (rx_blk_bad || rx_blk_sync_bad),
    .row_marker_ok         (row_marker_ok),
    .link_down             (link_down),
    .tgt_req_valid         (tgt_req_valid),
    .tgt_req_ready         (tgt_req_ready),
    .tgt_req_hdr           (tgt_req_hdr),
    .tgt_req_aborted       (tgt_req_aborted),
    .tgt_req_data_valid    (tgt_req_data_valid),
    .tgt_req_data_ready    (tgt_req_data_ready),
    .tgt_req_data          (tgt_req_data),
    .tgt_req_data_last     (tgt_req_data_last),
    .tgt_req_data_ecc_fatal(tgt_req_data_ecc_fatal),
    .ini_rsp_valid         (ini_rsp_valid),
    .ini_rsp_ready         (ini_rsp_ready),
    .ini_rsp_hdr           (ini_rsp_hdr),
    .ini_rsp_data_valid    (ini_rsp_data_valid),
    .ini_rsp_data_ready    (ini_rsp_data_ready),
    .ini_rsp_data          (ini_rsp_data),
    .ini_rsp_data_last     (ini_rsp_data_last),
    .ini_rsp_data_ecc_fatal(ini_rsp_data_ecc_fatal),
    .cnt_malformed         (cnt_inc[CNT_MALFORMED]),
    .cnt_dropped           (cnt_inc[CNT_DROPPED]),
    .cnt_frames_rcvd       (cnt_inc[CNT_FRAMES_RCVD]),
    .cnt_ecc_corrected     (rx_ecc_corrected),
    .cnt_ecc_fatal         (rx_ecc_fatal)
  );

  // FRAMER TX
  logic        txbuf_wr_en, txbuf_free_valid;
  logic [3:0]  txbuf_wr_slot, txbuf_free_slot;
  logic [8:0]  txbuf_wr_index;
  logic [63:0] txbuf_wr_data;
  logic        ini_tx_valid, ini_tx_ready;
  logic [63:0] ini_tx_hdr;
  logic [3:0]  ini_tx_slot;
  logic        tgt_tx_valid, tgt_tx_ready, tgt_tx_data_valid, tgt_tx_data_ready, tgt_tx_data_abort;
  logic [63:0] tgt_tx_hdr, tgt_tx_data;

  c2c_framer_tx u_framer_tx (
    .clk              (clk_core),
    .rst              (rst_core),
    .link_up          (link_up),
    .link_down        (link_down),
    .txbuf_wr_en      (txbuf_wr_en),
    .txbuf_wr_slot    (txbuf_wr_slot),
    .txbuf_wr_index   (txbuf_wr_index),
    .txbuf_wr_data    (txbuf_wr_data),
    .txbuf_free_valid (txbuf_free_valid),
    .txbuf_free_slot  (txbuf_free_slot),
    .ini_tx_valid     (ini_tx_valid),
    .ini_tx_ready     (ini_tx_ready),
    .ini_tx_hdr       (ini_tx_hdr),
    .ini_tx_slot      (ini_tx_slot),
    .tgt_tx_valid     (tgt_tx_valid),
    .tgt_tx_ready     (tgt_tx_ready),
    .tgt_tx_hdr       (tgt_tx_hdr),
    .tgt_tx_data_valid(tgt_tx_data_valid),
    .tgt_tx_data_ready(tgt_tx_data_ready),
    .tgt_tx_data      (tgt_tx_data),
    .tgt_tx_data_abort(tgt_tx_data_abort),
    .tx_blk_valid     (tx_blk_valid),
    .tx_blk_ready     (tx_blk_ready),
    .tx_blk_ctrl      (tx_blk_ctrl),
    .tx_blk_data      (tx_blk_data),
    .cnt_frames_sent  (cnt_inc[CNT_FRAMES_SENT]),
    .cnt_ecc_corrected(tx_ecc_corrected),
    .cnt_ecc_fatal    (tx_ecc_fatal)
  );

  // One bit a buffer, so that errors of several buffers in one cycle count one each
  logic [3:0] ecc_corrected, ecc_fatal;

  assign ecc_corrected = {trace_ecc_corrected, tgt_ecc_corrected, tx_ecc_corrected, rx_ecc_corrected};
  assign ecc_fatal     = {trace_ecc_fatal, tgt_ecc_fatal, tx_ecc_fatal, rx_ecc_fatal};
  assign cnt_inc[CNT_ECC_CORRECTED] = 1'b0;
  assign cnt_inc[CNT_ECC_FATAL]     = 1'b0;

  // TARGET, INITIATOR, MEMORY ARBITER, REGISTERS
  logic        tgt_mem_cmd_valid, tgt_mem_cmd_ready, tgt_mem_cmd_write;
  logic [24:0] tgt_mem_cmd_addr;
  logic [9:0]  tgt_mem_cmd_len;
  logic        tgt_mem_wdata_valid, tgt_mem_wdata_ready, tgt_mem_wresp_valid, tgt_mem_wresp_error;
  logic [63:0] tgt_mem_wdata, tgt_mem_rdata;
  logic        tgt_mem_rdata_valid, tgt_mem_rdata_ready, tgt_mem_rdata_last, tgt_mem_rdata_error;
  logic        tgt_mem_active;
  logic        ini_mem_cmd_valid, ini_mem_cmd_ready, ini_mem_cmd_write;
  logic [24:0] ini_mem_cmd_addr;
  logic [9:0]  ini_mem_cmd_len;
  logic        ini_mem_wdata_valid, ini_mem_wdata_ready, ini_mem_wresp_valid, ini_mem_wresp_error;
  logic [63:0] ini_mem_wdata, ini_mem_rdata;
  logic        ini_mem_rdata_valid, ini_mem_rdata_ready, ini_mem_rdata_last, ini_mem_rdata_error;
  logic        ini_mem_active;

  logic        tgt_reg_req_valid, tgt_reg_req_ready, tgt_reg_req_write;
  logic [11:0] tgt_reg_req_addr;
  logic [31:0] tgt_reg_req_wdata, tgt_reg_rsp_rdata;
  logic        tgt_reg_rsp_valid, tgt_reg_rsp_error;
  logic        snapshot_req, reinit_req, reinit_reg, reinit_timeout;

  logic [7:0]       generation;
  logic [31:0]      timeout_cycles;
  logic [3:0][31:0] dma_local_addr, dma_remote_addr, dma_length, dma_frames_done;
  logic [3:0]       dma_dir, dma_go, dma_busy, dma_done_set, dma_error_set;
  logic [11:0]      ctl_addr;
  logic [31:0]      ctl_wdata, ctl_rdata;
  logic [2:0]       ctl_cmd;
  logic             ctl_go, ctl_busy, ctl_done_set, ctl_error_set, ctl_rdata_set;

  assign reinit = reinit_req || reinit_reg || reinit_timeout;

  // TARGET
  c2c_target u_target (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .link_up               (link_up),
    .link_down             (link_down),
    .tgt_req_valid         (tgt_req_valid),
    .tgt_req_ready         (tgt_req_ready),
    .tgt_req_hdr           (tgt_req_hdr),
    .tgt_req_aborted       (tgt_req_aborted),
    .tgt_req_data_valid    (tgt_req_data_valid),
    .tgt_req_data_ready    (tgt_req_data_ready),
    .tgt_req_data          (tgt_req_data),
    .tgt_req_data_last     (tgt_req_data_last),
    .tgt_req_data_ecc_fatal(tgt_req_data_ecc_fatal),
    .tgt_tx_valid          (tgt_tx_valid),
    .tgt_tx_ready          (tgt_tx_ready),
    .tgt_tx_hdr            (tgt_tx_hdr),
    .tgt_tx_data_valid     (tgt_tx_data_valid),
    .tgt_tx_data_ready     (tgt_tx_data_ready),
    .tgt_tx_data           (tgt_tx_data),
    .tgt_tx_data_abort     (tgt_tx_data_abort),
    .tgt_mem_cmd_valid     (tgt_mem_cmd_valid),
    .tgt_mem_cmd_ready     (tgt_mem_cmd_ready),
    .tgt_mem_cmd_write     (tgt_mem_cmd_write),
    .tgt_mem_cmd_addr      (tgt_mem_cmd_addr),
    .tgt_mem_cmd_len       (tgt_mem_cmd_len),
    .tgt_mem_wdata_valid   (tgt_mem_wdata_valid),
    .tgt_mem_wdata_ready   (tgt_mem_wdata_ready),
    .tgt_mem_wdata         (tgt_mem_wdata),
    .tgt_mem_wresp_valid   (tgt_mem_wresp_valid),
    .tgt_mem_wresp_error   (tgt_mem_wresp_error),
    .tgt_mem_rdata_valid   (tgt_mem_rdata_valid),
    .tgt_mem_rdata_ready   (tgt_mem_rdata_ready),
    .tgt_mem_rdata         (tgt_mem_rdata),
    .tgt_mem_rdata_last    (tgt_mem_rdata_last),
    .tgt_mem_rdata_error   (tgt_mem_rdata_error),
    .tgt_mem_active        (tgt_mem_active),
    .tgt_reg_req_valid     (tgt_reg_req_valid),
    .tgt_reg_req_ready     (tgt_reg_req_ready),
    .tgt_reg_req_write     (tgt_reg_req_write),
    .tgt_reg_req_addr      (tgt_reg_req_addr),
    .tgt_reg_req_wdata     (tgt_reg_req_wdata),
    .tgt_reg_rsp_valid     (tgt_reg_rsp_valid),
    .tgt_reg_rsp_rdata     (tgt_reg_rsp_rdata),
    .tgt_reg_rsp_error     (tgt_reg_rsp_error),
    .snapshot_req          (snapshot_req),
    .reinit_req            (reinit_req),
    .remote_reset_req      (remote_reset_req),
    .ecc_corrected         (tgt_ecc_corrected),
    .ecc_fatal             (tgt_ecc_fatal)
  );

  // INITIATOR
  c2c_initiator u_initiator (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .por                   (por),
    .link_up               (link_up),
    .link_down             (link_down),
    .ini_rsp_valid         (ini_rsp_valid),
    .ini_rsp_ready         (ini_rsp_ready),
    .ini_rsp_hdr           (ini_rsp_hdr),
    .ini_rsp_data_valid    (ini_rsp_data_valid),
    .ini_rsp_data_ready    (ini_rsp_data_ready),
    .ini_rsp_data          (ini_rsp_data),
    .ini_rsp_data_last     (ini_rsp_data_last),
    .ini_rsp_data_ecc_fatal(ini_rsp_data_ecc_fatal),
    .txbuf_wr_en           (txbuf_wr_en),
    .txbuf_wr_slot         (txbuf_wr_slot),
    .txbuf_wr_index        (txbuf_wr_index),
    .txbuf_wr_data         (txbuf_wr_data),
    .txbuf_free_valid      (txbuf_free_valid),
    .txbuf_free_slot       (txbuf_free_slot),
    .ini_tx_valid          (ini_tx_valid),
    .ini_tx_ready          (ini_tx_ready),
    .ini_tx_hdr            (ini_tx_hdr),
    .ini_tx_slot           (ini_tx_slot),
    .ini_mem_cmd_valid     (ini_mem_cmd_valid),
    .ini_mem_cmd_ready     (ini_mem_cmd_ready),
    .ini_mem_cmd_write     (ini_mem_cmd_write),
    .ini_mem_cmd_addr      (ini_mem_cmd_addr),
    .ini_mem_cmd_len       (ini_mem_cmd_len),
    .ini_mem_wdata_valid   (ini_mem_wdata_valid),
    .ini_mem_wdata_ready   (ini_mem_wdata_ready),
    .ini_mem_wdata         (ini_mem_wdata),
    .ini_mem_wresp_valid   (ini_mem_wresp_valid),
    .ini_mem_wresp_error   (ini_mem_wresp_error),
    .ini_mem_rdata_valid   (ini_mem_rdata_valid),
    .ini_mem_rdata_ready   (ini_mem_rdata_ready),
    .ini_mem_rdata         (ini_mem_rdata),
    .ini_mem_rdata_last    (ini_mem_rdata_last),
    .ini_mem_rdata_error   (ini_mem_rdata_error),
    .ini_mem_active        (ini_mem_active),
    .dma_local_addr        (dma_local_addr),
    .dma_remote_addr       (dma_remote_addr),
    .dma_length            (dma_length),
    .dma_dir               (dma_dir),
    .dma_go                (dma_go),
    .dma_busy              (dma_busy),
    .dma_done_set          (dma_done_set),
    .dma_error_set         (dma_error_set),
    .dma_frames_done       (dma_frames_done),
    .ctl_addr              (ctl_addr),
    .ctl_wdata             (ctl_wdata),
    .ctl_cmd               (ctl_cmd),
    .ctl_go                (ctl_go),
    .ctl_busy              (ctl_busy),
    .ctl_done_set          (ctl_done_set),
    .ctl_error_set         (ctl_error_set),
    .ctl_rdata             (ctl_rdata),
    .ctl_rdata_set         (ctl_rdata_set),
    .timeout_cycles        (timeout_cycles),
    .generation            (generation),
    .reinit_timeout        (reinit_timeout),
    .cnt_timeout           (cnt_inc[CNT_TIMEOUT]),
    .cnt_stale             (cnt_inc[CNT_STALE_RSP])
  );

  // MEMORY ARBITER AND REGISTERS

  c2c_mem_arbiter u_mem_arbiter (
    .clk                (clk_core),
    .rst                (rst_core),
    .tgt_mem_cmd_valid  (tgt_mem_cmd_valid),
    .tgt_mem_cmd_ready  (tgt_mem_cmd_ready),
    .tgt_mem_cmd_write  (tgt_mem_cmd_write),
    .tgt_mem_cmd_addr   (tgt_mem_cmd_addr),
    .tgt_mem_cmd_len    (tgt_mem_cmd_len),
    .tgt_mem_wdata_valid(tgt_mem_wdata_valid),
    .tgt_mem_wdata_ready(tgt_mem_wdata_ready),
    .tgt_mem_wdata      (tgt_mem_wdata),
    .tgt_mem_wresp_valid(tgt_mem_wresp_valid),
    .tgt_mem_wresp_error(tgt_mem_wresp_error),
    .tgt_mem_rdata_valid(tgt_mem_rdata_valid),
    .tgt_mem_rdata_ready(tgt_mem_rdata_ready),
    .tgt_mem_rdata      (tgt_mem_rdata),
    .tgt_mem_rdata_last (tgt_mem_rdata_last),
    .tgt_mem_rdata_error(tgt_mem_rdata_error),
    .tgt_mem_active     (tgt_mem_active),
    .ini_mem_cmd_valid  (ini_mem_cmd_valid),
    .ini_mem_cmd_ready  (ini_mem_cmd_ready),
    .ini_mem_cmd_write  (ini_mem_cmd_write),
    .ini_mem_cmd_addr   (ini_mem_cmd_addr),
    .ini_mem_cmd_len    (ini_mem_cmd_len),
    .ini_mem_wdata_valid(ini_mem_wdata_valid),
    .ini_mem_wdata_ready(ini_mem_wdata_ready),
    .ini_mem_wdata      (ini_mem_wdata),
    .ini_mem_wresp_valid(ini_mem_wresp_valid),
    .ini_mem_wresp_error(ini_mem_wresp_error),
    .ini_mem_rdata_valid(ini_mem_rdata_valid),
    .ini_mem_rdata_ready(ini_mem_rdata_ready),
    .ini_mem_rdata      (ini_mem_rdata),
    .ini_mem_rdata_last (ini_mem_rdata_last),
    .ini_mem_rdata_error(ini_mem_rdata_error),
    .ini_mem_active     (ini_mem_active),
    .mem_cmd_valid      (mem_cmd_valid),
    .mem_cmd_ready      (mem_cmd_ready),
    .mem_cmd_write      (mem_cmd_write),
    .mem_cmd_addr       (mem_cmd_addr),
    .mem_cmd_len        (mem_cmd_len),
    .mem_wdata_valid    (mem_wdata_valid),
    .mem_wdata_ready    (mem_wdata_ready),
    .mem_wdata          (mem_wdata),
    .mem_wresp_valid    (mem_wresp_valid),
    .mem_wresp_error    (mem_wresp_error),
    .mem_rdata_valid    (mem_rdata_valid),
    .mem_rdata_ready    (mem_rdata_ready),
    .mem_rdata          (mem_rdata),
    .mem_rdata_last     (mem_rdata_last),
    .mem_rdata_error    (mem_rdata_error),
    .mem_active         (mem_active)
  );

  logic [LANES-1:0][4:0][31:0] lane_counter_words;
  assign lane_counter_words = lane_counters;

  c2c_regbank u_regbank (
    .clk               (clk_core),
    .rst               (rst_core),
    .host_reg_req_valid(host_reg_req_valid),
    .host_reg_req_ready(host_reg_req_ready),
    .host_reg_req_write(host_reg_req_write),
    .host_reg_req_addr (host_reg_req_addr),
    .host_reg_req_wdata(host_reg_req_wdata),
    .host_reg_rsp_valid(host_reg_rsp_valid),
    .host_reg_rsp_rdata(host_reg_rsp_rdata),
    .host_reg_rsp_error(host_reg_rsp_error),
    .tgt_reg_req_valid (tgt_reg_req_valid),
    .tgt_reg_req_ready (tgt_reg_req_ready),
    .tgt_reg_req_write (tgt_reg_req_write),
    .tgt_reg_req_addr  (tgt_reg_req_addr),
    .tgt_reg_req_wdata (tgt_reg_req_wdata),
    .tgt_reg_rsp_valid (tgt_reg_rsp_valid),
    .tgt_reg_rsp_rdata (tgt_reg_rsp_rdata),
    .tgt_reg_rsp_error (tgt_reg_rsp_error),
    .rx_bonded         (rx_bonded),
    .tx_up             (tx_up),
    .link_up           (link_up),
    .peer_clk_present  (rx_clk_present[0] && rx_clk_present[1]),
    .bond_lane_map     (bond_lane_map),
    .generation        (generation),
    .reinit_reg        (reinit_reg),
    .timeout_cycles    (timeout_cycles),
    .dma_local_addr    (dma_local_addr),
    .dma_remote_addr   (dma_remote_addr),
    .dma_length        (dma_length),
    .dma_dir           (dma_dir),
    .dma_go            (dma_go),
    .dma_busy          (dma_busy),
    .dma_done_set      (dma_done_set),
    .dma_error_set     (dma_error_set),
    .dma_frames_done   (dma_frames_done),
    .ctl_addr          (ctl_addr),
    .ctl_wdata         (ctl_wdata),
    .ctl_cmd           (ctl_cmd),
    .ctl_go            (ctl_go),
    .ctl_busy          (ctl_busy),
    .ctl_done_set      (ctl_done_set),
    .ctl_error_set     (ctl_error_set),
    .ctl_rdata         (ctl_rdata),
    .ctl_rdata_set     (ctl_rdata_set),
    .cnt_inc           (cnt_inc),
    .cnt_ecc_corrected (ecc_corrected),
    .cnt_ecc_fatal     (ecc_fatal),
    .snapshot_req      (snapshot_req),
    .lane_locked       (lane_locked),
    .lane_qualified    (lane_qualified),
    .lane_in_bond      (lane_in_bond),
    .lane_stale        (lane_stale),
    .lane_counters     (lane_counter_words),
    .pattern_request   (pattern_request),
    .pattern_held      (pattern_held),
    .tx_pattern        (tx_pattern),
    .rx_pattern        (rx_pattern),
    .tx_pattern_active (tx_pattern_active),
    .check_arm         (check_arm),
    .check_names       (check_names),
    .check_active      (check_active),
    .check_in_period   (check_in_period),
    .check_stale       (check_stale),
    .check_counts      (check_counts),
    .pattern_wr_en     (pattern_wr_en),
    .pattern_wr_addr   (pattern_wr_addr),
    .pattern_wr_data   (pattern_wr_data),
    .trace_reg_sel     (trace_reg_sel),
    .trace_reg_write   (trace_reg_write),
    .trace_reg_addr    (trace_reg_addr),
    .trace_reg_wdata   (trace_reg_wdata),
    .trace_reg_rsp_valid(trace_reg_rsp_valid),
    .trace_reg_rdata   (trace_reg_rdata),
    .trace_reg_rsp_error(trace_reg_rsp_error)
  );

  // TRACE CAPTURE

  c2c_trace u_trace (
    .clk                (clk_core),
    .rst                (rst_core),
    .rx_blk_valid       (rx_blk_valid),
    .rx_blk_ctrl        (rx_blk_ctrl),
    .rx_blk_data        (rx_blk_data),
    .rx_blk_bad         (rx_blk_bad || rx_blk_sync_bad),
    .tx_blk_valid       (tx_blk_valid),
    .tx_blk_ready       (tx_blk_ready),
    .tx_blk_ctrl        (tx_blk_ctrl),
    .tx_blk_data        (tx_blk_data),
    .lane_locked        (lane_locked),
    .lane_qualified     (lane_qualified),
    .lane_in_bond       (lane_in_bond),
    .rx_bonded          (rx_bonded),
    .tx_up              (tx_up),
    .link_up            (link_up),
    .trace_reg_sel      (trace_reg_sel),
    .trace_reg_write    (trace_reg_write),
    .trace_reg_addr     (trace_reg_addr),
    .trace_reg_wdata    (trace_reg_wdata),
    .trace_reg_rsp_valid(trace_reg_rsp_valid),
    .trace_reg_rdata    (trace_reg_rdata),
    .trace_reg_rsp_error(trace_reg_rsp_error),
    .cnt_ecc_corrected  (trace_ecc_corrected),
    .cnt_ecc_fatal      (trace_ecc_fatal)
  );

  // STATUS LEDS
  assign led_status = {rx_clk_present[0] && rx_clk_present[1], tx_up, rx_bonded, link_up};

endmodule
