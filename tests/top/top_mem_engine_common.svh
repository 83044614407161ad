// Memory engine and traffic meter through the board's host port, and the backdoor fill and compare with its pattern word.

// BOARD REGISTERS
localparam logic [15:0] MEM_CTRL         = 16'h8100;
localparam logic [15:0] MEM_STATUS       = 16'h8101;
localparam logic [15:0] MEM_ADDR         = 16'h8102;
localparam logic [15:0] MEM_LENGTH       = 16'h8103;
localparam logic [15:0] MEM_SEED         = 16'h8104;
localparam logic [15:0] MEM_BASE         = 16'h8105;
localparam logic [15:0] MEM_DATA_LO      = 16'h8106;
localparam logic [15:0] MEM_DATA_HI      = 16'h8107;
localparam logic [15:0] MEM_WORDS        = 16'h8108;
localparam logic [15:0] MEM_DIFF_BYTES   = 16'h8109;
localparam logic [15:0] MEM_FIRST_ADDR   = 16'h810A;
localparam logic [15:0] MEM_FIRST_XOR_LO = 16'h810B;
localparam logic [15:0] MEM_FIRST_XOR_HI = 16'h810C;
localparam logic [15:0] METER_SNAPSHOT   = 16'h8110;
localparam logic [15:0] METER_WRITE_LO   = 16'h8112;
localparam logic [15:0] METER_READ_LO    = 16'h8114;
localparam logic [15:0] METER_CYCLES_LO  = 16'h8116;

localparam logic [2:0] MEM_FILL = 3'd1, MEM_CHECK = 3'd2, MEM_READ_WORD = 3'd3, MEM_WRITE_WORD = 3'd4;
localparam int MEM_CAUSE_RANGE = 1, MEM_CAUSE_ALIGN = 2, MEM_CAUSE_SDRAM = 3, MEM_CAUSE_CODE = 4;
localparam logic [7:0] RESET_CORE = 8'h10, RESET_SDRAM = 8'h20;

typedef struct {
  bit          accepted;    // every parameter write and the MEM_CTRL write answered ACK
  bit          finished;    // busy cleared within the limit
  logic [31:0] status;
  logic [31:0] words;
  logic [31:0] differ;
  logic [31:0] first;
  logic [63:0] first_xor;
  logic [63:0] data;
  realtime     took;
} mem_result_t;

function automatic string mem_text(input mem_result_t r);
  return $sformatf("status %03h (done %0d, error %0d, cause %0d), %0d words, %0d bytes differ, first %s", r.status,
                   r.status[1], r.status[2], r.status[6:4], r.words, r.differ,
                   r.first[31] ? $sformatf("%08h xor %016h", r.first[27:0], r.first_xor) : "none");
endfunction

function automatic bit mem_good(input mem_result_t r);
  return r.accepted && r.finished && r.status[1] && !r.status[2];
endfunction

// ENGINE OPERATIONS
// Parameters and MEM_CTRL go in one batch of writes, as a host would send them.
task automatic mem_start(input int board, input logic [2:0] operation, input logic [31:0] address,
                         input logic [31:0] length, input logic [31:0] seed, input logic [31:0] base,
                         input logic [63:0] data, output bit accepted);
  logic [15:0] addresses [7] = '{MEM_ADDR, MEM_LENGTH, MEM_SEED, MEM_BASE, MEM_DATA_LO, MEM_DATA_HI, MEM_CTRL};
  logic [31:0] values [7];
  logic [7:0]  bytes [$];
  logic [7:0]  reply [$];
  values = '{address, length, seed, base, data[31:0], data[63:32], {29'd0, operation}};
  foreach (addresses[i]) begin
    bytes.push_back(8'h57);
    bytes.push_back(addresses[i][7:0]);
    bytes.push_back(addresses[i][15:8]);
    for (int k = 0; k < 4; k++)
      bytes.push_back(values[i][8*k +: 8]);
  end
  usb_raw(board, bytes, 7, reply);
  accepted = reply.size() == 7;
  foreach (reply[i])
    accepted &= reply[i] == 8'h06;
endtask

// Poll until busy clears, then read the outcome registers in one go.
task automatic mem_wait(input int board, input int timeout_us, inout mem_result_t r);
  logic [15:0] addresses [$];
  logic [31:0] values [$];
  bit          acks [$];
  realtime     limit = $realtime + timeout_us * 1000.0;
  bit          ack;
  do begin
    #(2000);
    board_read(board, MEM_STATUS, r.status, ack);
  end while ((!ack || r.status[0]) && $realtime < limit);
  r.finished = ack && !r.status[0];
  addresses = '{MEM_STATUS, MEM_WORDS, MEM_DIFF_BYTES, MEM_FIRST_ADDR, MEM_FIRST_XOR_LO, MEM_FIRST_XOR_HI,
                MEM_DATA_LO, MEM_DATA_HI};
  reads_bulk(board, addresses, values, acks);
  r.status = values[0];
  r.words = values[1];
  r.differ = values[2];
  r.first = values[3];
  r.first_xor = {values[5], values[4]};
  r.data = {values[7], values[6]};
  foreach (acks[i])
    r.finished &= acks[i];
endtask

task automatic mem_op(input int board, input logic [2:0] operation, input logic [31:0] address,
                      input logic [31:0] length, input logic [31:0] seed, input logic [31:0] base,
                      input logic [63:0] data, output mem_result_t r);
  realtime start = $realtime;
  r = '{default: 0};
  mem_start(board, operation, address, length, seed, base, data, r.accepted);
  // an operation started before the SDRAM's first initialization waits up to 200 us for it
  if (r.accepted)
    mem_wait(board, 250 + length / 256, r);
  r.took = $realtime - start;
endtask

task automatic mem_fill(input int board, input logic [31:0] address, input logic [31:0] length,
                        input logic [31:0] seed, input logic [31:0] base, input string what);
  mem_result_t r;
  mem_op(board, MEM_FILL, address, length, seed, base, 0, r);
  $display("fill on %s of %0d bytes at %08h, seed %08h base %08h: %s, %.1f us", board_name(board), length, address,
           seed, base, mem_text(r), r.took / 1000.0);
  if (!mem_good(r) || r.words != length / 8)
    fail($sformatf("%s: fill on %s ended with %s", what, board_name(board), mem_text(r)));
endtask

task automatic mem_check(input int board, input logic [31:0] address, input logic [31:0] length,
                         input logic [31:0] seed, input logic [31:0] base, output mem_result_t r);
  mem_op(board, MEM_CHECK, address, length, seed, base, 0, r);
  $display("check on %s of %0d bytes at %08h, seed %08h base %08h: %s, %.1f us", board_name(board), length, address,
           seed, base, mem_text(r), r.took / 1000.0);
endtask

// A check that must find every word equal.
task automatic mem_check_equal(input int board, input logic [31:0] address, input logic [31:0] length,
                               input logic [31:0] seed, input logic [31:0] base, input string what);
  mem_result_t r;
  mem_check(board, address, length, seed, base, r);
  if (!mem_good(r) || r.words != length / 8 || r.differ != 0 || r.first[31])
    fail($sformatf("%s: check on %s ended with %s", what, board_name(board), mem_text(r)));
endtask

// Traffic meter: bytes written, bytes read and core cycles at one snapshot.
task automatic meter_sample(input int board, output longint written, output longint read, output longint cycles);
  logic [15:0] addresses [$];
  logic [31:0] values [$];
  bit          acks [$];
  bit          ok = 1;
  addresses = '{METER_SNAPSHOT, METER_WRITE_LO, METER_WRITE_LO + 16'd1, METER_READ_LO, METER_READ_LO + 16'd1,
                METER_CYCLES_LO, METER_CYCLES_LO + 16'd1};
  reads_bulk(board, addresses, values, acks);
  foreach (acks[i])
    ok &= acks[i];
  if (!ok)
    fail($sformatf("board %s refused a traffic meter read", board_name(board)));
  written = longint'({values[2], values[1]});
  read = longint'({values[4], values[3]});
  cycles = longint'({values[6], values[5]});
endtask

// BACKDOOR
function automatic logic [63:0] engine_word(input logic [31:0] seed, input logic [31:0] base,
                                            input logic [31:0] address);
  return c2c_board_pkg::c2c_mem_pattern_word(seed, base[27:3], address[27:3]);
endfunction

task automatic engine_backdoor_fill(input int board, input logic [31:0] address, input logic [31:0] length,
                                    input logic [31:0] seed, input logic [31:0] base);
  for (logic [31:0] a = address; a < address + length; a += 8)
    if (board == A) sdram_a.poke(a >> 3, engine_word(seed, base, a));
    else            sdram_b.poke(a >> 3, engine_word(seed, base, a));
endtask

// Bytes that differ from the pattern and the address of the first word that differs, with the
// first few bytes shown.
task automatic engine_backdoor_compare(input int board, input logic [31:0] address, input logic [31:0] length,
                                       input logic [31:0] seed, input logic [31:0] base, output longint differ,
                                       output logic [31:0] first, input int show = 4);
  logic [63:0] got, expected;
  differ = 0;
  first = '1;
  for (logic [31:0] a = address; a < address + length; a += 8) begin
    got = board == A ? sdram_a.peek(a >> 3) : sdram_b.peek(a >> 3);
    expected = engine_word(seed, base, a);
    if (got === expected)
      continue;
    if (differ == 0)
      first = a;
    for (int k = 0; k < 8; k++)
      if (got[8*k +: 8] !== expected[8*k +: 8]) begin
        if (differ < show)
          $display("  byte at %08h on %s: %02h, expected %02h", a + k, board_name(board), got[8*k +: 8],
                   expected[8*k +: 8]);
        differ++;
      end
  end
endtask

task automatic engine_backdoor_equal(input int board, input logic [31:0] address, input logic [31:0] length,
                                     input logic [31:0] seed, input logic [31:0] base, input string what);
  longint      differ;
  logic [31:0] first;
  engine_backdoor_compare(board, address, length, seed, base, differ, first);
  $display("backdoor compare on %s of %0d bytes at %08h: %0d bytes differ", board_name(board), length, address,
           differ);
  if (differ != 0)
    fail($sformatf("%s: %0d of %0d bytes on %s differ from the pattern", what, differ, length, board_name(board)));
endtask

task automatic engine_invert_byte(input int board, input logic [31:0] address);
  logic [63:0] word = board == A ? sdram_a.peek(address >> 3) : sdram_b.peek(address >> 3);
  word[8 * address[2:0] +: 8] = ~word[8 * address[2:0] +: 8];
  if (board == A) sdram_a.poke(address >> 3, word);
  else            sdram_b.poke(address >> 3, word);
endtask

// CLAIMS
// Each claim a test makes is printed as it is decided, and counted for the test's last line.
int claims_held = 0;
int claims_failed = 0;

function automatic void claim(input bit held, input string text);
  if (held) begin
    claims_held++;
    $display("held: %s", text);
  end else begin
    claims_failed++;
    fail($sformatf("not held: %s", text));
  end
endfunction

function automatic void claims_summary();
  $display("CLAIMS %s: %0d held, %0d not held", test_name, claims_held, claims_failed);
endfunction
