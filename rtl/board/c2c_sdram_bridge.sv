// Speed bridge between the core-domain memory port and the SDRAM controller.
module c2c_sdram_bridge #(
  parameter int INIT_WAIT    = 28600,
  parameter int READ_LATENCY = 7
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        clk_sdram_capture,

  // MEMORY PORT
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

  // PINS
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

  localparam int CMD_W = 36;

  logic core_active;
  logic sdram_active;
  logic sdram_active_q;
  logic rst_sdram_local;
  logic controller_rst;
  logic sdram_fifo_rst;
  logic init_done;

  // Levels and flags that one side of a crossing has no use for are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             cmd_wr_full, cmd_wr_active, cmd_rd_valid, cmd_rd_active, cmd_pop;
  logic [CMD_W-1:0] cmd_rd_data;
  logic [4:0]       cmd_wr_level, cmd_rd_level;

  logic        wdata_wr_full, wdata_wr_active, wdata_rd_valid, wdata_rd_active, wdata_pop;
  logic [63:0] wdata_rd_data;
  logic [10:0] wdata_wr_level, wdata_rd_level;

  logic        rdata_wr_full, rdata_wr_active, rdata_rd_valid, rdata_rd_active, rdata_push;
  logic [64:0] rdata_rd_data;
  logic [63:0] rdata_word;
  logic        rdata_last;
  logic [10:0] rdata_wr_level, rdata_rd_level;

  logic        wresp_wr_full, wresp_wr_active, wresp_rd_valid, wresp_rd_active, wresp_push;
  logic        wresp_rd_data;
  logic [4:0]  wresp_wr_level, wresp_rd_level;

  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0] dq_out;
  logic [63:0] dq_hiz;
  logic [63:0] dq_in;

  logic [15:0] beats_owed;
  logic        cmd_fire;
  logic        wdata_fire;

  // SDRAM-SIDE RESET
  // rst_sdram arrives from the reset controller across the die. It is taken into one register
  // here and fanned out again from two local copies, so the long route ends at a flop and never
  // feeds logic. Both copies lag rst_sdram by the same two cycles. The sdram side of every
  // crossing stays in reset until the part is initialized, so mem_active rises only when a
  // command can be served. The three registers are set asynchronously, as in a reset
  // synchronizer, because every crossing needs its reset asserted before its clock runs.
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      rst_sdram_local <= 1'b1;
      controller_rst  <= 1'b1;
      sdram_fifo_rst  <= 1'b1;
    end else begin
      rst_sdram_local <= 1'b0;
      controller_rst  <= rst_sdram_local;
      sdram_fifo_rst  <= rst_sdram_local || !init_done;
    end
  end

  // CORE SIDE
  assign core_active = cmd_wr_active && wdata_wr_active && rdata_rd_active && wresp_rd_active;
  assign mem_active  = core_active;

  // WRITE HOLD
  // A write command is accepted at once but crosses only in the cycle its last beat enters the
  // write FIFO. Its beats arrive at the core rate, a 4 KB write over 10.2 us, and the SDRAM
  // would otherwise serve nothing behind it meanwhile. Reads cross at once, so they can pass a
  // held write. No second write is taken while one is held, and the arbiter issues nothing
  // more for the writing client, so each client keeps its own order.
  logic             held_valid;
  logic [CMD_W-1:0] held_cmd;
  logic             push_held;
  logic             last_beat;

  assign last_beat     = beats_owed == 16'd1;
  assign push_held     = held_valid && wdata_fire && last_beat;
  assign mem_cmd_ready = core_active && !cmd_wr_full && !push_held && !(held_valid && mem_cmd_write);
  assign cmd_fire      = mem_cmd_valid && mem_cmd_ready;

  // Write beats are taken only against commands already accepted. The count is cleared
  // whenever the crossing is inactive, so beats owed to an aborted command are never
  // accepted and cannot shift into the next command. The last beat waits for room in the
  // command FIFO, which its command enters with it.
  assign mem_wdata_ready = core_active && !wdata_wr_full && beats_owed != 16'd0 &&
                           !(last_beat && cmd_wr_full);
  assign wdata_fire      = mem_wdata_valid && mem_wdata_ready;

  always_ff @(posedge clk_core) begin
    if (rst_core || !core_active)
      beats_owed <= '0;
    else
      beats_owed <= beats_owed + (cmd_fire && mem_cmd_write ? {6'd0, mem_cmd_len} : 16'd0)
                               - {15'd0, wdata_fire};

    if (rst_core || !core_active || push_held) held_valid <= 1'b0;
    else if (cmd_fire && mem_cmd_write)        held_valid <= 1'b1;
    if (cmd_fire && mem_cmd_write) held_cmd <= {mem_cmd_write, mem_cmd_addr, mem_cmd_len};
  end

  assign mem_rdata_valid = rdata_rd_valid && core_active;
  assign mem_rdata       = rdata_rd_data[63:0];
  assign mem_rdata_last  = rdata_rd_data[64];
  assign mem_rdata_error = 1'b0;

  assign mem_wresp_valid = wresp_rd_valid && core_active;
  assign mem_wresp_error = 1'b0;

  // CROSSINGS
  c2c_async_fifo #(.WIDTH(CMD_W), .DEPTH_LOG2(4)) command_fifo (
    .wr_clk    (clk_core),
    .wr_rst    (rst_core),
    .wr_en     ((cmd_fire && !mem_cmd_write) || push_held),
    .wr_data   (push_held ? held_cmd : {mem_cmd_write, mem_cmd_addr, mem_cmd_len}),
    .wr_full   (cmd_wr_full),
    .wr_level  (cmd_wr_level),
    .wr_active (cmd_wr_active),
    .rd_clk    (clk_sdram),
    .rd_rst    (sdram_fifo_rst),
    .rd_en     (cmd_pop),
    .rd_data   (cmd_rd_data),
    .rd_valid  (cmd_rd_valid),
    .rd_level  (cmd_rd_level),
    .rd_active (cmd_rd_active)
  );

  c2c_async_fifo #(.WIDTH(64), .DEPTH_LOG2(10)) write_data_fifo (
    .wr_clk    (clk_core),
    .wr_rst    (rst_core),
    .wr_en     (wdata_fire),
    .wr_data   (mem_wdata),
    .wr_full   (wdata_wr_full),
    .wr_level  (wdata_wr_level),
    .wr_active (wdata_wr_active),
    .rd_clk    (clk_sdram),
    .rd_rst    (sdram_fifo_rst),
    .rd_en     (wdata_pop),
    .rd_data   (wdata_rd_data),
    .rd_valid  (wdata_rd_valid),
    .rd_level  (wdata_rd_level),
    .rd_active (wdata_rd_active)
  );

  c2c_async_fifo #(.WIDTH(65), .DEPTH_LOG2(10)) read_data_fifo (
    .wr_clk    (clk_sdram),
    .wr_rst    (sdram_fifo_rst),
    .wr_en     (rdata_push),
    .wr_data   ({rdata_last, rdata_word}),
    .wr_full   (rdata_wr_full),
    .wr_level  (rdata_wr_level),
    .wr_active (rdata_wr_active),
    .rd_clk    (clk_core),
    .rd_rst    (rst_core),
    .rd_en     (mem_rdata_valid && mem_rdata_ready),
    .rd_data   (rdata_rd_data),
    .rd_valid  (rdata_rd_valid),
    .rd_level  (rdata_rd_level),
    .rd_active (rdata_rd_active)
  );

  c2c_async_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) write_response_fifo (
    .wr_clk    (clk_sdram),
    .wr_rst    (sdram_fifo_rst),
    .wr_en     (wresp_push),
    .wr_data   (1'b0),
    .wr_full   (wresp_wr_full),
    .wr_level  (wresp_wr_level),
    .wr_active (wresp_wr_active),
    .rd_clk    (clk_core),
    .rd_rst    (rst_core),
    .rd_en     (mem_wresp_valid),
    .rd_data   (wresp_rd_data),
    .rd_valid  (wresp_rd_valid),
    .rd_level  (wresp_rd_level),
    .rd_active (wresp_rd_active)
  );

  // SDRAM SIDE
  assign sdram_active = cmd_rd_active && wdata_rd_active && rdata_wr_active && wresp_wr_active;

  // The controller takes the crossing state from a register. A crossing stays inactive for far
  // longer than this cycle and the controller's own one, and a transfer offered to an inactive
  // side is ignored by the FIFO, so the lag loses nothing.
  always_ff @(posedge clk_sdram) sdram_active_q <= sdram_active;

  c2c_sdram_ctrl #(
    .INIT_WAIT    (INIT_WAIT),
    .READ_LATENCY (READ_LATENCY)
  ) controller (
    .clk         (clk_sdram),
    .rst         (controller_rst),
    .clk_capture (clk_sdram_capture),
    .enable      (sdram_active_q),
    .init_done   (init_done),
    .cmd_valid   (cmd_rd_valid),
    .cmd_ready   (cmd_pop),
    .cmd_write   (cmd_rd_data[35]),
    .cmd_addr    (cmd_rd_data[34:10]),
    .cmd_len     (cmd_rd_data[9:0]),
    .wdata_count (wdata_rd_level),
    .wdata_valid (wdata_rd_valid),
    .wdata       (wdata_rd_data),
    .wdata_pop   (wdata_pop),
    .rdata_level (rdata_wr_level),
    .rdata_push  (rdata_push),
    .rdata       (rdata_word),
    .rdata_last  (rdata_last),
    .wresp_space (!wresp_wr_full),
    .wresp_push  (wresp_push),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq_out(dq_out),
    .sdram_dq_hiz(dq_hiz),
    .sdram_dq_in (dq_in)
  );

  // PIN BUFFERS
  // The SDRAM clock is the inverse of clk_sdram, so command and data change half a cycle
  // before the part samples them.
  ODDRX1F clock_out (
    .SCLK (clk_sdram),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clk)
  );

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_dq
    BB dq_pad (
      .I (dq_out[bit_index]),
      .T (dq_hiz[bit_index]),
      .O (dq_in[bit_index]),
      .B (sdram_dq[bit_index])
    );
  end

endmodule
