// Trace capture against a record model: triggers, post count, wrap, mask, overflow, ECC and resets.
module tb_trace;
  import c2c_pkg::*;

  // ENTRY TYPES AND REGISTERS
  localparam logic [3:0] E_RX_BLOCK   = 4'h2;
  localparam logic [3:0] E_TX_BLOCK   = 4'h3;
  localparam logic [3:0] E_RX_HDR_LOW = 4'h4;
  localparam logic [3:0] E_TX_HDR_LOW = 4'h5;
  localparam logic [3:0] E_RX_HDR_HI  = 4'h6;
  localparam logic [3:0] E_TX_HDR_HI  = 4'h7;
  localparam logic [3:0] E_STATE      = 4'h8;
  localparam logic [3:0] E_LOST       = 4'hA;

  localparam logic [6:0] R_CTRL       = 7'h00;
  localparam logic [6:0] R_TRIG_MATCH = 7'h01;
  localparam logic [6:0] R_TRIG_MASK  = 7'h02;
  localparam logic [6:0] R_POST_COUNT = 7'h03;
  localparam logic [6:0] R_STATUS     = 7'h04;
  localparam logic [6:0] R_READ_ADDR  = 7'h05;
  localparam logic [6:0] R_READ_LO    = 7'h06;
  localparam logic [6:0] R_READ_HI    = 7'h07;
  localparam logic [6:0] R_ECC_STATUS = 7'h08;
  localparam logic [6:0] R_TRIG_INDEX = 7'h09;
  localparam logic [6:0] R_TRIG_TIME  = 7'h0A;
  localparam logic [6:0] R_LOST       = 7'h0B;

  localparam int DEPTH = 8192;

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rx_blk_valid = 1'b0;
  logic        rx_blk_ctrl = 1'b0;
  logic [63:0] rx_blk_data = '0;
  logic        rx_blk_bad = 1'b0;
  logic        tx_blk_valid = 1'b0;
  logic        tx_blk_ready = 1'b0;
  logic        tx_blk_ctrl = 1'b0;
  logic [63:0] tx_blk_data = '0;
  logic [7:0]  lane_locked = '0;
  logic [7:0]  lane_qualified = '0;
  logic [7:0]  lane_in_bond = '0;
  logic        rx_bonded = 1'b0;
  logic        tx_up = 1'b0;
  logic        link_up = 1'b0;
  logic        trace_reg_sel = 1'b0;
  logic        trace_reg_write = 1'b0;
  logic [6:0]  trace_reg_addr = '0;
  logic [31:0] trace_reg_wdata = '0;
  logic        trace_reg_rsp_valid;
  logic [31:0] trace_reg_rdata;
  logic        trace_reg_rsp_error;
  logic        cnt_ecc_corrected;
  logic        cnt_ecc_fatal;

  always #10 clk = ~clk;

  c2c_trace dut (.*);

  // UNGATED REFERENCE
  // A second copy with its capture gate held open runs on the same inputs. Its outputs and buffer
  // writes must match the gated copy in every cycle.
  logic        ref_rsp_valid;
  logic [31:0] ref_rdata;
  logic        ref_rsp_error;
  logic        ref_ecc_corrected;
  logic        ref_ecc_fatal;

  c2c_trace reference (
    .clk, .rst, .rx_blk_valid, .rx_blk_ctrl, .rx_blk_data, .rx_blk_bad, .tx_blk_valid, .tx_blk_ready,
    .tx_blk_ctrl, .tx_blk_data, .lane_locked, .lane_qualified, .lane_in_bond, .rx_bonded, .tx_up, .link_up,
    .trace_reg_sel, .trace_reg_write, .trace_reg_addr, .trace_reg_wdata,
    .trace_reg_rsp_valid(ref_rsp_valid),
    .trace_reg_rdata    (ref_rdata),
    .trace_reg_rsp_error(ref_rsp_error),
    .cnt_ecc_corrected  (ref_ecc_corrected),
    .cnt_ecc_fatal      (ref_ecc_fatal)
  );

  initial force reference.capture_on = 1'b1;

  // The bad gate closes one cycle early, in the cycle that writes the last post-trigger entry.
  logic bad_gate = 1'b0;

  initial if ($test$plusargs("bad_gate")) begin
    $display("note: the capture gate closes one cycle early");
    bad_gate = 1'b1;
  end

  always @(negedge clk) begin
    if (bad_gate && dut.buffer_wr_en && dut.write_post && dut.post_left == 13'd1) begin
      force dut.capture_on = 1'b0;
      @(negedge clk);
      release dut.capture_on;
    end
  end

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int unsigned cycle = 0;                // equals the DUT's cycle count in the current cycle

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s: got %h, want %h", what, got, want));
  endfunction

  // RESPONSE TIMING MONITOR
  // Every accepted strobe gets its response exactly one cycle later, and nothing else responds.
  // The testbench itself keeps strobes two cycles apart.
  logic response_due = 1'b0;
  int   corrected_pulses = 0;
  int   fatal_pulses = 0;

  always @(posedge clk) begin
    if (trace_reg_rsp_valid !== response_due)
      fail($sformatf("response valid %b, expected %b", trace_reg_rsp_valid, response_due));
    if (trace_reg_sel && response_due) fail("testbench strobes closer than two cycles");
    response_due <= trace_reg_sel && !rst;
    if (cnt_ecc_corrected === 1'b1) corrected_pulses++;
    if (cnt_ecc_fatal === 1'b1) fatal_pulses++;
    cycle <= rst ? 0 : cycle + 1;
  end

  // LOCKSTEP WITH THE REFERENCE
  int unsigned gated_cycles = 0;
  int unsigned capture_edges = 0;
  int          lockstep_errors = 0;

  always @(negedge clk) begin
    logic [75:0] got;
    logic [75:0] want;
    got  = {trace_reg_rsp_valid, trace_reg_rsp_error, cnt_ecc_corrected, cnt_ecc_fatal,
            trace_reg_rsp_valid ? trace_reg_rdata : 32'd0, 8'd0};
    want = {ref_rsp_valid, ref_rsp_error, ref_ecc_corrected, ref_ecc_fatal,
            ref_rsp_valid ? ref_rdata : 32'd0, 8'd0};
    if (dut.u_buffer.wr_en !== reference.u_buffer.wr_en ||
        (reference.u_buffer.wr_en && {dut.u_buffer.wr_addr, dut.u_buffer.wr_data} !==
                                     {reference.u_buffer.wr_addr, reference.u_buffer.wr_data})) begin
      lockstep_errors++;
      fail($sformatf("buffer write %b %h %h, ungated %b %h %h", dut.u_buffer.wr_en, dut.u_buffer.wr_addr,
                     dut.u_buffer.wr_data, reference.u_buffer.wr_en, reference.u_buffer.wr_addr,
                     reference.u_buffer.wr_data));
    end
    if (got !== want) begin
      lockstep_errors++;
      fail($sformatf("outputs %h, ungated %h", got, want));
    end
    if (!rst && dut.capture_on === 1'b0) gated_cycles++;
  end

  always @(posedge dut.capture_clk) capture_edges++;

  // RECORD MODEL
  // Runs on the port values of each cycle. Register writes of a cycle act on that cycle's events,
  // as in the design, where both are seen one cycle later.
  typedef struct packed {
    logic [63:0] entry;
    logic        post;
    logic [1:0]  source;                 // 0 receive, 1 transmit, 2 state
    logic        second;                 // second half of a header
  } expect_t;

  expect_t     expected[$];
  logic        model_armed = 1'b0;
  logic        model_triggered = 1'b0;
  logic        model_done = 1'b0;
  logic        model_arm_first = 1'b0;
  int unsigned model_trigger_cycle = 0;
  int          model_post_left = 0;
  logic [3:0]  model_mask = '0;
  logic [1:0]  model_source = '0;
  logic [31:0] model_match = '0;
  logic [31:0] model_trigger_mask = '0;
  logic [12:0] model_post_count = '0;
  logic        model_rx_expect = 1'b0;
  logic        model_tx_expect = 1'b0;
  logic [26:0] model_prev_state = '0;

  function automatic logic [63:0] make_entry(input logic [3:0] entry_type, input int unsigned stamp,
                                             input logic [31:0] payload);
    return {entry_type, stamp[27:0], payload};
  endfunction

  function automatic void model_add(input logic [63:0] entry, input logic [1:0] source, input logic second);
    if (!model_armed) return;
    expected.push_back('{entry: entry, post: model_triggered, source: source, second: second});
    if (model_triggered) begin
      model_post_left--;
      if (model_post_left == 0) begin
        model_armed = 1'b0;
        model_done  = 1'b1;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [26:0] state;
    logic        rx_header;
    logic        tx_header;
    logic        tx_transfer;
    logic        trigger;
    if (rst) begin
      model_armed      = 1'b0;
      model_triggered  = 1'b0;
      model_done       = 1'b0;
      model_arm_first  = 1'b0;
      model_mask       = '0;
      model_source     = '0;
      model_match      = '0;
      model_trigger_mask = '0;
      model_post_count = '0;
      model_rx_expect  = 1'b0;
      model_tx_expect  = 1'b0;
      model_prev_state = '0;
    end else begin
      if (trace_reg_sel && trace_reg_write) begin
        case (trace_reg_addr)
          R_CTRL: begin
            model_mask   = trace_reg_wdata[5:2];
            model_source = trace_reg_wdata[7:6];
            if (trace_reg_wdata[1]) begin
              if (model_armed) model_done = 1'b1;
              model_armed = 1'b0;
            end else if (trace_reg_wdata[0]) begin
              expected.delete();
              model_armed         = 1'b1;
              model_arm_first     = 1'b1;
              model_triggered     = model_source == 2'd0;
              model_done          = 1'b0;
              model_trigger_cycle = cycle;
              model_post_left     = int'(model_post_count);
              if (model_triggered && model_post_count == 0) begin
                model_armed = 1'b0;
                model_done  = 1'b1;
              end
            end
          end
          R_TRIG_MATCH: model_match = trace_reg_wdata;
          R_TRIG_MASK:  model_trigger_mask = trace_reg_wdata;
          R_POST_COUNT: model_post_count = trace_reg_wdata[12:0];
          default: ;
        endcase
      end

      state       = {link_up, tx_up, rx_bonded, lane_in_bond, lane_qualified, lane_locked};
      rx_header   = rx_blk_valid && !rx_blk_ctrl && !rx_blk_bad && model_rx_expect;
      tx_transfer = tx_blk_valid && tx_blk_ready;
      tx_header   = tx_transfer && !tx_blk_ctrl && model_tx_expect;

      trigger = 1'b0;
      case (model_source)
        2'd1: trigger = model_prev_state[26] && !state[26];
        2'd2: trigger = |(model_prev_state[15:8] & ~state[15:8]);
        2'd3: trigger = (rx_header && ((rx_blk_data[31:0] ^ model_match) & model_trigger_mask) == 0) ||
                        (tx_header && ((tx_blk_data[31:0] ^ model_match) & model_trigger_mask) == 0);
        default: ;
      endcase
      if (trigger && model_armed && !model_triggered) begin
        model_triggered     = 1'b1;
        model_trigger_cycle = cycle;
        model_post_left     = int'(model_post_count);
        if (model_post_count == 0) begin
          model_armed = 1'b0;
          model_done  = 1'b1;
        end
      end

      // Same-cycle order in the design: state first, then receive, then transmit, which the
      // sparse stimulus never puts in one cycle.
      if (model_mask[2] && (model_arm_first || state != model_prev_state))
        model_add(make_entry(E_STATE, cycle, {5'd0, state}), 2'd2, 1'b0);
      if (rx_blk_valid && (rx_blk_ctrl || rx_blk_bad) && model_mask[0])
        model_add(make_entry(E_RX_BLOCK, cycle, {22'd0, rx_blk_bad, rx_blk_ctrl, rx_blk_data[7:0]}), 2'd0, 1'b0);
      if (rx_header && model_mask[3]) begin
        model_add(make_entry(E_RX_HDR_LOW, cycle, rx_blk_data[31:0]), 2'd0, 1'b0);
        model_add(make_entry(E_RX_HDR_HI, cycle, rx_blk_data[63:32]), 2'd0, 1'b1);
      end
      if (tx_transfer && tx_blk_ctrl && model_mask[1])
        model_add(make_entry(E_TX_BLOCK, cycle, {22'd0, 1'b0, 1'b1, tx_blk_data[7:0]}), 2'd1, 1'b0);
      if (tx_header && model_mask[3]) begin
        model_add(make_entry(E_TX_HDR_LOW, cycle, tx_blk_data[31:0]), 2'd1, 1'b0);
        model_add(make_entry(E_TX_HDR_HI, cycle, tx_blk_data[63:32]), 2'd1, 1'b1);
      end

      model_arm_first  = 1'b0;
      model_prev_state = state;
      if (rx_blk_valid) model_rx_expect = rx_blk_ctrl && !rx_blk_bad && rx_blk_data[7:0] == TYPE_START;
      if (tx_transfer) model_tx_expect = tx_blk_ctrl && tx_blk_data[7:0] == TYPE_START;
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(input logic write, input logic [6:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge clk);
    trace_reg_sel   = 1'b1;
    trace_reg_write = write;
    trace_reg_addr  = addr;
    trace_reg_wdata = wdata;
    @(negedge clk);
    trace_reg_sel = 1'b0;
    rdata = trace_reg_rdata;
    error = trace_reg_rsp_error;
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    reg_access(1'b1, addr, wdata, rdata, error);
    expect_equal($sformatf("write error at %h", addr), {63'd0, error}, 64'd0);
  endtask

  task automatic reg_read(input logic [6:0] addr, output logic [31:0] rdata);
    logic error;
    reg_access(1'b0, addr, 32'd0, rdata, error);
    expect_equal($sformatf("read error at %h", addr), {63'd0, error}, 64'd0);
  endtask

  function automatic logic [31:0] ctrl_word(input logic arm, input logic stop, input logic [3:0] mask,
                                            input logic [1:0] source);
    return {24'd0, source, mask, stop, arm};
  endfunction

  // STIMULUS
  // Every recorded event is followed by three quiet cycles, so the design writes entries in event
  // order. The dense mode drops that spacing.
  logic dense = 1'b0;
  logic allow_link_fall = 1'b1;
  logic allow_qualified_fall = 1'b1;
  int   rx_phase = 0;                  // 0 outside a frame, 1 after START, 2 after the header
  int   tx_phase = 0;

  task automatic quiet(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rx_blk_valid = 1'b0;
      tx_blk_valid = 1'b0;
      tx_blk_ready = $urandom_range(1);
      rx_blk_data  = {$urandom, $urandom};
      tx_blk_data  = {$urandom, $urandom};
      rx_blk_ctrl  = $urandom_range(1);
      tx_blk_ctrl  = $urandom_range(1);
      rx_blk_bad   = $urandom_range(1);
    end
  endtask

  function automatic logic [63:0] random_header();
    logic [63:0] header;
    header = {$urandom, $urandom};
    return header;
  endfunction

  // Picks the next block of one direction's frame sequence, with the odd stray or bad block.
  task automatic next_block(input logic transmit, output logic ctrl, output logic [63:0] data,
                            output logic bad);
    int phase;
    int pick;
    phase = transmit ? tx_phase : rx_phase;
    pick  = $urandom_range(99);
    ctrl  = 1'b1;
    bad   = 1'b0;
    data  = {$urandom, $urandom};
    case (phase)
      0: begin
        if (pick < 75) begin
          data[63:8] = '0; data[7:0] = TYPE_START; phase = 1;
        end else if (pick < 85) begin
          ctrl = 1'b0;
        end else if (pick < 92 || transmit) begin
          data[63:8] = '0; data[7:0] = TYPE_END;
        end else begin
          bad = 1'b1; ctrl = $urandom_range(1);
        end
      end
      1: begin
        if (pick < 85) begin
          ctrl = 1'b0; data = random_header(); phase = 2;
        end else if (pick < 90) begin
          data[63:8] = '0; data[7:0] = TYPE_START;
        end else if (pick < 95 || transmit) begin
          data[63:8] = '0; data[7:0] = TYPE_END; phase = 0;
        end else begin
          bad = 1'b1; ctrl = $urandom_range(1); phase = 0;
        end
      end
      default: begin
        if (pick < 60) begin
          ctrl = 1'b0;
        end else if (pick < 96 || transmit) begin
          data[63:8] = '0; data[7:0] = TYPE_END; phase = 0;
        end else begin
          bad = 1'b1; phase = 0;
        end
      end
    endcase
    if (bad && ctrl && data[7:0] == TYPE_START) data[7:0] = 8'h00;
    if (transmit) tx_phase = phase;
    else rx_phase = phase;
  endtask

  task automatic send_rx(input logic ctrl, input logic [63:0] data, input logic bad);
    @(negedge clk);
    rx_blk_valid = 1'b1;
    rx_blk_ctrl  = ctrl;
    rx_blk_data  = data;
    rx_blk_bad   = bad;
    tx_blk_valid = 1'b0;
    if (!dense) quiet(3);
  endtask

  task automatic send_tx(input logic ctrl, input logic [63:0] data);
    int stall;
    stall = $urandom_range(2);
    repeat (stall) begin
      @(negedge clk);
      rx_blk_valid = 1'b0;
      tx_blk_valid = 1'b1;
      tx_blk_ready = 1'b0;
      tx_blk_ctrl  = ctrl;
      tx_blk_data  = data;
    end
    @(negedge clk);
    rx_blk_valid = 1'b0;
    tx_blk_valid = 1'b1;
    tx_blk_ready = 1'b1;
    tx_blk_ctrl  = ctrl;
    tx_blk_data  = data;
    if (!dense) quiet(3);
  endtask

  task automatic change_state();
    logic [26:0] state;
    logic [26:0] next;
    state = {link_up, tx_up, rx_bonded, lane_in_bond, lane_qualified, lane_locked};
    next  = state ^ (27'd1 << $urandom_range(26));
    if (!allow_link_fall && state[26] && !next[26]) next[26] = 1'b1;
    if (!allow_qualified_fall) next[15:8] = next[15:8] | state[15:8];
    @(negedge clk);
    rx_blk_valid = 1'b0;
    tx_blk_valid = 1'b0;
    {link_up, tx_up, rx_bonded, lane_in_bond, lane_qualified, lane_locked} = next;
    if (!dense) quiet(3);
  endtask

  task automatic random_actions(input int count);
    logic        ctrl;
    logic [63:0] data;
    logic        bad;
    repeat (count) begin
      case ($urandom_range(9))
        0, 1, 2, 3: begin
          next_block(1'b0, ctrl, data, bad);
          send_rx(ctrl, data, bad);
        end
        4, 5, 6, 7: begin
          next_block(1'b1, ctrl, data, bad);
          send_tx(ctrl, data);
        end
        8: change_state();
        default: quiet(1 + $urandom_range(3));
      endcase
    end
  endtask

  // A whole frame with a chosen header, START to END, in one direction.
  task automatic send_frame(input logic transmit, input logic [63:0] header);
    logic [63:0] start_block;
    logic [63:0] end_block;
    start_block = {56'd0, TYPE_START};
    end_block   = {56'd0, TYPE_END};
    if (transmit) begin
      send_tx(1'b1, start_block);
      send_tx(1'b0, header);
      send_tx(1'b0, {$urandom, $urandom});
      send_tx(1'b1, end_block);
      tx_phase = 0;
    end else begin
      send_rx(1'b1, start_block, 1'b0);
      send_rx(1'b0, header, 1'b0);
      send_rx(1'b0, {$urandom, $urandom}, 1'b0);
      send_rx(1'b1, end_block, 1'b0);
      rx_phase = 0;
    end
  endtask

  // READOUT
  logic [63:0] dut_entries[$];
  logic [31:0] dut_status;

  task automatic read_buffer();
    logic [31:0] low;
    logic [31:0] high;
    int          count;
    int          oldest;
    dut_entries.delete();
    reg_read(R_STATUS, dut_status);
    count  = dut_status[16] ? DEPTH : int'(dut_status[15:3]);
    oldest = dut_status[16] ? int'(dut_status[15:3]) : 0;
    reg_write(R_READ_ADDR, oldest);
    for (int i = 0; i < count; i++) begin
      reg_read(R_READ_LO, low);
      reg_read(R_READ_HI, high);
      dut_entries.push_back({high, low});
    end
  endtask

  // Compares the buffer with the model entry by entry, and the status and trigger registers.
  task automatic check_exact(input string what);
    int          total;
    int          shown;
    int          first_post;
    logic [31:0] value;
    logic [63:0] want;
    read_buffer();
    total = expected.size();
    shown = total < DEPTH ? total : DEPTH;
    expect_equal({what, " armed"}, {63'd0, dut_status[0]}, {63'd0, model_armed});
    expect_equal({what, " triggered"}, {63'd0, dut_status[1]}, {63'd0, model_triggered});
    expect_equal({what, " done"}, {63'd0, dut_status[2]}, {63'd0, model_done});
    expect_equal({what, " write pointer"}, 64'(dut_status[15:3]), 64'(total % DEPTH));
    expect_equal({what, " wrapped"}, {63'd0, dut_status[16]}, {63'd0, total >= DEPTH});
    expect_equal({what, " entries"}, 64'(dut_entries.size()), 64'(shown));
    for (int i = 0; i < dut_entries.size() && i < shown; i++) begin
      want = expected[total - shown + i].entry;
      if ($test$plusargs("bad_model") && i == shown / 2) want[5] = ~want[5];
      expect_equal($sformatf("%s entry %0d", what, i), dut_entries[i], want);
    end
    if (model_triggered) begin
      reg_read(R_TRIG_TIME, value);
      expect_equal({what, " trigger time"}, 64'(value), 64'(model_trigger_cycle));
      first_post = -1;
      foreach (expected[i]) if (first_post < 0 && expected[i].post) first_post = i;
      if (first_post >= 0) begin
        reg_read(R_TRIG_INDEX, value);
        expect_equal({what, " trigger index"}, 64'(value), 64'(first_post % DEPTH));
      end
    end
    $display("%s: %0d entries, %0d expected, triggered %b at cycle %0d", what, dut_entries.size(), total,
             model_triggered, model_trigger_cycle);
  endtask

  task automatic wait_done(input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(R_STATUS, status);
      if (status[2]) return;
      random_actions(4);
    end
    fail("capture never finished");
  endtask

  // RESET
  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // TESTS
  task automatic test_immediate();
    reg_write(R_POST_COUNT, 60);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    wait_done(200);
    quiet(10);
    check_exact("immediate");

    reg_write(R_POST_COUNT, 0);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    random_actions(20);
    check_exact("immediate, no entries");
  endtask

  // The largest post count fills all but one entry, so the buffer has not wrapped.
  task automatic test_fill();
    reg_write(R_POST_COUNT, 13'h1FFF);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    wait_done(4000);
    quiet(10);
    check_exact("immediate, largest post count");
  endtask

  task automatic test_link_down();
    allow_link_fall = 1'b0;
    link_up = 1'b1;
    quiet(4);
    reg_write(R_POST_COUNT, 80);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd1));
    random_actions(300);
    if (model_triggered) fail("link-down trigger before the fall");
    allow_link_fall = 1'b1;
    @(negedge clk);
    link_up = 1'b0;
    quiet(3);
    wait_done(200);
    quiet(10);
    check_exact("link_up falls");
  endtask

  task automatic test_qualified_loss();
    allow_qualified_fall = 1'b0;
    lane_qualified = 8'h5A;
    lane_locked    = 8'hFF;
    quiet(4);
    reg_write(R_POST_COUNT, 70);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd2));
    random_actions(300);
    @(negedge clk);
    lane_locked = 8'h00;                   // lock loss alone is not the trigger
    quiet(3);
    random_actions(50);
    if (model_triggered) fail("qualified-loss trigger before the loss");
    allow_qualified_fall = 1'b1;
    @(negedge clk);
    lane_qualified[3] = ~lane_qualified[3];
    if (lane_qualified[3]) begin
      quiet(3);
      @(negedge clk);
      lane_qualified[3] = 1'b0;
    end
    quiet(3);
    wait_done(200);
    quiet(10);
    check_exact("lane loses qualified");
  endtask

  task automatic test_header(input logic transmit, input int post, input int preamble);
    logic [63:0] header;
    logic [63:0] near_miss;
    string       direction;
    header = random_header();
    reg_write(R_TRIG_MATCH, header[31:0] ^ 32'h0000_0F00);   // tag bits are outside the mask
    reg_write(R_TRIG_MASK, 32'hFFFF_F0FF);
    reg_write(R_POST_COUNT, post);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd3));
    random_actions(preamble);

    // A data beat with the matching value that is not a header, then a header one bit off.
    send_rx(1'b1, {56'd0, TYPE_END}, 1'b0);
    send_rx(1'b0, header, 1'b0);
    send_tx(1'b1, {56'd0, TYPE_END});
    send_tx(1'b0, header);
    rx_phase = 0;
    tx_phase = 0;
    near_miss = header ^ (64'd1 << $urandom_range(31));
    if (((near_miss[31:0] ^ header[31:0]) & 32'hFFFF_F0FF) == 0) near_miss[0] = ~near_miss[0];
    send_frame(!transmit, near_miss);
    if (model_triggered) fail("header trigger before the matching header");

    send_frame(transmit, header);
    wait_done(post + 100);
    quiet(10);
    direction = transmit ? "transmit" : "receive";
    check_exact($sformatf("header match, %s, post %0d", direction, post));
  endtask

  task automatic test_mask();
    logic [3:0] masks[6] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
    foreach (masks[i]) begin
      reg_write(R_POST_COUNT, 13'h1FFF);
      reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, masks[i], 2'd0));
      random_actions(150);
      quiet(10);
      reg_write(R_CTRL, ctrl_word(1'b0, 1'b1, masks[i], 2'd0));
      check_exact($sformatf("mask %b", masks[i]));
    end
  endtask

  // Overload from both directions and the state: entries are lost, never reordered within a source,
  // and every lost element is reported.
  task automatic test_dense();
    expect_t     model_rx[$];
    expect_t     model_tx[$];
    expect_t     model_state[$];
    logic [63:0] got_rx[$];
    logic [63:0] got_tx[$];
    logic [63:0] got_state[$];
    int          lost_reported;
    int          missing;
    logic [31:0] lost_register;
    logic        ctrl;
    logic [63:0] data;
    logic        bad;

    reg_write(R_POST_COUNT, 13'h1FFF);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    dense = 1'b1;
    repeat (2500) begin
      @(negedge clk);
      rx_blk_valid = $urandom_range(99) < 80;
      if (rx_blk_valid) begin
        next_block(1'b0, ctrl, data, bad);
        rx_blk_ctrl = ctrl;
        rx_blk_data = data;
        rx_blk_bad  = bad;
      end
      tx_blk_ready = $urandom_range(99) < 80;
      tx_blk_valid = $urandom_range(99) < 80;
      if (tx_blk_valid && tx_blk_ready) begin
        next_block(1'b1, ctrl, data, bad);
        tx_blk_ctrl = ctrl;
        tx_blk_data = data;
      end
      if ($urandom_range(99) < 4) lane_in_bond = lane_in_bond ^ (8'd1 << $urandom_range(7));
    end
    dense = 1'b0;
    quiet(20);
    reg_write(R_CTRL, ctrl_word(1'b0, 1'b1, 4'hF, 2'd0));

    read_buffer();
    foreach (expected[i]) begin
      case (expected[i].source)
        2'd0: model_rx.push_back(expected[i]);
        2'd1: model_tx.push_back(expected[i]);
        default: model_state.push_back(expected[i]);
      endcase
    end
    lost_reported = 0;
    foreach (dut_entries[i]) begin
      case (dut_entries[i][63:60])
        E_RX_BLOCK, E_RX_HDR_LOW, E_RX_HDR_HI: got_rx.push_back(dut_entries[i]);
        E_TX_BLOCK, E_TX_HDR_LOW, E_TX_HDR_HI: got_tx.push_back(dut_entries[i]);
        E_STATE: got_state.push_back(dut_entries[i]);
        E_LOST:  lost_reported += int'(dut_entries[i][15:0]);
        default: fail($sformatf("dense: unknown entry %h", dut_entries[i]));
      endcase
    end

    expect_equal("dense state entries", 64'(got_state.size()), 64'(model_state.size()));
    foreach (got_state[i]) if (i < model_state.size())
      expect_equal("dense state entry", got_state[i], model_state[i].entry);

    // Each direction's entries must be whole elements taken in order from the model.
    missing = 0;
    for (int direction = 0; direction < 2; direction++) begin
      int position;
      int taken;
      position = 0;
      taken    = 0;
      for (int i = 0; i < (direction == 0 ? got_rx.size() : got_tx.size()); i++) begin
        logic [63:0] got;
        got = direction == 0 ? got_rx[i] : got_tx[i];
        while (position < (direction == 0 ? model_rx.size() : model_tx.size()) &&
               (direction == 0 ? model_rx[position].entry : model_tx[position].entry) != got) begin
          if (!(direction == 0 ? model_rx[position].second : model_tx[position].second)) missing++;
          if (taken == 1) fail($sformatf("dense: header halves split at %h", got));
          position++;
          taken = 0;
        end
        checks++;
        if (position == (direction == 0 ? model_rx.size() : model_tx.size())) begin
          fail($sformatf("dense: entry %h not in the model, or out of order", got));
          break;
        end
        taken = (got[63:60] == E_RX_HDR_LOW || got[63:60] == E_TX_HDR_LOW) ? 1 : 0;
        position++;
      end
      for (; position < (direction == 0 ? model_rx.size() : model_tx.size()); position++)
        if (!(direction == 0 ? model_rx[position].second : model_tx[position].second)) missing++;
    end
    reg_read(R_LOST, lost_register);
    expect_equal("dense lost entries against missing elements", 64'(lost_reported), 64'(missing));
    expect_equal("dense LOST register", 64'(lost_register), 64'(missing));
    if (missing == 0) fail("dense: the overload lost nothing, so the test is too weak");
    $display("dense: %0d entries, %0d model entries, %0d elements lost", dut_entries.size(), expected.size(),
             missing);
  endtask

  task automatic test_registers();
    logic [6:0]  read_only[6] = '{R_STATUS, R_READ_LO, R_READ_HI, R_TRIG_INDEX, R_TRIG_TIME, R_LOST};
    logic [31:0] value;
    logic        error;
    logic [63:0] first;
    logic [63:0] second;

    // read-write registers
    reg_write(R_CTRL, 32'hFF);                 // stop wins over arm, and nothing is armed
    reg_read(R_CTRL, value);
    expect_equal("CTRL readback", 64'(value), 64'hFC);
    reg_read(R_STATUS, value);
    expect_equal("STATUS after a stop while idle", 64'(value), 64'd0);
    reg_write(R_TRIG_MATCH, 32'hDEAD_BEEF);
    reg_read(R_TRIG_MATCH, value);
    expect_equal("TRIG_MATCH readback", 64'(value), 64'hDEAD_BEEF);
    reg_write(R_TRIG_MASK, 32'h1234_5678);
    reg_read(R_TRIG_MASK, value);
    expect_equal("TRIG_MASK readback", 64'(value), 64'h1234_5678);
    reg_write(R_POST_COUNT, 32'hFFFF_FFFF);
    reg_read(R_POST_COUNT, value);
    expect_equal("POST_COUNT readback", 64'(value), 64'h1FFF);
    reg_write(R_READ_ADDR, 32'hFFFF_FFFF);
    reg_read(R_READ_ADDR, value);
    expect_equal("READ_ADDR readback", 64'(value), 64'h1FFF);

    // READ_HI advances and wraps, READ_LO does not advance, writes to it are refused
    reg_read(R_READ_LO, value);
    reg_read(R_READ_ADDR, value);
    expect_equal("READ_LO leaves READ_ADDR", 64'(value), 64'h1FFF);
    reg_read(R_READ_HI, value);
    reg_read(R_READ_ADDR, value);
    expect_equal("READ_HI wraps READ_ADDR", 64'(value), 64'h0);
    foreach (read_only[i]) begin
      logic [6:0] addr;
      addr = read_only[i];
      reg_access(1'b1, addr, 32'hFFFF_FFFF, value, error);
      expect_equal($sformatf("write to read-only %h refused", addr), {63'd0, error}, 64'd1);
    end
    reg_read(R_READ_ADDR, value);
    expect_equal("READ_HI write leaves READ_ADDR", 64'(value), 64'h0);
    reg_read(R_STATUS, value);
    expect_equal("STATUS write ignored", 64'(value), 64'h0);

    // unmapped offsets
    for (int addr = 12; addr < 128; addr += 7) begin
      reg_access(1'b0, 7'(addr), 32'd0, value, error);
      expect_equal($sformatf("unmapped read %h", addr), {31'd0, error, value}, 64'h1_0000_0000);
      reg_access(1'b1, 7'(addr), 32'hFFFF_FFFF, value, error);
      expect_equal($sformatf("unmapped write %h", addr), {31'd0, error, value}, 64'h1_0000_0000);
    end

    // Strobes at the smallest spacing, two cycles, across a READ_ADDR write and a READ_HI advance.
    reg_write(R_POST_COUNT, 20);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    wait_done(100);
    check_exact("register test capture");
    first  = dut_entries[0];
    second = dut_entries[1];
    reg_write(R_READ_ADDR, 32'd0);
    reg_read(R_READ_LO, value);
    expect_equal("READ_LO right after READ_ADDR", 64'(value), 64'(first[31:0]));
    reg_read(R_READ_HI, value);
    expect_equal("READ_HI", 64'(value), 64'(first[63:32]));
    reg_read(R_READ_HI, value);
    expect_equal("READ_HI right after an advance", 64'(value), 64'(second[63:32]));
    reg_read(R_READ_ADDR, value);
    expect_equal("READ_ADDR after two READ_HI", 64'(value), 64'd2);
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    int          single_index;
    int          double_index;
    int          flip;
    reg_write(R_POST_COUNT, 40);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    wait_done(100);
    quiet(10);
    single_index = 3;
    double_index = 9;
    flip = $urandom_range(71);
    dut.u_buffer.mem[single_index][flip] = ~dut.u_buffer.mem[single_index][flip];
    dut.u_buffer.mem[double_index][flip] = ~dut.u_buffer.mem[double_index][flip];
    reference.u_buffer.mem[single_index][flip] = ~reference.u_buffer.mem[single_index][flip];
    reference.u_buffer.mem[double_index][flip] = ~reference.u_buffer.mem[double_index][flip];
    flip = (flip + 1 + $urandom_range(70)) % 72;
    dut.u_buffer.mem[double_index][flip] = ~dut.u_buffer.mem[double_index][flip];
    reference.u_buffer.mem[double_index][flip] = ~reference.u_buffer.mem[double_index][flip];
    corrected_pulses = 0;
    fatal_pulses     = 0;
    read_buffer();
    for (int i = 0; i < dut_entries.size(); i++)
      if (i != double_index) expect_equal($sformatf("ecc entry %0d", i), dut_entries[i], expected[i].entry);
    reg_read(R_ECC_STATUS, value);
    expect_equal("ECC_STATUS counts", 64'(value), 64'h0001_0001);
    expect_equal("corrected pulses", 64'(corrected_pulses), 64'd1);
    expect_equal("uncorrectable pulses", 64'(fatal_pulses), 64'd1);
    reg_write(R_ECC_STATUS, 32'd0);
    reg_read(R_ECC_STATUS, value);
    expect_equal("ECC_STATUS cleared", 64'(value), 64'd0);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic        error;

    // Reset in mid-capture stops it and clears the registers.
    reg_write(R_TRIG_MATCH, 32'hFFFF_FFFF);
    reg_write(R_TRIG_MASK, 32'hFFFF_FFFF);
    reg_write(R_POST_COUNT, 100);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd3));
    random_actions(40);
    @(negedge clk);
    rst = 1'b1;
    trace_reg_sel   = 1'b1;              // refused while in reset
    trace_reg_write = 1'b0;
    trace_reg_addr  = R_STATUS;
    @(negedge clk);
    @(negedge clk);
    rst = 1'b0;                          // first cycle after reset: the strobe is taken
    trace_reg_addr = R_STATUS;
    @(negedge clk);
    trace_reg_sel = 1'b0;
    expect_equal("STATUS read in the first cycle after reset", {31'd0, trace_reg_rsp_error, trace_reg_rdata},
                 64'd0);
    random_actions(40);
    reg_read(R_STATUS, value);
    expect_equal("STATUS after reset and traffic", 64'(value), 64'd0);
    reg_read(R_CTRL, value);
    expect_equal("CTRL after reset", 64'(value), 64'd0);
    reg_read(R_POST_COUNT, value);
    expect_equal("POST_COUNT after reset", 64'(value), 64'd0);
    reg_read(R_TRIG_MASK, value);
    expect_equal("TRIG_MASK after reset", 64'(value), 64'd0);

    // Arming in the first cycle after reset.
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    trace_reg_sel   = 1'b1;
    trace_reg_write = 1'b1;
    trace_reg_addr  = R_CTRL;
    trace_reg_wdata = ctrl_word(1'b1, 1'b0, 4'hF, 2'd1);
    @(negedge clk);
    trace_reg_sel = 1'b0;
    expect_equal("arm in the first cycle after reset", {63'd0, trace_reg_rsp_error}, 64'd0);
    random_actions(100);
    reg_access(1'b1, R_CTRL, ctrl_word(1'b0, 1'b1, 4'hF, 2'd1), value, error);
    check_exact("armed in the first cycle after reset");
  endtask

  // The capture registers hold while disarmed, register reads still answer, and the next
  // captures match the model and the ungated copy.
  task automatic test_gated();
    logic [31:0]  value;
    logic [31:0]  status;
    logic [127:0] held;
    int unsigned  closed_before;
    int unsigned  edges_before;
    int unsigned  start_cycle;

    test_header(1'b0, 40, 200);
    held = {dut.write_ptr, dut.queue_count[0], dut.queue_count[1], dut.queue_read[0], dut.queue_read[1],
            dut.write_valid, dut.state_waiting, dut.lost_waiting, dut.armed, dut.done, dut.triggered,
            dut.write_entry};
    closed_before = gated_cycles;
    edges_before  = capture_edges;
    start_cycle   = cycle;
    reg_read(R_STATUS, status);
    for (int round = 0; round < 40; round++) begin
      random_actions(10);
      reg_read(R_STATUS, value);
      expect_equal("STATUS while gated", 64'(value), 64'(status));
      reg_read(R_TRIG_TIME, value);
      expect_equal("TRIG_TIME while gated", 64'(value), 64'(model_trigger_cycle));
      reg_write(R_READ_ADDR, 32'(round));
      reg_read(R_READ_LO, value);
      expect_equal("READ_LO while gated", 64'(value), 64'(expected[round].entry[31:0]));
    end
    checks++;
    if ({dut.write_ptr, dut.queue_count[0], dut.queue_count[1], dut.queue_read[0], dut.queue_read[1],
         dut.write_valid, dut.state_waiting, dut.lost_waiting, dut.armed, dut.done, dut.triggered,
         dut.write_entry} !== held)
      fail("capture registers changed while gated");
    if (gated_cycles - closed_before + 2 < cycle - start_cycle)
      fail($sformatf("capture gate closed in %0d of %0d disarmed cycles", gated_cycles - closed_before,
                     cycle - start_cycle));
    $display("gated: capture gate closed in %0d of %0d disarmed cycles, %0d capture clock edges",
             gated_cycles - closed_before, cycle - start_cycle, capture_edges - edges_before);
`ifdef C2C_TAPEOUT
    expect_equal("capture clock edges while gated", 64'(capture_edges - edges_before), 64'd0);
`endif

    // immediate, state and header captures after the gated stretch
    reg_write(R_POST_COUNT, 60);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    wait_done(200);
    quiet(10);
    check_exact("immediate after the gated stretch");
    random_actions(100);
    test_header(1'b1, 30, 100);
    reg_write(R_POST_COUNT, 0);
    reg_write(R_CTRL, ctrl_word(1'b1, 1'b0, 4'hF, 2'd0));
    random_actions(50);
    check_exact("immediate, no entries, then gated");
    test_header(1'b0, 1, 50);
  endtask

  // MAIN
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "immediate";
    if ($test$plusargs("bad_model")) $display("note: the model flips one expected bit");
    repeat (3) @(negedge clk);
    rst = 1'b0;
    quiet(5);
    case (test_name)
      "immediate":     test_immediate();
      "link_down":     test_link_down();
      "qualified":     test_qualified_loss();
      "header_rx":     test_header(1'b0, 90, 300);
      "header_tx":     test_header(1'b1, 90, 300);
      "post_one":      test_header(1'b1, 1, 100);
      "wrap":          test_header(1'b0, 700, 10000);
      "fill":          test_fill();
      "mask":          test_mask();
      "dense":         test_dense();
      "registers":     test_registers();
      "ecc":           test_ecc();
      "reset":         test_reset();
      "gated":         test_gated();
      default:         fail({"unknown test ", test_name});
    endcase
    quiet(5);
    if (lockstep_errors != 0) $display("lockstep: %0d cycles differ from the ungated copy", lockstep_errors);
    if (errors == 0 && checks > 0) $display("PASS %s: %0d checks", test_name, checks);
    else $display("FAIL %s: %0d errors in %0d checks", test_name, errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
