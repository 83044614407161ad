// Receive delay control against eight DELAYF models, driven through its board-register port.
`timescale 1ps / 1ps
module tb_rx_delay;

  localparam real HOST_PERIOD = 16667.0;
  localparam real CORE_PERIOD = 20000.0;
  localparam logic [55:0] TAPS = {7'd63, 7'd40, 7'd126, 7'd1, 7'd127, 7'd87, 7'd40, 7'd0};

  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] TAP0   = 8'h08;
  localparam logic [1:0] LOAD = 2'd1, UP = 2'd2, DOWN = 2'd3;

  // CLOCKS AND DUT
  // The core's link_up is modelled as the bond's ready term gated by the hold, as in the bond.
  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  logic core_running = 1'b1;
  logic rst_host = 1'b1;
  logic por = 1'b1;
  logic link_ready = 1'b1;
  logic link_up;
  logic link_hold;

  always #(HOST_PERIOD / 2.0) clk_host = !clk_host;
  always #(CORE_PERIOD / 2.0) if (core_running) clk_core = !clk_core;

  assign link_up = link_ready && !link_hold;

  logic        reg_req_valid = 1'b0;
  logic        reg_req_write = 1'b0;
  logic [7:0]  reg_req_offset = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid, reg_rsp_error;
  logic [31:0] reg_rsp_rdata;
  logic [7:0]  loadn, move, direction, cflag;

  c2c_rx_delay_ctrl #(.RX_DELAY_TAPS(TAPS)) dut (
    .clk_host, .rst_host, .clk_core, .por, .link_up, .link_hold,
    .delay_loadn(loadn), .delay_move(move), .delay_direction(direction), .delay_cflag(cflag),
    .reg_req_valid, .reg_req_write, .reg_req_offset, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_error
  );

  // DELAY LINES AND THEIR MONITORS
  logic [7:0] jam = '0;
  int      move_rises [8];
  int      loadn_falls [8];
  int      control_faults = 0;
  int      hold_faults = 0;              // a control moved without the hold
  int      hold_rises = 0;
  int      link_falls = 0;
  realtime direction_changed [8];
  realtime move_rose [8];
  realtime loadn_fell [8];
  int      step_ps = 25;

  initial if (!$value$plusargs("delayf_step_ps=%d", step_ps)) step_ps = 25;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic pad = 1'b0;
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(int'(TAPS[7*lane +: 7]))) delay (
      .A(pad), .LOADN(loadn[lane]), .MOVE(move[lane]), .DIRECTION(direction[lane]),
      .Z(delayed), .CFLAG(cflag[lane])
    );

    // Puts the delay line at 127 behind the controller's back
    always @(posedge jam[lane]) delay.taps = 127;

    initial begin
      move_rises[lane] = 0;
      loadn_falls[lane] = 0;
      direction_changed[lane] = 0.0;
    end

    // A DIRECTION change in the time step of the MOVE edge counts whichever process runs first
    logic direction_recorded;

    always @(direction[lane]) begin
      direction_changed[lane] = $realtime;
      direction_recorded = direction[lane];
    end

    always @(posedge move[lane]) begin
      move_rises[lane]++;
      move_rose[lane] = $realtime;
      if (link_hold !== 1'b1 || link_up !== 1'b0) begin
        hold_faults++;
        $display("%0t lane %0d: MOVE rose with link_hold %b, link_up %b", $time, lane, link_hold, link_up);
      end
      if (direction[lane] !== direction_recorded ||
          $realtime - direction_changed[lane] < HOST_PERIOD - 1.0) begin
        control_faults++;
        $display("%0t lane %0d: MOVE rose %0.0f ps after DIRECTION changed", $time, lane,
                 $realtime - direction_changed[lane]);
      end
    end

    always @(negedge move[lane]) begin
      if (move_rises[lane] > 0 && !rst_host && $realtime - move_rose[lane] < 2.0 * HOST_PERIOD - 1.0) begin
        control_faults++;
        $display("%0t lane %0d: MOVE high for %0.0f ps", $time, lane, $realtime - move_rose[lane]);
      end
    end

    always @(negedge loadn[lane]) begin
      loadn_falls[lane]++;
      loadn_fell[lane] = $realtime;
      if (link_hold !== 1'b1 || link_up !== 1'b0) begin
        hold_faults++;
        $display("%0t lane %0d: LOADN fell with link_hold %b, link_up %b", $time, lane, link_hold, link_up);
      end
    end

    always @(posedge loadn[lane]) begin
      if (loadn_falls[lane] > 0 && !rst_host && $realtime - loadn_fell[lane] < 2.0 * HOST_PERIOD - 1.0) begin
        control_faults++;
        $display("%0t lane %0d: LOADN low for %0.0f ps", $time, lane, $realtime - loadn_fell[lane]);
      end
    end
  end

  realtime hold_rose_at;
  realtime hold_fell_at;

  always @(posedge link_hold) begin
    hold_rises++;
    hold_rose_at = $realtime;
  end
  always @(negedge link_hold) hold_fell_at = $realtime;
  always @(negedge link_up) if (!por) link_falls++;

  // RESULTS
  `include "check_results.svh"

  // REGISTER ACCESS
  // Inputs change and outputs are sampled at the falling edge, away from the DUT's edge
  int last_cycles;

  task automatic access(input logic write, input logic [7:0] offset, input logic [31:0] value,
                        output logic error, output logic [31:0] data);
    @(negedge clk_host);
    reg_req_valid  <= 1'b1;
    reg_req_write  <= write;
    reg_req_offset <= offset;
    reg_req_wdata  <= value;
    @(negedge clk_host);
    reg_req_valid  <= 1'b0;
    last_cycles = 0;
    while (!reg_rsp_valid && last_cycles < 5000) begin
      @(negedge clk_host);
      last_cycles++;
    end
    error = reg_rsp_error || !reg_rsp_valid;
    data  = reg_rsp_rdata;
    if (!reg_rsp_valid) $display("no response to offset %h", offset);
  endtask

  function automatic logic [31:0] command(input logic [1:0] operation, input logic [7:0] mask);
    return {22'd0, operation, mask};
  endfunction

  task automatic write_ctrl(input logic [1:0] operation, input logic [7:0] mask, output logic error);
    logic [31:0] data;
    access(1'b1, CTRL, command(operation, mask), error, data);
  endtask

  task automatic read(input logic [7:0] offset, output logic [31:0] data);
    logic error;
    access(1'b0, offset, 32'd0, error, data);
    if (error) $display("read of %h answered with an error", offset);
  endtask

  // STATE OF THE DELAY LINES AND SHADOWS
  int   powerup [8];
  int   expected [8];
  int   kept [8];
  int   shadow [8];
  logic valid;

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

  // Shadow counts and valid bits as the registers give them
  task automatic read_taps();
    logic [31:0] data;
    valid = 1'b1;
    for (int p = 0; p < 8; p++) begin
      read(TAP0 + 8'(p), data);
      shadow[p] = int'(data[6:0]);
      valid = valid && data[7] && data[31:8] == '0;
    end
  endtask

  function automatic bit taps_are_expected();
    for (int p = 0; p < 8; p++) if (model_tap(p) != expected[p]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit taps_are_powerup();
    for (int p = 0; p < 8; p++) if (model_tap(p) != powerup[p]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit taps_are_kept();
    for (int p = 0; p < 8; p++) if (model_tap(p) != kept[p]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit shadows_equal_taps();
    for (int p = 0; p < 8; p++) if (shadow[p] != model_tap(p)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic keep_taps();
    for (int p = 0; p < 8; p++) kept[p] = model_tap(p);
  endtask

  task automatic expect_powerup();
    for (int p = 0; p < 8; p++) expected[p] = powerup[p];
  endtask

  task automatic shadows_match(input string name);
    read_taps();
    for (int p = 0; p < 8; p++)
      if (shadow[p] != model_tap(p))
        $display("  lane %0d: shadow %0d, delay line %0d", p, shadow[p], model_tap(p));
    check(name, shadows_equal_taps() && valid);
  endtask

  function automatic int activity();
    int sum = 0;
    for (int p = 0; p < 8; p++) sum += move_rises[p] + loadn_falls[p];
    return sum;
  endfunction

  // SEQUENCE
  logic        error;
  logic [31:0] data;
  logic [31:0] status_before, ctrl_before;
  int          activity_before;
  int          hold_rises_before;
  logic [31:0] ctrl_value;
  realtime     measure_start;

  initial begin
    for (int p = 0; p < 8; p++) powerup[p] = int'(TAPS[7*p +: 7]);

    // POWER-UP: the taps stay where configuration put them until a request is accepted
    repeat (10) @(negedge clk_host);
    rst_host <= 1'b0;
    por      <= 1'b0;
    repeat (100) @(negedge clk_host);
    read(STATUS, data);
    check("power-up with the link up: not measured, idle", data[10:8] == 3'b001 && activity() == 0);
    write_ctrl(UP, 8'hFF, error);
    check("link up and not measured: write NAK, nothing moved", error && activity() == 0 &&
          taps_are_powerup());
    link_ready <= 1'b0;
    repeat (2000) @(negedge clk_host);
    read(STATUS, data);
    read_taps();
    check("link down: no measurement without a request, STATUS and TAP valid bits 0",
          data[10:8] == 3'b000 && !valid && activity() == 0);
    write_ctrl(2'd0, 8'hFF, error);
    check("operation 0 before the measurement: ACK, nothing moved", !error && activity() == 0);
    write_ctrl(UP, 8'h00, error);
    check("empty mask before the measurement: ACK, nothing moved", !error && activity() == 0);
    check("no MOVE or LOADN from power-up until the first accepted request",
          activity() == 0 && taps_are_powerup());

    // MEASUREMENT AT THE FIRST ACCEPTED REQUEST, cut short by a host reset
    @(negedge clk_host);
    reg_req_valid  <= 1'b1;
    reg_req_write  <= 1'b1;
    reg_req_offset <= CTRL;
    reg_req_wdata  <= command(DOWN, 8'h02);
    @(negedge clk_host);
    reg_req_valid  <= 1'b0;
    repeat (300) @(negedge clk_host);
    read(STATUS, data);
    check("measurement running: STATUS busy, not valid", data[10:9] == 2'b10 && data[8] == 1'b0);
    write_ctrl(DOWN, 8'h01, error);
    read(CTRL, data);
    check("write during the measurement: NAK, CTRL still reads the last write carried out",
          error && data == command(UP, 8'h00));
    link_ready <= 1'b1;
    repeat (50) @(negedge clk_host);
    check("link ready during the measurement: held low", link_hold && !link_up);
    rst_host <= 1'b1;
    repeat (5) @(negedge clk_host);
    activity_before = activity();
    rst_host <= 1'b0;
    repeat (100) @(negedge clk_host);
    read(STATUS, data);
    check("host reset ends the hold, and the restore waits while the link is up",
          link_up && activity() == activity_before && !taps_are_powerup());
    link_ready <= 1'b0;
    repeat (100) @(negedge clk_host);
    read(STATUS, data);
    check("measurement cut by a host reset: one load back to the power-up taps once the link is down",
          activity() == activity_before + 8 && taps_are_powerup() && data[10:9] == 2'b00 && !link_hold);

    // MEASUREMENT RUN WHOLE, then the request acts
    activity_before = activity();
    fork
      begin
        @(negedge loadn[0]);
        measure_start = $realtime;
        wait (dut.measured);
        $display("INFO measurement after the load: %0.2f us", ($realtime - measure_start) / 1.0e6);
      end
      write_ctrl(DOWN, 8'h02, error);
      begin
        @(negedge loadn[0]);
        #(5.0e6);
        link_ready <= 1'b1;
      end
    join
    check("link ready during the measurement: link_up low until the reply", !link_up && link_hold);
    repeat (12) @(negedge clk_host);
    check("hold released after the reply, link_up rises", link_up && !link_hold);
    link_ready <= 1'b0;
    check("measurement under 25 us at 60 MHz", $realtime - measure_start < 25.0e6);
    expect_powerup();
    expected[1]--;
    check("first accepted request: ACK, measured, then lane 1 one tap less",
          !error && dut.measured && taps_are_expected());
    read_taps();
    begin
      bit same;
      same = 1'b1;
      for (int p = 0; p < 8; p++) same = same && shadow[p] == expected[p];
      check("measured taps equal the power-up values 0 40 87 127 1 126 40 63, lane 1 stepped",
            valid && same);
    end
    write_ctrl(LOAD, 8'h02, error);
    read(STATUS, data);
    check("STATUS after measurement: valid, idle, link down, none refused",
          !error && taps_are_powerup() && data == 32'h0000_0200);

    // STEPS AND LOAD
    write_ctrl(UP, 8'b0000_0110, error);
    check("step up of lanes 1 and 2: ACK", !error);
    read(CTRL, data);
    check("CTRL reads the last accepted write", data == command(UP, 8'b0000_0110));
    expect_powerup();
    expected[1]++;
    expected[2]++;
    check("step up: lanes 1 and 2 one tap more", taps_are_expected());
    shadows_match("step up: shadows follow");
    write_ctrl(DOWN, 8'b1000_0010, error);
    expected[1]--;
    expected[7]--;
    check("step down of lanes 1 and 7: ACK and moved", !error && taps_are_expected());
    shadows_match("step down: shadows follow");
    write_ctrl(LOAD, 8'b1000_0110, error);
    check("load: ACK, taps back to the power-up values", !error && taps_are_powerup());
    shadows_match("load: shadows back to the power-up values");

    // REFUSED AT THE RANGE ENDS
    write_ctrl(UP, 8'b0000_1010, error);
    read(STATUS, data);
    expect_powerup();
    expected[1]++;
    check("step up with lane 3 at 127: NAK, lane 1 moved, lane 3 not",
          error && taps_are_expected());
    check("STATUS refused lane 3", data[7:0] == 8'b0000_1000 && data[10:9] == 2'b01);
    read(CTRL, ctrl_before);
    check("a step refused on some lanes is kept in CTRL", ctrl_before == command(UP, 8'b0000_1010));
    write_ctrl(DOWN, 8'b0000_0001, error);
    read(STATUS, data);
    check("step down with lane 0 at 0: NAK, nothing moved", error && taps_are_expected());
    check("STATUS refused lane 0", data[7:0] == 8'b0000_0001);
    read(CTRL, data);
    check("a step refused on every lane leaves CTRL unchanged", data == ctrl_before);
    write_ctrl(DOWN, 8'b0000_0010, error);
    read(STATUS, data);
    expected[1]--;
    check("next step clears the refused mask", !error && data[7:0] == 8'd0 && taps_are_expected());

    // Refused by CFLAG: the delay line is at 127 while the shadow says 87
    jam[2] <= 1'b1;
    #1;
    write_ctrl(UP, 8'b0001_0100, error);
    read(STATUS, data);
    read_taps();
    expected[4]++;
    expected[2] = 127;
    check("step refused by CFLAG: NAK, lane 2 refused, lane 4 moved",
          error && data[7:0] == 8'b0000_0100 && taps_are_expected());
    check("step refused by CFLAG: shadow of lane 2 restored", shadow[2] == 87 && shadow[4] == 2);
    write_ctrl(LOAD, 8'b0001_0100, error);
    check("load after a CFLAG refusal: taps and shadows agree", !error && taps_are_powerup());
    shadows_match("load after a CFLAG refusal: shadows");
    jam[2] <= 1'b0;
    #1;
    jam[2] <= 1'b1;
    #1;
    read(CTRL, ctrl_before);
    write_ctrl(UP, 8'b0000_0100, error);
    read(STATUS, data);
    read(CTRL, ctrl_value);
    check("step refused by CFLAG on its only lane: NAK, CTRL unchanged",
          error && data[7:0] == 8'b0000_0100 && ctrl_value == ctrl_before);
    write_ctrl(LOAD, 8'b0000_0100, error);
    shadows_match("load after the second CFLAG refusal: shadows");

    // NOTHING TO DO
    activity_before = activity();
    write_ctrl(2'd0, 8'hFF, error);
    check("operation 0: ACK, nothing moved", !error && activity() == activity_before);
    write_ctrl(UP, 8'h00, error);
    check("empty mask: ACK, nothing moved", !error && activity() == activity_before &&
          taps_are_powerup());

    // REGISTER MAP EDGES
    access(1'b1, STATUS, 32'h1, error, data);
    check("write to STATUS: NAK", error);
    access(1'b1, TAP0 + 8'd3, 32'h1, error, data);
    check("write to a TAP register: NAK", error);
    access(1'b0, 8'h02, 32'h0, error, data);
    check("read of an unknown offset: NAK", error);
    access(1'b0, 8'h10, 32'h0, error, data);
    check("read of offset 0x10: NAK", error);
    check("register map edges moved nothing", activity() == activity_before);

    // DIRECTION REVERSED ON EVERY STEP
    begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < 60; i++) begin
        logic [7:0] mask;
        mask = i % 5 == 4 ? 8'hFF : 8'($urandom);
        write_ctrl(i % 2 == 0 ? UP : DOWN, mask, error);
        read_taps();
        same = same && shadows_equal_taps();
      end
      check("60 steps reversing direction: shadows equal the delay lines", same);
    end
    write_ctrl(LOAD, 8'hFF, error);

    // LINK UP: refused, nothing changes
    write_ctrl(UP, 8'h02, error);
    write_ctrl(DOWN, 8'h01, error);
    link_ready <= 1'b1;
    repeat (4) @(negedge clk_host);
    read(STATUS, status_before);
    read(CTRL, ctrl_before);
    keep_taps();
    activity_before = activity();
    hold_rises_before = hold_rises;
    link_falls = 0;
    check("STATUS shows the link up", status_before[8] && status_before[7:0] == 8'h01);
    write_ctrl(UP, 8'hFF, error);
    check("link up: step answers NAK", error);
    write_ctrl(LOAD, 8'hFF, error);
    check("link up: load answers NAK", error);
    write_ctrl(2'd0, 8'h00, error);
    check("link up: empty write answers NAK", error);
    read(STATUS, data);
    check("link up: no LOADN, no MOVE, taps kept", activity() == activity_before &&
          taps_are_kept());
    check("link up: refused mask unchanged", data == status_before);
    read(CTRL, data);
    check("link up: CTRL unchanged", data == ctrl_before);
    shadows_match("link up: shadows unchanged");
    check("link up: no hold granted, link never dropped", hold_rises == hold_rises_before &&
          link_falls == 0);
    link_ready <= 1'b0;
    repeat (4) @(negedge clk_host);

    // WRITES ACROSS THE RISE OF LINK_UP
    // The write reaches the control from 10 host cycles before the bond is ready to 4 after. A
    // write before the rise is held, and link_up comes up after its reply. One in the cycles
    // where the core has link_up and the host domain not yet is refused, and so is any later one.
    begin
      int  held;
      int  window;
      int  after;
      bit  good;
      bit  core_seen;
      bit  host_seen;
      good = 1'b1;
      held = 0;
      window = 0;
      after = 0;
      for (int offset = -10; offset <= 4; offset++) begin
        logic        step_down;
        int          falls_before;
        realtime     replied;
        step_down = held % 2 == 1;
        link_ready <= 1'b0;
        repeat (20) @(negedge clk_host);
        read(CTRL, ctrl_before);
        keep_taps();
        activity_before = activity();
        falls_before = link_falls;
        fork
          begin
            repeat (offset < 0 ? 0 : offset) @(negedge clk_host);
            reg_req_valid  <= 1'b1;
            reg_req_write  <= 1'b1;
            reg_req_offset <= CTRL;
            reg_req_wdata  <= command(step_down ? DOWN : UP, 8'h10);
            @(posedge clk_host);
            core_seen = link_up;
            host_seen = dut.link_up_host;
            @(negedge clk_host);
            reg_req_valid <= 1'b0;
            while (!reg_rsp_valid) @(negedge clk_host);
            error = reg_rsp_error;
            replied = $realtime;
          end
          begin
            repeat (offset < 0 ? -offset : 0) @(negedge clk_host);
            link_ready <= 1'b1;
          end
        join
        repeat (12) @(negedge clk_host);
        read(CTRL, data);
        if (!error) begin
          held++;
          good = good && !core_seen && link_up && activity() == activity_before + 1 && data != ctrl_before;
          if (core_seen) $display("offset %0d: write taken with link_up high was acknowledged", offset);
        end else begin
          if (core_seen && !host_seen) window++;
          if (host_seen) after++;
          good = good && activity() == activity_before && taps_are_kept() && data == ctrl_before;
        end
        good = good && link_falls == falls_before;
        if (error) $display("INFO offset %0d: core %b host %b, NAK", offset, core_seen, host_seen);
        else       $display("INFO offset %0d: core %b host %b, ACK, hold %0.0f ns", offset, core_seen, host_seen,
                            (hold_fell_at - hold_rose_at) / 1000.0);
      end
      check("writes across the rise: held ones before link_up, refused ones move nothing, link never dropped",
            good && hold_faults == 0);
      check("writes across the rise: held, refused in the crossing window and refused after it",
            held > 0 && window > 0 && after > 0);
    end
    link_ready <= 1'b0;
    write_ctrl(LOAD, 8'hFF, error);

    // CORE CLOCK STOPPED: no answer, NAK after the limit
    @(negedge clk_core);
    core_running <= 1'b0;
    activity_before = activity();
    write_ctrl(UP, 8'hFF, error);
    check("core clock stopped: NAK after about 1024 host cycles, nothing moved",
          error && last_cycles > 1000 && last_cycles < 1100 && activity() == activity_before);
    core_running <= 1'b1;
    repeat (10) @(negedge clk_host);
    write_ctrl(LOAD, 8'hFF, error);
    check("core clock back: a load is acknowledged", !error && taps_are_powerup());

    // HOST RESET
    write_ctrl(UP, 8'b0100_0000, error);
    write_ctrl(UP, 8'b0100_0000, error);
    keep_taps();
    activity_before = activity();
    rst_host <= 1'b1;
    repeat (20) @(negedge clk_host);
    rst_host <= 1'b0;
    repeat (200) @(negedge clk_host);
    read(STATUS, data);
    check("host reset: taps kept, no new measurement", taps_are_kept() &&
          activity() == activity_before && data[9] && !data[10]);
    shadows_match("host reset: shadows kept");
    read(CTRL, data);
    check("host reset: CTRL reads 0", data == 32'd0);

    // Reset at every cycle of a step
    begin
      bit same;
      same = 1'b1;
      for (int offset = 0; offset < 10; offset++) begin
        @(negedge clk_host);
        reg_req_valid  <= 1'b1;
        reg_req_write  <= 1'b1;
        reg_req_offset <= CTRL;
        reg_req_wdata  <= command(offset % 2 == 0 ? DOWN : UP, 8'h5A);
        @(negedge clk_host);
        reg_req_valid  <= 1'b0;
        repeat (offset) @(negedge clk_host);
        rst_host <= 1'b1;
        repeat (3) @(negedge clk_host);
        rst_host <= 1'b0;
        repeat (3) @(negedge clk_host);
        read_taps();
        same = same && shadows_equal_taps();
      end
      check("host reset at each cycle of a step: shadows equal the delay lines", same);
    end

    // TAP DELAY OF THE MODEL
    begin
      realtime sent;
      write_ctrl(LOAD, 8'hFF, error);
      gen_lane[1].pad = 1'b1;
      sent = $realtime;
      @(posedge gen_lane[1].delayed);
      $display("INFO lane 1 at 40 taps delays by %0.0f ps, %0d ps a tap expected",
               $realtime - sent, step_ps);
      check("DELAYF delay is 40 taps at the expected step", $realtime - sent == 40.0 * step_ps);
    end

    check("DIRECTION settled a cycle before every MOVE, MOVE and LOADN held 2 cycles",
          control_faults == 0);
    check("every LOADN and MOVE under the hold with link_up low", hold_faults == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
