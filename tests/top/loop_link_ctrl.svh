// Peer writes of LINK_CTRL and PATTERN_CTRL sent over the loop to the board's own registers.
`ifndef TB_NO_PROBES

// LINK WATCH
realtime link_ctrl_fall;
realtime link_ctrl_rise;
int      link_ctrl_falls;
int      link_ctrl_rises;
bit      link_ctrl_watching;

task automatic link_ctrl_watch();
  bit was_up = 1;
  while (link_ctrl_watching) begin
    bit up;
    #(20);
    up = board_a.u_subsystem.link_up;
    if (was_up && !up) begin
      link_ctrl_falls++;
      if (link_ctrl_fall == 0) link_ctrl_fall = $realtime;
    end else if (!was_up && up) begin
      link_ctrl_rises++;
      if (link_ctrl_rise == 0) link_ctrl_rise = $realtime;
    end
    was_up = up;
  end
endtask

// One peer register write of A to its own register, with the link watched from the CTL_CMD write
// until 150 us after the request ended. Returns the final CTL_STATUS and how long it took.
task automatic link_ctrl_write(input logic [11:0] address, input logic [31:0] data, output logic [31:0] status,
                               output realtime took, output realtime sent, output logic [31:0] generation [2],
                               output logic [31:0] timeouts [2]);
  int done_polls;
  reg_read(A, REG_GENERATION, generation[0]);
  reg_read(A, REG_TIMEOUTS, timeouts[0]);
  link_ctrl_fall = 0;
  link_ctrl_rise = 0;
  link_ctrl_falls = 0;
  link_ctrl_rises = 0;
  link_ctrl_watching = 1;
  fork
    link_ctrl_watch();
  join_none
  sent = $realtime;
  loop_control_request(3'd0, address, data, status, done_polls, took);
  reg_write(A, 12'h063, 32'h6);
  #(150_000);
  link_ctrl_watching = 0;
  #(100);
  reg_read(A, REG_GENERATION, generation[1]);
  reg_read(A, REG_TIMEOUTS, timeouts[1]);
endtask

task automatic loop_link_ctrl();
  bit          up;
  logic [31:0] status;
  logic [31:0] value;
  logic [31:0] generation [2];
  logic [31:0] timeouts [2];
  realtime     took;
  realtime     sent;
  logic [31:0] reinit_value = 32'h0000_0001;
  int          seed = 32'h4C4B_0000;

  claims_held = 0;
  claims_failed = 0;
  // +reinit_value=0 writes LINK_CTRL with bit 0 clear where the re-init is wanted, to see the
  // link checks fail
  void'($value$plusargs("reinit_value=%h", reinit_value));
  segment_start("");
  loop_bench();
  loop_power_up(up);
  if (!up) begin
    segment_end();
    return;
  end

  // LINK_CTRL WRITTEN 0
  link_ctrl_write(12'h003, 32'h0, status, took, sent, generation, timeouts);
  claim(status[2:0] == 3'b010, $sformatf("a peer write of 0 to LINK_CTRL ends done without error after %.1f us (CTL_STATUS %03b)",
                                         took / 1000.0, status[2:0]));
  claim(link_ctrl_falls == 0 && generation[1] == generation[0],
        $sformatf("the link stayed up (%0d falls) and the generation stayed at %0d", link_ctrl_falls, generation[1]));
  expect_line(A_TO_B, "expect CTL_REQ REG_WRITE status=OK reg=0x003 value=0x00000000");
  expect_line(A_TO_B, "expect CTL_RSP REG_WRITE_ACK status=OK reg=0x003");

  // LINK_CTRL RE-INIT
  // Bit 0 alone, then every bit set, which must act as bit 0 alone. The write's acknowledge
  // leaves behind the TX restart that it causes, so whether it arrives is the design's outcome
  // and is reported.
  for (int k = 0; k < 2; k++) begin
    logic [31:0] data = k == 0 ? reinit_value : 32'hFFFF_FFFF;
    link_ctrl_write(12'h003, data, status, took, sent, generation, timeouts);
    $display("peer write of %08h to LINK_CTRL over the loop: CTL_STATUS %03b after %.1f us, link_up fell %.1f us after the CTL_CMD write and rose %.1f us after the fall",
             data, status[2:0], took / 1000.0, (link_ctrl_fall - sent) / 1000.0,
             (link_ctrl_rise - link_ctrl_fall) / 1000.0);
    claim(status[1:0] == 2'b10 && took < 100_000.0,
          $sformatf("a peer write of %08h to LINK_CTRL ends done within %.1f us, %s", data, took / 1000.0,
                    status[2] ? "with an error, its acknowledge lost with the link" : "without error"));
    claim(link_ctrl_falls == 1 && link_ctrl_rises == 1,
          $sformatf("A's link_up fell once and rose once (%0d falls, %0d rises)", link_ctrl_falls, link_ctrl_rises));
    claim(link_ctrl_fall > 0 && link_ctrl_rise > link_ctrl_fall && link_ctrl_rise - link_ctrl_fall < 100_000.0,
          $sformatf("the link relocked %.1f us after the fall, inside 100 us", (link_ctrl_rise - link_ctrl_fall) / 1000.0));
    claim(8'(generation[1] - generation[0]) == 1,
          $sformatf("the generation advanced by one (%0d to %0d)", generation[0], generation[1]));
    claim(timeouts[1] == timeouts[0], $sformatf("no tag timed out (%0d before, %0d after)", timeouts[0], timeouts[1]));
    reg_read(A, 12'h003, value);
    claim(value == 0, $sformatf("LINK_CTRL reads %08h after the re-init", value));
    expect_line(A_TO_B, $sformatf("expect CTL_REQ REG_WRITE status=OK reg=0x003 value=0x%08h", data));
    loop_transfer(seed + k, 32'h0001_0000 + (32'(k) << 16), 32'h0400_0000 + (32'(k) << 20),
                  32'h0050_0000 + (32'(k) << 16), $sformatf("after the LINK_CTRL write of %08h", data));
    loop_expect_transfer(seed + k, 32'h0001_0000 + (32'(k) << 16), 32'h0400_0000 + (32'(k) << 20));
  end

  // PATTERN_CTRL
  // Only the local host may set pattern mode, so the peer's write is refused on a loop as well.
  link_ctrl_write(12'h200, 32'h1, status, took, sent, generation, timeouts);
  claim(status[2:0] == 3'b110, $sformatf("a peer write of PATTERN_CTRL ends done with error after %.1f us (CTL_STATUS %03b)",
                                         took / 1000.0, status[2:0]));
  claim(link_ctrl_falls == 0 && generation[1] == generation[0],
        $sformatf("the link stayed up (%0d falls) and the generation stayed at %0d", link_ctrl_falls, generation[1]));
  reg_read(A, 12'h200, value);
  claim(value[2:0] == 0, $sformatf("PATTERN_CTRL reads %08h, no pattern request", value));
  expect_line(A_TO_B, "expect CTL_REQ REG_WRITE status=OK reg=0x200 value=0x00000001");
  expect_line(A_TO_B, "expect CTL_RSP REG_WRITE_ACK status=BAD_REQUEST reg=0x200");
  loop_transfer(seed + 2, 32'h0003_0000, 32'h0420_0000, 32'h0053_0000, "after the PATTERN_CTRL write");
  loop_expect_transfer(seed + 2, 32'h0003_0000, 32'h0420_0000);

  #(15_000);
  expect_line(A_TO_B, "option duplicates=0 truncated=any malformed=any errors=0");
  loop_expect_quiet_b();
  segment_end();
  claims_summary();
endtask

// PROCESS OF ITS OWN
event link_ctrl_go, link_ctrl_done;

task automatic run_loop_link_ctrl();
  -> link_ctrl_go;
  @(link_ctrl_done);
endtask

initial forever begin
  @(link_ctrl_go);
  loop_link_ctrl();
  -> link_ctrl_done;
end
`else
task automatic run_loop_link_ctrl();
  fail("loop_link_ctrl watches signals inside the image, which a netlist build does not have");
endtask
`endif
