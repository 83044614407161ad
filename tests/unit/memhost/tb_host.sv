// Testbench for the USB FIFO host bridge with a chip model and a register responder.
`timescale 1ns/1ps
module tb_host #(
  // Board timing in ns, from a CLKOUT edge at the chip. The defaults are the hold corner of the
  // interface timing budget: a late clock at our registers and the chip's fastest output.
  parameter real CLOCK_DELAY  = 3.5,   // CLKOUT flight and clock network to our registers
  parameter real CHIP_DELAY   = 1.7,   // chip output, flight and pad, less our register's hold
  parameter real STROBE_DELAY = 3.0,   // I/O register of RD#, WR# and OE# to the chip's pin
  parameter real DATA_DELAY   = 3.4,   // fabric register of D to the chip's pin
  parameter int  TAP_PS       = 20     // input DELAYF tap, shortest assumed
);

  localparam real HOST_PERIOD = 16.667;
  localparam real CORE_PERIOD = 20.0;
  localparam real CHIP_SETUP  = 8.0;       // chip inputs before CLKOUT

  logic usb_clkout = 1'b0;
  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  logic rst_host = 1'b1;
  logic rst_core = 1'b1;

  always #(HOST_PERIOD / 2.0) usb_clkout = !usb_clkout;
  always @(usb_clkout) clk_host <= #(CLOCK_DELAY) usb_clkout;
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  wire  [7:0] usb_d;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  logic        host_reg_req_valid;
  logic        host_reg_req_ready;
  logic        host_reg_req_write;
  logic [11:0] host_reg_req_addr;
  logic        host_reg_req_engine;
  logic [31:0] host_reg_req_wdata;
  logic        host_reg_rsp_valid = 1'b0;
  logic [31:0] host_reg_rsp_rdata;
  logic        host_reg_rsp_error;
  logic [5:0]  domain_reset_req;

  logic        board_req_valid, board_req_write;
  logic [7:0]  board_req_offset;
  logic [31:0] board_req_wdata;
  logic        board_rsp_valid = 1'b0;
  logic [31:0] board_rsp_rdata = '0;
  logic        board_rsp_error = 1'b0;

  c2c_host_bridge dut (
    .clk_host, .rst_host, .clk_core, .rst_core,
    .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .host_reg_req_valid, .host_reg_req_ready, .host_reg_req_write, .host_reg_req_addr,
    .host_reg_req_engine,
    .host_reg_req_wdata, .host_reg_rsp_valid, .host_reg_rsp_rdata, .host_reg_rsp_error,
    .board_req_valid, .board_req_write, .board_req_offset, .board_req_wdata,
    .board_rsp_valid, .board_rsp_rdata, .board_rsp_error,
    .domain_reset_req
  );

  // INPUT DELAY TAPS
  defparam dut.g_input[0].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[1].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[2].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[3].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[4].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[5].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[6].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[7].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[8].delay.STEP_PS = TAP_PS;
  defparam dut.g_input[9].delay.STEP_PS = TAP_PS;

  // RESULTS
  `include "check_results.svh"

  // USB FIFO CHIP MODEL
  logic [7:0] to_board [4096];
  int         to_board_head = 0;
  int         to_board_tail = 0;
  logic [7:0] to_host [4096];
  int         to_host_head = 0;
  int         to_host_tail = 0;
  int         protocol_errors = 0;
  int         txe_busy_percent = 0;
  logic [7:0] chip_d;
  logic       chip_drive = 1'b0;
  logic       oe_was_low = 1'b0;

  // Our outputs as the chip sees them, with the time each last changed there
  logic       rd_n_chip = 1'b1, wr_n_chip = 1'b1, oe_n_chip = 1'b1;
  logic [7:0] d_chip = 'z;
  realtime    strobe_changed = 0;
  realtime    data_changed = 0;

  always @(usb_rd_n or usb_wr_n or usb_oe_n)
    {rd_n_chip, wr_n_chip, oe_n_chip} <= #(STROBE_DELAY) {usb_rd_n, usb_wr_n, usb_oe_n};
  always @(usb_d) d_chip <= #(DATA_DELAY) usb_d;
  always @(rd_n_chip or wr_n_chip or oe_n_chip) strobe_changed = $realtime;
  always @(d_chip) data_changed = $realtime;

  assign usb_d = chip_drive ? chip_d : 8'bz;

  always @(oe_n_chip) chip_drive <= #(CHIP_DELAY) !oe_n_chip;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b0;
  end

  always @(posedge usb_clkout) begin
    // Sample the pins as they were just before this edge.
    if ($realtime - strobe_changed < CHIP_SETUP) begin
      protocol_errors++;
      $display("%0t RD#, WR# or OE# setup %0.2f ns at the chip", $time, $realtime - strobe_changed);
    end
    if (!wr_n_chip && $realtime - data_changed < CHIP_SETUP) begin
      protocol_errors++;
      $display("%0t D setup %0.2f ns at the chip", $time, $realtime - data_changed);
    end
    if (!oe_n_chip && dut.d_oe_q != 8'h00) begin
      protocol_errors++;
      $display("%0t USB bus driven from both sides", $time);
    end
    if (!rd_n_chip && oe_n_chip) begin
      protocol_errors++;
      $display("%0t RD# low without OE#", $time);
    end
    if (!rd_n_chip && !oe_was_low) begin
      protocol_errors++;
      $display("%0t RD# low in the first OE# cycle", $time);
    end
    oe_was_low <= !oe_n_chip;
    if (!rd_n_chip && !usb_rxf_n) to_board_head = to_board_head + 1;
    if (!wr_n_chip && !usb_txe_n) begin
      if ($isunknown(d_chip)) begin
        protocol_errors++;
        $display("%0t WR# with undriven data", $time);
      end
      to_host[to_host_tail % 4096] = d_chip;
      to_host_tail = to_host_tail + 1;
    end
    #(CHIP_DELAY);
    chip_d    = to_board_head != to_board_tail ? to_board[to_board_head % 4096] : 8'hEE;
    usb_rxf_n = to_board_head == to_board_tail;
    usb_txe_n = ($urandom % 100) < txe_busy_percent;
  end

  task automatic send(input logic [7:0] value);
    to_board[to_board_tail % 4096] = value;
    to_board_tail = to_board_tail + 1;
  endtask

  task automatic send_write(input logic [15:0] address, input logic [31:0] value);
    send(8'h57);
    send(address[7:0]);
    send(address[15:8]);
    for (int i = 0; i < 4; i++) send(value[8*i +: 8]);
  endtask

  task automatic send_read(input logic [15:0] address);
    send(8'h52);
    send(address[7:0]);
    send(address[15:8]);
  endtask

  task automatic wait_drained();
    while (to_board_head != to_board_tail) @(posedge usb_clkout);
  endtask

  task automatic receive(output logic [7:0] value, output logic ok);
    int cycles;
    cycles = 0;
    while (to_host_head == to_host_tail && cycles < 20000) begin
      @(posedge clk_host);
      cycles++;
    end
    ok = to_host_head != to_host_tail;
    value = ok ? to_host[to_host_head % 4096] : 8'hXX;
    if (ok) to_host_head = to_host_head + 1;
  endtask

  task automatic expect_reply(input string name, input logic [7:0] first, input logic with_data,
                              input logic [31:0] value);
    logic [7:0] got;
    logic [7:0] got_byte;
    logic       ok, all_ok;
    logic [31:0] word;
    receive(got, ok);
    all_ok = ok && got == first;
    if (with_data) begin
      for (int i = 0; i < 4; i++) begin
        receive(got_byte, ok);
        word[8*i +: 8] = got_byte;
        all_ok = all_ok && ok;
      end
      all_ok = all_ok && word == value;
      if (!all_ok) $display("  got %h then %h", got, word);
    end else if (!all_ok) begin
      $display("  got %h", got);
    end
    check(name, all_ok);
  endtask

  // REGISTER RESPONDER
  // Addresses from 0x800 up answer with an error. A hold makes responses slow.
  logic [31:0] registers [4096];
  int          responder_delay = 3;
  int          requests_seen = 0;
  int          engine_requests = 0;
  logic        pending = 1'b0;
  int          countdown;
  logic        pending_write;
  logic [11:0] pending_addr;

  assign host_reg_req_ready = !pending && !rst_core;

  always @(posedge clk_core) begin
    host_reg_rsp_valid <= 1'b0;
    if (rst_core) begin
      pending <= 1'b0;
    end else if (host_reg_req_valid && host_reg_req_ready) begin
      requests_seen++;
      if (host_reg_req_engine) engine_requests++;
      pending       <= 1'b1;
      countdown     = responder_delay;
      pending_write <= host_reg_req_write;
      pending_addr  <= host_reg_req_addr;
      if (host_reg_req_write && host_reg_req_addr < 12'h800)
        registers[host_reg_req_addr] = host_reg_req_wdata;
    end else if (pending) begin
      if (countdown == 0) begin
        pending            <= 1'b0;
        host_reg_rsp_valid <= 1'b1;
        host_reg_rsp_error <= pending_addr >= 12'h800;
        host_reg_rsp_rdata <= pending_write || pending_addr >= 12'h800 ? 32'd0
                                                                       : registers[pending_addr];
      end else begin
        countdown--;
      end
    end
  end

  // BOARD REGISTER RESPONDER
  // Offsets 0x00 to 0x0F hold words, and the rest answer with an error, after board_delay
  // host cycles.
  logic [31:0] board_registers [16];
  int          board_delay = 2;
  int          board_requests = 0;
  int          board_countdown = -1;
  logic        board_pending_write;
  logic [7:0]  board_pending_offset;

  always @(posedge clk_host) begin
    board_rsp_valid <= 1'b0;
    if (board_req_valid) begin
      board_requests++;
      board_countdown = board_delay;
      board_pending_write = board_req_write;
      board_pending_offset = board_req_offset;
      if (board_req_write && board_req_offset < 8'h10)
        board_registers[board_req_offset[3:0]] = board_req_wdata;
    end else if (board_countdown > 0) begin
      board_countdown--;
    end else if (board_countdown == 0) begin
      board_countdown = -1;
      board_rsp_valid <= 1'b1;
      board_rsp_error <= board_pending_offset >= 8'h10;
      board_rsp_rdata <= board_pending_write || board_pending_offset >= 8'h10 ? 32'h5A5A_5A5A
                         : board_registers[board_pending_offset[3:0]];
    end
  end

  // RESET PULSE MONITOR
  int          reset_cycles = 0;
  logic [5:0]  reset_seen = '0;
  logic [5:0]  reset_last = '0;
  int          domain_cycles [6];
  int          domain_rises [6];

  always @(posedge clk_host) begin
    if (domain_reset_req != 6'd0) begin
      reset_cycles++;
      reset_seen |= domain_reset_req;
    end
    for (int d = 0; d < 6; d++) begin
      if (domain_reset_req[d]) domain_cycles[d]++;
      if (domain_reset_req[d] && !reset_last[d]) domain_rises[d]++;
    end
    reset_last = domain_reset_req;
  end

  task automatic clear_reset_monitor();
    reset_cycles = 0;
    reset_seen = '0;
    for (int d = 0; d < 6; d++) begin
      domain_cycles[d] = 0;
      domain_rises[d] = 0;
    end
  endtask

  // SEQUENCE
  int requests_before;

  initial begin
    for (int i = 0; i < 4096; i++) registers[i] = 32'h1000_0000 + i;
    repeat (5) @(posedge clk_core);
    rst_core = 1'b0;
    repeat (5) @(posedge clk_host);
    check("no unknown control output in reset",
          (^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, host_reg_req_valid,
                       host_reg_req_write, host_reg_req_addr, domain_reset_req, board_req_valid}) !== 1'bx);
    // Bytes waiting in the chip in the first cycle after the host reset ends
    send_read(16'h0012);
    @(posedge clk_host);
    rst_host <= 1'b0;
    expect_reply("read right after reset", 8'h06, 1'b1, 32'h1000_0012);

    send_write(16'h0123, 32'hDEAD_BEEF);
    expect_reply("register write ACK", 8'h06, 1'b0, 0);
    send_read(16'h0123);
    expect_reply("register read data", 8'h06, 1'b1, 32'hDEAD_BEEF);
    send_read(16'h0801);
    expect_reply("register error gives NAK and zeros", 8'h15, 1'b1, 32'd0);
    send_write(16'h0900, 32'h1);
    expect_reply("write error gives NAK", 8'h15, 1'b0, 0);
    requests_before = requests_seen;
    send_read(16'h1000);
    expect_reply("address above 12 bits gives NAK", 8'h15, 1'b1, 32'd0);
    check("address above 12 bits not sent to core", requests_seen == requests_before);

    // BOARD REGISTERS
    for (int i = 0; i < 16; i++) board_registers[i] = 32'hB0A0_0000 + i;
    requests_before = requests_seen;
    send_write(16'h8000, 32'h0000_02A5);
    expect_reply("board write ACK", 8'h06, 1'b0, 0);
    check("board write reaches offset 0", board_requests == 1 && board_registers[0] == 32'h0000_02A5);
    send_read(16'h8009);
    expect_reply("board read data", 8'h06, 1'b1, 32'hB0A0_0009);
    send_read(16'h80FF);
    expect_reply("board read error gives NAK and zeros", 8'h15, 1'b1, 32'd0);
    send_write(16'h8020, 32'h1);
    expect_reply("board write error gives NAK", 8'h15, 1'b0, 0);
    board_delay = 1500;
    send_read(16'h8003);
    expect_reply("slow board read still answered", 8'h06, 1'b1, 32'hB0A0_0003);
    board_delay = 2;
    check("board accesses not sent to core", requests_seen == requests_before);
    send_read(16'h8200);
    expect_reply("address 0x8200 gives NAK", 8'h15, 1'b1, 32'd0);
    send_write(16'h7FFF, 32'h1);
    expect_reply("address 0x7FFF gives NAK", 8'h15, 1'b0, 0);
    check("addresses outside the board windows reach neither side",
          requests_seen == requests_before && board_requests == 5 && engine_requests == 0);

    // The memory engine window crosses to the core with its page marked
    send_write(16'h8105, 32'h5EED_0105);
    expect_reply("memory engine write ACK", 8'h06, 1'b0, 0);
    send_read(16'h8105);
    expect_reply("memory engine read data", 8'h06, 1'b1, 32'h5EED_0105);
    check("memory engine accesses reach the core marked for the engine",
          requests_seen == requests_before + 2 && engine_requests == 2 && board_requests == 5);

    // Unknown bytes dropped, then commands queued back to back with TXE# busy at random
    send(8'h00);
    send(8'hFF);
    send(8'h41);
    txe_busy_percent = 40;
    for (int i = 0; i < 20; i++) send_write(16'(i * 7), 32'hA5A5_0000 + i);
    for (int i = 0; i < 20; i++) send_read(16'(i * 7));
    begin
      logic all_ok;
      logic [7:0] got;
      logic [31:0] word;
      logic ok;
      all_ok = 1'b1;
      for (int i = 0; i < 20; i++) begin
        receive(got, ok);
        all_ok = all_ok && ok && got == 8'h06;
      end
      for (int i = 0; i < 20; i++) begin
        receive(got, ok);
        all_ok = all_ok && ok && got == 8'h06;
        for (int b = 0; b < 4; b++) begin
          receive(got, ok);
          word[8*b +: 8] = got;
          all_ok = all_ok && ok;
        end
        all_ok = all_ok && word == 32'hA5A5_0000 + i;
      end
      check("streamed commands with TXE# busy, unknown bytes dropped", all_ok);
    end
    txe_busy_percent = 0;

    // INTER-BYTE TIMEOUT
    // A gap is counted from the chip's last byte of the first part. The bridge takes a byte
    // a few cycles after the chip gives it, so gaps 60 cycles either side of the 8192-cycle
    // limit stay clear of that latency.
    requests_before = requests_seen;
    send(8'h57);
    send(8'h31);
    send(8'h01);
    wait_drained();
    repeat (8192 - 60) @(posedge clk_host);
    for (int i = 0; i < 4; i++) send(8'(8'hC1 + i));
    expect_reply("write with a gap under the limit ACK", 8'h06, 1'b0, 0);
    check("write with a gap under the limit written",
          requests_seen == requests_before + 1 && registers[12'h131] == 32'hC4C3_C2C1);

    requests_before = requests_seen;
    registers[12'h132] = 32'h0132_0132;
    send(8'h57);
    send(8'h32);
    send(8'h01);
    send(8'h77);
    wait_drained();
    repeat (8192 + 60) @(posedge clk_host);
    check("truncated write: no reply", to_host_head == to_host_tail);
    check("truncated write: nothing sent to the core", requests_seen == requests_before);
    send_read(16'h0132);
    expect_reply("read after a truncated write returns its own data", 8'h06, 1'b1, 32'h0132_0132);
    send_write(16'h0133, 32'h1357_9BDF);
    expect_reply("write after a truncated write ACK", 8'h06, 1'b0, 0);
    send_read(16'h0133);
    expect_reply("write after a truncated write reads back", 8'h06, 1'b1, 32'h1357_9BDF);
    check("truncated write: register unchanged", registers[12'h132] == 32'h0132_0132);

    requests_before = requests_seen;
    send(8'h52);
    send(8'h34);
    wait_drained();
    repeat (8192 + 60) @(posedge clk_host);
    send(8'h58);
    wait_drained();
    repeat (8192 + 60) @(posedge clk_host);
    check("truncated read and reset: no reply, nothing sent, no reset pulse",
          to_host_head == to_host_tail && requests_seen == requests_before && reset_seen == 6'd0);
    send_read(16'h0035);
    expect_reply("read after a truncated read", 8'h06, 1'b1, 32'h1000_0035);

    // Domain reset pulses
    send(8'h58);
    send(8'h2A);
    expect_reply("reset command ACK", 8'h06, 1'b0, 0);
    repeat (80) @(posedge clk_host);
    check("reset pulse mask and 64 cycles", reset_seen == 6'h2A && reset_cycles == 64);

    // The field bytes of a command behind the reset must not reach the running pulse
    clear_reset_monitor();
    send(8'h58);
    send(8'h20);
    send_read(16'h0010);
    send_write(16'h0003, 32'h0000_0001);
    expect_reply("reset ACK with commands behind it", 8'h06, 1'b0, 0);
    expect_reply("read behind a reset answered", 8'h06, 1'b1, 32'h1000_0010);
    expect_reply("write behind a reset answered", 8'h06, 1'b0, 0);
    repeat (80) @(posedge clk_host);
    if (reset_seen != 6'h20 || reset_cycles != 64)
      $display("  mask %h for %0d cycles", reset_seen, reset_cycles);
    check("commands behind a reset leave its mask and 64 cycles", reset_seen == 6'h20 && reset_cycles == 64);

    // A second reset during the pulse adds its domains and cuts none short
    clear_reset_monitor();
    send(8'h58);
    send(8'h20);
    send(8'h58);
    send(8'h01);
    expect_reply("first of two resets ACK", 8'h06, 1'b0, 0);
    expect_reply("second of two resets ACK", 8'h06, 1'b0, 0);
    repeat (160) @(posedge clk_host);
    if (reset_seen != 6'h21 || domain_rises[5] != 1 || domain_cycles[5] < 64 || domain_rises[0] != 1 ||
        domain_cycles[0] != 64)
      $display("  mask %h, sdram %0d cycles in %0d pulses, tx_lane_left %0d cycles in %0d pulses", reset_seen,
               domain_cycles[5], domain_rises[5], domain_cycles[0], domain_rises[0]);
    check("second reset during a pulse keeps the first one's domains in reset",
          reset_seen == 6'h21 && domain_rises[5] == 1 && domain_cycles[5] >= 64 && domain_cycles[5] < 128);
    check("second reset during a pulse holds its own domains for 64 cycles",
          domain_rises[0] == 1 && domain_cycles[0] == 64);

    // HOST RESET DURING A READ
    responder_delay = 400;
    requests_before = requests_seen;
    send_read(16'h0055);
    wait (requests_seen == requests_before + 1);
    repeat (3) @(posedge clk_host);
    rst_host <= 1'b1;
    repeat (8) @(posedge clk_host);
    rst_host <= 1'b0;
    responder_delay = 3;
    registers[12'h066] = 32'h0660_0660;
    send_read(16'h0066);
    expect_reply("host reset: next read gets its own data", 8'h06, 1'b1, 32'h0660_0660);
    repeat (800) @(posedge clk_core);
    check("host reset: late response discarded", to_host_head == to_host_tail);

    // CORE RESET DURING A READ
    responder_delay = 400;
    requests_before = requests_seen;
    send_read(16'h0077);
    wait (requests_seen == requests_before + 1);
    repeat (10) @(posedge clk_core);
    rst_core <= 1'b1;
    repeat (4) @(posedge clk_core);
    rst_core <= 1'b0;
    expect_reply("core reset: read ends with NAK", 8'h15, 1'b1, 32'd0);
    responder_delay = 3;
    send_read(16'h0078);
    expect_reply("core reset: next read normal", 8'h06, 1'b1, 32'h1000_0078);

    // Core held in reset: a request is refused at once
    rst_core <= 1'b1;
    repeat (10) @(posedge clk_core);
    send_read(16'h0079);
    expect_reply("core held in reset: NAK, no hang", 8'h15, 1'b1, 32'd0);
    send_read(16'h8004);
    expect_reply("core held in reset: board read answered", 8'h06, 1'b1, 32'hB0A0_0004);
    rst_core <= 1'b0;
    repeat (10) @(posedge clk_core);
    send_read(16'h0079);
    expect_reply("after core reset release", 8'h06, 1'b1, 32'h1000_0079);

    check("USB bus protocol", protocol_errors == 0);
    check("SIWU# held high", usb_siwu_n === 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
