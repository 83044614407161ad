// Memory engine and traffic meter, sharing the memory port with the subsystem ahead of the speed bridge.
module c2c_mem_engine
  import c2c_board_pkg::*;
#(
  parameter int INIT_DEADLINE = 20000   // core cycles from the end of power-on, 400 us
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        por,

  // BOARD REGISTERS
  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [7:0]  reg_req_offset,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,

  // SUBSYSTEM SIDE
  input  logic        sub_mem_cmd_valid,
  output logic        sub_mem_cmd_ready,
  input  logic        sub_mem_cmd_write,
  input  logic [24:0] sub_mem_cmd_addr,
  input  logic [9:0]  sub_mem_cmd_len,
  input  logic        sub_mem_wdata_valid,
  output logic        sub_mem_wdata_ready,
  input  logic [63:0] sub_mem_wdata,
  output logic        sub_mem_wresp_valid,
  output logic        sub_mem_wresp_error,
  output logic        sub_mem_rdata_valid,
  input  logic        sub_mem_rdata_ready,
  output logic [63:0] sub_mem_rdata,
  output logic        sub_mem_rdata_last,
  output logic        sub_mem_rdata_error,
  output logic        sub_mem_active,

  // SPEED BRIDGE SIDE
  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [24:0] mem_cmd_addr,
  output logic [9:0]  mem_cmd_len,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [63:0] mem_wdata,
  input  logic        mem_wresp_valid,
  input  logic        mem_wresp_error,
  input  logic        mem_rdata_valid,
  output logic        mem_rdata_ready,
  input  logic [63:0] mem_rdata,
  input  logic        mem_rdata_last,
  input  logic        mem_rdata_error,
  input  logic        mem_active
);

  localparam int ORDER_LOG2   = 4;   // response order entries, 16 of each kind
  localparam int READS_AHEAD  = 2;   // two 4 KB reads fill the bridge's read data FIFO
  localparam int WRITES_AHEAD = 4;

  localparam logic [2:0] OP_FILL  = 3'd1;
  localparam logic [2:0] OP_CHECK = 3'd2;
  localparam logic [2:0] OP_READ  = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;

  localparam logic [2:0] CAUSE_RANGE     = 3'd1;
  localparam logic [2:0] CAUSE_ALIGNMENT = 3'd2;
  localparam logic [2:0] CAUSE_ABORTED   = 3'd3;
  localparam logic [2:0] CAUSE_OPERATION = 3'd4;

  localparam logic [7:0] OFFSET_CTRL        = 8'h00;
  localparam logic [7:0] OFFSET_STATUS      = 8'h01;
  localparam logic [7:0] OFFSET_ADDR        = 8'h02;
  localparam logic [7:0] OFFSET_LENGTH      = 8'h03;
  localparam logic [7:0] OFFSET_SEED        = 8'h04;
  localparam logic [7:0] OFFSET_BASE        = 8'h05;
  localparam logic [7:0] OFFSET_DATA_LO     = 8'h06;
  localparam logic [7:0] OFFSET_DATA_HI     = 8'h07;
  localparam logic [7:0] OFFSET_WORDS       = 8'h08;
  localparam logic [7:0] OFFSET_DIFF_BYTES  = 8'h09;
  localparam logic [7:0] OFFSET_FIRST_ADDR  = 8'h0A;
  localparam logic [7:0] OFFSET_FIRST_XOR_L = 8'h0B;
  localparam logic [7:0] OFFSET_FIRST_XOR_H = 8'h0C;
  localparam logic [7:0] OFFSET_SNAPSHOT    = 8'h10;
  localparam logic [7:0] OFFSET_WRITES_LO   = 8'h12;
  localparam logic [7:0] OFFSET_WRITES_HI   = 8'h13;
  localparam logic [7:0] OFFSET_READS_LO    = 8'h14;
  localparam logic [7:0] OFFSET_READS_HI    = 8'h15;
  localparam logic [7:0] OFFSET_CYCLES_LO   = 8'h16;
  localparam logic [7:0] OFFSET_CYCLES_HI   = 8'h17;

  logic flush;

  assign flush = rst_core || !mem_active;

  // FIRST SDRAM INITIALIZATION
  // Power-up value and no reset, so only a new configuration brings the wait back. Until the
  // bridge first reports the port active, the subsystem sees it active and its commands wait,
  // because the first initialization (200 us) would otherwise end them with an error.
  // The wait ends at a deadline of twice the part's figure, counted from the end of power-on
  // and kept through core resets. An SDRAM that is still in reset then has mem_active low, so
  // every waiting command ends with an error instead of stalling the port for good.
  // mem_active comes from the bridge's crossing, which has no value before the resets act, so
  // the hold ends only after por has been seen and has fallen.
  localparam int DEADLINE_W = $clog2(INIT_DEADLINE + 1);

  /* verilator lint_off PROCASSINIT */
  logic                  first_init = 1'b1;
  logic                  por_seen = 1'b0;
  logic [DEADLINE_W-1:0] init_cycles = '0;
  /* verilator lint_on PROCASSINIT */
  logic                  init_expired;

  assign init_expired = init_cycles == DEADLINE_W'(INIT_DEADLINE);

  always_ff @(posedge clk_core) begin
    if (por)                init_cycles <= '0;
    else if (!init_expired) init_cycles <= init_cycles + 1'b1;

    if (por) por_seen <= 1'b1;
    if (por_seen && !por && (mem_active || init_expired)) first_init <= 1'b0;
  end

  assign sub_mem_active = first_init || mem_active;

  // RESPONSE ORDER
  // One bit an entry, set for an engine command, in the order the bridge took the commands.
  logic [(1 << ORDER_LOG2)-1:0] write_order, read_order;
  logic [ORDER_LOG2:0]          write_head, write_tail, read_head, read_tail;
  logic                         order_room;
  logic                         wresp_to_engine, rdata_to_engine;

  assign order_room = write_tail - write_head != (ORDER_LOG2 + 1)'(1 << ORDER_LOG2) &&
                      read_tail - read_head != (ORDER_LOG2 + 1)'(1 << ORDER_LOG2);

  assign wresp_to_engine = write_head != write_tail && write_order[write_head[ORDER_LOG2-1:0]];
  assign rdata_to_engine = read_head != read_tail && read_order[read_head[ORDER_LOG2-1:0]];

  // PORT SHARING
  // The engine takes the port by a register, so an idle engine leaves the subsystem's path
  // combinational. It claims only when the subsystem has no command waiting and no write
  // owing beats, and keeps the port for one command and all its beats.
  logic        engine_owns;
  logic        engine_cmd_valid;
  logic        engine_cmd_write;
  logic [24:0] engine_cmd_addr;
  logic [9:0]  engine_cmd_len;
  logic        engine_write_open;
  logic [63:0] pattern;
  logic        sub_allowed;
  logic [9:0]  sub_beats_left;
  logic        claim;
  logic        cmd_fire, engine_cmd_fire, sub_cmd_fire;
  logic        engine_beat_fire, sub_beat_fire;
  logic        engine_rdata_fire, engine_wresp;

  assign sub_allowed = !engine_owns && !first_init && order_room;

  assign mem_cmd_valid = engine_owns ? engine_cmd_valid : sub_mem_cmd_valid && sub_allowed;
  assign mem_cmd_write = engine_owns ? engine_cmd_write : sub_mem_cmd_write;
  assign mem_cmd_addr  = engine_owns ? engine_cmd_addr : sub_mem_cmd_addr;
  assign mem_cmd_len   = engine_owns ? engine_cmd_len : sub_mem_cmd_len;
  assign sub_mem_cmd_ready = sub_allowed && mem_cmd_ready;

  assign mem_wdata_valid     = engine_owns ? engine_write_open : sub_mem_wdata_valid;
  assign mem_wdata           = engine_owns ? pattern : sub_mem_wdata;
  assign sub_mem_wdata_ready = !engine_owns && mem_wdata_ready;

  assign mem_rdata_ready     = rdata_to_engine || sub_mem_rdata_ready;
  assign sub_mem_rdata_valid = mem_rdata_valid && !rdata_to_engine;
  assign sub_mem_rdata       = mem_rdata;
  assign sub_mem_rdata_last  = mem_rdata_last;
  assign sub_mem_rdata_error = mem_rdata_error;
  assign sub_mem_wresp_valid = mem_wresp_valid && !wresp_to_engine;
  assign sub_mem_wresp_error = mem_wresp_error;

  assign cmd_fire          = mem_cmd_valid && mem_cmd_ready;
  assign engine_cmd_fire   = cmd_fire && engine_owns;
  assign sub_cmd_fire      = cmd_fire && !engine_owns;
  assign engine_beat_fire  = engine_owns && engine_write_open && mem_wdata_ready;
  assign sub_beat_fire     = sub_mem_wdata_valid && sub_mem_wdata_ready;
  assign engine_rdata_fire = mem_rdata_valid && rdata_to_engine;
  assign engine_wresp      = mem_wresp_valid && wresp_to_engine;

  assign claim = !engine_owns && engine_cmd_valid && !sub_mem_cmd_valid && sub_beats_left == 10'd0 &&
                 !first_init && order_room && mem_active;

  always_ff @(posedge clk_core) begin
    if (cmd_fire && mem_cmd_write) write_order[write_tail[ORDER_LOG2-1:0]] <= engine_owns;
    if (cmd_fire && !mem_cmd_write) read_order[read_tail[ORDER_LOG2-1:0]] <= engine_owns;

    if (flush) begin
      write_head     <= '0;
      write_tail     <= '0;
      read_head      <= '0;
      read_tail      <= '0;
      sub_beats_left <= '0;
    end else begin
      if (cmd_fire && mem_cmd_write) write_tail <= write_tail + 1'b1;
      if (cmd_fire && !mem_cmd_write) read_tail <= read_tail + 1'b1;
      if (mem_wresp_valid && write_head != write_tail) write_head <= write_head + 1'b1;
      if (mem_rdata_valid && mem_rdata_ready && mem_rdata_last && read_head != read_tail)
        read_head <= read_head + 1'b1;

      if (sub_cmd_fire && sub_mem_cmd_write) sub_beats_left <= sub_mem_cmd_len;
      else if (sub_beat_fire)                sub_beats_left <= sub_beats_left - 10'd1;
    end
  end

  // PARAMETER REGISTERS
  logic [31:0] ctrl_value;
  logic [27:0] mem_addr;
  logic [28:0] mem_length;
  logic [31:0] mem_seed;
  logic [27:0] mem_base;
  logic [63:0] data_word;

  // OPERATION STATE
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_PREPARE,
    PHASE_RUN
  } phase_t;

  phase_t      phase;
  logic [2:0]  operation;
  logic        busy, done, error;
  logic [2:0]  cause;
  logic        op_write;                // fill or write word
  logic [24:0] issue_addr;
  logic [25:0] issue_left;
  logic [9:0]  engine_beats_left;
  logic [2:0]  reads_out, writes_out;
  logic [24:0] pattern_word;             // word whose pattern is generated next
  logic [24:0] pattern_at;               // word whose pattern is held in pattern
  logic [25:0] words;
  logic [31:0] diff_bytes;
  logic        first_valid;
  logic [24:0] first_word;
  logic [63:0] first_xor;

  // Compare pipeline
  logic        diff_valid;
  logic [63:0] diff;
  logic [24:0] diff_word;
  logic        flags_valid;
  logic [7:0]  flags;

  // Start checks
  logic [29:0] range_end;
  logic        range_bad;
  logic        aligned;
  logic        fill_or_check;

  assign range_end     = {2'b00, mem_addr} + {1'b0, mem_length};
  assign fill_or_check = operation == OP_FILL || operation == OP_CHECK;
  assign range_bad     = mem_length == '0 || mem_length[2:0] != 3'd0 || range_end > 30'h1000_0000;
  assign aligned       = mem_addr[2:0] == 3'd0 && mem_base[2:0] == 3'd0;

  // Next command: up to 512 beats, never across a 4 KB boundary
  logic [9:0] to_boundary;
  logic [9:0] next_len;
  logic       may_issue;

  assign to_boundary = 10'd512 - {1'b0, issue_addr[8:0]};
  assign next_len    = issue_left < {16'd0, to_boundary} ? issue_left[9:0] : to_boundary;
  assign may_issue   = phase == PHASE_RUN && !engine_owns && !engine_cmd_valid && issue_left != '0 &&
                       (op_write ? writes_out != 3'(WRITES_AHEAD) : reads_out != 3'(READS_AHEAD));

  // Pattern word of the next beat, generated one word ahead
  logic [63:0] pattern_next;
  logic        pattern_advance;

  assign pattern_next    = c2c_mem_pattern_word(mem_seed, mem_base[27:3], pattern_word);
  assign pattern_advance = phase == PHASE_PREPARE ||
                           (operation == OP_FILL && engine_beat_fire) ||
                           (operation == OP_CHECK && engine_rdata_fire);

  logic finished;
  logic aborted;

  assign finished = phase == PHASE_RUN && issue_left == '0 && !engine_cmd_valid && !engine_write_open &&
                    reads_out == '0 && writes_out == '0 && !diff_valid && !flags_valid;
  assign aborted  = phase == PHASE_RUN && !mem_active && !first_init;

  // Register request decode
  logic request;
  logic start;
  logic parameter_write;

  assign reg_req_ready   = !rst_core;
  assign request         = reg_req_valid && reg_req_ready;
  assign parameter_write = reg_req_offset == OFFSET_CTRL ||
                           (reg_req_offset >= OFFSET_ADDR && reg_req_offset <= OFFSET_DATA_HI);
  assign start           = request && reg_req_write && reg_req_offset == OFFSET_CTRL && !busy &&
                           reg_req_wdata[2:0] != 3'd0;

  // ENGINE
  always_ff @(posedge clk_core) begin
    // Start
    if (start) begin
      busy        <= 1'b1;
      done        <= 1'b0;
      error       <= 1'b0;
      cause       <= '0;
      words       <= '0;
      diff_bytes  <= '0;
      first_valid <= 1'b0;
      operation   <= reg_req_wdata[2:0];
      phase       <= PHASE_START;
    end

    case (phase)
      PHASE_START: begin
        op_write       <= operation == OP_FILL || operation == OP_WRITE;
        issue_addr     <= mem_addr[27:3];
        issue_left     <= fill_or_check ? mem_length[28:3] : 26'd1;
        pattern_word   <= mem_addr[27:3];
        if (operation == OP_WRITE) pattern <= data_word;
        if (fill_or_check) phase <= PHASE_PREPARE;
        else               phase <= PHASE_RUN;
        if (operation > OP_WRITE) begin
          cause <= CAUSE_OPERATION;
          phase <= PHASE_IDLE;
        end else if (!aligned) begin
          cause <= CAUSE_ALIGNMENT;
          phase <= PHASE_IDLE;
        end else if (fill_or_check && range_bad) begin
          cause <= CAUSE_RANGE;
          phase <= PHASE_IDLE;
        end
      end

      PHASE_PREPARE: phase <= PHASE_RUN;

      default: ;
    endcase

    if (phase == PHASE_START &&
        (operation > OP_WRITE || !aligned || (fill_or_check && range_bad))) begin
      busy  <= 1'b0;
      done  <= 1'b1;
      error <= 1'b1;
    end

    if (pattern_advance) begin
      pattern        <= pattern_next;
      pattern_at     <= pattern_word;
      pattern_word   <= pattern_word + 25'd1;
    end

    // Commands
    if (may_issue) begin
      engine_cmd_valid <= 1'b1;
      engine_cmd_write <= op_write;
      engine_cmd_addr  <= issue_addr;
      engine_cmd_len   <= next_len;
      issue_addr       <= issue_addr + {15'd0, next_len};
      issue_left       <= issue_left - {16'd0, next_len};
    end

    if (claim) engine_owns <= 1'b1;

    if (engine_cmd_fire) begin
      engine_cmd_valid <= 1'b0;
      if (engine_cmd_write) begin
        engine_write_open <= 1'b1;
        engine_beats_left <= engine_cmd_len;
      end else begin
        engine_owns <= 1'b0;
      end
    end

    if (engine_beat_fire) begin
      engine_beats_left <= engine_beats_left - 10'd1;
      if (operation == OP_FILL) words <= words + 26'd1;
      if (engine_beats_left == 10'd1) begin
        engine_write_open <= 1'b0;
        engine_owns       <= 1'b0;
      end
    end

    writes_out <= writes_out + 3'(engine_cmd_fire && engine_cmd_write) - 3'(engine_wresp);
    reads_out  <= reads_out + 3'(engine_cmd_fire && !engine_cmd_write) -
                  3'(engine_rdata_fire && mem_rdata_last);

    // Returned words
    diff_valid <= engine_rdata_fire && operation == OP_CHECK;
    if (engine_rdata_fire) begin
      diff       <= mem_rdata ^ pattern;
      diff_word  <= pattern_at;
    end

    flags_valid <= diff_valid;
    if (diff_valid) begin
      for (int b = 0; b < 8; b++) flags[b] <= diff[8*b +: 8] != 8'd0;
      words <= words + 26'd1;
      if (diff != '0 && !first_valid) begin
        first_valid <= 1'b1;
        first_word  <= diff_word;
        first_xor   <= diff;
      end
    end

    if (flags_valid) diff_bytes <= diff_bytes_next(diff_bytes, flags);

    // End of the operation
    if (finished || aborted) begin
      phase             <= PHASE_IDLE;
      busy              <= 1'b0;
      done              <= 1'b1;
      engine_cmd_valid  <= 1'b0;
      engine_write_open <= 1'b0;
      engine_owns       <= 1'b0;
      reads_out         <= '0;
      writes_out        <= '0;
      if (aborted) begin
        error <= 1'b1;
        cause <= CAUSE_ABORTED;
      end
    end

    // The bridge drops every command it held when the port goes down
    if (flush) begin
      engine_owns       <= 1'b0;
      engine_write_open <= 1'b0;
    end

    if (rst_core) begin
      phase             <= PHASE_IDLE;
      operation         <= '0;
      busy              <= 1'b0;
      done              <= 1'b0;
      error             <= 1'b0;
      cause             <= '0;
      op_write          <= 1'b0;
      issue_left        <= '0;
      engine_cmd_valid  <= 1'b0;
      engine_cmd_write  <= 1'b0;
      engine_beats_left <= '0;
      reads_out         <= '0;
      writes_out        <= '0;
      words             <= '0;
      diff_bytes        <= '0;
      first_valid       <= 1'b0;
      first_word        <= '0;
      first_xor         <= '0;
      diff_valid        <= 1'b0;
      flags_valid       <= 1'b0;
    end
  end

  function automatic logic [31:0] diff_bytes_next(input logic [31:0] count, input logic [7:0] byte_flags);
    logic [3:0]  ones;
    logic [32:0] sum;
    ones = '0;
    for (int b = 0; b < 8; b++) ones = ones + {3'd0, byte_flags[b]};
    sum = {1'b0, count} + {29'd0, ones};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // TRAFFIC METER
  logic [60:0] write_beats, read_beats, write_beats_copy, read_beats_copy;
  logic [63:0] cycles, cycles_copy;
  logic [31:0] snapshot_count;           // this snapshot included
  logic        snapshot;

  assign snapshot = request && !reg_req_write && reg_req_offset == OFFSET_SNAPSHOT;

  always_ff @(posedge clk_core) begin
    cycles <= cycles + 64'd1;
    if (sub_beat_fire) write_beats <= write_beats + 61'd1;
    if (sub_mem_rdata_valid && sub_mem_rdata_ready) read_beats <= read_beats + 61'd1;
    if (snapshot) begin
      write_beats_copy <= write_beats;
      read_beats_copy  <= read_beats;
      cycles_copy      <= cycles;
      snapshot_count   <= snapshot_count + 32'd1;
    end
    if (rst_core) begin
      cycles           <= '0;
      write_beats      <= '0;
      read_beats       <= '0;
      write_beats_copy <= '0;
      read_beats_copy  <= '0;
      cycles_copy      <= '0;
      snapshot_count   <= 32'd1;
    end
  end

  // REGISTER ACCESS
  // Writes of the operation and its parameters are refused while an operation runs, so the
  // engine reads them in place and needs no copy.
  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_known = 1'b1;
    case (reg_req_offset)
      OFFSET_CTRL:        read_value = ctrl_value;
      OFFSET_STATUS:      read_value = {23'd0, mem_active, 1'b0, cause, 1'b0, error, done, busy};
      OFFSET_ADDR:        read_value = {4'd0, mem_addr};
      OFFSET_LENGTH:      read_value = {3'd0, mem_length};
      OFFSET_SEED:        read_value = mem_seed;
      OFFSET_BASE:        read_value = {4'd0, mem_base};
      OFFSET_DATA_LO:     read_value = data_word[31:0];
      OFFSET_DATA_HI:     read_value = data_word[63:32];
      OFFSET_WORDS:       read_value = {6'd0, words};
      OFFSET_DIFF_BYTES:  read_value = diff_bytes;
      OFFSET_FIRST_ADDR:  read_value = {first_valid, 3'd0, first_word, 3'd0};
      OFFSET_FIRST_XOR_L: read_value = first_xor[31:0];
      OFFSET_FIRST_XOR_H: read_value = first_xor[63:32];
      OFFSET_SNAPSHOT:    read_value = snapshot_count;
      OFFSET_WRITES_LO:   read_value = {write_beats_copy[28:0], 3'd0};
      OFFSET_WRITES_HI:   read_value = write_beats_copy[60:29];
      OFFSET_READS_LO:    read_value = {read_beats_copy[28:0], 3'd0};
      OFFSET_READS_HI:    read_value = read_beats_copy[60:29];
      OFFSET_CYCLES_LO:   read_value = cycles_copy[31:0];
      OFFSET_CYCLES_HI:   read_value = cycles_copy[63:32];
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    reg_rsp_valid <= request;
    reg_rsp_error <= 1'b0;
    reg_rsp_rdata <= '0;

    if (request) begin
      if (reg_req_write) begin
        if (!parameter_write || busy) begin
          reg_rsp_error <= 1'b1;
        end else begin
          case (reg_req_offset)
            OFFSET_CTRL:    ctrl_value <= reg_req_wdata;
            OFFSET_ADDR:    mem_addr   <= reg_req_wdata[27:0];
            OFFSET_LENGTH:  mem_length <= reg_req_wdata[28:0];
            OFFSET_SEED:    mem_seed   <= reg_req_wdata;
            OFFSET_BASE:    mem_base   <= reg_req_wdata[27:0];
            OFFSET_DATA_LO: data_word[31:0]  <= reg_req_wdata;
            OFFSET_DATA_HI: data_word[63:32] <= reg_req_wdata;
            default: ;
          endcase
        end
      end else begin
        reg_rsp_rdata <= read_value;
        reg_rsp_error <= !read_known;
      end
    end

    if (engine_rdata_fire && operation == OP_READ) data_word <= mem_rdata;

    if (rst_core) begin
      reg_rsp_valid <= 1'b0;
      ctrl_value    <= '0;
      mem_addr      <= '0;
      mem_length    <= '0;
      mem_seed      <= '0;
      mem_base      <= '0;
      data_word     <= '0;
    end
  end

endmodule
