// Shared constants and field layouts of the chip-to-chip link.
package c2c_pkg;

  // Every unit imports the whole package and uses a part of it.
  /* verilator lint_off UNUSEDPARAM */

  // LINK SHAPE
  localparam int LANES        = 8;
  localparam int BLOCK_BITS   = 66;
  localparam int LANE_FIFO_W  = 72;
  localparam int MARKER_ROWS  = 64;      // a marker row every 64 rows
  localparam int MAX_SKEW     = 32;      // blocks
  localparam int TX_FILL_ROWS = 8;       // row written only while every TX FIFO holds fewer
  localparam int TX_START_FILL = 4;

  // SYNC HEADERS, blk[0] first on the wire
  localparam logic [1:0] SYNC_DATA = 2'b10;  // wire order 01
  localparam logic [1:0] SYNC_CTRL = 2'b01;  // wire order 10

  // CONTROL BLOCK TYPES
  localparam logic [7:0] TYPE_IDLE   = 8'h1E;
  localparam logic [7:0] TYPE_START  = 8'h78;
  localparam logic [7:0] TYPE_END    = 8'h87;
  localparam logic [7:0] TYPE_MARKER = 8'h4B;

  localparam logic [19:0] MARKER_SIG = 20'hC2C5A;
  localparam logic [55:0] ABORT_BODY = '1;   // END body that aborts the frame

  // RX LANE FIFO FLAGS
  localparam int RXF_SYNC_BAD  = 66;
  localparam int RXF_MARKER_OK = 67;
  localparam int RXF_QUALIFIED = 68;

  // LOCK AND QUALIFICATION
  localparam int LOCK_GOOD_HEADERS = 64;
  localparam int LOCK_LOSS_BAD     = 16;   // invalid headers within 64 blocks
  localparam int BAD_RUN_LOSS      = 4;    // invalid headers in a row on a qualified lane

  // FRAME HEADER CLASSES AND COMMANDS
  localparam logic [1:0] CLS_MEM_REQ = 2'd0;
  localparam logic [1:0] CLS_MEM_RSP = 2'd1;
  localparam logic [1:0] CLS_CTL_REQ = 2'd2;
  localparam logic [1:0] CLS_CTL_RSP = 2'd3;

  localparam logic [3:0] CMD_WRITE        = 4'd0;
  localparam logic [3:0] CMD_READ         = 4'd1;
  localparam logic [3:0] CMD_WRITE_ACK    = 4'd0;
  localparam logic [3:0] CMD_READ_REPLY   = 4'd1;
  localparam logic [3:0] CMD_REG_WRITE    = 4'd0;
  localparam logic [3:0] CMD_REG_READ     = 4'd1;
  localparam logic [3:0] CMD_REINIT       = 4'd2;
  localparam logic [3:0] CMD_SNAPSHOT     = 4'd3;
  localparam logic [3:0] CMD_REMOTE_RESET = 4'd4;

  localparam logic [1:0] ST_OK           = 2'd0;
  localparam logic [1:0] ST_TARGET_ERROR = 2'd1;
  localparam logic [1:0] ST_BAD_REQUEST  = 2'd2;

  localparam int MAX_BEATS    = 512;
  localparam int MEM_TAGS     = 8;
  localparam logic [3:0] CTL_TAG = 4'd8;
  localparam int TX_SLOTS     = MEM_TAGS + 1;   // every write tag and one frame being staged
  localparam int TIMEOUT_RESET = 50_000;   // core cycles, 1 ms
  localparam int MEM_WORD_ADDR_W = 25;     // 256 MB of 64-bit words

  typedef struct packed {
    logic [31:0] addr;     // byte address, or control data
    logic [11:0] length;   // beats, or register word address
    logic [7:0]  gen;
    logic [3:0]  tag;
    logic [1:0]  status;
    logic [3:0]  cmd;
    logic [1:0]  cls;
  } frame_hdr_t;

  // REGISTER MAP, word addresses
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_SCRATCH     = 12'h001;
  localparam logic [11:0] REG_LINK_STATUS = 12'h002;
  localparam logic [11:0] REG_LINK_CTRL   = 12'h003;
  localparam logic [11:0] REG_GENERATION  = 12'h004;
  localparam logic [11:0] REG_TIMEOUT     = 12'h005;
  localparam logic [11:0] REG_LANE_MAP    = 12'h006;
  localparam logic [11:0] REG_COUNTERS    = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT    = 12'h020;
  localparam logic [11:0] REG_DMA_BASE    = 12'h040;   // + 8 * channel
  localparam logic [11:0] REG_CTL_ADDR    = 12'h060;
  localparam logic [11:0] REG_CTL_WDATA   = 12'h061;
  localparam logic [11:0] REG_CTL_CMD     = 12'h062;
  localparam logic [11:0] REG_CTL_STATUS  = 12'h063;
  localparam logic [11:0] REG_CTL_RDATA   = 12'h064;
  localparam logic [11:0] REG_LANE_BASE   = 12'h100;   // + 8 * lane
  localparam logic [11:0] REG_TRACE_BASE  = 12'h180;
  localparam logic [11:0] REG_PATTERN_CTRL    = 12'h200;
  localparam logic [11:0] REG_CHECK_CTRL      = 12'h201;
  localparam logic [11:0] REG_CHECK_NAMES     = 12'h202;
  localparam logic [11:0] REG_PATTERN_ADDR    = 12'h203;
  localparam logic [11:0] REG_PATTERN_DATA_LO = 12'h204;
  localparam logic [11:0] REG_PATTERN_DATA_HI = 12'h205;
  localparam logic [11:0] REG_CHECK_BASE      = 12'h280;   // + 16 * receive lane
  localparam logic [31:0] ID_VALUE        = 32'hC2C0_0100;

  localparam int CNT_BOND_UP       = 0;
  localparam int CNT_BOND_LOSS     = 1;
  localparam int CNT_MALFORMED     = 2;
  localparam int CNT_DROPPED       = 3;
  localparam int CNT_TX_RESTART    = 4;
  localparam int CNT_TIMEOUT       = 5;
  localparam int CNT_ECC_CORRECTED = 6;
  localparam int CNT_ECC_FATAL     = 7;
  localparam int CNT_STALE_RSP     = 8;
  localparam int CNT_FRAMES_SENT   = 9;
  localparam int CNT_FRAMES_RCVD   = 10;
  localparam int CNT_PEER_BOND_CHG = 11;
  localparam int COUNTERS          = 12;

  // PAYLOAD CHECKER
  localparam int PATTERN_WORDS = 512;     // RAM depth, of which 504 words are used

  // One copy of a checker's counters, as it crosses into core
  typedef struct packed {
    logic        first_valid;
    logic [8:0]  first_index;
    logic [63:0] first_xor;
    logic [31:0] periods;
    logic [31:0] misrouted;
    logic [31:0] missing;
    logic [31:0] differ;
    logic [47:0] bytes;
  } check_counts_t;

  // BLOCK BUILDERS
  function automatic logic [65:0] ctrl_block(input logic [7:0] block_type, input logic [55:0] body);
    return {body, block_type, SYNC_CTRL};
  endfunction

  function automatic logic [65:0] data_block(input logic [63:0] payload);
    return {payload, SYNC_DATA};
  endfunction

  function automatic logic [65:0] idle_block(input logic rx_bond);
    return ctrl_block(TYPE_IDLE, {54'd0, ~rx_bond, rx_bond});
  endfunction

  function automatic logic [65:0] marker_block(input logic [2:0] name, input logic [2:0] seq,
                                               input logic rx_bond, input logic pattern);
    logic [7:0] info;
    info = {rx_bond, seq, pattern, name};
    return ctrl_block(TYPE_MARKER, {~MARKER_SIG, MARKER_SIG, ~info, info});
  endfunction

  function automatic logic marker_valid(input logic [65:0] blk);
    logic [63:0] pl;
    pl = blk[65:2];
    return blk[1:0] == SYNC_CTRL && pl[7:0] == TYPE_MARKER &&
           pl[23:16] == ~pl[15:8] && pl[43:24] == MARKER_SIG && pl[63:44] == ~MARKER_SIG;
  endfunction

  function automatic logic ctrl_block_valid(input logic [65:0] blk);
    logic [63:0] pl;
    pl = blk[65:2];
    case (pl[7:0])
      TYPE_IDLE:   return pl[9] == ~pl[8] && pl[63:10] == '0;
      TYPE_START:  return pl[63:8] == '0;
      TYPE_END:    return pl[63:8] == '0 || pl[63:8] == ABORT_BODY;
      TYPE_MARKER: return marker_valid(blk);
      default:     return 1'b0;
    endcase
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
