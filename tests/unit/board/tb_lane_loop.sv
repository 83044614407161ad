// Lane loopback through the board clocking, edge-clock start-up and I/O gearbox models.
`timescale 1ps / 1ps
module tb_lane_loop;

  localparam int CABLE_PS   = 3300;
  localparam int MAX_BITS   = 16384;
  localparam int SKIP_BITS  = 64;     // bits after reset release left out of the check
  localparam int MATCH_BITS = 64;
  localparam int MIN_CHECKED = 2000;

  // STIMULUS
  logic clk25 = 1'b0;
  logic usb_clkout = 1'b0;
  logic button_n = 1'b0;
  logic cut = 1'b0;
  logic [1:0] rx_req = '0;

  always #20000 clk25 = !clk25;
  always #8333 usb_clkout = !usb_clkout;

  // CLOCKS AND RESETS
  logic eclk_tx_left, eclk_tx_right, clk_tx_left, clk_tx_right;
  logic eclk_rx_left, eclk_rx_right, clk_rx_left, clk_rx_right;
  logic clk_core, clk_sdram, clk_sdram_capture, clk_host, pll0_lock, pll1_lock;
  logic tx_eclk_stop, tx_div_rst;
  logic [1:0] rx_eclk_stop, rx_div_rst;
  logic rst_tx_left, rst_tx_right, rst_rx_left, rst_rx_right, rst_core, rst_sdram, rst_host, por;
  logic fclk_tx, fclk_rx;

  c2c_clocks u_clocks (
    .clk25(clk25), .fclk_rx(fclk_rx), .usb_clkout(usb_clkout),
    .tx_eclk_stop(tx_eclk_stop), .tx_div_rst(tx_div_rst),
    .rx_eclk_stop_left(rx_eclk_stop[0]), .rx_eclk_stop_right(rx_eclk_stop[1]),
    .rx_div_rst_left(rx_div_rst[0]), .rx_div_rst_right(rx_div_rst[1]),
    .eclk_tx_left(eclk_tx_left), .eclk_tx_right(eclk_tx_right),
    .clk_tx_left(clk_tx_left), .clk_tx_right(clk_tx_right),
    .eclk_rx_left(eclk_rx_left), .eclk_rx_right(eclk_rx_right),
    .clk_rx_left(clk_rx_left), .clk_rx_right(clk_rx_right),
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_sdram_capture(clk_sdram_capture),
    .clk_host(clk_host), .pll0_lock(pll0_lock), .pll1_lock(pll1_lock)
  );

  c2c_reset_ctrl #(.POR_CYCLES_LOG2(6)) u_reset (
    .clk_ref(clk25), .button_n(button_n), .pll0_lock(pll0_lock), .pll1_lock(pll1_lock),
    .clk_tx_left(clk_tx_left), .clk_tx_right(clk_tx_right),
    .clk_rx_left(clk_rx_left), .clk_rx_right(clk_rx_right),
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_host(clk_host),
    .rx_lane_reset_req(rx_req), .remote_reset_req(1'b0), .domain_reset_req(6'd0),
    .tx_eclk_stop(tx_eclk_stop), .tx_div_rst(tx_div_rst),
    .rx_eclk_stop(rx_eclk_stop), .rx_div_rst(rx_div_rst),
    .rst_tx_left(rst_tx_left), .rst_tx_right(rst_tx_right),
    .rst_rx_left(rst_rx_left), .rst_rx_right(rst_rx_right),
    .rst_core(rst_core), .rst_sdram(rst_sdram), .rst_host(rst_host), .por(por)
  );

  // FORWARDED CLOCK, sent from bank 2 and received on PCLKT7_0
  c2c_lane_shim_tx u_fclk (
    .eclk(eclk_tx_right), .sclk(clk_tx_right), .gear_rst(tx_div_rst), .tx_bits(4'b0101),
    .pad(fclk_tx)
  );

  tb_cable #(.DELAY_PS(CABLE_PS)) u_fclk_cable (.in(cut ? 1'b0 : fclk_tx), .out(fclk_rx));

  // LANES: a PRBS31 per transmit lane, our lane i cabled to the receive lane 7 - i
  logic [7:0] tx_pad, rx_pad;
  logic [7:0][3:0] tx_bits, rx_bits;
  logic [7:0][30:0] prbs;

  function automatic logic [34:0] prbs_step(input logic [30:0] state);
    logic [3:0] bits;
    for (int k = 0; k < 4; k++) begin
      bits[k] = state[30] ^ state[27];
      state = {state[29:0], bits[k]};
    end
    return {bits, state};
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    localparam bit RIGHT = lane >= 4;
    logic tx_clk, tx_rst;
    logic [34:0] step;
    assign tx_clk = RIGHT ? clk_tx_right : clk_tx_left;
    assign tx_rst = RIGHT ? rst_tx_right : rst_tx_left;
    assign step = prbs_step(prbs[lane]);

    always @(posedge tx_clk) begin
      if (tx_rst) prbs[lane] <= 31'h1234567 + 31'(lane) * 31'h0101_0101;
      else        prbs[lane] <= step[30:0];
    end
    assign tx_bits[lane] = tx_rst ? 4'd0 : step[34:31];

    c2c_lane_shim_tx u_tx (
      .eclk(RIGHT ? eclk_tx_right : eclk_tx_left), .sclk(tx_clk), .gear_rst(tx_div_rst),
      .tx_bits(tx_bits[lane]), .pad(tx_pad[lane])
    );

    tb_cable #(.DELAY_PS(CABLE_PS)) u_cable (.in(cut ? 1'b0 : tx_pad[lane]), .out(rx_pad[7 - lane]));

    c2c_lane_shim_rx u_rx (
      .pad(rx_pad[lane]), .eclk(RIGHT ? eclk_rx_right : eclk_rx_left),
      .sclk(RIGHT ? clk_rx_right : clk_rx_left), .gear_rst(RIGHT ? rx_div_rst[1] : rx_div_rst[0]),
      .rx_bits(rx_bits[lane]),
      .delay_loadn(1'b1), .delay_move(1'b0), .delay_direction(1'b0), .delay_cflag()
    );
  end

  // STREAM RECORDING
  bit      tx_stream [8][MAX_BITS];
  bit      rx_stream [8][MAX_BITS];
  realtime tx_time   [8][MAX_BITS / 4];
  realtime rx_time   [8][MAX_BITS / 4];
  int      tx_count  [8];
  int      rx_count  [8];
  logic    recording = 1'b0;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_record
    localparam bit RIGHT = lane >= 4;
    logic rx_clk, rx_rst;
    assign rx_clk = RIGHT ? clk_rx_right : clk_rx_left;
    assign rx_rst = RIGHT ? rst_rx_right : rst_rx_left;

    always @(posedge gen_lane[lane].tx_clk) begin
      if (recording && !gen_lane[lane].tx_rst && tx_count[lane] < MAX_BITS) begin
        tx_time[lane][tx_count[lane] / 4] = $realtime;
        for (int b = 0; b < 4; b++) tx_stream[lane][tx_count[lane] + b] = tx_bits[lane][b];
        tx_count[lane] += 4;
      end
    end

    always @(posedge rx_clk) begin
      if (recording && !rx_rst && rx_count[lane] < MAX_BITS) begin
        rx_time[lane][rx_count[lane] / 4] = $realtime;
        for (int b = 0; b < 4; b++) rx_stream[lane][rx_count[lane] + b] = rx_bits[lane][b];
        rx_count[lane] += 4;
      end
    end
  end

  // CHECK
  int failures = 0;
  int passes = 0;

  task automatic check_lanes(input string phase);
    for (int rx_lane = 0; rx_lane < 8; rx_lane++) begin
      int tx_lane;
      int offset;
      bit found;
      int checked;
      int errors;
      realtime latency;
      tx_lane = 7 - rx_lane;
      offset = 0;
      found = 1'b0;
      for (int p = 0; p + MATCH_BITS <= tx_count[tx_lane] && !found; p++) begin
        bit same;
        same = 1'b1;
        for (int k = 0; k < MATCH_BITS && same; k++)
          same = tx_stream[tx_lane][p + k] == rx_stream[rx_lane][SKIP_BITS + k];
        if (same) begin
          offset = p - SKIP_BITS;
          found = 1'b1;
        end
      end
      if (!found || rx_count[rx_lane] < SKIP_BITS + MATCH_BITS) begin
        $display("FAIL %s: receive lane %0d never matches transmit lane %0d (%0d bits received)",
                 phase, rx_lane, tx_lane, rx_count[rx_lane]);
        failures++;
        continue;
      end
      checked = 0;
      errors = 0;
      for (int k = SKIP_BITS; k < rx_count[rx_lane] && k + offset < tx_count[tx_lane]; k++) begin
        checked++;
        if (rx_stream[rx_lane][k] != tx_stream[tx_lane][k + offset]) errors++;
      end
      latency = rx_time[rx_lane][SKIP_BITS / 4] - tx_time[tx_lane][(SKIP_BITS + offset) / 4];
      $display("%s lane %0d->%0d: %0d bits checked, %0d errors, word shift %0d bits, latency %0.2f ns",
               phase, tx_lane, rx_lane, checked, errors, ((offset % 4) + 4) % 4, latency / 1000.0);
      if (errors != 0 || checked < MIN_CHECKED) begin
        $display("FAIL %s: lane %0d->%0d", phase, tx_lane, rx_lane);
        failures++;
      end else begin
        passes++;
      end
    end
  endtask

  // CLOCK PERIODS AND PHASE
  task automatic check_period(input string name, input realtime measured, input realtime expected);
    if (measured > expected - 2 && measured < expected + 2) begin
      $display("clock %s: %0.3f ns", name, measured / 1000.0);
      passes++;
    end else begin
      $display("FAIL clock %s: %0.3f ns, expected %0.3f ns", name, measured / 1000.0,
               expected / 1000.0);
      failures++;
    end
  endtask

  task automatic measure_clocks;
    realtime edge_a, edge_b, capture_edge;
    @(posedge eclk_tx_left) edge_a = $realtime;
    @(posedge eclk_tx_left) check_period("eclk_tx_left", $realtime - edge_a, 5000);
    @(posedge eclk_tx_right) edge_a = $realtime;
    @(posedge eclk_tx_right) check_period("eclk_tx_right", $realtime - edge_a, 5000);
    @(posedge clk_tx_left) edge_a = $realtime;
    @(posedge clk_tx_left) check_period("clk_tx_left", $realtime - edge_a, 10000);
    @(posedge clk_rx_right) edge_a = $realtime;
    @(posedge clk_rx_right) check_period("clk_rx_right", $realtime - edge_a, 10000);
    @(posedge clk_core) edge_a = $realtime;
    @(posedge clk_core) check_period("clk_core", $realtime - edge_a, 20000);
    @(posedge clk_sdram) edge_a = $realtime;
    @(posedge clk_sdram_capture) capture_edge = $realtime;
    @(posedge clk_sdram) edge_b = $realtime;
    check_period("clk_sdram", edge_b - edge_a, 7000);
    // 12 eighth-cycles of the 1.75 ns VCO: 2.625 ns behind clk_sdram
    check_period("clk_sdram to clk_sdram_capture", capture_edge - edge_a, 2625);
  endtask

  task automatic restart_recording;
    recording = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      tx_count[lane] = 0;
      rx_count[lane] = 0;
    end
    recording = 1'b1;
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      tx_count[lane] = 0;
      rx_count[lane] = 0;
    end

    // Power-on: the button releases, PLLs lock, the edge clocks start
    #300_000 button_n = 1'b1;
    wait (!por && !rst_rx_left && !rst_rx_right && !rst_tx_left && !rst_tx_right);
    $display("start-up: resets released at %0.2f us", $realtime / 1.0e6);
    if (rst_core || rst_sdram || rst_host) begin
      $display("FAIL start-up: a fabric domain is still in reset");
      failures++;
    end
    measure_clocks();
    restart_recording();
    #15_000_000;
    check_lanes("power-on");

    // Forwarded clock and data lost, then back, then the receive sides restarted
    cut = 1'b1;
    #3_000_000;
    cut = 1'b0;
    #1_000_000;
    rx_req = 2'b11;
    #200_000;
    if (!(rst_rx_left && rst_rx_right && rx_div_rst == 2'b11 && rx_eclk_stop == 2'b11)) begin
      $display("FAIL clock return: the receive sides were not held in reset");
      failures++;
    end
    rx_req = 2'b00;
    wait (!rst_rx_left && !rst_rx_right);
    restart_recording();
    #15_000_000;
    check_lanes("clock return");

    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

  initial begin
    #120_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passes, failures + 1);
    $finish;
  end

endmodule

// Transport delay of a board trace: every edge is kept however short the pulse.
module tb_cable #(
  parameter int DELAY_PS = 1000
) (
  input  logic in,
  output logic out
);

  localparam int SLOTS = 64;
  realtime due [SLOTS];
  logic    level [SLOTS];
  int      head = 0;
  int      tail = 0;

  initial out = 1'b0;

  always @(in) begin
    due[tail % SLOTS] = $realtime + DELAY_PS;
    level[tail % SLOTS] = in;
    tail++;
  end

  initial begin
    forever begin
      wait (head != tail);
      if (due[head % SLOTS] > $realtime) #(due[head % SLOTS] - $realtime);
      out = level[head % SLOTS];
      head++;
    end
  end

endmodule
