// Receive data delay control: DELAYF loads and steps, shadow tap counts and the board registers.
module c2c_rx_delay_ctrl #(
  parameter logic [55:0] RX_DELAY_TAPS = {8{7'd40}}   // DEL_VALUE of input p in [7p+6:7p]
) (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        clk_core,
  input  logic        por,               // core domain, power-on only
  input  logic        link_up,           // core domain
  output logic        link_hold,         // core domain

  // DELAY LINES
  output logic [7:0]  delay_loadn,
  /* verilator lint_off PROCASSINIT */
  output logic [7:0]  delay_move = '0,   // configuration value
  /* verilator lint_on PROCASSINIT */
  output logic [7:0]  delay_direction,   // 1 for less delay
  input  logic [7:0]  delay_cflag,

  // BOARD REGISTER PORT
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [7:0]  reg_req_offset,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error
);

  localparam logic [7:0] OFFSET_CTRL   = 8'h00;
  localparam logic [7:0] OFFSET_STATUS = 8'h01;
  localparam logic [4:0] OFFSET_TAPS   = 5'b0000_1;   // 0x08 to 0x0F

  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_UP   = 2'd2;
  localparam logic [1:0] OP_DOWN = 2'd3;

  localparam int MEASURE_STEPS = 128;   // down steps that bring tap 127 to a refused step at 0
  localparam int ANSWER_LIMIT  = 1023;  // host cycles for the core's answer, 17 us

  // SYNCHRONIZERS
  // The core raises at most one answer bit at a time and holds it until the request falls, so
  // the two bits may share one synchronizer.
  logic       link_up_host;
  logic [7:0] cflag_host;
  logic       request_core;
  logic       granted_core, refused_core;
  logic       granted_host, refused_host;

  // The request has a power-up value, so the core sees a clean 0 before the USB clock starts.
  /* verilator lint_off PROCASSINIT */
  logic       hold_request = 1'b0;
  /* verilator lint_on PROCASSINIT */

  c2c_sync_bit #(.WIDTH(1)) link_sync (.clk(clk_host), .d(link_up), .q(link_up_host));
  c2c_sync_bit #(.WIDTH(8)) cflag_sync (.clk(clk_host), .d(delay_cflag), .q(cflag_host));
  c2c_sync_bit #(.WIDTH(1)) request_sync (.clk(clk_core), .d(hold_request), .q(request_core));
  c2c_sync_bit #(.WIDTH(2)) answer_sync (
    .clk (clk_host),
    .d   ({refused_core, granted_core}),
    .q   ({refused_host, granted_host})
  );

  // HOLD GRANT
  // The grant is taken against link_up in its own domain, and the granted flop gates link_up
  // from the same edge, so the link cannot come up between the check and the hold. A request
  // that finds the link up is refused until it is withdrawn. Only por clears these flops, so a
  // write is still answered during a core domain reset, when link_up is low anyway.
  always_ff @(posedge clk_core) begin
    if (por) begin
      granted_core <= 1'b0;
      refused_core <= 1'b0;
    end else begin
      granted_core <= request_core && !refused_core && (granted_core || !link_up);
      refused_core <= request_core && !granted_core && (refused_core || link_up);
    end
  end

  assign link_hold = granted_core;

  // KEPT STATE
  // These flops have power-up values and no reset, so the taps and what we know of them
  // survive a host-domain reset. The measurement runs once per configuration, at the first
  // granted request. A host reset that cuts it short leaves measuring set, and the inputs
  // are then loaded back to their power-up taps under a new hold, because they may stand
  // anywhere below them.
  /* verilator lint_off PROCASSINIT */
  logic [7:0][6:0] shadow  = RX_DELAY_TAPS;
  logic [7:0][6:0] powerup = RX_DELAY_TAPS;
  logic            measured = 1'b0;
  logic            measuring = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // SEQUENCER
  typedef enum logic [2:0] {
    IDLE,
    LOAD_FIRST,
    LOAD_SECOND,
    RAISE,
    HOLD,
    LOWER,
    SETTLE,
    DECIDE
  } state_t;

  typedef enum logic [1:0] {
    MODE_HOST,
    MODE_DOWN,
    MODE_UP,
    MODE_RESTORE
  } mode_t;

  state_t      state;
  mode_t       mode;
  logic [7:0]  moving;
  logic        step_down;
  logic [7:0]  op_refused;
  logic [7:0]  steps_left;
  logic [7:0]  refused;
  logic [31:0] ctrl_value;              // last write carried out
  logic [31:0] request_value;           // write being served
  logic        asked;                   // write waiting for the hold
  logic        pending;                 // granted request waiting for the measurement
  logic [9:0]  answer_timer;

  // The sequencer has no configuration value, so until rst_host has acted once it is held in
  // reset and acts as IDLE, and a start in any state leaves the kept state alone. MOVE starts
  // low from configuration, because a MOVE high from the start could step a tap.
  /* verilator lint_off PROCASSINIT */
  logic        reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  state_t      acting_state;

  always_comb begin
    acting_state = IDLE;
    if (reset_seen) acting_state = state;
  end

  always_ff @(posedge clk_host) if (rst_host) reset_seen <= 1'b1;

  // Request decode
  logic        ctrl_write;
  logic        write_open;
  logic        waiting;
  logic        answered;
  logic        timed_out;
  logic [7:0]  request_mask;
  logic [1:0]  request_operation;

  assign ctrl_write        = reg_req_valid && reg_req_write && reg_req_offset == OFFSET_CTRL;
  assign write_open        = asked || pending || (state != IDLE && mode == MODE_HOST);
  assign waiting           = asked || (hold_request && !granted_host && !refused_host);
  assign answered          = granted_host || refused_host;
  assign timed_out         = answer_timer == 10'(ANSWER_LIMIT);
  assign request_mask      = request_value[7:0];
  assign request_operation = request_value[9:8];

  // Outcome of a finished step
  logic [7:0] cflag_refused;
  logic [7:0] down_next;
  logic [7:0] up_next;

  assign cflag_refused = moving & cflag_host;
  assign down_next     = moving & ~cflag_host;

  always_comb begin
    for (int p = 0; p < 8; p++) up_next[p] = down_next[p] && shadow[p] != powerup[p];
  end

  // SHADOW ADJUST
  // One adder a lane serves the step, the undo of a refused step, and the measurement, which
  // counts accepted down steps in the shadow. The step is taken on the edge that raises MOVE,
  // so a reset at any point leaves the shadow equal to the tap.
  logic [7:0]      adjust;
  logic            adjust_down;
  logic [7:0][6:0] shadow_adjusted;
  logic [7:0][6:0] shadow_next;

  always_comb begin
    adjust      = '0;
    adjust_down = step_down;
    case (acting_state)
      RAISE:  if (mode != MODE_DOWN && !rst_host) adjust = moving;
      DECIDE: begin
        adjust_down = !step_down;
        adjust      = cflag_refused;
        if (mode == MODE_DOWN)
          for (int p = 0; p < 8; p++) adjust[p] = down_next[p] && shadow[p] != 7'd127;
      end
      default: ;
    endcase
    for (int p = 0; p < 8; p++) begin
      shadow_adjusted[p] = adjust_down ? shadow[p] - 7'd1 : shadow[p] + 7'd1;
      shadow_next[p]     = adjust[p] ? shadow_adjusted[p] : shadow[p];
    end
  end

  // OPERATION START
  // A load or a step of the selected lanes. A lane at its range end is refused without moving.
  task automatic start_operation(input logic [7:0] lanes, input logic [1:0] code);
    logic [7:0] at_end;
    for (int p = 0; p < 8; p++)
      at_end[p] = code == OP_DOWN ? shadow[p] == 7'd0 : shadow[p] == 7'd127;
    mode <= MODE_HOST;
    case (code)
      OP_LOAD: begin
        delay_loadn <= ~lanes;
        for (int p = 0; p < 8; p++) if (lanes[p]) shadow[p] <= powerup[p];
        state <= LOAD_FIRST;
      end
      OP_UP, OP_DOWN: begin
        step_down  <= code == OP_DOWN;
        moving     <= lanes & ~at_end;
        op_refused <= lanes & at_end;
        for (int p = 0; p < 8; p++)
          if (lanes[p] && !at_end[p]) delay_direction[p] <= code == OP_DOWN;
        if ((lanes & ~at_end) == '0) begin
          refused       <= lanes;
          reg_rsp_valid <= 1'b1;
          reg_rsp_error <= 1'b1;
        end else begin
          state <= RAISE;
        end
      end
      default: ;
    endcase
  endtask

  always_ff @(posedge clk_host) begin
    reg_rsp_valid <= 1'b0;
    reg_rsp_error <= 1'b0;
    reg_rsp_rdata <= '0;
    shadow        <= shadow_next;

    if (!waiting)       answer_timer <= '0;
    else if (!timed_out) answer_timer <= answer_timer + 10'd1;

    case (acting_state)
      IDLE: begin
        if (pending) begin
          pending <= 1'b0;
          start_operation(request_mask, request_operation);

        // Granted: serve the write, or restore the taps of a measurement cut short
        end else if (hold_request && granted_host) begin
          if (asked) begin
            asked <= 1'b0;
            if (request_mask == '0 || request_operation == 2'd0) begin
              ctrl_value    <= request_value;
              reg_rsp_valid <= 1'b1;
            end else if (measured) begin
              start_operation(request_mask, request_operation);
            end else begin
              // The power-up measurement goes first, started with a load so that a run cut
              // short by a reset begins again from the configured taps
              pending     <= 1'b1;
              measuring   <= 1'b1;
              delay_loadn <= '0;
              mode        <= MODE_DOWN;
              state       <= LOAD_FIRST;
            end
          end else if (measuring) begin
            delay_loadn <= '0;
            mode        <= MODE_RESTORE;
            state       <= LOAD_FIRST;
          end else begin
            hold_request <= 1'b0;
          end

        // Refused, or no answer from a stopped core clock
        end else if (hold_request && (refused_host || timed_out)) begin
          hold_request <= 1'b0;
          if (asked) begin
            asked         <= 1'b0;
            reg_rsp_valid <= 1'b1;
            reg_rsp_error <= 1'b1;
          end

        // Ask once the answer to the last request has been withdrawn
        end else if (!hold_request && !answered && (asked || (measuring && !link_up_host))) begin
          hold_request <= 1'b1;
        end else if (asked && timed_out) begin
          asked         <= 1'b0;
          reg_rsp_valid <= 1'b1;
          reg_rsp_error <= 1'b1;
        end
      end

      LOAD_FIRST: state <= LOAD_SECOND;

      LOAD_SECOND: begin
        delay_loadn <= '1;
        if (mode == MODE_RESTORE) begin
          measuring <= 1'b0;
          state     <= IDLE;
        end else if (mode == MODE_DOWN) begin
          shadow          <= '0;
          steps_left      <= 8'(MEASURE_STEPS);
          step_down       <= 1'b1;
          moving          <= '1;
          delay_direction <= '1;
          state           <= RAISE;
        end else begin
          ctrl_value    <= request_value;
          reg_rsp_valid <= 1'b1;
          state         <= IDLE;
        end
      end

      RAISE: begin
        delay_move <= moving;
        state      <= HOLD;
      end

      HOLD: state <= LOWER;

      LOWER: begin
        delay_move <= '0;
        state      <= SETTLE;
      end

      SETTLE: state <= DECIDE;

      DECIDE: begin
        state <= IDLE;
        case (mode)
          MODE_HOST: begin
            refused       <= op_refused | cflag_refused;
            reg_rsp_valid <= 1'b1;
            reg_rsp_error <= (op_refused | cflag_refused) != '0;
            if ((op_refused | cflag_refused) != request_mask) ctrl_value <= request_value;
          end

          // Count each lane's accepted steps down until CFLAG refuses one at tap 0
          MODE_DOWN: begin
            steps_left <= steps_left - 8'd1;
            if (down_next != '0 && steps_left != 8'd1) begin
              moving <= down_next;
              state  <= RAISE;
            end else begin
              powerup <= shadow_next;
              shadow  <= '0;
              mode    <= MODE_UP;
              for (int p = 0; p < 8; p++) moving[p] <= shadow_next[p] != 7'd0;
              step_down       <= 1'b0;
              delay_direction <= '0;
              if (shadow_next != '0) begin
                state <= RAISE;
              end else begin
                measured  <= 1'b1;
                measuring <= 1'b0;
              end
            end
          end

          // Step each lane back up by its own count
          default: begin
            moving <= up_next;
            if (up_next != '0) begin
              state <= RAISE;
            end else begin
              measured  <= 1'b1;
              measuring <= 1'b0;
            end
          end
        endcase
      end

      default: state <= IDLE;
    endcase

    // REGISTER REQUESTS
    if (reg_req_valid) begin
      reg_rsp_valid <= 1'b1;
      if (ctrl_write) begin
        reg_rsp_valid <= write_open;
        reg_rsp_error <= write_open;
        if (!write_open) begin
          asked         <= 1'b1;
          request_value <= reg_req_wdata;
        end
      end else if (reg_req_write) begin
        reg_rsp_error <= 1'b1;
      end else if (reg_req_offset == OFFSET_CTRL) begin
        reg_rsp_rdata <= ctrl_value;
      end else if (reg_req_offset == OFFSET_STATUS) begin
        reg_rsp_rdata <= {21'd0, state != IDLE || pending, measured, link_up_host, refused};
      end else if (reg_req_offset[7:3] == OFFSET_TAPS) begin
        reg_rsp_rdata <= {24'd0, measured, shadow[reg_req_offset[2:0]]};
      end else begin
        reg_rsp_error <= 1'b1;
      end
    end

    if (rst_host || !reset_seen) begin
      state           <= IDLE;
      mode            <= MODE_HOST;
      moving          <= '0;
      step_down       <= 1'b0;
      op_refused      <= '0;
      steps_left      <= '0;
      refused         <= '0;
      ctrl_value      <= '0;
      request_value   <= '0;
      asked           <= 1'b0;
      hold_request    <= 1'b0;
      answer_timer    <= '0;
      pending         <= 1'b0;
      delay_loadn     <= '1;
      delay_move      <= '0;
      delay_direction <= '0;
      reg_rsp_valid   <= 1'b0;
      reg_rsp_error   <= 1'b0;
    end
  end

endmodule
