// Trace capture of block types, lane and link states and frame headers into an ECC-protected buffer.
module c2c_trace
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // RECEIVED BLOCK STREAM
  input  logic        rx_blk_valid,
  input  logic        rx_blk_ctrl,
  input  logic [63:0] rx_blk_data,
  input  logic        rx_blk_bad,

  // TRANSMIT BLOCK STREAM
  input  logic        tx_blk_valid,
  input  logic        tx_blk_ready,
  input  logic        tx_blk_ctrl,
  input  logic [63:0] tx_blk_data,

  // LANE AND LINK STATE
  input  logic [LANES-1:0] lane_locked,
  input  logic [LANES-1:0] lane_qualified,
  input  logic [LANES-1:0] lane_in_bond,
  input  logic        rx_bonded,
  input  logic        tx_up,
  input  logic        link_up,

  // REGISTER PORT
  input  logic        trace_reg_sel,
  input  logic        trace_reg_write,
  input  logic [6:0]  trace_reg_addr,
  input  logic [31:0] trace_reg_wdata,
  output logic        trace_reg_rsp_valid,
  output logic [31:0] trace_reg_rdata,
  output logic        trace_reg_rsp_error,

  // COUNTER PULSES
  output logic        cnt_ecc_corrected,
  output logic        cnt_ecc_fatal
);

  localparam int DEPTH       = 8192;
  localparam int PTR_W       = 13;
  localparam int TIME_W      = 28;       // timestamp bits kept in an entry
  localparam int QUEUE_DEPTH = 4;
  localparam int QPTR_W      = 2;
  localparam int LOST_W      = 16;

  // ENTRY TYPES, entry[63:60]
  localparam logic [3:0] ENTRY_RX_BLOCK   = 4'h2;
  localparam logic [3:0] ENTRY_TX_BLOCK   = 4'h3;
  localparam logic [3:0] ENTRY_RX_HDR_LOW = 4'h4;
  localparam logic [3:0] ENTRY_TX_HDR_LOW = 4'h5;
  localparam logic [3:0] ENTRY_RX_HDR_HI  = 4'h6;
  localparam logic [3:0] ENTRY_TX_HDR_HI  = 4'h7;
  localparam logic [3:0] ENTRY_STATE      = 4'h8;
  localparam logic [3:0] ENTRY_LOST       = 4'hA;

  // REGISTER OFFSETS
  localparam logic [6:0] OFS_CTRL       = 7'h00;
  localparam logic [6:0] OFS_TRIG_MATCH = 7'h01;
  localparam logic [6:0] OFS_TRIG_MASK  = 7'h02;
  localparam logic [6:0] OFS_POST_COUNT = 7'h03;
  localparam logic [6:0] OFS_STATUS     = 7'h04;
  localparam logic [6:0] OFS_READ_ADDR  = 7'h05;
  localparam logic [6:0] OFS_READ_LO    = 7'h06;
  localparam logic [6:0] OFS_READ_HI    = 7'h07;
  localparam logic [6:0] OFS_ECC_STATUS = 7'h08;
  localparam logic [6:0] OFS_TRIG_INDEX = 7'h09;
  localparam logic [6:0] OFS_TRIG_TIME  = 7'h0A;
  localparam logic [6:0] OFS_LOST       = 7'h0B;

  localparam logic [1:0] TRIG_IMMEDIATE = 2'd0;
  localparam logic [1:0] TRIG_LINK_DOWN = 2'd1;
  localparam logic [1:0] TRIG_QUAL_LOSS = 2'd2;
  localparam logic [1:0] TRIG_HEADER    = 2'd3;

  // CONTROL REGISTERS
  logic [3:0]       record_mask;         // [0] RX blocks, [1] TX blocks, [2] states, [3] headers
  logic [1:0]       trigger_source;
  logic [31:0]      trigger_match;
  logic [31:0]      trigger_mask;
  logic [PTR_W-1:0] post_count;

  logic ctrl_write;
  logic arm_request;
  logic stop_request;
  logic arm_immediate;                   // the arming write selects the immediate trigger

  assign ctrl_write    = trace_reg_sel && !rst && trace_reg_write && trace_reg_addr == OFS_CTRL;
  assign stop_request  = ctrl_write && trace_reg_wdata[1];
  assign arm_request   = ctrl_write && trace_reg_wdata[0] && !trace_reg_wdata[1];
  assign arm_immediate = trace_reg_wdata[7:6] == TRIG_IMMEDIATE;

  // CYCLE COUNT AND INPUT SAMPLES
  logic [31:0] cycle_count;
  logic [31:0] sample_time;
  logic        rx_valid_q;
  logic        rx_ctrl_q;
  logic        rx_bad_q;
  logic [63:0] rx_data_q;
  logic        tx_valid_q;
  logic        tx_ctrl_q;
  logic [63:0] tx_data_q;
  logic [26:0] state_q;                  // {link_up, tx_up, rx_bonded, in bond, qualified, locked}
  logic [26:0] state_prev;

  always_ff @(posedge clk) begin
    cycle_count <= cycle_count + 32'd1;
    sample_time <= cycle_count;
    rx_valid_q  <= rx_blk_valid;
    tx_valid_q  <= tx_blk_valid && tx_blk_ready;
    if (rx_blk_valid) begin
      rx_ctrl_q <= rx_blk_ctrl;
      rx_bad_q  <= rx_blk_bad;
      rx_data_q <= rx_blk_data;
    end
    if (tx_blk_valid && tx_blk_ready) begin
      tx_ctrl_q <= tx_blk_ctrl;
      tx_data_q <= tx_blk_data;
    end
    state_q     <= {link_up, tx_up, rx_bonded, lane_in_bond, lane_qualified, lane_locked};
    state_prev  <= state_q;
    if (rst) begin
      cycle_count <= '0;
      sample_time <= '0;
      rx_valid_q  <= 1'b0;
      tx_valid_q  <= 1'b0;
      state_q     <= '0;
      state_prev  <= '0;
    end
  end

  // HEADER DETECTION
  // A header is the first DATA block after a START with nothing else between them.
  logic rx_expect_header;
  logic tx_expect_header;
  logic rx_block_event;
  logic rx_header_event;
  logic tx_block_event;
  logic tx_header_event;

  assign rx_block_event  = rx_valid_q && (rx_ctrl_q || rx_bad_q);
  assign rx_header_event = rx_valid_q && !rx_ctrl_q && !rx_bad_q && rx_expect_header;
  assign tx_block_event  = tx_valid_q && tx_ctrl_q;
  assign tx_header_event = tx_valid_q && !tx_ctrl_q && tx_expect_header;

  always_ff @(posedge clk) begin
    if (rx_valid_q) rx_expect_header <= rx_ctrl_q && !rx_bad_q && rx_data_q[7:0] == TYPE_START;
    if (tx_valid_q) tx_expect_header <= tx_ctrl_q && tx_data_q[7:0] == TYPE_START;
    if (rst) begin
      rx_expect_header <= 1'b0;
      tx_expect_header <= 1'b0;
    end
  end

  // TRIGGER
  logic armed;
  logic arm_first;                       // first cycle after arming, records the initial state
  logic triggered;
  logic done;
  logic trigger_now;
  logic post_now;
  logic state_event;
  logic rx_match;
  logic tx_match;

  assign rx_match = rx_header_event && ((rx_data_q[31:0] ^ trigger_match) & trigger_mask) == '0;
  assign tx_match = tx_header_event && ((tx_data_q[31:0] ^ trigger_match) & trigger_mask) == '0;

  always_comb begin
    case (trigger_source)
      TRIG_LINK_DOWN: trigger_now = state_prev[26] && !state_q[26];
      TRIG_QUAL_LOSS: trigger_now = |(state_prev[15:8] & ~state_q[15:8]);
      TRIG_HEADER:    trigger_now = rx_match || tx_match;
      default:        trigger_now = 1'b0;
    endcase
    trigger_now = trigger_now && armed && !triggered;
  end

  assign post_now    = triggered || trigger_now;
  assign state_event = arm_first || state_q != state_prev;

  // CAPTURE CLOCK
  // The queues, arbiter and buffer write stop while disarmed. The gate opens in the cycle that
  // arms, stops or resets, so those take effect as before, and the input samples and registers
  // stay on clk so that the cycle after arming sees the same history.
  logic capture_on;
  logic capture_clk;
  logic capture_clk_en;

  assign capture_on = rst || ctrl_write || armed || arm_first;

  c2c_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_on),
    .gated_clk  (capture_clk),
    .clk_enable (capture_clk_en)
  );

  // EVENT QUEUES, one a direction
  // An element is {post, header, control, bad, time, data}. A header element becomes two entries.
  localparam int ELEMENT_W = 4 + TIME_W + 64;

  logic                 rx_push;
  logic                 tx_push;
  logic                 rx_pop;
  logic                 tx_pop;
  logic                 rx_drop;
  logic                 tx_drop;
  logic [ELEMENT_W-1:0] rx_element;
  logic [ELEMENT_W-1:0] tx_element;
  logic [ELEMENT_W-1:0] rx_head;
  logic [ELEMENT_W-1:0] tx_head;
  logic                 rx_nonempty;
  logic                 tx_nonempty;
  logic                 rx_full;
  logic                 tx_full;
  logic                 flush;

  assign flush      = rst || arm_request;
  assign rx_push    = armed && ((rx_block_event && record_mask[0]) || (rx_header_event && record_mask[3]));
  assign tx_push    = armed && ((tx_block_event && record_mask[1]) || (tx_header_event && record_mask[3]));
  assign rx_element = {post_now, rx_header_event, rx_ctrl_q, rx_bad_q, sample_time[TIME_W-1:0], rx_data_q};
  assign tx_element = {post_now, tx_header_event, tx_ctrl_q, 1'b0, sample_time[TIME_W-1:0], tx_data_q};
  assign rx_drop    = rx_push && rx_full && !rx_pop;
  assign tx_drop    = tx_push && tx_full && !tx_pop;

  // Index 0 holds the receive direction, index 1 the transmit direction.
  logic [ELEMENT_W-1:0] queue_slots [2][QUEUE_DEPTH];
  logic [QPTR_W-1:0]    queue_write [2];
  logic [QPTR_W-1:0]    queue_read [2];
  logic [QPTR_W:0]      queue_count [2];
  logic [1:0]           queue_push;
  logic [1:0]           queue_pop;
  logic [ELEMENT_W-1:0] queue_element [2];

  assign queue_push       = {tx_push && !tx_drop, rx_push && !rx_drop};
  assign queue_pop        = {tx_pop, rx_pop};
  assign queue_element[0] = rx_element;
  assign queue_element[1] = tx_element;
  assign rx_head          = queue_slots[0][queue_read[0]];
  assign tx_head          = queue_slots[1][queue_read[1]];
  assign rx_nonempty      = queue_count[0] != '0;
  assign tx_nonempty      = queue_count[1] != '0;
  assign rx_full          = queue_count[0] == (QPTR_W + 1)'(QUEUE_DEPTH);
  assign tx_full          = queue_count[1] == (QPTR_W + 1)'(QUEUE_DEPTH);

  always_ff @(posedge capture_clk) begin
    if (capture_clk_en) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (queue_push[direction]) begin
          queue_slots[direction][queue_write[direction]] <= queue_element[direction];
          queue_write[direction] <= queue_write[direction] + 1'b1;
        end
        if (queue_pop[direction]) queue_read[direction] <= queue_read[direction] + 1'b1;
        queue_count[direction] <= queue_count[direction] + (QPTR_W + 1)'(queue_push[direction])
                                  - (QPTR_W + 1)'(queue_pop[direction]);
        if (flush) begin
          queue_write[direction] <= '0;
          queue_read[direction]  <= '0;
          queue_count[direction] <= '0;
        end
      end
    end
  end

  // STATE AND LOST ENTRIES WAITING
  // The arbiter serves a waiting state entry first and never stalls, so one register holds it.
  logic              state_waiting;
  logic [63:0]       state_entry;
  logic              state_post;
  logic              lost_waiting;
  logic [LOST_W-1:0] lost_pending;
  logic [TIME_W-1:0] lost_time;
  logic              lost_post;
  logic [LOST_W-1:0] lost_total;
  logic [1:0]        drops;
  logic              grant_state;
  logic              grant_lost;

  assign drops = {1'b0, rx_drop} + {1'b0, tx_drop};

  function automatic logic [LOST_W-1:0] add_saturate(input logic [LOST_W-1:0] count, input logic [1:0] increment);
    logic [LOST_W:0] sum;
    sum = {1'b0, count} + {{(LOST_W - 1){1'b0}}, increment};
    return sum[LOST_W] ? '1 : sum[LOST_W-1:0];
  endfunction

  always_ff @(posedge capture_clk) begin
    if (capture_clk_en) begin
      if (grant_state) state_waiting <= 1'b0;
      if (armed && record_mask[2] && state_event) begin
        state_waiting <= 1'b1;
        state_entry   <= {ENTRY_STATE, sample_time[TIME_W-1:0], 5'd0, state_q};
        state_post    <= post_now;
      end

      if (grant_lost) begin
        lost_waiting <= 1'b0;
        lost_pending <= '0;
      end
      if (drops != 2'd0) begin
        lost_waiting <= 1'b1;
        lost_pending <= add_saturate(grant_lost ? '0 : lost_pending, drops);
        lost_total   <= add_saturate(lost_total, drops);
        if (!lost_waiting || grant_lost) begin
          lost_time <= sample_time[TIME_W-1:0];
          lost_post <= post_now;
        end
      end

      if (flush) begin
        state_waiting <= 1'b0;
        lost_waiting  <= 1'b0;
        lost_pending  <= '0;
      end
      if (rst || arm_request) lost_total <= '0;
    end
  end

  // ARBITER
  // A waiting state or lost entry goes first, then the two directions take turns by element, so
  // the two halves of a header are written back to back unless a state or lost entry comes between.
  logic        rx_second_half;
  logic        tx_second_half;
  logic        last_tx;
  logic        grant_rx;
  logic        grant_tx;
  logic        prefer_tx;
  logic        write_valid;
  logic [63:0] write_entry;
  logic        write_post;

  assign prefer_tx   = tx_second_half || (!rx_second_half && !last_tx);
  assign grant_state = state_waiting;
  assign grant_lost  = !grant_state && lost_waiting;
  assign grant_rx    = !grant_state && !grant_lost && rx_nonempty && (!tx_nonempty || !prefer_tx);
  assign grant_tx    = !grant_state && !grant_lost && tx_nonempty && (!rx_nonempty || prefer_tx);
  assign rx_pop      = grant_rx && (!rx_head[ELEMENT_W-2] || rx_second_half);
  assign tx_pop      = grant_tx && (!tx_head[ELEMENT_W-2] || tx_second_half);

  function automatic logic [63:0] element_entry(input logic [ELEMENT_W-2:0] element, input logic second_half,
                                                input logic direction);
    logic        header;
    logic        control;
    logic        bad;
    logic [63:0] data;
    logic [3:0]  entry_type;
    logic [31:0] payload;
    {header, control, bad} = element[ELEMENT_W-2 -: 3];
    data = element[63:0];
    if (!header) begin
      entry_type = direction ? ENTRY_TX_BLOCK : ENTRY_RX_BLOCK;
      payload    = {22'd0, bad, control, data[7:0]};
    end else if (!second_half) begin
      entry_type = direction ? ENTRY_TX_HDR_LOW : ENTRY_RX_HDR_LOW;
      payload    = data[31:0];
    end else begin
      entry_type = direction ? ENTRY_TX_HDR_HI : ENTRY_RX_HDR_HI;
      payload    = data[63:32];
    end
    return {entry_type, element[64 +: TIME_W], payload};
  endfunction

  always_ff @(posedge capture_clk) begin
    if (capture_clk_en) begin
      write_valid <= grant_state || grant_lost || grant_rx || grant_tx;
      if (grant_state) begin
        write_entry <= state_entry;
        write_post  <= state_post;
      end else if (grant_lost) begin
        write_entry <= {ENTRY_LOST, lost_time, {(32 - LOST_W){1'b0}}, lost_pending};
        write_post  <= lost_post;
      end else if (grant_rx) begin
        write_entry <= element_entry(rx_head[ELEMENT_W-2:0], rx_second_half, 1'b0);
        write_post  <= rx_head[ELEMENT_W-1];
      end else begin
        write_entry <= element_entry(tx_head[ELEMENT_W-2:0], tx_second_half, 1'b1);
        write_post  <= tx_head[ELEMENT_W-1];
      end

      if (grant_rx) begin
        rx_second_half <= rx_head[ELEMENT_W-2] && !rx_second_half;
        last_tx        <= 1'b0;
      end
      if (grant_tx) begin
        tx_second_half <= tx_head[ELEMENT_W-2] && !tx_second_half;
        last_tx        <= 1'b1;
      end

      if (flush) begin
        write_valid    <= 1'b0;
        rx_second_half <= 1'b0;
        tx_second_half <= 1'b0;
        last_tx        <= 1'b0;
      end
    end
  end

  // BUFFER WRITE AND CAPTURE CONTROL
  logic [PTR_W-1:0] write_ptr;
  logic             wrapped;
  logic             buffer_wr_en;
  logic [71:0]      buffer_wr_code;
  logic [PTR_W-1:0] post_left;
  logic             post_seen;
  logic [PTR_W-1:0] trigger_index;
  logic [31:0]      trigger_time;
  logic             immediate_empty;

  assign buffer_wr_en    = write_valid && armed;
  assign immediate_empty = arm_immediate && post_count == '0;

  c2c_secded_enc u_encoder (
    .data (write_entry),
    .code (buffer_wr_code)
  );

  always_ff @(posedge capture_clk) begin
    if (capture_clk_en) begin
      arm_first <= 1'b0;

      if (buffer_wr_en) begin
        write_ptr <= write_ptr + 1'b1;
        if (write_ptr == PTR_W'(DEPTH - 1)) wrapped <= 1'b1;
        if (write_post) begin
          post_left <= post_left - 1'b1;
          if (!post_seen) trigger_index <= write_ptr;
          post_seen <= 1'b1;
          if (post_left == PTR_W'(1)) begin
            armed <= 1'b0;
            done  <= 1'b1;
          end
        end
      end

      if (trigger_now) begin
        triggered    <= 1'b1;
        trigger_time <= sample_time;
        post_left    <= post_count;
        if (post_count == '0) begin
          armed         <= 1'b0;
          done          <= 1'b1;
          trigger_index <= write_ptr + PTR_W'(buffer_wr_en);
        end
      end

      if (arm_request) begin
        armed         <= !immediate_empty;
        arm_first     <= 1'b1;
        triggered     <= arm_immediate;
        done          <= immediate_empty;
        write_ptr     <= '0;
        wrapped       <= 1'b0;
        post_left     <= post_count;
        post_seen     <= 1'b0;
        trigger_index <= '0;
        trigger_time  <= cycle_count;
      end
      if (stop_request && armed) begin
        armed <= 1'b0;
        done  <= 1'b1;
      end

      if (rst) begin
        armed         <= 1'b0;
        arm_first     <= 1'b0;
        triggered     <= 1'b0;
        done          <= 1'b0;
        write_ptr     <= '0;
        wrapped       <= 1'b0;
        post_left     <= '0;
        post_seen     <= 1'b0;
        trigger_index <= '0;
        trigger_time  <= '0;
      end
    end
  end

  // BUFFER
  // The read port follows the next value of READ_ADDR and runs every cycle, and the decoded entry is
  // registered to keep the block RAM output off the response path. The entry at a new READ_ADDR is
  // therefore ready two cycles after the strobe that moved it, which is the port's strobe spacing.
  logic [PTR_W-1:0] read_addr;
  logic [PTR_W-1:0] read_addr_next;
  logic [71:0]      buffer_rd_code;
  logic [63:0]      decoded_entry;
  logic             decoded_corrected;
  logic             decoded_fatal;
  logic [63:0]      read_entry;
  logic             read_corrected;
  logic             read_fatal;
  logic             reg_access;

  assign reg_access = trace_reg_sel && !rst;

  always_comb begin
    read_addr_next = read_addr;
    if (reg_access && trace_reg_write && trace_reg_addr == OFS_READ_ADDR)
      read_addr_next = trace_reg_wdata[PTR_W-1:0];
    else if (reg_access && !trace_reg_write && trace_reg_addr == OFS_READ_HI)
      read_addr_next = read_addr + 1'b1;
    if (rst) read_addr_next = '0;
  end

  c2c_sram_2p #(
    .DEPTH (DEPTH),
    .WIDTH (72)
  ) u_buffer (
    .wr_clk  (clk),
    .wr_en   (buffer_wr_en),
    .wr_addr (write_ptr),
    .wr_data (buffer_wr_code),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (read_addr_next),
    .rd_data (buffer_rd_code)
  );

  c2c_secded_dec u_decoder (
    .code      (buffer_rd_code),
    .data      (decoded_entry),
    .corrected (decoded_corrected),
    .fatal     (decoded_fatal)
  );

  always_ff @(posedge clk) begin
    read_entry     <= decoded_entry;
    read_corrected <= decoded_corrected;
    read_fatal     <= decoded_fatal;
  end

  // REGISTER ACCESS
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_fatal_count;
  logic        read_hi;
  logic [31:0] read_data;
  logic        read_error;

  assign read_hi = reg_access && !trace_reg_write && trace_reg_addr == OFS_READ_HI;

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (trace_reg_addr)
      OFS_CTRL:       read_data = {24'd0, trigger_source, record_mask, 2'b00};
      OFS_TRIG_MATCH: read_data = trigger_match;
      OFS_TRIG_MASK:  read_data = trigger_mask;
      OFS_POST_COUNT: read_data = {19'd0, post_count};
      OFS_STATUS:     read_data = {15'd0, wrapped, write_ptr, done, triggered, armed};
      OFS_READ_ADDR:  read_data = {19'd0, read_addr};
      OFS_READ_LO:    read_data = read_entry[31:0];
      OFS_READ_HI:    read_data = read_entry[63:32];
      OFS_ECC_STATUS: read_data = {ecc_fatal_count, ecc_corrected_count};
      OFS_TRIG_INDEX: read_data = {19'd0, trigger_index};
      OFS_TRIG_TIME:  read_data = trigger_time;
      OFS_LOST:       read_data = {16'd0, lost_total};
      default:        read_error = 1'b1;
    endcase
    if (trace_reg_write) begin
      read_data = '0;
      case (trace_reg_addr)
        OFS_CTRL, OFS_TRIG_MATCH, OFS_TRIG_MASK, OFS_POST_COUNT, OFS_READ_ADDR,
        OFS_ECC_STATUS: read_error = 1'b0;
        default:        read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    trace_reg_rsp_valid <= reg_access;
    trace_reg_rdata     <= read_data;
    trace_reg_rsp_error <= read_error;
    cnt_ecc_corrected   <= read_hi && read_corrected;
    cnt_ecc_fatal       <= read_hi && read_fatal;
    read_addr           <= read_addr_next;

    if (reg_access && trace_reg_write) begin
      case (trace_reg_addr)
        OFS_CTRL:       {trigger_source, record_mask} <= trace_reg_wdata[7:2];
        OFS_TRIG_MATCH: trigger_match <= trace_reg_wdata;
        OFS_TRIG_MASK:  trigger_mask  <= trace_reg_wdata;
        OFS_POST_COUNT: post_count    <= trace_reg_wdata[PTR_W-1:0];
        OFS_ECC_STATUS: begin
          ecc_corrected_count <= '0;
          ecc_fatal_count     <= '0;
        end
        default: ;
      endcase
    end
    if (read_hi && read_corrected && ecc_corrected_count != '1) ecc_corrected_count <= ecc_corrected_count + 1'b1;
    if (read_hi && read_fatal && ecc_fatal_count != '1) ecc_fatal_count <= ecc_fatal_count + 1'b1;

    if (rst) begin
      trace_reg_rsp_valid <= 1'b0;
      trace_reg_rdata     <= '0;
      trace_reg_rsp_error <= 1'b0;
      cnt_ecc_corrected   <= 1'b0;
      cnt_ecc_fatal       <= 1'b0;
      trigger_source      <= TRIG_IMMEDIATE;
      record_mask         <= '0;
      trigger_match       <= '0;
      trigger_mask        <= '0;
      post_count          <= '0;
      ecc_corrected_count <= '0;
      ecc_fatal_count     <= '0;
    end
  end

endmodule
