// Self-checking testbench for the receive clock activity monitor.
`timescale 1ns / 1ps

module tb_activity_monitor;

  // CLOCKS
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_run = 1'b1;
  logic rst = 1'b1;
  logic por = 1'b1;
  real  rx_half = 5.0;

  always #10 clk = ~clk;
  always begin
    #(rx_half);
    if (rx_run) rx_clk = ~rx_clk;
  end

  logic rx_clk_present, rx_lane_reset_req;

  c2c_activity_monitor dut (.*);

  // RECORDING
  realtime present_rise, present_fall, req_rise, req_fall;
  logic    present_q, req_q;
  int      req_rises;

  always @(posedge clk) begin
    if (!rst) begin
      if (rx_clk_present && !present_q) present_rise = $realtime;
      if (!rx_clk_present && present_q) present_fall = $realtime;
      if (rx_lane_reset_req && !req_q) begin
        req_rise = $realtime;
        req_rises++;
      end
      if (!rx_lane_reset_req && req_q) req_fall = $realtime;
    end
    present_q <= rx_clk_present;
    req_q     <= rx_lane_reset_req;
  end

  // DIVIDED CLOCK
  // The toggle sent to the core must change on every eighth lane clock edge in both forms of the
  // divider, across the clock stops below.
  int   rx_edges = 0, toggle_changes = 0, toggle_wrong = 0, divided_edges = 0;
  logic toggle_last = 1'b0;

  always @(posedge rx_clk) rx_edges++;
  always @(posedge dut.divided_clk) divided_edges++;

  always @(negedge rx_clk) begin
    if (!por && dut.rx_toggle !== toggle_last) begin
      if (toggle_changes > 0 && rx_edges != 8) toggle_wrong++;
      toggle_changes++;
      rx_edges = 0;
    end
    toggle_last = dut.rx_toggle;
  end

  initial if ($test$plusargs("bad_divider")) begin
    $display("note: the divided clock enable is held high");
    force dut.divided_clk_en = 1'b1;
  end

  int passed = 0, failed = 0;

  task automatic verdict(string name, logic ok, string detail);
    if (ok) begin
      $display("PASS %s (%s)", name, detail);
      passed++;
    end else begin
      $display("FAIL %s: %s", name, detail);
      failed++;
    end
  endtask

  // Stop and restart the clock at its current level.
  task automatic stop_and_return(realtime away, output realtime stopped, output realtime back);
    rx_run  = 1'b0;
    stopped = $realtime;
    #(away);
    rx_run  = 1'b1;
    back    = $realtime;
  endtask

  initial begin
    realtime stopped, back;
    logic    x_seen;
    present_rise = 0;
    present_fall = 0;
    req_rise     = 0;
    req_fall     = 0;
    req_rises    = 0;
    present_q    = 1'b0;
    req_q        = 1'b0;
    #35 por = 1'b0;
    #100 rst = 1'b0;
    x_seen = 1'b0;
    repeat (200) begin
      @(posedge clk);
      if ((rx_clk_present ^ rx_lane_reset_req) === 1'bx) x_seen = 1'b1;
    end
    verdict("present_after_reset", rx_clk_present && !rx_lane_reset_req && req_rises == 0 && !x_seen,
            $sformatf("present at %0.0f ns after reset, requests %0d, unknown %b", present_rise - 135.0, req_rises, x_seen));

    #3000;
    stop_and_return(20000, stopped, back);
    #1;
    verdict("loss_seen_within_2us", present_fall > stopped && present_fall - stopped < 2000 &&
            req_rise > stopped && req_rise - stopped < 2000,
            $sformatf("present fell %0.0f ns, reset request %0.0f ns after the clock stopped",
                      present_fall - stopped, req_rise - stopped));
    #5000;
    verdict("return_seen_within_2us", present_rise > back && present_rise - back < 2000,
            $sformatf("present rose %0.0f ns after the clock returned", present_rise - back));
    verdict("reset_held_1us_after_return", req_fall > back && req_fall - back >= 1000 &&
            req_fall - back < 3000 && !rx_lane_reset_req,
            $sformatf("lane reset released %0.0f ns after the clock returned", req_fall - back));

    // a short gap and a slower clock
    rx_half = 5.2;
    stop_and_return(700, stopped, back);
    #5000;
    verdict("short_gap_recovers", rx_clk_present && !rx_lane_reset_req,
            $sformatf("present %b request %b", rx_clk_present, rx_lane_reset_req));
    rx_half = 5.0;

    // a core reset alone must not request a lane reset while the clock runs
    req_rises = 0;
    @(negedge clk) rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    #3000;
    verdict("core_reset_alone", req_rises == 0 && rx_clk_present, $sformatf("requests %0d", req_rises));

    // clock absent through a core reset
    rx_run = 1'b0;
    @(negedge clk) rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    #2000;
    verdict("absent_after_reset", !rx_clk_present && rx_lane_reset_req,
            $sformatf("present %b request %b", rx_clk_present, rx_lane_reset_req));
    rx_run = 1'b1;
    #3000;
    verdict("returns_after_reset", rx_clk_present && !rx_lane_reset_req,
            $sformatf("present %b request %b", rx_clk_present, rx_lane_reset_req));

    verdict("toggle_every_8_lane_clocks", toggle_wrong == 0 && toggle_changes > 100,
            $sformatf("%0d changes, %0d not 8 lane clocks apart, %0d divided clock edges", toggle_changes,
                      toggle_wrong, divided_edges));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
