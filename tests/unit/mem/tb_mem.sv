// Initiator on side A and target on side B joined by behavioural framers and memories.
module tb_mem;
  import c2c_pkg::*;

  // SIZES
  localparam int TAG_W    = $bits(CTL_TAG);
  localparam int SLOT_W   = $clog2(TX_SLOTS);
  localparam int POOL_FRAMES = MEM_TAGS + 3;   // frames of a write that outlasts the tag pool

  // CLOCK AND CONTROL
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic por = 1'b1;
  logic link_up = 1'b0;
  logic link_down = 1'b0;
  logic mem_active_a = 1'b1;
  logic mem_active_b = 1'b1;

  always #10 clk = ~clk;

  // The memory crossing is reset as a unit, so a core reset also ends every memory command.
  logic port_active_a, port_active_b;
  assign port_active_a = mem_active_a && !rst;
  assign port_active_b = mem_active_b && !rst;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  string test_name;
  bit corrupt = 0;

  task automatic fail(input string message);
    $display("FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    errors++;
  endtask

  // INITIATOR PORTS
  logic        ini_rsp_valid = 1'b0, ini_rsp_ready;
  logic [63:0] ini_rsp_hdr = '0;
  logic        ini_rsp_data_valid = 1'b0, ini_rsp_data_ready;
  logic [63:0] ini_rsp_data = '0;
  logic        ini_rsp_data_last = 1'b0, ini_rsp_data_ecc_fatal = 1'b0;
  logic        txbuf_wr_en;
  logic [SLOT_W-1:0] txbuf_wr_slot;
  logic [8:0]  txbuf_wr_index;
  logic [63:0] txbuf_wr_data;
  logic        txbuf_free_valid = 1'b0;
  logic [SLOT_W-1:0] txbuf_free_slot = '0;
  logic        ini_tx_valid, ini_tx_ready = 1'b0;
  logic [63:0] ini_tx_hdr;
  logic [SLOT_W-1:0] ini_tx_slot;

  logic        a_cmd_valid, a_cmd_ready, a_cmd_write;
  logic [24:0] a_cmd_addr;
  logic [9:0]  a_cmd_len;
  logic        a_wdata_valid, a_wdata_ready, a_wresp_valid, a_wresp_error;
  logic [63:0] a_wdata, a_rdata;
  logic        a_rdata_valid, a_rdata_ready, a_rdata_last, a_rdata_error;

  logic [3:0][31:0] dma_local_addr = '0, dma_remote_addr = '0, dma_length = '0;
  logic [3:0][31:0] dma_frames_done;
  logic [3:0]       dma_dir = '0, dma_go = '0;
  logic [3:0]       dma_busy, dma_done_set, dma_error_set;
  logic [11:0]      ctl_addr = '0;
  logic [31:0]      ctl_wdata = '0, ctl_rdata;
  logic [2:0]       ctl_cmd = '0;
  logic             ctl_go = 1'b0, ctl_busy, ctl_done_set, ctl_error_set, ctl_rdata_set;
  logic [31:0]      timeout_cycles = 32'd50_000;
  logic [7:0]       generation;
  logic             reinit_timeout, cnt_timeout, cnt_stale;

  c2c_initiator u_initiator (
    .clk, .rst, .por, .link_up, .link_down,
    .ini_rsp_valid, .ini_rsp_ready, .ini_rsp_hdr,
    .ini_rsp_data_valid, .ini_rsp_data_ready, .ini_rsp_data, .ini_rsp_data_last,
    .ini_rsp_data_ecc_fatal,
    .txbuf_wr_en, .txbuf_wr_slot, .txbuf_wr_index, .txbuf_wr_data,
    .txbuf_free_valid(initiator_free_valid), .txbuf_free_slot(initiator_free_slot),
    .ini_tx_valid, .ini_tx_ready, .ini_tx_hdr, .ini_tx_slot,
    .ini_mem_cmd_valid(a_cmd_valid), .ini_mem_cmd_ready(a_cmd_ready),
    .ini_mem_cmd_write(a_cmd_write), .ini_mem_cmd_addr(a_cmd_addr), .ini_mem_cmd_len(a_cmd_len),
    .ini_mem_wdata_valid(a_wdata_valid), .ini_mem_wdata_ready(a_wdata_ready),
    .ini_mem_wdata(a_wdata), .ini_mem_wresp_valid(a_wresp_valid),
    .ini_mem_wresp_error(a_wresp_error), .ini_mem_rdata_valid(a_rdata_valid),
    .ini_mem_rdata_ready(a_rdata_ready), .ini_mem_rdata(a_rdata),
    .ini_mem_rdata_last(a_rdata_last), .ini_mem_rdata_error(a_rdata_error),
    .ini_mem_active(port_active_a),
    .dma_local_addr, .dma_remote_addr, .dma_length, .dma_dir, .dma_go,
    .dma_busy, .dma_done_set, .dma_error_set, .dma_frames_done,
    .ctl_addr, .ctl_wdata, .ctl_cmd, .ctl_go, .ctl_busy, .ctl_done_set, .ctl_error_set,
    .ctl_rdata, .ctl_rdata_set, .timeout_cycles, .generation,
    .reinit_timeout, .cnt_timeout, .cnt_stale
  );

  tb_mem_model #(.LATENCY(10), .SEED(11)) u_mem_a (
    .clk, .active(port_active_a),
    .cmd_valid(a_cmd_valid), .cmd_ready(a_cmd_ready), .cmd_write(a_cmd_write),
    .cmd_addr(a_cmd_addr), .cmd_len(a_cmd_len),
    .wdata_valid(a_wdata_valid), .wdata_ready(a_wdata_ready), .wdata(a_wdata),
    .wresp_valid(a_wresp_valid), .wresp_error(a_wresp_error),
    .rdata_valid(a_rdata_valid), .rdata_ready(a_rdata_ready), .rdata(a_rdata),
    .rdata_last(a_rdata_last), .rdata_error(a_rdata_error)
  );

  // TARGET PORTS
  logic        tgt_req_valid = 1'b0, tgt_req_ready;
  logic [63:0] tgt_req_hdr = '0;
  logic        tgt_req_aborted = 1'b0;
  logic        tgt_req_data_valid = 1'b0, tgt_req_data_ready;
  logic [63:0] tgt_req_data = '0;
  logic        tgt_req_data_last = 1'b0, tgt_req_data_ecc_fatal = 1'b0;
  logic        tgt_tx_valid, tgt_tx_ready = 1'b0;
  logic [63:0] tgt_tx_hdr;
  logic        tgt_tx_data_valid, tgt_tx_data_ready = 1'b0;
  logic [63:0] tgt_tx_data;
  logic        tgt_tx_data_abort;

  logic        b_cmd_valid, b_cmd_ready, b_cmd_write;
  logic [24:0] b_cmd_addr;
  logic [9:0]  b_cmd_len;
  logic        b_wdata_valid, b_wdata_ready, b_wresp_valid, b_wresp_error;
  logic [63:0] b_wdata, b_rdata;
  logic        b_rdata_valid, b_rdata_ready, b_rdata_last, b_rdata_error;

  logic        reg_req_valid, reg_req_ready = 1'b0, reg_req_write;
  logic [11:0] reg_req_addr;
  logic [31:0] reg_req_wdata, reg_rsp_rdata = '0;
  logic        reg_rsp_valid = 1'b0, reg_rsp_error = 1'b0;
  logic        snapshot_req, reinit_req, remote_reset_req, tgt_ecc_corrected, tgt_ecc_fatal;

  c2c_target u_target (
    .clk, .rst, .link_up, .link_down,
    .tgt_req_valid, .tgt_req_ready, .tgt_req_hdr, .tgt_req_aborted,
    .tgt_req_data_valid, .tgt_req_data_ready, .tgt_req_data, .tgt_req_data_last,
    .tgt_req_data_ecc_fatal,
    .tgt_tx_valid, .tgt_tx_ready, .tgt_tx_hdr, .tgt_tx_data_valid, .tgt_tx_data_ready, .tgt_tx_data,
    .tgt_tx_data_abort,
    .tgt_mem_cmd_valid(b_cmd_valid), .tgt_mem_cmd_ready(b_cmd_ready),
    .tgt_mem_cmd_write(b_cmd_write), .tgt_mem_cmd_addr(b_cmd_addr), .tgt_mem_cmd_len(b_cmd_len),
    .tgt_mem_wdata_valid(b_wdata_valid), .tgt_mem_wdata_ready(b_wdata_ready),
    .tgt_mem_wdata(b_wdata), .tgt_mem_wresp_valid(b_wresp_valid),
    .tgt_mem_wresp_error(b_wresp_error), .tgt_mem_rdata_valid(b_rdata_valid),
    .tgt_mem_rdata_ready(b_rdata_ready), .tgt_mem_rdata(b_rdata),
    .tgt_mem_rdata_last(b_rdata_last), .tgt_mem_rdata_error(b_rdata_error),
    .tgt_mem_active(port_active_b),
    .tgt_reg_req_valid(reg_req_valid), .tgt_reg_req_ready(reg_req_ready),
    .tgt_reg_req_write(reg_req_write), .tgt_reg_req_addr(reg_req_addr),
    .tgt_reg_req_wdata(reg_req_wdata), .tgt_reg_rsp_valid(reg_rsp_valid),
    .tgt_reg_rsp_rdata(reg_rsp_rdata), .tgt_reg_rsp_error(reg_rsp_error),
    .snapshot_req, .reinit_req, .remote_reset_req,
    .ecc_corrected(tgt_ecc_corrected), .ecc_fatal(tgt_ecc_fatal)
  );

  tb_mem_model #(.LATENCY(14), .SEED(23)) u_mem_b (
    .clk, .active(port_active_b),
    .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready), .cmd_write(b_cmd_write),
    .cmd_addr(b_cmd_addr), .cmd_len(b_cmd_len),
    .wdata_valid(b_wdata_valid), .wdata_ready(b_wdata_ready), .wdata(b_wdata),
    .wresp_valid(b_wresp_valid), .wresp_error(b_wresp_error),
    .rdata_valid(b_rdata_valid), .rdata_ready(b_rdata_ready), .rdata(b_rdata),
    .rdata_last(b_rdata_last), .rdata_error(b_rdata_error)
  );

  // REGISTER BUS MODEL OF SIDE B
  logic [31:0] scratch = '0;
  int          reg_delay = 0;
  always @(posedge clk) begin
    reg_rsp_valid <= 1'b0;
    reg_req_ready <= 1'b0;
    if (reg_req_valid && !reg_req_ready && reg_delay == 0) begin
      reg_req_ready <= 1'b1;
      reg_delay     = 3;
    end else if (reg_req_valid && reg_req_ready) begin
      reg_delay = 3;
    end
    if (reg_delay > 0 && !(reg_req_valid && !reg_req_ready)) begin
      reg_delay = reg_delay - 1;
      if (reg_delay == 0) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_error <= !(reg_req_addr == REG_SCRATCH || reg_req_addr == REG_ID);
        reg_rsp_rdata <= reg_req_addr == REG_ID ? ID_VALUE : scratch;
        if (reg_req_write && reg_req_addr == REG_SCRATCH) scratch <= reg_req_wdata;
      end
    end
  end

  // FRAMES IN FLIGHT
  typedef struct {
    logic [63:0] hdr;
    logic [63:0] beats [$];
    int          due;
    bit          aborted;
  } frame_t;

  localparam int WIRE_DELAY = 60;

  frame_t to_target [$];
  frame_t to_initiator [$];
  frame_t held [$];
  bit     hold_responses = 0;
  int     drop_requests = 0;
  int     responses_seen = 0;
  logic [1:0] last_status;
  logic [63:0] response_log [$];

  logic [63:0] txbuf [TX_SLOTS][512];
  bit debug = 0;
  initial debug = $test$plusargs("debug");
  // READ DATA READY
  // The memory port stays live only if neither client makes read data wait, whatever else it
  // is doing (Chip-to-chip link interface, section Memory port).
  always @(posedge clk)
    if (!rst && (a_rdata_ready !== 1'b1 || b_rdata_ready !== 1'b1))
      fail($sformatf("read data ready low out of reset, initiator %b target %b", a_rdata_ready,
                     b_rdata_ready));

  always @(posedge clk) if (debug) begin
    if (ini_tx_valid && ini_tx_ready) $display("%0d A posts %h", cycle, ini_tx_hdr);
    if (tgt_req_valid && tgt_req_ready) $display("%0d B takes %h beats %0d data %b", cycle, tgt_req_hdr, rx_b.beats.size(), rx_b_data);
    if (tgt_tx_valid && tgt_tx_ready) $display("%0d B answers %h", cycle, tgt_tx_hdr);
    if (ini_rsp_valid && ini_rsp_ready) $display("%0d A takes %h", cycle, ini_rsp_hdr);
    if (a_cmd_valid && a_cmd_ready) $display("%0d A mem cmd w%0d %h %0d", cycle, a_cmd_write, a_cmd_addr, a_cmd_len);
    if (b_cmd_valid && b_cmd_ready) $display("%0d B mem cmd w%0d %h %0d", cycle, b_cmd_write, b_cmd_addr, b_cmd_len);
  end
  always @(posedge clk) if (txbuf_wr_en) txbuf[txbuf_wr_slot][txbuf_wr_index] = txbuf_wr_data;

  function automatic logic [1:0] hdr_status(input logic [63:0] hdr); return hdr[7:6]; endfunction
  function automatic logic [7:0] hdr_gen(input logic [63:0] hdr); return hdr[19:12]; endfunction
  function automatic logic [3:0] hdr_cmd(input logic [63:0] hdr); return hdr[5:2]; endfunction
  function automatic logic [TAG_W-1:0] hdr_tag(input logic [63:0] hdr);
    frame_hdr_t h = frame_hdr_t'(hdr);
    return h.tag;
  endfunction

  function automatic int data_beats(input logic [63:0] hdr);
    frame_hdr_t h = frame_hdr_t'(hdr);
    if (h.cls == CLS_MEM_REQ && h.cmd == CMD_WRITE) return int'(h.length);
    if (h.cls == CLS_MEM_RSP && h.cmd == CMD_READ_REPLY && h.status == ST_OK) return int'(h.length);
    return 0;
  endfunction

  // BENCH FAULTS
  // Each fault breaks the bench on purpose, to show that a check catches it: tag_alias reads
  // every request tag as 0, early_free hands a write slot back to the initiator as soon as its
  // header is taken, slot_name takes the payload from the slot after the one the header names,
  // read_error_lost never flags the staging read error, keep_tag leaves one read
  // outstanding before the tag pool is checked, and tag_swap exchanges the tags of two
  // withheld read replies.
  string fault = "";
  initial void'($value$plusargs("fault=%s", fault));

  // FRAMER TX OF SIDE A
  // A slot returns a few cycles after its payload has left, later by up to slot_delay_max
  // random cycles, or when a test lets withheld slots go. A frame taken while the link is
  // down is dropped and its slot returned at once. A core reset empties the framer.
  int         free_due [$];
  int         free_slot [$];
  int         slots_withheld [$];
  bit         hold_slots = 0;
  int         slot_delay_max = 0;
  logic [SLOT_W-1:0] header_slot;
  logic              early_free_valid = 1'b0;
  logic [SLOT_W-1:0] early_free_slot = '0;
  logic              initiator_free_valid;
  logic [SLOT_W-1:0] initiator_free_slot;

  assign header_slot          = fault == "slot_name" ? SLOT_W'((int'(ini_tx_slot) + 1) % TX_SLOTS)
                                                     : ini_tx_slot;
  assign initiator_free_valid = fault == "early_free" ? early_free_valid : txbuf_free_valid;
  assign initiator_free_slot  = fault == "early_free" ? early_free_slot : txbuf_free_slot;

  bit         stall_initiator_tx = 0;

  always @(posedge clk) begin
    ini_tx_ready <= !stall_initiator_tx && $urandom % 4 != 0;
    txbuf_free_valid <= 1'b0;
    early_free_valid <= 1'b0;
    begin
      int due;
      due = -1;
      foreach (free_due[i]) if (due < 0 && free_due[i] <= cycle) due = i;
      if (due >= 0) begin
        txbuf_free_valid <= 1'b1;
        txbuf_free_slot  <= SLOT_W'(free_slot[due]);
        free_due.delete(due);
        free_slot.delete(due);
      end
    end
    if (ini_tx_valid && ini_tx_ready) begin
      frame_t f;
      frame_hdr_t h;
      int n;
      bit live;
      h     = frame_hdr_t'(ini_tx_hdr);
      live  = link_up && !link_down;
      f.beats.delete();
      f.hdr = ini_tx_hdr;
      f.due = cycle + WIRE_DELAY;
      n     = data_beats(ini_tx_hdr);
      for (int i = 0; i < n; i++) f.beats.push_back(txbuf[header_slot][i]);
      if (n != 0) begin
        early_free_valid <= 1'b1;
        early_free_slot  <= header_slot;
        if (!live) begin
          free_due.push_back(cycle + 1);
          free_slot.push_back(int'(header_slot));
        end else if (hold_slots) begin
          slots_withheld.push_back(int'(header_slot));
        end else begin
          free_due.push_back(cycle + n + 4 + (slot_delay_max > 0 ? $urandom % slot_delay_max : 0));
          free_slot.push_back(int'(header_slot));
        end
      end
      if (live) begin
        if (h.gen != generation) fail("request offered with an old generation");
        if (drop_requests > 0) drop_requests--;
        else to_target.push_back(f);
      end
    end
    if (link_down) release_slots();
    if (rst) begin
      free_due.delete();
      free_slot.delete();
      slots_withheld.delete();
    end
  end

  function automatic void release_slots();
    hold_slots = 0;
    while (slots_withheld.size() != 0) begin
      free_due.push_back(cycle);
      free_slot.push_back(slots_withheld.pop_front());
    end
  endfunction

  // TAG AND SLOT MONITOR
  // Active in every test. A request leaves with a tag only when no earlier request of this
  // generation on that tag is still waiting for its response. A slot named by a write header
  // stays held until the framer returns it, and no beat is staged into it and no header names
  // it meanwhile. The named slot must hold every beat of the payload, staged since the framer
  // last returned it. Beats of a staging that was given up (link loss, SDRAM abort, read
  // error) are forgotten, so that they never count for a later header.
  bit [CTL_TAG:0] in_flight = '0;
  int          peak_in_flight = 0;
  int          requests_sent = 0;
  bit [TX_SLOTS-1:0] slot_held = '0;
  bit          slot_staged [TX_SLOTS][512];
  int          slot_writes [TX_SLOTS];
  int          last_staged_slot = 0;
  int          staged_beats = 0;
  int          write_headers = 0;
  logic [63:0] write_hdr_log [$];
  int          write_slot_log [$];
  int          write_cycle_log [$];
  int          offer_cycle_log [$];
  bit          offer_pending = 0;
  int          local_read_addr [$];
  int          local_read_len [$];
  int          first_beat_cycle = -1;
  int          last_beat_cycle = -1;

  always @(posedge clk) begin
    if (ini_tx_valid && !offer_pending) offer_cycle_log.push_back(cycle);
    offer_pending = ini_tx_valid && !ini_tx_ready;
    if (a_cmd_valid && a_cmd_ready && !a_cmd_write) begin
      local_read_addr.push_back(int'(a_cmd_addr));
      local_read_len.push_back(int'(a_cmd_len));
    end

    if (txbuf_free_valid) begin
      if (!slot_held[txbuf_free_slot]) fail($sformatf("slot %0d returned while not held", txbuf_free_slot));
      slot_held[txbuf_free_slot] = 1'b0;
      for (int i = 0; i < 512; i++) slot_staged[txbuf_free_slot][i] = 1'b0;
    end

    // The framer still takes a header offered in the cycle of link_down, so its slot keeps
    // its beats until the header check below.
    if (link_down || !port_active_a || (a_rdata_valid && a_rdata_ready && a_rdata_error))
      for (int s = 0; s < TX_SLOTS; s++)
        if (!slot_held[s] && (s == last_staged_slot || !(a_rdata_valid && a_rdata_error)) &&
            !(ini_tx_valid && ini_tx_ready && data_beats(ini_tx_hdr) != 0 && s == int'(header_slot)))
          for (int i = 0; i < 512; i++) slot_staged[s][i] = 1'b0;

    if (txbuf_wr_en) begin
      staged_beats++;
      last_beat_cycle = cycle;
      if (txbuf_wr_index == 0) first_beat_cycle = cycle;
      slot_writes[txbuf_wr_slot]++;
      last_staged_slot = int'(txbuf_wr_slot);
      if (slot_held[txbuf_wr_slot])
        fail($sformatf("beat %0d staged into slot %0d, which the framer holds", txbuf_wr_index,
                       txbuf_wr_slot));
      slot_staged[txbuf_wr_slot][txbuf_wr_index] = 1'b1;
    end

    if (ini_tx_valid && ini_tx_ready) begin
      frame_hdr_t h;
      logic [TAG_W-1:0] tag;
      int n;
      h = frame_hdr_t'(ini_tx_hdr);
      n = data_beats(ini_tx_hdr);
      if (n != 0) begin
        int missing;
        missing = 0;
        write_headers++;
        write_hdr_log.push_back(ini_tx_hdr);
        write_slot_log.push_back(int'(header_slot));
        write_cycle_log.push_back(cycle);
        for (int i = 0; i < n; i++) if (!slot_staged[header_slot][i]) missing++;
        if (slot_held[header_slot])
          fail($sformatf("write header tag %0d names slot %0d, which the framer holds", h.tag,
                         header_slot));
        else if (missing != 0)
          fail($sformatf("write header tag %0d names slot %0d, which lacks %0d of its %0d beats",
                         h.tag, header_slot, missing, n));
        for (int i = 0; i < 512; i++) slot_staged[header_slot][i] = 1'b0;
        slot_held[header_slot] = 1'b1;
      end
      if (link_up && !link_down &&
          (h.cls == CLS_MEM_REQ ||
           (h.cls == CLS_CTL_REQ && h.cmd != CMD_REINIT && h.cmd != CMD_REMOTE_RESET))) begin
        tag = fault == "tag_alias" ? '0 : h.tag;
        if (in_flight[tag]) fail($sformatf("tag %0d outstanding twice", tag));
        in_flight[tag] = 1'b1;
        requests_sent++;
        if (tags_held() > peak_in_flight) peak_in_flight = tags_held();
      end
    end
    if (link_down) in_flight = '0;
    if (rst) slot_held = '0;
  end

  // STAGING MONITOR
  // Active in every test. No write channel is granted a slot while another staging grant sits
  // in the commit stage, because the engine still looks idle there, and no beat is staged into
  // a slot whose header waits in the post queue.
  int stage_grant_owner [$];
  int stage_grant_cycle [$];
  int stage_start_owner [$];
  int stage_start_cycle [$];
  int staged_tag_cycle [$];
  int engine_owner_log [$];
  int gen_change_cycle = -1;
  int slot_returns = 0;
  int beats_with_tag_busy = 0;

  always @(posedge clk) begin
    if (u_initiator.lookup.valid && u_initiator.lookup.action == u_initiator.A_STAGE) begin
      stage_grant_owner.push_back(int'(u_initiator.lookup.owner));
      stage_grant_cycle.push_back(cycle);
      if (u_initiator.c_stage)
        fail($sformatf("channel %0d granted a slot while channel %0d's grant is in the commit stage",
                       u_initiator.lookup.owner, u_initiator.commit.owner));
    end
    if (txbuf_wr_en) begin
      if (u_initiator.slot_posted[txbuf_wr_slot])
        fail($sformatf("beat %0d staged into slot %0d, whose header waits in the post queue",
                       txbuf_wr_index, txbuf_wr_slot));
      for (int t = 0; t < MEM_TAGS; t++)
        if (u_initiator.tag_state[t] == 2'd1) begin
          beats_with_tag_busy++;
          break;
        end
      if (txbuf_wr_index == 0) begin
        stage_start_owner.push_back(int'(u_initiator.engine_owner));
        stage_start_cycle.push_back(cycle);
      end
    end
    if (u_initiator.c_allocate && u_initiator.commit.staged && !u_initiator.gen_change) begin
      staged_tag_cycle.push_back(cycle);
      engine_owner_log.push_back(int'(u_initiator.engine_owner));
    end
    if (u_initiator.gen_change) gen_change_cycle = cycle;
    if (txbuf_free_valid) slot_returns++;
  end

  // FRAMER RX OF SIDE B
  frame_t rx_b;
  bit     rx_b_header = 0, rx_b_data = 0;
  int     rx_b_beat;
  int     poison_target_beat = -1;     // beat index flagged ECC-fatal, once
  always @(posedge clk) begin
    if (tgt_req_valid && tgt_req_ready) begin
      tgt_req_valid <= 1'b0;
      rx_b_header = 0;
      rx_b_data   = rx_b.beats.size() != 0;
      rx_b_beat   = 0;
    end
    if (tgt_req_data_valid && tgt_req_data_ready) begin
      tgt_req_data_valid <= 1'b0;
      rx_b_beat++;
      if (rx_b_beat == rx_b.beats.size()) rx_b_data = 0;
    end
    if (link_down) begin
      to_target.delete();
      if (rx_b_header) begin
        rx_b_header = 0;
        tgt_req_valid <= 1'b0;
      end
    end else if (!rx_b_header && !rx_b_data && to_target.size() != 0 && to_target[0].due <= cycle) begin
      rx_b = to_target.pop_front();
      rx_b_header = 1;
      if (rx_b.aborted) rx_b.beats.delete();
      tgt_req_valid   <= 1'b1;
      tgt_req_hdr     <= rx_b.hdr;
      tgt_req_aborted <= rx_b.aborted;
    end
    if (rx_b_data && !(tgt_req_data_valid && !tgt_req_data_ready) && ($urandom % 5) != 0) begin
      logic [63:0] beat_value;
      beat_value = rx_b.beats[rx_b_beat];
      tgt_req_data_valid <= 1'b1;
      tgt_req_data       <= beat_value;
      tgt_req_data_last  <= rx_b_beat == rx_b.beats.size() - 1;
      tgt_req_data_ecc_fatal <= rx_b_beat == poison_target_beat;
      if (rx_b_beat == poison_target_beat) poison_target_beat = -1;
    end
    // the framer is in the core domain too
    if (rst) begin
      rx_b_header = 0;
      rx_b_data   = 0;
      tgt_req_valid      <= 1'b0;
      tgt_req_data_valid <= 1'b0;
    end
  end

  // FRAMER TX OF SIDE B
  frame_t tx_b;
  bit     tx_b_data = 0;
  int     reply_gaps = 0;
  int     replies_aborted = 0;
  bit     stall_target_tx = 0;
  always @(posedge clk) begin
    tgt_tx_ready      <= !tx_b_data && !stall_target_tx && $urandom % 3 != 0;
    tgt_tx_data_ready <= tx_b_data || !link_up;
    if (tgt_tx_valid && tgt_tx_ready) begin
      tx_b.hdr = tgt_tx_hdr;
      tx_b.beats.delete();
      tx_b.due = cycle + WIRE_DELAY;
      tx_b.aborted = 0;
      tx_b_data = data_beats(tgt_tx_hdr) != 0;
      tgt_tx_ready      <= 1'b0;
      tgt_tx_data_ready <= tx_b_data;
      if (!tx_b_data) begin
        if (hold_responses) held.push_back(tx_b);
        else to_initiator.push_back(tx_b);
        response_log.push_back(tx_b.hdr);
      end
    end
    if (tx_b_data && tgt_tx_data_ready) begin
      if (tgt_tx_data_valid) begin
        tx_b.beats.push_back(tgt_tx_data);
        if (tgt_tx_data_abort) tx_b.aborted = 1;
        if (tx_b.beats.size() == data_beats(tx_b.hdr)) begin
          tx_b_data = 0;
          tgt_tx_data_ready <= 1'b0;
          if (tx_b.aborted) begin
            tx_b.hdr[7:6] = ST_TARGET_ERROR;
            tx_b.beats.delete();
            replies_aborted++;
          end
          if (hold_responses) held.push_back(tx_b);
          else to_initiator.push_back(tx_b);
          response_log.push_back(tx_b.hdr);
        end
      end else if (tx_b.beats.size() != 0) begin
        reply_gaps++;
      end
    end
    if (link_down || rst) begin
      tx_b_data = 0;
      to_initiator.delete();
    end
  end

  // FRAMER RX OF SIDE A
  frame_t rx_a;
  bit     rx_a_header = 0, rx_a_data = 0;
  int     rx_a_beat;
  int     poison_reply_beat = -1;
  logic [63:0] accepted_hdr_log [$];
  int          accepted_cycle_log [$];
  always @(posedge clk) begin
    if (ini_rsp_valid && ini_rsp_ready) begin
      frame_hdr_t h;
      h = frame_hdr_t'(rx_a.hdr);
      ini_rsp_valid <= 1'b0;
      rx_a_header = 0;
      rx_a_data   = rx_a.beats.size() != 0;
      rx_a_beat   = 0;
      responses_seen++;
      last_status = h.status;
      accepted_hdr_log.push_back(rx_a.hdr);
      accepted_cycle_log.push_back(cycle);
      if (h.gen == generation) in_flight[fault == "tag_alias" ? '0 : h.tag] = 1'b0;
    end
    if (ini_rsp_data_valid && ini_rsp_data_ready) begin
      ini_rsp_data_valid <= 1'b0;
      rx_a_beat++;
      if (rx_a_beat == rx_a.beats.size()) rx_a_data = 0;
    end
    if (link_down) begin
      if (rx_a_header) begin
        rx_a_header = 0;
        ini_rsp_valid <= 1'b0;
      end
    end else if (!rx_a_header && !rx_a_data && to_initiator.size() != 0 && to_initiator[0].due <= cycle) begin
      rx_a = to_initiator.pop_front();
      rx_a_header = 1;
      ini_rsp_valid <= 1'b1;
      ini_rsp_hdr   <= rx_a.hdr;
    end
    if (rx_a_data && !(ini_rsp_data_valid && !ini_rsp_data_ready) && $urandom % 5 != 0) begin
      ini_rsp_data_valid <= 1'b1;
      ini_rsp_data       <= rx_a.beats[rx_a_beat];
      ini_rsp_data_last  <= rx_a_beat == rx_a.beats.size() - 1;
      ini_rsp_data_ecc_fatal <= rx_a_beat == poison_reply_beat;
      if (rx_a_beat == poison_reply_beat) poison_reply_beat = -1;
    end
    if (rst) begin
      rx_a_header = 0;
      rx_a_data   = 0;
      ini_rsp_valid      <= 1'b0;
      ini_rsp_data_valid <= 1'b0;
    end
  end

  // HOST SIDE
  bit [3:0] done_seen = '0, error_seen = '0;
  int       done_count [4] = '{default: 0};
  bit       ctl_done_seen = 0, ctl_error_seen = 0;
  int       timeouts_seen = 0, stale_seen = 0, reinits_seen = 0, posts_seen = 0;
  int       target_fatal_seen = 0;
  int       timeout_cycle_log [$];
  logic [63:0] request_log [$];
  int          request_cycle_log [$];
  always @(posedge clk) begin
    if (ini_tx_valid && ini_tx_ready) begin
      posts_seen++;
      request_log.push_back(ini_tx_hdr);
      request_cycle_log.push_back(cycle);
    end
    if (tgt_ecc_fatal) target_fatal_seen++;
    for (int c = 0; c < 4; c++) done_count[c] += int'(dma_done_set[c]);
    done_seen  = done_seen | dma_done_set;
    error_seen = error_seen | dma_error_set;
    if (ctl_done_set) ctl_done_seen = 1;
    if (ctl_error_set) ctl_error_seen = 1;
    if (cnt_timeout) begin
      timeouts_seen++;
      timeout_cycle_log.push_back(cycle);
    end
    if (cnt_stale) stale_seen++;
    if (reinit_timeout) reinits_seen++;
  end

  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
  endtask

  task automatic start_dma(input int ch, input bit read, input logic [31:0] local_addr,
                           input logic [31:0] remote_addr, input int bytes);
    done_seen[ch]  = 0;
    error_seen[ch] = 0;
    dma_dir[ch]         <= read;
    dma_local_addr[ch]  <= local_addr;
    dma_remote_addr[ch] <= remote_addr;
    dma_length[ch]      <= 32'(bytes);
    tick();
    dma_go[ch] <= 1'b1;
    tick();
    dma_go[ch] <= 1'b0;
  endtask

  task automatic wait_dma(input bit [3:0] channels, input int limit = 400_000);
    int n = 0;
    while (((done_seen | error_seen) & channels) != channels && n < limit) begin
      tick();
      n++;
    end
    if (n >= limit) fail($sformatf("DMA channels %b did not finish", channels));
  endtask

  task automatic fill(input bit side_b, input logic [31:0] byte_addr, input int bytes, input int seed);
    for (int i = 0; i < bytes / 8; i++) begin
      logic [63:0] value = {32'(seed), 32'(i)} ^ 64'h5A5A_0000_0000_0000;
      if (side_b) u_mem_b.poke(byte_addr[27:3] + 25'(i), value);
      else        u_mem_a.poke(byte_addr[27:3] + 25'(i), value);
    end
  endtask

  task automatic compare(input bit from_b, input logic [31:0] from_addr, input bit to_b,
                         input logic [31:0] to_addr, input int bytes);
    int bad = 0;
    for (int i = 0; i < bytes / 8; i++) begin
      logic [63:0] expected, actual;
      expected = from_b ? u_mem_b.peek(from_addr[27:3] + 25'(i)) : u_mem_a.peek(from_addr[27:3] + 25'(i));
      actual   = to_b ? u_mem_b.peek(to_addr[27:3] + 25'(i)) : u_mem_a.peek(to_addr[27:3] + 25'(i));
      if (expected != actual) begin
        if (bad < 3) fail($sformatf("word %0d differs: %h expected %h", i, actual, expected));
        bad++;
      end
    end
    if (bad != 0) fail($sformatf("%0d of %0d words differ", bad, bytes / 8));
  endtask

  task automatic pulse_link_down();
    link_down <= 1'b1;
    link_up   <= 1'b0;
    tick();
    link_down <= 1'b0;
  endtask

  task automatic link_return();
    tick(20);
    link_up <= 1'b1;
    tick(2);
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endtask

  // Inject a request straight into the target's receive queue.
  task automatic inject_request(input frame_hdr_t h, input int beats, input int seed,
                                input bit aborted = 0);
    frame_t f;
    f.hdr = h;
    f.due = cycle;
    f.aborted = aborted;
    for (int i = 0; i < beats; i++) f.beats.push_back({32'(seed), 32'(i)});
    to_target.push_back(f);
  endtask

  function automatic frame_hdr_t mem_request(input logic [3:0] cmd, input logic [TAG_W-1:0] tag,
                                             input logic [7:0] gen, input int beats,
                                             input logic [31:0] addr);
    frame_hdr_t h = '0;
    h.cls    = CLS_MEM_REQ;
    h.cmd    = cmd;
    h.tag    = tag;
    h.gen    = gen;
    h.length = 12'(beats);
    h.addr   = addr;
    return h;
  endfunction

  // Take the responses logged since index first and return their headers.
  task automatic wait_responses(input int count, input int limit = 20_000);
    int n = 0;
    while (response_log.size() < count && n < limit) begin
      tick();
      n++;
    end
    if (response_log.size() < count)
      fail($sformatf("%0d responses, expected %0d", response_log.size(), count));
  endtask

  // TESTS

  task automatic test_write_4k();
    fill(0, 32'h0001_0000, 4096, 1);
    start_dma(0, 0, 32'h0001_0000, 32'h0200_0000, 4096);
    wait_dma(4'b0001);
    expect_equal("write error", error_seen[0], 0);
    expect_equal("frames", dma_frames_done[0], 1);
    if (corrupt) u_mem_b.poke(25'(32'h0200_0000 >> 3), 64'h0BAD);
    compare(0, 32'h0001_0000, 1, 32'h0200_0000, 4096);
    // deep address, 20 KB, split at 4 KB of the remote side
    fill(0, 32'h0003_0000, 20480, 2);
    start_dma(1, 0, 32'h0003_0000, 32'h0FFF_0800, 20480);
    wait_dma(4'b0010);
    expect_equal("deep write error", error_seen[1], 0);
    expect_equal("deep write frames", dma_frames_done[1], 6);
    compare(0, 32'h0003_0000, 1, 32'h0FFF_0800, 20480);
  endtask

  task automatic test_read_4k();
    fill(1, 32'h0040_0000, 4096, 3);
    start_dma(2, 1, 32'h0005_0000, 32'h0040_0000, 4096);
    wait_dma(4'b0100);
    expect_equal("read error", error_seen[2], 0);
    compare(1, 32'h0040_0000, 0, 32'h0005_0000, 4096);
    fill(1, 32'h0041_0000, 24576, 4);
    start_dma(3, 1, 32'h0006_0000, 32'h0041_0000, 24576);
    wait_dma(4'b1000);
    expect_equal("long read error", error_seen[3], 0);
    expect_equal("long read frames", dma_frames_done[3], 6);
    compare(1, 32'h0041_0000, 0, 32'h0006_0000, 24576);
    // local side off the 4 KB grid, so each frame takes two local write commands
    fill(1, 32'h0042_0000, 12288, 14);
    start_dma(2, 1, 32'h0007_0408, 32'h0042_0000, 12288);
    wait_dma(4'b0100);
    expect_equal("split read error", error_seen[2], 0);
    expect_equal("split read frames", dma_frames_done[2], 3);
    compare(1, 32'h0042_0000, 0, 32'h0007_0408, 12288);
    expect_equal("local commands crossing 4 KB", u_mem_a.write_boundary_errors, 0);
  endtask

  task automatic test_all_channels();
    peak_in_flight = 0;
    fill(0, 32'h0010_0000, 16384, 5);
    fill(0, 32'h0014_0000, 16384, 6);
    fill(1, 32'h0050_0000, 16384, 7);
    fill(1, 32'h0054_0000, 16384, 8);
    start_dma(0, 0, 32'h0010_0000, 32'h0060_0000, 16384);
    start_dma(1, 1, 32'h0018_0000, 32'h0050_0000, 16384);
    start_dma(2, 0, 32'h0014_0000, 32'h0064_0000, 16384);
    start_dma(3, 1, 32'h001C_0000, 32'h0054_0000, 16384);
    wait_dma(4'b1111);
    expect_equal("errors", error_seen, 0);
    compare(0, 32'h0010_0000, 1, 32'h0060_0000, 16384);
    compare(1, 32'h0050_0000, 0, 32'h0018_0000, 16384);
    compare(0, 32'h0014_0000, 1, 32'h0064_0000, 16384);
    compare(1, 32'h0054_0000, 0, 32'h001C_0000, 16384);
    if (peak_in_flight > MEM_TAGS) fail($sformatf("more than %0d memory tags outstanding", MEM_TAGS));
    if (peak_in_flight < 5) fail($sformatf("only %0d tags outstanding at the peak", peak_in_flight));
    $display("     all_channels: peak of %0d memory tags outstanding", peak_in_flight);
  endtask

  task automatic test_timeout();
    int stale_before;
    timeout_cycles <= 32'd3000;
    fill(1, 32'h0070_0000, 4096, 9);
    drop_requests = 1;
    start_dma(0, 1, 32'h0020_0000, 32'h0070_0000, 4096);
    wait_dma(4'b0001);
    expect_equal("timeout error", error_seen[0], 1);
    expect_equal("timeouts counted", timeouts_seen, 1);
    expect_equal("re-init requested", reinits_seen, 1);
    tick(10);
    expect_equal("retired tag 0", u_initiator.tag_state[0] == 2'd2, 1);
    stale_before = stale_seen;
    begin
      // late response for the retired tag in the current generation
      frame_t f;
      frame_hdr_t h = '0;
      h.cls = CLS_MEM_RSP; h.cmd = CMD_READ_REPLY; h.tag = 3'd0; h.gen = generation;
      h.length = 12'd512; h.addr = 32'h0070_0000;
      f.hdr = h;
      f.due = cycle;
      for (int i = 0; i < 512; i++) f.beats.push_back(64'hBAD0_0000 + 64'(i));
      to_initiator.push_back(f);
    end
    // the retired tag must not be reused in this generation
    start_dma(1, 1, 32'h0021_0000, 32'h0070_0000, 8192);
    wait_dma(4'b0010);
    expect_equal("second read error", error_seen[1], 0);
    compare(1, 32'h0070_0000, 0, 32'h0021_0000, 4096);
    expect_equal("stale discards", stale_seen - stale_before, 1);
    pulse_link_down();
    link_return();
    expect_equal("tag 0 free after generation change", u_initiator.tag_state[0] == 2'd0, 1);
    start_dma(2, 1, 32'h0022_0000, 32'h0070_0000, 4096);
    wait_dma(4'b0100);
    expect_equal("read after re-init error", error_seen[2], 0);
    compare(1, 32'h0070_0000, 0, 32'h0022_0000, 4096);
    timeout_cycles <= 32'd50_000;
  endtask

  // TIMEOUT 0 turns the timer off: a dropped request stays outstanding, and its reply, held
  // back far beyond any default timeout, still completes the read exactly.
  task automatic test_timeout_zero();
    timeout_cycles <= 32'd0;
    fill(1, 32'h0074_0000, 4096, 11);
    hold_responses = 1;
    start_dma(0, 1, 32'h0024_0000, 32'h0074_0000, 4096);
    while (held.size() == 0) tick();
    tick(60_000);
    expect_equal("no timeout with TIMEOUT 0", timeouts_seen, 0);
    expect_equal("channel still busy", dma_busy[0], 1);
    hold_responses = 0;
    to_initiator.push_back(held.pop_front());
    to_initiator[0].due = cycle;
    wait_dma(4'b0001);
    expect_equal("read error", error_seen[0], 0);
    compare(1, 32'h0074_0000, 0, 32'h0024_0000, 4096);
    timeout_cycles <= 32'd50_000;
  endtask

  task automatic test_stale_reply();
    int stale_before;
    logic [7:0] gen_before;
    fill(1, 32'h0078_0000, 4096, 10);
    fill(0, 32'h0023_0000, 4096, 99);
    hold_responses = 1;
    start_dma(0, 1, 32'h0023_0000, 32'h0078_0000, 4096);
    while (held.size() == 0) tick();
    gen_before = generation;
    pulse_link_down();
    wait_dma(4'b0001);
    expect_equal("read ended with error", error_seen[0], 1);
    expect_equal("generation advanced", generation, 8'(gen_before + 8'd1));
    link_return();
    hold_responses = 0;
    stale_before = stale_seen;
    done_seen = '0;
    error_seen = '0;
    to_initiator.push_back(held.pop_front());
    to_initiator[0].due = cycle;
    tick(1200);
    expect_equal("stale discards", stale_seen - stale_before, 1);
    expect_equal("no completion", done_seen | error_seen, 0);
    // nothing of the stale reply reached local memory
    begin
      logic [63:0] v = u_mem_a.peek(32'h0023_0000 >> 3);
      if (v != ({32'd99, 32'd0} ^ 64'h5A5A_0000_0000_0000)) fail("stale reply written to local memory");
    end
    start_dma(0, 1, 32'h0023_0000, 32'h0078_0000, 4096);
    wait_dma(4'b0001);
    expect_equal("new read error", error_seen[0], 0);
    compare(1, 32'h0078_0000, 0, 32'h0023_0000, 4096);
  endtask

  task automatic test_link_down_mid();
    fill(0, 32'h0024_0000, 32768, 11);
    fill(1, 32'h007C_0000, 32768, 12);
    start_dma(0, 0, 32'h0024_0000, 32'h0080_0000, 32768);
    start_dma(1, 1, 32'h0028_0000, 32'h007C_0000, 32768);
    tick(1500);
    pulse_link_down();
    wait_dma(4'b0011, 20_000);
    expect_equal("write ended with error", error_seen[0], 1);
    expect_equal("read ended with error", error_seen[1], 1);
    tick(200);
    expect_equal("channels idle", dma_busy, 0);
    for (int t = 0; t <= int'(CTL_TAG); t++)
      if (u_initiator.tag_state[t] != 2'd0) fail($sformatf("tag %0d not free after link_down", t));
    link_return();
    start_dma(0, 0, 32'h0024_0000, 32'h0080_0000, 32768);
    wait_dma(4'b0001);
    expect_equal("write after return error", error_seen[0], 0);
    compare(0, 32'h0024_0000, 1, 32'h0080_0000, 32768);
  endtask

  // The peer's re-init drops its bond bit first, so link_up falls, and its lane restart then
  // drops rx_bonded, a second link_down pulse. The generation advances once.
  task automatic test_link_down_twice();
    logic [7:0] gen_before;
    fill(1, 32'h007A_0000, 4096, 13);
    hold_responses = 1;
    start_dma(0, 1, 32'h0026_0000, 32'h007A_0000, 4096);
    while (held.size() == 0) tick();
    gen_before = generation;
    pulse_link_down();
    wait_dma(4'b0001);
    expect_equal("read ended with error", error_seen[0], 1);
    tick(15);
    link_down <= 1'b1;
    tick();
    link_down <= 1'b0;
    tick(5);
    expect_equal("generation after two link_down pulses", generation, 8'(gen_before + 8'd1));
    held.delete();
    hold_responses = 0;
    link_return();
    done_seen = '0;
    error_seen = '0;
    start_dma(0, 1, 32'h0026_0000, 32'h007A_0000, 4096);
    wait_dma(4'b0001);
    expect_equal("read after return error", error_seen[0], 0);
    compare(1, 32'h007A_0000, 0, 32'h0026_0000, 4096);
  endtask

  task automatic test_link_down_issue();
    // link_down lands on each cycle of the issue window in turn
    for (int offset = 0; offset < 24; offset++) begin
      start_dma(0, offset % 2 == 1, 32'h0030_0000, 32'h007C_0000, 8192);
      tick(offset / 2);
      pulse_link_down();
      wait_dma(4'b0001, 20_000);
      tick(300);
      if (!error_seen[0]) fail($sformatf("offset %0d: transfer did not end with error", offset));
      for (int t = 0; t <= int'(CTL_TAG); t++)
        if (u_initiator.tag_state[t] != 2'd0) fail($sformatf("offset %0d: tag %0d left busy", offset, t));
      if (u_initiator.ch_out[0] != 0) fail($sformatf("offset %0d: frames left outstanding", offset));
      link_return();
    end
    test_all_channels();
  endtask

  task automatic test_mem_abort();
    int first;
    first = response_log.size();
    fill(0, 32'h0034_0000, 16384, 13);
    start_dma(0, 0, 32'h0034_0000, 32'h0090_0000, 16384);
    while (!(b_wdata_valid && b_wdata_ready)) tick();
    tick(30);
    mem_active_b <= 1'b0;
    tick(40);
    mem_active_b <= 1'b1;
    wait_dma(4'b0001);
    expect_equal("write ended with error", error_seen[0], 1);
    begin
      bit seen = 0;
      for (int i = first; i < response_log.size(); i++)
        if (hdr_status(response_log[i]) == ST_TARGET_ERROR) seen = 1;
      if (!seen) fail("no TARGET_ERROR response after the memory abort");
    end
    start_dma(0, 0, 32'h0034_0000, 32'h0090_0000, 16384);
    wait_dma(4'b0001);
    expect_equal("write after abort error", error_seen[0], 0);
    compare(0, 32'h0034_0000, 1, 32'h0090_0000, 16384);
  endtask

  task automatic test_bad_request();
    int first = response_log.size();
    inject_request(mem_request(CMD_WRITE, 3'd1, generation, 4, 32'h0000_0FF0), 4, 1);  // crosses 4 KB
    inject_request(mem_request(CMD_READ, 3'd2, generation, 8, 32'h1000_0000), 0, 0);    // beyond 256 MB
    inject_request(mem_request(CMD_READ, 3'd3, generation, 2, 32'h0000_0100), 0, 0);
    wait_responses(first + 3);
    expect_equal("crossing write status", hdr_status(response_log[first]), ST_BAD_REQUEST);
    expect_equal("out of range status", hdr_status(response_log[first + 1]), ST_BAD_REQUEST);
    expect_equal("good read status", hdr_status(response_log[first + 2]), ST_OK);
    tick(400);
    // an uncorrectable beat in a write, then one in a read reply
    poison_target_beat = 5;
    inject_request(mem_request(CMD_WRITE, 3'd4, generation, 16, 32'h0000_0200), 16, 2);
    wait_responses(first + 4);
    expect_equal("ECC-fatal write status", hdr_status(response_log[first + 3]), ST_TARGET_ERROR);
    fill(1, 32'h0044_0000, 4096, 16);
    poison_reply_beat = 100;
    start_dma(0, 1, 32'h0008_0000, 32'h0044_0000, 4096);
    wait_dma(4'b0001);
    expect_equal("ECC-fatal reply ends the read with error", error_seen[0], 1);
  endtask

  // A double-bit error in the read-reply buffer after the reply header has left.
  task automatic test_reply_ecc();
    logic [2:0]  slot;
    logic [11:0] word;
    int          start;
    fill(1, 32'h0046_0000, 4096, 17);
    fill(0, 32'h0009_0000, 4096, 98);
    start_dma(0, 1, 32'h0009_0000, 32'h0046_0000, 4096);
    while (!(tgt_tx_valid && tgt_tx_ready)) @(negedge clk);
    slot = u_target.reply_head;
    word = {slot, 9'd100};
    u_target.u_reply_buffer.mem[word][3]  = ~u_target.u_reply_buffer.mem[word][3];
    u_target.u_reply_buffer.mem[word][50] = ~u_target.u_reply_buffer.mem[word][50];
    start = cycle;
    wait_dma(4'b0001);
    $display("     reply_ecc: read ended %0d cycles after the reply header", cycle - start);
    expect_equal("read ended with error", error_seen[0], 1);
    expect_equal("double-bit errors counted at the target", target_fatal_seen, 1);
    expect_equal("replies aborted", replies_aborted, 1);
    expect_equal("timeouts", timeouts_seen, 0);
    if (cycle - start > 2000) fail("the read did not end at once");
    compare(0, 32'h0009_0000, 0, 32'h0009_0000, 4096);
    begin
      logic [63:0] v = u_mem_a.peek(32'h0009_0000 >> 3);
      if (v != ({32'd98, 32'd0} ^ 64'h5A5A_0000_0000_0000)) fail("aborted reply written to local memory");
    end
    start_dma(0, 1, 32'h0009_0000, 32'h0046_0000, 4096);
    wait_dma(4'b0001);
    expect_equal("later read error", error_seen[0], 0);
    compare(1, 32'h0046_0000, 0, 32'h0009_0000, 4096);
  endtask

  // A write whose frame the peer aborted is answered with TARGET_ERROR and never reaches memory.
  task automatic test_write_aborted();
    int          first = response_log.size();
    int          commands = u_mem_b.commands_seen;
    logic [63:0] prior = u_mem_b.peek(32'h00D0_0000 >> 3);
    inject_request(mem_request(CMD_WRITE, 3'd4, generation, 16, 32'h00D0_0000), 16, 41, 1);
    wait_responses(first + 1);
    expect_equal("aborted write status", hdr_status(response_log[first]), ST_TARGET_ERROR);
    expect_equal("memory commands", u_mem_b.commands_seen, commands);
    expect_equal("memory unchanged", u_mem_b.peek(32'h00D0_0000 >> 3), prior);
    inject_request(mem_request(CMD_WRITE, 3'd4, generation, 16, 32'h00D0_0000), 16, 42);
    wait_responses(first + 2);
    expect_equal("later write status", hdr_status(response_log[first + 1]), ST_OK);
    expect_equal("later write data", u_mem_b.peek((32'h00D0_0000 >> 3) + 5), {32'd42, 32'd5});
  endtask

  task automatic test_target_order();
    int first = response_log.size();
    logic [7:0] old_gen = generation - 8'd1;
    hold_responses = 1;
    held.delete();
    inject_request(mem_request(CMD_WRITE, 3'd4, old_gen, 16, 32'h00A0_0000), 16, 21);
    inject_request(mem_request(CMD_READ, 3'd5, old_gen, 16, 32'h00A0_0000), 0, 0);
    inject_request(mem_request(CMD_WRITE, 3'd4, generation, 16, 32'h00A0_0000), 16, 22);
    inject_request(mem_request(CMD_READ, 3'd5, generation, 16, 32'h00A0_0000), 0, 0);
    for (int i = 0; i < 6; i++)
      inject_request(mem_request(CMD_READ, TAG_W'(i), generation, 512, 32'h00A1_0000), 0, 0);
    begin
      int start = cycle;
      wait_responses(first + 10, 60_000);
      // six 512-beat reads behind two short requests
      $display("     target_order: %0d beats in %0d cycles", 6 * 512 + 32, cycle - start);
      if (cycle - start > (6 * 512 + 32) * 12 / 10 + 400) fail("reads do not keep up with the link");
    end
    if (held.size() != 10) fail($sformatf("%0d responses held, expected 10", held.size()));
    else begin
      expect_equal("1st gen", hdr_gen(held[0].hdr), old_gen);
      expect_equal("1st cmd", hdr_cmd(held[0].hdr), CMD_WRITE_ACK);
      expect_equal("2nd gen", hdr_gen(held[1].hdr), old_gen);
      expect_equal("3rd gen", hdr_gen(held[2].hdr), generation);
      expect_equal("2nd data", held[1].beats[3], {32'd21, 32'd3});
      expect_equal("4th data", held[3].beats[3], {32'd22, 32'd3});
      for (int i = 4; i < 10; i++) expect_equal("read order tag", hdr_tag(held[i].hdr), i - 4);
    end
    $display("     target_order: %0d gaps inside reply payloads", reply_gaps);
    expect_equal("gaps inside reply payloads", reply_gaps, 0);
    held.delete();
    hold_responses = 0;
  endtask

  task automatic test_target_link_down();
    int first;
    int writes_before;
    logic [63:0] prior_value;
    prior_value = u_mem_b.peek(32'h00B0_0000 >> 3);
    link_up <= 1'b0;
    tick();
    first = response_log.size();
    writes_before = u_mem_b.commands_seen;
    inject_request(mem_request(CMD_WRITE, 3'd1, generation, 8, 32'h00B0_0000), 8, 31);
    tick(300);
    expect_equal("no memory command while link_up is low", u_mem_b.commands_seen, writes_before);
    expect_equal("no response while link_up is low", response_log.size(), first);
    if (u_mem_b.peek(32'h00B0_0000 >> 3) != prior_value) fail("write executed while link_up was low");
    link_up <= 1'b1;
    tick(5);
    // a write in progress and a queued read when the link drops
    inject_request(mem_request(CMD_WRITE, 3'd1, generation, 512, 32'h00B1_0000), 512, 32);
    inject_request(mem_request(CMD_READ, 3'd2, generation, 512, 32'h00B1_0000), 0, 0);
    while (!(b_wdata_valid && b_wdata_ready)) tick();
    pulse_link_down();
    tick(3000);
    expect_equal("responses after link_down", response_log.size(), first);
    expect_equal("order queue empty", u_target.entry_valid, 0);
    link_return();
    inject_request(mem_request(CMD_READ, 3'd3, generation, 4, 32'h00B1_0000), 0, 0);
    wait_responses(first + 1);
  endtask

  task automatic test_control();
    ctl_addr  <= REG_SCRATCH;
    ctl_wdata <= 32'h1234_5678;
    ctl_cmd   <= 3'(CMD_REG_WRITE);
    ctl_done_seen = 0;
    tick();
    ctl_go <= 1'b1;
    tick();
    ctl_go <= 1'b0;
    while (!ctl_done_seen && !ctl_error_seen) tick();
    expect_equal("register write error", ctl_error_seen, 0);
    ctl_cmd <= 3'(CMD_REG_READ);
    ctl_done_seen = 0;
    tick();
    ctl_go <= 1'b1;
    tick();
    ctl_go <= 1'b0;
    while (!ctl_done_seen && !ctl_error_seen) tick();
    expect_equal("register read data", ctl_rdata, 32'h1234_5678);
    expect_equal("scratch", scratch, 32'h1234_5678);

    // unmapped register
    ctl_addr <= 12'h7FF;
    ctl_cmd  <= 3'(CMD_REG_READ);
    ctl_done_seen = 0;
    ctl_error_seen = 0;
    tick();
    ctl_go <= 1'b1;
    tick();
    ctl_go <= 1'b0;
    while (!ctl_done_seen && !ctl_error_seen) tick();
    expect_equal("unmapped register error", ctl_error_seen, 1);

    // snapshot, then re-init, which has no response
    begin
      int snapshots = 0, reinits = 0;
      ctl_cmd <= 3'(CMD_SNAPSHOT);
      ctl_done_seen = 0;
      ctl_error_seen = 0;
      tick();
      ctl_go <= 1'b1;
      tick();
      ctl_go <= 1'b0;
      while (!ctl_done_seen && !ctl_error_seen) begin
        tick();
        if (snapshot_req) snapshots++;
      end
      expect_equal("snapshot error", ctl_error_seen, 0);
      expect_equal("snapshot pulses", snapshots, 1);
      ctl_cmd <= 3'(CMD_REINIT);
      ctl_done_seen = 0;
      tick();
      ctl_go <= 1'b1;
      tick();
      ctl_go <= 1'b0;
      for (int i = 0; i < 400; i++) begin
        tick();
        if (reinit_req) reinits++;
      end
      expect_equal("re-init done", ctl_done_seen, 1);
      expect_equal("re-init pulses at the target", reinits, 1);
      expect_equal("control tag free", ctl_busy, 0);
      ctl_cmd <= 3'(CMD_REMOTE_RESET);
      ctl_done_seen = 0;
      reinits = 0;
      tick();
      ctl_go <= 1'b1;
      tick();
      ctl_go <= 1'b0;
      for (int i = 0; i < 400; i++) begin
        tick();
        if (remote_reset_req) reinits++;
      end
      expect_equal("remote reset done", ctl_done_seen, 1);
      expect_equal("remote reset pulses at the target", reinits, 1);
    end

    // codes 5 to 7 end at once and send nothing
    for (int code = 5; code < 8; code++) begin
      int posts_before = posts_seen;
      int cycles = 0;
      ctl_cmd <= 3'(code);
      ctl_done_seen = 0;
      ctl_error_seen = 0;
      tick();
      ctl_go <= 1'b1;
      tick();
      ctl_go <= 1'b0;
      while (!ctl_done_seen && cycles < 400) begin
        tick();
        cycles++;
      end
      if (cycles > 2) fail($sformatf("code %0d ended after %0d cycles", code, cycles));
      expect_equal($sformatf("code %0d error", code), ctl_error_seen, 1);
      tick(400);
      expect_equal($sformatf("frames posted for code %0d", code), posts_seen - posts_before, 0);
      expect_equal($sformatf("control busy after code %0d", code), ctl_busy, 0);
    end

    // a valid request still completes after them
    ctl_addr <= REG_SCRATCH;
    ctl_cmd  <= 3'(CMD_REG_READ);
    ctl_done_seen = 0;
    ctl_error_seen = 0;
    tick();
    ctl_go <= 1'b1;
    tick();
    ctl_go <= 1'b0;
    while (!ctl_done_seen && !ctl_error_seen) tick();
    expect_equal("read after codes 5 to 7 error", ctl_error_seen, 0);
    expect_equal("read after codes 5 to 7 data", ctl_rdata, 32'h1234_5678);
  endtask

  task automatic test_core_reset();
    logic [7:0] gen_before;
    fill(0, 32'h0038_0000, 16384, 15);
    start_dma(0, 0, 32'h0038_0000, 32'h00C0_0000, 16384);
    tick(1500);
    gen_before = generation;
    rst <= 1'b1;
    link_up <= 1'b0;
    to_target.delete();
    to_initiator.delete();
    tick(3);
    if (ini_tx_valid || tgt_tx_valid || a_cmd_valid || b_cmd_valid || tgt_req_ready || ini_rsp_ready)
      fail("a port offers or accepts a transfer during reset");
    expect_equal("generation kept in reset", generation, gen_before);
    tick(20);
    rst <= 1'b0;
    tick();
    expect_equal("generation after reset", generation, 8'(gen_before + 8'd1));
    in_flight = '0;
    link_up <= 1'b1;
    // an access in the first cycle after reset
    start_dma(0, 0, 32'h0038_0000, 32'h00C0_0000, 16384);
    wait_dma(4'b0001);
    expect_equal("write after reset error", error_seen[0], 0);
    compare(0, 32'h0038_0000, 1, 32'h00C0_0000, 16384);
  endtask

  // WRITE STAGING AND TAGS

  function automatic int tags_held();
    return $countones(in_flight[MEM_TAGS-1:0]);
  endfunction

  function automatic bit tags_free();
    for (int t = 0; t <= int'(CTL_TAG); t++) if (u_initiator.tag_state[t] != 2'd0) return 0;
    return 1;
  endfunction

  function automatic logic [63:0] pattern(input int seed, input int word);
    return {32'(seed), 32'(word)} ^ 64'h5A5A_0000_0000_0000;
  endfunction

  // Beats staged into a slot since the pool was started, each index counted once.
  function automatic int slot_fill(input int slot);
    int n = 0;
    if (slot < 0) return 0;
    for (int i = 0; i < 512; i++) n += int'(slot_staged[slot][i]);
    return n < slot_writes[slot] - pool_writes[slot] ? n : slot_writes[slot] - pool_writes[slot];
  endfunction

  task automatic release_responses(input int count = 64);
    while (count > 0 && held.size() != 0) begin
      frame_t f;
      f = held.pop_front();
      f.due = cycle;
      to_initiator.push_back(f);
      count--;
    end
  endtask

  task automatic release_pool();
    release_slots();
    hold_responses = 0;
    release_responses();
  endtask

  task automatic count_offers(input int cycles, output int offers);
    int first = offer_cycle_log.size();
    tick(cycles);
    offers = offer_cycle_log.size() - first;
  endtask

  task automatic wait_held(input int count);
    int n = 0;
    while (held.size() < count && n < 20_000) begin
      tick();
      n++;
    end
    expect_equal("responses withheld", held.size(), count);
  endtask

  // Start a write of 4 KB frames with every response and returned slot withheld, and wait
  // until its headers hold every memory tag and as many slots.
  int pool_writes [TX_SLOTS];

  task automatic hold_pool(input int ch, input logic [31:0] local_addr,
                           input logic [31:0] remote_addr, input int frames, input int seed,
                           output int spare);
    int first = write_headers;
    int n = 0;
    spare = -1;
    pool_writes = slot_writes;
    fill(0, local_addr, frames * 4096, seed);
    hold_responses = 1;
    hold_slots = 1;
    start_dma(ch, 0, local_addr, remote_addr, frames * 4096);
    while (write_headers < first + MEM_TAGS && n < 20_000) begin
      tick();
      n++;
    end
    tick();
    if (write_headers < first + MEM_TAGS) begin
      fail($sformatf("%0d write headers posted, expected %0d before the tags run out",
                     write_headers - first, MEM_TAGS));
      return;
    end
    expect_equal("memory tags held", tags_held(), MEM_TAGS);
    expect_equal("slots held", $countones(slot_held), MEM_TAGS);
    for (int s = 0; s < TX_SLOTS; s++) if (!slot_held[s]) spare = s;
  endtask

  // The frame after the pool must be staged into the spare slot while every tag is held,
  // from the local reads of its own words.
  task automatic wait_staged(input int spare, input logic [31:0] local_addr, input int seed,
                             input int frame);
    int n = 0;
    int read_beats = 0;
    int base = int'(local_addr[27:3]) + frame * 512;
    while (slot_fill(spare) < 512 && n < 5000) begin
      tick();
      n++;
    end
    if (slot_fill(spare) < 512) begin
      fail($sformatf("frame %0d not staged while every tag is held, %0d beats in slot %0d",
                     frame, slot_fill(spare), spare));
      return;
    end
    expect_equal("memory tags held after staging", tags_held(), MEM_TAGS);
    for (int i = 0; i < 512; i++)
      if (txbuf[spare][i] !== pattern(seed, frame * 512 + i)) begin
        fail($sformatf("slot %0d beat %0d is %h, expected %h", spare, i, txbuf[spare][i],
                       pattern(seed, frame * 512 + i)));
        break;
      end
    foreach (local_read_addr[i])
      if (local_read_addr[i] >= base && local_read_addr[i] < base + 512) read_beats += local_read_len[i];
    expect_equal("local read beats of the staged frame", read_beats, 512);
  endtask

  task automatic expect_failed(input int ch, input int headers, input int expected_headers);
    tick(600);
    expect_equal($sformatf("channel %0d done", ch), done_seen[ch], 1);
    expect_equal($sformatf("channel %0d error", ch), error_seen[ch], 1);
    expect_equal($sformatf("channel %0d busy", ch), dma_busy[ch], 0);
    expect_equal($sformatf("write headers of channel %0d", ch), headers, expected_headers);
    if (!tags_free()) fail("a memory tag is left busy");
  endtask

  // A write of POOL_FRAMES frames must take every memory tag and stage the next frame in the
  // last slot, then complete exactly once everything is released.
  task automatic check_pool(input int ch, input logic [31:0] local_addr,
                            input logic [31:0] remote_addr, input int seed);
    int spare;
    if (fault == "keep_tag") begin
      drop_requests = 1;
      start_dma(3, 1, 32'h0070_0000, 32'h0070_0000, 4096);
      tick(200);
    end
    hold_pool(ch, local_addr, remote_addr, POOL_FRAMES, seed, spare);
    wait_staged(spare, local_addr, seed, MEM_TAGS);
    release_pool();
    wait_dma(4'(1 << ch));
    expect_equal("pool write error", error_seen[ch], 0);
    expect_equal("pool write frames", dma_frames_done[ch], POOL_FRAMES);
    compare(0, local_addr, 1, remote_addr, POOL_FRAMES * 4096);
  endtask

  // The staged header must be offered within OFFER_BOUND cycles of the response that frees its
  // tag: one cycle to free the tag, two for the lookup and commit stages of the tag table and
  // one for the header register. A restaged payload (512 beats) or a wire trip (60 cycles)
  // is far beyond it.
  localparam int OFFER_BOUND = 4;

  task automatic test_write_tag_after_staging();
    logic [31:0] local_addr = 32'h0010_0000;
    logic [31:0] remote_addr = 32'h0060_0000;
    int          spare, first, offers, accepted, n;
    bit [TX_SLOTS-1:0] slots_before;
    logic [TAG_W-1:0] freed_tag;
    int          busy_before, tags_before;

    // one frame with every tag free
    fill(0, 32'h0030_0000, 4096, 50);
    busy_before = beats_with_tag_busy;
    tags_before = staged_tag_cycle.size();
    first       = write_headers;
    start_dma(1, 0, 32'h0030_0000, 32'h0070_0000, 4096);
    wait_dma(4'b0010);
    expect_equal("single frame error", error_seen[1], 0);
    expect_equal("beats staged with a memory tag busy", beats_with_tag_busy - busy_before, 0);
    expect_equal("tags taken by the single frame", staged_tag_cycle.size() - tags_before, 1);
    if (staged_tag_cycle.size() > tags_before) begin
      $display("     write_tag_after_staging: single frame's tag committed %0d cycles after its last staged beat",
               staged_tag_cycle[tags_before] - last_beat_cycle);
      if (staged_tag_cycle[tags_before] <= last_beat_cycle)
        fail("single frame's tag committed before its last staged beat");
    end
    expect_equal("single frame headers", write_headers - first, 1);
    compare(0, 32'h0030_0000, 1, 32'h0070_0000, 4096);

    first = write_headers;
    n     = 0;
    hold_pool(0, local_addr, remote_addr, POOL_FRAMES, 51, spare);
    wait_staged(spare, local_addr, 51, MEM_TAGS);
    wait_held(MEM_TAGS);
    count_offers(2000, offers);
    expect_equal("header offers while every tag is held", offers, 0);
    expect_equal("write headers while every tag is held", write_headers - first, MEM_TAGS);
    if (held.size() != 0) begin
      int accept_cycle, offer_cycle;
      slots_before = slot_held;
      freed_tag    = hdr_tag(held[0].hdr);
      accepted     = accepted_cycle_log.size();
      offers       = offer_cycle_log.size();
      release_responses(1);
      while (write_headers < first + MEM_TAGS + 1 && n < 2000) begin
        tick();
        n++;
      end
      if (write_headers < first + MEM_TAGS + 1 || accepted_cycle_log.size() == accepted) begin
        fail("no staged header after a response was released");
      end else begin
        accept_cycle = accepted_cycle_log[accepted];
        offer_cycle  = offer_cycle_log[offers];
        $display("     write_tag_after_staging: header %0d offered %0d cycles after the response freeing tag %0d, slot %0d",
                 MEM_TAGS + 1, offer_cycle - accept_cycle, freed_tag, write_slot_log[first + MEM_TAGS]);
        if (offer_cycle <= accept_cycle || offer_cycle - accept_cycle > OFFER_BOUND)
          fail($sformatf("staged header offered %0d cycles after the freeing response, bound 1 to %0d",
                         offer_cycle - accept_cycle, OFFER_BOUND));
        expect_equal("staged header tag", hdr_tag(write_hdr_log[first + MEM_TAGS]), freed_tag);
        expect_equal("staged header slot", write_slot_log[first + MEM_TAGS], spare);
        if (slots_before[write_slot_log[first + MEM_TAGS]]) fail("staged header names a slot still held");
      end
    end
    release_pool();
    wait_dma(4'b0001);
    expect_equal("write error", error_seen[0], 0);
    expect_equal("frames", dma_frames_done[0], POOL_FRAMES);
    compare(0, local_addr, 1, remote_addr, POOL_FRAMES * 4096);
  endtask

  // Three writes and a read with slots returned late, so that slots are scarce and reused.
  task automatic test_write_slot_checks();
    int first = write_headers;
    int beats = staged_beats;
    slot_delay_max = 1500;
    fill(0, 32'h0010_0000, 32768, 71);
    fill(0, 32'h0018_0408, 32768, 72);
    fill(0, 32'h0020_0000, 20480, 73);
    fill(1, 32'h0050_0000, 16384, 74);
    start_dma(0, 0, 32'h0010_0000, 32'h0060_0000, 32768);
    start_dma(1, 0, 32'h0018_0408, 32'h0068_0000, 32768);
    start_dma(2, 1, 32'h0028_0000, 32'h0050_0000, 16384);
    start_dma(3, 0, 32'h0020_0000, 32'h0FFF_0800, 20480);
    wait_dma(4'b1111);
    slot_delay_max = 0;
    expect_equal("errors", error_seen, 0);
    compare(0, 32'h0010_0000, 1, 32'h0060_0000, 32768);
    compare(0, 32'h0018_0408, 1, 32'h0068_0000, 32768);
    compare(1, 32'h0050_0000, 0, 32'h0028_0000, 16384);
    compare(0, 32'h0020_0000, 1, 32'h0FFF_0800, 20480);
    expect_equal("write headers checked", write_headers - first, 22);
    expect_equal("beats staged", staged_beats - beats, (2 * 32768 + 20480) / 8);
    $display("     write_slot_checks: %0d write headers and %0d staged beats checked",
             write_headers - first, staged_beats - beats);
  endtask

  task automatic test_write_stage_error_no_tag();
    int first, spare, offers, n;
    bit flag = fault != "read_error_lost";

    // error in the second frame, tags free
    fill(0, 32'h0010_0000, 12288, 81);
    if (flag) u_mem_a.poison_read = (32'h0010_0000 >> 3) + 512 + 200;
    first = write_headers;
    start_dma(0, 0, 32'h0010_0000, 32'h0060_0000, 12288);
    wait_dma(4'b0001, 20_000);
    expect_equal("read errors flagged", u_mem_a.read_errors_sent, 1);
    expect_failed(0, write_headers - first, 1);
    if (u_mem_b.peek(32'h0060_1000 >> 3) == pattern(81, 512)) fail("the failed frame reached the peer");

    // error in the frame after the pool, every tag held
    first = write_headers;
    if (flag) u_mem_a.poison_read = (32'h0020_0000 >> 3) + MEM_TAGS * 512 + 300;
    hold_pool(1, 32'h0020_0000, 32'h0068_0000, POOL_FRAMES, 82, spare);
    while (u_mem_a.read_errors_sent < 2 && n < 5000) begin
      tick();
      n++;
    end
    expect_equal("read errors flagged", u_mem_a.read_errors_sent, 2);
    count_offers(1000, offers);
    expect_equal("header offers after the staging error", offers, 0);
    wait_held(MEM_TAGS);
    release_responses(1);
    count_offers(500, offers);
    expect_equal("header offers after a tag was freed", offers, 0);
    expect_equal("memory tags held after a tag was freed", tags_held(), MEM_TAGS - 1);
    release_pool();
    wait_dma(4'b0010);
    expect_failed(1, write_headers - first, MEM_TAGS);

    // SDRAM abort in the frame after the pool, every tag held
    first = write_headers;
    hold_pool(2, 32'h0030_0000, 32'h0070_0000, POOL_FRAMES, 83, spare);
    n = 0;
    while (slot_fill(spare) < 100 && n < 5000) begin
      tick();
      n++;
    end
    mem_active_a <= 1'b0;
    tick(40);
    mem_active_a <= 1'b1;
    count_offers(1000, offers);
    expect_equal("header offers after the SDRAM abort", offers, 0);
    wait_held(MEM_TAGS);
    release_responses(1);
    count_offers(500, offers);
    expect_equal("header offers after a tag was freed", offers, 0);
    expect_equal("memory tags held after a tag was freed", tags_held(), MEM_TAGS - 1);
    release_pool();
    wait_dma(4'b0100);
    expect_failed(2, write_headers - first, MEM_TAGS);

    check_pool(0, 32'h0040_0000, 32'h0078_0000, 84);
  endtask

  task automatic test_write_stage_link_loss();
    int first, spare, beats, n;

    // first frame staging, tags free
    fill(0, 32'h0010_0000, 12288, 91);
    first = write_headers;
    beats = staged_beats;
    start_dma(0, 0, 32'h0010_0000, 32'h0060_0000, 12288);
    while (staged_beats - beats < 200 && n < 5000) begin
      tick();
      n++;
    end
    pulse_link_down();
    wait_dma(4'b0001, 5000);
    expect_failed(0, write_headers - first, 0);
    link_return();

    // frame after the pool staging, every tag held
    first = write_headers;
    hold_pool(1, 32'h0020_0000, 32'h0068_0000, POOL_FRAMES, 92, spare);
    n = 0;
    while (slot_fill(spare) < 200 && n < 5000) begin
      tick();
      n++;
    end
    if (slot_fill(spare) < 200) fail("frame after the pool not staging while every tag is held");
    pulse_link_down();
    held.delete();
    hold_responses = 0;
    wait_dma(4'b0010, 5000);
    expect_failed(1, write_headers - first, MEM_TAGS);
    link_return();

    // frame after the pool staged and waiting for its tag
    first = write_headers;
    hold_pool(2, 32'h0030_0000, 32'h0070_0000, POOL_FRAMES, 93, spare);
    wait_staged(spare, 32'h0030_0000, 93, MEM_TAGS);
    tick(500);
    pulse_link_down();
    held.delete();
    hold_responses = 0;
    wait_dma(4'b0100, 5000);
    expect_failed(2, write_headers - first, MEM_TAGS);
    link_return();

    check_pool(0, 32'h0040_0000, 32'h0078_0000, 94);
  endtask

  // Reads issued with the timer off hold every tag, then TIMEOUT is set and a write is
  // staged and waits three timeouts for a tag. Its response comes back in time in round 0
  // and is withheld in round 1, where it must time out TIMEOUT after the header.
  localparam int WRITE_TIMEOUT = 2000;
  localparam int TIMER_BOUND   = 8;

  task automatic test_write_timer_from_header();
    logic [31:0] read_local   = 32'h0020_0000;
    logic [31:0] read_remote  = 32'h0050_0000;
    logic [31:0] write_local  = 32'h0010_0000;
    logic [31:0] write_remote = 32'h0060_0000;
    for (int round = 0; round < 2; round++) begin
      int first, beats, offers, offer_index, timeouts_before, stale_before, n;
      logic [TAG_W-1:0] freed_tag;
      fill(1, read_remote, MEM_TAGS * 4096, 101 + round);
      fill(0, write_local, 4096, 111 + round);
      timeout_cycles <= 32'd0;
      hold_responses = 1;
      tick();
      start_dma(1, 1, read_local, read_remote, MEM_TAGS * 4096);
      n = 0;
      while (tags_held() < MEM_TAGS && n < 5000) begin
        tick();
        n++;
      end
      expect_equal("memory tags held by reads", tags_held(), MEM_TAGS);
      timeout_cycles <= 32'(WRITE_TIMEOUT);
      tick(2);

      first           = write_headers;
      beats           = staged_beats;
      timeouts_before = timeouts_seen;
      stale_before    = stale_seen;
      start_dma(0, 0, write_local, write_remote, 4096);
      n = 0;
      while (staged_beats - beats < 512 && n < 3000) begin
        tick();
        n++;
      end
      expect_equal("write beats staged while every tag is held", staged_beats - beats, 512);
      count_offers(3 * WRITE_TIMEOUT, offers);
      expect_equal("header offers while every tag is held", offers, 0);
      expect_equal("timeouts while the write waits for its tag", timeouts_seen - timeouts_before, 0);

      wait_held(MEM_TAGS);
      freed_tag   = hdr_tag(held[0].hdr);
      offer_index = offer_cycle_log.size();
      release_responses(1);
      n = 0;
      while (write_headers == first && n < 5000) begin
        tick();
        n++;
      end
      if (write_headers == first) begin
        fail("no write header after a read freed its tag");
      end else begin
        expect_equal("write header tag", hdr_tag(write_hdr_log[first]), freed_tag);
        if (round == 0) begin
          hold_responses = 0;
          wait_dma(4'b0001, 20_000);
          expect_equal("write error", error_seen[0], 0);
          expect_equal("timeouts", timeouts_seen - timeouts_before, 0);
          compare(0, write_local, 1, write_remote, 4096);
        end else begin
          int delay;
          n = 0;
          while (timeouts_seen == timeouts_before && n < 3 * WRITE_TIMEOUT) begin
            tick();
            n++;
          end
          if (timeouts_seen == timeouts_before) begin
            fail("the withheld write response did not time out");
          end else begin
            delay = timeout_cycle_log[timeouts_before] - offer_cycle_log[offer_index];
            $display("     write_timer_from_header: timeout %0d cycles after the header offer, TIMEOUT %0d",
                     delay, WRITE_TIMEOUT);
            if (delay < WRITE_TIMEOUT - TIMER_BOUND || delay > WRITE_TIMEOUT + TIMER_BOUND)
              fail($sformatf("timeout %0d cycles after the header, expected %0d +- %0d", delay,
                             WRITE_TIMEOUT, TIMER_BOUND));
          end
          wait_dma(4'b0001, 20_000);
          expect_equal("write error", error_seen[0], 1);
        end
      end
      hold_responses = 0;
      release_responses();
      wait_dma(4'b0010);
      expect_equal("read error", error_seen[1], 0);
      compare(1, read_remote, 0, read_local, MEM_TAGS * 4096);
      if (round == 1) expect_equal("stale write responses", stale_seen - stale_before, 1);
      timeout_cycles <= 32'd50_000;
      tick(2);
    end
  endtask

  // PICK AND READ-REPLY SLOTS

  // A read channel holds every tag and waits for more while a write channel has two frames.
  // The first write frame is staged, waits for a tag and takes the first one freed, ahead of
  // the read. The round-robin pointer then points at the read channel, which cannot act, and
  // the second write frame must be staged anyway with no further tag freed.
  task automatic test_pick_passes_waiting_read();
    logic [31:0] read_local   = 32'h0020_0000;
    logic [31:0] read_remote  = 32'h0050_0000;
    logic [31:0] write_local  = 32'h0010_0000;
    logic [31:0] write_remote = 32'h0060_0000;
    int          first, beats, n;
    logic [3:0]  freed_tag;
    fill(1, read_remote, (MEM_TAGS + 2) * 4096, 121);
    fill(0, write_local, 8192, 122);
    timeout_cycles <= 32'd0;
    hold_responses = 1;
    tick();
    start_dma(1, 1, read_local, read_remote, (MEM_TAGS + 2) * 4096);
    n = 0;
    while (tags_held() < MEM_TAGS && n < 5000) begin
      tick();
      n++;
    end
    expect_equal("memory tags held by reads", tags_held(), MEM_TAGS);

    first = write_headers;
    beats = staged_beats;
    start_dma(2, 0, write_local, write_remote, 8192);
    n = 0;
    while (staged_beats - beats < 512 && n < 3000) begin
      tick();
      n++;
    end
    expect_equal("first write frame staged while every tag is held", staged_beats - beats, 512);
    wait_held(MEM_TAGS);

    freed_tag = hdr_tag(held[0].hdr);
    release_responses(1);
    n = 0;
    while (write_headers == first && n < 2000) begin
      tick();
      n++;
    end
    if (write_headers == first) begin
      fail("the staged write did not take the freed tag");
    end else begin
      expect_equal("tag of the staged write", hdr_tag(write_hdr_log[first]), freed_tag);
      expect_equal("memory tags held after the write took its tag", tags_held(), MEM_TAGS);
    end

    n = 0;
    while (staged_beats - beats < 1024 && n < 3000) begin
      tick();
      n++;
    end
    $display("     pick_passes_waiting_read: second write frame staged %0d cycles after the first header",
             n);
    expect_equal("second write frame staged past the waiting read", staged_beats - beats, 1024);

    hold_responses = 0;
    release_responses();
    wait_dma(4'b0110);
    expect_equal("read error", error_seen[1], 0);
    expect_equal("write error", error_seen[2], 0);
    compare(1, read_remote, 0, read_local, (MEM_TAGS + 2) * 4096);
    compare(0, write_local, 1, write_remote, 8192);
    timeout_cycles <= 32'd50_000;
    tick(2);
  endtask

  // With the target's responses held back, MEM_TAGS reads take every read-reply slot, and the
  // next read waits with an entry still free. Then MEM_TAGS reads and a write fill every entry,
  // and a further write waits. Every response leaves in order with its data once released.
  task automatic check_target_replies(input int first, input logic [31:0] base, input int count);
    wait_responses(first + count, 60_000);
    if (held.size() != count) begin
      fail($sformatf("%0d responses held, expected %0d", held.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      frame_hdr_t h = frame_hdr_t'(held[i].hdr);
      expect_equal($sformatf("response %0d status", i), h.status, ST_OK);
      expect_equal($sformatf("response %0d address", i), h.addr, base + 32'(i * 128));
      if (h.cmd == CMD_READ_REPLY)
        expect_equal($sformatf("response %0d beat 3", i), held[i].beats[3],
                     u_mem_b.peek(25'((base + 32'(i * 128)) >> 3) + 25'd3));
    end
    held.delete();
  endtask

  task automatic test_target_reply_slots();
    logic [31:0] base = 32'h00E0_0000;
    int          first, commands;
    fill(1, base, 16 * 128, 61);
    hold_responses = 1;
    held.delete();

    stall_target_tx = 1;
    first    = response_log.size();
    commands = u_mem_b.commands_seen;
    for (int i = 0; i <= MEM_TAGS; i++)
      inject_request(mem_request(CMD_READ, 4'(i % MEM_TAGS), generation, 16, base + 32'(i * 128)), 0, 0);
    tick(2000);
    expect_equal("reads executed with every reply slot taken", u_mem_b.commands_seen - commands, MEM_TAGS);
    expect_equal("entries in use", $countones(u_target.entry_valid), MEM_TAGS);
    expect_equal("read waiting for a reply slot", tgt_req_valid && !tgt_req_ready, 1);
    stall_target_tx = 0;
    check_target_replies(first, base, MEM_TAGS + 1);

    stall_target_tx = 1;
    first    = response_log.size();
    commands = u_mem_b.commands_seen;
    for (int i = 0; i < MEM_TAGS; i++)
      inject_request(mem_request(CMD_READ, 4'(i), generation, 16, base + 32'(i * 128)), 0, 0);
    inject_request(mem_request(CMD_WRITE, CTL_TAG, generation, 16, base + 32'(MEM_TAGS * 128)), 16, 62);
    inject_request(mem_request(CMD_WRITE, 4'd0, generation, 16, base + 32'((MEM_TAGS + 1) * 128)), 16, 63);
    tick(2000);
    expect_equal("requests executed with every entry taken", u_mem_b.commands_seen - commands, MEM_TAGS + 1);
    expect_equal("entries in use", $countones(u_target.entry_valid), MEM_TAGS + 1);
    expect_equal("write waiting for an entry", tgt_req_valid && !tgt_req_ready, 1);
    stall_target_tx = 0;
    check_target_replies(first, base, MEM_TAGS + 2);
    expect_equal("written data", u_mem_b.peek(25'((base + 32'((MEM_TAGS + 1) * 128)) >> 3) + 25'd5),
                 {32'd63, 32'd5});
    hold_responses = 0;
  endtask

  // TAG PICK, CONTROL, RESET AND REPLY TESTS

  task automatic wait_requests(input int count, input int limit = 2000);
    int n = 0;
    while (request_log.size() < count && n < limit) begin
      tick();
      n++;
    end
  endtask

  task automatic start_control(input logic [2:0] command, input logic [11:0] address,
                               input logic [31:0] data);
    ctl_addr  <= address;
    ctl_wdata <= data;
    ctl_cmd   <= command;
    ctl_done_seen  = 0;
    ctl_error_seen = 0;
    tick();
    ctl_go <= 1'b1;
    tick();
    ctl_go <= 1'b0;
  endtask

  // Let the control response out of the withheld responses, leaving the memory ones held.
  task automatic release_control_response();
    int n = 0;
    int index = -1;
    while (index < 0 && n < 20_000) begin
      foreach (held[i]) if (held[i].hdr[1:0] == CLS_CTL_RSP && index < 0) index = i;
      if (index < 0) tick();
      n++;
    end
    if (index < 0) begin
      fail("no control response from the target");
      return;
    end
    held[index].due = cycle;
    to_initiator.push_back(held[index]);
    held.delete(index);
  endtask

  task automatic pulse_core_reset();
    rst     <= 1'b1;
    link_up <= 1'b0;
    to_target.delete();
    to_initiator.delete();
    repeat (20) begin
      tick();
      if (txbuf_wr_en || ini_tx_valid) fail("staging or posting during reset");
    end
    rst <= 1'b0;
    tick();
    in_flight = '0;
    held.delete();
    hold_responses = 0;
    hold_slots = 0;
    link_up <= 1'b1;
  endtask

  // Every tag is held and a staged write waits for one, while a read waits on another channel.
  // The first freed tag must go to the staged write, the next to the read.
  task automatic test_staged_write_wins_tag();
    logic [31:0]      write_local = 32'h0010_0000, write_remote = 32'h0060_0000;
    logic [31:0]      read_local = 32'h0020_0000, read_remote = 32'h0050_0000;
    logic [TAG_W-1:0] freed_tag;
    int               spare, posted, accepted, offers;
    fill(1, read_remote, 4096, 121);
    fill(0, read_local, 4096, 122);
    hold_pool(0, write_local, write_remote, MEM_TAGS + 1, 123, spare);
    wait_staged(spare, write_local, 123, MEM_TAGS);
    posted = request_log.size();
    start_dma(1, 1, read_local, read_remote, 4096);
    wait_held(MEM_TAGS);
    tick(500);
    expect_equal("requests while every tag is held", request_log.size() - posted, 0);

    // first freed tag
    freed_tag = hdr_tag(held[0].hdr);
    accepted  = accepted_cycle_log.size();
    offers    = offer_cycle_log.size();
    release_responses(1);
    wait_requests(posted + 1);
    tick(300);
    if (request_log.size() != posted + 1) begin
      fail($sformatf("%0d requests after the first tag was freed, expected 1",
                     request_log.size() - posted));
    end else begin
      expect_equal("command on the first freed tag", hdr_cmd(request_log[posted]), CMD_WRITE);
      expect_equal("tag of the staged write", hdr_tag(request_log[posted]), freed_tag);
      if (request_cycle_log[posted] - accepted_cycle_log[accepted] > OFFER_BOUND + 8)
        fail($sformatf("staged write posted %0d cycles after its tag was freed",
                       request_cycle_log[posted] - accepted_cycle_log[accepted]));
      if (offer_cycle_log.size() > offers &&
          (offer_cycle_log[offers] <= accepted_cycle_log[accepted] ||
           offer_cycle_log[offers] - accepted_cycle_log[accepted] > OFFER_BOUND))
        fail($sformatf("staged write offered %0d cycles after the freeing response, bound 1 to %0d",
                       offer_cycle_log[offers] - accepted_cycle_log[accepted], OFFER_BOUND));
    end

    // next freed tag
    posted    = request_log.size();
    freed_tag = hdr_tag(held[0].hdr);
    release_responses(1);
    wait_requests(posted + 1);
    if (request_log.size() == posted) begin
      fail("no request after the second tag was freed");
    end else begin
      expect_equal("command on the next freed tag", hdr_cmd(request_log[posted]), CMD_READ);
      expect_equal("tag of the read", hdr_tag(request_log[posted]), freed_tag);
    end

    release_pool();
    wait_dma(4'b0011);
    expect_equal("errors", error_seen[1:0], 0);
    compare(0, write_local, 1, write_remote, (MEM_TAGS + 1) * 4096);
    compare(1, read_remote, 0, read_local, 4096);
  endtask

  // A control request goes out at once while a staged write waits for a memory tag, because
  // the control tag is separate.
  localparam int CONTROL_BOUND = 16;

  task automatic test_control_while_write_waits();
    logic [31:0] write_local = 32'h0010_0000, write_remote = 32'h0060_0000;
    int          spare, first, posted, go_cycle;
    first = write_headers;
    hold_pool(0, write_local, write_remote, MEM_TAGS + 1, 131, spare);
    wait_staged(spare, write_local, 131, MEM_TAGS);
    wait_held(MEM_TAGS);

    for (int step = 0; step < 2; step++) begin
      posted = request_log.size();
      if (step == 0) start_control(3'(CMD_REG_WRITE), REG_SCRATCH, 32'hC0DE_0131);
      else           start_control(3'(CMD_REG_READ), REG_SCRATCH, 32'd0);
      go_cycle = cycle;
      wait_requests(posted + 1, 200);
      if (request_log.size() == posted) begin
        fail($sformatf("control request %0d not posted while the write waits for a tag", step));
        break;
      end
      expect_equal("control request class", request_log[posted][1:0], CLS_CTL_REQ);
      expect_equal("control request tag", hdr_tag(request_log[posted]), CTL_TAG);
      if (request_cycle_log[posted] - go_cycle > CONTROL_BOUND)
        fail($sformatf("control request posted %0d cycles after go, bound %0d",
                       request_cycle_log[posted] - go_cycle, CONTROL_BOUND));
      release_control_response();
      while (!ctl_done_seen) tick();
      expect_equal("control error", ctl_error_seen, 0);
    end
    expect_equal("scratch written", scratch, 32'hC0DE_0131);
    expect_equal("scratch read back", ctl_rdata, 32'hC0DE_0131);
    expect_equal("write headers while the write waits", write_headers - first, MEM_TAGS);
    expect_equal("memory tags held", tags_held(), MEM_TAGS);

    release_pool();
    wait_dma(4'b0001);
    expect_equal("write error", error_seen[0], 0);
    compare(0, write_local, 1, write_remote, (MEM_TAGS + 1) * 4096);
  endtask

  // A core reset while a frame stages with the tags free, while the frame after the pool
  // stages, and while it waits for its tag. The staging stops, the frame posts no header and
  // takes no tag, and a pool write afterwards needs every slot again.
  task automatic test_core_reset_staging();
    int first, beats, spare, n;
    logic [31:0] pool_local;
    fill(0, 32'h0010_0000, 8192, 141);
    for (int round = 0; round < 3; round++) begin
      pool_local = 32'h0010_0000 + 32'(round) * 32'h0010_0000;
      first = write_headers;
      beats = staged_beats;
      n     = 0;
      if (round == 0) begin
        start_dma(0, 0, 32'h0010_0000, 32'h0060_0000, 8192);
        while (staged_beats - beats < 200 && n < 5000) begin
          tick();
          n++;
        end
        if (staged_beats - beats < 200) fail("first frame not staging");
      end else begin
        hold_pool(1, pool_local, 32'h0068_0000, POOL_FRAMES, 142 + round, spare);
        if (round == 1) begin
          while (slot_fill(spare) < 200 && n < 5000) begin
            tick();
            n++;
          end
          if (slot_fill(spare) < 200) fail("frame after the pool not staging");
        end else begin
          wait_staged(spare, pool_local, 142 + round, MEM_TAGS);
          tick(200);
        end
        first = write_headers;
      end
      pulse_core_reset();
      beats = staged_beats;
      tick(1000);
      expect_equal($sformatf("round %0d beats staged after the reset", round), staged_beats - beats, 0);
      expect_equal($sformatf("round %0d write headers after the reset", round), write_headers - first, 0);
      expect_equal($sformatf("round %0d channels busy", round), dma_busy, 0);
      if (!tags_free()) fail($sformatf("round %0d: a tag is busy after the reset", round));
    end

    check_pool(2, 32'h0040_0000, 32'h0070_0000, 145);
  endtask

  // Four channels read 2 KB each across a remote 4 KB boundary, so every frame is 1 KB. Their
  // replies are released together, and a channel that has finished reads again on a freed tag
  // while older replies still wait.
  task automatic test_replies_1k_together();
    localparam int READS = 8;
    logic [31:0] local_addr [5];
    logic [31:0] remote_addr [5];
    int          expected_held, waiting, stale_before, again, n;
    for (int c = 0; c < 5; c++) begin
      local_addr[c]  = 32'h0030_0200 + 32'(c) * 32'h1000;
      remote_addr[c] = 32'h0080_0C00 + 32'(c) * 32'h1_0000;
      fill(1, remote_addr[c], 2048, 150 + c);
      fill(0, local_addr[c], 2048, 160 + c);
    end
    stale_before  = stale_seen;
    expected_held = READS < MEM_TAGS ? READS : MEM_TAGS;
    hold_responses = 1;
    for (int c = 0; c < 4; c++) start_dma(c, 1, local_addr[c], remote_addr[c], 2048);
    wait_held(expected_held);
    tick(300);
    expect_equal("replies withheld", held.size(), expected_held);
    foreach (held[i]) expect_equal("reply beats", held[i].hdr[31:20], 128);
    if (fault == "tag_swap" && held.size() >= 2) begin
      logic [TAG_W-1:0] tag;
      tag = hdr_tag(held[0].hdr);
      held[0].hdr[8 +: TAG_W] = held[1].hdr[8 +: TAG_W];
      held[1].hdr[8 +: TAG_W] = tag;
    end
    hold_responses = 0;
    $display("     replies_1k_together: %0d replies of 1 KB released in cycle %0d", held.size(), cycle);
    release_responses();

    // a read reissued on a freed tag
    again = -1;
    n     = 0;
    while (again < 0 && n < 20_000) begin
      for (int c = 0; c < 4; c++) if (done_seen[c] && again < 0) again = c;
      if (again < 0) tick();
      n++;
    end
    if (again < 0) begin
      fail("no channel finished");
      return;
    end
    expect_equal($sformatf("channel %0d error", again), error_seen[again], 0);
    compare(1, remote_addr[again], 0, local_addr[again], 2048);
    waiting = to_initiator.size() + int'(rx_a_header || rx_a_data);
    start_dma(again, 1, local_addr[4], remote_addr[4], 1024);
    $display("     replies_1k_together: channel %0d reads again with %0d replies still waiting",
             again, waiting);
    if (waiting == 0) fail("no reply left waiting when the tag was reissued");

    wait_dma(4'b1111);
    expect_equal("errors", error_seen, 0);
    for (int c = 0; c < 4; c++) begin
      if (c != again) begin
        expect_equal($sformatf("channel %0d frames", c), dma_frames_done[c], 2);
        compare(1, remote_addr[c], 0, local_addr[c], 2048);
      end
    end
    expect_equal("frames of the reissued read", dma_frames_done[again], 1);
    compare(1, remote_addr[4], 0, local_addr[4], 1024);
    expect_equal("stale replies", stale_seen - stale_before, 0);
    expect_equal("local commands crossing 4 KB", u_mem_a.write_boundary_errors, 0);
  endtask

  // A channel that cannot act must not hold back one that can. First a read channel waits for
  // a tag while a write channel wants to stage its next frame into a free slot, and the write
  // must stage without a tag being freed. Then a write channel waits for a slot while a read
  // channel has a free tag for its second frame, which must go out at once.
  localparam int STAGE_BOUND = 2000;

  task automatic test_pick_skips_blocked_channels();
    logic [31:0] read_local = 32'h0020_0000, read_remote = 32'h0050_0000;
    logic [31:0] write_local = 32'h0010_0000, write_remote = 32'h0060_0000;
    int          first, beats, n, start, grants, leaves;
    fill(1, read_remote, (MEM_TAGS + 1) * 4096, 171);
    fill(0, write_local, 8192, 172);
    hold_responses = 1;
    start_dma(1, 1, read_local, read_remote, (MEM_TAGS + 1) * 4096);
    n = 0;
    while (tags_held() < MEM_TAGS && n < 5000) begin
      tick();
      n++;
    end
    expect_equal("memory tags held by reads", tags_held(), MEM_TAGS);

    // first write frame stages and waits for a tag
    first = write_headers;
    beats = staged_beats;
    start_dma(0, 0, write_local, write_remote, 8192);
    n = 0;
    while (staged_beats - beats < 512 && n < STAGE_BOUND) begin
      tick();
      n++;
    end
    expect_equal("beats of the first write frame", staged_beats - beats, 512);
    wait_held(MEM_TAGS);
    expect_equal("pick pointer while the staged frame waits", u_initiator.rr_next, 1);
    grants = stage_grant_cycle.size();
    leaves = staged_tag_cycle.size();
    release_responses(1);
    n = 0;
    while (write_headers == first && n < 2000) begin
      tick();
      n++;
    end
    expect_equal("write headers on the freed tag", write_headers - first, 1);

    // second write frame stages while the read still waits
    beats = staged_beats;
    start = cycle;
    n     = 0;
    while (staged_beats - beats < 512 && n < STAGE_BOUND) begin
      tick();
      n++;
    end
    $display("     pick_skips_blocked_channels: %0d beats of the second frame staged in %0d cycles",
             staged_beats - beats, cycle - start);
    if (staged_beats - beats < 512)
      fail($sformatf("second write frame staged %0d of 512 beats in %0d cycles while a read waits for a tag",
                     staged_beats - beats, STAGE_BOUND));
    else if (stage_grant_cycle.size() > grants && staged_tag_cycle.size() > leaves)
      expect_equal("cycles from the first frame leaving the engine to the next grant",
                   stage_grant_cycle[grants] - staged_tag_cycle[leaves], 1);
    expect_equal("memory tags held while the second frame stages", tags_held(), MEM_TAGS);

    release_pool();
    wait_dma(4'b0011);
    expect_equal("errors", error_seen[1:0], 0);
    compare(0, write_local, 1, write_remote, 8192);
    compare(1, read_remote, 0, read_local, (MEM_TAGS + 1) * 4096);

    // every slot held by the framer, tags free, a read of two frames on channel 2
    fill(0, 32'h0030_0000, (TX_SLOTS + 1) * 4096, 173);
    fill(1, 32'h0058_0000, 8192, 174);
    hold_slots = 1;
    first = write_headers;
    start_dma(0, 0, 32'h0030_0000, 32'h0068_0000, (TX_SLOTS + 1) * 4096);
    n = 0;
    while (!(write_headers - first == TX_SLOTS && tags_held() == 0) && n < 40_000) begin
      tick();
      n++;
    end
    tick(200);
    expect_equal("write headers with every slot held", write_headers - first, TX_SLOTS);
    expect_equal("slots held", $countones(slot_held), TX_SLOTS);
    begin
      int posted = request_log.size();
      start_dma(2, 1, 32'h0028_0000, 32'h0058_0000, 8192);
      wait_requests(posted + 2, 500);
      if (request_log.size() - posted != 2) begin
        fail($sformatf("%0d of 2 read frames issued while a write waits for a slot",
                       request_log.size() - posted));
      end else begin
        expect_equal("first request", hdr_cmd(request_log[posted]), CMD_READ);
        expect_equal("second request", hdr_cmd(request_log[posted + 1]), CMD_READ);
        $display("     pick_skips_blocked_channels: second read frame issued %0d cycles after the first",
                 request_cycle_log[posted + 1] - request_cycle_log[posted]);
      end
    end
    release_slots();
    wait_dma(4'b0101);
    expect_equal("errors", error_seen, 0);
    compare(0, 32'h0030_0000, 1, 32'h0068_0000, (TX_SLOTS + 1) * 4096);
    compare(1, 32'h0058_0000, 0, 32'h0028_0000, 8192);
  endtask

  // STAGING AND THE GENERATION

  function automatic int busy_memory_tags();
    int n = 0;
    for (int t = 0; t < MEM_TAGS; t++) n += int'(u_initiator.tag_state[t] == 2'd1);
    return n;
  endfunction

  // Offset 0 puts the initiator's generation change in the cycle after the last staged beat,
  // the first cycle in which the frame asks for its tag.
  localparam int LOSS_SWEEP = 3;

  task automatic test_link_loss_as_staging_ends();
    logic [31:0] local_addr = 32'h0010_0000, remote_addr = 32'h0060_0000;
    fill(0, local_addr, 4096, 181);
    for (int offset = -LOSS_SWEEP; offset <= LOSS_SWEEP; offset++) begin
      int          beats, done_before, headers_before, target, n;
      bit          offered, tag_busy;
      logic [7:0]  gen_before;
      beats          = staged_beats;
      done_before    = done_count[0];
      headers_before = write_hdr_log.size();
      gen_before     = generation;
      start_dma(0, 0, local_addr, remote_addr, 4096);
      n = 0;
      while (staged_beats == beats && n < 2000) begin
        tick();
        n++;
      end
      if (staged_beats == beats) begin
        fail($sformatf("offset %0d: frame not staging", offset));
        return;
      end

      // Local reads stream a beat a cycle, so the last beat is due 511 cycles after the first.
      target = first_beat_cycle + 511 + offset;
      while (cycle < target) tick();
      pulse_link_down();

      offered  = 0;
      tag_busy = 0;
      for (int i = 0; i < 600; i++) begin
        if (generation != gen_before) begin
          offered  |= ini_tx_valid;
          tag_busy |= busy_memory_tags() != 0;
        end
        tick();
      end
      expect_equal($sformatf("offset %0d: staged beats", offset), last_beat_cycle - first_beat_cycle, 511);
      expect_equal($sformatf("offset %0d: generation change after the last beat", offset),
                   gen_change_cycle - last_beat_cycle, offset + 1);
      expect_equal($sformatf("offset %0d: generation", offset), generation, 8'(gen_before + 8'd1));
      if (offered) fail($sformatf("offset %0d: header offered in the new generation", offset));
      if (tag_busy) fail($sformatf("offset %0d: memory tag busy in the new generation", offset));
      for (int i = headers_before; i < write_hdr_log.size(); i++)
        if (hdr_gen(write_hdr_log[i]) != gen_before)
          fail($sformatf("offset %0d: write header of generation %0d taken", offset,
                         hdr_gen(write_hdr_log[i])));
      expect_equal($sformatf("offset %0d: channel 0 completions", offset), done_count[0] - done_before, 1);
      expect_equal($sformatf("offset %0d: channel 0 error", offset), error_seen[0], 1);
      expect_equal($sformatf("offset %0d: channel 0 busy", offset), dma_busy[0], 0);
      expect_equal($sformatf("offset %0d: slots in use", offset), u_initiator.slot_busy, 0);
      link_return();
    end
    $display("     link_loss_as_staging_ends: generation change from %0d to %0d cycles after the last staged beat",
             1 - LOSS_SWEEP, 1 + LOSS_SWEEP);

    check_pool(0, 32'h0040_0000, 32'h0078_0000, 182);
  endtask

  // The framer stalls, so the staged frame's header waits in the post queue with its tag
  // when the link is lost. The slot must come back without a return from the framer.
  task automatic test_posted_slot_returns_at_link_loss();
    logic [31:0] local_addr = 32'h0010_0000, remote_addr = 32'h0060_0000;
    int          first, returns, spare, n;
    bit          offered;
    logic [7:0]  gen_before;
    fill(0, local_addr, 4096, 191);
    first = write_headers;
    stall_initiator_tx = 1;
    tick(2);
    start_dma(0, 0, local_addr, remote_addr, 4096);
    n = 0;
    while (!ini_tx_valid && n < 3000) begin
      tick();
      n++;
    end
    if (!ini_tx_valid) fail("no header offered after the frame was staged");
    tick(50);
    expect_equal("write headers taken while the framer stalls", write_headers - first, 0);
    expect_equal("memory tags busy with the header posted", busy_memory_tags(), 1);
    expect_equal("slots in use with the header posted", $countones(u_initiator.slot_busy), 1);

    gen_before = generation;
    returns    = slot_returns;
    pulse_link_down();
    stall_initiator_tx = 0;
    offered = 0;
    for (int i = 0; i < 300; i++) begin
      offered |= ini_tx_valid;
      tick();
    end
    expect_equal("generation", generation, 8'(gen_before + 8'd1));
    if (offered) fail("header of the old generation offered after the link loss");
    expect_equal("slot returns by the framer", slot_returns - returns, 0);
    expect_equal("slots in use after the link loss", u_initiator.slot_busy, 0);
    expect_equal("write headers taken", write_headers - first, 0);
    expect_equal("channel 0 completions", done_count[0], 1);
    expect_equal("channel 0 error", error_seen[0], 1);
    link_return();

    // nine frames, responses and returned slots withheld
    hold_pool(1, 32'h0020_0000, 32'h0068_0000, MEM_TAGS + 1, 192, spare);
    wait_staged(spare, 32'h0020_0000, 192, MEM_TAGS);
    $display("     posted_slot_returns_at_link_loss: frame %0d staged into slot %0d with %0d slots held",
             MEM_TAGS + 1, spare, $countones(slot_held));
    release_pool();
    wait_dma(4'b0010);
    expect_equal("write error", error_seen[1], 0);
    expect_equal("frames", dma_frames_done[1], MEM_TAGS + 1);
    compare(0, 32'h0020_0000, 1, 32'h0068_0000, (MEM_TAGS + 1) * 4096);
  endtask

  // Two write channels started in the same cycle, two frames each.
  task automatic test_second_write_waits_for_engine();
    logic [31:0] local_addr [2]  = '{32'h0010_0000, 32'h0020_0000};
    logic [31:0] remote_addr [2] = '{32'h0060_0000, 32'h0068_0000};
    int          grants, starts, tags, headers, first_leaves, posts;
    grants  = stage_grant_owner.size();
    starts  = stage_start_owner.size();
    tags    = staged_tag_cycle.size();
    headers = write_hdr_log.size();
    for (int c = 0; c < 2; c++) begin
      fill(0, local_addr[c], 8192, 201 + c);
      done_seen[c]  = 0;
      error_seen[c] = 0;
      dma_dir[c]         <= 1'b0;
      dma_local_addr[c]  <= local_addr[c];
      dma_remote_addr[c] <= remote_addr[c];
      dma_length[c]      <= 32'd8192;
    end
    tick();
    dma_go <= 4'b0011;
    tick();
    dma_go <= 4'b0000;
    wait_dma(4'b0011);
    expect_equal("errors", error_seen[1:0], 0);
    expect_equal("channel 0 frames", dma_frames_done[0], 2);
    expect_equal("channel 1 frames", dma_frames_done[1], 2);
    compare(0, local_addr[0], 1, remote_addr[0], 8192);
    compare(0, local_addr[1], 1, remote_addr[1], 8192);

    expect_equal("staging grants", stage_grant_owner.size() - grants, 4);
    expect_equal("frames staged", stage_start_owner.size() - starts, 4);
    expect_equal("staged frames given a tag", staged_tag_cycle.size() - tags, 4);
    if (stage_grant_owner.size() - grants < 2 || staged_tag_cycle.size() - tags < 1) return;
    expect_equal("first staging grant", stage_grant_owner[grants], 0);
    expect_equal("second staging grant", stage_grant_owner[grants + 1], 1);
    first_leaves = staged_tag_cycle[tags];
    $display("     second_write_waits_for_engine: channel 1 granted %0d cycles after channel 0, %0d after channel 0's frame left the engine",
             stage_grant_cycle[grants + 1] - stage_grant_cycle[grants],
             stage_grant_cycle[grants + 1] - first_leaves);
    if (stage_grant_cycle[grants + 1] <= first_leaves)
      fail("channel 1 granted before channel 0's frame left the engine");
    for (int i = starts; i < stage_start_owner.size(); i++)
      if (stage_start_owner[i] == 1 && stage_start_cycle[i] <= first_leaves)
        fail("channel 1 staged before channel 0's frame left the engine");

    // every frame posted once
    for (int c = 0; c < 2; c++)
      for (int f = 0; f < 2; f++) begin
        posts = 0;
        for (int i = headers; i < write_hdr_log.size(); i++)
          if (write_hdr_log[i][63:32] == remote_addr[c] + 32'(f * 4096)) posts++;
        expect_equal($sformatf("posts of channel %0d frame %0d", c, f), posts, 1);
      end
    expect_equal("write headers", write_hdr_log.size() - headers, 4);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "write_4k";
    corrupt = $test$plusargs("corrupt");

    tick(5);
    por <= 1'b0;
    tick(5);
    rst <= 1'b0;
    tick(5);
    link_up <= 1'b1;
    tick(5);

    case (test_name)
      "write_4k":          test_write_4k();
      "read_4k":           test_read_4k();
      "all_channels":      test_all_channels();
      "timeout":           test_timeout();
      "retired_tag":       test_timeout();
      "stale_reply":       test_stale_reply();
      "timeout_zero":      test_timeout_zero();
      "link_down_mid":     test_link_down_mid();
      "link_down_issue":   test_link_down_issue();
      "link_down_twice":   test_link_down_twice();
      "mem_abort":         test_mem_abort();
      "bad_request":       test_bad_request();
      "reply_ecc":         test_reply_ecc();
      "write_aborted":     test_write_aborted();
      "target_order":      test_target_order();
      "target_link_down":  test_target_link_down();
      "control":           test_control();
      "core_reset":        test_core_reset();
      "write_tag_after_staging":  test_write_tag_after_staging();
      "write_slot_checks":        test_write_slot_checks();
      "write_stage_error_no_tag": test_write_stage_error_no_tag();
      "write_stage_link_loss":    test_write_stage_link_loss();
      "write_timer_from_header":  test_write_timer_from_header();
      "staged_write_wins_tag":    test_staged_write_wins_tag();
      "control_while_write_waits": test_control_while_write_waits();
      "core_reset_staging":       test_core_reset_staging();
      "replies_1k_together":      test_replies_1k_together();
      "pick_skips_blocked_channels": test_pick_skips_blocked_channels();
      "pick_passes_waiting_read": test_pick_passes_waiting_read();
      "target_reply_slots":       test_target_reply_slots();
      "link_loss_as_staging_ends": test_link_loss_as_staging_ends();
      "posted_slot_returns_at_link_loss": test_posted_slot_returns_at_link_loss();
      "second_write_waits_for_engine": test_second_write_waits_for_engine();
      default:             fail("unknown test");
    endcase

    tick(50);
    if (errors == 0) $display("PASS %s", test_name);
    $finish;
  end

  initial begin
    #200_000_000;
    fail("simulation time limit");
    $finish;
  end

endmodule
