// Deals framer blocks into link rows with IDLE fill and marker rows, and restarts the TX lanes together.
module c2c_row_scheduler
  import c2c_pkg::*;
#(
  parameter int LEVEL_W = 10                           // lane FIFO level width
) (
  input  logic                              clk,
  input  logic                              rst,

  // BLOCKS FROM THE FRAMER
  input  logic                              tx_blk_valid,
  output logic                              tx_blk_ready,
  input  logic                              tx_blk_ctrl,
  input  logic [63:0]                       tx_blk_data,

  // LINK STATE
  input  logic                              rx_bonded,
  input  logic                              link_up,
  input  logic                              reinit,

  // PATTERN MODE
  input  logic                              pattern_request,  // PATTERN_CTRL[0]
  output logic                              pattern_held,
  output logic                              tx_pattern,

  // TX LANE FIFO WRITE SIDES
  output logic [LANES-1:0]                  wr_en,
  output logic [LANES-1:0][LANE_FIFO_W-1:0] wr_data,
  input  logic [LANES-1:0][LEVEL_W-1:0]     wr_level,
  input  logic [LANES-1:0]                  wr_active,

  // RESTART
  input  logic [LANES-1:0]                  tx_underrun,      // TX lane domains
  output logic                              tx_flush,
  output logic                              cnt_tx_restart
);

  localparam int FLUSH_CYCLES  = 4;
  localparam int SETTLE_CYCLES = 4;
  // Rows are spaced four cycles apart, so the registered fill check below always sees the
  // previous row even when the FIFO shows a write in its level up to two cycles late.
  localparam int ROW_SPACING   = 4;
  localparam int ROW_INDEX_W   = $clog2(MARKER_ROWS);

  // RESTART TRIGGERS
  logic [LANES-1:0] underrun_core, underrun_q, active_q;
  logic             reinit_q, room_q;

  c2c_sync_bit #(.WIDTH(LANES)) sync_underrun (.clk(clk), .d(tx_underrun), .q(underrun_core));

  always_ff @(posedge clk) begin
    underrun_q <= underrun_core;
    active_q   <= wr_active;
    reinit_q   <= reinit && !rst;
    room_q     <= 1'b1;
    for (int p = 0; p < LANES; p++) begin
      if (wr_level[p] >= LEVEL_W'(TX_FILL_ROWS) || !wr_active[p]) room_q <= 1'b0;
    end
  end

  logic trigger;

  assign trigger = reinit_q || |(active_q & ~wr_active) || |(underrun_core & ~underrun_q);

  // RESTART SEQUENCE
  typedef enum logic [1:0] {FLUSH, SETTLE, RUN} phase_t;

  phase_t     phase;
  logic [2:0] phase_count;
  logic       restart;

  assign restart = phase == RUN && trigger;

  always_ff @(posedge clk) begin
    cnt_tx_restart <= restart && !rst;
    if (rst || restart) begin
      phase       <= FLUSH;
      phase_count <= 3'(FLUSH_CYCLES - 1);
      tx_flush    <= 1'b1;
    end else begin
      case (phase)
        FLUSH: begin
          phase_count <= phase_count - 1'b1;
          if (phase_count == '0) begin
            phase       <= SETTLE;
            phase_count <= 3'(SETTLE_CYCLES - 1);
            tx_flush    <= 1'b0;
          end
        end
        SETTLE: begin
          if (phase_count != '0)  phase_count <= phase_count - 1'b1;
          else if (&active_q)     phase <= RUN;
        end
        default: ;
      endcase
    end
  end

  // ROW ASSEMBLY
  // Framer blocks gather in the assembly row. A full assembly row moves to the staged row, so
  // the framer can go on at one block a cycle while a row waits for room in the FIFOs.
  logic [LANES-1:0][65:0] gather, staged;
  logic [3:0]             gather_count;
  logic                   staged_valid;
  logic [ROW_INDEX_W-1:0] row_index;
  logic [2:0]             marker_seq;
  logic [1:0]             spacing;
  logic                   write_row, write_marker, write_staged, write_gather, move, accept;
  logic                   write_abort;
  logic [2:0]             slot;
  logic                   marker_flag, abort_due, frame_open;

  // BOND ANNOUNCEMENT
  // Frames wait until two whole rows have carried a new receive bond. The peer then has seen
  // eight agreeing blocks and raised its own link before our first request reaches its target,
  // which would otherwise drop the request and leave it to time out.
  logic [1:0] announced_rows;
  logic       announced;

  assign announced = announced_rows == 2'd2;

  always_ff @(posedge clk) begin
    if (rst || phase != RUN || !rx_bonded)   announced_rows <= '0;
    else if (write_row && !announced)        announced_rows <= announced_rows + 1'b1;
  end

  assign write_row    = phase == RUN && !trigger && room_q && spacing == '0;
  assign write_marker = write_row && row_index == '0;
  assign write_staged = write_row && !write_marker && !tx_pattern && staged_valid;
  assign write_gather = write_row && !write_marker && !tx_pattern && !staged_valid;
  assign write_abort  = write_gather && abort_due;
  assign move         = !write_gather && gather_count == 4'(LANES) && (!staged_valid || write_staged);
  assign tx_blk_ready = phase == RUN && !trigger && link_up && announced && !pattern_held &&
                        !tx_pattern && (gather_count < 4'(LANES) || move || write_gather);
  assign accept       = tx_blk_valid && tx_blk_ready;
  assign slot         = (move || write_gather) ? 3'd0 : gather_count[2:0];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (accept && slot == 3'(k)) gather[k] <= tx_blk_ctrl ? {tx_blk_data, SYNC_CTRL}
                                                            : {tx_blk_data, SYNC_DATA};
    end
    if (move) staged <= gather;
  end

  always_ff @(posedge clk) begin
    if (phase != RUN) begin
      gather_count <= '0;
      staged_valid <= 1'b0;
      row_index    <= '0;
      marker_seq   <= '0;
      spacing      <= '0;
    end else begin
      gather_count <= ((move || write_gather) ? 4'd0 : gather_count) + 4'(accept);
      if (move)              staged_valid <= 1'b1;
      else if (write_staged) staged_valid <= 1'b0;
      if (write_row) begin
        row_index <= row_index + 1'b1;
        spacing   <= 2'(ROW_SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
      if (write_marker) marker_seq <= marker_seq + 1'b1;
    end
  end

  // PATTERN MODE
  // The request is held until a flagged marker row has gone into the FIFOs, so a request that
  // is cleared again at once still tells the peer. A restart flushes that row, so it is sent
  // again. Blocks taken before the request are written out first, and a frame they leave open
  // is closed with an ABORT, so the marker row that takes the request never cuts a frame.
  // A frame left open by any other fall of link_up is closed the same way, because the peer's
  // bond survives a fall caused by the peer's own pattern mode and would keep the frame open.
  logic flag_written;

  assign marker_flag = pattern_held && !frame_open && gather_count == '0 && !staged_valid;
  assign abort_due   = (pattern_held || !link_up) && frame_open && gather_count == '0 && !staged_valid;

  // frame state after the staged row or the gather row is written
  logic [LANES-1:0][9:0] staged_head, gather_head;     // sync header and block type
  logic                  staged_open, gather_open;

  for (genvar k = 0; k < LANES; k++) begin : gen_head
    assign staged_head[k] = staged[k][9:0];
    assign gather_head[k] = gather[k][9:0];
  end

  always_comb begin
    logic [9:0] head;
    staged_open = frame_open;
    gather_open = frame_open;
    for (int k = 0; k < LANES; k++) begin
      head = staged_head[k];
      if (head[1:0] == SYNC_CTRL) begin
        if (head[9:2] == TYPE_START)    staged_open = 1'b1;
        else if (head[9:2] == TYPE_END) staged_open = 1'b0;
      end
      head = gather_head[k];
      if (gather_count > 4'(k) && head[1:0] == SYNC_CTRL) begin
        if (head[9:2] == TYPE_START)    gather_open = 1'b1;
        else if (head[9:2] == TYPE_END) gather_open = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern_held <= 1'b0;
      flag_written <= 1'b0;
    end else begin
      pattern_held <= pattern_request || (pattern_held && !flag_written);
      if (!pattern_held || phase != RUN)  flag_written <= 1'b0;
      else if (write_marker && marker_flag) flag_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || phase != RUN) begin
      tx_pattern <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      if (write_marker) tx_pattern <= marker_flag;
      if (write_staged)      frame_open <= staged_open;
      else if (write_abort)  frame_open <= 1'b0;
      else if (write_gather) frame_open <= gather_open;
    end
  end

  // ROW WRITE
  // Pattern rows go out as DATA with a zero payload, which the TX PCS replaces.
  always_ff @(posedge clk) begin
    if (rst || phase != RUN) wr_en <= '0;
    else                     wr_en <= {LANES{write_row}};
    for (int p = 0; p < LANES; p++) begin
      logic [65:0] blk;
      if (write_marker)                blk = marker_block(3'(p), marker_seq, rx_bonded, marker_flag);
      else if (tx_pattern)             blk = data_block('0);
      else if (write_staged)           blk = staged[p];
      else if (gather_count > 4'(p))   blk = gather[p];
      else if (abort_due && p == 0)    blk = ctrl_block(TYPE_END, ABORT_BODY);
      else                             blk = idle_block(rx_bonded);
      if (write_row) wr_data[p] <= {{(LANE_FIFO_W - 66){1'b0}}, blk};
    end
  end

endmodule
