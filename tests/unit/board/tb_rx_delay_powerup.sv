// Receive delay control from an arbitrary start of its flops up to the first request.
`timescale 1ps / 1ps
module tb_rx_delay_powerup;

  localparam real HOST_PERIOD = 16667.0;
  localparam real CORE_PERIOD = 20000.0;
  localparam int  TAP = 40;               // every input, as in the committed lists

  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] TAP0   = 8'h08;
  localparam logic [1:0] LOAD   = 2'd1;

  // CLOCKS AND RESETS
  // Both resets come through synchronizers from a level with a configuration value, as on the
  // board, so the first edges see whatever the chains held at the start.
  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  logic power_on = 1'b1;
  logic rst_host, por;

  always #(HOST_PERIOD / 2.0) clk_host = !clk_host;
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  c2c_reset_sync host_sync (.clk(clk_host), .rst_in(power_on), .rst_out(rst_host));
  c2c_reset_sync core_sync (.clk(clk_core), .rst_in(power_on), .rst_out(por));

  // DUT
  // The link stays down, so every request is granted its hold.
  logic        reg_req_valid = 1'b0;
  logic        reg_req_write = 1'b0;
  logic [7:0]  reg_req_offset = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid, reg_rsp_error;
  logic [31:0] reg_rsp_rdata;
  logic        link_hold;
  logic [7:0]  loadn, move, direction, cflag;

  c2c_rx_delay_ctrl #(.RX_DELAY_TAPS({8{7'(TAP)}})) dut (
    .clk_host, .rst_host, .clk_core, .por, .link_up(1'b0), .link_hold,
    .delay_loadn(loadn), .delay_move(move), .delay_direction(direction), .delay_cflag(cflag),
    .reg_req_valid, .reg_req_write, .reg_req_offset, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_error
  );

  // DELAY LINES
  // Control edges are counted from the first time step on, because a random start can show
  // an edge at time zero that no flop made.
  int activity = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TAP)) delay (
      .A(1'b0), .LOADN(loadn[lane]), .MOVE(move[lane]), .DIRECTION(direction[lane]),
      .Z(), .CFLAG(cflag[lane])
    );

    always @(posedge move[lane]) if ($realtime > 0.0) activity++;
    always @(negedge loadn[lane]) if ($realtime > 0.0) activity++;
  end

  function automatic int model_tap(input int p);
    case (p)
      0:       return gen_lane[0].delay.taps;
      1:       return gen_lane[1].delay.taps;
      2:       return gen_lane[2].delay.taps;
      3:       return gen_lane[3].delay.taps;
      4:       return gen_lane[4].delay.taps;
      5:       return gen_lane[5].delay.taps;
      6:       return gen_lane[6].delay.taps;
      default: return gen_lane[7].delay.taps;
    endcase
  endfunction

  function automatic bit taps_at_start();
    for (int p = 0; p < 8; p++) if (model_tap(p) != TAP) return 1'b0;
    return 1'b1;
  endfunction

  task automatic show_taps(input string name);
    string line;
    line = "";
    for (int p = 0; p < 8; p++) line = {line, $sformatf(" %0d", model_tap(p))};
    $display("INFO %s: %0d LOADN falls and MOVE rises, delay lines%s", name, activity, line);
  endtask

  // DEPOSITED START
  // +deposit starts the sequencer in DECIDE after the up steps with no lane moving, a start that
  // can mark the taps measured (RX_DELAY_STATUS 0x200, tap 0 0xA8) before any request. The host
  // reset chain starts clear, so the first edge sees no reset.
  initial begin
    if ($test$plusargs("deposit")) begin
      host_sync.chain = '0;
      /* verilator lint_off ENUMVALUE */
      dut.state  = 3'd7;                 // DECIDE
      dut.mode   = 2'd2;                 // MODE_UP
      /* verilator lint_on ENUMVALUE */
      dut.moving = '0;
      $display("INFO deposit: sequencer in DECIDE, mode UP, no lane moving");
    end
  end

  // RESULTS
  `include "check_results.svh"

  // REGISTER ACCESS
  // Inputs change and outputs are sampled at the falling edge, away from the DUT's edge
  task automatic access(input logic write, input logic [7:0] offset, input logic [31:0] value,
                        output logic error, output logic [31:0] data);
    int cycles;
    @(negedge clk_host);
    reg_req_valid  <= 1'b1;
    reg_req_write  <= write;
    reg_req_offset <= offset;
    reg_req_wdata  <= value;
    @(negedge clk_host);
    reg_req_valid <= 1'b0;
    cycles = 0;
    while (!reg_rsp_valid && cycles < 5000) begin
      @(negedge clk_host);
      cycles++;
    end
    error = reg_rsp_error || !reg_rsp_valid;
    data  = reg_rsp_rdata;
  endtask

  function automatic bit expected_tap(input logic [31:0] data, input logic valid);
    return data == {24'd0, valid, 7'(TAP)};
  endfunction

  logic        error;
  logic [31:0] status;
  logic [31:0] data;
  bit          taps_read;
  bit          registers_good;

  // STATUS and every TAP register
  task automatic read_registers(input string name, input logic valid);
    access(1'b0, STATUS, 32'd0, error, status);
    registers_good = !error;
    taps_read = 1'b1;
    for (int p = 0; p < 8; p++) begin
      access(1'b0, TAP0 + 8'(p), 32'd0, error, data);
      if (p == 0) $display("INFO %s: RX_DELAY_STATUS 0x%0h, tap 0 0x%0h", name, status, data);
      if (!expected_tap(data, valid)) $display("INFO %s: tap %0d 0x%0h", name, p, data);
      registers_good = registers_good && !error;
      taps_read = taps_read && expected_tap(data, valid);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (20) @(negedge clk_host);
    power_on <= 1'b0;
    repeat (100) @(negedge clk_host);

    read_registers("after the resets", 1'b0);
    show_taps("after the resets");
    check("after the resets: STATUS not measured, idle", registers_good && status == 32'h0);
    check("after the resets: every tap reads 40, not valid", registers_good && taps_read);
    check("after the resets: no LOADN or MOVE, delay lines at 40", activity == 0 && taps_at_start());

    // The first request measures before it acts
    access(1'b1, CTRL, {22'd0, LOAD, 8'h01}, error, data);
    show_taps("first request");
    check("first request: ACK after a measurement (at least 80 steps)", !error && activity >= 80);
    read_registers("after the first request", 1'b1);
    check("after the first request: STATUS measured, idle", registers_good && status == 32'h200);
    check("after the first request: every tap reads 40, valid", registers_good && taps_read);
    check("after the first request: delay lines at 40", taps_at_start());

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
