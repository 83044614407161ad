// Two board images joined at their pins through the lane cable, with SDRAM and USB FIFO models.
`timescale 1ns / 1fs

`ifndef TB_POR_CYCLES_LOG2
`define TB_POR_CYCLES_LOG2 8
`endif
`ifndef TB_RX_DELAY_TAPS_A
`define TB_RX_DELAY_TAPS_A {8{7'd40}}
`endif
`ifndef TB_RX_DELAY_TAPS_B
`define TB_RX_DELAY_TAPS_B {8{7'd40}}
`endif

module tb_top;

  localparam int A = 0;
  localparam int B = 1;

  // BOARD OSCILLATORS
  // Each board's 25 MHz oscillator runs off nominal by its own ppm figure. Edge times are kept
  // as real numbers so that the offset survives rounding to the time precision. A board's
  // oscillator can start late (+osc_delay_a_us, +osc_delay_b_us), as on a bench where one
  // board is configured while the other runs.
  real  ppm [2] = '{-40.0, 55.0};
  real  osc_delay_us [2] = '{0.0, 0.0};
  logic clk25 [2] = '{1'b0, 1'b0};
  logic clk25_a, clk25_b;

  assign clk25_a = clk25[A];
  assign clk25_b = clk25[B];

  initial begin
    int value;
    if ($value$plusargs("ppm_a=%d", value)) ppm[A] = value;
    if ($value$plusargs("ppm_b=%d", value)) ppm[B] = value;
    if ($value$plusargs("osc_delay_a_us=%d", value)) osc_delay_us[A] = value;
    if ($value$plusargs("osc_delay_b_us=%d", value)) osc_delay_us[B] = value;
  end

  for (genvar board = 0; board < 2; board++) begin : g_oscillator
    initial begin
      realtime next_edge = board == A ? 0.0 : 7.3;
      #1;
      next_edge += osc_delay_us[board] * 1000.0;
      forever begin
        next_edge += 20.0 * (1.0 + ppm[board] * 1.0e-6);
        #(next_edge - $realtime);
        clk25[board] = ~clk25[board];
      end
    end
  end

  logic rst_n_a = 0;
  logic rst_n_b = 0;

  // BOARD PINS
  logic [3:0]  led_a, led_b;
  logic [7:0]  a_lane_rx_p, a_lane_tx_p, b_lane_rx_p, b_lane_tx_p;
  logic [7:0]  a_lane_tx_n, b_lane_tx_n;
  logic        a_fclk_rx_p, a_fclk_tx_p, b_fclk_rx_p, b_fclk_tx_p;
  logic        a_fclk_tx_n, b_fclk_tx_n;

  logic        a_sdram_clk, a_sdram_cke, a_sdram_cs_n, a_sdram_ras_n, a_sdram_cas_n, a_sdram_we_n;
  logic [1:0]  a_sdram_ba;
  logic [12:0] a_sdram_a;
  wire  [63:0] a_sdram_dq;
  logic [7:0]  a_sdram_dqm;
  logic        b_sdram_clk, b_sdram_cke, b_sdram_cs_n, b_sdram_ras_n, b_sdram_cas_n, b_sdram_we_n;
  logic [1:0]  b_sdram_ba;
  logic [12:0] b_sdram_a;
  wire  [63:0] b_sdram_dq;
  logic [7:0]  b_sdram_dqm;

  logic        a_usb_clkout, a_usb_rxf_n, a_usb_txe_n, a_usb_rd_n, a_usb_wr_n, a_usb_oe_n, a_usb_siwu_n;
  wire  [7:0]  a_usb_d;
  logic        b_usb_clkout, b_usb_rxf_n, b_usb_txe_n, b_usb_rd_n, b_usb_wr_n, b_usb_oe_n, b_usb_siwu_n;
  wire  [7:0]  b_usb_d;

  // BOARDS
`ifdef GATE_NETLIST
  // The netlist has no parameters and no _n pins, whose complements its I/O buffers make
  c2c_board_top board_a (
    .clk25(clk25_a), .rst_n_pin(rst_n_a), .led(led_a),
    .lane_rx_p(a_lane_rx_p), .fclk_rx_p(a_fclk_rx_p), .lane_tx_p(a_lane_tx_p), .fclk_tx_p(a_fclk_tx_p),
    .sdram_clk(a_sdram_clk), .sdram_cke(a_sdram_cke), .sdram_cs_n(a_sdram_cs_n),
    .sdram_ras_n(a_sdram_ras_n), .sdram_cas_n(a_sdram_cas_n), .sdram_we_n(a_sdram_we_n),
    .sdram_ba(a_sdram_ba), .sdram_a(a_sdram_a), .sdram_dq(a_sdram_dq), .sdram_dqm(a_sdram_dqm),
    .usb_clkout(a_usb_clkout), .usb_d(a_usb_d), .usb_rxf_n(a_usb_rxf_n), .usb_txe_n(a_usb_txe_n),
    .usb_rd_n(a_usb_rd_n), .usb_wr_n(a_usb_wr_n), .usb_oe_n(a_usb_oe_n), .usb_siwu_n(a_usb_siwu_n)
  );

  c2c_board_top board_b (
    .clk25(clk25_b), .rst_n_pin(rst_n_b), .led(led_b),
    .lane_rx_p(b_lane_rx_p), .fclk_rx_p(b_fclk_rx_p), .lane_tx_p(b_lane_tx_p), .fclk_tx_p(b_fclk_tx_p),
    .sdram_clk(b_sdram_clk), .sdram_cke(b_sdram_cke), .sdram_cs_n(b_sdram_cs_n),
    .sdram_ras_n(b_sdram_ras_n), .sdram_cas_n(b_sdram_cas_n), .sdram_we_n(b_sdram_we_n),
    .sdram_ba(b_sdram_ba), .sdram_a(b_sdram_a), .sdram_dq(b_sdram_dq), .sdram_dqm(b_sdram_dqm),
    .usb_clkout(b_usb_clkout), .usb_d(b_usb_d), .usb_rxf_n(b_usb_rxf_n), .usb_txe_n(b_usb_txe_n),
    .usb_rd_n(b_usb_rd_n), .usb_wr_n(b_usb_wr_n), .usb_oe_n(b_usb_oe_n), .usb_siwu_n(b_usb_siwu_n)
  );

  assign a_lane_tx_n = ~a_lane_tx_p;
  assign a_fclk_tx_n = ~a_fclk_tx_p;
  assign b_lane_tx_n = ~b_lane_tx_p;
  assign b_fclk_tx_n = ~b_fclk_tx_p;
`else
  c2c_board_top #(
    .POR_CYCLES_LOG2(`TB_POR_CYCLES_LOG2), .RX_DELAY_TAPS(56'(`TB_RX_DELAY_TAPS_A))
  ) board_a (
    .clk25(clk25_a), .rst_n_pin(rst_n_a), .led(led_a),
    .lane_rx_p(a_lane_rx_p), .lane_rx_n(~a_lane_rx_p), .fclk_rx_p(a_fclk_rx_p), .fclk_rx_n(~a_fclk_rx_p),
    .lane_tx_p(a_lane_tx_p), .lane_tx_n(a_lane_tx_n), .fclk_tx_p(a_fclk_tx_p), .fclk_tx_n(a_fclk_tx_n),
    .sdram_clk(a_sdram_clk), .sdram_cke(a_sdram_cke), .sdram_cs_n(a_sdram_cs_n),
    .sdram_ras_n(a_sdram_ras_n), .sdram_cas_n(a_sdram_cas_n), .sdram_we_n(a_sdram_we_n),
    .sdram_ba(a_sdram_ba), .sdram_a(a_sdram_a), .sdram_dq(a_sdram_dq), .sdram_dqm(a_sdram_dqm),
    .usb_clkout(a_usb_clkout), .usb_d(a_usb_d), .usb_rxf_n(a_usb_rxf_n), .usb_txe_n(a_usb_txe_n),
    .usb_rd_n(a_usb_rd_n), .usb_wr_n(a_usb_wr_n), .usb_oe_n(a_usb_oe_n), .usb_siwu_n(a_usb_siwu_n)
  );

  c2c_board_top #(
    .POR_CYCLES_LOG2(`TB_POR_CYCLES_LOG2), .RX_DELAY_TAPS(56'(`TB_RX_DELAY_TAPS_B))
  ) board_b (
    .clk25(clk25_b), .rst_n_pin(rst_n_b), .led(led_b),
    .lane_rx_p(b_lane_rx_p), .lane_rx_n(~b_lane_rx_p), .fclk_rx_p(b_fclk_rx_p), .fclk_rx_n(~b_fclk_rx_p),
    .lane_tx_p(b_lane_tx_p), .lane_tx_n(b_lane_tx_n), .fclk_tx_p(b_fclk_tx_p), .fclk_tx_n(b_fclk_tx_n),
    .sdram_clk(b_sdram_clk), .sdram_cke(b_sdram_cke), .sdram_cs_n(b_sdram_cs_n),
    .sdram_ras_n(b_sdram_ras_n), .sdram_cas_n(b_sdram_cas_n), .sdram_we_n(b_sdram_we_n),
    .sdram_ba(b_sdram_ba), .sdram_a(b_sdram_a), .sdram_dq(b_sdram_dq), .sdram_dqm(b_sdram_dqm),
    .usb_clkout(b_usb_clkout), .usb_d(b_usb_d), .usb_rxf_n(b_usb_rxf_n), .usb_txe_n(b_usb_txe_n),
    .usb_rd_n(b_usb_rd_n), .usb_wr_n(b_usb_wr_n), .usb_oe_n(b_usb_oe_n), .usb_siwu_n(b_usb_siwu_n)
  );
`endif

  // LANE CABLE, one model each way
  // With +loop, cable_ab carries board A's lanes and forwarded clock back to board A, and board
  // B's receive pins are held low, so B never sees a link and never disturbs A.
  bit         loop_board = 0;
  logic [7:0] ab_rx_p, ba_rx_p;
  logic       ab_fclk, ba_fclk;

  initial loop_board = $test$plusargs("loop");

  lane_model #(.NAME("AtoB")) cable_ab (
    .tx_p(a_lane_tx_p), .fclk_in(a_fclk_tx_p), .rx_p(ab_rx_p), .fclk_out(ab_fclk)
  );

  lane_model #(.NAME("BtoA")) cable_ba (
    .tx_p(b_lane_tx_p), .fclk_in(b_fclk_tx_p), .rx_p(ba_rx_p), .fclk_out(ba_fclk)
  );

  assign a_lane_rx_p = loop_board ? ab_rx_p : ba_rx_p;
  assign a_fclk_rx_p = loop_board ? ab_fclk : ba_fclk;
  assign b_lane_rx_p = loop_board ? 8'h00 : ab_rx_p;
  assign b_fclk_rx_p = loop_board ? 1'b0 : ab_fclk;

  // Every lane and the forwarded clock of the loop lost together, as a pulled cable.
  task automatic loop_pull();
    cable_ab.set_pulled(1);
  endtask

  task automatic loop_restore();
    cable_ab.set_pulled(0);
  endtask

  // The board's reversed cable with the slowest lane skew_blocks behind, in each direction
  // that carries a link.
  task automatic board_cable(input int skew_blocks = 32);
    cable_ab.set_reversed();
    cable_ba.set_reversed();
    for (int p = 0; p < 8; p++) begin
      cable_ab.set_skew_blocks(p, skew_blocks * p / 7);
      cable_ba.set_skew_blocks(p, skew_blocks * (7 - p) / 7);
    end
  endtask

  // Rate runs take another lane order from +lane_map=DDDDDDDD, whose digit p names the TX lane
  // that RX lane p carries, and +skew_bits_random adds 0 to 65 bits to every lane from the seed.
  function automatic bit lane_map_plusarg(output logic [23:0] map);
    string  text;
    bit     [7:0] used = '0;
    map = '0;
    if (!$value$plusargs("lane_map=%s", text))
      return 0;
    if (text.len() != 8) begin
      fail($sformatf("+lane_map=%s does not name 8 lanes", text));
      return 0;
    end
    for (int p = 0; p < 8; p++) begin
      int lane = text[p] - "0";
      if (lane < 0 || lane > 7 || used[lane]) begin
        fail($sformatf("+lane_map=%s is not a permutation of lanes 0 to 7", text));
        return 0;
      end
      used[lane] = 1;
      map[3*p +: 3] = 3'(lane);
    end
    return 1;
  endfunction

  function automatic int skew_bits_plusarg();
    return $test$plusargs("skew_bits_random") ? $urandom_range(65) : 0;
  endfunction

  task automatic rate_cable(input int skew_blocks);
    logic [23:0] map;
    int          bits [2][8];
    string       text = "";
    board_cable(skew_blocks);
    if (lane_map_plusarg(map)) begin
      cable_ab.set_permutation(map);
      cable_ba.set_permutation(map);
      text = $sformatf("lanes in the order %s both ways", permutation_text(map));
    end else begin
      text = "reversed lanes both ways";
    end
    for (int p = 0; p < 8; p++) begin
      bits[0][p] = skew_bits_plusarg();
      bits[1][p] = skew_bits_plusarg();
      cable_ab.set_skew_blocks(p, skew_blocks * p / 7, bits[0][p]);
      cable_ba.set_skew_blocks(p, skew_blocks * (7 - p) / 7, bits[1][p]);
    end
    $display("%s, skew 0 to %0d blocks", text, skew_blocks);
    if ($test$plusargs("skew_bits_random"))
      $display("further bits of skew, AtoB %0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d, BtoA %0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d",
               bits[0][0], bits[0][1], bits[0][2], bits[0][3], bits[0][4], bits[0][5], bits[0][6], bits[0][7],
               bits[1][0], bits[1][1], bits[1][2], bits[1][3], bits[1][4], bits[1][5], bits[1][6], bits[1][7]);
  endtask

  // MEMORIES AND HOST CHIPS
  // board traces between image A and its SDRAM
  logic        a_part_clk, a_part_cke, a_part_cs_n, a_part_ras_n, a_part_cas_n, a_part_we_n;
  logic [1:0]  a_part_ba;
  logic [12:0] a_part_a;
  logic [7:0]  a_part_dqm;
  wire  [63:0] a_part_dq;
  logic [63:0] a_part_oe, a_fpga_sees_oe, a_fpga_sees, a_part_sees_oe, a_part_sees;

  for (genvar i = 0; i < 64; i++) begin : g_a_dq
    assign a_part_oe[i]   = sdram_a.dq_oe[i / 8];
    assign a_sdram_dq[i] = a_fpga_sees_oe[i] ? a_fpga_sees[i] : 1'bz;
    assign a_part_dq[i]  = a_part_sees_oe[i] ? a_part_sees[i] : 1'bz;
  end

`ifdef TB_NO_PROBES
  // The FPGA's own drive is read at its pins: a DQ pin that the traces leave undriven and
  // that does not float is driven by the FPGA.
  logic [63:0] a_fpga_oe, a_fpga_out;

  for (genvar i = 0; i < 64; i++) begin : g_a_drive
    assign a_fpga_oe[i] = !a_fpga_sees_oe[i] && a_sdram_dq[i] !== 1'bz;
  end
  assign a_fpga_out = a_sdram_dq;
`endif

  sdram_board board_a_traces (
    .fpga_clk(a_sdram_clk), .fpga_cke(a_sdram_cke), .fpga_cs_n(a_sdram_cs_n),
    .fpga_ras_n(a_sdram_ras_n), .fpga_cas_n(a_sdram_cas_n), .fpga_we_n(a_sdram_we_n),
    .fpga_ba(a_sdram_ba), .fpga_a(a_sdram_a), .fpga_dqm(a_sdram_dqm),
`ifdef TB_NO_PROBES
    .fpga_oe(a_fpga_oe), .fpga_out(a_fpga_out),
`else
    .fpga_oe(~board_a.u_sdram.dq_hiz), .fpga_out(board_a.u_sdram.dq_out),
`endif
    .fpga_sees_oe(a_fpga_sees_oe), .fpga_sees(a_fpga_sees),
    .part_clk(a_part_clk), .part_cke(a_part_cke), .part_cs_n(a_part_cs_n),
    .part_ras_n(a_part_ras_n), .part_cas_n(a_part_cas_n), .part_we_n(a_part_we_n),
    .part_ba(a_part_ba), .part_a(a_part_a), .part_dqm(a_part_dqm),
    .part_oe(a_part_oe), .part_out(sdram_a.dq_out),
    .part_sees_oe(a_part_sees_oe), .part_sees(a_part_sees)
  );

  sdram_model #(.NAME("sdram_a")) sdram_a (
    .clk(a_part_clk), .cke(a_part_cke), .cs_n(a_part_cs_n), .ras_n(a_part_ras_n),
    .cas_n(a_part_cas_n), .we_n(a_part_we_n), .ba(a_part_ba), .a(a_part_a), .dq(a_part_dq),
    .dqm(a_part_dqm)
  );

  // board traces between image B and its SDRAM
  logic        b_part_clk, b_part_cke, b_part_cs_n, b_part_ras_n, b_part_cas_n, b_part_we_n;
  logic [1:0]  b_part_ba;
  logic [12:0] b_part_a;
  logic [7:0]  b_part_dqm;
  wire  [63:0] b_part_dq;
  logic [63:0] b_part_oe, b_fpga_sees_oe, b_fpga_sees, b_part_sees_oe, b_part_sees;

  for (genvar i = 0; i < 64; i++) begin : g_b_dq
    assign b_part_oe[i]   = sdram_b.dq_oe[i / 8];
    assign b_sdram_dq[i] = b_fpga_sees_oe[i] ? b_fpga_sees[i] : 1'bz;
    assign b_part_dq[i]  = b_part_sees_oe[i] ? b_part_sees[i] : 1'bz;
  end

`ifdef TB_NO_PROBES
  // The FPGA's own drive is read at its pins: a DQ pin that the traces leave undriven and
  // that does not float is driven by the FPGA.
  logic [63:0] b_fpga_oe, b_fpga_out;

  for (genvar i = 0; i < 64; i++) begin : g_b_drive
    assign b_fpga_oe[i] = !b_fpga_sees_oe[i] && b_sdram_dq[i] !== 1'bz;
  end
  assign b_fpga_out = b_sdram_dq;
`endif

  sdram_board board_b_traces (
    .fpga_clk(b_sdram_clk), .fpga_cke(b_sdram_cke), .fpga_cs_n(b_sdram_cs_n),
    .fpga_ras_n(b_sdram_ras_n), .fpga_cas_n(b_sdram_cas_n), .fpga_we_n(b_sdram_we_n),
    .fpga_ba(b_sdram_ba), .fpga_a(b_sdram_a), .fpga_dqm(b_sdram_dqm),
`ifdef TB_NO_PROBES
    .fpga_oe(b_fpga_oe), .fpga_out(b_fpga_out),
`else
    .fpga_oe(~board_b.u_sdram.dq_hiz), .fpga_out(board_b.u_sdram.dq_out),
`endif
    .fpga_sees_oe(b_fpga_sees_oe), .fpga_sees(b_fpga_sees),
    .part_clk(b_part_clk), .part_cke(b_part_cke), .part_cs_n(b_part_cs_n),
    .part_ras_n(b_part_ras_n), .part_cas_n(b_part_cas_n), .part_we_n(b_part_we_n),
    .part_ba(b_part_ba), .part_a(b_part_a), .part_dqm(b_part_dqm),
    .part_oe(b_part_oe), .part_out(sdram_b.dq_out),
    .part_sees_oe(b_part_sees_oe), .part_sees(b_part_sees)
  );

  sdram_model #(.NAME("sdram_b")) sdram_b (
    .clk(b_part_clk), .cke(b_part_cke), .cs_n(b_part_cs_n), .ras_n(b_part_ras_n),
    .cas_n(b_part_cas_n), .we_n(b_part_we_n), .ba(b_part_ba), .a(b_part_a), .dq(b_part_dq),
    .dqm(b_part_dqm)
  );

  usb_fifo_model #(.NAME("usb_a")) usb_a (
    .clkout(a_usb_clkout), .d(a_usb_d), .rxf_n(a_usb_rxf_n), .txe_n(a_usb_txe_n),
    .rd_n(a_usb_rd_n), .wr_n(a_usb_wr_n), .oe_n(a_usb_oe_n), .siwu_n(a_usb_siwu_n)
  );

  usb_fifo_model #(.NAME("usb_b"), .HALF_PERIOD(8.3335)) usb_b (
    .clkout(b_usb_clkout), .d(b_usb_d), .rxf_n(b_usb_rxf_n), .txe_n(b_usb_txe_n),
    .rd_n(b_usb_rd_n), .wr_n(b_usb_wr_n), .oe_n(b_usb_oe_n), .siwu_n(b_usb_siwu_n)
  );

  // USB CLOCK START
  // A board's USB clock can start a given time after its forwarded clock output starts, or when
  // its link_up rises, as on a bench whose host opens the FIFO chip late. The held clock gives
  // one rising edge first, while the power-on reset is asserted, because the simulator sets an
  // asynchronous reset synchronizer only on an edge and the host domain would otherwise never
  // see its reset. In the device that set acts on the level.
  logic [1:0] fclk_tx_out, link_up_pin, usb_clock;

  assign fclk_tx_out = {b_fclk_tx_p, a_fclk_tx_p};
  assign link_up_pin = {led_b[0], led_a[0]};
  assign usb_clock = {b_usb_clkout, a_usb_clkout};

  function automatic void usb_clock_run(input int board, input bit run);
    if (board == A) usb_a.running = run;
    else            usb_b.running = run;
  endfunction

  for (genvar board = 0; board < 2; board++) begin : g_usb_clock
    initial begin
      int after_us;
      if ($value$plusargs(board == A ? "host_clk_after_fclk_a_us=%d" : "host_clk_after_fclk_b_us=%d", after_us)) begin
        @(posedge usb_clock[board]);
        usb_clock_run(board, 0);
        @(posedge fclk_tx_out[board]);
        $display("board %s forwarded clock starts at %t, its USB clock %0d us later", board_name(board), $realtime,
                 after_us);
        #(after_us * 1000.0);
        usb_clock_run(board, 1);
      end else if ($test$plusargs(board == A ? "host_clk_after_link_a" : "host_clk_after_link_b")) begin
        @(posedge usb_clock[board]);
        usb_clock_run(board, 0);
        @(posedge link_up_pin[board]);
        $display("board %s link_up rises at %t, its USB clock starts", board_name(board), $realtime);
        usb_clock_run(board, 1);
      end
    end
  end

  // TEST STATE
  string test_name;
  string out_dir = ".";
  int    test_failures = 0;
  int    expect_file [2] = '{0, 0};
  string capture_suffix = "";
  localparam int A_TO_B = 0;
  localparam int B_TO_A = 1;

  function automatic string board_name(input int board);
    return board == A ? "A" : "B";
  endfunction

  function automatic void fail(input string text);
    test_failures++;
    $display("FAIL: %s at %0t", text, $realtime);
  endfunction

  // REGISTER ACCESS THROUGH THE USB FIFO
  // Tests fork several processes that share one USB FIFO per board, so each access holds the
  // board's FIFO until its reply is in. Accesses are served in the order they asked, so a
  // process that polls in a loop cannot starve the others.
  int usb_ticket [2];
  int usb_serving [2];

  // The turn is polled. Verilator 5.046 never wakes a wait on this expression once several
  // processes are queued, which stalled every forked test at its first accesses.
  task automatic usb_claim(input int board);
    int ticket;
    ticket = usb_ticket[board];
    usb_ticket[board]++;
    while (usb_serving[board] != ticket) #(10);
  endtask

  function automatic void usb_release(input int board);
    usb_serving[board]++;
  endfunction

  // One process per board runs the FIFO model's host tasks. Verilator inlines every task at each
  // call site, so an access task that called the model itself would copy both boards' protocol
  // code into every test, and the testbench would take far longer to compile. The hand-over uses
  // events, because a wait on an expression that stays pending slows the whole simulation.
  localparam int USB_WRITE = 0;
  localparam int USB_READ  = 1;
  localparam int USB_RESET = 2;
  localparam int USB_BULK  = 3;
  localparam int USB_RAW   = 4;
  int          usb_operation [2];
  logic [11:0] usb_address [2];
  logic [31:0] usb_data [2];
  bit          usb_ok [2];
  event        usb_go_a, usb_go_b, usb_done_a, usb_done_b;

  // A test that expects a refusal sets usb_may_refuse around its access.
  bit          usb_may_refuse [2] = '{0, 0};
  logic [11:0] usb_bulk_address [2][$];
  logic [31:0] usb_bulk_data [2][$];
  int          usb_bulk_refused [2];

  // Command bytes sent in one go and a given number of reply bytes taken, for the board
  // registers above 0xFFF and for reads in bulk.
  logic [7:0]  usb_raw_out [2][$];
  logic [7:0]  usb_raw_in [2][$];
  int          usb_raw_count [2];

  // the FIFO model of one board
  task automatic usb_send(input int board, input logic [7:0] value);
    if (board == A) usb_a.send(value);
    else            usb_b.send(value);
  endtask

  task automatic usb_receive(input int board, output logic [7:0] value, output bit got);
    if (board == A) usb_a.receive(value, got);
    else            usb_b.receive(value, got);
  endtask

  // Register writes sent in one go and their replies taken in order, as a host does in bulk.
  task automatic usb_bulk_run(input int board);
    logic [7:0] reply;
    bit         got;
    usb_bulk_refused[board] = 0;
    foreach (usb_bulk_address[board][i]) begin
      logic [11:0] address;
      address = usb_bulk_address[board][i];
      usb_send(board, 8'h57);
      usb_send(board, address[7:0]);
      usb_send(board, {4'h0, address[11:8]});
      for (int k = 0; k < 4; k++)
        usb_send(board, usb_bulk_data[board][i][8*k +: 8]);
    end
    foreach (usb_bulk_address[board][i]) begin
      usb_receive(board, reply, got);
      if (!got || reply != 8'h06)
        usb_bulk_refused[board]++;
    end
    usb_ok[board] = usb_bulk_refused[board] == 0;
  endtask

  task automatic usb_raw_run(input int board);
    logic [7:0] value;
    bit         got = 1;
    foreach (usb_raw_out[board][i])
      usb_send(board, usb_raw_out[board][i]);
    usb_raw_in[board].delete();
    while (got && usb_raw_in[board].size() < usb_raw_count[board]) begin
      usb_receive(board, value, got);
      if (got)
        usb_raw_in[board].push_back(value);
    end
    usb_ok[board] = got;
  endtask

  function automatic void usb_refused(input int board);
    if (usb_ok[board] || usb_may_refuse[board])
      return;
    case (usb_operation[board])
      USB_RAW:   fail($sformatf("board %s sent %0d of %0d reply bytes", board_name(board), usb_raw_in[board].size(),
                                usb_raw_count[board]));
      USB_WRITE: fail($sformatf("board %s refused a write of %08h to register %03h", board_name(board),
                                usb_data[board], usb_address[board]));
      USB_READ:  fail($sformatf("board %s refused a read of register %03h", board_name(board), usb_address[board]));
      default:   fail($sformatf("board %s refused domain reset %02h", board_name(board), usb_data[board][7:0]));
    endcase
  endfunction

  task automatic usb_run(input int board);
    case (usb_operation[board])
      USB_WRITE: if (board == A) usb_a.reg_write(usb_address[A], usb_data[A], usb_ok[A]);
                 else            usb_b.reg_write(usb_address[B], usb_data[B], usb_ok[B]);
      USB_READ:  if (board == A) usb_a.reg_read(usb_address[A], usb_data[A], usb_ok[A]);
                 else            usb_b.reg_read(usb_address[B], usb_data[B], usb_ok[B]);
      USB_BULK:  usb_bulk_run(board);
      USB_RAW:   usb_raw_run(board);
      default:   if (board == A) usb_a.domain_reset(usb_data[A][7:0], usb_ok[A]);
                 else            usb_b.domain_reset(usb_data[B][7:0], usb_ok[B]);
    endcase
    usb_refused(board);
  endtask

  for (genvar board = 0; board < 2; board++) begin : g_usb_service
    initial forever begin
      if (board == A) @(usb_go_a);
      else            @(usb_go_b);
      usb_run(board);
      if (board == A) -> usb_done_a;
      else            -> usb_done_b;
    end
  end

  // The access is handed to the board's process, and the caller resumes with its outcome.
  task automatic usb_hand_over(input int board);
    if (board == A) begin
      -> usb_go_a;
      @(usb_done_a);
    end else begin
      -> usb_go_b;
      @(usb_done_b);
    end
  endtask

  task automatic usb_access(input int board, input int operation, input logic [11:0] address,
                            inout logic [31:0] data);
    usb_claim(board);
    usb_operation[board] = operation;
    usb_address[board] = address;
    usb_data[board] = data;
    usb_hand_over(board);
    data = usb_data[board];
    usb_release(board);
  endtask

  task automatic reg_write(input int board, input logic [11:0] address, input logic [31:0] data);
    usb_access(board, USB_WRITE, address, data);
  endtask

  task automatic reg_read(input int board, input logic [11:0] address, output logic [31:0] data);
    data = 0;
    usb_access(board, USB_READ, address, data);
  endtask

  // An access that the test expects may be refused, with its outcome returned.
  task automatic reg_write_try(input int board, input logic [11:0] address, input logic [31:0] data,
                               output bit ok);
    usb_claim(board);
    usb_may_refuse[board] = 1;
    usb_operation[board] = USB_WRITE;
    usb_address[board] = address;
    usb_data[board] = data;
    usb_hand_over(board);
    ok = usb_ok[board];
    usb_may_refuse[board] = 0;
    usb_release(board);
  endtask

  task automatic reg_read_try(input int board, input logic [11:0] address, output logic [31:0] data,
                              output bit ok);
    usb_claim(board);
    usb_may_refuse[board] = 1;
    usb_operation[board] = USB_READ;
    usb_address[board] = address;
    usb_data[board] = 0;
    usb_hand_over(board);
    data = usb_data[board];
    ok = usb_ok[board];
    usb_may_refuse[board] = 0;
    usb_release(board);
  endtask

  // Register writes sent in one go, with how many were refused.
  task automatic reg_write_bulk(input int board, input logic [11:0] address [$],
                                input logic [31:0] data [$], output int refused);
    usb_claim(board);
    usb_may_refuse[board] = 1;
    usb_operation[board] = USB_BULK;
    usb_bulk_address[board] = address;
    usb_bulk_data[board] = data;
    usb_hand_over(board);
    refused = usb_bulk_refused[board];
    usb_bulk_address[board].delete();
    usb_bulk_data[board].delete();
    usb_may_refuse[board] = 0;
    usb_release(board);
  endtask

  task automatic usb_raw(input int board, input logic [7:0] bytes [$], input int reply_bytes,
                         output logic [7:0] reply [$]);
    usb_claim(board);
    usb_operation[board] = USB_RAW;
    usb_raw_out[board] = bytes;
    usb_raw_count[board] = reply_bytes;
    usb_hand_over(board);
    reply = usb_raw_in[board];
    usb_raw_out[board].delete();
    usb_release(board);
  endtask

  task automatic domain_reset(input int board, input logic [7:0] mask);
    logic [31:0] data = {24'd0, mask};
    usb_access(board, USB_RESET, 12'h000, data);
  endtask

  // LINK STATE
  localparam logic [11:0] LINK_STATUS = 12'h002;

  task automatic wait_link(input int timeout_us, output bit up);
    logic [31:0] status_a, status_b;
    realtime     limit = $realtime + timeout_us * 1000.0;
    up = 0;
    while ($realtime < limit) begin
      reg_read(A, LINK_STATUS, status_a);
      reg_read(B, LINK_STATUS, status_b);
      if (status_a[2] && status_b[2]) begin
        up = 1;
        return;
      end
      #(2000);
    end
    $display("link not up after %0d us: status A %08h, B %08h", timeout_us, status_a, status_b);
  endtask

  // Read a register of the peer through a control frame.
  task automatic peer_reg_read(input int board, input logic [11:0] address, output logic [31:0] data,
                               output bit ok);
    logic [31:0] status;
    realtime     limit = $realtime + 1_200_000.0;
    reg_write(board, 12'h060, {20'd0, address});
    reg_write(board, 12'h062, 32'd1);
    do begin
      reg_read(board, 12'h063, status);
    end while (!status[1] && !status[2] && $realtime < limit);
    ok = status[1] && !status[2];
    reg_read(board, 12'h064, data);
    reg_write(board, 12'h063, 32'h6);
  endtask

  // DMA
  // The go of each channel is timed at its acknowledge, and done when the host reads it.
  realtime dma_go_time [2][4];
  realtime dma_done_time [2][4];

  task automatic dma(input int board, input int channel, input logic [31:0] local_address,
                     input logic [31:0] remote_address, input logic [31:0] length, input bit read,
                     input int timeout_us, output bit ok);
    dma_setup(board, channel, local_address, remote_address, length);
    dma_go(board, channel, read, timeout_us, ok);
  endtask

  task automatic dma_setup(input int board, input int channel, input logic [31:0] local_address,
                           input logic [31:0] remote_address, input logic [31:0] length);
    logic [11:0] base = 12'h040 + 12'(8 * channel);
    reg_write(board, base + 0, local_address);
    reg_write(board, base + 1, remote_address);
    reg_write(board, base + 2, length);
  endtask

  task automatic dma_go(input int board, input int channel, input bit read, input int timeout_us, output bit ok);
    logic [11:0] base = 12'h040 + 12'(8 * channel);
    logic [31:0] status;
    realtime     limit = $realtime + timeout_us * 1000.0;
    reg_write(board, base + 3, {30'd0, read, 1'b1});
    dma_go_time[board][channel] = $realtime;
    // A channel that shows neither busy, done nor error was cleared by a reset of its core.
    do begin
      #(1000);
      reg_read(board, base + 4, status);
    end while (status[2:0] == 3'b001 && $realtime < limit);
    dma_done_time[board][channel] = $realtime;
    ok = status[1] && !status[2];
    if (status[0] && !status[1] && !status[2])
      $display("DMA on board %s channel %0d still busy after %0d us", board_name(board), channel, timeout_us);
    else if (!ok)
      $display("DMA on board %s channel %0d ended with status %03b at %t", board_name(board), channel,
               status[2:0], $realtime);
  endtask

  // MEMORY CONTENTS
  // Pattern RAM words for the payload checker tests.
  function automatic logic [63:0] pattern(input int seed, input int index);
    logic [63:0] x;
    x = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(index) * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 32);
  endfunction

  // SDRAM ranges hold the memory engine's pattern word, a function of the seed and of each word's
  // offset from the range's base, so that a range filled or checked here and one filled or
  // checked by the engine agree. A base of -1 is the range's own first word, so a copy checks
  // against its source's seed at any address.
  function automatic logic [63:0] memory_word(input int seed, input longint offset);
    return c2c_board_pkg::c2c_mem_pattern_word(32'(seed), 25'd0, 25'(offset));
  endfunction

  function automatic logic [63:0] sdram_peek(input int board, input logic [31:0] byte_address);
    return board == A ? sdram_a.peek(byte_address >> 3) : sdram_b.peek(byte_address >> 3);
  endfunction

  function automatic void sdram_poke(input int board, input logic [31:0] byte_address, input logic [63:0] value);
    if (board == A) sdram_a.poke(byte_address >> 3, value);
    else            sdram_b.poke(byte_address >> 3, value);
  endfunction

  function automatic longint range_offset(input logic [31:0] byte_address, input longint base_address);
    return base_address < 0 ? 0 : (longint'(byte_address) - base_address) / 8;
  endfunction

  task automatic fill_memory(input int board, input logic [31:0] byte_address, input int words,
                             input int seed, input longint base_address = -1);
    longint first = range_offset(byte_address, base_address);
    for (int i = 0; i < words; i++)
      sdram_poke(board, byte_address + 8 * i, memory_word(seed, first + i));
  endtask

  task automatic check_memory(input int board, input logic [31:0] byte_address, input int words,
                              input int seed, input string what, input longint base_address = -1);
    longint      first = range_offset(byte_address, base_address);
    int          bad = 0;
    logic [63:0] got;
    for (int i = 0; i < words; i++) begin
      got = sdram_peek(board, byte_address + 8 * i);
      if (got !== memory_word(seed, first + i)) begin
        if (bad < 4)
          $display("  word %0d at %08h: %016h, expected %016h", i, byte_address + 8 * i, got,
                   memory_word(seed, first + i));
        bad++;
      end
    end
    if (bad != 0)
      fail($sformatf("%s: %0d of %0d words differ on board %s", what, bad, words, board_name(board)));
  endtask

  // Words first to first + words - 1 of a range, as hex for the reference model's payload lines.
  function automatic string pattern_hex(input int seed, input int first, input int words);
    string text = "";
    for (int i = 0; i < words; i++)
      text = {text, $sformatf("%016h", memory_word(seed, first + i))};
    return text;
  endfunction

  // REFERENCE MODEL FILES
  // Each capture segment gets a capture file and an expectation file per direction; the runner
  // decodes every capture with the reference model and checks it against its expectation.
  function automatic string direction_name(input int direction);
    return direction == A_TO_B ? "AtoB" : "BtoA";
  endfunction

  task automatic segment_start(input string suffix);
    capture_suffix = suffix;
    for (int d = 0; d < 2; d++) begin
      string path = $sformatf("%s/%s%s.expect", out_dir, direction_name(d), suffix);
      expect_file[d] = $fopen(path, "w");
      if (expect_file[d] == 0)
        fail($sformatf("cannot open %s", path));
    end
    cable_ab.capture_start();
    cable_ba.capture_start();
  endtask

  task automatic expect_line(input int direction, input string text);
    if (expect_file[direction] != 0)
      $fdisplay(expect_file[direction], "%s", text);
  endtask

  task automatic segment_end();
    cable_ab.capture_stop();
    cable_ba.capture_stop();
    cable_ab.write_capture($sformatf("%s/AtoB%s.capture", out_dir, capture_suffix));
    cable_ba.write_capture($sformatf("%s/BtoA%s.capture", out_dir, capture_suffix));
    for (int d = 0; d < 2; d++) begin
      if (expect_file[d] != 0)
        $fclose(expect_file[d]);
      expect_file[d] = 0;
    end
  endtask

  typedef logic [7:0][2:0] lane_map_t;   // [p] is the TX lane that RX lane p carries

  function automatic string permutation_text(input lane_map_t map);
    string text = "";
    for (int p = 0; p < 8; p++)
      text = {text, p ? "," : "", $sformatf("%0d", map[p])};
    return text;
  endfunction

  function automatic lane_map_t random_permutation();
    lane_map_t map;
    for (int p = 0; p < 8; p++)
      map[p] = 3'(p);
    for (int p = 7; p > 0; p--) begin
      int       other = $urandom_range(p);
      logic [2:0] swap = map[p];
      map[p] = map[other];
      map[other] = swap;
    end
    return map;
  endfunction

  // POWER-UP
  // The short tests of CI wait for both speed bridges' memory ports instead of the fixed 260 us.
  // The subsystem's own mem_active is held high during the first SDRAM initialization, so it
  // cannot tell when the memory is ready. A netlist build has no view of the ports and keeps the
  // fixed wait.
  task automatic power_up(input bit until_memory = 0);
    rst_n_a = 0;
    rst_n_b = 0;
    #(1000);
    rst_n_a = 1;
    #(333);
    rst_n_b = 1;
`ifdef GATE_NETLIST
    // the netlist keeps the full power-on count of 65,536 oscillator cycles
    #(65536 * 40.0);
`endif
    // the SDRAM controllers take 200 us to initialize, and no memory command is served before
`ifndef TB_NO_PROBES
    if (until_memory)
      wait (board_a.u_sdram.mem_active && board_b.u_sdram.mem_active);
    else
`endif
    if (!$test$plusargs("early_access"))
      #(260_000);
  endtask

  // TESTS
`include "top_tests.svh"

  // HOST PROGRAM SOCKETS
  // A host program drives each board's USB FIFO model over a Unix socket in records of a
  // 2-byte length and a type byte (Chip-to-chip link interface, section Host program
  // transport). Simulated time runs only while some program waits in a W record, so whenever
  // none waits the testbench blocks in poll() and time stands still.
  import "DPI-C" function int    host_socket_listen(input int board, input string path);
  import "DPI-C" function string host_socket_error(input int board);
  import "DPI-C" function int    host_socket_state(input int board);
  import "DPI-C" function int    host_socket_poll(input int timeout_ms);
  import "DPI-C" function int    host_socket_record(input int board);
  import "DPI-C" function int    host_socket_pending(input int board);
  import "DPI-C" function int    host_socket_byte(input int board, input int index);
  import "DPI-C" function void   host_socket_next(input int board);
  import "DPI-C" function void   host_socket_put(input int board, input int value);
  import "DPI-C" function int    host_socket_send(input int board);
  import "DPI-C" function void   host_socket_close(input int board);
  import "DPI-C" function real   host_socket_seconds();

  localparam int  SOCKET_LISTENING = 1;
  localparam int  SOCKET_CONNECTED = 2;
  localparam int  SOCKET_CLOSED    = 3;
  localparam real HOST_STEP_NS     = 20.0;     // reply check while a program waits
  localparam real HOST_POLL_NS     = 1000.0;   // socket poll while time runs

  // A step that lands on a limit can end a few femtoseconds short of it, and a delay that
  // rounds to zero would then repeat in one time slot forever.
  localparam real HOST_TIME_EPSILON_NS = 0.001;

  bit      host_named [2];
  bit      host_quit [2];
  bit      host_waiting [2];
  int      host_wait_count [2];
  realtime host_wait_until [2];
  int      host_connect_limit_s = 60;
  int      host_record_limit_s = 300;

  function automatic int host_fifo_held(input int board);
    return board == A ? usb_a.from_board.size() : usb_b.from_board.size();
  endfunction

  function automatic logic [7:0] host_fifo_take(input int board);
    return board == A ? usb_a.from_board.pop_front() : usb_b.from_board.pop_front();
  endfunction

  function automatic void host_fifo_give(input int board, input logic [7:0] value);
    if (board == A) usb_a.to_board.push_back(value);
    else            usb_b.to_board.push_back(value);
  endfunction

  // little-endian field of the record at the front
  function automatic longint host_field(input int board, input int first, input int bytes);
    longint value = 0;
    for (int i = bytes - 1; i >= 0; i--)
      value = (value << 8) | longint'(host_socket_byte(board, first + i));
    return value;
  endfunction

  function automatic string host_text(input int board, input int first);
    string text = "";
    for (int i = first; i < host_socket_record(board); i++)
      text = {text, string'(8'(host_socket_byte(board, i)))};
    return text;
  endfunction

  function automatic void host_answer_text(input int board, input string kind, input string text);
    host_socket_put(board, kind[0]);
    for (int i = 0; i < text.len(); i++)
      host_socket_put(board, text[i]);
    void'(host_socket_send(board));
  endfunction

  task automatic host_listen();
    string path;
    void'($value$plusargs("host_connect_limit_s=%d", host_connect_limit_s));
    void'($value$plusargs("host_record_limit_s=%d", host_record_limit_s));
    for (int board = 0; board < 2; board++)
      if ($value$plusargs(board == A ? "host_socket_a=%s" : "host_socket_b=%s", path)) begin
        host_named[board] = 1;
        if (host_socket_listen(board, path) != 0)
          fail($sformatf("board %s socket: %s", board_name(board), host_socket_error(board)));
        else
          $display("board %s serves its USB FIFO on %s", board_name(board), path);
      end
    if (!host_named[A] && !host_named[B])
      fail("no +host_socket_a or +host_socket_b given");
  endtask

  // The backdoor load of a pattern RAM: RAM, lane, first word, then the words.
  task automatic host_backdoor(input int board);
    int ram = int'(host_field(board, 1, 1));
    int lane = int'(host_field(board, 2, 1));
    int first = int'(host_field(board, 3, 2));
    int words = (host_socket_record(board) - 5) / 8;
`ifdef TB_NO_PROBES
    host_answer_text(board, "E", "a netlist build has no pattern RAMs to load");
`else
    if (ram > 1 || lane > 7 || words < 1 || (host_socket_record(board) - 5) % 8 != 0 ||
        first + words > PATTERN_WORDS) begin
      host_answer_text(board, "E", $sformatf("no load of %0d words from word %0d into RAM %0d of lane %0d",
                                             words, first, ram, lane));
      return;
    end
    for (int i = 0; i < words; i++)
      pat_poke(board, ram == 1, lane, first + i, 64'(host_field(board, 5 + 8 * i, 8)));
    host_answer_text(board, "A", "");
`endif
  endtask

  // Takes one record; returns 0 when the test must end.
  task automatic host_take(input int board, output bit go_on);
    int    length = host_socket_record(board);
    string kind = string'(8'(host_socket_byte(board, 0)));
    go_on = 1;
    case (kind)
      "C": begin
        if (length < 2 || length > 513) begin
          fail($sformatf("board %s program sent a C record of %0d bytes", board_name(board), length - 1));
          go_on = 0;
        end
        for (int i = 1; i < length; i++)
          host_fifo_give(board, 8'(host_socket_byte(board, i)));
      end
      "W": begin
        if (length != 13) begin
          fail($sformatf("board %s program sent a W record of %0d bytes", board_name(board), length - 1));
          go_on = 0;
        end
        host_waiting[board] = 1;
        host_wait_count[board] = int'(host_field(board, 1, 4));
        host_wait_until[board] = $realtime + real'(host_field(board, 5, 8));
      end
      "B": host_backdoor(board);
      "Q": begin
        int status = length > 1 ? int'(host_field(board, 1, 1)) : -1;
        $display("board %s program ended with status %0d: %s", board_name(board), status, host_text(board, 2));
        if (status != 0)
          fail($sformatf("board %s program ended with status %0d", board_name(board), status));
        host_quit[board] = 1;
      end
      default: begin
        fail($sformatf("board %s program sent a record of type %02h", board_name(board),
                       host_socket_byte(board, 0)));
        go_on = 0;
      end
    endcase
    host_socket_next(board);
    if (host_quit[board])
      host_socket_close(board);
  endtask

  // Answers a wait once its reply bytes are held or its limit has passed.
  function automatic void host_answer_wait(input int board);
    longint now_ns = longint'($realtime);
    int     count;
    if (!host_waiting[board] || ($realtime < host_wait_until[board] - HOST_TIME_EPSILON_NS &&
                                 (host_wait_count[board] == 0 || host_fifo_held(board) < host_wait_count[board])))
      return;
    count = host_fifo_held(board) < host_wait_count[board] ? host_fifo_held(board) : host_wait_count[board];
    host_socket_put(board, "D");
    for (int i = 0; i < 8; i++)
      host_socket_put(board, int'(now_ns >> (8 * i)) & 8'hFF);
    for (int i = 0; i < count; i++)
      host_socket_put(board, host_fifo_take(board));
    void'(host_socket_send(board));
    host_waiting[board] = 0;
  endfunction

  // Serves the named sockets until every program has sent Q or one of them fails.
  task automatic host_serve();
    real     since = host_socket_seconds();
    realtime next_poll = $realtime;
    bit      go_on = 1;

    // every named socket connected before any record is served
    while (!((!host_named[A] || host_socket_state(A) != SOCKET_LISTENING) &&
             (!host_named[B] || host_socket_state(B) != SOCKET_LISTENING))) begin
      void'(host_socket_poll(200));
      if (host_socket_seconds() - since > host_connect_limit_s) begin
        fail($sformatf("no program connected within %0d s", host_connect_limit_s));
        return;
      end
    end

    while (go_on) begin
      bit waiting = 0;
      for (int board = 0; board < 2; board++) begin
        if (!host_named[board] || host_quit[board])
          continue;
        while (go_on && !host_quit[board] && !host_waiting[board] && host_socket_record(board) > 0)
          host_take(board, go_on);
        host_answer_wait(board);
        waiting |= host_waiting[board];
        if (go_on && !host_quit[board] && !host_waiting[board] && host_socket_record(board) == 0 &&
            host_socket_state(board) != SOCKET_CONNECTED) begin
          fail($sformatf("board %s program disconnected without Q (%s, %0d bytes of a record left)",
                         board_name(board), host_socket_error(board), host_socket_pending(board)));
          go_on = 0;
        end
      end
      if ((!host_named[A] || host_quit[A]) && (!host_named[B] || host_quit[B]))
        break;
      if (!go_on)
        break;

      if (waiting) begin
        // time runs, in steps that land on the earliest limit
        realtime step = HOST_STEP_NS;
        for (int board = 0; board < 2; board++)
          if (host_waiting[board] && host_wait_until[board] - $realtime < step)
            step = host_wait_until[board] - $realtime;
        #(step > HOST_TIME_EPSILON_NS ? step : HOST_TIME_EPSILON_NS);
        if ($realtime >= next_poll) begin
          void'(host_socket_poll(0));
          next_poll = $realtime + HOST_POLL_NS;
        end
      end else begin
        // time stands still until a record or a disconnect arrives
        real blocked = host_socket_seconds();
        while (host_socket_poll(1000) == 0 &&
               !(host_named[A] && !host_quit[A] && host_socket_state(A) != SOCKET_CONNECTED) &&
               !(host_named[B] && !host_quit[B] && host_socket_state(B) != SOCKET_CONNECTED))
          if (host_socket_seconds() - blocked > host_record_limit_s) begin
            fail($sformatf("no record from any program for %0d s", host_record_limit_s));
            go_on = 0;
            break;
          end
      end
    end
    host_socket_close(A);
    host_socket_close(B);
  endtask

  // Write beats that the subsystem's memory port passes into one board's SDRAM, counted by the
  // testbench beside the board's traffic meter. Engine fills do not pass that port.
  longint host_port_beats [2];

`ifndef TB_NO_PROBES
  always @(posedge board_a.clk_core)
    if (board_a.sub_mem_wdata_valid && board_a.sub_mem_wdata_ready) host_port_beats[A]++;
  always @(posedge board_b.clk_core)
    if (board_b.sub_mem_wdata_valid && board_b.sub_mem_wdata_ready) host_port_beats[B]++;
`endif

  // The window rate of the first transfer of bytes into a board, from a quarter to three quarters
  // of its beats, as the rate runs take it.
  // The design probes of the rate runs count from the first window's start to the last window's
  // end, and their report follows the second RATE line.
  int     host_windows_open;
  int     host_windows_done;

  task automatic host_rate_window(input int board, input longint bytes);
    longint  beats = bytes / 8;
    longint  first;
    realtime start;
    wait (host_port_beats[board] >= beats / 4);
    first = host_port_beats[board];
    start = $realtime;
    if (host_windows_open++ == 0)
      rate_probes_start();
    wait (host_port_beats[board] >= beats * 3 / 4);
    $display("RATE host_socket writes into %s: window %.3f Gb/s, %0d beats from %t to %t", board_name(board),
             (host_port_beats[board] - first) * 64.0 / ($realtime - start), host_port_beats[board] - first, start,
             $realtime);
    if (++host_windows_done == 2) begin
      rate_probes_stop();
      rate_probe_report();
    end
    // the host program reads this line from the log while the run goes on
    $fflush();
  endtask

  // The boards brought up on the board's cable, or on the loop, and served. +eye_spread gives B's
  // receive lanes the eyes of the eye-scan tests, and +host_rate_kb=N prints the testbench's
  // window rate of the first N KB into each board.
  task automatic host_socket();
    int rate_kb;
    host_listen();
    if (test_failures != 0)
      return;
    board_cable();
    if ($test$plusargs("eye_spread"))
      eye_spread();
    if ($value$plusargs("host_rate_kb=%d", rate_kb))
      fork
        host_rate_window(A, 1024 * longint'(rate_kb));
        host_rate_window(B, 1024 * longint'(rate_kb));
      join_none
    power_up(1);
    host_serve();
  endtask

  // PLANTED RESPONSE DELAY
  // The initiator's take of a response is forced low rather than the response valid, because
  // the valid is one net with the framer's own and a force there would hold the framer too.
`ifdef TB_PROBES
  initial begin
    int delay_ns = 0;
    if ($value$plusargs("tag_return_delay_ns=%d", delay_ns) && delay_ns > 0) begin
      $display("planted delay: every response header is held %0d ns before its initiator may take it", delay_ns);
      fork
        forever begin
          force board_a.u_subsystem.u_initiator.take_rsp = 1'b0;
          wait (board_a.u_subsystem.u_initiator.response_hold.open);
          release board_a.u_subsystem.u_initiator.take_rsp;
          wait (!board_a.u_subsystem.u_initiator.response_hold.open);
        end
        forever begin
          force board_b.u_subsystem.u_initiator.take_rsp = 1'b0;
          wait (board_b.u_subsystem.u_initiator.response_hold.open);
          release board_b.u_subsystem.u_initiator.take_rsp;
          wait (!board_b.u_subsystem.u_initiator.response_hold.open);
        end
      join_none
    end
  end
`endif

  // RUN
  initial begin
    $timeformat(-6, 3, " us", 12);
    void'($value$plusargs("out_dir=%s", out_dir));
    if ($test$plusargs("vcd")) begin
      $dumpfile({out_dir, "/tb_top.vcd"});
      $dumpvars(0, tb_top);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL: no +test= given");
      $display("0 passed, 1 failed");
      $fatal(1, "no test");
    end
    run_test(test_name);
    finish_test();
  end

  // A host program sets its own pace, so its runs are bounded by real time instead.
  initial begin
    int timeout_us = $test$plusargs("host_socket_") ? 1_000_000 : 20_000;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(timeout_us * 1000.0);
    fail($sformatf("time-out after %0d us", timeout_us));
    finish_test();
  end

  task automatic finish_test();
    int model_errors;
    if (expect_file[0] != 0)
      segment_end();
    model_errors = sdram_a.errors + sdram_b.errors + usb_a.errors + usb_b.errors +
                   cable_ab.errors + cable_ba.errors;
`ifdef TB_PROBES
    model_errors += tb_checks_pkg::errors;
    $display("largest TX lane FIFO level seen: %0d", tb_checks_pkg::max_tx_level);
`endif
    if (model_errors != 0)
      fail($sformatf("%0d errors from the models and design probes", model_errors));
    $display("USB bytes to and from board A: %0d, %0d; board B: %0d, %0d", usb_a.bytes_to_board,
             usb_a.bytes_from_board, usb_b.bytes_to_board, usb_b.bytes_from_board);
    $display("SDRAM A: %0d reads, %0d writes; SDRAM B: %0d reads, %0d writes", sdram_a.reads,
             sdram_a.writes, sdram_b.reads, sdram_b.writes);
    if (test_failures == 0) begin
      $display("TEST %s PASSED", test_name);
      $display("1 passed, 0 failed");
    end else begin
      $display("TEST %s FAILED with %0d failures", test_name, test_failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  endtask

endmodule
