// Framer testbench: transmit framer, a scheduler and bond model, and the receive framer.
module tb_framer;
  import c2c_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int    errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [%0d] %s", cycle, message);
  endtask

  // DUT SIGNALS
  logic        link_up = 1'b0;
  logic        link_down = 1'b0;
  logic        row_marker_ok = 1'b0;

  logic        txbuf_wr_en = 1'b0;
  logic [3:0]  txbuf_wr_slot = '0;
  logic [8:0]  txbuf_wr_index = '0;
  logic [63:0] txbuf_wr_data = '0;
  logic        txbuf_free_valid;
  logic [3:0]  txbuf_free_slot;
  logic        ini_tx_valid = 1'b0;
  logic        ini_tx_ready;
  logic [63:0] ini_tx_hdr = '0;
  logic [3:0]  ini_tx_slot = '0;
  logic        tgt_tx_valid = 1'b0;
  logic        tgt_tx_ready;
  logic [63:0] tgt_tx_hdr = '0;
  logic        tgt_tx_data_valid = 1'b0;
  logic        tgt_tx_data_ready;
  logic [63:0] tgt_tx_data = '0;
  logic        tgt_tx_data_abort = 1'b0;
  logic        tx_blk_valid;
  logic        tx_blk_ready = 1'b0;
  logic        tx_blk_ctrl;
  logic [63:0] tx_blk_data;
  logic        tx_cnt_frames_sent;
  logic        tx_cnt_ecc_corrected;
  logic        tx_cnt_ecc_fatal;

  logic        rx_blk_valid = 1'b0;
  logic        rx_blk_ctrl = 1'b0;
  logic [63:0] rx_blk_data = '0;
  logic        rx_blk_bad = 1'b0;
  logic        tgt_req_valid;
  logic        tgt_req_ready = 1'b0;
  logic [63:0] tgt_req_hdr;
  logic        tgt_req_aborted;
  logic        tgt_req_data_valid;
  logic        tgt_req_data_ready = 1'b0;
  logic [63:0] tgt_req_data;
  logic        tgt_req_data_last;
  logic        tgt_req_data_ecc_fatal;
  logic        ini_rsp_valid;
  logic        ini_rsp_ready = 1'b0;
  logic [63:0] ini_rsp_hdr;
  logic        ini_rsp_data_valid;
  logic        ini_rsp_data_ready = 1'b0;
  logic [63:0] ini_rsp_data;
  logic        ini_rsp_data_last;
  logic        ini_rsp_data_ecc_fatal;
  logic        rx_cnt_malformed;
  logic        rx_cnt_dropped;
  logic        rx_cnt_frames_rcvd;
  logic        rx_cnt_ecc_corrected;
  logic        rx_cnt_ecc_fatal;

  c2c_framer_tx u_tx (
    .clk               (clk),
    .rst               (rst),
    .link_up           (link_up),
    .link_down         (link_down),
    .txbuf_wr_en       (txbuf_wr_en),
    .txbuf_wr_slot     (txbuf_wr_slot),
    .txbuf_wr_index    (txbuf_wr_index),
    .txbuf_wr_data     (txbuf_wr_data),
    .txbuf_free_valid  (txbuf_free_valid),
    .txbuf_free_slot   (txbuf_free_slot),
    .ini_tx_valid      (ini_tx_valid),
    .ini_tx_ready      (ini_tx_ready),
    .ini_tx_hdr        (ini_tx_hdr),
    .ini_tx_slot       (ini_tx_slot),
    .tgt_tx_valid      (tgt_tx_valid),
    .tgt_tx_ready      (tgt_tx_ready),
    .tgt_tx_hdr        (tgt_tx_hdr),
    .tgt_tx_data_valid (tgt_tx_data_valid),
    .tgt_tx_data_ready (tgt_tx_data_ready),
    .tgt_tx_data       (tgt_tx_data),
    .tgt_tx_data_abort (tgt_tx_data_abort),
    .tx_blk_valid      (tx_blk_valid),
    .tx_blk_ready      (tx_blk_ready),
    .tx_blk_ctrl       (tx_blk_ctrl),
    .tx_blk_data       (tx_blk_data),
    .cnt_frames_sent   (tx_cnt_frames_sent),
    .cnt_ecc_corrected (tx_cnt_ecc_corrected),
    .cnt_ecc_fatal     (tx_cnt_ecc_fatal)
  );

  c2c_framer_rx u_rx (
    .clk                    (clk),
    .rst                    (rst),
    .rx_blk_valid           (rx_blk_valid),
    .rx_blk_ctrl            (rx_blk_ctrl),
    .rx_blk_data            (rx_blk_data),
    .rx_blk_bad             (rx_blk_bad),
    .row_marker_ok          (row_marker_ok),
    .link_down              (link_down),
    .tgt_req_valid          (tgt_req_valid),
    .tgt_req_ready          (tgt_req_ready),
    .tgt_req_hdr            (tgt_req_hdr),
    .tgt_req_aborted        (tgt_req_aborted),
    .tgt_req_data_valid     (tgt_req_data_valid),
    .tgt_req_data_ready     (tgt_req_data_ready),
    .tgt_req_data           (tgt_req_data),
    .tgt_req_data_last      (tgt_req_data_last),
    .tgt_req_data_ecc_fatal (tgt_req_data_ecc_fatal),
    .ini_rsp_valid          (ini_rsp_valid),
    .ini_rsp_ready          (ini_rsp_ready),
    .ini_rsp_hdr            (ini_rsp_hdr),
    .ini_rsp_data_valid     (ini_rsp_data_valid),
    .ini_rsp_data_ready     (ini_rsp_data_ready),
    .ini_rsp_data           (ini_rsp_data),
    .ini_rsp_data_last      (ini_rsp_data_last),
    .ini_rsp_data_ecc_fatal (ini_rsp_data_ecc_fatal),
    .cnt_malformed          (rx_cnt_malformed),
    .cnt_dropped            (rx_cnt_dropped),
    .cnt_frames_rcvd        (rx_cnt_frames_rcvd),
    .cnt_ecc_corrected      (rx_cnt_ecc_corrected),
    .cnt_ecc_fatal          (rx_cnt_ecc_fatal)
  );

  // FRAMES
  class frame_c;
    logic [63:0] hdr;
    logic [63:0] data [$];
    bit          aborted = 1'b0;     // expected at its consumer as aborted
    int          abort_at = -1;      // beat the target source marks bad
  endclass

  // What the receiver delivers for a frame aborted at its sender: a response turns into
  // TARGET_ERROR without beats, a request keeps its header and is flagged.
  function automatic frame_c delivered_aborted(input frame_c sent);
    frame_c frame = new();
    frame.hdr     = sent.hdr;
    frame.aborted = 1'b1;
    if (sent.hdr[0]) frame.hdr[7:6] = ST_TARGET_ERROR;
    return frame;
  endfunction

  function automatic logic [63:0] make_hdr(input logic [1:0] cls, input logic [3:0] cmd,
                                           input logic [1:0] status, input logic [3:0] tag,
                                           input logic [11:0] length, input logic [31:0] addr);
    return {addr, length, 8'($urandom), tag, status, cmd, cls};
  endfunction

  function automatic int beats_of(input logic [63:0] hdr);
    if (hdr[1:0] == CLS_MEM_REQ && hdr[5:2] == CMD_WRITE) return int'(hdr[31:20]);
    if (hdr[1:0] == CLS_MEM_RSP && hdr[5:2] == CMD_READ_REPLY && hdr[7:6] == ST_OK) return int'(hdr[31:20]);
    return 0;
  endfunction

  function automatic frame_c with_payload(input logic [63:0] hdr);
    frame_c frame = new();
    frame.hdr = hdr;
    for (int n = 0; n < beats_of(hdr); n++) frame.data.push_back({$urandom, $urandom});
    return frame;
  endfunction

  // Length knobs: full_pct of memory frames are 512 beats, the rest 1..max_short.
  int full_pct  = 30;
  int max_short = 64;

  function automatic logic [11:0] pick_length();
    if ($urandom_range(99) < full_pct) return 12'd512;
    return 12'($urandom_range(max_short, 1));
  endfunction

  function automatic logic [31:0] pick_addr();
    return {4'd0, 25'($urandom), 3'd0};
  endfunction

  int request_write_pct = 40;
  int request_read_pct  = 30;

  // Tags 9 to 15 are never sent by an initiator, but the framers pass them like any other.
  function automatic frame_c random_request(input bit allow_write, input logic [3:0] write_tag);
    int roll = $urandom_range(99);
    if (allow_write && roll < request_write_pct)
      return with_payload(make_hdr(CLS_MEM_REQ, CMD_WRITE, ST_OK, write_tag, pick_length(), pick_addr()));
    if (roll < request_write_pct + request_read_pct)
      return with_payload(make_hdr(CLS_MEM_REQ, CMD_READ, ST_OK, 4'($urandom_range(15)), pick_length(),
                                   pick_addr()));
    return with_payload(make_hdr(CLS_CTL_REQ, 4'($urandom_range(4)), ST_OK, CTL_TAG, 12'($urandom),
                                 $urandom));
  endfunction

  int response_reply_pct = 45;
  int reply_error_pct = 10;

  function automatic frame_c random_response();
    int         roll = $urandom_range(99);
    logic [3:0] ctl_cmds [3] = '{4'd0, 4'd1, 4'd3};
    if (roll < response_reply_pct)
      return with_payload(make_hdr(CLS_MEM_RSP, CMD_READ_REPLY, ($urandom_range(99) < reply_error_pct) ? ST_TARGET_ERROR : ST_OK,
                                   4'($urandom_range(15)), pick_length(), pick_addr()));
    if (roll < 80)
      return with_payload(make_hdr(CLS_MEM_RSP, CMD_WRITE_ACK, 2'($urandom_range(1)), 4'($urandom_range(15)),
                                   pick_length(), pick_addr()));
    return with_payload(make_hdr(CLS_CTL_RSP, ctl_cmds[$urandom_range(2)], ST_OK, CTL_TAG, 12'($urandom),
                                 $urandom));
  endfunction

  frame_c expect_target [$];          // requests, at the target port
  frame_c expect_initiator [$];       // responses, at the initiator port

  // INITIATOR SOURCE
  // Writes the payload into the lowest free frame buffer slot, then offers the header beside it.
  int          ini_frames_left = 0;
  int          ini_gap_pct = 20;
  int          inflight_limit = MEM_TAGS;   // frames sent and not yet delivered, per direction; 0 = none
  int          ini_sent = 0;
  int          ini_discarded = 0;
  logic [TX_SLOTS-1:0] slot_busy = '0;
  int          ini_phase = 0;            // 0 idle, 1 writing payload, 2 offering
  int          ini_windex = 0;
  frame_c      ini_frame;
  int          target_delivered = 0;
  int          initiator_delivered = 0;

  always @(posedge clk) begin
    if (rst) begin
      ini_phase    = 0;
      slot_busy     = '0;
      ini_tx_valid <= 1'b0;
      txbuf_wr_en  <= 1'b0;
    end else begin
      if (txbuf_free_valid) begin
        if (!slot_busy[txbuf_free_slot]) fail($sformatf("txbuf_free for slot %0d that was not in use", txbuf_free_slot));
        slot_busy[txbuf_free_slot] = 1'b0;
      end

      case (ini_phase)
        0: begin
          if (ini_frames_left > 0 && (inflight_limit == 0 || ini_sent - target_delivered < inflight_limit) &&
              $urandom_range(99) >= ini_gap_pct) begin
            int free_slot;
            free_slot = TX_SLOTS;
            for (int t = TX_SLOTS - 1; t >= 0; t--) if (!slot_busy[t]) free_slot = t;
            ini_frame = random_request(free_slot != TX_SLOTS, 4'($urandom_range(MEM_TAGS - 1)));
            if (ini_frame.data.size() != 0) begin
              slot_busy[free_slot] = 1'b1;
              ini_tx_slot <= 4'(free_slot);
              ini_windex = 0;
              ini_phase  = 1;
            end else begin
              ini_tx_valid <= 1'b1;
              ini_tx_hdr   <= ini_frame.hdr;
              ini_phase    = 2;
            end
          end
        end

        1: begin
          if (ini_windex < ini_frame.data.size()) begin
            txbuf_wr_en    <= 1'b1;
            txbuf_wr_slot  <= ini_tx_slot;
            txbuf_wr_index <= 9'(ini_windex);
            txbuf_wr_data  <= ini_frame.data[ini_windex];
            ini_windex++;
          end else begin
            txbuf_wr_en  <= 1'b0;
            ini_tx_valid <= 1'b1;
            ini_tx_hdr   <= ini_frame.hdr;
            ini_phase    = 2;
          end
        end

        default: begin
          if (ini_tx_valid && ini_tx_ready) begin
            ini_tx_valid <= 1'b0;
            ini_frames_left--;
            ini_phase = 0;
            if (link_up) begin
              expect_target.push_back(ini_frame);
              ini_sent++;
            end else begin
              ini_discarded++;
            end
          end
        end
      endcase
    end
  end

  // TARGET SOURCE
  int     tgt_frames_left = 0;
  int     tgt_gap_pct = 20;
  int     tgt_data_gap_pct = 0;
  int     tgt_abort_pct = 0;             // replies with payload that the source aborts
  int     tgt_aborted = 0;
  int     tgt_sent = 0;
  int     tgt_discarded = 0;
  int     tgt_phase = 0;                 // 0 idle, 1 offering, 2 streaming
  int     tgt_dindex = 0;
  frame_c tgt_frame;

  always @(posedge clk) begin
    if (rst) begin
      tgt_phase         = 0;
      tgt_tx_valid      <= 1'b0;
      tgt_tx_data_valid <= 1'b0;
    end else begin
      case (tgt_phase)
        0: begin
          if (tgt_frames_left > 0 && (inflight_limit == 0 || tgt_sent - initiator_delivered < inflight_limit) &&
              $urandom_range(99) >= tgt_gap_pct) begin
            tgt_frame    = random_response();
            if (tgt_frame.data.size() != 0 && $urandom_range(99) < tgt_abort_pct)
              tgt_frame.abort_at = $urandom_range(tgt_frame.data.size() - 1);
            tgt_tx_valid <= 1'b1;
            tgt_tx_hdr   <= tgt_frame.hdr;
            tgt_phase    = 1;
          end
        end

        1: begin
          if (tgt_tx_valid && tgt_tx_ready) begin
            tgt_tx_valid <= 1'b0;
            tgt_frames_left--;
            if (link_up) begin
              expect_initiator.push_back(tgt_frame.abort_at < 0 ? tgt_frame : delivered_aborted(tgt_frame));
              tgt_sent++;
              if (tgt_frame.abort_at >= 0) tgt_aborted++;
            end else begin
              tgt_discarded++;
            end
            if (tgt_frame.data.size() != 0) begin
              tgt_dindex        = 0;
              tgt_tx_data_valid <= 1'b1;
              tgt_tx_data       <= tgt_frame.data[0];
              tgt_tx_data_abort <= tgt_frame.abort_at == 0;
              tgt_phase         = 2;
            end else begin
              tgt_phase = 0;
            end
          end
        end

        default: begin
          if (tgt_tx_data_valid && tgt_tx_data_ready) tgt_dindex++;
          if (tgt_dindex == tgt_frame.data.size()) begin
            tgt_tx_data_valid <= 1'b0;
            tgt_tx_data_abort <= 1'b0;
            tgt_phase         = 0;
          end else if ($urandom_range(99) < tgt_data_gap_pct) begin
            tgt_tx_data_valid <= 1'b0;
          end else begin
            tgt_tx_data_valid <= 1'b1;
            tgt_tx_data       <= tgt_frame.data[tgt_dindex];
            tgt_tx_data_abort <= tgt_dindex == tgt_frame.abort_at;
          end
        end
      endcase
    end
  end

  // SCHEDULER AND BOND MODEL
  // Each cycle is a wire slot unless stalled. Slots are grouped in rows of eight, and every 64th row is a
  // marker row that carries no frame block and is reported as row_marker_ok after the rows before it.
  typedef struct {
    bit          marker;
    bit          ctrl;
    bit          bad;
    logic [63:0] data;
    longint      due;
  } item_t;

  item_t  channel [$];
  int     channel_latency = 12;
  int     stall_pct = 3;
  bit     auto_markers = 1'b1;
  bit     marker_rows_use_slots = 1'b1;
  int     marker_period = 512;           // slots, when marker rows do not use slots
  int     slot_count = 0;
  int     tx_blocks = 0;
  int     tx_valid_cycles = 0;
  bit     corrupt = 1'b0;
  int     corrupt_after = 300;
  int     data_blocks_seen = 0;
  int     payload_seen = 0;
  bit     after_start = 1'b0;
  bit     record_order = 1'b0;
  bit     order [$];                     // 1 = response frame, in transmit order
  bit     tx_ready_always = 1'b0;

  function automatic bit in_marker_row(input int slot);
    return marker_rows_use_slots && ((slot / 8) % 64 == 0);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      tx_blk_ready <= 1'b0;
      slot_count   = 0;
    end else begin
      if (tx_blk_valid) tx_valid_cycles++;
      if (tx_blk_valid && tx_blk_ready) begin
        item_t it;
        it.marker = 1'b0;
        it.ctrl   = tx_blk_ctrl;
        it.bad    = 1'b0;
        it.data   = tx_blk_data;
        it.due    = cycle + longint'(channel_latency);
        if (!tx_blk_ctrl) begin
          data_blocks_seen++;
          if (!after_start) payload_seen++;
          if (corrupt && !after_start && payload_seen == corrupt_after) it.data[17] = ~it.data[17];
          if (after_start && record_order) order.push_back(tx_blk_data[0]);
        end
        after_start = tx_blk_ctrl && tx_blk_data[7:0] == TYPE_START;
        channel.push_back(it);
        tx_blocks++;
      end

      // next slot
      if ($urandom_range(99) < stall_pct && !tx_ready_always) begin
        tx_blk_ready <= 1'b0;
      end else begin
        slot_count++;
        tx_blk_ready <= tx_ready_always || !in_marker_row(slot_count);
        if (auto_markers && marker_rows_use_slots && slot_count % 512 == 7) begin
          item_t it;
          it.marker = 1'b1;
          it.ctrl   = 1'b0;
          it.bad    = 1'b0;
          it.data   = '0;
          it.due    = cycle + longint'(channel_latency);
          channel.push_back(it);
        end
        if (auto_markers && !marker_rows_use_slots && slot_count % marker_period == 0) begin
          item_t it;
          it.marker = 1'b1;
          it.ctrl   = 1'b0;
          it.bad    = 1'b0;
          it.data   = '0;
          it.due    = cycle + longint'(channel_latency);
          channel.push_back(it);
        end
      end
    end
  end

  // Receive side: one item a cycle once it is due.
  always @(posedge clk) begin
    rx_blk_valid  <= 1'b0;
    row_marker_ok <= 1'b0;
    if (channel.size() != 0 && channel[0].due <= cycle) begin
      item_t it;
      it = channel.pop_front();
      if (it.marker) begin
        row_marker_ok <= 1'b1;
      end else begin
        rx_blk_valid <= 1'b1;
        rx_blk_ctrl  <= it.ctrl;
        rx_blk_data  <= it.data;
        rx_blk_bad   <= it.bad;
      end
    end
  end

  // CONSUMERS
  int     target_ready_pct = 80;
  int     initiator_ready_pct = 80;
  bit     check_consumers = 1'b1;
  int     target_beats = 0;
  int     initiator_beats = 0;
  int     fatal_beats = 0;
  bit     allow_fatal = 1'b0;
  bit     hold_data = 1'b0;              // consumers take headers but no beats

  frame_c      target_frame;
  logic [63:0] target_hdr_seen;
  int     target_index = 0;
  bit     target_streaming = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      tgt_req_ready      <= 1'b0;
      tgt_req_data_ready <= 1'b0;
      target_streaming   = 1'b0;
    end else begin
      if (tgt_req_valid && tgt_req_ready) begin
        if (target_streaming) fail("target header offered while a payload is still streaming");
        target_hdr_seen = tgt_req_hdr;
        if ($test$plusargs("trace")) $display("[%0d] target header %h", cycle, tgt_req_hdr);
        if (check_consumers) begin
          if (expect_target.size() == 0) begin
            fail($sformatf("unexpected request %h", tgt_req_hdr));
          end else begin
            target_frame = expect_target.pop_front();
            if (tgt_req_hdr !== target_frame.hdr)
              fail($sformatf("request header %h, expected %h", tgt_req_hdr, target_frame.hdr));
            if (tgt_req_aborted !== target_frame.aborted)
              fail($sformatf("request %h aborted flag %b", tgt_req_hdr, tgt_req_aborted));
          end
        end
        if (beats_of(tgt_req_hdr) != 0 && !tgt_req_aborted) begin
          target_streaming = 1'b1;
          target_index     = 0;
        end else begin
          target_delivered++;
        end
      end

      if (tgt_req_data_valid && tgt_req_data_ready) begin
        target_beats++;
        if (!target_streaming) begin
          fail("request data beat without a header");
        end else begin
          if (check_consumers && tgt_req_data !== target_frame.data[target_index])
            fail($sformatf("request beat %0d is %h, expected %h", target_index, tgt_req_data,
                           target_frame.data[target_index]));
          if (tgt_req_data_last !== (target_index == beats_of(target_hdr_seen) - 1))
            fail($sformatf("request beat %0d last flag %b", target_index, tgt_req_data_last));
          if (tgt_req_data_ecc_fatal) begin
            fatal_beats++;
            if (!allow_fatal) fail("request beat flagged ecc fatal");
          end
          target_index++;
          if (tgt_req_data_last) begin
            target_streaming = 1'b0;
            target_delivered++;
          end
        end
      end

      tgt_req_ready      <= $urandom_range(99) < target_ready_pct;
      tgt_req_data_ready <= !hold_data && $urandom_range(99) < target_ready_pct;
    end
  end

  frame_c      initiator_frame;
  int          initiator_index = 0;
  bit          initiator_streaming = 1'b0;
  logic [63:0] initiator_hdr_seen;

  always @(posedge clk) begin
    if (rst) begin
      ini_rsp_ready       <= 1'b0;
      ini_rsp_data_ready  <= 1'b0;
      initiator_streaming = 1'b0;
    end else begin
      if (ini_rsp_valid && ini_rsp_ready) begin
        if (initiator_streaming) fail("initiator header offered while a payload is still streaming");
        initiator_hdr_seen = ini_rsp_hdr;
        if ($test$plusargs("trace")) $display("[%0d] initiator header %h", cycle, ini_rsp_hdr);
        if (check_consumers) begin
          if (expect_initiator.size() == 0) begin
            fail($sformatf("unexpected response %h", ini_rsp_hdr));
          end else begin
            initiator_frame = expect_initiator.pop_front();
            if (ini_rsp_hdr !== initiator_frame.hdr)
              fail($sformatf("response header %h, expected %h", ini_rsp_hdr, initiator_frame.hdr));
          end
        end
        if (beats_of(ini_rsp_hdr) != 0) begin
          initiator_streaming = 1'b1;
          initiator_index     = 0;
        end else begin
          initiator_delivered++;
        end
      end

      if (ini_rsp_data_valid && ini_rsp_data_ready) begin
        initiator_beats++;
        if (!initiator_streaming) begin
          fail("response data beat without a header");
        end else begin
          if (check_consumers && ini_rsp_data !== initiator_frame.data[initiator_index])
            fail($sformatf("response beat %0d is %h, expected %h", initiator_index, ini_rsp_data,
                           initiator_frame.data[initiator_index]));
          if (ini_rsp_data_last !== (initiator_index == beats_of(initiator_hdr_seen) - 1))
            fail($sformatf("response beat %0d last flag %b", initiator_index, ini_rsp_data_last));
          if (ini_rsp_data_ecc_fatal) begin
            fatal_beats++;
            if (!allow_fatal) fail("response beat flagged ecc fatal");
          end
          initiator_index++;
          if (ini_rsp_data_last) begin
            initiator_streaming = 1'b0;
            initiator_delivered++;
          end
        end
      end

      ini_rsp_ready      <= $urandom_range(99) < initiator_ready_pct;
      ini_rsp_data_ready <= !hold_data && $urandom_range(99) < initiator_ready_pct;
    end
  end

  // COUNTER TALLIES
  int n_malformed = 0;
  int n_dropped = 0;
  int n_received = 0;
  int n_rx_corrected = 0;
  int n_rx_fatal = 0;
  int n_sent = 0;
  int n_tx_corrected = 0;
  int n_tx_fatal = 0;

  always @(posedge clk) begin
    if (!rst) begin
      n_malformed    += int'(rx_cnt_malformed);
      n_dropped      += int'(rx_cnt_dropped);
      n_received     += int'(rx_cnt_frames_rcvd);
      n_rx_corrected += int'(rx_cnt_ecc_corrected);
      n_rx_fatal     += int'(rx_cnt_ecc_fatal);
      n_sent         += int'(tx_cnt_frames_sent);
      n_tx_corrected += int'(tx_cnt_ecc_corrected);
      n_tx_fatal     += int'(tx_cnt_ecc_fatal);
    end
  end

  task automatic clear_tallies();
    n_malformed = 0;
    n_dropped = 0;
    n_received = 0;
    n_rx_corrected = 0;
    n_rx_fatal = 0;
    n_sent = 0;
    n_tx_corrected = 0;
    n_tx_fatal = 0;
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) fail($sformatf("%s counted %0d, expected %0d", what, seen, wanted));
  endtask

  // DIRECT STIMULUS
  // Tests of the receive rules put crafted blocks straight into the channel.
  task automatic put_block(input bit ctrl, input logic [63:0] data, input bit bad = 1'b0);
    item_t it;
    it.marker = 1'b0;
    it.ctrl   = ctrl;
    it.bad    = bad;
    it.data   = data;
    it.due    = cycle;
    channel.push_back(it);
  endtask

  task automatic put_marker();
    item_t it;
    it.marker = 1'b1;
    it.ctrl   = 1'b0;
    it.bad    = 1'b0;
    it.data   = '0;
    it.due    = cycle;
    channel.push_back(it);
  endtask

  task automatic put_start();
    put_block(1'b1, {56'd0, TYPE_START});
  endtask

  task automatic put_end();
    put_block(1'b1, {56'd0, TYPE_END});
  endtask

  localparam logic [63:0] ABORT_WORD = {ABORT_BODY, TYPE_END};

  task automatic put_frame(input frame_c frame);
    put_start();
    put_block(1'b0, frame.hdr);
    foreach (frame.data[n]) put_block(1'b0, frame.data[n]);
    put_end();
  endtask

  // Puts a good frame and expects it at its consumer.
  task automatic put_good(input frame_c frame);
    put_frame(frame);
    if (frame.hdr[0]) expect_initiator.push_back(frame);
    else              expect_target.push_back(frame);
  endtask

  task automatic drain(input int limit_cycles = 200000);
    longint stop = cycle + longint'(limit_cycles);
    while ((channel.size() != 0 || expect_target.size() != 0 || expect_initiator.size() != 0 ||
            target_streaming || initiator_streaming || ini_frames_left > 0 || tgt_frames_left > 0 ||
            ini_phase != 0 || tgt_phase != 0) && cycle < stop)
      @(posedge clk);
    repeat (64) @(posedge clk);
    if (cycle >= stop)
      fail($sformatf("timed out: channel %0d, expected %0d/%0d, sources %0d/%0d, streaming %0d/%0d, delivered %0d/%0d",
                     channel.size(), expect_target.size(), expect_initiator.size(), ini_frames_left,
                     tgt_frames_left, target_streaming, initiator_streaming, target_delivered,
                     initiator_delivered));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic flush_channel();
    while (channel.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  task automatic pulse_link_down();
    @(negedge clk);
    link_up   = 1'b0;
    link_down = 1'b1;
    @(negedge clk);
    link_down = 1'b0;
  endtask

  task automatic bring_link_up();
    @(negedge clk);
    link_up = 1'b1;
  endtask

  function automatic frame_c write_frame(input int length, input logic [3:0] tag = 4'd0);
    return with_payload(make_hdr(CLS_MEM_REQ, CMD_WRITE, ST_OK, tag, 12'(length), pick_addr()));
  endfunction

  function automatic frame_c read_frame(input int length = 8);
    return with_payload(make_hdr(CLS_MEM_REQ, CMD_READ, ST_OK, 4'd1, 12'(length), pick_addr()));
  endfunction

  function automatic frame_c reply_frame(input int length);
    return with_payload(make_hdr(CLS_MEM_RSP, CMD_READ_REPLY, ST_OK, 4'd2, 12'(length), pick_addr()));
  endfunction

  // LOOPBACK TESTS
  task automatic run_loop(input int frames);
    clear_tallies();
    ini_frames_left = frames;
    tgt_frames_left = frames;
    drain(4000 * frames + 100000);
    expect_count("frames sent", n_sent, ini_sent + tgt_sent);
    expect_count("frames received", n_received, ini_sent + tgt_sent);
    expect_count("frames delivered", target_delivered + initiator_delivered, ini_sent + tgt_sent);
    expect_count("malformed", n_malformed, 0);
    expect_count("dropped", n_dropped, 0);
    expect_count("ecc corrected", n_rx_corrected + n_tx_corrected, 0);
    expect_count("ecc fatal", n_rx_fatal + n_tx_fatal, 0);
    if (slot_busy != '0) fail($sformatf("transmit slots never returned: %b", slot_busy));
    $display("loop: %0d requests, %0d responses, %0d request beats, %0d response beats",
             ini_sent, tgt_sent, target_beats, initiator_beats);
  endtask

  // ARBITER
  // Both sources always have a frame. Requests are headers only and responses are 512-beat replies,
  // the case where strict response priority would starve requests.
  task automatic run_arbiter();
    int responses = 0;
    int requests = 0;
    int runs = 0;
    request_write_pct  = 0;
    request_read_pct   = 60;
    response_reply_pct = 100;
    full_pct           = 100;
    ini_gap_pct        = 0;
    tgt_gap_pct        = 0;
    inflight_limit     = 0;
    check_consumers    = 1'b0;
    target_ready_pct   = 100;
    initiator_ready_pct = 100;
    record_order       = 1'b1;
    ini_frames_left    = 1000000;
    tgt_frames_left    = 1000000;
    idle(60000);
    foreach (order[n]) begin
      if (order[n]) responses++;
      else          requests++;
      if (n > 0 && order[n] == order[n-1]) runs++;
    end
    $display("arbiter: %0d frames sent, %0d requests, %0d responses, %0d back-to-back repeats",
             order.size(), requests, responses, runs);
    if (order.size() < 100) fail("too few frames sent");
    if (runs != 0) fail("frames did not alternate while both sources waited");
    ini_frames_left = 0;
    tgt_frames_left = 0;
  endtask

  // SUSTAINED RATE
  // The transmit side sees ready every cycle. The receive side gets one block a cycle with marker
  // pulses on a side band, and both consumers are always ready.
  task automatic run_rate();
    int     start_valid;
    int     start_blocks;
    int     start_beats;
    longint start_cycle;
    int     window = 40000;
    real    tx_rate;
    real    rx_rate;
    full_pct            = 100;
    request_write_pct   = 100;
    response_reply_pct  = 100;
    ini_gap_pct         = 0;
    tgt_gap_pct         = 0;
    inflight_limit      = 0;
    target_ready_pct    = 100;
    initiator_ready_pct = 100;
    tx_ready_always     = 1'b1;
    marker_rows_use_slots = 1'b0;
    channel_latency     = 4;
    ini_frames_left     = 1000000;
    tgt_frames_left     = 1000000;
    idle(5000);
    start_valid  = tx_valid_cycles;
    start_blocks = tx_blocks;
    start_beats  = target_beats + initiator_beats;
    start_cycle  = cycle;
    idle(window);
    tx_rate = real'(tx_blocks - start_blocks) / real'(cycle - start_cycle);
    rx_rate = real'(target_beats + initiator_beats - start_beats) / real'(cycle - start_cycle);
    $display("rate: transmit %0.4f blocks/cycle, receive %0.4f payload beats/cycle (wire limit %0.4f)",
             tx_rate, rx_rate, 512.0 / 515.0);
    if (tx_valid_cycles - start_valid != int'(cycle - start_cycle) || tx_rate < 0.9999)
      fail("transmit did not offer a block every cycle");
    if (rx_rate < 0.99 * 512.0 / 515.0) fail("receive delivery fell behind the input");
    ini_frames_left = 0;
    tgt_frames_left = 0;
    drain();
    expect_count("malformed", n_malformed, 0);
    expect_count("dropped", n_dropped, 0);
  endtask

  // MALFORMED FRAMES
  task automatic expect_rule(input string rule, input int malformed_wanted, input int dropped_wanted = 0);
    flush_channel();
    put_marker();
    drain(20000);
    if (n_malformed != malformed_wanted || n_dropped != dropped_wanted)
      fail($sformatf("rule '%s': malformed %0d dropped %0d, expected %0d and %0d", rule, n_malformed,
                     n_dropped, malformed_wanted, dropped_wanted));
    else
      $display("rule '%s': malformed %0d, dropped %0d", rule, n_malformed, n_dropped);
    clear_tallies();
  endtask

  task automatic run_malformed();
    frame_c      frame;
    logic [65:0] idle_payload;
    logic [65:0] marker_payload;
    int          beats_before;
    auto_markers = 1'b0;
    clear_tallies();

    // START inside a frame: the open frame is counted, the new START opens the next frame
    frame = write_frame(4);
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b0, 64'h1); put_block(1'b0, 64'h2);
    put_good(read_frame());
    expect_rule("START inside a frame", 1);

    put_start();
    put_good(read_frame());
    expect_rule("START before the header", 1);

    put_block(1'b0, 64'h1234); put_block(1'b0, 64'h5678); put_end();
    put_good(write_frame(3));
    expect_rule("DATA outside a frame", 1);

    put_end();
    put_good(reply_frame(2));
    expect_rule("END outside a frame", 1);

    put_start(); put_end();
    put_good(read_frame());
    expect_rule("END before the header", 1);

    frame = write_frame(4);
    frame.data.pop_back();
    put_frame(frame);
    put_good(write_frame(4));
    expect_rule("fewer beats than the length", 1);

    frame = write_frame(2);
    frame.data.push_back(64'hDEAD);
    put_frame(frame);
    put_good(write_frame(2));
    expect_rule("more beats than the length", 1);

    frame = reply_frame(5);
    frame.data.delete();
    put_frame(frame);
    expect_rule("reply without its payload", 1);

    put_frame(with_payload(make_hdr(CLS_MEM_REQ, CMD_READ, ST_OK, 4'd0, 12'd0, 32'h0)));
    put_frame(with_payload(make_hdr(CLS_MEM_RSP, CMD_WRITE_ACK, ST_OK, 4'd0, 12'd0, 32'h0)));
    expect_rule("length 0", 2);

    frame = write_frame(512);
    frame.hdr[31:20] = 12'd513;
    frame.data.push_back(64'h1);
    put_frame(frame);
    put_frame(with_payload(make_hdr(CLS_MEM_REQ, CMD_READ, ST_OK, 4'd0, 12'd4095, 32'h0)));
    expect_rule("length above 512", 2);

    put_frame(with_payload(make_hdr(CLS_MEM_REQ, 4'd2, ST_OK, 4'd0, 12'd1, 32'h0)));
    put_frame(with_payload(make_hdr(CLS_MEM_RSP, 4'd5, ST_OK, 4'd0, 12'd1, 32'h0)));
    put_frame(with_payload(make_hdr(CLS_CTL_REQ, 4'd5, ST_OK, CTL_TAG, 12'd1, 32'h0)));
    put_frame(with_payload(make_hdr(CLS_CTL_RSP, 4'd2, ST_OK, CTL_TAG, 12'd1, 32'h0)));
    put_frame(with_payload(make_hdr(CLS_CTL_RSP, 4'd4, ST_OK, CTL_TAG, 12'd1, 32'h0)));
    put_good(with_payload(make_hdr(CLS_CTL_REQ, CMD_REMOTE_RESET, ST_OK, CTL_TAG, 12'd1, 32'h0)));
    put_good(with_payload(make_hdr(CLS_CTL_RSP, 4'd3, ST_OK, CTL_TAG, 12'd1, 32'h0)));
    expect_rule("unknown class and command", 5);

    frame = write_frame(6);
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b0, 64'h1); put_block(1'b0, 64'h2, 1'b1);
    put_block(1'b0, 64'h3); put_block(1'b0, 64'h4); put_block(1'b0, 64'h5); put_end();
    put_start(); put_block(1'b0, read_frame().hdr, 1'b1); put_end();
    put_good(write_frame(6));
    expect_rule("invalid sync header inside a frame", 2);

    frame = write_frame(3);
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b1, {56'd0, 8'h55}); put_end();
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b1, {48'd1, 8'd0, TYPE_END});
    put_start(); put_block(1'b1, {56'd0, 8'h2D}); put_end();
    put_good(write_frame(3));
    expect_rule("invalid control block inside a frame", 3);

    // bad blocks between frames and good IDLE or MARKER inside a frame are not malformed
    put_block(1'b1, {56'd0, 8'h55}); put_block(1'b0, 64'h0, 1'b1);
    frame = write_frame(2);
    idle_payload   = idle_block(1'b1);
    marker_payload = marker_block(3'd2, 3'd1, 1'b1, 1'b0);
    put_start(); put_block(1'b1, idle_payload[65:2]); put_block(1'b0, frame.hdr);
    put_block(1'b0, frame.data[0]); put_block(1'b1, marker_payload[65:2]);
    put_block(1'b0, frame.data[1]); put_end();
    expect_target.push_back(frame);
    expect_rule("skipped blocks", 0);

    // abort form of END
    put_block(1'b1, ABORT_WORD);
    put_good(write_frame(2));
    expect_rule("ABORT outside a frame", 1);

    put_start(); put_block(1'b1, ABORT_WORD);
    put_good(read_frame());
    expect_rule("ABORT before the header", 1);

    put_start(); put_block(1'b0, read_frame().hdr); put_block(1'b1, ABORT_WORD);
    frame = reply_frame(3);
    frame.hdr[7:6] = ST_TARGET_ERROR;
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b1, ABORT_WORD);
    put_good(write_frame(2));
    expect_rule("ABORT in a frame without payload", 2);

    beats_before = target_beats;
    frame = write_frame(5);
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b0, frame.data[0]);
    put_block(1'b0, frame.data[1]); put_block(1'b1, ABORT_WORD);
    expect_target.push_back(delivered_aborted(frame));
    frame = reply_frame(4);
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b1, ABORT_WORD);
    expect_initiator.push_back(delivered_aborted(frame));
    frame = write_frame(512);
    put_start(); put_block(1'b0, frame.hdr);
    foreach (frame.data[n]) put_block(1'b0, frame.data[n]);
    put_block(1'b1, ABORT_WORD);
    expect_target.push_back(delivered_aborted(frame));
    put_good(write_frame(3));
    expect_rule("aborted writes and reply", 0);
    expect_count("request beats delivered", target_beats - beats_before, 3);

    // an ABORT ends skipping as END does, so the DATA after it is outside a frame
    put_block(1'b0, 64'h77); put_block(1'b1, ABORT_WORD); put_block(1'b0, 64'h78);
    put_good(reply_frame(2));
    expect_rule("ABORT ends the skipped blocks", 2);

    frame = write_frame(3);
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b1, ABORT_WORD ^ (64'h1 << 40));
    put_good(write_frame(3));
    expect_rule("damaged ABORT inside a frame", 1);
  endtask

  // SLOT AND QUEUE EXHAUSTION
  task automatic run_slots();
    frame_c frame;
    auto_markers = 1'b0;
    clear_tallies();
    target_ready_pct = 100;

    // 9 held writes and 9 held replies fill every slot, the next write is dropped and a
    // header-only frame still fits
    for (int n = 0; n < 18; n++)
      if (n % 2 == 0) put_good(write_frame(n == 0 ? 512 : 1 + n * 28, 4'(n / 2)));
      else            put_good(reply_frame(1 + n * 28));
    put_frame(write_frame(10));
    put_good(with_payload(make_hdr(CLS_MEM_RSP, CMD_WRITE_ACK, ST_OK, 4'd4, 12'd64, 32'h100)));
    flush_channel();
    idle(1000);
    expect_count("delivered before the marker", target_delivered, 0);
    put_marker();
    drain(40000);
    expect_count("dropped with slots exhausted", n_dropped, 1);
    expect_count("malformed", n_malformed, 0);
    expect_count("received", n_received, 19);

    // after the slots came back, 18 more fit again
    clear_tallies();
    for (int n = 0; n < 18; n++)
      if (n % 2 == 0) put_good(write_frame(7, 4'(n / 2)));
      else            put_good(reply_frame(7));
    put_marker();
    drain(40000);
    expect_count("dropped after return", n_dropped, 0);

    // 17 header-only requests against the 16-entry request queue
    clear_tallies();
    for (int n = 0; n < 16; n++) put_good(read_frame());
    put_frame(read_frame());
    put_good(reply_frame(1));
    put_marker();
    drain(40000);
    expect_count("dropped with the request queue full", n_dropped, 1);
    expect_count("received", n_received, 17);
  endtask

  // RELEASE GATING AND LINK LOSS ON RECEIVE
  task automatic run_gating();
    frame_c frame;
    frame_c streaming;
    auto_markers = 1'b0;
    clear_tallies();

    // nothing leaves before the marker row
    put_good(write_frame(40));
    put_good(reply_frame(300));
    put_good(read_frame());
    idle(3000);
    if (target_delivered + initiator_delivered != 0 || tgt_req_valid || ini_rsp_valid)
      fail("frame delivered before row_marker_ok");
    put_marker();
    drain(20000);
    expect_count("delivered after the marker", target_delivered + initiator_delivered, 3);

    // a frame ending after the marker waits for the next one
    frame = write_frame(20);
    put_start(); put_block(1'b0, frame.hdr);
    for (int n = 0; n < 10; n++) put_block(1'b0, frame.data[n]);
    put_marker();
    for (int n = 10; n < 20; n++) put_block(1'b0, frame.data[n]);
    put_end();
    expect_target.push_back(frame);
    idle(2000);
    expect_count("released early", target_delivered, 2);
    put_marker();
    drain(20000);
    expect_count("released by the next marker", target_delivered, 3);

    // link loss drops three held frames and one partial frame
    clear_tallies();
    put_frame(write_frame(100));
    put_frame(reply_frame(512));
    put_frame(read_frame());
    frame = write_frame(50);
    put_start(); put_block(1'b0, frame.hdr); put_block(1'b0, frame.data[0]);
    idle(2000);
    pulse_link_down();
    put_marker();
    idle(200);
    expect_count("dropped on link loss", n_dropped, 4);
    expect_count("delivered after link loss", target_delivered + initiator_delivered, 4);
    bring_link_up();

    // a released frame whose header was taken keeps streaming through link loss, the next is dropped
    clear_tallies();
    initiator_ready_pct = 10;
    streaming = reply_frame(512);
    put_good(streaming);
    put_frame(reply_frame(64));
    put_marker();
    while (!initiator_streaming) @(posedge clk);
    idle(100);
    pulse_link_down();
    initiator_ready_pct = 80;
    drain(40000);
    expect_count("dropped behind the streaming frame", n_dropped, 1);
    bring_link_up();

    // every slot is back: 18 full frames are held at once without a drop
    clear_tallies();
    for (int n = 0; n < 18; n++)
      if (n % 2 == 0) put_good(write_frame(512, 4'(n / 2)));
      else            put_good(reply_frame(512));
    put_marker();
    drain(100000);
    expect_count("dropped after link loss recovery", n_dropped, 0);
    expect_count("received after link loss recovery", n_received, 18);
  endtask

  // RECEIVE BUFFER BOUND
  // Every peer write and every reply to our reads is held at once, first alone and then beside
  // one write and one reply whose headers were taken before a bond loss and which still stream.
  // The one_over switch adds a write beyond the bound, which must be dropped.
  task automatic run_rx_bound();
    frame_c write_streaming;
    frame_c reply_streaming;
    auto_markers = 1'b0;

    // all outstanding frames held
    clear_tallies();
    target_ready_pct    = 0;
    initiator_ready_pct = 0;
    for (int n = 0; n < MEM_TAGS; n++) begin
      put_good(write_frame(512));
      put_good(reply_frame(512));
    end
    flush_channel();
    put_marker();
    idle(200);
    expect_count("frames held", n_received, 2 * MEM_TAGS);
    expect_count("dropped with every frame held", n_dropped, 0);
    expect_count("delivered while held", target_delivered + initiator_delivered, 0);
    target_ready_pct    = 80;
    initiator_ready_pct = 80;
    drain(200000);
    expect_count("delivered", target_delivered + initiator_delivered, 2 * MEM_TAGS);

    // two frames stream on through a bond loss
    clear_tallies();
    target_delivered    = 0;
    initiator_delivered = 0;
    target_ready_pct    = 100;
    initiator_ready_pct = 100;
    hold_data           = 1'b1;
    write_streaming = write_frame(512);
    reply_streaming = reply_frame(512);
    put_good(write_streaming);
    put_good(reply_streaming);
    put_marker();
    while (!(target_streaming && initiator_streaming)) @(posedge clk);
    pulse_link_down();
    idle(50);
    bring_link_up();
    for (int n = 0; n < MEM_TAGS; n++) begin
      put_good(write_frame(512));
      put_good(reply_frame(512));
    end
    if ($test$plusargs("one_over")) put_frame(write_frame(512));
    flush_channel();
    put_marker();
    idle(200);
    if (!(target_streaming && initiator_streaming)) fail("streaming frames ended before the check");
    expect_count("frames held beside the streaming ones", n_received, 2 + 2 * MEM_TAGS);
    expect_count("dropped beside the streaming frames", n_dropped, 0);
    hold_data           = 1'b0;
    target_ready_pct    = 80;
    initiator_ready_pct = 80;
    drain(200000);
    $display("rx_bound: %0d writes and %0d replies held beside 2 streaming frames, %0d dropped",
             MEM_TAGS, MEM_TAGS, n_dropped);
  endtask

  // LINK LOSS ON TRANSMIT
  task automatic run_txlink();
    int sent_before;
    clear_tallies();

    // offered while the link is down: taken, not sent, slots returned
    @(negedge clk);
    link_up = 1'b0;
    request_write_pct  = 100;
    response_reply_pct = 100;
    full_pct           = 100;
    ini_frames_left    = 6;
    tgt_frames_left    = 6;
    idle(8000);
    expect_count("requests discarded", ini_discarded, 6);
    expect_count("responses discarded", tgt_discarded, 6);
    expect_count("blocks sent while down", tx_blocks, 0);
    if (slot_busy != '0) fail($sformatf("discarded write slots not returned: %b", slot_busy));

    // the link returns while a discarded reply is still streaming
    tgt_data_gap_pct = 60;
    reply_error_pct  = 0;
    ini_frames_left  = 0;
    tgt_frames_left  = 1;
    while (!(tgt_phase == 2 && tgt_dindex > 50)) @(posedge clk);
    bring_link_up();
    idle(3000);
    if (tgt_phase != 0) fail("discarded reply not drained after the link returned");
    expect_count("discarded reply", tgt_discarded, 7);
    expect_count("blocks sent for the discarded reply", tx_blocks, 0);
    tgt_data_gap_pct = 0;
    @(negedge clk);
    link_up = 1'b0;

    // link loss in the middle of a write and of a reply
    bring_link_up();
    tgt_gap_pct = 100;
    ini_frames_left = 1;
    while (!(tx_blk_valid && tx_blk_ready && !tx_blk_ctrl && data_blocks_seen > 200)) @(posedge clk);
    pulse_link_down();
    idle(100);
    if (slot_busy != '0) fail($sformatf("aborted write slot not returned: %b", slot_busy));
    put_marker();
    idle(2000);
    expect_count("partial write delivered", target_delivered, 0);
    expect_target.delete();
    ini_sent = 0;

    bring_link_up();
    tgt_gap_pct = 20;
    ini_gap_pct = 100;
    reply_error_pct = 0;
    tgt_frames_left = 1;
    sent_before = data_blocks_seen;
    while (!(tx_blk_valid && tx_blk_ready && !tx_blk_ctrl && data_blocks_seen > sent_before + 100)) @(posedge clk);
    pulse_link_down();
    idle(2000);
    if (tgt_phase != 0) fail("reply stream not drained after link loss");
    expect_initiator.delete();
    tgt_sent = 0;
    put_marker();
    idle(100);
    clear_tallies();

    // traffic resumes exactly after the link returns
    target_delivered    = 0;
    initiator_delivered = 0;
    bring_link_up();
    ini_gap_pct = 20;
    full_pct    = 30;
    request_write_pct  = 40;
    response_reply_pct = 45;
    run_loop(40);
  endtask

  // CORE RESET IN MID-TRAFFIC
  // No port may take a transfer while rst is high. Headers and a received block are presented in the
  // first cycle after the reset ends and must go through exactly.
  task automatic run_reset();
    frame_c first_request;
    frame_c first_response;
    frame_c first_received;
    ini_frames_left = 1000000;
    tgt_frames_left = 1000000;
    idle(20000);
    @(negedge clk);
    rst = 1'b1;
    ini_frames_left = 0;
    tgt_frames_left = 0;
    repeat (20) begin
      @(posedge clk);
      if (ini_tx_ready || tgt_tx_ready || tgt_tx_data_ready || tx_blk_valid || txbuf_free_valid ||
          tgt_req_valid || tgt_req_data_valid || ini_rsp_valid || ini_rsp_data_valid)
        fail("a port offered or accepted a transfer during reset");
    end
    channel.delete();
    expect_target.delete();
    expect_initiator.delete();
    target_delivered    = 0;
    initiator_delivered = 0;

    // first cycle after reset
    first_response = with_payload(make_hdr(CLS_MEM_RSP, CMD_WRITE_ACK, ST_OK, 4'd5, 12'd8, 32'h40));
    first_request  = read_frame();
    first_received = write_frame(3);
    put_frame(first_received);
    expect_target.push_back(first_received);
    @(negedge clk);
    rst = 1'b0;
    clear_tallies();
    ini_tx_hdr   = first_request.hdr;
    ini_tx_valid = 1'b1;
    tgt_tx_hdr   = first_response.hdr;
    tgt_tx_valid = 1'b1;
    #1;
    if (!tgt_tx_ready) fail("response header not taken in the first cycle after reset");
    if (!rx_blk_valid) fail("receive block not presented in the first cycle after reset");
    expect_initiator.push_back(first_response);
    tgt_sent = 1;
    @(negedge clk);
    tgt_tx_valid = 1'b0;
    #1;
    while (!ini_tx_ready) begin
      @(negedge clk);
      #1;
    end
    expect_target.push_back(first_request);
    ini_sent = 1;
    @(negedge clk);
    ini_tx_valid = 1'b0;
    put_marker();

    // then ordinary traffic again
    ini_gap_pct     = 0;
    tgt_gap_pct     = 0;
    ini_frames_left = 100;
    tgt_frames_left = 100;
    drain(1000000);
    expect_count("frames sent", n_sent, ini_sent + tgt_sent);
    expect_count("frames received", n_received, ini_sent + tgt_sent + 1);
    expect_count("malformed", n_malformed, 0);
    expect_count("dropped", n_dropped, 0);
    $display("reset: %0d requests and %0d responses after the reset", ini_sent, tgt_sent);
  endtask

  // ECC IN THE FRAME BUFFERS
  // Bits are flipped directly in the storage array (mem) of the RAM wrapper.
  task automatic run_ecc();
    frame_c frame;
    auto_markers = 1'b0;
    clear_tallies();
    allow_fatal = 1'b1;

    // receive buffer: one single-bit and one double-bit word in a held frame
    frame = write_frame(8);
    put_good(frame);
    flush_channel();
    for (int s = 0; s < 16; s++) begin
      if (u_rx.u_buffer.mem[s * 512][63:0] == frame.data[0]) begin
        u_rx.u_buffer.mem[s * 512 + 2][5]  = ~u_rx.u_buffer.mem[s * 512 + 2][5];
        u_rx.u_buffer.mem[s * 512 + 5][9]  = ~u_rx.u_buffer.mem[s * 512 + 5][9];
        u_rx.u_buffer.mem[s * 512 + 5][70] = ~u_rx.u_buffer.mem[s * 512 + 5][70];
      end
    end
    frame.data[5][9] = ~frame.data[5][9];
    put_marker();
    drain(20000);
    expect_count("receive corrected", n_rx_corrected, 1);
    expect_count("receive fatal", n_rx_fatal, 1);
    expect_count("beats flagged fatal", fatal_beats, 1);

    // transmit buffer: a double-bit word aborts the frame, and the receiver flags it to the target
    clear_tallies();
    fatal_beats = 0;
    bring_link_up();
    frame = write_frame(16, 4'd3);
    slot_busy[TX_SLOTS - 1] = 1'b1;
    for (int n = 0; n < 16; n++) begin
      @(negedge clk);
      txbuf_wr_en    = 1'b1;
      txbuf_wr_slot  = 4'(TX_SLOTS - 1);
      txbuf_wr_index = 9'(n);
      txbuf_wr_data  = frame.data[n];
    end
    @(negedge clk);
    txbuf_wr_en = 1'b0;
    u_tx.u_buffer.mem[(TX_SLOTS - 1) * 512 + 1][0]  = ~u_tx.u_buffer.mem[(TX_SLOTS - 1) * 512 + 1][0];
    u_tx.u_buffer.mem[(TX_SLOTS - 1) * 512 + 9][12] = ~u_tx.u_buffer.mem[(TX_SLOTS - 1) * 512 + 9][12];
    u_tx.u_buffer.mem[(TX_SLOTS - 1) * 512 + 9][40] = ~u_tx.u_buffer.mem[(TX_SLOTS - 1) * 512 + 9][40];
    ini_tx_hdr   = frame.hdr;
    ini_tx_slot  = 4'(TX_SLOTS - 1);
    ini_tx_valid = 1'b1;
    #1;
    while (!ini_tx_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ini_tx_valid = 1'b0;
    expect_target.push_back(delivered_aborted(frame));
    idle(3000);
    put_marker();
    idle(200);
    expect_count("transmit corrected", n_tx_corrected, 1);
    expect_count("transmit fatal", n_tx_fatal, 1);
    expect_count("receive malformed", n_malformed, 0);
    expect_count("frames received", n_received, 1);
    expect_count("delivered", target_delivered, 2);
    expect_count("request beats", target_beats, 8);
    if (expect_target.size() != 0) fail("aborted write not delivered");
    if (slot_busy != '0) fail("slot not returned after the cut frame");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "loop_mixed";
    if ($test$plusargs("corrupt")) corrupt = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst     = 1'b0;
    link_up = 1'b1;
    repeat (5) @(posedge clk);

    case (test_name)
      "loop_mixed": begin
        run_loop(300);
      end
      "loop_short": begin
        full_pct  = 0;
        max_short = 8;
        run_loop(1000);
      end
      "loop_full": begin
        full_pct            = 100;
        target_ready_pct    = 95;
        initiator_ready_pct = 95;
        tgt_data_gap_pct    = 5;
        run_loop(60);
      end
      "arbiter":   run_arbiter();
      "rate":      run_rate();
      "malformed": run_malformed();
      "slots":     run_slots();
      "gating":    run_gating();
      "rx_bound":  run_rx_bound();
      "txlink":    run_txlink();
      "ecc":       run_ecc();
      "abort": begin
        tgt_abort_pct = 25;
        run_loop(300);
        $display("abort: %0d of %0d responses aborted by the source", tgt_aborted, tgt_sent);
        if (tgt_aborted == 0) fail("no response was aborted");
      end
      "reset":     run_reset();
      default:     fail({"unknown test ", test_name});
    endcase

    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL %s: simulation time limit", test_name);
    $finish;
  end

endmodule
