// Initiator: four DMA channels and the control registers sharing eight memory tags and a control tag.
// A write frame stages its payload into a free TX frame buffer slot first and takes its tag only
// when the payload is staged, so a tag is held from the request header to its response.
module c2c_initiator
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        por,
  input  logic        link_up,
  input  logic        link_down,

  // RELEASED RESPONSES FROM FRAMER RX
  input  logic        ini_rsp_valid,
  output logic        ini_rsp_ready,
  input  logic [63:0] ini_rsp_hdr,
  input  logic        ini_rsp_data_valid,
  output logic        ini_rsp_data_ready,
  input  logic [63:0] ini_rsp_data,
  input  logic        ini_rsp_data_last,
  input  logic        ini_rsp_data_ecc_fatal,

  // REQUESTS TO FRAMER TX
  output logic        txbuf_wr_en,
  output logic [3:0]  txbuf_wr_slot,
  output logic [8:0]  txbuf_wr_index,
  output logic [63:0] txbuf_wr_data,
  input  logic        txbuf_free_valid,
  input  logic [3:0]  txbuf_free_slot,
  output logic        ini_tx_valid,
  input  logic        ini_tx_ready,
  output logic [63:0] ini_tx_hdr,
  output logic [3:0]  ini_tx_slot,

  // MEMORY CLIENT PORT
  output logic        ini_mem_cmd_valid,
  input  logic        ini_mem_cmd_ready,
  output logic        ini_mem_cmd_write,
  output logic [24:0] ini_mem_cmd_addr,
  output logic [9:0]  ini_mem_cmd_len,
  output logic        ini_mem_wdata_valid,
  input  logic        ini_mem_wdata_ready,
  output logic [63:0] ini_mem_wdata,
  input  logic        ini_mem_wresp_valid,
  input  logic        ini_mem_wresp_error,
  input  logic        ini_mem_rdata_valid,
  output logic        ini_mem_rdata_ready,
  input  logic [63:0] ini_mem_rdata,
  // Read beats are counted against the frame, which may span two commands.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ini_mem_rdata_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ini_mem_rdata_error,
  input  logic        ini_mem_active,

  // REGISTER BANK
  input  logic [3:0][31:0] dma_local_addr,
  input  logic [3:0][31:0] dma_remote_addr,
  input  logic [3:0][31:0] dma_length,
  input  logic [3:0]       dma_dir,
  input  logic [3:0]       dma_go,
  output logic [3:0]       dma_busy,
  output logic [3:0]       dma_done_set,
  output logic [3:0]       dma_error_set,
  output logic [3:0][31:0] dma_frames_done,
  input  logic [11:0]      ctl_addr,
  input  logic [31:0]      ctl_wdata,
  input  logic [2:0]       ctl_cmd,
  input  logic             ctl_go,
  output logic             ctl_busy,
  output logic             ctl_done_set,
  output logic             ctl_error_set,
  output logic [31:0]      ctl_rdata,
  output logic             ctl_rdata_set,
  input  logic [31:0]      timeout_cycles,
  output logic [7:0]       generation,

  output logic        reinit_timeout,
  output logic        cnt_timeout,
  output logic        cnt_stale
);

  localparam int TAGS     = MEM_TAGS + 1;
  localparam int CHANNELS = 4;
  localparam int POSTS    = 16;
  localparam logic [2:0] OWNER_CTL = 3'd4;

  typedef enum logic [1:0] { FREE, BUSY, RETIRED } tag_state_t;
  typedef enum logic [2:0] { A_ACCEPT, A_DISCARD, A_RELEASE, A_RETIRE, A_CLEAR, A_ALLOCATE, A_POST, A_STAGE }
    action_t;

  // GENERATION
  // Kept by power-on reset only. It advances when link_up falls and when a core reset ends.
  // link_down pulses again when rx_bonded falls after link_up has fallen, as at the peer's re-init,
  // whose bond bit turns 0 before its lane restart reaches us. That pulse finds no command
  // outstanding and is not counted, so one loss advances the generation once.
  // The link state is taken through a register, because link_up is logic of three bond
  // flops and reached every issue and abort decision in one cycle. The framer TX still
  // sees it at once, and discards a header it takes in the cycle of the loss.
  logic link_up_r, link_down_r;
  logic rst_q;
  logic link_up_q;
  logic gen_change;

  always_ff @(posedge clk) begin
    link_up_r   <= link_up && !rst;
    link_down_r <= link_down && !rst;
  end

  assign gen_change = link_down_r && link_up_q && !rst;

  always_ff @(posedge clk) begin
    rst_q     <= rst;
    link_up_q <= link_up_r && !rst;
    if (por)                               generation <= '0;
    else if ((rst_q && !rst) || gen_change) generation <= generation + 8'd1;
  end

  // TAG TABLE
  tag_state_t        tag_state [TAGS];
  logic [2:0]        tag_owner [TAGS];
  logic              tag_write [TAGS];       // memory write frame
  logic [3:0]        tag_cmd   [TAGS];
  logic [9:0]        tag_len   [TAGS];
  logic [24:0]       tag_local [TAGS];       // local word address of a read frame
  logic [31:0]       tag_timer [TAGS];
  logic [TAGS-1:0]   tag_expired;
  logic [TAGS-1:0]   tag_timed;              // TIMEOUT was not 0 at allocation
  logic [TX_SLOTS-1:0] slot_held;            // TX buffer slot taken by the framer and not yet returned

  // COMMIT STAGE REGISTER
  typedef struct packed {
    logic        valid;
    action_t     action;
    logic [3:0]  tag;          // the TX buffer slot for A_STAGE
    logic        staged;       // A_ALLOCATE of a staged write frame's tag
    logic [2:0]  owner;
    logic        rsp_ok;       // response status OK
    logic        rsp_data;     // response carries beats
    logic [9:0]  rsp_beats;
    logic [31:0] rsp_word;     // control response data
    logic        write;
    logic [3:0]  cmd;
    logic [9:0]  len;
    logic [31:0] local_addr;
    logic [31:0] remote_addr;
    logic [31:0] bytes;
  } commit_t;

  commit_t commit, lookup;

  // Lookup sees the table with the commit stage's write applied.
  function automatic tag_state_t seen_state(input logic [3:0] t, input logic commit_valid,
                                            input logic [3:0] commit_tag, input action_t action,
                                            input tag_state_t stored);
    if (commit_valid && commit_tag == t) begin
      case (action)
        A_ACCEPT:            return FREE;
        A_RETIRE:            return RETIRED;
        A_ALLOCATE:          return BUSY;
        default:             return stored;
      endcase
    end
    return stored;
  endfunction

  // Bytes left, up to the next remote 4 KB boundary.
  function automatic logic [12:0] frame_bytes(input logic [31:0] left, input logic [11:0] remote_offset);
    logic [12:0] room;
    room = 13'd4096 - {1'b0, remote_offset};
    return left > {19'd0, room} ? room : left[12:0];
  endfunction

  // Beats up to the next local 4 KB boundary.
  function automatic logic [9:0] first_beats(input logic [8:0] page_offset, input logic [9:0] beats);
    logic [9:0] room;
    room = 10'd512 - {1'b0, page_offset};
    return beats < room ? beats : room;
  endfunction

  // DMA CHANNELS
  logic [CHANNELS-1:0]       ch_busy, ch_error, ch_dir;
  logic [CHANNELS-1:0][31:0] ch_local, ch_remote, ch_left, ch_frames;
  logic [CHANNELS-1:0]       ch_more;              // ch_left is not 0
  logic [CHANNELS-1:0][12:0] ch_frame;             // bytes of the channel's next frame
  logic [CHANNELS-1:0][4:0]  ch_out;               // frames issued and not yet finished
  logic [CHANNELS-1:0]       ch_want;
  logic [CHANNELS-1:0]       ch_can_act;           // wants a frame and has what it needs now
  logic [CHANNELS-1:0]       ch_issued;

  // CONTROL REQUESTER
  logic        ctl_pending;
  logic [2:0]  ctl_command;
  logic [11:0] ctl_address;
  logic [31:0] ctl_data;

  // WRITE ENGINE
  // Reads one frame of local SDRAM into a free TX buffer slot, then takes a tag for it and posts
  // its header. A frame that fails to stage ends without a tag.
  typedef enum logic [2:0] { E_IDLE, E_CMD, E_DATA, E_TAG, E_RELEASE } engine_t;
  engine_t     engine;
  logic [3:0]  engine_slot;
  logic [2:0]  engine_owner;
  logic [24:0] engine_local;
  logic [31:0] engine_remote;
  logic [8:0]  engine_index;
  logic [7:0]  engine_gen;
  logic        engine_error;
  logic [9:0]  engine_len;            // frame beats
  logic [9:0]  engine_cmd_len;        // beats of the command on offer
  logic [9:0]  engine_rest;           // beats for a second command past a local 4 KB boundary

  // RESPONSE ROUTER
  // Beats of an accepted READ_REPLY go to local SDRAM; any other beats are drained.
  typedef enum logic [2:0] { R_IDLE, R_CMD, R_DATA, R_DRAIN } router_t;
  router_t     router;
  logic [9:0]  router_left;
  logic [24:0] router_local;
  logic [9:0]  router_cmd_len;
  logic [9:0]  router_rest;
  logic [2:0]  router_owner;
  logic        router_error;
  logic        router_cmd, select_router, engine_offered;

  // LOCAL WRITES WAITING FOR THEIR WRITE RESPONSE
  logic [2:0]  wresp_owner [8];
  logic [7:0]  wresp_error;
  logic [7:0]  wresp_final;           // last local write of its frame
  logic        wresp_carry;           // error of an earlier write of the same frame
  logic [3:0]  wresp_head, wresp_tail;
  logic [3:0]  wresp_count;

  // POSTED REQUEST HEADERS
  logic [63:0] post_hdr [POSTS];
  logic [3:0]  post_slot [POSTS];
  logic [4:0]  post_head, post_tail;
  logic [4:0]  post_count;
  logic        post_push_s2;

  // TX BUFFER SLOTS
  // A slot is in use from the issue of its write frame until the framer returns it, or until the
  // frame ends without being posted.
  logic [TX_SLOTS-1:0] slot_posted;
  logic [TX_SLOTS-1:0] slot_busy;
  logic [3:0]          pick_slot;
  logic                pick_slot_valid;

  // MEMORY PORT ABORT
  logic mem_active_q, mem_abort;
  assign mem_abort = mem_active_q && !ini_mem_active;

  // LOOKUP STAGE
  // The reserved header bit is not checked, because the framer RX already drops frames
  // with a bad header.
  /* verilator lint_off UNUSEDSIGNAL */
  frame_hdr_t rsp_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       take_rsp, take_release, take_timeout, take_tag, take_issue;
  logic       tag_req;
  logic [3:0] expired_tag;
  logic       any_expired;
  logic       release_req;
  logic [2:0] rr_next;          // round-robin start channel
  logic [2:0] pick_channel;
  logic       pick_valid;
  logic [3:0] pick_tag;
  logic       pick_tag_valid;
  logic       ctl_can_issue;
  logic [CHANNELS-1:0] grant_mask;

  assign rsp_hdr = frame_hdr_t'(ini_rsp_hdr);

  always_comb begin
    any_expired = 1'b0;
    expired_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (tag_expired[t]) begin
        any_expired = 1'b1;
        expired_tag = 4'(t);
      end
    end
  end

  // A channel already in the commit stage is masked so it is not granted twice.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      grant_mask[c] = commit.valid && (commit.action == A_ALLOCATE || commit.action == A_STAGE) &&
                      commit.owner == 3'(c);
  end

  always_comb begin
    pick_tag_valid = 1'b0;
    pick_tag       = '0;
    for (int t = MEM_TAGS - 1; t >= 0; t--) begin
      if (seen_state(4'(t), commit.valid, commit.tag, commit.action, tag_state[t]) == FREE) begin
        pick_tag_valid = 1'b1;
        pick_tag       = 4'(t);
      end
    end
  end

  always_comb begin
    slot_busy = slot_held | slot_posted;
    if (engine != E_IDLE)                               slot_busy[engine_slot] = 1'b1;
    if (commit.valid && commit.action == A_STAGE)       slot_busy[commit.tag]  = 1'b1;
    pick_slot_valid = 1'b0;
    pick_slot       = '0;
    for (int s = TX_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        pick_slot_valid = 1'b1;
        pick_slot       = 4'(s);
      end
    end
  end

  // A channel that cannot act now is passed over, so a read waiting for a tag never holds back
  // the staging of another channel's write, which needs a slot but no tag.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      ch_can_act[c] = ch_want[c] && !grant_mask[c] && (ch_dir[c] ? pick_tag_valid : pick_slot_valid);
  end

  always_comb begin
    pick_valid   = 1'b0;
    pick_channel = '0;
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (ch_can_act[(32'(rr_next) + 32'(i)) % CHANNELS]) begin
        pick_valid   = 1'b1;
        pick_channel = 3'((32'(rr_next) + 32'(i)) % CHANNELS);
      end
    end
  end

  assign ctl_can_issue = ctl_pending && link_up_r &&
                         !(commit.valid && commit.owner == OWNER_CTL &&
                           (commit.action == A_ALLOCATE || commit.action == A_POST)) &&
                         (ctl_command == CMD_REINIT[2:0] || ctl_command == CMD_REMOTE_RESET[2:0] ||
                          seen_state(CTL_TAG, commit.valid, commit.tag, commit.action,
                                     tag_state[CTL_TAG]) == FREE);

  // One event a cycle: response, then release, then timeout, then a staged frame's tag, then issue.
  // A staged frame therefore takes a freed tag ahead of a waiting read.
  assign take_rsp     = !gen_change && ini_rsp_valid && router == R_IDLE && wresp_count < 4'd6 &&
                        !(commit.valid && (commit.action == A_ACCEPT || commit.action == A_DISCARD));
  assign take_release = !gen_change && !take_rsp && release_req;
  assign take_timeout = !gen_change && !take_rsp && !release_req && any_expired;
  assign take_tag     = !gen_change && !take_rsp && !release_req && !any_expired && tag_req && pick_tag_valid;
  assign take_issue   = !gen_change && !take_rsp && !release_req && !any_expired && !take_tag &&
                        (ctl_can_issue || pick_valid);

  assign ini_rsp_ready = take_rsp && !rst;

  // FRAME SIZE OF THE PICKED CHANNEL
  // A frame ends at the next 4 KB boundary of the remote address. Its local side is split
  // into two memory commands where it crosses a local boundary. Each channel's next frame size
  // is kept in a register, which is current whenever the channel can be picked.
  logic [31:0] pick_local, pick_remote, pick_bytes;

  assign pick_local  = ch_local[pick_channel[1:0]];
  assign pick_remote = ch_remote[pick_channel[1:0]];
  assign pick_bytes  = {19'd0, ch_frame[pick_channel[1:0]]};

  // RESPONSE MATCH
  logic       rsp_match;
  logic       rsp_known;
  logic [3:0] rsp_tag;
  logic       rsp_has_data;
  logic [1:0] expect_cls;
  logic [3:0] expect_cmd;

  // Tags above the control tag are never sent. Such a response is looked up as the control tag
  // and then discarded, so the table needs no entries for them.
  assign rsp_known    = rsp_hdr.tag <= CTL_TAG;
  assign rsp_tag      = rsp_hdr.tag[3] ? CTL_TAG : rsp_hdr.tag;
  assign expect_cls   = rsp_tag == CTL_TAG ? CLS_CTL_RSP : CLS_MEM_RSP;
  assign expect_cmd   = tag_cmd[rsp_tag];
  assign rsp_has_data = rsp_hdr.cls == CLS_MEM_RSP && rsp_hdr.cmd == CMD_READ_REPLY &&
                        rsp_hdr.status == ST_OK;
  assign rsp_match    = rsp_known && seen_state(rsp_tag, commit.valid, commit.tag, commit.action,
                                                 tag_state[rsp_tag]) == BUSY &&
                        rsp_hdr.gen == generation && rsp_hdr.cls == expect_cls &&
                        rsp_hdr.cmd == expect_cmd &&
                        (rsp_tag == CTL_TAG || rsp_hdr.length[9:0] == tag_len[rsp_tag]);

  always_comb begin
    lookup        = '0;
    lookup.valid  = take_rsp || take_release || take_timeout || take_tag || take_issue;
    lookup.action = A_CLEAR;

    if (take_rsp) begin
      if (rsp_match) lookup.action = A_ACCEPT;
      else           lookup.action = A_DISCARD;
      lookup.tag       = rsp_tag;
      lookup.owner     = tag_owner[rsp_tag];
      lookup.rsp_ok    = rsp_hdr.status == ST_OK;
      lookup.rsp_data  = rsp_has_data;
      lookup.rsp_beats = rsp_hdr.length[9:0];
      lookup.rsp_word  = rsp_hdr.addr;
      lookup.write     = tag_write[rsp_tag];
      lookup.cmd       = tag_cmd[rsp_tag];
      lookup.local_addr = {4'd0, tag_local[rsp_tag], 3'd0};
      lookup.len       = tag_len[rsp_tag];
    end else if (take_release) begin
      lookup.action = A_RELEASE;
      lookup.owner  = engine_owner;
    end else if (take_timeout) begin
      lookup.tag    = expired_tag;
      lookup.owner  = tag_owner[expired_tag];
      if (seen_state(expired_tag, commit.valid, commit.tag, commit.action,
                     tag_state[expired_tag]) == BUSY)
        lookup.action = A_RETIRE;
    end else if (take_tag) begin
      lookup.action      = A_ALLOCATE;
      lookup.staged      = 1'b1;
      lookup.owner       = engine_owner;
      lookup.tag         = pick_tag;
      lookup.write       = 1'b1;
      lookup.cmd         = CMD_WRITE;
      lookup.len         = engine_len;
      lookup.remote_addr = engine_remote;
    end else if (take_issue) begin
      if (ctl_can_issue) begin
        lookup.owner  = OWNER_CTL;
        lookup.tag    = CTL_TAG;
        lookup.cmd    = {1'b0, ctl_command};
        if (ctl_command == CMD_REINIT[2:0] || ctl_command == CMD_REMOTE_RESET[2:0])
          lookup.action = A_POST;
        else
          lookup.action = A_ALLOCATE;
        lookup.local_addr  = {20'd0, ctl_address};
        lookup.remote_addr = ctl_data;
      end else begin
        if (ch_dir[pick_channel[1:0]]) begin
          lookup.action = A_ALLOCATE;
          lookup.tag    = pick_tag;
        end else begin
          lookup.action = A_STAGE;
          lookup.tag    = pick_slot;
        end
        lookup.owner       = pick_channel;
        lookup.write       = !ch_dir[pick_channel[1:0]];
        lookup.cmd         = ch_dir[pick_channel[1:0]] ? CMD_READ : CMD_WRITE;
        lookup.bytes       = pick_bytes;
        lookup.len         = pick_bytes[12:3];
        lookup.local_addr  = pick_local;
        lookup.remote_addr = pick_remote;
      end
    end
  end

  // COMMIT STAGE
  logic       c_accept, c_discard, c_release, c_retire, c_allocate, c_post, c_stage;
  logic       c_mem;
  frame_hdr_t request_hdr;

  assign c_accept   = commit.valid && commit.action == A_ACCEPT;
  assign c_discard  = commit.valid && commit.action == A_DISCARD;
  assign c_release  = commit.valid && commit.action == A_RELEASE;
  assign c_retire   = commit.valid && commit.action == A_RETIRE;
  assign c_allocate = commit.valid && commit.action == A_ALLOCATE;
  assign c_post     = commit.valid && commit.action == A_POST;
  assign c_stage    = commit.valid && commit.action == A_STAGE;
  assign c_mem      = commit.owner != OWNER_CTL;

  always_comb begin
    request_hdr     = '0;
    request_hdr.tag = commit.tag;
    request_hdr.gen = generation;
    request_hdr.cmd = commit.cmd;
    if (c_mem) begin
      request_hdr.cls    = CLS_MEM_REQ;
      request_hdr.length = {2'd0, commit.len};
      request_hdr.addr   = commit.remote_addr;
    end else begin
      request_hdr.cls    = CLS_CTL_REQ;
      request_hdr.length = commit.local_addr[11:0];
      request_hdr.addr   = commit.remote_addr;
    end
  end

  // Frame results for the channels this cycle.
  logic [CHANNELS-1:0][4:0] ch_finished;
  logic [CHANNELS-1:0]      ch_failed, ch_succeeded;
  logic                     router_finish_error;   // reply ended without a write response
  logic                     wresp_take;

  assign wresp_take = ini_mem_wresp_valid && wresp_count != 0 && ini_mem_active;

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    return (4'(bits[0]) + 4'(bits[1])) + (4'(bits[2]) + 4'(bits[3])) +
           ((4'(bits[4]) + 4'(bits[5])) + (4'(bits[6]) + 4'(bits[7])));
  endfunction

  // Frame ends are gathered as flags and added in a shallow tree, because a chain of
  // conditional increments over the tags and the write-response queue was too slow.
  logic [7:0]                wresp_live;
  logic [CHANNELS-1:0]       end_commit, end_router, end_wresp, end_engine;
  logic [8*CHANNELS-1:0]     end_aborted, end_tags;      // eight flags a channel, flat for Icarus
  logic [CHANNELS-1:0][2:0]  end_single;

  always_comb begin
    for (int e = 0; e < 8; e++)
      wresp_live[e] = 4'(3'(3'(e) - wresp_head[2:0])) < wresp_count;
  end

  always_comb begin
    ch_failed    = '0;
    ch_succeeded = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      end_commit[c] = commit.owner == 3'(c) && !gen_change &&
                      ((c_accept && !(commit.rsp_ok && commit.rsp_data && !commit.write)) ||
                       c_release || c_retire);
      end_router[c] = router_finish_error && router_owner == 3'(c);
      end_wresp[c]  = !mem_abort && wresp_take && wresp_owner[wresp_head[2:0]] == 3'(c) &&
                      wresp_final[wresp_head[2:0]];
      for (int e = 0; e < 8; e++)
        end_aborted[8*c + e] = mem_abort && wresp_live[e] && wresp_owner[e] == 3'(c) && wresp_final[e];

      // Every busy tag ends with an error when the generation changes, and so does a write
      // frame that is staging or waiting for its tag.
      end_engine[c] = gen_change && engine != E_IDLE && engine_gen == generation && engine_owner == 3'(c);
      for (int t = 0; t < MEM_TAGS; t++)
        end_tags[8*c + t] = gen_change && tag_state[t] == BUSY && tag_owner[t] == 3'(c);

      end_single[c]  = (3'(end_commit[c]) + 3'(end_router[c])) + (3'(end_wresp[c]) + 3'(end_engine[c]));
      ch_finished[c] = {2'd0, end_single[c]} +
                       ({1'b0, ones8(end_aborted[8*c +: 8])} + {1'b0, ones8(end_tags[8*c +: 8])});

      if (end_commit[c]) begin
        if (c_accept && commit.rsp_ok) ch_succeeded[c] = 1'b1;
        else                           ch_failed[c]    = 1'b1;
      end
      if (end_router[c] || end_engine[c] || end_aborted[8*c +: 8] != '0 || end_tags[8*c +: 8] != '0)
        ch_failed[c] = 1'b1;
      if (end_wresp[c]) begin
        if (wresp_error[wresp_head[2:0]] || ini_mem_wresp_error || wresp_carry) ch_failed[c]    = 1'b1;
        else                                                                   ch_succeeded[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mem_active_q   <= ini_mem_active;
    reinit_timeout <= 1'b0;
    cnt_timeout    <= 1'b0;
    cnt_stale      <= 1'b0;
    ctl_done_set   <= 1'b0;
    ctl_error_set  <= 1'b0;
    ctl_rdata_set  <= 1'b0;
    dma_done_set   <= '0;
    dma_error_set  <= '0;

    // TIMERS
    // A timer sees the registered state; a commit to the same tag wins.
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] == BUSY && tag_timer[t] != 0) tag_timer[t] <= tag_timer[t] - 32'd1;
      if (tag_state[t] == BUSY && tag_timed[t] && tag_timer[t] == 0 &&
          !(commit.valid && commit.tag == 4'(t)))
        tag_expired[t] <= 1'b1;
    end

    commit <= lookup;
    if (take_issue && !ctl_can_issue) rr_next <= 3'((32'(pick_channel) + 1) % CHANNELS);
    if (take_issue && ctl_can_issue)  ctl_pending <= 1'b0;

    // COMMIT
    if (commit.valid && !gen_change) begin
      case (commit.action)
        A_ACCEPT: begin
          tag_state[commit.tag]   <= FREE;
          tag_expired[commit.tag] <= 1'b0;
          if (!c_mem) begin
            if (commit.rsp_ok) ctl_done_set  <= 1'b1;
            else               begin ctl_error_set <= 1'b1; ctl_done_set <= 1'b1; end
            if (commit.rsp_ok && commit.cmd == CMD_REG_READ) begin
              ctl_rdata     <= commit.rsp_word;
              ctl_rdata_set <= 1'b1;
            end
          end
        end
        A_DISCARD: cnt_stale <= 1'b1;
        A_RETIRE: begin
          tag_state[commit.tag]   <= RETIRED;
          tag_expired[commit.tag] <= 1'b0;
          reinit_timeout          <= 1'b1;
          cnt_timeout             <= 1'b1;
          if (!c_mem) begin ctl_error_set <= 1'b1; ctl_done_set <= 1'b1; end
        end
        A_CLEAR: tag_expired[commit.tag] <= 1'b0;
        A_ALLOCATE: begin
          tag_state[commit.tag]   <= BUSY;
          tag_owner[commit.tag]   <= commit.owner;
          tag_write[commit.tag]   <= commit.write;
          tag_cmd[commit.tag]     <= commit.cmd;
          tag_len[commit.tag]     <= commit.len;
          tag_local[commit.tag]   <= commit.local_addr[27:3];
          tag_timer[commit.tag]   <= timeout_cycles;
          tag_timed[commit.tag]   <= timeout_cycles != 0;
          tag_expired[commit.tag] <= 1'b0;
        end
        A_POST: ctl_done_set <= 1'b1;
        default: ;
      endcase
    end

    // GENERATION CHANGE
    // Both stages are squashed and every tag is free in the new generation.
    if (gen_change) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t]   <= FREE;
        tag_expired[t] <= 1'b0;
      end
      if (tag_state[CTL_TAG] == BUSY || ctl_pending) begin ctl_error_set <= 1'b1; ctl_done_set <= 1'b1; end
      ctl_pending <= 1'b0;
      commit      <= '0;
    end

    // CONTROL REQUESTS
    // Codes above remote reset end at once, because the peer would drop them as malformed.
    if (ctl_go && !ctl_busy) begin
      ctl_command <= ctl_cmd;
      ctl_address <= ctl_addr;
      ctl_data    <= ctl_wdata;
      if (link_up_r && !gen_change && ctl_cmd <= CMD_REMOTE_RESET[2:0]) ctl_pending <= 1'b1;
      else begin ctl_error_set <= 1'b1; ctl_done_set <= 1'b1; end
    end

    // CHANNELS
    for (int c = 0; c < CHANNELS; c++) begin
      ch_out[c] <= ch_out[c] + {4'd0, ch_issued[c]} - ch_finished[c];
      if (ch_succeeded[c]) ch_frames[c] <= ch_frames[c] + 32'd1;
      if (ch_failed[c] || (gen_change && ch_busy[c])) ch_error[c] <= 1'b1;
      if (ch_issued[c]) begin
        ch_left[c]   <= ch_left[c] - commit.bytes;
        ch_local[c]  <= ch_local[c] + commit.bytes;
        ch_remote[c] <= ch_remote[c] + commit.bytes;
        ch_more[c]   <= ch_left[c] != commit.bytes;
        ch_frame[c]  <= frame_bytes(ch_left[c] - commit.bytes, 12'(ch_remote[c] + commit.bytes));
      end

      // A frame of an old generation that is still staging does not hold its channel. The
      // engine drains the beats of its read on its own, and no write frame is picked until it
      // is idle again.
      if (ch_busy[c] && ch_out[c] == 0 && !ch_issued[c] && ch_finished[c] == 0 &&
          (!ch_more[c] || ch_error[c]) &&
          !(lookup.valid && (lookup.action == A_ALLOCATE || lookup.action == A_STAGE) &&
            lookup.owner == 3'(c)) &&
          !(engine != E_IDLE && engine_gen == generation && engine_owner == 3'(c))) begin
        ch_busy[c] <= 1'b0;
        dma_done_set[c] <= 1'b1;
        if (ch_error[c]) dma_error_set[c] <= 1'b1;
      end

      if (dma_go[c] && !ch_busy[c]) begin
        ch_dir[c]    <= dma_dir[c];
        ch_local[c]  <= dma_local_addr[c];
        ch_remote[c] <= dma_remote_addr[c];
        ch_left[c]   <= dma_length[c];
        ch_more[c]   <= dma_length[c] != 0;
        ch_frame[c]  <= frame_bytes(dma_length[c], 12'(dma_remote_addr[c]));
        ch_frames[c] <= '0;
        ch_error[c]  <= 1'b0;
        if (!link_up_r || gen_change || dma_length[c] == 0 || (dma_length[c] & 32'd7) != 0 ||
            (dma_local_addr[c] & 32'd7) != 0 || (dma_remote_addr[c] & 32'd7) != 0 ||
            dma_length[c] > 32'h0100_0000 ||
            {1'b0, dma_local_addr[c]} + {1'b0, dma_length[c]} > 33'h1000_0000 ||
            {1'b0, dma_remote_addr[c]} + {1'b0, dma_length[c]} > 33'h1000_0000) begin
          dma_done_set[c]  <= 1'b1;
          dma_error_set[c] <= 1'b1;
        end else begin
          ch_busy[c] <= 1'b1;
        end
      end
    end

    if (rst) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t] <= FREE;
        tag_timer[t] <= '0;
      end
      tag_timed   <= '0;
      tag_expired <= '0;
      commit      <= '0;
      rr_next     <= '0;
      ctl_pending <= 1'b0;
      ch_busy     <= '0;
      ch_more     <= '0;
      ch_error    <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        ch_out[c]    <= '0;
        ch_frames[c] <= '0;
      end
      mem_active_q <= 1'b0;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      ch_issued[c] = ((c_allocate && !commit.staged) || c_stage) && !gen_change && commit.owner == 3'(c);
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      ch_want[c] = ch_busy[c] && !ch_error[c] && ch_more[c] && link_up_r &&
                   (ch_dir[c] || (engine == E_IDLE && !c_stage));
  end

  assign dma_busy        = ch_busy;
  assign dma_frames_done = ch_frames;
  assign ctl_busy        = ctl_pending || tag_state[CTL_TAG] == BUSY ||
                           (commit.valid && commit.owner == OWNER_CTL &&
                            (commit.action == A_ALLOCATE || commit.action == A_POST));

  // WRITE ENGINE
  logic engine_start;
  assign engine_start = c_stage && !gen_change;
  // The engine waits in E_TAG and E_RELEASE until its request commits, so that a generation
  // change that squashes the commit still finds the frame in the engine.
  assign release_req  = engine == E_RELEASE && engine_gen == generation && !c_release;
  assign tag_req      = engine == E_TAG && engine_gen == generation && !(c_allocate && commit.staged);

  always_ff @(posedge clk) begin
    case (engine)
      E_IDLE: if (engine_start) begin
        engine         <= E_CMD;
        engine_slot    <= commit.tag;
        engine_owner   <= commit.owner;
        engine_local   <= commit.local_addr[27:3];
        engine_remote  <= commit.remote_addr;
        engine_index   <= '0;
        engine_gen     <= generation;
        engine_error   <= 1'b0;
        engine_len     <= commit.len;
        engine_cmd_len <= first_beats(commit.local_addr[11:3], commit.len);
        engine_rest    <= commit.len - first_beats(commit.local_addr[11:3], commit.len);
      end
      E_CMD, E_DATA: begin
        if (engine == E_CMD && ini_mem_cmd_valid && ini_mem_cmd_ready && !select_router) begin
          if (engine_rest != 0) begin
            engine_local   <= {engine_local[24:9] + 16'd1, 9'd0};
            engine_cmd_len <= engine_rest;
            engine_rest    <= '0;
          end else begin
            engine <= E_DATA;
          end
        end
        if (ini_mem_rdata_valid) begin
          engine_index <= engine_index + 9'd1;
          if (ini_mem_rdata_error) engine_error <= 1'b1;
          if (10'(engine_index) == engine_len - 10'd1) begin
            if (ini_mem_rdata_error || engine_error) engine <= E_RELEASE;
            else                                     engine <= E_TAG;
          end
        end
        if (mem_abort || (engine == E_CMD && !ini_mem_active)) engine <= E_RELEASE;
      end
      // A frame of an old generation is dropped, and has already been counted as ended.
      E_TAG: if ((c_allocate && commit.staged && !gen_change) || generation != engine_gen) engine <= E_IDLE;
      E_RELEASE: if ((c_release && !gen_change) || generation != engine_gen) engine <= E_IDLE;
      default: engine <= E_IDLE;
    endcase
    if (rst) engine <= E_IDLE;
  end

  assign txbuf_wr_en    = !rst && (engine == E_CMD || engine == E_DATA) && ini_mem_rdata_valid &&
                          !mem_abort;
  assign txbuf_wr_slot  = engine_slot;
  assign txbuf_wr_index = engine_index;
  assign txbuf_wr_data  = ini_mem_rdata;
  assign ini_mem_rdata_ready = !rst;

  // RESPONSE ROUTER
  logic router_start_write, router_start_drain;

  assign router_start_write = c_accept && !gen_change && commit.rsp_data && c_mem && !commit.write;
  assign router_start_drain = commit.valid && commit.rsp_data &&
                              (gen_change || c_discard || (c_accept && (!c_mem || commit.write)));

  // A command once offered stays until taken, so the router waits behind an offered
  // engine command.
  assign router_cmd    = router == R_CMD;
  assign select_router = router_cmd && !engine_offered;

  always_ff @(posedge clk) begin
    engine_offered <= ini_mem_cmd_valid && !select_router && !ini_mem_cmd_ready;
    if (rst) engine_offered <= 1'b0;
  end

  always_ff @(posedge clk) begin
    router_finish_error <= 1'b0;
    case (router)
      R_IDLE: begin
        router_left    <= commit.rsp_beats;
        router_cmd_len <= first_beats(commit.local_addr[11:3], commit.rsp_beats);
        router_rest    <= commit.rsp_beats - first_beats(commit.local_addr[11:3], commit.rsp_beats);
        router_local   <= commit.local_addr[27:3];
        router_owner <= commit.owner;
        router_error <= 1'b0;
        if (router_start_write && ini_mem_active) router <= R_CMD;
        else if (router_start_write || router_start_drain) router <= R_DRAIN;
        if (router_start_write && !ini_mem_active) router_finish_error <= 1'b1;
      end
      R_CMD: begin
        if (mem_abort || !ini_mem_active) begin
          router              <= R_DRAIN;
          router_left         <= router_cmd_len + router_rest;
          router_finish_error <= 1'b1;
        end else if (select_router && ini_mem_cmd_ready) begin
          router      <= R_DATA;
          router_left <= router_cmd_len;
        end
      end
      R_DATA: begin
        if (mem_abort) begin
          router_finish_error <= 1'b1;
          router_left         <= router_left + router_rest;
          router              <= R_DRAIN;
        end else if (ini_rsp_data_valid && ini_rsp_data_ready) begin
          router_left <= router_left - 10'd1;
          if (ini_rsp_data_ecc_fatal) router_error <= 1'b1;
          if (router_left == 10'd1) begin
            if (router_rest != 0) begin
              router         <= R_CMD;
              router_local   <= {router_local[24:9] + 16'd1, 9'd0};
              router_cmd_len <= router_rest;
              router_rest    <= '0;
            end else begin
              router <= R_IDLE;
            end
          end
        end
      end
      R_DRAIN: if (ini_rsp_data_valid && ini_rsp_data_ready) begin
        router_left <= router_left - 10'd1;
        if (router_left == 10'd1 || ini_rsp_data_last) router <= R_IDLE;
      end
      default: router <= R_IDLE;
    endcase
    if (rst) begin
      router              <= R_IDLE;
      router_finish_error <= 1'b0;
    end
  end

  assign ini_rsp_data_ready = !rst && (router == R_DRAIN ||
                              (router == R_DATA && ini_mem_wdata_ready && ini_mem_active));
  assign ini_mem_wdata_valid = !rst && router == R_DATA && ini_rsp_data_valid && ini_mem_active && !mem_abort;
  assign ini_mem_wdata       = ini_rsp_data;

  // Each local write command waits in the write-response queue after its last beat.
  logic wresp_push;
  assign wresp_push = router == R_DATA && ini_rsp_data_valid && ini_rsp_data_ready &&
                      router_left == 10'd1 && !mem_abort;

  always_ff @(posedge clk) begin
    if (wresp_push) begin
      wresp_owner[wresp_tail[2:0]] <= router_owner;
      wresp_error[wresp_tail[2:0]] <= router_error || ini_rsp_data_ecc_fatal;
      wresp_final[wresp_tail[2:0]] <= router_rest == 0;
      wresp_tail                   <= wresp_tail + 4'd1;
    end
    if (wresp_take) begin
      wresp_head  <= wresp_head + 4'd1;
      wresp_carry <= !wresp_final[wresp_head[2:0]] &&
                     (wresp_carry || wresp_error[wresp_head[2:0]] || ini_mem_wresp_error);
    end
    if (mem_abort) begin
      wresp_head  <= wresp_tail;
      wresp_carry <= 1'b0;
    end
    if (rst) begin
      wresp_head  <= '0;
      wresp_tail  <= '0;
      wresp_carry <= 1'b0;
    end
  end

  assign wresp_count = wresp_tail - wresp_head;

  // MEMORY COMMANDS
  // The reply router has priority, because the framer RX waits on its beats.
  assign ini_mem_cmd_valid = !rst && ini_mem_active && (router_cmd || engine == E_CMD);
  assign ini_mem_cmd_write = select_router;
  assign ini_mem_cmd_addr  = select_router ? router_local : engine_local;
  assign ini_mem_cmd_len   = select_router ? router_cmd_len : engine_cmd_len;

  // REQUEST POSTING
  assign post_push_s2 = !gen_change && (c_allocate || c_post);

  always_ff @(posedge clk) begin
    if (ini_tx_valid && ini_tx_ready) begin
      post_head <= post_head + 5'd1;
      if (ini_tx_hdr[1:0] == CLS_MEM_REQ && ini_tx_hdr[5:2] == CMD_WRITE) begin
        slot_posted[ini_tx_slot] <= 1'b0;
        if (link_up_r) slot_held[ini_tx_slot] <= 1'b1;
      end
    end
    if (txbuf_free_valid) slot_held[txbuf_free_slot] <= 1'b0;

    if (post_push_s2) begin
      post_hdr[post_tail[3:0]]  <= request_hdr;
      post_slot[post_tail[3:0]] <= engine_slot;
      post_tail                 <= post_tail + 5'd1;
      if (commit.staged) slot_posted[engine_slot] <= 1'b1;
    end

    if (gen_change) begin
      post_head   <= '0;
      post_tail   <= '0;
      slot_posted <= '0;
    end
    if (rst) begin
      post_head   <= '0;
      post_tail   <= '0;
      slot_held   <= '0;
      slot_posted <= '0;
    end
  end

  assign post_count   = post_tail - post_head;
  assign ini_tx_valid = !rst && post_count != 0 && !gen_change;
  assign ini_tx_hdr   = post_hdr[post_head[3:0]];
  assign ini_tx_slot  = post_slot[post_head[3:0]];

endmodule
