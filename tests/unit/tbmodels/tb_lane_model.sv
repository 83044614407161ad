// Self-check of the lane model: permutation, skew, faults, eyes, clock stop and capture.
`timescale 1ns / 1ps

module tb_lane_model;

  logic [7:0] tx_p = 0;
  logic       fclk = 0;
  logic [7:0] rx_p;
  logic       fclk_rx;
  bit         source_running = 1;

  lane_model #(.NAME("AtoB")) lanes (.tx_p, .fclk_in(fclk), .rx_p, .fclk_out(fclk_rx));

  // TX SOURCE, forwarded clock edge-aligned with the data
  logic [7:0] tx_bits [$];
  string      lane_text [8];
  int         file_bits;
  bit         from_file;

  initial begin
    string path;
    int    handle;
    int    lane;
    from_file = $value$plusargs("tx_lanes=%s", path);
    file_bits = 0;
    if (from_file) begin
      handle = $fopen(path, "r");
      if (handle == 0)
        $fatal(1, "cannot open %s", path);
      while (!$feof(handle)) begin
        string line;
        string form;
        string text;
        if ($fgets(line, handle) == 0)
          break;
        if (line.len() < 4 || line.substr(0, 3) != "lane")
          continue;
        if ($sscanf(line, "lane %d %s %s", lane, form, text) != 3 || form != "bits")
          $fatal(1, "bad lane line in %s", path);
        lane_text[lane] = text;
      end
      $fclose(handle);
      file_bits = lane_text[0].len();
    end
  end

  initial begin
    #10;
    forever begin
      logic [7:0] value;
      int         n;
      #2.5;
      if (source_running) begin
        n = tx_bits.size();
        for (int t = 0; t < 8; t++)
          if (from_file)
            value[t] = n < file_bits && lane_text[t][n] == "1";
          else
            value[t] = 1'($urandom);
        tx_bits.push_back(value);
        fclk = ~fclk;
        tx_p = value;
      end
    end
  end

  // RX SAMPLER
  bit          recording = 0;
  longint      rx_index [$];
  logic [7:0]  rx_value [$];
  int          rx_edges = 0;

  always @(posedge fclk_rx or negedge fclk_rx) begin
    rx_edges++;
    #1.25;
    if (recording) begin
      rx_index.push_back(lanes.bit_count - 1);
      rx_value.push_back(rx_p);
    end
  end

  // EYE BEHIND TWO DELAY LINES
  // RX lane 2 feeds a delay line of 25 ps and one of 20 ps a tap, both stepped together and
  // sampled right on the forwarded clock's edges, as the receive gearbox does.
  localparam int EYE_LANE = 2;
  logic       delay_move = 0;
  logic       delay_down = 0;
  logic       delayed_25, delayed_20;
  logic       flag_25, flag_20;
  bit         eye_recording = 0;
  longint     eye_index [$];
  logic [1:0] eye_value [$];

  DELAYF #(.DEL_VALUE(0), .STEP_PS(25)) delay_25 (
    .A(rx_p[EYE_LANE]), .LOADN(1'b1), .MOVE(delay_move), .DIRECTION(delay_down), .Z(delayed_25), .CFLAG(flag_25)
  );

  DELAYF #(.DEL_VALUE(0), .STEP_PS(20)) delay_20 (
    .A(rx_p[EYE_LANE]), .LOADN(1'b1), .MOVE(delay_move), .DIRECTION(delay_down), .Z(delayed_20), .CFLAG(flag_20)
  );

  always @(posedge fclk_rx or negedge fclk_rx)
    if (eye_recording) begin
      eye_index.push_back(lanes.bit_count - 1);
      eye_value.push_back({delayed_20, delayed_25});
    end

  // A tap passes when its samples are the lane's bits at one fixed lag.
  function automatic bit eye_samples_good(input int which);
    for (int lag = 0; lag < 4; lag++) begin
      bit good = 1;
      foreach (eye_index[i]) begin
        longint n = eye_index[i] - lag - lanes.skew_bits[EYE_LANE];
        if (eye_value[i][which] !== tx_bits[n][lanes.source[EYE_LANE]]) begin
          good = 0;
          break;
        end
      end
      if (good)
        return 1;
    end
    return 0;
  endfunction

  // The lane fails where (offset + delay) mod 2500 lies in (2500 - window, 2500].
  function automatic bit eye_model_fails(input int offset, input int window, input int delay);
    int x = (offset + delay) % 2500;
    if (x == 0)
      x = 2500;
    return x > 2500 - window;
  endfunction

  task automatic check_eye(input int offset, input int window);
    string found [2] = '{"", ""};
    string model [2] = '{"", ""};
    int    steps [2] = '{25, 20};
    int    differ = 0;
    lanes.set_eye(EYE_LANE, offset, window);
    for (int tap = 0; tap < 128; tap++) begin
      if (tap > 0) begin
        delay_move = 1;
        #1;
        delay_move = 0;
      end
      repeat (4) @(posedge fclk);
      eye_index.delete();
      eye_value.delete();
      eye_recording = 1;
      repeat (100) @(posedge fclk);
      eye_recording = 0;
      for (int k = 0; k < 2; k++) begin
        bit fails = !eye_samples_good(k);
        bit expected = eye_model_fails(offset, window, tap * steps[k]);
        found[k] = {found[k], fails ? "x" : "."};
        model[k] = {model[k], expected ? "x" : "."};
        differ += fails != expected;
      end
    end
    for (int k = 0; k < 2; k++) begin
      $display("eye at %0d ps with a %0d ps window, %0d ps a tap, failing taps marked x", offset, window, steps[k]);
      $display("  found %s", found[k]);
      $display("  model %s", model[k]);
    end
    expect_true(differ == 0 && delay_25.taps == 127 && delay_20.taps == 127,
                $sformatf("failing taps of an eye at %0d ps with a %0d ps window where the arithmetic puts them",
                          offset, window));
    lanes.set_eye(EYE_LANE, 0, 0);
    // back to tap 0 for the next eye
    delay_down = 1;
    for (int k = 0; k < 127; k++) begin
      #1;
      delay_move = 1;
      #1;
      delay_move = 0;
    end
    #1;
    delay_down = 0;
  endtask

  // CHECKS
  int failures = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end else begin
      $display("PASS %s", what);
    end
  endtask

  task automatic record(input int bits);
    repeat (3000) @(posedge fclk);
    rx_index.delete();
    rx_value.delete();
    recording = 1;
    repeat (bits / 2) @(posedge fclk);
    recording = 0;
    #5;
  endtask

  // Compare every recorded bit with the expectation for each RX lane:
  // 0 data, 1 constant level, 2 square wave.
  function automatic int mismatches(input int kind [8], input logic constant [8]);
    int bad = 0;
    foreach (rx_index[i]) begin
      longint n = rx_index[i];
      for (int p = 0; p < 8; p++) begin
        logic want;
        case (kind[p])
          1: want = constant[p];
          2: want = n[1];
          default: want = tx_bits[n - lanes.skew_bits[p]][lanes.source[p]];
        endcase
        if (rx_value[i][p] !== want)
          bad++;
      end
    end
    return bad;
  endfunction

  int data_kind [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic no_level [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic check_mapping(input string what);
    record(4000);
    expect_true(rx_index.size() > 1900 && mismatches(data_kind, no_level) == 0, what);
  endtask

  initial begin
    int map [8];
    int kind [8];
    logic levels [8];
    int before_edges;

    if ($test$plusargs("tx_lanes")) begin
      string capture;
      string plan;
      int    skew [8];
      void'($value$plusargs("capture=%s", capture));
      lanes.set_reversed();
      skew = '{0, 32 * 66, 7 * 66 + 13, 5, 19 * 66 + 40, 66, 3 * 66 + 65, 11 * 66};
      for (int p = 0; p < 8; p++)
        lanes.set_skew_blocks(p, 0, skew[p]);
      @(posedge fclk);
      lanes.capture_start();
      while (tx_bits.size() < file_bits)
        @(posedge fclk);
      lanes.capture_stop();
      lanes.write_capture(capture);
      expect_true(lanes.errors == 0, "capture of an encoded stream written");
      $display("%0d passed, %0d failed", checks - failures, failures);
      $finish;
    end

    check_mapping("identity, no skew");

    lanes.set_reversed();
    for (int p = 0; p < 8; p++)
      lanes.set_skew_blocks(p, $urandom_range(32), $urandom_range(65));
    lanes.set_skew_blocks(3, 32, 65);
    check_mapping("reversed cable, random skews up to 32 blocks");

    for (int r = 0; r < 8; r++) begin
      for (int p = 0; p < 8; p++)
        map[p] = p;
      map.shuffle();
      lanes.set_permutation({3'(map[7]), 3'(map[6]), 3'(map[5]), 3'(map[4]),
                             3'(map[3]), 3'(map[2]), 3'(map[1]), 3'(map[0])});
      for (int p = 0; p < 8; p++)
        lanes.set_skew_blocks(p, $urandom_range(32));
      check_mapping($sformatf("random permutation %0d with skews", r));
    end

    kind = data_kind;
    levels = no_level;
    lanes.hold_lane(3, 1'b1);
    kind[3] = 1;
    levels[3] = 1'b1;
    lanes.square_lane(5);
    kind[5] = 2;
    lanes.drop_lane(0);
    kind[0] = 1;
    record(4000);
    expect_true(mismatches(kind, levels) == 0, "lane held high, lane fed a square wave, lane dropped");

    lanes.restore_lane(0);
    lanes.restore_lane(3);
    lanes.restore_lane(5);
    check_mapping("lanes restored");
    lanes.skew_bits[4]++;
    expect_true(mismatches(data_kind, no_level) > 0, "a one-bit skew error is seen by the check");
    lanes.skew_bits[4]--;

    begin
      longint start;
      int     held;
      int     flipped;
      lanes.hold_lane_blocks(2, 1'b0, 12);
      start = lanes.bit_count;
      lanes.flip_bits(6, 5);
      recording = 1;
      rx_index.delete();
      rx_value.delete();
      repeat (1500) @(posedge fclk);
      recording = 0;
      #5;
      held = 0;
      flipped = 0;
      foreach (rx_index[i]) begin
        if (rx_index[i] >= start + 20 && rx_index[i] < start + 12 * 66 - 20)
          held += rx_value[i][2] == 1'b0;
        if (rx_value[i][6] !== tx_bits[rx_index[i] - lanes.skew_bits[6]][lanes.source[6]])
          flipped++;
      end
      expect_true(held == 12 * 66 - 40, "lane held low for 12 blocks");
      expect_true(flipped == 5, "five bits inverted on one lane");
      check_mapping("lane hold ends by itself");
    end

    check_eye(1370, 400);
    check_eye(870, 400);
    check_eye(2100, 1000);
    check_mapping("eyes cleared");

    lanes.stop_clock();
    #20;
    before_edges = rx_edges;
    #2000;
    expect_true(rx_edges == before_edges, "forwarded clock stopped");
    lanes.start_clock();
    check_mapping("forwarded clock restored");

    expect_true(lanes.errors == 0, "no lane model error");
    lanes.set_skew_blocks(0, 70);
    expect_true(lanes.errors == 1, "skew past the history is flagged");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "lane model self-check failed");
    $finish;
  end

endmodule
