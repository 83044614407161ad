// Board delay registers, the eye scan of the specification as a host task, and the lane model's eyes in taps.

// BOARD REGISTERS
localparam logic [15:0] RX_DELAY_CTRL   = 16'h8000;
localparam logic [15:0] RX_DELAY_STATUS = 16'h8001;
localparam logic [15:0] RX_DELAY_TAP    = 16'h8008;
localparam logic [1:0]  DELAY_LOAD      = 2'd1;
localparam logic [1:0]  DELAY_UP        = 2'd2;
localparam logic [1:0]  DELAY_DOWN      = 2'd3;
localparam logic [11:0] REG_GENERATION  = 12'h004;

// Register reads sent in one go, as a host does to cut the round trips, each value with its
// acknowledge. A refused read must carry 4 zero bytes.
task automatic reads_bulk(input int board, input logic [15:0] addresses [$], output logic [31:0] values [$],
                          output bit acks [$]);
  logic [7:0] bytes [$];
  logic [7:0] reply [$];
  values.delete();
  acks.delete();
  foreach (addresses[i]) begin
    bytes.push_back(8'h52);
    bytes.push_back(addresses[i][7:0]);
    bytes.push_back(addresses[i][15:8]);
  end
  usb_raw(board, bytes, 5 * addresses.size(), reply);
  foreach (addresses[i]) begin
    logic [31:0] value = 0;
    if (reply.size() < 5 * i + 5) begin
      values.push_back(0);
      acks.push_back(0);
      continue;
    end
    for (int k = 0; k < 4; k++)
      value[8*k +: 8] = reply[5 * i + 1 + k];
    if (reply[5 * i] != 8'h06 && reply[5 * i] != 8'h15)
      fail($sformatf("board %s replied %02h to a read of %04h", board_name(board), reply[5 * i], addresses[i]));
    if (reply[5 * i] == 8'h15 && value != 0)
      fail($sformatf("board %s refused a read of %04h with data %08h", board_name(board), addresses[i], value));
    values.push_back(value);
    acks.push_back(reply[5 * i] == 8'h06);
  end
endtask

task automatic board_read(input int board, input logic [15:0] address, output logic [31:0] value, output bit ack);
  logic [31:0] values [$];
  bit          acks [$];
  reads_bulk(board, '{address}, values, acks);
  value = values[0];
  ack = acks[0];
endtask

task automatic board_write(input int board, input logic [15:0] address, input logic [31:0] value, output bit ack);
  logic [7:0] reply [$];
  usb_raw(board, '{8'h57, address[7:0], address[15:8], value[7:0], value[15:8], value[23:16], value[31:24]}, 1,
          reply);
  ack = reply.size() == 1 && reply[0] == 8'h06;
  if (reply.size() == 1 && reply[0] != 8'h06 && reply[0] != 8'h15)
    fail($sformatf("board %s replied %02h to a write of %04h", board_name(board), reply[0], address));
endtask

task automatic delay_write(input int board, input logic [7:0] mask, input logic [1:0] operation, output bit ack);
  board_write(board, RX_DELAY_CTRL, {22'd0, operation, mask}, ack);
endtask

// Status and the eight shadow taps; valid when every tap read carries its valid bit.
task automatic delay_read(input int board, output logic [31:0] status, output int taps [8], output bit valid);
  logic [15:0] addresses [$];
  logic [31:0] values [$];
  bit          acks [$];
  addresses.push_back(RX_DELAY_STATUS);
  for (int p = 0; p < 8; p++)
    addresses.push_back(RX_DELAY_TAP + 16'(p));
  reads_bulk(board, addresses, values, acks);
  status = values[0];
  valid = acks[0] && status[9];
  for (int p = 0; p < 8; p++) begin
    taps[p] = int'(values[1 + p][6:0]);
    valid &= acks[1 + p] && values[1 + p][7];
  end
endtask

function automatic string taps_text(input int taps [8]);
  string text = "";
  for (int p = 0; p < 8; p++)
    text = {text, p ? " " : "", $sformatf("%0d", taps[p])};
  return text;
endfunction

// Wait for link_up low as the host domain sees it. The power-up taps are measured at the first
// accepted load or step, so a board that has not measured them yet is given a load of every
// lane, which leaves each at its power-up tap.
task automatic delay_wait_ready(input int board, input int timeout_us, output bit ready);
  logic [31:0] status;
  bit          ack;
  realtime     limit = $realtime + timeout_us * 1000.0;
  do begin
    board_read(board, RX_DELAY_STATUS, status, ack);
    ready = ack && !status[8] && !status[10];
    if (ready && !status[9]) begin
      delay_write(board, 8'hFF, DELAY_LOAD, ack);
      board_read(board, RX_DELAY_STATUS, status, ready);
      ready &= ack && status[9];
    end
    if (!ready)
      #(1000);
  end while (!ready && $realtime < limit);
  if (!ready)
    $display("board %s: RX_DELAY_STATUS %08h after %0d us, not ready for delay moves", board_name(board), status,
             timeout_us);
endtask

// Step lanes one tap at a time until each is at its target, at most 2 x 128 writes. Returns
// whether every step was taken and the shadows read back equal the targets.
task automatic delay_move_to(input int board, input int targets [8], output bit ok);
  logic [31:0] status;
  int          taps [8];
  bit          valid;
  bit          ack;
  ok = 0;
  delay_read(board, status, taps, valid);
  if (!valid)
    return;
  for (int n = 0; n < 256; n++) begin
    logic [7:0] down = 0;
    logic [7:0] up = 0;
    for (int p = 0; p < 8; p++) begin
      down[p] = taps[p] > targets[p];
      up[p] = taps[p] < targets[p];
    end
    if (down == 0 && up == 0)
      break;
    if (down != 0) begin
      delay_write(board, down, DELAY_DOWN, ack);
      if (!ack) begin
        $display("board %s refused a step down of lanes %02h at taps %s", board_name(board), down, taps_text(taps));
        return;
      end
      for (int p = 0; p < 8; p++)
        taps[p] -= int'(down[p]);
    end
    if (up != 0) begin
      delay_write(board, up, DELAY_UP, ack);
      if (!ack) begin
        $display("board %s refused a step up of lanes %02h at taps %s", board_name(board), up, taps_text(taps));
        return;
      end
      for (int p = 0; p < 8; p++)
        taps[p] += int'(up[p]);
    end
  end
  delay_read(board, status, taps, valid);
  ok = valid;
  for (int p = 0; p < 8; p++)
    ok &= taps[p] == targets[p];
  if (!ok)
    $display("board %s: shadow taps %s after the moves", board_name(board), taps_text(taps));
endtask

// MODEL EYES IN TAPS
// The DELAYF model's tap delay, as the plusarg sets it for every instance.
int eye_step_ps = 25;
initial void'($value$plusargs("delayf_step_ps=%d", eye_step_ps));

function automatic int eye_model_offset(input int side, input int lane);
  return side == B ? cable_ab.eye_offset[lane] : cable_ba.eye_offset[lane];
endfunction

function automatic int eye_model_window(input int side, input int lane);
  return side == B ? cable_ab.eye_window[lane] : cable_ba.eye_window[lane];
endfunction

// A lane fails where (offset + delay) mod 2500 lies in (2500 - window, 2500].
function automatic bit eye_model_fails(input int side, input int lane, input int tap);
  int x = (eye_model_offset(side, lane) + tap * eye_step_ps) % 2500;
  if (x == 0)
    x = 2500;
  return x > 2500 - eye_model_window(side, lane);
endfunction

// Failing taps as ranges, "none" when the lane passes at every tap given.
function automatic string taps_ranges(input bit failing [128], input int first, input int last);
  string text = "";
  int    start = -1;
  for (int t = first; t <= last + 1; t++) begin
    bit f = t <= last && failing[t];
    if (f && start < 0)
      start = t;
    if (!f && start >= 0) begin
      text = {text, text == "" ? "" : ",", start == t - 1 ? $sformatf("%0d", start) : $sformatf("%0d-%0d", start, t - 1)};
      start = -1;
    end
  end
  return text == "" ? "none" : text;
endfunction

// The longest run of passing taps within first to last, the lower on a tie; length 0 for none.
function automatic void longest_run(input bit passing [128], input int first, input int last, output int run_first,
                                    output int run_last);
  int start = -1;
  run_first = -1;
  run_last = -2;
  for (int t = first; t <= last + 1; t++) begin
    bit ok = t <= last && passing[t];
    if (ok && start < 0)
      start = t;
    if (!ok && start >= 0) begin
      if (t - start > run_last - run_first + 1) begin
        run_first = start;
        run_last = t - 1;
      end
      start = -1;
    end
  end
endfunction

// EYE SCAN
// Scanning side S, peer P. The per-tap limit is header lock, the next flagged marker and N + 1
// periods of 64 blocks, counted from the reply to the tap's first reading.
localparam int EYE_MIN_WIDTH = 27;
localparam int EYE_REDOS     = 3;
localparam int EYE_STALLS    = 3;   // tries with no growth before a tap fails on every lane
localparam real BLOCK_NS     = 165.0;

typedef enum int {EYE_CENTRED, EYE_CLOSED, EYE_NARROW, EYE_MISNAMED, EYE_ABORTED} eye_report_t;

function automatic string eye_report_text(input eye_report_t report);
  case (report)
    EYE_CENTRED:  return "centred";
    EYE_CLOSED:   return "closed";
    EYE_NARROW:   return "narrow";
    EYE_MISNAMED: return "misnamed";
    default:      return "aborted";
  endcase
endfunction

// settings
int          eye_side;
int          eye_first = 0;
int          eye_last = 127;
int          eye_n = 1;

// results
bit          eye_pass [8][128];
bit          eye_misrouted_only [8][128];
bit          eye_read [128];
int          eye_run_first [8];
int          eye_run_last [8];
int          eye_tap [8];
eye_report_t eye_report [8];
bit          eye_aborted;
string       eye_abort_reason;
int          eye_voids;
int          eye_stalled_taps;
realtime     eye_took;

// progress, for tests that act in mid-scan: the tap and attempt just started, signalled once
// its first counters are read
int          eye_tap_now = -1;
int          eye_attempt = 0;
event        eye_tap_started;

localparam int EYE_COUNTERS = 7;
localparam int EC_PERIODS = 0, EC_BYTES_LO = 1, EC_BYTES_HI = 2, EC_DIFFER = 3, EC_MISSING = 4,
               EC_MISROUTED = 5, EC_STATE = 6;

logic [31:0] eye_reading [8][EYE_COUNTERS];   // the last reading of every counter
bit          eye_last_sound;

function automatic logic [11:0] eye_counter_reg(input int lane, input int counter);
  int offsets [EYE_COUNTERS] = '{CHECK_PERIODS, CHECK_BYTES_LO, CHECK_BYTES_HI, CHECK_DIFFER, CHECK_MISSING,
                                 CHECK_MISROUTED, CHECK_STATE};
  return check_reg(lane, offsets[counter]);
endfunction

// Every counter of every lane in one go. Returns a void reason, or "" for a sound reading.
task automatic eye_read_all(input int side, output logic [31:0] values [8][EYE_COUNTERS], output string reason);
  logic [15:0] addresses [$];
  logic [31:0] read [$];
  bit          acks [$];
  reason = "";
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < EYE_COUNTERS; k++)
      addresses.push_back(16'(eye_counter_reg(p, k)));
  reads_bulk(side, addresses, read, acks);
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < EYE_COUNTERS; k++) begin
      values[p][k] = read[p * EYE_COUNTERS + k];
      if (!acks[p * EYE_COUNTERS + k] && reason == "")
        reason = $sformatf("read of lane %0d refused", p);
    end
  for (int p = 0; p < 8 && reason == ""; p++)
    if (!values[p][EC_STATE][0])
      reason = $sformatf("checker of lane %0d not armed", p);
    else if (values[p][EC_STATE][3])
      reason = $sformatf("counter copy of lane %0d stale", p);
endtask

// One reading of the current tap: counters taken, the wait, counters again. Each lane's pass is
// returned, with the void reason or "". A reading whose only fault is that no lane's periods grew
// is returned as stalled.
task automatic eye_read_tap(input int side, input logic [31:0] generation, input logic [31:0] names,
                            output bit pass [8], output bit misrouted_only [8], output bit stalled,
                            output string reason);
  logic [31:0] first [8][EYE_COUNTERS];
  logic [31:0] last [8][EYE_COUNTERS];
  bit          done [8];
  bit          grew = 0;
  realtime     limit;
  logic [15:0] addresses [$];
  logic [31:0] values [$];
  bit          acks [$];
  string       late_reason = "";

  // Only periods checked is taken at the start; the other counts grow from the last sound
  // reading, so that the reads fit the limit. A full reading starts the scan and every redo.
  if (eye_last_sound) begin
    first = eye_reading;
    addresses.delete();
    for (int p = 0; p < 8; p++) begin
      addresses.push_back(16'(eye_counter_reg(p, EC_PERIODS)));
      addresses.push_back(16'(eye_counter_reg(p, EC_STATE)));
    end
    reads_bulk(side, addresses, values, acks);
    for (int p = 0; p < 8; p++) begin
      first[p][EC_PERIODS] = values[2 * p];
      if (late_reason == "" && (!acks[2 * p] || !acks[2 * p + 1]))
        late_reason = $sformatf("read of lane %0d refused", p);
      else if (late_reason == "" && !values[2 * p + 1][0])
        late_reason = $sformatf("checker of lane %0d not armed", p);
      else if (late_reason == "" && values[2 * p + 1][3])
        late_reason = $sformatf("counter copy of lane %0d stale", p);
    end
  end else
    eye_read_all(side, first, late_reason);

  // The limit starts at this reply, not at the step. The full reading takes about 30 us, and a
  // lane read late in it may already have passed a flagged marker, so it needs one period more.
  limit = $realtime + (100 + 64 * (eye_n + 2)) * BLOCK_NS;
  -> eye_tap_started;

  // wait for N + 1 periods on every lane, or the limit
  for (int p = 0; p < 8; p++)
    done[p] = 0;
  while ($realtime < limit) begin
    int waiting [$];
    for (int p = 0; p < 8; p++)
      if (!done[p])
        waiting.push_back(p);
    if (waiting.size() == 0)
      break;
    addresses.delete();
    foreach (waiting[i]) begin
      addresses.push_back(16'(eye_counter_reg(waiting[i], EC_PERIODS)));
      addresses.push_back(16'(eye_counter_reg(waiting[i], EC_STATE)));
    end
    reads_bulk(side, addresses, values, acks);
    foreach (waiting[i]) begin
      int          p = waiting[i];
      logic [31:0] periods = values[2 * i];
      logic [31:0] state = values[2 * i + 1];
      if (late_reason == "") begin
        if (!acks[2 * i] || !acks[2 * i + 1])
          late_reason = $sformatf("read of lane %0d refused", p);
        else if (!state[0])
          late_reason = $sformatf("checker of lane %0d not armed", p);
        else if (state[3])
          late_reason = $sformatf("counter copy of lane %0d stale", p);
      end
      if (acks[2 * i] && periods - first[p][EC_PERIODS] >= 32'(eye_n + 1))
        done[p] = 1;
    end
    #(1000);
  end

  eye_read_all(side, last, reason);
  if (reason == "")
    reason = late_reason;
  addresses.delete();
  addresses.push_back(16'(REG_GENERATION));
  addresses.push_back(16'(CHECK_NAMES));
  reads_bulk(side, addresses, values, acks);
  if (reason == "" && (!acks[0] || !acks[1]))
    reason = "read of the generation or the names refused";
  else if (reason == "" && values[0] != generation)
    reason = $sformatf("generation %0d, %0d at the start of the scan", values[0], generation);
  else if (reason == "" && values[1] != names)
    reason = $sformatf("checker names %08h, %08h at the start of the scan", values[1], names);

  // P's own request and tx_pattern. On the loop the side is its own peer.
  reads_bulk(loop_board ? side : 1 - side, '{16'(PATTERN_CTRL)}, values, acks);
  if (reason == "" && !acks[0])
    reason = $sformatf("read of %s's PATTERN_CTRL refused", board_name(loop_board ? side : 1 - side));
  else if (reason == "" && values[0][1:0] != 2'b11)
    reason = $sformatf("%s's PATTERN_CTRL reads %08h, pattern no longer sent", board_name(loop_board ? side : 1 - side),
                       values[0]);

  for (int p = 0; p < 8; p++) begin
    logic [47:0] bytes = {last[p][EC_BYTES_HI][15:0], last[p][EC_BYTES_LO]} -
                         {first[p][EC_BYTES_HI][15:0], first[p][EC_BYTES_LO]};
    logic [31:0] periods = last[p][EC_PERIODS] - first[p][EC_PERIODS];
    logic [31:0] differ = last[p][EC_DIFFER] - first[p][EC_DIFFER];
    logic [31:0] missing = last[p][EC_MISSING] - first[p][EC_MISSING];
    logic [31:0] misrouted = last[p][EC_MISROUTED] - first[p][EC_MISROUTED];
    grew |= periods != 0;
    pass[p] = done[p] && bytes / 8 + 48'(missing) >= 48'(63 * eye_n) && differ == 0 && missing == 0;
    misrouted_only[p] = misrouted != 0 && periods == 0;
  end
  stalled = reason == "" && !grew;
  if (stalled)
    reason = "no lane's periods checked grew within the limit";
  eye_reading = last;
  eye_last_sound = reason == "";
endtask

task automatic eye_scan_body();
  int          side = eye_side;
  logic [15:0] addresses [$];
  logic [31:0] values [$];
  bit          acks [$];
  logic [31:0] generation, names;
  int          targets [8];
  bit          ok;
  realtime     scan_start = $realtime;

  eye_aborted = 0;
  eye_abort_reason = "";
  eye_voids = 0;
  eye_stalled_taps = 0;
  eye_last_sound = 0;
  for (int t = 0; t < 128; t++) begin
    eye_read[t] = 0;
    for (int p = 0; p < 8; p++) begin
      eye_pass[p][t] = 0;
      eye_misrouted_only[p][t] = 0;
    end
  end

  addresses.push_back(16'(REG_GENERATION));
  addresses.push_back(16'(CHECK_NAMES));
  reads_bulk(side, addresses, values, acks);
  generation = values[0];
  names = values[1];

  // every lane to the first tap
  for (int p = 0; p < 8; p++)
    targets[p] = eye_first;
  delay_move_to(side, targets, ok);
  if (!ok) begin
    eye_aborted = 1;
    eye_abort_reason = $sformatf("lanes not moved to tap %0d", eye_first);
  end

  for (int t = eye_first; t <= eye_last && !eye_aborted; t++) begin
    bit    pass [8];
    bit    misrouted_only [8];
    bit    stalled;
    int    stalls = 0;
    string reason;
    if (t > eye_first) begin
      delay_write(side, 8'hFF, DELAY_UP, ok);
      if (!ok) begin
        eye_aborted = 1;
        eye_abort_reason = $sformatf("step to tap %0d refused", t);
        break;
      end
    end
    eye_tap_now = t;
    for (eye_attempt = 0; eye_attempt <= EYE_REDOS; eye_attempt++) begin
      eye_read_tap(side, generation, names, pass, misrouted_only, stalled, reason);
      if (reason == "")
        break;
      eye_voids++;
      stalls += stalled;
      $display("eye scan of %s: tap %0d reading %0d void at %t: %s", board_name(side), t, eye_attempt, $realtime,
               reason);

      // Every lane closed at this tap looks like a stopped pattern from S alone, but P still
      // sends and every checker is armed and fresh, so the tap fails and the scan goes on.
      if (stalls == EYE_STALLS && stalls == eye_attempt + 1) begin
        $display("eye scan of %s: tap %0d fails on every lane, no growth in %0d tries", board_name(side), t, stalls);
        eye_stalled_taps++;
        eye_last_sound = 1;
        for (int p = 0; p < 8; p++)
          pass[p] = 0;
        reason = "";
        break;
      end
    end
    if (reason != "") begin
      eye_aborted = 1;
      eye_abort_reason = $sformatf("tap %0d void %0d times", t, EYE_REDOS + 1);
      break;
    end
    eye_read[t] = 1;
    for (int p = 0; p < 8; p++) begin
      eye_pass[p][t] = pass[p];
      eye_misrouted_only[p][t] = misrouted_only[p];
    end
  end
  eye_tap_now = -1;

  // the lane's tap and report
  for (int p = 0; p < 8; p++) begin
    bit misnamed = !eye_aborted;
    longest_run(eye_pass[p], eye_first, eye_last, eye_run_first[p], eye_run_last[p]);
    for (int t = eye_first; t <= eye_last; t++)
      misnamed &= eye_misrouted_only[p][t];
    eye_tap[p] = -1;
    if (eye_aborted)
      eye_report[p] = EYE_ABORTED;
    else if (misnamed)
      eye_report[p] = EYE_MISNAMED;
    else if (eye_run_first[p] < 0)
      eye_report[p] = EYE_CLOSED;
    else if (eye_run_last[p] - eye_run_first[p] + 1 < EYE_MIN_WIDTH)
      eye_report[p] = EYE_NARROW;
    else begin
      eye_report[p] = EYE_CENTRED;
      eye_tap[p] = (eye_run_first[p] + eye_run_last[p]) / 2;
    end
  end
  eye_took = $realtime - scan_start;
endtask

// The scan's table: each lane's failing taps as found beside the model's, its longest run,
// its tap and its report.
task automatic eye_print(input string title);
  $display("eye scan %s: board %s, %0d ps a tap, taps %0d to %0d, N = %0d: %0d void readings, %0d taps with no growth, %.1f us%s",
           title, board_name(eye_side), eye_step_ps, eye_first, eye_last, eye_n, eye_voids, eye_stalled_taps,
           eye_took / 1000.0,
           eye_aborted ? {", aborted: ", eye_abort_reason} : "");
  $display("  lane  offset  window  model failing taps    found failing taps    run       tap  report");
  for (int p = 0; p < 8; p++) begin
    bit model [128];
    bit found [128];
    for (int t = 0; t < 128; t++) begin
      model[t] = eye_model_fails(eye_side, p, t);
      found[t] = eye_read[t] && !eye_pass[p][t];
    end
    $display("  %4d  %6d  %6d  %-20s  %-20s  %-8s  %3s  %s", p, eye_model_offset(eye_side, p),
             eye_model_window(eye_side, p), taps_ranges(model, eye_first, eye_last),
             taps_ranges(found, eye_first, eye_last),
             eye_run_first[p] < 0 ? "none" : $sformatf("%0d-%0d", eye_run_first[p], eye_run_last[p]),
             eye_tap[p] < 0 ? "-" : $sformatf("%0d", eye_tap[p]), eye_report_text(eye_report[p]));
  end
endtask

// Step 6 on the scanning side's lanes: each centred lane to its tap, every other one loaded
// back to its power-up value. Returns whether every move was taken.
task automatic eye_set_taps_body(output bit ok);
  logic [31:0] status;
  int          taps [8];
  int          targets [8];
  bit          valid;
  logic [7:0]  load = 0;
  bit          ack = 1;
  for (int p = 0; p < 8; p++)
    load[p] = eye_report[p] != EYE_CENTRED;
  if (load != 0)
    delay_write(eye_side, load, DELAY_LOAD, ack);
  delay_read(eye_side, status, taps, valid);
  for (int p = 0; p < 8; p++)
    targets[p] = load[p] ? taps[p] : eye_tap[p];
  delay_move_to(eye_side, targets, ok);
  ok &= ack && valid;
endtask

// EYE SERVICE
// The scan runs in a process of its own, so that each test's call costs one hand-over instead
// of a copy of the procedure, which Verilator would inline at every call site.
localparam int EYE_SCAN = 0, EYE_SET_TAPS = 1;
int   eye_op;
bit   eye_op_ok;
event eye_go, eye_done;

initial forever begin
  @(eye_go);
  if (eye_op == EYE_SCAN)
    eye_scan_body();
  else
    eye_set_taps_body(eye_op_ok);
  -> eye_done;
end

task automatic eye_scan(input int side, input int first, input int last);
  eye_side = side;
  eye_first = first;
  eye_last = last;
  eye_op = EYE_SCAN;
  -> eye_go;
  @(eye_done);
endtask

task automatic eye_set_taps(output bit ok);
  eye_op = EYE_SET_TAPS;
  -> eye_go;
  @(eye_done);
  ok = eye_op_ok;
endtask

// STEPS 1 AND 6
// Patterns on the peer's TX lanes and the side's checkers, the names the reversed cable
// delivers unless given, every checker armed, and the peer's transmit direction in pattern mode;
// then wait until the side accepts delay moves.
task automatic eye_session_start(input int side, input int seed, input int names [8], output bit ready);
  int peer = 1 - side;
  fork
    pat_load_quick(peer, 0, seed, '{0, 300});
    begin
      pat_load_quick(side, 1, seed, '{0, 300});
      pat_names(side, names);
    end
  join
  reg_write(side, CHECK_CTRL, 32'hFF);
  reg_write(peer, PATTERN_CTRL, 32'd1);
  delay_wait_ready(side, 100, ready);
endtask

// Every lane at its chosen tap or its power-up value, the peer's pattern mode cleared and the
// checkers disarmed.
task automatic eye_session_end(output bit ok);
  realtime took;
  eye_set_taps(ok);
  pat_stop(1 - eye_side, 40, took);
  reg_write(eye_side, CHECK_CTRL, 32'h00);
endtask

function automatic void eye_names_reversed(output int names [8]);
  for (int p = 0; p < 8; p++)
    names[p] = 7 - p;
endfunction

// The DELAYF model's tap of a receive lane, read through the hierarchy.
`ifndef TB_NO_PROBES
`define EYE_DELAYF_TAP(k) \
  k: return side == A ? board_a.gen_lane[k].u_rx.delay.taps : board_b.gen_lane[k].u_rx.delay.taps;

function automatic int delayf_tap(input int side, input int lane);
  case (lane)
    `EYE_DELAYF_TAP(0)
    `EYE_DELAYF_TAP(1)
    `EYE_DELAYF_TAP(2)
    `EYE_DELAYF_TAP(3)
    `EYE_DELAYF_TAP(4)
    `EYE_DELAYF_TAP(5)
    `EYE_DELAYF_TAP(6)
    `EYE_DELAYF_TAP(7)
    default: return -1;
  endcase
endfunction
`undef EYE_DELAYF_TAP
`else
function automatic int delayf_tap(input int side, input int lane);
  return -1;
endfunction
`endif

// BENCH
// The reversed cable with one lane of each direction at 32 blocks of skew.
task automatic eye_cable();
  pat_cable();
endtask

// B's eight receive lanes spread over the UI with 400 ps windows. Lane 2 fails at taps 30 to 45
// and lane 5 at taps 50 to 65 at 25 ps a tap. No offset plus a whole number of 20 or 25 ps taps
// lands on a window edge, so each edge falls between two taps.
int eye_spread_offsets [8] = '{130, 430, 1370, 1690, 2010, 870, 2310, 1130};

task automatic eye_spread();
  for (int p = 0; p < 8; p++)
    cable_ab.set_eye(p, eye_spread_offsets[p], 400);
endtask

// Power-up for the tests that use no memory: the boards' resets without the wait for the
// SDRAM controllers.
task automatic eye_power_up();
  rst_n_a = 0;
  rst_n_b = 0;
  #(1000);
  rst_n_a = 1;
  #(333);
  rst_n_b = 1;
endtask

// link_up of both boards at their status LEDs, so the host is not involved.
task automatic wait_link_pins(input int timeout_us, output bit up);
  realtime limit = $realtime + timeout_us * 1000.0;
  while (!(led_a[0] && led_b[0]) && $realtime < limit)
    #(100);
  up = led_a[0] && led_b[0];
endtask

// 4 KB DMA writes each way, each compared byte for byte at its destination.
task automatic eye_dma_both_ways(input int seed);
  bit ok;
  fill_memory(A, 32'h0001_0000, 512, seed);
  fill_memory(B, 32'h0002_0000, 512, seed + 1);
  dma(A, 0, 32'h0001_0000, 32'h0030_0000, 4096, 0, 2000, ok);
  if (!ok)
    fail("DMA write from A to B ended with an error");
  check_memory(B, 32'h0030_0000, 512, seed, "4 KB write from A to B");
  dma(B, 1, 32'h0002_0000, 32'h0040_0000, 4096, 0, 2000, ok);
  if (!ok)
    fail("DMA write from B to A ended with an error");
  check_memory(A, 32'h0040_0000, 512, seed + 1, "4 KB write from B to A");
endtask

// The found failing taps equal the model's except next to one of the model's edges.
function automatic int eye_map_errors(input int lane);
  int errors = 0;
  for (int t = eye_first; t <= eye_last; t++) begin
    bit model = eye_model_fails(eye_side, lane, t);
    bit found = !eye_pass[lane][t];
    bit near_edge = (t > 0 && eye_model_fails(eye_side, lane, t - 1) != model) ||
                    (t < 127 && eye_model_fails(eye_side, lane, t + 1) != model);
    if (eye_read[t] && found != model && !near_edge)
      errors++;
  end
  return errors;
endfunction

// EYE TEST PROCESS
// The eye tests run in a process of their own, as the pattern tests do, to keep them out of the
// process that runs every other test.
string eye_test_name;
event  eye_test_go, eye_test_done;

task automatic run_eye_test(input string name);
  eye_test_name = name;
  -> eye_test_go;
  @(eye_test_done);
endtask

initial forever begin
  @(eye_test_go);
  if (eye_test_name == "top_eye_scan") fork top_eye_scan(); join
  else if (eye_test_name == "top_eye_scan_short") fork top_eye_scan_short(); join
  else if (eye_test_name == "top_eye_scan_flip") fork top_eye_scan_flip(); join
  else if (eye_test_name == "top_eye_scan_void") fork top_eye_scan_void(); join
  else if (eye_test_name == "top_delay_refused") fork top_delay_refused(); join
  else if (eye_test_name == "top_calibrated_powerup") fork top_calibrated_powerup(); join
  else fork top_calibrated_powerup_missing(); join
  -> eye_test_done;
end
