// One direction of the lane cable: permutation, skew, lane faults, eyes, clock stop and wire capture.
`timescale 1ns / 1ps

module lane_model #(
  parameter string NAME       = "lanes",
  parameter int    HISTORY    = 4096,    // bits kept per lane, more than 33 blocks
  parameter real   SAMPLE_AT  = 1.25,    // after each forwarded-clock edge, mid-bit
  parameter real   DRIVE_AT   = 1.5      // clock and data leave together, edge-aligned
) (
  input  logic [7:0] tx_p,
  input  logic       fclk_in,
  output logic [7:0] rx_p,
  output logic       fclk_out
);

  localparam int BLOCK = 66;

  typedef enum logic [2:0] {PASS, DROP, HOLD, SQUARE, TOGGLE} lane_mode_t;

  // CONFIGURATION
  int          source    [8];       // RX lane p carries TX lane source[p]
  int          skew_bits [8];
  lane_mode_t  mode      [8];
  logic        level     [8];
  longint      hold_until[8];       // bit index that ends a timed hold, or -1
  int          flips     [8];       // bits still to invert
  bit          clock_stopped;

  // TOGGLE AND IDLE FAULTS
  logic        toggle_phase[8];     // wire value at even bit indices
  int          toggle_armed[8];     // data headers to pass before the armed toggle or hold, or -1
  int          header_at   [8];     // bit index modulo 66 of the first header bit on RX lane p
  realtime     toggle_time [8];     // when the armed fault started
  int          armed_hold_blocks[8];  // 0 for a toggle
  logic        armed_level [8];
  bit          idle_armed  [8];
  int          idle_header [8];     // same, for the TX lane that RX lane p carries
  longint      idle_flip_at[8];
  int          idle_flips  [8];     // bond bits flipped so far
  logic        idle_bond_seen[8];
  realtime     idle_flip_time[8];

  // PAYLOAD FLIPS
  // A flip is armed on an RX lane and lands in one block after the next flagged marker.
  bit          flip_armed  [8];
  int          flip_block  [8];     // block after the marker, 0 to 62
  int          flip_offset [8];     // bit of that block, 0 and 1 the header
  longint      flip_at     [8];     // absolute bit index of the flip, or -1
  int          flip_header [8];     // header alignment of the RX lane's output
  int          flip_lane_log [$];
  longint      flip_index_log [$];  // capture index of each flip made while capturing

  // EYES
  // A lane with an eye leaves the bit pipe through a queue of its own, so that lanes without
  // one keep the direct drive and its speed.
  int          eye_offset [8];      // ps after today's bit start, 0 to 2499
  int          eye_window [8];      // ps of random level from the bit's start
  logic [7:0]  eye_lanes;
  realtime     eye_due   [8][$];
  logic        eye_level [8][$];
  event        eye_push  [8];
  logic [31:0] eye_random [8];      // xorshift state, apart from the simulator's own stream

  int unsigned errors;
  longint      bit_count;
  realtime     t_tx_change;

  logic [HISTORY-1:0] history [8];
  logic [HISTORY-1:0] out_history [8];

  // CAPTURE
  bit          capture_on;
  longint      capture_limit;
  logic [7:0]  captured [$];
  realtime     capture_first_time;

  function automatic void violation(input string text);
    errors++;
    $display("ERROR: %s: %s at %0t", NAME, text, $realtime);
  endfunction

  initial begin
    for (int p = 0; p < 8; p++) begin
      source[p] = p;
      skew_bits[p] = 0;
      mode[p] = PASS;
      level[p] = 0;
      hold_until[p] = -1;
      flips[p] = 0;
      history[p] = '0;
      out_history[p] = '0;
      toggle_phase[p] = 0;
      toggle_armed[p] = -1;
      armed_hold_blocks[p] = 0;
      armed_level[p] = 0;
      header_at[p] = 0;
      idle_armed[p] = 0;
      idle_flip_at[p] = -1;
      idle_flips[p] = 0;
      flip_armed[p] = 0;
      flip_at[p] = -1;
      eye_offset[p] = 0;
      eye_window[p] = 0;
      eye_random[p] = 32'h2545_F491 + 32'(p);
    end
    eye_lanes = '0;
    clock_stopped = 0;
    errors = 0;
    bit_count = 0;
    capture_on = 0;
    capture_limit = 64'd8_000_000;
    void'($value$plusargs("capture_limit=%d", capture_limit));
    rx_p = '0;
    fclk_out = 0;
    t_tx_change = -1.0e9;
  end

  always @(tx_p)
    t_tx_change = $realtime;

  // BIT PIPE
  always @(posedge fclk_in or negedge fclk_in) begin
    logic       clock_level;
    logic [7:0] sample;
    logic [7:0] out;
    longint     n;

    clock_level = fclk_in;
    #(SAMPLE_AT);
    if ($realtime - t_tx_change < 0.25)
      violation("TX lane data changes at the sampling point");
    sample = tx_p;
    n = bit_count;
    bit_count++;
    for (int t = 0; t < 8; t++)
      history[t] = {history[t][HISTORY-2:0], sample[t]};

    for (int p = 0; p < 8; p++) begin
      if (n < skew_bits[p])
        out[p] = 1'b0;
      else
        out[p] = history[source[p]][skew_bits[p]];
      if (hold_until[p] >= 0) begin
        if (n < hold_until[p])
          out[p] = level[p];
        else
          hold_until[p] = -1;
      end
      // An IDLE bond bit is flipped only where the blocks around it are IDLE too.
      if (idle_armed[p] && n - skew_bits[p] >= 3 * BLOCK &&
          (n - skew_bits[p] - idle_header[p]) % BLOCK == 0) begin
        logic bond;
        if (idle_run(source[p], n - skew_bits[p], n, bond)) begin
          idle_armed[p] = 0;
          idle_flip_at[p] = n + 10;
          idle_bond_seen[p] = bond;
        end
      end
      if (n == idle_flip_at[p]) begin
        out[p] = ~out[p];
        idle_flip_at[p] = -1;
        idle_flips[p]++;
        idle_flip_time[p] = $realtime;
      end

      case (mode[p])
        DROP:   out[p] = 1'b0;
        HOLD:   out[p] = level[p];
        SQUARE: out[p] = n[1];
        TOGGLE: out[p] = n[0] ^ toggle_phase[p];
        default: ;
      endcase
      if (flips[p] > 0) begin
        out[p] = ~out[p];
        flips[p]--;
      end

      // a block of the RX lane has just ended: arm the flip after a flagged marker
      if (flip_armed[p] && n >= 2 * BLOCK && (n - flip_header[p]) % BLOCK == 0 &&
          flagged_marker(out_history[p], n - BLOCK, n - 1)) begin
        flip_armed[p] = 0;
        flip_at[p] = n + longint'(flip_block[p]) * BLOCK + flip_offset[p];
      end
      if (n == flip_at[p]) begin
        out[p] = ~out[p];
        flip_at[p] = -1;
        if (capture_on && !clock_stopped && captured.size() < capture_limit) begin
          flip_lane_log.push_back(p);
          flip_index_log.push_back(longint'(captured.size()));
        end
      end

      // a data header just passed: the toggle starts on the next bit
      if (toggle_armed[p] >= 0 && mode[p] == PASS && (n - 1 - header_at[p]) % BLOCK == 0 &&
          out_history[p][0] == 1'b0 && out[p] == 1'b1) begin
        if (toggle_armed[p] > 0) begin
          toggle_armed[p]--;
        end else begin
          toggle_armed[p] = -1;
          toggle_time[p] = $realtime;
          if (armed_hold_blocks[p] > 0) begin
            level[p] = armed_level[p];
            hold_until[p] = n + 1 + longint'(armed_hold_blocks[p]) * BLOCK;
          end else begin
            toggle_phase[p] = logic'(header_at[p] % 2);
            mode[p] = TOGGLE;
          end
        end
      end
      out_history[p] = {out_history[p][HISTORY-2:0], out[p]};
    end

    #(DRIVE_AT - SAMPLE_AT);
    if (!clock_stopped) begin
      if (eye_lanes == 0)
        rx_p = out;
      else begin
        rx_p = (rx_p & eye_lanes) | (out & ~eye_lanes);
        for (int p = 0; p < 8; p++)
          if (eye_lanes[p])
            eye_send(p, out[p]);
      end
      fclk_out = clock_level;
      if (capture_on && captured.size() < capture_limit) begin
        if (captured.size() == 0)
          capture_first_time = $realtime;
        captured.push_back(out);
      end
    end
  end

  // EYE DRIVE
  function automatic logic eye_coin(input int lane);
    logic [31:0] x = eye_random[lane];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    eye_random[lane] = x;
    return x[16];
  endfunction

  task automatic eye_send(input int lane, input logic value);
    realtime start = $realtime + eye_offset[lane] / 1000.0;
    if (eye_window[lane] > 0) begin
      eye_due[lane].push_back(start);
      eye_level[lane].push_back(eye_coin(lane));
      start += eye_window[lane] / 1000.0;
    end
    eye_due[lane].push_back(start);
    eye_level[lane].push_back(value);
    -> eye_push[lane];
  endtask

  for (genvar p = 0; p < 8; p++) begin : g_eye
    initial forever begin
      realtime due;
      logic    value;
      if (eye_due[p].size() == 0)
        @(eye_push[p]);
      while (eye_due[p].size() > 0) begin
        due = eye_due[p].pop_front();
        value = eye_level[p].pop_front();
        if (due > $realtime)
          #(due - $realtime);
        if (eye_lanes[p] && !clock_stopped)
          rx_p[p] = value;
      end
    end
  end

  // CONTROL TASKS
  // map[3p+2:3p] names the TX lane that RX lane p carries
  task automatic set_permutation(input logic [23:0] map);
    for (int p = 0; p < 8; p++)
      source[p] = int'(map[3*p +: 3]);
  endtask

  task automatic set_reversed();
    for (int p = 0; p < 8; p++)
      source[p] = 7 - p;
  endtask

  // RX lane p's bits start offset_ps late and carry a random level for their first window_ps.
  // Offset and window 0 give the direct drive back.
  task automatic set_eye(input int lane, input int offset_ps, input int window_ps);
    if (offset_ps < 0 || offset_ps > 2499 || window_ps < 0 || window_ps > 2499) begin
      violation($sformatf("eye of RX lane %0d at %0d ps with a %0d ps window is outside the UI", lane,
                          offset_ps, window_ps));
      return;
    end
    eye_offset[lane] = offset_ps;
    eye_window[lane] = window_ps;
    eye_lanes[lane] = offset_ps != 0 || window_ps != 0;
    eye_due[lane].delete();
    eye_level[lane].delete();
  endtask

  task automatic clear_eyes();
    for (int p = 0; p < 8; p++)
      set_eye(p, 0, 0);
  endtask

  task automatic set_skew_blocks(input int lane, input int blocks, input int extra_bits = 0);
    if (blocks * BLOCK + extra_bits >= HISTORY)
      violation($sformatf("skew of %0d blocks and %0d bits is past the history", blocks, extra_bits));
    skew_bits[lane] = blocks * BLOCK + extra_bits;
  endtask

  task automatic drop_lane(input int lane);
    mode[lane] = DROP;
  endtask

  task automatic restore_lane(input int lane);
    mode[lane] = PASS;
    hold_until[lane] = -1;
    toggle_armed[lane] = -1;
  endtask

  task automatic hold_lane(input int lane, input logic value);
    mode[lane] = HOLD;
    level[lane] = value;
  endtask

  task automatic hold_lane_blocks(input int lane, input logic value, input int blocks);
    level[lane] = value;
    hold_until[lane] = bit_count + longint'(blocks) * BLOCK;
  endtask

  task automatic square_lane(input int lane);
    mode[lane] = SQUARE;
  endtask

  task automatic flip_bits(input int lane, input int count);
    flips[lane] = count;
  endtask

  // HEADER ALIGNMENT AND DECODING
  // The offset modulo 66 at which every block of the last HISTORY bits has a valid header, or -1
  // when none or more than one offset qualifies.
  function automatic int header_offset(input logic [HISTORY-1:0] bits, input longint newest);
    int found = -1;
    for (int o = 0; o < BLOCK; o++) begin
      bit good = 1;
      for (int k = 0; o + BLOCK * k + 1 < HISTORY; k++)
        if (bits[o + BLOCK * k] == bits[o + BLOCK * k + 1]) begin
          good = 0;
          break;
        end
      if (good) begin
        if (found >= 0)
          return -1;
        found = int'((newest - o - 1) % BLOCK);
      end
    end
    return found;
  endfunction

  // Wire bit w of TX lane t, with n the newest sample taken.
  function automatic logic wire_bit(input int t, input longint w, input longint n);
    return history[t][n - w];
  endfunction

  // The descrambled block of TX lane t whose first bit is wire bit m.
  function automatic logic [65:0] decode_block(input int t, input longint m, input longint n);
    logic [65:0] blk;
    logic        s [-58:63];
    for (int k = -58; k < 64; k++)
      s[k] = (k < 0) ? wire_bit(t, m + k, n) : wire_bit(t, m + 2 + k, n);
    blk[0] = wire_bit(t, m, n);
    blk[1] = wire_bit(t, m + 1, n);
    for (int i = 0; i < 64; i++)
      blk[2 + i] = s[i] ^ s[i - 39] ^ s[i - 58];
    return blk;
  endfunction

  function automatic bit is_idle(input logic [65:0] blk);
    return blk[1:0] == 2'b01 && blk[9:2] == 8'h1E && blk[11] == ~blk[10] && blk[65:12] == '0;
  endfunction

  // Blocks m-132 to m+66 of TX lane t are all valid IDLE.
  function automatic bit idle_run(input int t, input longint m, input longint n, output logic bond);
    logic [65:0] blk;
    bond = 0;
    if (n - (m - 3 * BLOCK) >= HISTORY || m + 2 * BLOCK - 1 > n)
      return 0;
    for (int k = -2; k <= 1; k++) begin
      blk = decode_block(t, m + k * BLOCK, n);
      if (!is_idle(blk))
        return 0;
      if (k == 0)
        bond = blk[10];
    end
    return 1;
  endfunction

  // Toggle RX lane p (0101 on the wire, every header reading as data) from the payload of the
  // data block after the next skip data blocks.
  task automatic arm_toggle(input int lane, input int skip);
    header_at[lane] = header_offset(out_history[lane], bit_count - 1);
    if (header_at[lane] < 0) begin
      violation($sformatf("no header alignment on RX lane %0d to arm the toggle", lane));
      return;
    end
    armed_hold_blocks[lane] = 0;
    toggle_armed[lane] = skip;
  endtask

  // Hold RX lane p at one level for a number of blocks, from the payload of the data block after
  // the next skip data blocks, so the held blocks start inside a frame.
  task automatic arm_hold(input int lane, input logic value, input int blocks, input int skip);
    header_at[lane] = header_offset(out_history[lane], bit_count - 1);
    if (header_at[lane] < 0) begin
      violation($sformatf("no header alignment on RX lane %0d to arm the hold", lane));
      return;
    end
    armed_hold_blocks[lane] = blocks;
    armed_level[lane] = value;
    toggle_armed[lane] = skip;
  endtask

  function automatic bit armed(input int lane);
    return toggle_armed[lane] >= 0;
  endfunction

  function automatic bit toggling(input int lane);
    return mode[lane] == TOGGLE;
  endfunction

  task automatic disarm_toggle(input int lane);
    toggle_armed[lane] = -1;
  endtask

  // Flip the bond bit of the next IDLE on RX lane p that has IDLE on both sides. The lane
  // needs at least two blocks of skew, so the block after it is already in the history.
  task automatic arm_idle_flip(input int lane);
    if (skew_bits[lane] < 2 * BLOCK) begin
      violation($sformatf("RX lane %0d needs 2 blocks of skew for the IDLE flip", lane));
      return;
    end
    idle_header[lane] = header_offset(history[source[lane]], bit_count - 1);
    if (idle_header[lane] < 0) begin
      violation($sformatf("no header alignment on TX lane %0d for the IDLE flip", source[lane]));
      return;
    end
    idle_armed[lane] = 1;
  endtask

  // The descrambled block of an RX lane's output whose first bit is wire bit m, with bits up
  // to n in the history.
  function automatic logic [65:0] out_block(input logic [HISTORY-1:0] bits, input longint m,
                                            input longint n);
    logic [65:0] blk;
    logic        s [-58:63];
    for (int k = -58; k < 64; k++)
      s[k] = (k < 0) ? bits[n - (m + k)] : bits[n - (m + 2 + k)];
    blk[0] = bits[n - m];
    blk[1] = bits[n - (m + 1)];
    for (int i = 0; i < 64; i++)
      blk[2 + i] = s[i] ^ s[i - 39] ^ s[i - 58];
    return blk;
  endfunction

  function automatic bit flagged_marker(input logic [HISTORY-1:0] bits, input longint m,
                                        input longint n);
    logic [65:0] blk = out_block(bits, m, n);
    logic [63:0] pl = blk[65:2];
    return blk[1:0] == 2'b01 && pl[7:0] == 8'h4B && pl[23:16] == ~pl[15:8] &&
           pl[43:24] == 20'hC2C5A && pl[63:44] == 20'h3D3A5 && pl[11];
  endfunction

  // Flip bit offset (0 and 1 the sync header, 2 + b payload bit b) of block number block after
  // the next flagged marker on RX lane p, as its PCS sees the lane.
  task automatic arm_flip(input int lane, input int block, input int offset);
    flip_header[lane] = header_offset(out_history[lane], bit_count - 1);
    if (flip_header[lane] < 0) begin
      violation($sformatf("no header alignment on RX lane %0d to arm the flip", lane));
      return;
    end
    flip_block[lane] = block;
    flip_offset[lane] = offset;
    flip_at[lane] = -1;
    flip_armed[lane] = 1;
  endtask

  function automatic bit flip_pending(input int lane);
    return flip_armed[lane] || flip_at[lane] >= 0;
  endfunction

  // capture index of the next bit taken
  function automatic longint capture_index();
    return longint'(captured.size());
  endfunction

  task automatic stop_clock();
    clock_stopped = 1;
  endtask

  task automatic start_clock();
    clock_stopped = 0;
  endtask

  // A pulled cable: every lane and the clock low at once, until it is plugged again.
  task automatic set_pulled(input bit pulled);
    for (int p = 0; p < 8; p++)
      if (pulled) drop_lane(p);
      else        restore_lane(p);
    clock_stopped = pulled;
    if (pulled) begin
      rx_p = '0;
      fclk_out = 0;
    end
  endtask

  task automatic capture_start();
    captured.delete();
    flip_lane_log.delete();
    flip_index_log.delete();
    capture_on = 1;
  endtask

  task automatic capture_stop();
    capture_on = 0;
  endtask

  // One line per RX lane, four wire bits a hex digit with the first bit in the digit's MSB.
  task automatic write_capture(input string path);
    int           handle;
    logic [255:0] chunk;
    int           fill;
    handle = $fopen(path, "w");
    if (handle == 0) begin
      violation($sformatf("cannot open %s", path));
      return;
    end
    $fdisplay(handle, "# c2c lane capture %s, first bit at %0t ps", NAME, capture_first_time);
    for (int p = 0; p < 8; p++) begin
      $fwrite(handle, "lane %0d hex %0d ", p, captured.size());
      chunk = '0;
      fill = 0;
      for (int i = 0; i < captured.size(); i++) begin
        logic [7:0] entry;
        entry = captured[i];
        chunk[255 - fill] = entry[p];
        fill++;
        if (fill == 256) begin
          $fwrite(handle, "%064h", chunk);
          chunk = '0;
          fill = 0;
        end
      end
      if (fill > 0)
        for (int k = 0; k < (fill + 3) / 4; k++)
          $fwrite(handle, "%h", chunk[255 - 4 * k -: 4]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
  endtask

endmodule
