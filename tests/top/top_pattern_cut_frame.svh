// A's pattern request lands between the header and the END of its own READ: the frame is closed
// with ABORT, B counts one malformed frame and no aborted one, executes nothing and sends no
// response, A's read ends with an error at A's own fall of link_up, and nothing times out,
// re-inits or relocks.
`ifndef TB_NO_PROBES
localparam int CUT_HIT = 0, CUT_EARLY = 1, CUT_START_ONLY = 2, CUT_LATE = 3, CUT_REPLY = 4;

longint     cut_cycle;                     // A's core cycles
longint     cut_b_cycle;
int         cut_reinits;

// A's READ is posted while A's framer sends its reply to a read of B, so the READ leaves right
// behind that reply. The host's write then goes out in two parts: all bytes but the last with the
// READ's go, and the last when the reply has the chosen number of beats left.
bit         cut_go_armed, cut_last_armed;
int         cut_k;
logic [7:0] cut_go_bytes [$];
logic [7:0] cut_first_bytes [$];
logic [7:0] cut_last_byte;
logic [11:0] cut_bus_address;

int         cut_phase;
longint     cut_go_pushed, cut_trigger, cut_go_bus, cut_bus, cut_held, cut_reply_end, cut_read_start,
            cut_read_header, cut_read_end, cut_abort, cut_fall, cut_idle;
longint     cut_b_flag_row, cut_b_fall;
int         cut_b_takes;
int         cut_header_lead = 5;           // READ header taken after the trigger, less k

task automatic cut_round_reset();
  cut_phase = 0;
  {cut_go_pushed, cut_trigger, cut_go_bus, cut_bus, cut_held, cut_reply_end, cut_read_start,
   cut_read_header, cut_read_end, cut_abort, cut_fall, cut_idle, cut_b_flag_row, cut_b_fall} = {14{64'(-1)}};
  cut_b_takes = 0;
endtask

// Both cores are sampled on their falling edges, so every register of a cycle has settled.
task automatic cut_watch();
  fork
    begin
      bit          held_was = 0, link_was = 0, busy_was = 0;
      logic        ctrl;
      logic [63:0] data;
      forever begin
        @(negedge board_a.u_subsystem.clk_core);
        cut_cycle++;

        // the host's bytes
        if (int'(board_a.u_subsystem.u_framer_tx.gen_state) == 2 && board_a.u_subsystem.u_framer_tx.gen_from_target) begin
          if (cut_go_armed) begin
            foreach (cut_go_bytes[i]) usb_a.send(cut_go_bytes[i]);
            foreach (cut_first_bytes[i]) usb_a.send(cut_first_bytes[i]);
            cut_go_armed = 0;
            cut_last_armed = 1;
            cut_go_pushed = cut_cycle;
            cut_phase = 1;
          end else if (cut_last_armed && int'(board_a.u_subsystem.u_framer_tx.gen_left) == cut_k) begin
            usb_a.send(cut_last_byte);
            cut_last_armed = 0;
            cut_trigger = cut_cycle;
          end
        end

        // blocks taken by the scheduler: the reply's END, then the READ's START, header and END
        if (cut_phase != 0 && board_a.u_subsystem.u_scheduler.accept) begin
          ctrl = board_a.u_subsystem.u_scheduler.tx_blk_ctrl;
          data = board_a.u_subsystem.u_scheduler.tx_blk_data;
          case (cut_phase)
            1: if (ctrl && data[7:0] == 8'h87) begin
              cut_reply_end = cut_cycle;
              cut_phase = 2;
            end
            2: if (ctrl && data[7:0] == 8'h78) begin
              cut_read_start = cut_cycle;
              cut_phase = 3;
            end
            3: begin
              if (!ctrl && data[1:0] == 2'd0 && data[5:2] == 4'd1)
                cut_read_header = cut_cycle;
              cut_phase = 4;
            end
            4: begin
              if (ctrl && data[7:0] == 8'h87 && data[63:8] == '0)
                cut_read_end = cut_cycle;
              cut_phase = 5;
            end
            default: ;
          endcase
        end
        if (cut_phase != 0 && cut_abort < 0 && board_a.u_subsystem.u_scheduler.write_abort)
          cut_abort = cut_cycle;

        if (cut_go_pushed >= 0 && board_a.u_subsystem.u_regbank.write_now) begin
          if (board_a.u_subsystem.u_regbank.req_addr == 12'h043 && cut_go_bus < 0) cut_go_bus = cut_cycle;
          if (board_a.u_subsystem.u_regbank.req_addr == cut_bus_address && cut_bus < 0) cut_bus = cut_cycle;
        end
        if (cut_go_pushed >= 0 && board_a.u_subsystem.pattern_held && !held_was && cut_held < 0)
          cut_held = cut_cycle;
        if (cut_go_pushed >= 0 && link_was && !board_a.u_subsystem.link_up && cut_fall < 0)
          cut_fall = cut_cycle;
        if (cut_go_pushed >= 0 && busy_was && !board_a.u_subsystem.dma_busy[0] && cut_idle < 0)
          cut_idle = cut_cycle;
        if (board_a.u_subsystem.reinit) cut_reinits++;
        held_was = board_a.u_subsystem.pattern_held;
        link_was = board_a.u_subsystem.link_up;
        busy_was = board_a.u_subsystem.dma_busy[0];
      end
    end
    begin
      bit link_was = 0, pattern_was = 0;
      forever begin
        @(negedge board_b.u_subsystem.clk_core);
        cut_b_cycle++;
        if (cut_go_pushed >= 0) begin
          if (board_b.u_subsystem.row_marker_ok && board_b.u_subsystem.rx_pattern && !pattern_was &&
              cut_b_flag_row < 0)
            cut_b_flag_row = cut_b_cycle;
          if (link_was && !board_b.u_subsystem.link_up && cut_b_fall < 0)
            cut_b_fall = cut_b_cycle;
          if (board_b.u_subsystem.u_target.req_take)
            cut_b_takes++;
        end
        if (board_b.u_subsystem.reinit) cut_reinits++;
        link_was = board_b.u_subsystem.link_up;
        pattern_was = board_b.u_subsystem.rx_pattern;
      end
    end
  join_none
endtask

function automatic string cut_outcome_name(input int outcome);
  case (outcome)
    CUT_HIT:        return "cut between header and END";
    CUT_EARLY:      return "request before the READ's START";
    CUT_START_ONLY: return "cut between START and header";
    CUT_LATE:       return "request after the READ's END";
    default:        return "request inside the reply before it";
  endcase
endfunction

function automatic string cut_after_go(input longint cycle);
  string text = "-";
  if (cycle >= 0) text = $sformatf("%0d", cycle - cut_go_pushed);
  return text;
endfunction

function automatic string cut_ended(input bit ok);
  string text = "with an error";
  if (ok) text = "good";
  return text;
endfunction

// One round: B reads 1 KB of A, A posts a 512-byte READ of B behind the reply, and A's host
// writes PATTERN_CTRL (or the scratch register, to calibrate) with its last byte sent when the
// reply has k beats left. Returns what the request met and how many cycles it came late.
task automatic cut_round(input bit real_request, input int k, input int round, output int outcome,
                         output int late, output bit ok_a, output bit ok_b);
  logic [7:0] reply;
  bit         got;
  realtime    limit;
  longint     header;
  string      what;

  reg_write(A, 12'h040, 32'h0040_0000 + 32'(round) * 32'h1000);
  reg_write(A, 12'h041, 32'h0030_0000);
  reg_write(A, 12'h042, 512);
  reg_write(B, 12'h040, 32'h0050_0000 + 32'(round) * 32'h1000);
  reg_write(B, 12'h041, 32'h0020_0000);
  reg_write(B, 12'h042, 1024);

  cut_round_reset();
  cut_go_bytes = '{8'h57, 8'h43, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00};
  if (real_request) begin
    cut_bus_address = PATTERN_CTRL;
    cut_first_bytes = '{8'h57, 8'h00, 8'h02, 8'h01, 8'h00, 8'h00};
    cut_last_byte = 8'h00;
  end else begin
    cut_bus_address = 12'h001;
    cut_first_bytes = '{8'h57, 8'h01, 8'h00, 8'(k), 8'(round), 8'hC2};
    cut_last_byte = 8'h5A;
  end
  cut_k = k;

  // A's host port is held from the go to the last reply, so no other access comes between
  usb_claim(A);
  cut_go_armed = 1;
  fork
    begin
      reg_write(B, 12'h043, 32'h3);
      hold_dma_end(B, 0, 300, ok_b);
    end
    begin
      limit = $realtime + 60_000.0;
      while ((cut_go_armed || cut_last_armed) && $realtime < limit) #(100);
      if (cut_go_armed || cut_last_armed) begin
        fail($sformatf("round %0d: the reply to B never reached %0d beats left", round, k));
        cut_go_armed = 0;
        if (cut_last_armed) usb_a.send(cut_last_byte);
        cut_last_armed = 0;
      end
      for (int r = 0; r < 2; r++) begin
        usb_a.receive(reply, got);
        if (!got || reply != 8'h06)
          fail($sformatf("round %0d: A's host got reply %02h (%0d) to write %0d of the round", round, reply, got, r));
      end
      usb_release(A);
      hold_dma_end(A, 0, 300, ok_a);
    end
  join

  if (cut_read_end >= 0)
    outcome = CUT_LATE;
  else if (cut_read_header >= 0)
    outcome = CUT_HIT;
  else if (cut_read_start >= 0)
    outcome = CUT_START_ONLY;
  else if (cut_reply_end >= 0)
    outcome = CUT_EARLY;
  else
    outcome = CUT_REPLY;

  // The request holds the scheduler two cycles after its register write, and the END follows the
  // header by one, so the hit is a held request in the cycle after the header.
  if (cut_read_header >= 0)
    header = cut_read_header;
  else if (cut_reply_end >= 0)
    header = cut_reply_end + 2;
  else
    header = cut_trigger + k + cut_header_lead;
  late = int'((real_request ? cut_held : cut_bus + 2) - header - 1);
  what = "calibration";
  if (real_request) what = cut_outcome_name(outcome);
  $display("round %0d, %0d beats left, in cycles after the go's push: go landed %s, trigger %s, register write %s, request held %s, reply END %s, READ START %s, header %s, END %s, ABORT row %s, A's link_up fell %s, read ended %s; %s, %0d cycles late",
           round, k, cut_after_go(cut_go_bus), cut_after_go(cut_trigger),
           cut_after_go(cut_bus), cut_after_go(cut_held), cut_after_go(cut_reply_end), cut_after_go(cut_read_start),
           cut_after_go(cut_read_header), cut_after_go(cut_read_end), cut_after_go(cut_abort), cut_after_go(cut_fall),
           cut_after_go(cut_idle), what, late);
endtask

task automatic top_pattern_cut_frame();
  bit           up, ok_a, ok_b, hit = 0;
  int           k = 24, outcome, late, tries = 12, calibrations = 3;
  int           lateness [$];
  counter_set_t counts_before, counts_after;
  logic [31:0]  received_before, received_after, sent_before, sent_after;
  int           reads_before;
  realtime      took;

  void'($value$plusargs("cut_k=%d", k));
  void'($value$plusargs("cut_tries=%d", tries));
  pat_cable();
  fill_memory(A, 32'h0020_0000, 128, 911);
  fill_memory(B, 32'h0030_0000, 64, 912);
  fill_memory(B, 32'h0031_0000, 64, 913);
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  pat_load_quick(A, 0, 9300, '{0, 300});
  cut_watch();

  // CALIBRATION
  // The scratch register in place of PATTERN_CTRL, so both reads complete and time the rounds.
  for (int round = 0; round < calibrations; round++) begin
    cut_round(0, k, round, outcome, late, ok_a, ok_b);
    if (!ok_a || !ok_b)
      fail($sformatf("calibration round %0d: A's read ended %s and B's read %s", round, cut_ended(ok_a),
                     cut_ended(ok_b)));
    check_memory(A, 32'h0040_0000 + 32'(round) * 32'h1000, 64, 912, $sformatf("A's read in calibration round %0d", round));
    check_memory(B, 32'h0050_0000 + 32'(round) * 32'h1000, 128, 911, $sformatf("B's read in calibration round %0d", round));
    if (cut_read_header < 0 || cut_bus < 0) begin
      fail($sformatf("calibration round %0d did not see the READ's header and the register write", round));
      return;
    end
    lateness.push_back(late);
    cut_header_lead = int'(cut_read_header - cut_trigger) - k;
  end
  lateness.sort();
  k += lateness[calibrations / 2];

  // REQUESTS
  for (int attempt = 0; attempt < tries && !hit; attempt++) begin
    int round = calibrations + attempt;
    pat_counters(counts_before);
    reg_read(B, 12'h01A, received_before);
    reg_read(B, 12'h019, sent_before);
    reads_before = sdram_b.reads;
    cut_reinits = 0;

    segment_start($sformatf("_cut%0d", attempt));
    #(2.5 * PERIOD_NS);
    cut_round(1, k, round, outcome, late, ok_a, ok_b);
    hit = outcome == CUT_HIT;

    // B's bond stays up, so its flagged row ends B's link-up
    #(2 * PERIOD_NS);
    if (cut_b_flag_row < 0 || cut_b_fall != cut_b_flag_row + 1)
      fail($sformatf("round %0d: B's link_up fell %0d cycles after row_marker_ok of A's flagged row, expected 1", round,
                     cut_b_fall - cut_b_flag_row));
    if (ok_a)
      fail($sformatf("round %0d: A's read ended good", round));
    if (cut_fall < 0 || cut_held < 0 || cut_fall > cut_held + 1 || cut_idle < cut_fall || cut_idle > cut_fall + 16)
      fail($sformatf("round %0d: A's link_up fell %0d cycles after its request was held and the read ended %0d cycles after the fall",
                     round, cut_fall - cut_held, cut_idle - cut_fall));
    // a request that came late is sent more beats before the reply's end next time
    k += late;

    pat_stop(A, 40, took);
    pat_wait_rx_done(B, 40);
    wait_link(200, up);
    if (!up)
      fail($sformatf("round %0d: link_up did not return after A cleared its request", round));
    pat_counters(counts_after);
    reg_read(B, 12'h01A, received_after);
    reg_read(B, 12'h019, sent_after);
    pat_counters_unchanged(counts_before, counts_after, '{CNT_TIMEOUTS, CNT_BOND_LOSSES, CNT_TX_RESTARTS},
                           $sformatf("round %0d", round));
    if (cut_reinits != 0)
      fail($sformatf("round %0d: a link re-init was started", round));
    $display("round %0d on B: %0d malformed, %0d dropped and %0d received frames, %0d sent, %0d target requests, %0d SDRAM reads; B's read ended %s",
             round, counts_after[B][CNT_MALFORMED] - counts_before[B][CNT_MALFORMED],
             counts_after[B][CNT_DROPPED] - counts_before[B][CNT_DROPPED], received_after - received_before,
             sent_after - sent_before, cut_b_takes, sdram_b.reads - reads_before, cut_ended(ok_b));

    hold_expect_tx_patterns(A);
    expect_line(A_TO_B, "option min-pattern-periods=1 max-epochs=1");
    expect_line(B_TO_A, "option max-pattern-periods=0 max-epochs=1");
    expect_line(B_TO_A, "expect MEM_REQ READ status=OK len=128 addr=0x00200000");
    if (outcome != CUT_REPLY)
      expect_line(A_TO_B, $sformatf("expect MEM_RSP READ_REPLY status=OK len=128 addr=0x00200000 data=%s",
                                    pattern_hex(911, 0, 128)));
    case (outcome)
      CUT_HIT:        expect_line(A_TO_B, "option malformed=1 min-malformed=1 malformed-reasons=abort_without_payload");
      CUT_START_ONLY: expect_line(A_TO_B, "option frames=1 malformed=1 min-malformed=1 malformed-reasons=end_before_header");
      CUT_EARLY:      expect_line(A_TO_B, "option frames=1");
      CUT_LATE:       expect_line(A_TO_B, "expect MEM_REQ READ status=OK len=64 addr=0x00300000");
      default:        expect_line(A_TO_B, "expect MEM_RSP READ_REPLY aborted=1");
    endcase

    if (hit) begin
      if (counts_after[B][CNT_MALFORMED] - counts_before[B][CNT_MALFORMED] != 1 ||
          counts_after[A][CNT_MALFORMED] != counts_before[A][CNT_MALFORMED])
        fail($sformatf("B counted %0d malformed frames for the cut READ and A %0d, expected 1 and 0",
                       counts_after[B][CNT_MALFORMED] - counts_before[B][CNT_MALFORMED],
                       counts_after[A][CNT_MALFORMED] - counts_before[A][CNT_MALFORMED]));
      // the reply to B's own read is the only frame B took in, so none was aborted
      if (received_after - received_before != 1)
        fail($sformatf("B counted %0d received frames, only the reply to its own read expected", received_after - received_before));
      if (cut_b_takes != 0 || sdram_b.reads != reads_before)
        fail($sformatf("B's target took %0d requests and its SDRAM %0d reads for the cut READ", cut_b_takes,
                       sdram_b.reads - reads_before));
      if (sent_after - sent_before != 1)
        fail($sformatf("B sent %0d frames, only its own read request expected", sent_after - sent_before));
      if (cut_abort < cut_read_header)
        fail("A's scheduler wrote no ABORT row after the READ's header");

      // traffic is exact again
      dma(A, 1, 32'h0048_0000, 32'h0031_0000, 512, 1, 2000, ok_a);
      if (!ok_a)
        fail("a read after the request was cleared ended with an error");
      check_memory(A, 32'h0048_0000, 64, 913, "read after the request was cleared");
      #(15_000);
      expect_line(A_TO_B, "option frames=2");
      expect_line(B_TO_A, "option frames=2");
      expect_line(A_TO_B, "expect MEM_REQ READ status=OK len=64 addr=0x00310000");
      expect_line(B_TO_A, $sformatf("expect MEM_RSP READ_REPLY status=OK len=64 addr=0x00310000 data=%s",
                                    pattern_hex(913, 0, 64)));
    end
    segment_end();
  end
  if (!hit)
    fail($sformatf("no request of %0d landed between the READ's header and its END", tries));
endtask
`else
task automatic top_pattern_cut_frame();
  fail("top_pattern_cut_frame watches signals inside the image, which a netlist build does not have");
endtask
`endif
