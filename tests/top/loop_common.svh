// The looped board: board A's lanes and forwarded clock return to its own receive pins through cable_ab.

// BENCH
// The board's reversed cable with one lane at 32 blocks of skew and one at none, the others
// between, as on a looped board. The rate matrix sets the lane order with +lane_map and the skew
// with +skew_blocks=N, which puts RX lane p N * p / 7 blocks behind as on the two-board runs.
task automatic loop_bench();
  int          far = $urandom_range(7);
  int          near = (far + 1 + $urandom_range(6)) % 8;
  int          skew_blocks;
  logic [23:0] map;
  string       order = "reversed lanes";
  string       skews = "";
  #(1);
  if (!loop_board)
    fail("the loop tests need the looped wiring (+loop)");
  cable_ab.set_reversed();
  if (lane_map_plusarg(map)) begin
    cable_ab.set_permutation(map);
    order = $sformatf("lanes in the order %s", permutation_text(map));
  end

  if ($value$plusargs("skew_blocks=%d", skew_blocks)) begin
    for (int p = 0; p < 8; p++) begin
      int bits = skew_bits_plusarg();
      cable_ab.set_skew_blocks(p, skew_blocks * p / 7, bits);
      skews = {skews, p ? "," : "", $sformatf("%0d+%0d", skew_blocks * p / 7, bits)};
    end
    $display("looped board A: %s, skew %s blocks and bits", order, skews);
    return;
  end

  for (int p = 0; p < 8; p++) begin
    int blocks = p == far ? 32 : p == near ? 0 : $urandom_range(32);
    cable_ab.set_skew_blocks(p, blocks, $urandom_range(65));
    skews = {skews, p ? "," : "", $sformatf("%0d", blocks)};
  end
  $display("looped board A: %s, skew %s blocks", order, skews);
endtask

// link_up of A at its status LED, so the host is not involved.
task automatic loop_wait_pins(input int timeout_us, output bit up);
  realtime limit = $realtime + timeout_us * 1000.0;
  while (!led_a[0] && $realtime < limit)
    #(100);
  up = led_a[0];
endtask

task automatic loop_power_up(output bit up);
  realtime released = $realtime + 1000.0;
  power_up(1);
  loop_wait_pins(300, up);
  claim(up, $sformatf("the looped board's link is up %.1f us after its reset pin was released, with no host access",
                      ($realtime - released) / 1000.0));
endtask

// TRANSFERS
// +corrupt_byte=N inverts byte N of the first write's destination before it is compared, to show
// the compare failing.
int loop_corrupt_byte = -2;

// A 4 KB write from source to destination over the loop and a read of it back into a third range,
// each compared byte for byte with the source's pattern.
task automatic loop_transfer(input logic [31:0] seed, input logic [31:0] source, input logic [31:0] destination,
                             input logic [31:0] landing, input string what);
  bit     ok;
  longint differ;
  logic [31:0] first;
  if (loop_corrupt_byte == -2) begin
    loop_corrupt_byte = -1;
    void'($value$plusargs("corrupt_byte=%d", loop_corrupt_byte));
  end
  engine_backdoor_fill(A, source, 4096, seed, source);
  engine_backdoor_fill(A, destination, 4096, ~seed, destination);
  engine_backdoor_fill(A, landing, 4096, ~seed + 1, landing);

  dma(A, 0, source, destination, 4096, 0, 2000, ok);
  claim(ok, $sformatf("%s: 4 KB write from %08h to %08h over the loop ends without error", what, source, destination));
  if (loop_corrupt_byte >= 0) begin
    engine_invert_byte(A, destination + 32'(loop_corrupt_byte));
    $display("self-test: byte %0d of the write to %08h inverted before the compare", loop_corrupt_byte, destination);
    loop_corrupt_byte = -1;
  end
  engine_backdoor_compare(A, destination, 4096, seed, destination, differ, first);
  claim(differ == 0, $sformatf("%s: the write's 4096 bytes at %08h equal the source (%0d differ)", what, destination,
                               differ));

  dma(A, 1, landing, destination, 4096, 1, 2000, ok);
  claim(ok, $sformatf("%s: 4 KB read of %08h into %08h over the loop ends without error", what, destination, landing));
  engine_backdoor_compare(A, landing, 4096, seed, landing, differ, first);
  claim(differ == 0, $sformatf("%s: the read's 4096 bytes at %08h equal the source (%0d differ)", what, landing,
                               differ));
endtask

// The reference model lines of one loop transfer, all in the loop's one direction.
task automatic loop_expect_transfer(input logic [31:0] seed, input logic [31:0] source, input logic [31:0] destination);
  string data = "";
  for (logic [31:0] a = source; a < source + 4096; a += 8) begin
    logic [63:0] word = engine_word(seed, source, a);
    data = {data, $sformatf("%016h", word)};
  end
  expect_line(A_TO_B, $sformatf("expect MEM_REQ WRITE status=OK len=512 addr=0x%08h data=%s", destination, data));
  expect_line(A_TO_B, $sformatf("expect MEM_RSP WRITE_ACK status=OK len=512 addr=0x%08h", destination));
  expect_line(A_TO_B, $sformatf("expect MEM_REQ READ status=OK len=512 addr=0x%08h", destination));
  expect_line(A_TO_B, $sformatf("expect MEM_RSP READ_REPLY status=OK len=512 addr=0x%08h data=%s", destination, data));
endtask

// B sends into no receiver on a loop, so its capture need not hold a bonded epoch.
task automatic loop_expect_quiet_b();
  expect_line(B_TO_A, "option min-epochs=0 malformed=any errors=any");
endtask

// CONTROL REQUESTS
// One control request of A, polled until it is no longer busy. A read refused while the core is
// in reset is retried. Returns the last status read and the polls that saw done.
task automatic loop_control_request(input logic [2:0] command, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] status, output int done_polls, output realtime took);
  realtime start;
  bit      ack;
  done_polls = 0;
  reg_write(A, 12'h060, {20'd0, address});
  reg_write(A, 12'h061, data);
  start = $realtime;
  reg_write(A, 12'h062, {29'd0, command});
  do begin
    reg_read_try(A, 12'h063, status, ack);
    if (ack && status[1])
      done_polls++;
  end while ((!ack || status[0]) && $realtime < start + 1_500_000.0);
  took = $realtime - start;
endtask

// A register access or snapshot over the loop that must end done without error.
task automatic loop_control_good(input logic [2:0] command, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, input string what);
  logic [31:0] status;
  int          done_polls;
  realtime     took;
  loop_control_request(command, address, data, status, done_polls, took);
  reg_read(A, 12'h064, read_data);
  claim(status[2:0] == 3'b010, $sformatf("%s ends done without error after %.1f us (CTL_STATUS %03b)", what,
                                         took / 1000.0, status[2:0]));
  reg_write(A, 12'h063, 32'h6);
endtask

// LOOP TEST PROCESS
// In a process of their own, as the pattern and eye tests are.
string loop_test_name;
event  loop_test_go, loop_test_done;

task automatic run_loop_test(input string name);
  loop_test_name = name;
  -> loop_test_go;
  @(loop_test_done);
endtask

initial forever begin
  @(loop_test_go);
  claims_held = 0;
  claims_failed = 0;
  if (loop_test_name == "loop_bringup") fork loop_bringup(); join
  else if (loop_test_name == "loop_dma_4k") fork loop_dma_4k(); join
  else if (loop_test_name == "loop_control") fork loop_control(); join
  else if (loop_test_name == "loop_cable_pull") fork loop_cable_pull(); join
  else if (loop_test_name == "loop_pattern") fork loop_pattern(); join
  else if (loop_test_name == "loop_eye_scan_short") fork loop_eye_scan_short(); join
  else if (loop_test_name == "loop_rate_write") fork loop_rate_write(); join
  else fork loop_rate_read(); join
  -> loop_test_done;
end
