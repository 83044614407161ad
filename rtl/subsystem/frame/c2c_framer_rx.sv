// Receive framer with the ECC frame buffer, release gating and delivery to target and initiator.
module c2c_framer_rx
  import c2c_pkg::*;
#(
  parameter int HDR_DEPTH = 16          // headers queued per consumer
) (
  input  logic        clk,
  input  logic        rst,

  // BONDED BLOCK STREAM
  input  logic        rx_blk_valid,
  input  logic        rx_blk_ctrl,
  input  logic [63:0] rx_blk_data,
  input  logic        rx_blk_bad,
  input  logic        row_marker_ok,
  input  logic        link_down,

  // REQUESTS TO THE TARGET
  output logic        tgt_req_valid,
  input  logic        tgt_req_ready,
  output logic [63:0] tgt_req_hdr,
  output logic        tgt_req_aborted,
  output logic        tgt_req_data_valid,
  input  logic        tgt_req_data_ready,
  output logic [63:0] tgt_req_data,
  output logic        tgt_req_data_last,
  output logic        tgt_req_data_ecc_fatal,

  // RESPONSES TO THE INITIATOR
  output logic        ini_rsp_valid,
  input  logic        ini_rsp_ready,
  output logic [63:0] ini_rsp_hdr,
  output logic        ini_rsp_data_valid,
  input  logic        ini_rsp_data_ready,
  output logic [63:0] ini_rsp_data,
  output logic        ini_rsp_data_last,
  output logic        ini_rsp_data_ecc_fatal,

  // COUNTER PULSES
  output logic        cnt_malformed,
  output logic        cnt_dropped,
  output logic        cnt_frames_rcvd,
  output logic        cnt_ecc_corrected,
  output logic        cnt_ecc_fatal
);

  localparam int SLOTS     = 18;
  localparam int SLOT_W    = 5;
  localparam int INDEX_W   = 9;          // 512 words a slot
  localparam int BEATS_W   = 10;
  localparam int PTR_W     = $clog2(HDR_DEPTH) + 1;
  localparam int BEATS_AT  = 64 + SLOT_W;       // queue entry: {aborted, beats, slot, header}
  localparam int ENTRY_W   = 1 + BEATS_W + SLOT_W + 64;
  localparam int OUT_DEPTH = 4;
  localparam int DROPS_W   = 8;

  // INPUT REGISTER
  // The marker pulse is registered with the blocks so it stays behind every block that came before it.
  logic        in_valid;
  logic        in_marker_ok;
  logic        in_ctrl;
  logic        in_bad;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid     <= 1'b0;
      in_marker_ok <= 1'b0;
    end else begin
      in_valid     <= rx_blk_valid && !link_down;
      in_marker_ok <= row_marker_ok && !link_down;
    end
    in_ctrl <= rx_blk_ctrl;
    in_bad  <= rx_blk_bad;
    in_data <= rx_blk_data;
  end

  // BLOCK CLASSES
  // IDLE and MARKER are consumed by the bond. A good one that slips through is skipped as on the wire.
  logic in_body_zero;
  logic is_start;
  logic is_end;
  logic is_abort;
  logic is_data;
  logic is_skip;
  logic is_invalid;

  assign in_body_zero = in_data[63:8] == '0;
  assign is_start   = in_valid && in_ctrl && !in_bad && in_data[7:0] == TYPE_START && in_body_zero;
  assign is_end     = in_valid && in_ctrl && !in_bad && in_data[7:0] == TYPE_END && in_body_zero;
  assign is_abort   = in_valid && in_ctrl && !in_bad && in_data[7:0] == TYPE_END &&
                      in_data[63:8] == ABORT_BODY;
  assign is_data    = in_valid && !in_ctrl && !in_bad;
  assign is_skip    = in_valid && in_ctrl && !in_bad &&
                      (in_data[7:0] == TYPE_IDLE || in_data[7:0] == TYPE_MARKER);
  assign is_invalid = in_valid && !is_start && !is_end && !is_abort && !is_data && !is_skip;

  // HEADER CHECK
  // Only class, command, status and length are checked, so the rest of the header is not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  frame_hdr_t         in_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               length_ok;
  logic               header_ok;
  logic [BEATS_W-1:0] header_beats;

  assign in_hdr    = in_data;
  assign length_ok = in_hdr.length != '0 && in_hdr.length <= 12'(MAX_BEATS);

  always_comb begin
    header_ok    = 1'b0;
    header_beats = '0;
    case (in_hdr.cls)
      CLS_MEM_REQ: begin
        header_ok = length_ok && (in_hdr.cmd == CMD_WRITE || in_hdr.cmd == CMD_READ);
        if (in_hdr.cmd == CMD_WRITE) header_beats = in_hdr.length[BEATS_W-1:0];
      end
      CLS_MEM_RSP: begin
        header_ok = length_ok && (in_hdr.cmd == CMD_WRITE_ACK || in_hdr.cmd == CMD_READ_REPLY);
        if (in_hdr.cmd == CMD_READ_REPLY && in_hdr.status == ST_OK) header_beats = in_hdr.length[BEATS_W-1:0];
      end
      CLS_CTL_REQ: header_ok = in_hdr.cmd <= CMD_REMOTE_RESET;
      default:     header_ok = in_hdr.cmd == 4'd0 || in_hdr.cmd == 4'd1 || in_hdr.cmd == 4'd3;
    endcase
  end

  // SLOT FREE LIST
  logic [SLOTS-1:0]  slot_free;
  logic              any_free;
  logic [SLOT_W-1:0] free_slot;

  always_comb begin
    any_free  = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        any_free  = 1'b1;
        free_slot = SLOT_W'(s);
      end
    end
  end

  // FRAME PARSER
  typedef enum logic [1:0] {OUTSIDE, HEADER, BODY, SKIP} parse_state_t;

  parse_state_t       parse_state;
  parse_state_t       parse_next;
  logic [63:0]        frame_hdr;
  logic [BEATS_W-1:0] frame_beats;
  logic [BEATS_W-1:0] frame_count;
  logic [SLOT_W-1:0]  frame_slot;
  logic               frame_has_slot;
  logic               frame_queue;           // 1 = response
  logic               malformed;
  logic               drop_one;
  logic               push;
  logic               push_aborted;
  logic               alloc;
  logic               writer_release;
  logic               buffer_wr_en;
  logic [1:0]         queue_full;

  always_comb begin
    parse_next     = parse_state;
    malformed      = 1'b0;
    drop_one       = 1'b0;
    push           = 1'b0;
    push_aborted   = 1'b0;
    alloc          = 1'b0;
    writer_release = 1'b0;
    buffer_wr_en   = 1'b0;

    unique case (parse_state)
      OUTSIDE: begin
        if (is_start) begin
          parse_next = HEADER;
        end else if (is_data) begin
          malformed  = 1'b1;
          parse_next = SKIP;
        end else if (is_end || is_abort) begin
          malformed = 1'b1;
        end
      end

      HEADER: begin
        if (is_data) begin
          if (!header_ok) begin
            malformed  = 1'b1;
            parse_next = SKIP;
          end else if (header_beats != '0 && !any_free) begin
            drop_one   = 1'b1;
            parse_next = SKIP;
          end else begin
            alloc      = header_beats != '0;
            parse_next = BODY;
          end
        end else if (is_start) begin
          malformed = 1'b1;
        end else if (is_end || is_abort) begin
          malformed  = 1'b1;
          parse_next = OUTSIDE;
        end else if (is_invalid) begin
          malformed  = 1'b1;
          parse_next = SKIP;
        end
      end

      BODY: begin
        if (is_data) begin
          if (frame_count == frame_beats) begin
            malformed      = 1'b1;
            writer_release = frame_has_slot;
            parse_next     = SKIP;
          end else begin
            buffer_wr_en = 1'b1;
          end
        end else if (is_end) begin
          parse_next = OUTSIDE;
          if (frame_count != frame_beats) begin
            malformed      = 1'b1;
            writer_release = frame_has_slot;
          end else if (queue_full[frame_queue]) begin
            drop_one       = 1'b1;
            writer_release = frame_has_slot;
          end else begin
            push = 1'b1;
          end
        end else if (is_abort) begin
          // The sender found a bad payload word. The frame is delivered as failed, without its beats.
          parse_next     = OUTSIDE;
          writer_release = frame_has_slot;
          if (frame_beats == '0) begin
            malformed = 1'b1;
          end else if (queue_full[frame_queue]) begin
            drop_one = 1'b1;
          end else begin
            push         = 1'b1;
            push_aborted = 1'b1;
          end
        end else if (is_start) begin
          malformed      = 1'b1;
          writer_release = frame_has_slot;
          parse_next     = HEADER;
        end else if (is_invalid) begin
          malformed      = 1'b1;
          writer_release = frame_has_slot;
          parse_next     = SKIP;
        end
      end

      SKIP: begin
        if (is_end || is_abort) parse_next = OUTSIDE;
        else if (is_start)      parse_next = HEADER;
      end
    endcase

    // Link loss wins over the block in the same cycle, and the partial frame is counted as dropped.
    if (link_down) begin
      parse_next     = OUTSIDE;
      malformed      = 1'b0;
      drop_one       = 1'b0;
      push           = 1'b0;
      push_aborted   = 1'b0;
      alloc          = 1'b0;
      writer_release = 1'b0;
      buffer_wr_en   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= OUTSIDE;
    end else begin
      parse_state <= parse_next;
    end

    if (parse_state == HEADER && is_data) begin
      frame_hdr      <= in_data;
      frame_beats    <= header_beats;
      frame_slot     <= free_slot;
      frame_has_slot <= header_beats != '0;
      frame_queue    <= in_data[0];
      frame_count    <= '0;
    end else if (buffer_wr_en) begin
      frame_count <= frame_count + 1'b1;
    end
  end

  // QUEUE ENTRY
  // An aborted response is queued as TARGET_ERROR with no beats, so the initiator ends its command at
  // once. An aborted request keeps its header and is flagged to the target.
  logic [ENTRY_W-1:0] queue_entry;
  frame_hdr_t         entry_hdr;

  always_comb begin
    entry_hdr = frame_hdr;
    if (push_aborted && frame_queue) entry_hdr.status = ST_TARGET_ERROR;
    queue_entry = {push_aborted, push_aborted ? BEATS_W'(0) : frame_beats, frame_slot, entry_hdr};
  end

  // FRAME BUFFER
  logic [71:0]                 buffer_wr_code;
  logic                        buffer_rd_en;
  logic [SLOT_W+INDEX_W-1:0]   buffer_rd_addr;
  logic [71:0]                 buffer_rd_code;

  c2c_secded_enc u_enc (
    .data (in_data),
    .code (buffer_wr_code)
  );

  c2c_sram_2p #(
    .DEPTH (SLOTS * 512),
    .WIDTH (72)
  ) u_buffer (
    .wr_clk  (clk),
    .wr_en   (buffer_wr_en),
    .wr_addr ({frame_slot, frame_count[INDEX_W-1:0]}),
    .wr_data (buffer_wr_code),
    .rd_clk  (clk),
    .rd_en   (buffer_rd_en),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_code)
  );

  logic [63:0] read_data;
  logic        read_corrected;
  logic        read_fatal;

  // The RAM output is registered before decoding to keep the decoder off the block RAM clock-to-out.
  logic [1:0]  inflight;                     // read data at the RAM output
  logic        inflight_last;
  logic [1:0]  loaded;                       // read data in loaded_code
  logic        loaded_last;
  logic [71:0] loaded_code;

  always_ff @(posedge clk) begin
    loaded_code <= buffer_rd_code;
  end

  c2c_secded_dec u_dec (
    .code      (loaded_code),
    .data      (read_data),
    .corrected (read_corrected),
    .fatal     (read_fatal)
  );

  // CONSUMERS
  // Index 0 serves requests (target), index 1 responses (initiator). Each has its own header queue in
  // arrival order, its own streamer and a four-beat output queue. The two share the buffer read port.
  logic [1:0]              hdr_valid;
  logic [1:0]              hdr_ready;
  logic [63:0]             hdr_out [2];
  // The initiator needs no flag, because its aborted responses already carry TARGET_ERROR.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]              hdr_aborted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]              data_valid;
  logic [1:0]              data_ready;
  logic [65:0]             data_out [2];
  logic [1:0]              issue_want;
  logic [1:0]              issue_grant;
  logic [1:0]              stream_release;
  logic [SLOT_W-1:0]       stream_slot [2];
  logic [INDEX_W-1:0]      stream_index [2];
  logic [SLOTS-1:0]        busy_mask [2];
  logic [PTR_W-1:0]        held_count [2];

  for (genvar c = 0; c < 2; c++) begin : g_consumer
    // HEADER QUEUE
    logic [ENTRY_W-1:0] queue_mem [HDR_DEPTH];
    logic [PTR_W-1:0]   wr_ptr;
    logic [PTR_W-1:0]   rel_ptr;
    logic [PTR_W-1:0]   rd_ptr;
    logic [PTR_W-1:0]   rd_next;
    logic [ENTRY_W-1:0] head;
    logic               accept;
    logic               queue_push;

    assign head          = queue_mem[rd_ptr[PTR_W-2:0]];
    assign queue_full[c] = (wr_ptr - rd_ptr) == PTR_W'(HDR_DEPTH);
    assign queue_push    = push && frame_queue == 1'(c);
    assign accept        = hdr_valid[c] && hdr_ready[c];
    assign rd_next       = rd_ptr + PTR_W'(accept);
    assign held_count[c] = wr_ptr - rd_next;

    always_ff @(posedge clk) begin
      if (queue_push) queue_mem[wr_ptr[PTR_W-2:0]] <= queue_entry;
    end

    // A frame completing in the same cycle as the marker pulse waits for the next marker row.
    always_ff @(posedge clk) begin
      if (rst) begin
        wr_ptr  <= '0;
        rel_ptr <= '0;
        rd_ptr  <= '0;
      end else begin
        rd_ptr <= rd_next;
        if (link_down) begin
          wr_ptr  <= rd_next;
          rel_ptr <= rd_next;
        end else begin
          if (queue_push)    wr_ptr  <= wr_ptr + 1'b1;
          if (in_marker_ok)  rel_ptr <= wr_ptr;
        end
      end
    end

    // STREAMER
    logic               stream_active;
    logic [BEATS_W-1:0] stream_left;
    logic [SLOT_W-1:0]  slot;
    logic [INDEX_W-1:0] index;
    logic [2:0]         out_count;
    logic               out_pop;

    assign stream_slot[c]  = slot;
    assign stream_index[c] = index;
    assign hdr_valid[c]    = rel_ptr != rd_ptr && !stream_active && !rst;
    assign hdr_out[c]    = head[63:0];
    assign hdr_aborted[c] = head[ENTRY_W-1];
    assign issue_want[c] = stream_left != '0 &&
                           3'(out_count + 3'(inflight[c]) + 3'(loaded[c])) < 3'(OUT_DEPTH);
    assign stream_release[c] = issue_grant[c] && stream_left == BEATS_W'(1);

    always_comb begin
      busy_mask[c] = '0;
      if (stream_left != '0 && !stream_release[c]) busy_mask[c][stream_slot[c]] = 1'b1;
      if (accept && head[BEATS_AT +: BEATS_W] != '0) busy_mask[c][head[64 +: SLOT_W]] = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stream_active <= 1'b0;
        stream_left   <= '0;
      end else if (accept && head[BEATS_AT +: BEATS_W] != '0) begin
        stream_active   <= 1'b1;
        stream_left     <= head[BEATS_AT +: BEATS_W];
        slot            <= head[64 +: SLOT_W];
        index           <= '0;
      end else begin
        if (issue_grant[c]) begin
          stream_left     <= stream_left - 1'b1;
          index           <= index + 1'b1;
        end
        if (out_pop && data_out[c][65]) stream_active <= 1'b0;
      end
    end

    // OUTPUT QUEUE
    logic [65:0] out_mem [OUT_DEPTH];       // {last, fatal, data}
    logic [1:0]  out_wr;
    logic [1:0]  out_rd;

    assign data_valid[c] = out_count != '0 && !rst;
    assign data_out[c]   = out_mem[out_rd];
    assign out_pop       = data_valid[c] && data_ready[c];

    always_ff @(posedge clk) begin
      if (loaded[c]) out_mem[out_wr] <= {loaded_last, read_fatal, read_data};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_wr    <= '0;
        out_rd    <= '0;
        out_count <= '0;
      end else begin
        if (loaded[c]) out_wr <= out_wr + 1'b1;
        if (out_pop)   out_rd <= out_rd + 1'b1;
        out_count <= out_count + 3'(loaded[c]) - 3'(out_pop);
      end
    end
  end

  // READ PORT ARBITER
  logic prefer_response;

  assign issue_grant[0] = issue_want[0] && (!issue_want[1] || !prefer_response);
  assign issue_grant[1] = issue_want[1] && !issue_grant[0];
  assign buffer_rd_en   = |issue_grant;
  assign buffer_rd_addr = issue_grant[1] ? {stream_slot[1], stream_index[1]}
                                         : {stream_slot[0], stream_index[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_response <= 1'b0;
      inflight        <= '0;
      inflight_last   <= 1'b0;
      loaded          <= '0;
      loaded_last     <= 1'b0;
    end else begin
      if (buffer_rd_en) prefer_response <= issue_grant[0];
      inflight      <= issue_grant;
      inflight_last <= |stream_release;
      loaded        <= inflight;
      loaded_last   <= inflight_last;
    end
  end

  // SLOT RETURN
  // On link loss every slot is returned except those a consumer is still reading.
  logic [SLOTS-1:0] release_mask;
  logic [SLOTS-1:0] alloc_mask;

  always_comb begin
    release_mask = '0;
    alloc_mask   = '0;
    if (writer_release)    release_mask[frame_slot]     = 1'b1;
    if (stream_release[0]) release_mask[stream_slot[0]] = 1'b1;
    if (stream_release[1]) release_mask[stream_slot[1]] = 1'b1;
    if (alloc)             alloc_mask[free_slot]        = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)            slot_free <= '1;
    else if (link_down) slot_free <= ~(busy_mask[0] | busy_mask[1]);
    else                slot_free <= (slot_free & ~alloc_mask) | release_mask;
  end

  // COUNTERS
  // Link loss can drop many frames in one cycle, so drops are queued and pulsed one a cycle.
  logic [DROPS_W-1:0] drop_pending;
  logic [DROPS_W-1:0] link_drops;

  assign link_drops = DROPS_W'(held_count[0]) + DROPS_W'(held_count[1]) +
                      DROPS_W'(parse_state == HEADER || parse_state == BODY);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pending <= '0;
    end else begin
      drop_pending <= drop_pending - DROPS_W'(drop_pending != '0) + DROPS_W'(drop_one) +
                      (link_down ? link_drops : '0);
    end
  end

  assign cnt_malformed     = malformed;
  assign cnt_dropped       = drop_pending != '0;
  assign cnt_frames_rcvd   = push;
  assign cnt_ecc_corrected = |loaded && read_corrected;
  assign cnt_ecc_fatal     = |loaded && read_fatal;

  // CONSUMER PORTS
  assign tgt_req_valid          = hdr_valid[0];
  assign hdr_ready[0]           = tgt_req_ready;
  assign tgt_req_hdr            = hdr_out[0];
  assign tgt_req_aborted        = hdr_valid[0] && hdr_aborted[0];
  assign tgt_req_data_valid     = data_valid[0];
  assign data_ready[0]          = tgt_req_data_ready;
  assign tgt_req_data           = data_out[0][63:0];
  assign tgt_req_data_ecc_fatal = data_valid[0] && data_out[0][64];
  assign tgt_req_data_last      = data_valid[0] && data_out[0][65];

  assign ini_rsp_valid          = hdr_valid[1];
  assign hdr_ready[1]           = ini_rsp_ready;
  assign ini_rsp_hdr            = hdr_out[1];
  assign ini_rsp_data_valid     = data_valid[1];
  assign data_ready[1]          = ini_rsp_data_ready;
  assign ini_rsp_data           = data_out[1][63:0];
  assign ini_rsp_data_ecc_fatal = data_valid[1] && data_out[1][64];
  assign ini_rsp_data_last      = data_valid[1] && data_out[1][65];

endmodule
