// Four-state run of one board image looped by a reversing cable, through every reset it has.
`timescale 1ns / 1ps

module tb_xprop;

  // OSCILLATOR AND BUTTON
  logic clk25 = 1'b0;
  logic rst_n = 1'b0;

  always #20 clk25 = ~clk25;

  // PINS
  logic [3:0]  led;
  logic [7:0]  lane_rx_p, lane_tx_p, lane_tx_n;
  logic        fclk_rx_p, fclk_tx_p, fclk_tx_n;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  wire  [63:0] sdram_dq;
  logic [7:0]  sdram_dqm;
  logic        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_d;

  c2c_board_top #(.POR_CYCLES_LOG2(8)) board (
    .clk25(clk25), .rst_n_pin(rst_n), .led(led),
    .lane_rx_p(lane_rx_p), .lane_rx_n(~lane_rx_p), .fclk_rx_p(fclk_rx_p), .fclk_rx_n(~fclk_rx_p),
    .lane_tx_p(lane_tx_p), .lane_tx_n(lane_tx_n), .fclk_tx_p(fclk_tx_p), .fclk_tx_n(fclk_tx_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
    .usb_clkout(usb_clkout), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // REVERSING CABLE
  // TX lane i reaches RX lane 7-i, and the forwarded clock comes back with the same delay.
  // Transport delays keep every edge. The peer may join at any time, so the cable passes nothing
  // until the receive clock starts, either RX_LATE_US after the first end of the core reset
  // (+rx_clock=late, the default) or from power-up (+rx_clock=early). An early clock comes from
  // an oscillator of the bench with the lanes held low, and the loop takes over on the first
  // rising edge of the forwarded clock RX_TAKEOVER_US after the core reset ends.
  localparam real CABLE_DELAY    = 1.5;
  localparam int  RX_LATE_US     = 50;
  localparam int  RX_TAKEOVER_US = 2;

  string   rx_clock = "late";
  bit      looped = 1'b0;
  logic    early_clk = 1'b0;
  realtime core_released, rx_started;

  initial begin
    lane_rx_p = '0;
    fclk_rx_p = 1'b0;
    void'($value$plusargs("rx_clock=%s", rx_clock));
    if (rx_clock != "late" && rx_clock != "early") begin
      $display("FAIL: unknown receive clock start %s", rx_clock);
      $finish;
    end
    if (rx_clock == "early")
      rx_started = $realtime;
    @(negedge board.rst_core);
    core_released = $realtime;
    if (rx_clock == "late") begin
      #(RX_LATE_US * 1000.0);
    end else begin
      #(RX_TAKEOVER_US * 1000.0);
      @(posedge fclk_tx_p);
    end
    looped = 1'b1;
    if (rx_clock == "late")
      rx_started = $realtime;
    $display("receive clock %s: started at %0t, core reset ended at %0t, loop from %0t", rx_clock,
             rx_started, core_released, $realtime);
  end

  always #2.5 if (rx_clock == "early" && !looped) early_clk = ~early_clk;

  for (genvar i = 0; i < 8; i++) begin : g_cable
    always @(lane_tx_p[i] or looped) lane_rx_p[7 - i] <= #(CABLE_DELAY) looped ? lane_tx_p[i] : 1'b0;
  end

  always @(fclk_tx_p or early_clk or looped)
    fclk_rx_p <= #(CABLE_DELAY) looped ? fclk_tx_p : early_clk;

  // SDRAM AND ITS BOARD TRACES
  localparam real CLOCK_DELAY   = 4.0;
  localparam real COMMAND_DELAY = 4.0;
  localparam real WRITE_DELAY   = 5.0;
  localparam real READ_DELAY    = 1.65;

  logic        part_clk = 1'b0;
  logic        part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n;
  logic [1:0]  part_ba;
  logic [12:0] part_a;
  logic [7:0]  part_dqm;
  wire  [63:0] part_dq;
  logic [63:0] part_sees = '0, part_sees_oe = '0, fpga_sees = '0, fpga_sees_oe = '0;
  logic [63:0] part_oe;

  always @(sdram_clk) part_clk <= #(CLOCK_DELAY) sdram_clk;

  always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or
           sdram_a or sdram_dqm)
    {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_ba, part_a, part_dqm} <=
      #(COMMAND_DELAY) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                        sdram_a, sdram_dqm};

  // Each direction of DQ is delayed from its own driver, so the two never feed back.
  always @(board.u_sdram.dq_hiz or board.u_sdram.dq_out)
    {part_sees_oe, part_sees} <= #(WRITE_DELAY) {~board.u_sdram.dq_hiz, board.u_sdram.dq_out};

  always @(part_oe or sdram.dq_out)
    {fpga_sees_oe, fpga_sees} <= #(READ_DELAY) {part_oe, sdram.dq_out};

  for (genvar i = 0; i < 64; i++) begin : g_dq
    assign part_oe[i]  = sdram.dq_oe[i / 8];
    assign sdram_dq[i] = fpga_sees_oe[i] ? fpga_sees[i] : 1'bz;
    assign part_dq[i]  = part_sees_oe[i] ? part_sees[i] : 1'bz;
  end

  sdram_model #(.NAME("sdram")) sdram (
    .clk(part_clk), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n), .cas_n(part_cas_n),
    .we_n(part_we_n), .ba(part_ba), .a(part_a), .dq(part_dq), .dqm(part_dqm)
  );

  // USB FIFO
  usb_fifo_model #(.NAME("usb")) usb (
    .clkout(usb_clkout), .d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n),
    .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
  );

  // OUTPUT WATCHES
  // Each group is sampled on the clock of the registers that drive it, from the end of each
  // reset of that domain until the next one starts. The DQ and D buses themselves may float.
  xprop_watch #(.NAME("sdram_control"), .WIDTH(14)) watch_sdram (
    .clk(board.clk_sdram), .rst(board.rst_sdram),
    .value({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm})
  );

  xprop_watch #(.NAME("sdram_address"), .WIDTH(15)) watch_sdram_address (
    .clk(board.clk_sdram), .rst(board.rst_sdram), .value({sdram_ba, sdram_a})
  );

  xprop_watch #(.NAME("sdram_dq_hiz"), .WIDTH(64)) watch_dq_hiz (
    .clk(board.clk_sdram), .rst(board.rst_sdram), .value(board.u_sdram.dq_hiz)
  );

  xprop_watch #(.NAME("usb_strobes"), .WIDTH(4)) watch_usb (
    .clk(board.clk_host), .rst(board.rst_host), .value({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n})
  );

  xprop_watch #(.NAME("usb_d_oe"), .WIDTH(8)) watch_usb_oe (
    .clk(board.clk_host), .rst(board.rst_host), .value(board.u_host.d_oe_q)
  );

  xprop_watch #(.NAME("led"), .WIDTH(4)) watch_led (
    .clk(board.clk_core), .rst(board.rst_core), .value(led)
  );

  xprop_watch #(.NAME("lane_tx_left"), .WIDTH(4), .BOTH_EDGES(1)) watch_tx_left (
    .clk(board.eclk_tx_left), .rst(board.rst_tx_left), .value(lane_tx_p[3:0])
  );

  xprop_watch #(.NAME("lane_tx_right"), .WIDTH(5), .BOTH_EDGES(1)) watch_tx_right (
    .clk(board.eclk_tx_right), .rst(board.rst_tx_right), .value({fclk_tx_p, lane_tx_p[7:4]})
  );

  // PLANTED UNKNOWN
  // +plant=<register> forces one output register to x for 16 of its clock cycles, 20 cycles
  // after the first end of its domain's reset, to see the watch fail. A register that is
  // written only in reset keeps the x until the next reset.
  string plant = "";

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant == "sdram_cke") begin
      @(negedge board.rst_sdram);
      repeat (20) @(posedge board.clk_sdram);
      force board.u_sdram.controller.cke_q = 1'bx;
      repeat (16) @(posedge board.clk_sdram);
      release board.u_sdram.controller.cke_q;
    end else if (plant == "usb_siwu_n") begin
      @(negedge board.rst_host);
      repeat (20) @(posedge board.clk_host);
      force board.u_host.siwu_n_q = 1'bx;
      repeat (16) @(posedge board.clk_host);
      release board.u_host.siwu_n_q;
    end else if (plant == "lane_tx") begin
      @(negedge board.rst_tx_left);
      repeat (20) @(posedge board.clk_tx_left);
      force board.gen_lane[2].u_tx.staged = 4'bxxxx;
      repeat (16) @(posedge board.clk_tx_left);
      release board.gen_lane[2].u_tx.staged;
    end else if (plant != "") begin
      $display("FAIL: unknown plant %s", plant);
      $finish;
    end
  end

  // HOST ACCESS
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("FAIL: %s at %0t", text, $realtime);
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    usb.reg_read(address, data, ok);
    if (!ok)
      fail($sformatf("read of register %03h refused", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit ok;
    usb.reg_write(address, data, ok);
    if (!ok)
      fail($sformatf("write of %08h to register %03h refused", data, address));
  endtask

  // Poll LINK_STATUS until link_up, and report what the loop shows.
  task automatic wait_link(input string when, input int limit_us, input bit required, output bit up);
    logic [31:0] status;
    logic [31:0] lane_map;
    realtime     start = $realtime;
    status = 0;
    up = 0;
    while ($realtime - start < limit_us * 1000.0) begin
      reg_read(12'h002, status);
      if (status[2] === 1'b1)
        break;
      #(2000);
    end
    if (status[2] !== 1'b1) begin
      if (required)
        fail($sformatf("link not up through the loop %0d us %s, LINK_STATUS %08h", limit_us, when,
                       status));
      else
        $display("link not up through the loop %0d us %s, LINK_STATUS %08h", limit_us, when, status);
      return;
    end
    up = 1;
    reg_read(12'h006, lane_map);
    $display("link up through the loop %0.1f us %s, LINK_STATUS %08h, LANE_MAP %06h",
             ($realtime - start) / 1000.0, when, status, lane_map[23:0]);
    // RX lane p carries TX lane 7-p
    for (int p = 0; p < 8; p++)
      if (lane_map[3 * p +: 3] !== 3'(7 - p))
        fail($sformatf("RX lane %0d shows lane name %0d, the cable sends %0d", p,
                       lane_map[3 * p +: 3], 7 - p));
    if (status[31:24] !== 8'hFF)
      fail($sformatf("lanes in bond %02h", status[31:24]));
  endtask

  localparam int DOMAIN_WINDOW_US = 10;

  // Send one domain reset and leave the domains out of reset for a window.
  task automatic domain_reset(input logic [7:0] mask, input string name);
    bit ok;
    usb.domain_reset(mask, ok);
    if (!ok)
      fail($sformatf("domain reset %s refused", name));
    #(DOMAIN_WINDOW_US * 1000.0);
    $display("domain reset %s done at %0t", name, $realtime);
  endtask

  // LOOP DMA
  // The peer's SDRAM is our own through the loop: 256 bytes are written from 0x1000 to 0x2000
  // and read back from 0x2000 into 0x3000.
  localparam int DMA_WORDS = 32;

  function automatic logic [63:0] pattern(input int index);
    return {32'hC2C0_0000 | index, ~(32'h5A5A_0000 | index)};
  endfunction

  task automatic loop_dma(input logic [31:0] local_address, input logic [31:0] remote_address,
                          input bit read);
    logic [31:0] status;
    realtime     start = $realtime;
    reg_write(12'h040, local_address);
    reg_write(12'h041, remote_address);
    reg_write(12'h042, 32'(8 * DMA_WORDS));
    reg_write(12'h043, {30'd0, read, 1'b1});
    do begin
      #(1000);
      reg_read(12'h044, status);
    end while (status[0] === 1'b1 && $realtime - start < 200_000.0);
    if (status[2:0] !== 3'b010)
      fail($sformatf("loop DMA %s ended with status %08h", read ? "read" : "write", status));
    else
      $display("loop DMA %s of %0d bytes done in %0.1f us", read ? "read" : "write", 8 * DMA_WORDS,
               ($realtime - start) / 1000.0);
    reg_write(12'h044, 32'h6);
  endtask

  task automatic check_words(input logic [31:0] byte_address, input string what);
    int bad = 0;
    for (int i = 0; i < DMA_WORDS; i++)
      if (sdram.peek((byte_address >> 3) + i) !== pattern(i)) begin
        if (bad < 3)
          $display("  %s word %0d: %h, expected %h", what, i, sdram.peek((byte_address >> 3) + i),
                   pattern(i));
        bad++;
      end
    if (bad != 0)
      fail($sformatf("%s: %0d of %0d words differ", what, bad, DMA_WORDS));
  endtask

  // Shows that the DQ drivers were exercised, not only held off
  int dq_oe_high = 0;

  always @(posedge board.clk_sdram)
    if (board.u_sdram.dq_hiz[0] === 1'b0)
      dq_oe_high++;

  // PATTERN SESSION
  // Every pattern word goes into the RAM arrays by backdoor, because 16 RAMs through the host take
  // about 7 ms, more than ten times the rest of the run. One word of each 63-word slice of every
  // RAM is then written through the host over a backdoor word left inverted, so whichever marker
  // periods are checked, the host's writes are compared too.
  localparam logic [11:0] PATTERN_CTRL    = 12'h200;
  localparam logic [11:0] CHECK_CTRL      = 12'h201;
  localparam logic [11:0] CHECK_NAMES     = 12'h202;
  localparam logic [11:0] PATTERN_ADDR    = 12'h203;
  localparam logic [11:0] PATTERN_DATA_LO = 12'h204;
  localparam logic [11:0] PATTERN_DATA_HI = 12'h205;
  localparam int          PATTERN_WORDS   = 504;
  localparam int          PERIOD_WORDS    = 63;
  localparam real         PERIOD_NS       = 64 * 165.0;
  localparam int          PATTERN_SEED    = 3100;

  // TX lane k sends seed + k, and RX lane p checks what TX lane 7-p sends
  int pattern_tx_seed [8];
  int pattern_rx_seed [8];
  int pattern_rx_name [8];
  event pattern_poke;

  function automatic logic [63:0] pattern_word(input int seed, input int index);
    logic [63:0] x;
    x = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(index) * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 32);
  endfunction

  function automatic bit by_host(input int lane, input bit rx, input int index);
    return index % PERIOD_WORDS == (7 * lane + 31 * rx + 3) % PERIOD_WORDS;
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_pattern_poke
    always @(pattern_poke)
      for (int i = 0; i < PATTERN_WORDS; i++) begin
        board.u_subsystem.gen_tx_lane[k].u_pattern_ram.mem[i] =
          by_host(k, 0, i) ? ~pattern_word(pattern_tx_seed[k], i) : pattern_word(pattern_tx_seed[k], i);
        board.u_subsystem.gen_rx_lane[k].u_check_ram.mem[i] =
          by_host(k, 1, i) ? ~pattern_word(pattern_rx_seed[k], i) : pattern_word(pattern_rx_seed[k], i);
      end
  end

  // A register write sent without waiting for its reply, as a host loads in bulk. Icarus crashed
  // on queue arguments, so the writes are sent as they are made and the replies counted after.
  task automatic send_write(input logic [11:0] address, input logic [31:0] value);
    usb.send(8'h57);
    usb.send(address[7:0]);
    usb.send({4'h0, address[11:8]});
    for (int b = 0; b < 4; b++)
      usb.send(value[8*b +: 8]);
  endtask

  task automatic pattern_load();
    logic [63:0] word;
    logic [7:0]  reply;
    bit          got, rx;
    int          lane, seed, sent, refused;
    for (int k = 0; k < 8; k++) begin
      pattern_tx_seed[k] = PATTERN_SEED + k;
      pattern_rx_seed[k] = PATTERN_SEED + 7 - k;
      pattern_rx_name[k] = 7 - k;
    end
    -> pattern_poke;
    #(1);

    sent = 0;
    for (int ram = 0; ram < 16; ram++) begin
      rx = ram >= 8;
      lane = ram % 8;
      seed = rx ? pattern_rx_seed[lane] : pattern_tx_seed[lane];
      for (int i = 0; i < PATTERN_WORDS; i++)
        if (by_host(lane, rx, i)) begin
          word = pattern_word(seed, i);
          send_write(PATTERN_ADDR, {19'd0, rx, 3'(lane), 9'(i)});
          send_write(PATTERN_DATA_LO, word[31:0]);
          send_write(PATTERN_DATA_HI, word[63:32]);
          sent += 3;
        end
    end

    refused = 0;
    for (int n = 0; n < sent; n++) begin
      usb.receive(reply, got);
      if (!got || reply !== 8'h06)
        refused++;
    end
    if (refused != 0)
      fail($sformatf("%0d of %0d pattern writes through the host refused", refused, sent));
  endtask

  function automatic int unknown_samples();
    return watch_sdram.unknown + watch_sdram_address.unknown + watch_dq_hiz.unknown + watch_usb.unknown +
           watch_usb_oe.unknown + watch_led.unknown + watch_tx_left.unknown + watch_tx_right.unknown;
  endfunction

  // Poll PATTERN_CTRL until the masked bits are 0
  task automatic pattern_wait_idle(input logic [31:0] mask, input string what);
    logic [31:0] value;
    realtime     start = $realtime;
    do begin
      reg_read(PATTERN_CTRL, value);
    end while ((value & mask) !== 0 && $realtime - start < 40_000.0);
    if ((value & mask) !== 0)
      fail($sformatf("%s: PATTERN_CTRL %08h after %0.1f us", what, value, ($realtime - start) / 1000.0));
  endtask

  // Load, name, arm, send, clear and read every checker of the loop. The result line is read by
  // the release step.
  task automatic pattern_session();
    logic [31:0]      names = 0;
    logic [31:0]      value;
    logic [7:0][31:0] counts [8];
    int               unknown_before, periods_min, periods_max;
    longint           bytes = 0, differ = 0, missing = 0, misrouted = 0;
    realtime          start;
    int               periods = 4;

    void'($value$plusargs("pattern_periods=%d", periods));
    unknown_before = unknown_samples();
    start = $realtime;
    pattern_load();
    for (int p = 0; p < 8; p++)
      names[3 * p +: 3] = 3'(pattern_rx_name[p]);
    reg_write(CHECK_NAMES, names);
    reg_write(CHECK_CTRL, 32'hFF);
    reg_write(PATTERN_CTRL, 32'd1);
    #((periods + 1) * PERIOD_NS + 2000.0);
    reg_write(PATTERN_CTRL, 32'd0);
    pattern_wait_idle(32'h0000_FF03, "TX lanes still active after the request was cleared");
    pattern_wait_idle(32'h0000_0004, "rx_pattern still set after the request was cleared");
    // the counter snapshots follow within a few lane cycles
    #(2000);

    // CHECK_STATE to CHECK_FIRST_INDEX of each lane
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 8; k++) begin
        reg_read(12'h280 + 12'(16 * p + k), value);
        counts[p][k] = value;
      end
    reg_write(CHECK_CTRL, 32'h00);

    for (int p = 0; p < 8; p++) begin
      logic [47:0] lane_bytes;
      lane_bytes = {counts[p][2][15:0], counts[p][1]};
      $display("pattern checker of lane %0d: state=%08h periods=%0d misrouted=%0d bytes=%0d differ=%0d missing=%0d first=%08h",
               p, counts[p][0], counts[p][6], counts[p][5], lane_bytes, counts[p][3], counts[p][4], counts[p][7]);
      if ($isunknown(counts[p]))
        fail($sformatf("checker of lane %0d reads unknown bits", p));
      if (counts[p][6] < periods || counts[p][5] != 0 || counts[p][3] != 0 || counts[p][4] != 0 ||
          counts[p][7][31] || lane_bytes != 48'(counts[p][6]) * PERIOD_WORDS * 8)
        fail($sformatf("checker of lane %0d: %0d periods, %0d misrouted, %0d bytes, %0d differ, %0d missing",
                       p, counts[p][6], counts[p][5], lane_bytes, counts[p][3], counts[p][4]));
      periods_min = p == 0 || counts[p][6] < periods_min ? counts[p][6] : periods_min;
      periods_max = p == 0 || counts[p][6] > periods_max ? counts[p][6] : periods_max;
      bytes += lane_bytes;
      differ += counts[p][3];
      missing += counts[p][4];
      misrouted += counts[p][5];
    end
    if (periods_min != periods_max)
      fail($sformatf("the checkers counted %0d to %0d periods", periods_min, periods_max));
    $display("pattern session: lanes=8 periods_min=%0d periods_max=%0d bytes=%0d differ=%0d missing=%0d misrouted=%0d unknown=%0d took=%0.1fus",
             periods_min, periods_max, bytes, differ, missing, misrouted, unknown_samples() - unknown_before,
             ($realtime - start) / 1000.0);
  endtask

  // RUN
  int releases_expected [7];   // tx_left, tx_right, rx_left, rx_right, core, sdram, host

  task automatic check_watch(input string name, input int unsigned releases, input int unsigned samples,
                             input int unsigned unknown, input int expected);
    $display("%-14s %0d reset releases, %0d samples, %0d unknown", name, releases, samples, unknown);
    if (unknown != 0)
      fail($sformatf("%s: %0d samples with x or z", name, unknown));
    if (releases < expected)
      fail($sformatf("%s: %0d reset releases seen, %0d expected", name, releases, expected));
  endtask

  initial begin
    logic [31:0] value;
    bit          up;

    $timeformat(-6, 3, " us", 12);
    releases_expected = '{1, 1, 1, 1, 1, 1, 1};

    // POWER-UP
    #(1000);
    rst_n = 1'b1;
    wait (board.rst_core === 1'b0 && board.rst_host === 1'b0);
    $display("core and host out of reset at %0t", $realtime);
    reg_read(12'h000, value);
    if (value !== 32'hC2C0_0100)
      fail($sformatf("ID %08h", value));

    if ($test$plusargs("short")) begin
      #(20_000);
    end else begin
      wait_link("after power-up", 300, 1, up);
      if (up)
        $display("link up %0.1f us after the receive clock started, %0.1f us after the core reset ended",
                 ($realtime - rx_started) / 1000.0, ($realtime - core_released) / 1000.0);

      // pattern mode on the loop, then the link must return by itself
      if (up) begin
        pattern_session();
        wait_link("after the pattern session", 100, 1, up);
      end

      // SDRAM power-up wait, then a write and a read through the loop
      wait (board.u_sdram.init_done === 1'b1);
      $display("SDRAM initialized at %0t", $realtime);
      for (int i = 0; i < DMA_WORDS; i++)
        sdram.poke((32'h1000 >> 3) + i, pattern(i));
      loop_dma(32'h1000, 32'h2000, 0);
      check_words(32'h2000, "loop DMA write");
      loop_dma(32'h3000, 32'h2000, 1);
      check_words(32'h3000, "loop DMA read");

      // every domain reset the host can send, one at a time
      domain_reset(8'h01, "tx_lane_left");
      domain_reset(8'h02, "tx_lane_right");
      domain_reset(8'h04, "rx_lane_left");
      domain_reset(8'h08, "rx_lane_right");
      domain_reset(8'h10, "core");
      domain_reset(8'h20, "sdram");
      for (int d = 0; d < 6; d++)
        releases_expected[d]++;
      wait_link("after the domain resets", 200, 1, up);

      // the button, which acts as power-on for every domain
      rst_n = 1'b0;
      #(2000);
      rst_n = 1'b1;
      $display("button released at %0t", $realtime);
      wait (board.rst_core === 1'b0 && board.rst_host === 1'b0 && board.rst_sdram === 1'b0);
      for (int d = 0; d < 7; d++)
        releases_expected[d]++;
      wait_link("after the button", 200, 1, up);
      #(DOMAIN_WINDOW_US * 1000.0);
    end

    // RESULT
    $display("run of %0.1f us", $realtime / 1000.0);
    check_watch("sdram_control", watch_sdram.releases, watch_sdram.samples, watch_sdram.unknown,
                releases_expected[5]);
    check_watch("sdram_address", watch_sdram_address.releases, watch_sdram_address.samples,
                watch_sdram_address.unknown, releases_expected[5]);
    check_watch("sdram_dq_hiz", watch_dq_hiz.releases, watch_dq_hiz.samples, watch_dq_hiz.unknown,
                releases_expected[5]);
    check_watch("usb_strobes", watch_usb.releases, watch_usb.samples, watch_usb.unknown,
                releases_expected[6]);
    check_watch("usb_d_oe", watch_usb_oe.releases, watch_usb_oe.samples, watch_usb_oe.unknown,
                releases_expected[6]);
    check_watch("led", watch_led.releases, watch_led.samples, watch_led.unknown, releases_expected[4]);
    check_watch("lane_tx_left", watch_tx_left.releases, watch_tx_left.samples, watch_tx_left.unknown,
                releases_expected[0]);
    check_watch("lane_tx_right", watch_tx_right.releases, watch_tx_right.samples,
                watch_tx_right.unknown, releases_expected[1]);
    $display("DQ output enable high in %0d samples", dq_oe_high);
    if (sdram.errors + usb.errors != 0)
      fail($sformatf("%0d errors from the SDRAM and USB FIFO models", sdram.errors + usb.errors));
    if (failures == 0)
      $display("XPROP PASSED");
    else
      $display("XPROP FAILED with %0d failures", failures);
    $finish;
  end

  // Nothing may hold the run past its limit
  initial begin
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("run limit of %0d us reached", limit_us));
    $display("XPROP FAILED with %0d failures", failures);
    $finish;
  end

endmodule
