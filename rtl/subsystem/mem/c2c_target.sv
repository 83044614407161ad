// Remote-memory target: executes the peer's requests in arrival order and answers in that order.
module c2c_target
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,
  input  logic        link_down,

  // RELEASED REQUESTS FROM FRAMER RX
  input  logic        tgt_req_valid,
  output logic        tgt_req_ready,
  input  logic [63:0] tgt_req_hdr,
  input  logic        tgt_req_aborted,
  input  logic        tgt_req_data_valid,
  output logic        tgt_req_data_ready,
  input  logic [63:0] tgt_req_data,
  input  logic        tgt_req_data_last,
  input  logic        tgt_req_data_ecc_fatal,

  // RESPONSES TO FRAMER TX
  output logic        tgt_tx_valid,
  input  logic        tgt_tx_ready,
  output logic [63:0] tgt_tx_hdr,
  output logic        tgt_tx_data_valid,
  input  logic        tgt_tx_data_ready,
  output logic [63:0] tgt_tx_data,
  output logic        tgt_tx_data_abort,

  // MEMORY CLIENT PORT
  output logic        tgt_mem_cmd_valid,
  input  logic        tgt_mem_cmd_ready,
  output logic        tgt_mem_cmd_write,
  output logic [24:0] tgt_mem_cmd_addr,
  output logic [9:0]  tgt_mem_cmd_len,
  output logic        tgt_mem_wdata_valid,
  input  logic        tgt_mem_wdata_ready,
  output logic [63:0] tgt_mem_wdata,
  input  logic        tgt_mem_wresp_valid,
  input  logic        tgt_mem_wresp_error,
  input  logic        tgt_mem_rdata_valid,
  output logic        tgt_mem_rdata_ready,
  input  logic [63:0] tgt_mem_rdata,
  input  logic        tgt_mem_rdata_last,
  input  logic        tgt_mem_rdata_error,
  input  logic        tgt_mem_active,

  // REGISTER BUS MASTER
  output logic        tgt_reg_req_valid,
  input  logic        tgt_reg_req_ready,
  output logic        tgt_reg_req_write,
  output logic [11:0] tgt_reg_req_addr,
  output logic [31:0] tgt_reg_req_wdata,
  input  logic        tgt_reg_rsp_valid,
  input  logic [31:0] tgt_reg_rsp_rdata,
  input  logic        tgt_reg_rsp_error,

  output logic        snapshot_req,
  output logic        reinit_req,
  output logic        remote_reset_req,
  output logic        ecc_corrected,
  output logic        ecc_fatal
);

  localparam int ENTRIES = MEM_TAGS + 1;    // the peer's memory tags and its control tag
  localparam int REPLIES = MEM_TAGS;        // read-reply slots
  localparam int WAITS   = 16;              // pending completions, a power of two above ENTRIES

  // ORDER QUEUE
  // Every executed request owns one entry from dispatch until its response has left.
  frame_hdr_t       entry_hdr [ENTRIES];
  logic [1:0]       entry_status [ENTRIES];
  logic [31:0]      entry_word [ENTRIES];    // register read data
  logic [ENTRIES-1:0] entry_reg_read;
  logic [9:0]       entry_len [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_drop;      // response will not be sent
  logic [ENTRIES-1:0] entry_data;      // READ_REPLY with payload
  logic [ENTRIES-1:0] entry_mem_wait;  // waiting for the memory port
  logic [ENTRIES-1:0] entry_reply;     // holds a read-reply slot
  logic [2:0]       entry_reply_slot [ENTRIES];

  logic [3:0] head, tail;
  logic [3:0] used;
  logic       queue_full;

  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    return entry == 4'(ENTRIES - 1) ? 4'd0 : entry + 4'd1;
  endfunction

  assign queue_full = used == 4'(ENTRIES);

  // READ-REPLY SLOTS
  // Every memory read takes a slot when its entry is allocated, in queue order, and gives it back
  // when the entry leaves, also in queue order. The head entry's slot is therefore reply_head.
  logic [2:0] reply_head, reply_tail;
  logic [3:0] reply_used;
  logic       reply_full;

  assign reply_full = reply_used == 4'(REPLIES);

  // PENDING MEMORY COMPLETIONS
  // Write responses and read data return in command order, so two small FIFOs of entry
  // numbers say which entry each completion belongs to.
  logic [3:0] wait_write [WAITS];
  logic [3:0] wait_read  [WAITS];
  logic [3:0] write_head, write_tail, read_head, read_tail;
  logic [3:0] write_count, read_count;
  logic [8:0] read_beat;

  // DISPATCH
  typedef enum logic [2:0] {
    D_IDLE, D_MEM_CMD, D_WRITE_DATA, D_DRAIN, D_REG_REQ, D_REG_RSP
  } dispatch_t;

  dispatch_t  dispatch;
  logic [3:0]  request_cmd;
  logic [31:0] request_addr;
  logic [11:0] request_length;
  logic [3:0] slot;                  // entry of the request being dispatched
  logic [9:0] beats_left;
  logic       write_abort;           // memory port went down during this write
  logic       mem_active_q;
  logic       mem_abort;

  frame_hdr_t req_in;
  logic       req_is_mem, req_is_write, req_is_read, req_is_ctl;
  logic       req_has_beats;
  logic       req_range_ok;
  logic       req_take;
  logic [12:0] req_end;

  assign req_in       = frame_hdr_t'(tgt_req_hdr);
  assign req_is_mem   = req_in.cls == CLS_MEM_REQ;
  assign req_is_ctl   = req_in.cls == CLS_CTL_REQ;
  assign req_is_write = req_is_mem && req_in.cmd == CMD_WRITE;
  assign req_is_read  = req_is_mem && req_in.cmd == CMD_READ;
  assign req_has_beats = req_is_write && !tgt_req_aborted;

  // Length 1..512, 8-byte aligned, below 256 MB and inside one 4 KB page.
  assign req_end      = {1'b0, req_in.addr[11:0]} + {req_in.length[9:0], 3'b000};
  assign req_range_ok = req_in.length != 0 && req_in.length <= 12'(MAX_BEATS) &&
                        req_in.addr[2:0] == 3'b000 && req_in.addr[31:28] == 4'd0 &&
                        req_end <= 13'd4096;

  assign mem_abort = mem_active_q && !tgt_mem_active;

  // A new header is taken only with an entry free for its response, and a read only with a
  // reply slot free. Any READ header takes a slot, even one answered at once, to keep this check short.
  logic req_needs_reply;

  assign req_needs_reply = req_is_read;
  assign tgt_req_ready   = !rst && dispatch == D_IDLE && !queue_full && !link_down &&
                           !(req_needs_reply && reply_full);
  assign req_take      = tgt_req_valid && tgt_req_ready;

  // REQUEST DECODE
  // Every executed request except REINIT and REMOTE_RESET takes an entry for its response.
  // A request that cannot run is answered at once and its write beats are drained. A write whose
  // frame the peer aborted arrives without beats and is answered with TARGET_ERROR, untouched.
  logic       req_executes, alloc, alloc_done;
  logic [1:0] alloc_status;
  dispatch_t  next_dispatch;

  always_comb begin
    req_executes  = link_up;
    alloc         = 1'b0;
    alloc_done    = 1'b1;
    alloc_status  = ST_OK;
    next_dispatch = D_IDLE;
    if (!link_up) begin
      // Its response could not be sent, so the request is not executed.
      if (req_has_beats) next_dispatch = D_DRAIN;
    end else if (req_is_mem) begin
      alloc = 1'b1;
      if (!req_range_ok || req_in.cmd > CMD_READ) begin
        alloc_status = ST_BAD_REQUEST;
        if (req_has_beats) next_dispatch = D_DRAIN;
      end else if (!tgt_mem_active || tgt_req_aborted) begin
        alloc_status = ST_TARGET_ERROR;
        if (req_has_beats) next_dispatch = D_DRAIN;
      end else begin
        alloc_done    = 1'b0;
        next_dispatch = D_MEM_CMD;
      end
    end else if (req_is_ctl) begin
      case (req_in.cmd)
        CMD_REG_WRITE, CMD_REG_READ: begin
          alloc         = 1'b1;
          alloc_done    = 1'b0;
          next_dispatch = D_REG_REQ;
        end
        CMD_SNAPSHOT:                 alloc = 1'b1;
        CMD_REINIT, CMD_REMOTE_RESET: ;
        default: begin
          alloc        = 1'b1;
          alloc_status = ST_BAD_REQUEST;
        end
      endcase
    end
  end

  // RESPONSE HEADER FOR A REQUEST
  function automatic frame_hdr_t response_of(input frame_hdr_t req, input logic [1:0] status);
    frame_hdr_t rsp;
    rsp        = req;
    rsp.cls    = req.cls == CLS_MEM_REQ ? CLS_MEM_RSP : CLS_CTL_RSP;
    rsp.status = status;
    return rsp;
  endfunction

  // STATE
  logic       send_pop;
  logic       wresp_take, rdata_take;
  logic [3:0] wresp_entry, rdata_entry;

  assign wresp_take  = tgt_mem_wresp_valid && write_count != 0 && tgt_mem_active;
  assign rdata_take  = tgt_mem_rdata_valid && read_count != 0 && tgt_mem_active;
  assign wresp_entry = wait_write[write_head];
  assign rdata_entry = wait_read[read_head];

  logic [9:0] rdata_length;
  assign rdata_length = entry_len[rdata_entry];

  always_ff @(posedge clk) begin
    mem_active_q     <= tgt_mem_active;
    snapshot_req     <= 1'b0;
    reinit_req       <= 1'b0;
    remote_reset_req <= 1'b0;

    // ENTRY ALLOCATION AND DISPATCH
    case (dispatch)
      D_IDLE: if (req_take) begin
        request_cmd    <= req_in.cmd;
        request_addr   <= req_in.addr;
        request_length <= req_in.length;
        slot           <= tail;
        beats_left     <= req_in.length[9:0];
        write_abort    <= 1'b0;
        dispatch       <= next_dispatch;
        snapshot_req     <= req_executes && req_is_ctl && req_in.cmd == CMD_SNAPSHOT;
        reinit_req       <= req_executes && req_is_ctl && req_in.cmd == CMD_REINIT;
        remote_reset_req <= req_executes && req_is_ctl && req_in.cmd == CMD_REMOTE_RESET;

        if (alloc) begin
          entry_hdr[tail]      <= response_of(req_in, alloc_status);
          entry_status[tail]   <= alloc_status;
          entry_len[tail]      <= req_in.length[9:0];
          entry_reg_read[tail] <= req_is_ctl && req_in.cmd == CMD_REG_READ;
          entry_valid[tail]    <= 1'b1;
          entry_done[tail]     <= alloc_done;
          entry_drop[tail]     <= 1'b0;
          entry_data[tail]     <= req_is_read && !alloc_done;
          entry_mem_wait[tail] <= req_is_mem && !alloc_done;
          entry_reply[tail]    <= req_needs_reply;
          entry_reply_slot[tail] <= reply_tail;
          tail                 <= next_entry(tail);
        end
      end

      D_MEM_CMD: begin
        if (mem_abort && request_cmd == CMD_WRITE) begin
          dispatch <= D_DRAIN;
        end else if (mem_abort) begin
          dispatch <= D_IDLE;
        end else if (tgt_mem_cmd_ready) begin
          if (request_cmd == CMD_WRITE) begin
            wait_write[write_tail] <= slot;
            write_tail                  <= write_tail + 4'd1;
            dispatch               <= D_WRITE_DATA;
          end else begin
            wait_read[read_tail] <= slot;
            read_tail                 <= read_tail + 4'd1;
            dispatch             <= D_IDLE;
          end
        end
      end

      // The framer keeps streaming a frame whose header was taken, so every beat is
      // consumed even when the memory port has aborted the write.
      D_WRITE_DATA, D_DRAIN: begin
        if (dispatch == D_WRITE_DATA && mem_abort) write_abort <= 1'b1;
        if (tgt_req_data_valid && tgt_req_data_ready) begin
          beats_left <= beats_left - 10'd1;
          if (beats_left == 10'd1 || tgt_req_data_last) dispatch <= D_IDLE;
        end
      end

      D_REG_REQ: if (tgt_reg_req_ready) dispatch <= D_REG_RSP;

      D_REG_RSP: if (tgt_reg_rsp_valid) begin
        if (tgt_reg_rsp_error) entry_status[slot] <= ST_BAD_REQUEST;
        entry_word[slot] <= tgt_reg_rsp_rdata;
        entry_done[slot] <= 1'b1;
        dispatch         <= D_IDLE;
      end

      default: dispatch <= D_IDLE;
    endcase

    // An ECC-fatal beat of a write is still written, because the command length is fixed
    // once the memory port has taken it, and the write is then answered with TARGET_ERROR.
    if (dispatch == D_WRITE_DATA && tgt_req_data_valid && tgt_req_data_ready &&
        tgt_req_data_ecc_fatal)
      entry_status[slot] <= ST_TARGET_ERROR;

    // MEMORY COMPLETIONS
    if (wresp_take) begin
      write_head                   <= write_head + 4'd1;
      entry_mem_wait[wresp_entry]  <= 1'b0;
      entry_done[wresp_entry]      <= 1'b1;
      if (tgt_mem_wresp_error) entry_status[wresp_entry] <= ST_TARGET_ERROR;
    end

    if (rdata_take) begin
      if (tgt_mem_rdata_error) begin
        entry_status[rdata_entry] <= ST_TARGET_ERROR;
        entry_data[rdata_entry]       <= 1'b0;
      end
      read_beat <= read_beat + 9'd1;
      if (tgt_mem_rdata_last || read_beat == 9'(rdata_length - 10'd1)) begin
        read_beat                    <= '0;
        read_head                    <= read_head + 4'd1;
        entry_mem_wait[rdata_entry]  <= 1'b0;
        entry_done[rdata_entry]      <= 1'b1;
      end
    end

    // The memory port went down: every command it held ends with TARGET_ERROR and no
    // completion is expected for them.
    if (mem_abort) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && entry_mem_wait[i]) begin
          entry_status[i] <= ST_TARGET_ERROR;
          entry_data[i]       <= 1'b0;
          entry_mem_wait[i]   <= 1'b0;
          entry_done[i]       <= 1'b1;
        end
      end
      write_head <= write_tail;
      read_head  <= read_tail;
      read_beat  <= '0;
    end

    // RESPONSE LEAVES
    if (send_pop) begin
      entry_valid[head] <= 1'b0;
      head              <= next_entry(head);
    end

    used       <= used + 4'(req_take && alloc) - 4'(send_pop);
    reply_used <= reply_used + 4'(req_take && alloc && req_needs_reply) - 4'(send_pop && entry_reply[head]);
    if (req_take && alloc && req_needs_reply) reply_tail <= reply_tail + 3'd1;
    if (send_pop && entry_reply[head])        reply_head <= reply_head + 3'd1;

    // LINK DOWN
    // Queued and unsent responses are dropped. Entries still waiting for memory stay until
    // their completion returns, so later completions are not credited to new requests.
    if (link_down) begin
      for (int i = 0; i < ENTRIES; i++) entry_drop[i] <= 1'b1;
    end

    if (rst) begin
      dispatch       <= D_IDLE;
      head           <= '0;
      tail           <= '0;
      entry_valid    <= '0;
      entry_done     <= '0;
      entry_drop     <= '0;
      entry_data     <= '0;
      entry_mem_wait <= '0;
      entry_reply    <= '0;
      used           <= '0;
      reply_head     <= '0;
      reply_tail     <= '0;
      reply_used     <= '0;
      write_head     <= '0;
      write_tail     <= '0;
      read_head      <= '0;
      read_tail      <= '0;
      read_beat      <= '0;
      mem_active_q   <= 1'b0;
    end
  end

  assign write_count = write_tail - write_head;
  assign read_count  = read_tail - read_head;

  // MEMORY PORT
  assign tgt_mem_cmd_valid   = !rst && dispatch == D_MEM_CMD && tgt_mem_active;
  assign tgt_mem_cmd_write   = request_cmd == CMD_WRITE;
  assign tgt_mem_cmd_addr    = request_addr[27:3];
  assign tgt_mem_cmd_len     = request_length[9:0];
  assign tgt_mem_wdata_valid = !rst && dispatch == D_WRITE_DATA && !write_abort && !mem_abort &&
                               tgt_mem_active && tgt_req_data_valid;
  assign tgt_mem_wdata       = tgt_req_data;
  assign tgt_mem_rdata_ready = !rst;

  assign tgt_req_data_ready = !rst && (dispatch == D_DRAIN ||
                              (dispatch == D_WRITE_DATA &&
                               (write_abort || mem_abort || !tgt_mem_active || tgt_mem_wdata_ready)));

  // REGISTER BUS
  assign tgt_reg_req_valid = !rst && dispatch == D_REG_REQ;
  assign tgt_reg_req_write = request_cmd == CMD_REG_WRITE;
  assign tgt_reg_req_addr  = request_length;
  assign tgt_reg_req_wdata = request_addr;

  // READ-REPLY BUFFER
  logic [11:0] buf_wr_addr, buf_rd_addr;
  logic [71:0] buf_wr_code, buf_rd_code, buf_code;
  logic        buf_rd_en;
  logic [63:0] buf_rd_data;
  logic        buf_corrected, buf_fatal;

  assign buf_wr_addr = {entry_reply_slot[rdata_entry], read_beat};

  c2c_secded_enc u_enc (
    .data(tgt_mem_rdata),
    .code(buf_wr_code)
  );

  c2c_sram_2p #(.DEPTH(REPLIES * 512), .WIDTH(72)) u_reply_buffer (
    .wr_clk (clk),
    .wr_en  (rdata_take && !tgt_mem_rdata_error),
    .wr_addr(buf_wr_addr),
    .wr_data(buf_wr_code),
    .rd_clk (clk),
    .rd_en  (buf_rd_en),
    .rd_addr(buf_rd_addr),
    .rd_data(buf_rd_code)
  );

  // The buffer output is registered before the decoder, which keeps the decoder and the block
  // RAM read multiplexer out of one cycle. A beat then reaches the FIFO two cycles after its read.
  always_ff @(posedge clk) buf_code <= buf_rd_code;

  c2c_secded_dec u_dec (
    .code     (buf_code),
    .data     (buf_rd_data),
    .corrected(buf_corrected),
    .fatal    (buf_fatal)
  );

  // RESPONSE SENDER
  // Beats are prefetched into a four-entry FIFO before the header is offered, so the payload
  // follows the header without gaps. Reads still in the two pipeline stages count against the
  // four entries, which cover the three cycles from a pop to the beat that refills it. A beat
  // read with a double-bit error is passed on marked bad, and the framer then aborts the reply
  // in its place.
  typedef enum logic [1:0] { S_IDLE, S_HEADER, S_DATA } send_t;

  send_t       send;
  logic [9:0]  fetch_left, send_left;
  logic [8:0]  fetch_index;
  logic        fetch_pending;           // read issued last cycle
  logic        decode_pending;          // read issued two cycles ago
  logic [63:0] beat_fifo [4];
  logic [3:0]  beat_bad;
  logic [1:0]  beat_wr, beat_rd;
  logic [2:0]  beat_count;
  logic        beat_pop, beat_push;
  logic        head_ready;
  frame_hdr_t  head_hdr;

  assign head_ready = entry_valid[head] && entry_done[head];
  always_comb begin
    head_hdr        = entry_hdr[head];
    head_hdr.status = entry_status[head];
    if (entry_reg_read[head]) head_hdr.addr = entry_word[head];
  end
  assign beat_push  = decode_pending;
  assign beat_pop   = tgt_tx_data_valid && tgt_tx_data_ready;
  assign buf_rd_en  = (send == S_HEADER || send == S_DATA) && fetch_left != 0 &&
                      ({1'b0, beat_count} + {3'b0, fetch_pending} + {3'b0, decode_pending} -
                       {3'b0, beat_pop}) < 4'd4;
  assign buf_rd_addr = {reply_head, fetch_index};

  assign tgt_tx_valid      = !rst && send == S_HEADER && link_up && !link_down &&
                             (!entry_data[head] ||
                              beat_count >= 3'd2 || 10'(beat_count) == head_hdr.length[9:0]);
  assign tgt_tx_hdr        = head_hdr;
  assign tgt_tx_data_valid = !rst && send == S_DATA && beat_count != 0 && !link_down;
  assign tgt_tx_data       = beat_fifo[beat_rd];
  assign tgt_tx_data_abort = tgt_tx_data_valid && beat_bad[beat_rd];

  assign send_pop = (send == S_IDLE && head_ready && entry_drop[head]) ||
                    (send == S_HEADER && tgt_tx_valid && tgt_tx_ready && !entry_data[head]) ||
                    (send == S_DATA && beat_pop && send_left == 10'd1) ||
                    (send != S_IDLE && link_down);

  always_ff @(posedge clk) begin
    fetch_pending  <= buf_rd_en;
    decode_pending <= fetch_pending;
    if (buf_rd_en) begin
      fetch_index <= fetch_index + 9'd1;
      fetch_left  <= fetch_left - 10'd1;
    end
    if (beat_push) begin
      beat_fifo[beat_wr] <= buf_rd_data;
      beat_bad[beat_wr]  <= buf_fatal;
      beat_wr            <= beat_wr + 2'd1;
    end
    if (beat_pop) beat_rd <= beat_rd + 2'd1;
    beat_count <= beat_count + {2'b0, beat_push} - {2'b0, beat_pop};

    case (send)
      S_IDLE: if (head_ready && !entry_drop[head]) begin
        send        <= S_HEADER;
        fetch_index <= '0;
        fetch_left  <= entry_data[head] ? head_hdr.length[9:0] : 10'd0;
        send_left   <= head_hdr.length[9:0];
      end
      S_HEADER: begin
        if (tgt_tx_valid && tgt_tx_ready && entry_data[head]) send <= S_DATA;
        else if (tgt_tx_valid && tgt_tx_ready)                send <= S_IDLE;
      end
      S_DATA: if (beat_pop) begin
        send_left <= send_left - 10'd1;
        if (send_left == 10'd1) send <= S_IDLE;
      end
      default: send <= S_IDLE;
    endcase

    // A dropped entry that becomes the head while a header waits is abandoned too.
    if (send == S_HEADER && entry_drop[head]) send <= S_IDLE;

    if (send_pop || (send == S_HEADER && entry_drop[head])) begin
      beat_wr        <= '0;
      beat_rd        <= '0;
      beat_count     <= '0;
      fetch_left     <= '0;
      fetch_pending  <= 1'b0;
      decode_pending <= 1'b0;
    end
    if (link_down) send <= S_IDLE;

    if (rst) begin
      send           <= S_IDLE;
      fetch_left     <= '0;
      fetch_index    <= '0;
      fetch_pending  <= 1'b0;
      decode_pending <= 1'b0;
      beat_wr        <= '0;
      beat_rd        <= '0;
      beat_count     <= '0;
    end
  end

  assign ecc_corrected = decode_pending && buf_corrected;
  assign ecc_fatal     = decode_pending && buf_fatal;

endmodule
