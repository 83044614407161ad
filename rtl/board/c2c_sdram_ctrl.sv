// SDR SDRAM controller that serves each command as one burst in one open row.
module c2c_sdram_ctrl #(
  // Part figures in clk cycles at the 143.0 MHz constraint (6.993 ns)
  parameter int T_RCD            = 3,       // 18 ns
  parameter int T_RP             = 3,       // 18 ns
  parameter int T_RAS            = 7,       // 42 ns
  parameter int T_RC             = 9,       // 60 ns
  parameter int T_WR             = 2,       // 12 ns
  parameter int T_RFC            = 10,      // 66 ns
  parameter int T_MRD            = 2,
  parameter int REFRESH_INTERVAL = 1100,    // 7.7 us against 7.8125 us
  parameter int INIT_WAIT        = 28600,   // 200 us
  parameter int INIT_REFRESHES   = 8,
  parameter int READ_LATENCY     = 7        // READ decision to data in dq_sync, see READ CAPTURE
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_capture,
  input  logic        enable,
  output logic        init_done,

  // COMMANDS
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [24:0] cmd_addr,
  input  logic [9:0]  cmd_len,

  // WRITE DATA
  input  logic [10:0] wdata_count,
  input  logic        wdata_valid,
  input  logic [63:0] wdata,
  output logic        wdata_pop,

  // READ DATA
  input  logic [10:0] rdata_level,
  output logic        rdata_push,
  output logic [63:0] rdata,
  output logic        rdata_last,

  // WRITE RESPONSES
  input  logic        wresp_space,
  output logic        wresp_push,

  // PINS, the clock and the DQ buffers sit with the caller
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [7:0]  sdram_dqm,
  output logic [63:0] sdram_dq_out,
  output logic [63:0] sdram_dq_hiz,       // 1 leaves the pin to the part
  input  logic [63:0] sdram_dq_in
);

  // {ras_n, cas_n, we_n}
  localparam logic [2:0] OP_NOP       = 3'b111;
  localparam logic [2:0] OP_ACTIVE    = 3'b011;
  localparam logic [2:0] OP_READ      = 3'b101;
  localparam logic [2:0] OP_WRITE     = 3'b100;
  localparam logic [2:0] OP_PRECHARGE = 3'b010;
  localparam logic [2:0] OP_REFRESH   = 3'b001;
  localparam logic [2:0] OP_MODE      = 3'b000;

  // Burst length 1, sequential, CL3, programmed burst for writes
  localparam logic [12:0] MODE_VALUE = 13'h0030;

  // Read FIFO entries kept free for READs still in flight when the level was sampled
  localparam int READ_SLACK  = READ_LATENCY + 4;
  localparam int READ_DEPTH  = 1024;

  // tRFC is the longest wait after power-up
  localparam int WAIT_W = $clog2(T_RFC);

  typedef enum logic [3:0] {
    ST_POWER_UP,
    ST_INIT_PRECHARGE,
    ST_INIT_REFRESH,
    ST_INIT_MODE,
    ST_INIT_WAIT,
    ST_IDLE,
    ST_OPEN,
    ST_BURST,
    ST_RECOVER,
    ST_PRECHARGE,
    ST_CLOSE_WAIT,
    ST_REFRESH_WAIT
  } state_t;

  state_t      state;
  state_t      after_wait;
  logic [14:0] power_up_count;

  // POWER-UP RECORD
  // Only the first initialization after configuration needs the 200 us wait. A later reset of
  // the sdram domain alone restarts at the precharge with CKE kept high, so the parts go without
  // refresh only for the reset itself. The flag is cleared by configuration, never by rst.
  // init_done and the sequencer have no configuration value, so the flag takes init_done only
  // once rst has acted, and a start that finds init_done set cannot skip the long wait.
  localparam int REINIT_WAIT = 8;
  /* verilator lint_off PROCASSINIT */
  logic powered = 1'b0;                        // configuration value, as the FPGA loads it
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (init_done && reset_seen) powered <= 1'b1;
  end

  logic [WAIT_W-1:0] wait_count;
  logic [3:0]  ras_count;
  logic [3:0]  rc_count;
  logic [3:0]  init_refresh_count;
  logic [10:0] refresh_timer;
  logic [2:0]  refresh_debt;
  logic        refresh_tick;
  logic        refresh_issued;

  logic        burst_write;
  logic        writing;     // in BURST for a write, kept as a flag for the FIFO pop
  logic        burst_ok;
  logic [1:0]  burst_bank;
  logic [9:0]  burst_column;
  logic [9:0]  burst_remaining;
  logic        burst_last;      // burst_remaining is one
  logic        write_stall;     // the WRITE just issued had no data
  (* keep *) logic pop_enable;  // own LUT, so the FIFO read control does not pull the sequencer
  logic        cmd_data_ok;
  logic        read_issued;
  logic        read_issued_last;

  logic        enable_q;
  logic        start_ok;

  // COMMAND STAGE
  logic        cmd_cke;
  logic        cmd_cs_n;
  logic [2:0]  cmd_op;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;
  logic [7:0]  cmd_dqm;
  logic [63:0] cmd_dq;
  logic        cmd_hiz;

  // I/O REGISTERS
  (* syn_useioff *) logic        cke_q;
  (* syn_useioff *) logic        cs_n_q;
  (* syn_useioff *) logic [2:0]  op_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] a_q;
  (* syn_useioff *) logic [63:0] dq_capture;

  // An I/O cell has one clock for its registers and the DQ input register takes the capture
  // clock, so the DQ output and tristate registers stay in the fabric, and the placement holds
  // each beside its pin. Every pin has registers of its own, which synthesis must not merge,
  // and the tristate register drives the buffer's T input with no inverter between.
  logic [63:0] dq_out_q;
  /* verilator lint_off PROCASSINIT */
  logic [63:0] dq_hiz_q = '1;               // configuration value, released
  logic [7:0]  dqm_q = '1;                  // configuration value, masked
  /* verilator lint_on PROCASSINIT */
  logic [63:0] dq_sync;

  // The pipes start from the registered issue flags, one cycle after the READ decision
  logic [READ_LATENCY-2:0] read_pipe;
  logic [READ_LATENCY-2:0] read_last_pipe;

  // PIN DRIVERS
  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cs_n_q;
  assign sdram_ras_n = op_q[2];
  assign sdram_cas_n = op_q[1];
  assign sdram_we_n  = op_q[0];
  assign sdram_ba    = ba_q;
  assign sdram_a     = a_q;
  assign sdram_dqm   = dqm_q;

  assign sdram_dq_out = dq_out_q;
  assign sdram_dq_hiz = dq_hiz_q;

  // READ CAPTURE
  // With the board and pad delays the word read at one SDRAM edge reaches the input registers
  // about a period later, so it is taken by the capture edge two cycles after the launching
  // clk edge. The capture lag must stay below half a period, which leaves the hop from
  // dq_capture to dq_sync the rest of the cycle. READ_LATENCY 7 holds for a lag between
  // 1.5 ns and 3.7 ns under the assumed delays.
  always_ff @(posedge clk_capture) dq_capture <= sdram_dq_in;

  always_ff @(posedge clk) dq_sync <= dq_capture;

  // START CONDITIONS
  // Levels and the head command are registered before they are compared, so the start
  // decision is three cycles old. That is safe because IDLE is entered at least nine cycles
  // after the previous ACTIVE, and READ_SLACK covers the read data still due. A start taken
  // on a stale value while a crossing resets is aborted in OPEN by enable_q.
  logic        head_valid_q;
  logic        head_write_q;
  logic [10:0] write_need_q;
  logic [10:0] read_limit_q;
  logic [10:0] wdata_count_q;
  logic [10:0] rdata_level_q;
  logic        wresp_space_q;

  always_ff @(posedge clk) begin
    enable_q      <= enable;
    head_valid_q  <= cmd_valid;
    head_write_q  <= cmd_write;
    write_need_q  <= {1'b0, cmd_len};
    read_limit_q  <= 11'(READ_DEPTH - READ_SLACK) - {1'b0, cmd_len};
    wdata_count_q <= wdata_count;
    rdata_level_q <= rdata_level;
    wresp_space_q <= wresp_space;
    start_ok      <= enable_q && head_valid_q &&
                     (head_write_q ? wdata_count_q >= write_need_q && wresp_space_q
                                   : rdata_level_q <= read_limit_q);
  end

  // REFRESH TIMER
  assign refresh_tick = refresh_timer == 11'(REFRESH_INTERVAL - 1);

  always_ff @(posedge clk) begin
    if (rst || !init_done) begin
      refresh_timer <= '0;
      refresh_debt  <= '0;
    end else begin
      refresh_timer <= refresh_tick ? '0 : refresh_timer + 11'd1;
      if (refresh_tick && !refresh_issued && refresh_debt != 3'd7)
        refresh_debt <= refresh_debt + 3'd1;
      else if (!refresh_tick && refresh_issued)
        refresh_debt <= refresh_debt - 3'd1;
    end
  end

  // COMMAND SEQUENCER
  always_ff @(posedge clk) begin
    cmd_cs_n       <= 1'b0;
    cmd_op         <= OP_NOP;
    cmd_hiz        <= 1'b1;
    cmd_ready      <= 1'b0;
    wresp_push     <= 1'b0;
    refresh_issued   <= 1'b0;
    read_issued      <= 1'b0;
    read_issued_last <= 1'b0;
    cmd_data_ok      <= wdata_valid;
    cmd_dq           <= wdata;    // only a WRITE uses it, and a load enable would span both DQ banks

    if (ras_count != 4'd0) ras_count <= ras_count - 4'd1;
    if (rc_count != 4'd0) rc_count <= rc_count - 4'd1;

    case (state)
      ST_POWER_UP: begin
        cmd_cke <= 1'b1;
        if (power_up_count == 15'd0) state <= ST_INIT_PRECHARGE;
        else power_up_count <= power_up_count - 15'd1;
      end

      ST_INIT_PRECHARGE: begin
        cmd_op     <= OP_PRECHARGE;
        cmd_a      <= 13'h0400;
        wait_count <= WAIT_W'(T_RP - 2);
        after_wait <= ST_INIT_REFRESH;
        state      <= ST_INIT_WAIT;
      end

      ST_INIT_REFRESH: begin
        cmd_op             <= OP_REFRESH;
        init_refresh_count <= init_refresh_count + 4'd1;
        wait_count         <= WAIT_W'(T_RFC - 2);
        if (init_refresh_count == 4'(INIT_REFRESHES - 1)) after_wait <= ST_INIT_MODE;
        else after_wait <= ST_INIT_REFRESH;
        state <= ST_INIT_WAIT;
      end

      ST_INIT_MODE: begin
        cmd_op     <= OP_MODE;
        cmd_ba     <= 2'b00;
        cmd_a      <= MODE_VALUE;
        wait_count <= WAIT_W'(T_MRD - 2);
        after_wait <= ST_IDLE;
        state      <= ST_INIT_WAIT;
      end

      ST_INIT_WAIT: begin
        if (wait_count == '0) begin
          state <= after_wait;
          if (after_wait == ST_IDLE) begin
            init_done <= 1'b1;
            cmd_dqm   <= 8'h00;
          end
        end else begin
          wait_count <= wait_count - 1'b1;
        end
      end

      ST_IDLE: begin
        if (rc_count == 4'd0) begin
          if (refresh_debt != 3'd0) begin
            cmd_op         <= OP_REFRESH;
            refresh_issued <= 1'b1;
            wait_count     <= WAIT_W'(T_RFC - 2);
            rc_count       <= 4'(T_RC - 1);
            state          <= ST_REFRESH_WAIT;
          end else if (start_ok && !cmd_ready) begin
            cmd_op          <= OP_ACTIVE;
            cmd_ba          <= cmd_addr[11:10];
            cmd_a           <= cmd_addr[24:12];
            cmd_ready       <= 1'b1;
            burst_write     <= cmd_write;
            burst_ok        <= 1'b1;
            burst_bank      <= cmd_addr[11:10];
            burst_column    <= cmd_addr[9:0];
            burst_remaining <= cmd_len;
            burst_last      <= cmd_len == 10'd1;
            ras_count       <= 4'(T_RAS - 1);
            rc_count        <= 4'(T_RC - 1);
            wait_count      <= WAIT_W'(T_RCD - 2);
            state           <= ST_OPEN;
          end
        end
      end

      ST_OPEN: begin
        if (!enable_q) begin
          burst_ok <= 1'b0;
          state    <= ST_PRECHARGE;
        end else if (wait_count == '0) begin
          writing <= burst_write;
          state   <= ST_BURST;
        end else begin
          wait_count <= wait_count - 1'b1;
        end
      end

      ST_BURST: begin
        // Missing write data is acted on one cycle late, so the state update never waits for
        // the FIFO's read flags. The WRITE that went out without data is turned into a NOP in
        // the output stage.
        if (!enable_q || write_stall) begin
          writing    <= 1'b0;
          burst_ok   <= 1'b0;
          wait_count <= WAIT_W'(T_WR - 2);
          if (burst_write) state <= ST_RECOVER;
          else state <= ST_PRECHARGE;
        end else begin
          cmd_op           <= burst_write ? OP_WRITE : OP_READ;
          read_issued      <= !burst_write;
          read_issued_last <= !burst_write && burst_last;
          cmd_ba           <= burst_bank;
          cmd_a            <= {3'b000, burst_column};
          cmd_hiz          <= !burst_write;
          burst_column     <= burst_column + 10'd1;
          burst_remaining  <= burst_remaining - 10'd1;
          burst_last       <= burst_remaining == 10'd2;
          if (burst_last) begin
            writing    <= 1'b0;
            wait_count <= WAIT_W'(T_WR - 2);
            if (burst_write) state <= ST_RECOVER;
            else state <= ST_PRECHARGE;
          end
        end
      end

      ST_RECOVER: begin
        if (wait_count == '0) state <= ST_PRECHARGE;
        else wait_count <= wait_count - 1'b1;
      end

      ST_PRECHARGE: begin
        if (ras_count == 4'd0) begin
          cmd_op     <= OP_PRECHARGE;
          cmd_ba     <= burst_bank;
          cmd_a      <= 13'h0000;
          wresp_push <= burst_write && burst_ok && enable_q;
          wait_count <= WAIT_W'(T_RP - 2);
          state      <= ST_CLOSE_WAIT;
        end
      end

      ST_CLOSE_WAIT, ST_REFRESH_WAIT: begin
        if (wait_count == '0) state <= ST_IDLE;
        else wait_count <= wait_count - 1'b1;
      end

      default: state <= ST_POWER_UP;
    endcase

    // A stall on the last beat has already left BURST, so it takes away the write response here
    if (write_stall) burst_ok <= 1'b0;

    if (rst) begin
      state              <= ST_POWER_UP;
      after_wait         <= ST_IDLE;
      power_up_count     <= powered ? 15'(REINIT_WAIT - 1) : 15'(INIT_WAIT - 1);
      init_refresh_count <= '0;
      init_done          <= 1'b0;
      ras_count          <= '0;
      rc_count           <= '0;
      cmd_cke            <= powered;
      cmd_cs_n           <= 1'b1;
      cmd_ba             <= '0;
      cmd_a              <= '0;
      cmd_op             <= OP_NOP;
      cmd_dqm            <= 8'hFF;
      cmd_hiz            <= 1'b1;
      cmd_ready          <= 1'b0;
      wresp_push         <= 1'b0;
      burst_ok           <= 1'b0;
      writing            <= 1'b0;
      refresh_issued     <= 1'b0;
      read_issued        <= 1'b0;
      read_issued_last   <= 1'b0;
    end
  end

  assign write_stall = cmd_op == OP_WRITE && !cmd_data_ok;

  // The FIFO pops only a valid head, so registered flags alone drive its read enable. Write
  // data goes missing in a burst only while the crossing resets, and that reset also clears
  // whatever is popped after the stall.
  assign pop_enable = writing && enable_q;
  assign wdata_pop  = pop_enable;

  // OUTPUT STAGE
  // Commands leave through one more register so the I/O registers load without an enable
  // and the write data from block RAM is retimed in the fabric first. Every command moves
  // by the same cycle, so the part timing counted above holds at the pins.
  always_ff @(posedge clk) begin
    cke_q    <= cmd_cke;
    cs_n_q   <= cmd_cs_n;
    op_q     <= write_stall ? OP_NOP : cmd_op;
    ba_q     <= cmd_ba;
    a_q      <= cmd_a;
    dq_out_q <= cmd_dq;
    if (rst) begin
      cke_q   <= powered;
      cs_n_q  <= 1'b1;
      op_q    <= OP_NOP;
      ba_q    <= '0;
      a_q     <= '0;
    end
  end

  // The tristate and DQM registers follow cmd_hiz and cmd_dqm, which a reset sets, without a
  // reset of their own. A reset term would put one LUT before all 64 tristate registers and pull
  // them together, and a reset net would keep a pin's registers out of one tile.
  for (genvar pin = 0; pin < 64; pin++) begin : g_dq_pin
    (* keep *) always_ff @(posedge clk) dq_hiz_q[pin] <= cmd_hiz;
  end

  for (genvar pin = 0; pin < 8; pin++) begin : g_dqm_pin
    (* keep *) always_ff @(posedge clk) dqm_q[pin] <= cmd_dqm[pin];
  end

  // READ RETURN
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      read_pipe      <= '0;
      read_last_pipe <= '0;
    end else begin
      read_pipe      <= {read_pipe[READ_LATENCY-3:0], read_issued};
      read_last_pipe <= {read_last_pipe[READ_LATENCY-3:0], read_issued_last};
    end
  end

  assign rdata_push = read_pipe[READ_LATENCY-2];
  assign rdata_last = read_last_pipe[READ_LATENCY-2];
  assign rdata      = dq_sync;

endmodule
