// Transmit framer with the ECC frame buffer and the request and response frame arbiter.
module c2c_framer_tx
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,
  input  logic        link_down,

  // FRAME BUFFER WRITE PORT
  input  logic        txbuf_wr_en,
  input  logic [3:0]  txbuf_wr_slot,
  input  logic [8:0]  txbuf_wr_index,
  input  logic [63:0] txbuf_wr_data,
  output logic        txbuf_free_valid,
  output logic [3:0]  txbuf_free_slot,

  // REQUEST FRAMES FROM THE INITIATOR
  input  logic        ini_tx_valid,
  output logic        ini_tx_ready,
  input  logic [63:0] ini_tx_hdr,
  input  logic [3:0]  ini_tx_slot,       // frame buffer slot of a write request's payload

  // RESPONSE FRAMES FROM THE TARGET
  input  logic        tgt_tx_valid,
  output logic        tgt_tx_ready,
  input  logic [63:0] tgt_tx_hdr,
  input  logic        tgt_tx_data_valid,
  output logic        tgt_tx_data_ready,
  input  logic [63:0] tgt_tx_data,
  input  logic        tgt_tx_data_abort,

  // BLOCKS TO THE ROW SCHEDULER
  output logic        tx_blk_valid,
  input  logic        tx_blk_ready,
  output logic        tx_blk_ctrl,
  output logic [63:0] tx_blk_data,

  // COUNTER PULSES
  output logic        cnt_frames_sent,
  output logic        cnt_ecc_corrected,
  output logic        cnt_ecc_fatal
);

  localparam int SLOTS     = TX_SLOTS;
  localparam int BEATS_W   = 10;
  localparam int OUT_DEPTH = 4;

  localparam logic [63:0] START_BLOCK = {56'd0, TYPE_START};
  localparam logic [63:0] END_BLOCK   = {56'd0, TYPE_END};
  localparam logic [63:0] ABORT_BLOCK = {ABORT_BODY, TYPE_END};

  // FRAME SHAPE
  function automatic logic uses_slot(input logic [5:0] kind);    // {cmd, cls}
    return kind[1:0] == CLS_MEM_REQ && kind[5:2] == CMD_WRITE;
  endfunction

  function automatic logic [BEATS_W-1:0] data_beats(input logic [7:0] kind,  // {status, cmd, cls}
                                                    input logic [BEATS_W-1:0] length);
    if (uses_slot(kind[5:0]) ||
        (kind[1:0] == CLS_MEM_RSP && kind[5:2] == CMD_READ_REPLY && kind[7:6] == ST_OK))
      return length;
    return '0;
  endfunction

  // FRAME BUFFER
  logic        buffer_rd_en;
  logic [12:0] buffer_rd_addr;
  logic [71:0] buffer_wr_code;
  logic [71:0] buffer_rd_code;

  c2c_secded_enc u_enc (
    .data (txbuf_wr_data),
    .code (buffer_wr_code)
  );

  c2c_sram_2p #(
    .DEPTH (SLOTS * 512),
    .WIDTH (72)
  ) u_buffer (
    .wr_clk  (clk),
    .wr_en   (txbuf_wr_en && !rst),
    .wr_addr ({txbuf_wr_slot, txbuf_wr_index}),
    .wr_data (buffer_wr_code),
    .rd_clk  (clk),
    .rd_en   (buffer_rd_en),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_code)
  );

  logic [63:0] read_data;
  logic        read_corrected;
  logic        read_fatal;

  logic [71:0] read_code;

  c2c_secded_dec u_dec (
    .code      (read_code),
    .data      (read_data),
    .corrected (read_corrected),
    .fatal     (read_fatal)
  );

  // ARBITER AND BLOCK GENERATOR
  // Every block passes the same two stages (issue, then RAM read data registered), so payload read
  // from the buffer and blocks made here reach the output queue in issue order. A block is issued only
  // when the queue has room for it and for the blocks already in the stages.
  typedef enum logic [1:0] {GEN_IDLE, GEN_HEADER, GEN_DATA, GEN_END} gen_state_t;

  gen_state_t         gen_state;
  logic               gen_from_target;
  logic [63:0]        gen_hdr;
  logic [BEATS_W-1:0] gen_left;
  logic [8:0]         gen_index;
  logic [3:0]         gen_slot;
  logic               gen_slot_held;
  logic               last_was_response;

  logic [2:0]         out_count;
  logic               stage_valid;
  logic               read_valid;
  logic               credit;
  logic               pick_target;
  logic               start;
  logic               header_issue;
  logic               ram_issue;
  logic               target_take;
  logic               end_issue;

  assign credit       = 3'(out_count + 3'(stage_valid) + 3'(read_valid)) < 3'(OUT_DEPTH);
  assign pick_target  = tgt_tx_valid && (!ini_tx_valid || !last_was_response);
  assign start        = gen_state == GEN_IDLE && link_up && !link_down && credit &&
                        (ini_tx_valid || tgt_tx_valid);
  assign header_issue = gen_state == GEN_HEADER && credit && !link_down;
  assign ram_issue    = gen_state == GEN_DATA && !gen_from_target && credit && !link_down;
  assign target_take  = gen_state == GEN_DATA && gen_from_target && credit && !link_down &&
                        link_up && tgt_tx_data_valid;
  assign end_issue    = gen_state == GEN_END && credit && !link_down;

  // While the link is down every header and beat offered is taken and discarded. Beats offered with
  // no response frame open and no response header waiting are the rest of a discarded or aborted
  // reply, so they are drained too. Otherwise a link that returns in mid-reply would stall the target.
  logic target_frame_open;

  assign target_frame_open = gen_state != GEN_IDLE && gen_from_target;
  assign ini_tx_ready      = !rst && (!link_up || (start && !pick_target));
  assign tgt_tx_ready      = !rst && (!link_up || (start && pick_target));
  assign tgt_tx_data_ready = !rst && (!link_up || (!target_frame_open && !tgt_tx_valid) ||
                             (gen_state == GEN_DATA && gen_from_target && credit && !link_down));

  assign buffer_rd_en   = ram_issue;
  assign buffer_rd_addr = {gen_slot, gen_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_state         <= GEN_IDLE;
      gen_slot_held     <= 1'b0;
      last_was_response <= 1'b0;
    end else if (link_down) begin
      gen_state     <= GEN_IDLE;
      gen_slot_held <= 1'b0;
    end else begin
      unique case (gen_state)
        GEN_IDLE: begin
          if (start) begin
            gen_state         <= GEN_HEADER;
            gen_from_target   <= pick_target;
            last_was_response <= pick_target;
            gen_hdr           <= pick_target ? tgt_tx_hdr : ini_tx_hdr;
            gen_left          <= pick_target ? data_beats(tgt_tx_hdr[7:0], tgt_tx_hdr[20 +: BEATS_W])
                                           : data_beats(ini_tx_hdr[7:0], ini_tx_hdr[20 +: BEATS_W]);
            gen_slot          <= ini_tx_slot;
            gen_slot_held     <= !pick_target && uses_slot(ini_tx_hdr[5:0]);
            gen_index         <= '0;
          end
        end

        GEN_HEADER: begin
          if (header_issue) begin
            if (gen_left != '0) gen_state <= GEN_DATA;
            else                gen_state <= GEN_END;
          end
        end

        GEN_DATA: begin
          if (ram_issue || target_take) begin
            gen_left  <= gen_left - 1'b1;
            gen_index <= gen_index + 1'b1;
            if (gen_left == BEATS_W'(1)) begin
              gen_state     <= GEN_END;
              gen_slot_held <= 1'b0;
            end
          end
        end

        GEN_END: begin
          if (end_issue) begin
            gen_state     <= GEN_IDLE;
            gen_slot_held <= 1'b0;
          end
        end
      endcase
    end
  end

  // ISSUE STAGE
  logic        stage_ctrl;
  logic        stage_from_ram;
  logic        stage_frame_end;
  logic        stage_abort;
  logic [63:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst || link_down) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start || header_issue || ram_issue || target_take || end_issue;
    end
    stage_ctrl      <= start || end_issue;
    stage_from_ram  <= ram_issue;
    stage_frame_end <= end_issue;
    stage_abort     <= target_take && tgt_tx_data_abort;
    unique case (1'b1)
      start:        stage_data <= START_BLOCK;
      header_issue: stage_data <= gen_hdr;
      end_issue:    stage_data <= END_BLOCK;
      default:      stage_data <= tgt_tx_data;
    endcase
  end

  // READ STAGE
  // The RAM output is registered before decoding to keep the decoder off the block RAM clock-to-out.
  logic        read_ctrl;
  logic        read_from_ram;
  logic        read_frame_end;
  logic        read_abort;
  logic [63:0] read_block;

  always_ff @(posedge clk) begin
    if (rst || link_down) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stage_valid;
    end
    read_ctrl      <= stage_ctrl;
    read_from_ram  <= stage_from_ram;
    read_frame_end <= stage_frame_end;
    read_abort     <= stage_abort;
    read_block     <= stage_data;
    read_code      <= buffer_rd_code;
  end

  // A payload word with a double-bit error, or a reply beat the target marks bad, is replaced by the
  // abort form of END. The rest of the frame is read and discarded, so the peer delivers the command
  // as failed instead of carrying bad data.
  logic        poisoned;
  logic        out_push;
  logic        out_push_ctrl;
  logic [63:0] out_push_data;
  logic        ram_fatal;
  logic        payload_fatal;

  assign ram_fatal     = read_valid && read_from_ram && !poisoned && read_fatal;
  assign payload_fatal = ram_fatal || (read_valid && read_abort && !poisoned);
  assign out_push      = read_valid && !link_down && !poisoned;
  assign out_push_ctrl = read_ctrl || payload_fatal;
  assign out_push_data = payload_fatal ? ABORT_BLOCK : (read_from_ram ? read_data : read_block);

  always_ff @(posedge clk) begin
    if (rst || link_down) begin
      poisoned <= 1'b0;
    end else if (read_valid) begin
      if (payload_fatal)       poisoned <= 1'b1;
      else if (read_frame_end) poisoned <= 1'b0;
    end
  end

  // OUTPUT QUEUE
  logic [64:0] out_mem [OUT_DEPTH];        // {ctrl, payload}
  logic [1:0]  out_wr;
  logic [1:0]  out_rd;
  logic        out_pop;

  assign tx_blk_valid = out_count != '0 && !rst;
  assign tx_blk_ctrl  = tx_blk_valid && out_mem[out_rd][64];
  assign tx_blk_data  = out_mem[out_rd][63:0];
  assign out_pop      = tx_blk_valid && tx_blk_ready;

  always_ff @(posedge clk) begin
    if (out_push) out_mem[out_wr] <= {out_push_ctrl, out_push_data};
  end

  always_ff @(posedge clk) begin
    if (rst || link_down) begin
      out_wr    <= '0;
      out_rd    <= '0;
      out_count <= '0;
    end else begin
      if (out_push) out_wr <= out_wr + 1'b1;
      if (out_pop)  out_rd <= out_rd + 1'b1;
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
    end
  end

  // SLOT RETURN
  // A slot is returned once its last word has been read, when its frame is aborted, or when its
  // header is discarded while the link is down. A write header with length 0 returns its slot at END.
  // Returns are queued and given one a cycle.
  logic [SLOTS-1:0] free_pending;
  logic [SLOTS-1:0] free_set;
  logic [SLOTS-1:0] free_take;

  always_comb begin
    free_set = '0;
    if (ram_issue && gen_left == BEATS_W'(1)) free_set[gen_slot] = 1'b1;
    if (link_down && gen_slot_held)           free_set[gen_slot] = 1'b1;
    if (end_issue && gen_slot_held)           free_set[gen_slot] = 1'b1;
    if (!link_up && ini_tx_valid && ini_tx_ready && uses_slot(ini_tx_hdr[5:0]))
      free_set[ini_tx_slot] = 1'b1;
  end

  always_comb begin
    free_take        = '0;
    txbuf_free_valid = 1'b0;
    txbuf_free_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_pending[s]) begin
        txbuf_free_valid = 1'b1;
        txbuf_free_slot  = 4'(s);
      end
    end
    if (rst) txbuf_free_valid = 1'b0;
    if (txbuf_free_valid) free_take[txbuf_free_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) free_pending <= '0;
    else     free_pending <= (free_pending & ~free_take) | free_set;
  end

  // COUNTERS
  assign cnt_frames_sent   = out_pop && tx_blk_ctrl && tx_blk_data[7:0] == TYPE_END;
  assign cnt_ecc_corrected = read_valid && read_from_ram && !poisoned && !link_down && read_corrected;
  assign cnt_ecc_fatal     = ram_fatal && !link_down;

endmodule
