// Register access, pattern loading, sessions and model lines shared by the payload checker tests.

// PAYLOAD CHECKER REGISTERS
localparam logic [11:0] PATTERN_CTRL    = 12'h200;
localparam logic [11:0] CHECK_CTRL      = 12'h201;
localparam logic [11:0] CHECK_NAMES     = 12'h202;
localparam logic [11:0] PATTERN_ADDR    = 12'h203;
localparam logic [11:0] PATTERN_DATA_LO = 12'h204;
localparam logic [11:0] PATTERN_DATA_HI = 12'h205;
localparam logic [11:0] REG_BOND_LOSSES = 12'h011;
localparam logic [11:0] REG_MALFORMED   = 12'h012;
localparam logic [11:0] REG_DROPPED     = 12'h013;
localparam logic [11:0] REG_TX_RESTARTS = 12'h014;
localparam logic [11:0] REG_TIMEOUTS    = 12'h015;
localparam int          PATTERN_WORDS   = 504;
localparam real         PERIOD_NS       = 64 * 165.0;

localparam int CHECK_STATE = 0, CHECK_BYTES_LO = 1, CHECK_BYTES_HI = 2, CHECK_DIFFER = 3,
               CHECK_MISSING = 4, CHECK_MISROUTED = 5, CHECK_PERIODS = 6, CHECK_FIRST_INDEX = 7,
               CHECK_FIRST_XOR_LO = 8, CHECK_FIRST_XOR_HI = 9;

function automatic logic [11:0] check_reg(input int lane, input int offset);
  return 12'h280 + 12'(16 * lane + offset);
endfunction

typedef struct {
  logic [31:0] state;
  logic [47:0] bytes;
  logic [31:0] differ;
  logic [31:0] missing;
  logic [31:0] misrouted;
  logic [31:0] periods;
  logic [31:0] first_index;
  logic [63:0] first_xor;
} checker_t;

// Seeds of the loaded patterns and the names the checkers expect, per board and lane, for the
// model lines.
int pat_tx_seed [2][8];
int pat_rx_seed [2][8];
int pat_rx_name [2][8];

// LOADING
// The address, then the low and high half of each word; every write must be taken.
task automatic pat_load_body(input int board, input bit rx, input int lane, input int seed);
  logic [11:0] addresses [$];
  logic [31:0] values [$];
  int          refused;
  addresses.push_back(PATTERN_ADDR);
  values.push_back({19'd0, rx, 3'(lane), 9'd0});
  for (int i = 0; i < PATTERN_WORDS; i++) begin
    logic [63:0] word = pattern(seed, i);
    addresses.push_back(PATTERN_DATA_LO);
    values.push_back(word[31:0]);
    addresses.push_back(PATTERN_DATA_HI);
    values.push_back(word[63:32]);
  end
  reg_write_bulk(board, addresses, values, refused);
  if (refused != 0)
    fail($sformatf("board %s refused %0d writes loading the %s pattern RAM of lane %0d", board_name(board),
                   refused, rx ? "checker" : "TX", lane));
  if (rx) pat_rx_seed[board][lane] = seed;
  else    pat_tx_seed[board][lane] = seed;
endtask

// TX RAMs with seed + k, checker RAMs with the peer's TX seed of the lane that the reversed
// cable brings to them.
task automatic pat_load_board_body(input int board, input bit rx, input int seed);
  for (int k = 0; k < 8; k++)
    pat_load_body(board, rx, k, rx ? seed + 7 - k : seed + k);
endtask

task automatic pat_names(input int board, input int names [8]);
  logic [31:0] value = 0;
  for (int p = 0; p < 8; p++) begin
    value[3*p +: 3] = 3'(names[p]);
    pat_rx_name[board][p] = names[p];
  end
  reg_write(board, CHECK_NAMES, value);
endtask

task automatic pat_names_reversed(input int board);
  int names [8];
  for (int p = 0; p < 8; p++)
    names[p] = 7 - p;
  pat_names(board, names);
endtask

// SESSIONS
task automatic pat_ctrl(input int board, output logic [31:0] value);
  reg_read(board, PATTERN_CTRL, value);
endtask

// Clear the request and poll until the sending side's TX lanes are inactive.
task automatic pat_stop_body(input int board, input int timeout_us, output realtime took);
  logic [31:0] value;
  realtime     start = $realtime;
  reg_write(board, PATTERN_CTRL, 32'd0);
  do begin
    pat_ctrl(board, value);
  end while ((value[1:0] != 0 || value[15:8] != 0) && $realtime < start + timeout_us * 1000.0);
  took = $realtime - start;
  if (value[1:0] != 0 || value[15:8] != 0)
    fail($sformatf("board %s still reads PATTERN_CTRL %08h %0d us after the request was cleared",
                   board_name(board), value, timeout_us));
endtask

// Poll until the receiving side has seen an unflagged marker row at its bond.
task automatic pat_wait_rx_done_body(input int board, input int timeout_us);
  logic [31:0] value;
  realtime     limit = $realtime + timeout_us * 1000.0;
  do begin
    pat_ctrl(board, value);
  end while (value[2] && $realtime < limit);
  if (value[2])
    fail($sformatf("board %s still reads rx_pattern %0d us on", board_name(board), timeout_us));
endtask

task automatic pat_read_checker_body(input int board, input int lane, output checker_t c);
  logic [31:0] words [10];
  for (int k = 0; k < 10; k++)
    reg_read(board, check_reg(lane, k), words[k]);
  c.state = words[CHECK_STATE];
  c.bytes = {words[CHECK_BYTES_HI][15:0], words[CHECK_BYTES_LO]};
  c.differ = words[CHECK_DIFFER];
  c.missing = words[CHECK_MISSING];
  c.misrouted = words[CHECK_MISROUTED];
  c.periods = words[CHECK_PERIODS];
  c.first_index = words[CHECK_FIRST_INDEX];
  c.first_xor = {words[CHECK_FIRST_XOR_HI], words[CHECK_FIRST_XOR_LO]};
endtask

// BACKDOOR LOADING
// Loading 16 RAMs through the host takes about 7 ms of simulated time a board, so the short
// test of CI writes most words straight into the RAMs and a few through the host.
`ifndef TB_NO_PROBES
`define PAT_POKE_LANE(k) \
  k: if (rx) begin \
    if (board == A) board_a.u_subsystem.gen_rx_lane[k].u_check_ram.mem[word] = value; \
    else            board_b.u_subsystem.gen_rx_lane[k].u_check_ram.mem[word] = value; \
  end else begin \
    if (board == A) board_a.u_subsystem.gen_tx_lane[k].u_pattern_ram.mem[word] = value; \
    else            board_b.u_subsystem.gen_tx_lane[k].u_pattern_ram.mem[word] = value; \
  end

task automatic pat_poke(input int board, input bit rx, input int lane, input int word, input logic [63:0] value);
  case (lane)
    `PAT_POKE_LANE(0)
    `PAT_POKE_LANE(1)
    `PAT_POKE_LANE(2)
    `PAT_POKE_LANE(3)
    `PAT_POKE_LANE(4)
    `PAT_POKE_LANE(5)
    `PAT_POKE_LANE(6)
    `PAT_POKE_LANE(7)
    default: ;
  endcase
endtask
`undef PAT_POKE_LANE
`else
task automatic pat_poke(input int board, input bit rx, input int lane, input int word, input logic [63:0] value);
  fail("backdoor pattern loading needs the design hierarchy, which a netlist build does not have");
endtask
`endif

// Every word by backdoor, then pairs of words from each given start put right through the
// host, one address write a pair, after the backdoor left them inverted. A host write that is
// lost or lands elsewhere shows in the checker and the model.
task automatic pat_load_quick_body(input int board, input bit rx, input int seed, input int pair_starts [$]);
  logic [11:0] addresses [$];
  logic [31:0] values [$];
  int          refused;
  bit          by_host [PATTERN_WORDS];
  foreach (pair_starts[j]) begin
    by_host[pair_starts[j]] = 1;
    by_host[pair_starts[j] + 1] = 1;
  end
  for (int k = 0; k < 8; k++) begin
    int lane_seed = rx ? seed + 7 - k : seed + k;
    for (int i = 0; i < PATTERN_WORDS; i++)
      pat_poke(board, rx, k, i, by_host[i] ? ~pattern(lane_seed, i) : pattern(lane_seed, i));
    foreach (pair_starts[j]) begin
      addresses.push_back(PATTERN_ADDR);
      values.push_back({19'd0, rx, 3'(k), 9'(pair_starts[j])});
      for (int i = pair_starts[j]; i < pair_starts[j] + 2; i++) begin
        logic [63:0] word;
        word = pattern(lane_seed, i);
        addresses.push_back(PATTERN_DATA_LO);
        values.push_back(word[31:0]);
        addresses.push_back(PATTERN_DATA_HI);
        values.push_back(word[63:32]);
      end
    end
    if (rx) pat_rx_seed[board][k] = lane_seed;
    else    pat_tx_seed[board][k] = lane_seed;
  end
  reg_write_bulk(board, addresses, values, refused);
  if (refused != 0)
    fail($sformatf("board %s refused %0d of the host's pattern writes", board_name(board), refused));
endtask

// PATTERN SERVICE
// One process a board runs the longer register sequences for every test, so that a call costs
// one hand-over at its site instead of a copy of the sequence, which Verilator would inline there.
localparam int PAT_READ = 0, PAT_STOP = 1, PAT_WAIT_RX = 2, PAT_LOAD = 3, PAT_QUICK = 4;
int       pat_op [2];
int       pat_args [2][2];
checker_t pat_reading [2];
realtime  pat_took [2];
int       pat_pairs [2][$];
event     pat_go_a, pat_go_b, pat_done_a, pat_done_b;
int       pat_ticket [2] = '{0, 0};
int       pat_serving [2] = '{0, 0};

task automatic pat_run(input int board);
  case (pat_op[board])
    PAT_READ:    pat_read_checker_body(board, pat_args[board][0], pat_reading[board]);
    PAT_STOP:    pat_stop_body(board, pat_args[board][0], pat_took[board]);
    PAT_WAIT_RX: pat_wait_rx_done_body(board, pat_args[board][0]);
    PAT_QUICK:   pat_load_quick_body(board, pat_args[board][0][0], pat_args[board][1], pat_pairs[board]);
    default:     pat_load_board_body(board, pat_args[board][0][0], pat_args[board][1]);
  endcase
endtask

initial forever begin
  @(pat_go_a);
  pat_run(A);
  -> pat_done_a;
end

initial forever begin
  @(pat_go_b);
  pat_run(B);
  -> pat_done_b;
end

task automatic pat_service(input int board, input int op, input int arg0, input int arg1 = 0,
                           input int pairs [$] = '{});
  int ticket = pat_ticket[board];
  pat_ticket[board]++;
  while (pat_serving[board] != ticket) #(10);
  pat_pairs[board] = pairs;
  pat_op[board] = op;
  pat_args[board] = '{arg0, arg1};
  if (board == A) begin
    -> pat_go_a;
    @(pat_done_a);
  end else begin
    -> pat_go_b;
    @(pat_done_b);
  end
  pat_serving[board]++;
endtask

task automatic pat_read_checker(input int board, input int lane, output checker_t c);
  pat_service(board, PAT_READ, lane);
  c = pat_reading[board];
endtask

task automatic pat_stop(input int board, input int timeout_us, output realtime took);
  pat_service(board, PAT_STOP, timeout_us);
  took = pat_took[board];
endtask

task automatic pat_wait_rx_done(input int board, input int timeout_us);
  pat_service(board, PAT_WAIT_RX, timeout_us);
endtask

task automatic pat_load_board(input int board, input bit rx, input int seed);
  pat_service(board, PAT_LOAD, rx, seed);
endtask

task automatic pat_load_quick(input int board, input bit rx, input int seed, input int pair_starts [$]);
  pat_service(board, PAT_QUICK, rx, seed, pair_starts);
endtask

function automatic string checker_text(input checker_t c);
  return $sformatf("periods=%0d misrouted=%0d bytes=%0d differ=%0d missing=%0d first=%s", c.periods,
                   c.misrouted, c.bytes, c.differ, c.missing,
                   c.first_index[31] ? $sformatf("%0d:%016h", c.first_index[8:0], c.first_xor) : "none");
endfunction

// A clean checked session: every block of every period compared and equal.
function automatic bit checker_clean(input checker_t c, input int min_periods);
  return c.periods >= 32'(min_periods) && c.misrouted == 0 && c.differ == 0 && c.missing == 0 &&
         c.bytes == 48'(c.periods) * 63 * 8 && !c.first_index[31];
endfunction

// MODEL LINES
// The sender's TX patterns and the receiver's checker patterns and names.
task automatic pat_expect_patterns(input int sender);
  int receiver = 1 - sender;
  int direction = sender == A ? A_TO_B : B_TO_A;
  for (int k = 0; k < 8; k++)
    expect_line(direction, $sformatf("pattern tx lane=%0d seed=%0d", k, pat_tx_seed[sender][k]));
  for (int p = 0; p < 8; p++)
    expect_line(direction, $sformatf("pattern rx lane=%0d seed=%0d name=%0d", p, pat_rx_seed[receiver][p],
                                     pat_rx_name[receiver][p]));
endtask

task automatic pat_expect_checker(input int direction, input int lane, input checker_t c,
                                  input string extra = "");
  expect_line(direction, $sformatf("checker lane=%0d %s%s", lane, checker_text(c),
                                   extra == "" ? "" : {" ", extra}));
endtask

// The flips that a cable made while capturing, for the model to put back.
task automatic pat_expect_flips(input int direction);
  if (direction == A_TO_B)
    foreach (cable_ab.flip_index_log[i])
      expect_line(direction, $sformatf("flip lane=%0d bit=%0d", cable_ab.flip_lane_log[i],
                                       cable_ab.flip_index_log[i]));
  else
    foreach (cable_ba.flip_index_log[i])
      expect_line(direction, $sformatf("flip lane=%0d bit=%0d", cable_ba.flip_lane_log[i],
                                       cable_ba.flip_index_log[i]));
endtask

// PEER ACCESS
task automatic peer_reg_write(input int board, input logic [11:0] address, input logic [31:0] data,
                              output bit ok);
  logic [31:0] status;
  realtime     limit = $realtime + 1_200_000.0;
  reg_write(board, 12'h060, {20'd0, address});
  reg_write(board, 12'h061, data);
  reg_write(board, 12'h062, 32'd0);
  do begin
    reg_read(board, 12'h063, status);
  end while (!status[1] && !status[2] && $realtime < limit);
  ok = status[1] && !status[2];
  reg_write(board, 12'h063, 32'h6);
endtask

// COUNTERS THAT A SESSION MUST NOT MOVE
typedef logic [31:0] counter_set_t [2][5];

task automatic pat_counters(output counter_set_t values);
  logic [11:0] addresses [5] = '{REG_BOND_LOSSES, REG_MALFORMED, REG_DROPPED, REG_TX_RESTARTS, REG_TIMEOUTS};
  for (int b = 0; b < 2; b++)
    for (int k = 0; k < 5; k++)
      reg_read(b, addresses[k], values[b][k]);
endtask

function automatic void pat_counters_unchanged(input counter_set_t first, input counter_set_t last,
                                               input int which [$], input string what);
  string names [5] = '{"bond losses", "malformed frames", "dropped frames", "TX restarts", "timeouts"};
  for (int b = 0; b < 2; b++)
    foreach (which[i])
      if (last[b][which[i]] != first[b][which[i]])
        fail($sformatf("%s: board %s counted %0d %s", what, board_name(b),
                       last[b][which[i]] - first[b][which[i]], names[which[i]]));
endfunction

localparam int CNT_BOND_LOSSES = 0, CNT_MALFORMED = 1, CNT_DROPPED = 2, CNT_TX_RESTARTS = 3,
               CNT_TIMEOUTS = 4;

// The cable as on the board: reversed, one lane of each direction at 32 blocks of skew and one
// at none, the others anywhere between.
task automatic pat_cable();
  int far = $urandom_range(7);
  int near = (far + 1 + $urandom_range(6)) % 8;
  cable_ab.set_reversed();
  cable_ba.set_reversed();
  for (int p = 0; p < 8; p++) begin
    int blocks = p == far ? 32 : p == near ? 0 : $urandom_range(32);
    cable_ab.set_skew_blocks(p, blocks, $urandom_range(65));
    cable_ba.set_skew_blocks(7 - p, blocks, $urandom_range(65));
  end
endtask

// One session from sender to its peer, in its own capture segment: arm every checker of the
// receiver, send at least the given number of flagged periods, stop, read every checker and hand
// the readings to the model. Returns the readings.
task automatic pat_one_way(input int sender, input string suffix, input int periods, output checker_t readings [8]);
  int      receiver = 1 - sender;
  int      direction = sender == A ? A_TO_B : B_TO_A;
  realtime took;
  segment_start(suffix);
  reg_write(receiver, CHECK_CTRL, 32'hFF);
  // two marker periods for the model to lock before the first flagged row
  #(2.5 * PERIOD_NS);
  reg_write(sender, PATTERN_CTRL, 32'd1);
  #((periods + 1) * PERIOD_NS + 2000.0);
  pat_stop(sender, 40, took);
  pat_wait_rx_done(receiver, 40);
  #(2000);
  for (int p = 0; p < 8; p++) begin
    pat_read_checker(receiver, p, readings[p]);
    $display("%s checker of lane %0d: %s", direction_name(direction), p, checker_text(readings[p]));
    pat_expect_checker(direction, p, readings[p]);
  end
  reg_write(receiver, CHECK_CTRL, 32'h00);
  $display("%s: TX lanes of %s inactive %.2f us after the request was cleared", direction_name(direction),
           board_name(sender), took / 1000.0);
  pat_expect_patterns(sender);
  expect_line(direction, $sformatf("option min-pattern-periods=%0d", periods));
  #(PERIOD_NS);
  segment_end();
endtask

// PATTERN TEST PROCESS
// The pattern tests run in a process of their own. Verilator inlines a test into the process
// that calls it, and the one that runs every other test is already the largest function of the
// testbench, so its compile time would grow.
string pat_test_name;
event  pat_test_go, pat_test_done;

task automatic run_pattern_test(input string name);
  pat_test_name = name;
  -> pat_test_go;
  @(pat_test_done);
endtask

initial forever begin
  @(pat_test_go);
  if (pat_test_name == "top_pattern") fork top_pattern(); join
  else if (pat_test_name == "top_pattern_short") fork top_pattern_short(); join
  else if (pat_test_name == "top_pattern_errors") fork top_pattern_errors(); join
  else if (pat_test_name == "top_pattern_lane_loss") fork top_pattern_lane_loss(); join
  else if (pat_test_name == "top_pattern_traffic") fork top_pattern_traffic(); join
  else if (pat_test_name == "top_pattern_race") fork top_pattern_race(); join
  else if (pat_test_name == "top_pattern_misrouted") fork top_pattern_misrouted(); join
  else if (pat_test_name == "top_pattern_link_hold") fork top_pattern_link_hold(); join
  else if (pat_test_name == "top_pattern_cut_frame") fork top_pattern_cut_frame(); join
  else if (pat_test_name == "top_pattern_pins") fork top_pattern_pins(); join
  else fork top_pattern_reset(); join
  -> pat_test_done;
end
