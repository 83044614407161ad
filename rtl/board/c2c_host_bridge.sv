// Host bridge from the synchronous USB FIFO to the core-domain register bus, the memory engine and the board registers.
module c2c_host_bridge (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        clk_core,
  input  logic        rst_core,

  // USB FIFO PINS
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // REGISTER BUS MASTER
  output logic        host_reg_req_valid,
  input  logic        host_reg_req_ready,
  output logic        host_reg_req_write,
  output logic [11:0] host_reg_req_addr,
  output logic        host_reg_req_engine,   // memory engine window 0x8100 to 0x81FF
  output logic [31:0] host_reg_req_wdata,
  input  logic        host_reg_rsp_valid,
  input  logic [31:0] host_reg_rsp_rdata,
  input  logic        host_reg_rsp_error,

  // BOARD REGISTERS, host domain
  output logic        board_req_valid,
  output logic        board_req_write,
  output logic [7:0]  board_req_offset,
  output logic [31:0] board_req_wdata,
  input  logic        board_rsp_valid,
  input  logic [31:0] board_rsp_rdata,
  input  logic        board_rsp_error,

  // DOMAIN RESET REQUESTS
  output logic [5:0]  domain_reset_req
);

  localparam logic [7:0] BYTE_WRITE = 8'h57;
  localparam logic [7:0] BYTE_READ  = 8'h52;
  localparam logic [7:0] BYTE_RESET = 8'h58;
  localparam logic [7:0] BYTE_ACK   = 8'h06;
  localparam logic [7:0] BYTE_NAK   = 8'h15;

  localparam logic [7:0] BOARD_PAGE  = 8'h80;   // addresses 0x8000 to 0x80FF
  localparam logic [7:0] ENGINE_PAGE = 8'h81;   // addresses 0x8100 to 0x81FF, in the core domain

  localparam int RESET_PULSE = 64;
  localparam int REQ_W       = 46;
  localparam int RSP_W       = 33;
  localparam int INPUT_TAPS  = 127;    // DELAYF taps ahead of every input register
  localparam int ISSUE_LIMIT = 1023;   // host cycles for the core crossing, 17 us
  localparam int BYTE_LIMIT  = 8191;   // host cycles after a byte of a command, 136.5 us

  // I/O REGISTERS
  // The chip can change its outputs before CLKOUT has reached our registers. Every input
  // therefore passes the longest fixed DELAYF, so the rising edge still takes the old value.
  (* syn_useioff *) logic [7:0] d_in_q;
  (* syn_useioff *) logic       rxf_n_q;
  (* syn_useioff *) logic       txe_n_q;
  (* syn_useioff *) logic       rd_n_q;
  (* syn_useioff *) logic       wr_n_q;
  (* syn_useioff *) logic       oe_n_q;
  (* syn_useioff *) logic       siwu_n_q;

  // The data output and enable registers stay in the fabric, since an I/O cell of D takes one
  // register and that is the input register. The byte is therefore put on the bus a cycle
  // before WR# falls, so only the I/O registers of the strobes meet the chip's setup edge.
  logic [7:0] d_out_q;
  logic [7:0] d_oe_q;

  // Copy of RD# for the fabric, stored inverted so that synthesis keeps it apart from the
  // I/O register, which can drive nothing but its pad.
  logic       rd_low;

  assign usb_rd_n   = rd_n_q;
  assign usb_wr_n   = wr_n_q;
  assign usb_oe_n   = oe_n_q;
  assign usb_siwu_n = siwu_n_q;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_d
    assign usb_d[bit_index] = d_oe_q[bit_index] ? d_out_q[bit_index] : 1'bz;
  end

  // INPUT DELAYS
  logic [9:0] pins_in;
  logic [9:0] pins_delayed;

  assign pins_in = {usb_txe_n, usb_rxf_n, usb_d};

  // The delays are fixed, so their limit flags are left open
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar pin = 0; pin < 10; pin++) begin : g_input
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (INPUT_TAPS)
    ) delay (
      .A         (pins_in[pin]),
      .LOADN     (1'b1),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (pins_delayed[pin]),
      .CFLAG     ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_host) begin
    d_in_q  <= pins_delayed[7:0];
    rxf_n_q <= pins_delayed[8];
    txe_n_q <= pins_delayed[9];
  end

  // RECEIVED BYTES
  // A byte moved at the edge where RD# and RXF# were both low. RD# is our own register,
  // so its value before the edge is kept beside the sampled RXF# and data.
  logic       rd_was_low;
  logic       byte_valid;
  logic [7:0] rx_fifo [8];
  logic [3:0] rx_head, rx_tail;
  logic [3:0] rx_used;
  logic       rx_pop;
  logic [7:0] rx_byte;
  logic       rx_room;

  assign byte_valid = rd_was_low && !rxf_n_q;
  assign rx_used    = rx_tail - rx_head;
  assign rx_room    = rx_used <= 4'd4;
  assign rx_byte    = rx_fifo[rx_head[2:0]];

  always_ff @(posedge clk_host) begin
    rd_was_low <= rd_low;
    if (byte_valid) rx_fifo[rx_tail[2:0]] <= d_in_q;
    if (rst_host) begin
      rx_head    <= '0;
      rx_tail    <= '0;
      rd_was_low <= 1'b0;
    end else begin
      if (byte_valid) rx_tail <= rx_tail + 4'd1;
      if (rx_pop) rx_head <= rx_head + 4'd1;
    end
  end

  // BUS SEQUENCER
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_OUTPUT_ENABLE,
    BUS_READ,
    BUS_OFFER,
    BUS_HOLD,
    BUS_EVALUATE
  } bus_state_t;

  bus_state_t bus_state;
  logic [7:0] reply [5];
  logic [2:0] reply_count;
  logic [2:0] reply_index;
  logic       reply_start;
  logic       reply_pending;
  logic       reply_done;
  logic       want_read;

  assign want_read = !rxf_n_q && rx_room && !reply_pending && !reply_start;

  // BUS DRIVE
  // The byte and the enable are worked out for the next cycle from the sequencer state. The
  // next byte is loaded as WR# rises, on the guess that TXE# took the last one, and the
  // refused byte is loaded again on the way back to OFFER.
  logic       reply_last;
  logic       drive_next;
  logic [7:0] byte_next;

  assign reply_last = reply_index + 3'd1 == reply_count;

  always_comb begin
    case (bus_state)
      BUS_IDLE:      drive_next = reply_pending;
      BUS_OFFER,
      BUS_HOLD:      drive_next = 1'b1;
      BUS_EVALUATE:  drive_next = txe_n_q || !reply_last;
      default:       drive_next = 1'b0;
    endcase
    if (rst_host) drive_next = 1'b0;
  end

  always_comb begin
    case (bus_state == BUS_HOLD || (bus_state == BUS_EVALUATE && !txe_n_q) ?
          reply_index + 3'd1 : reply_index)
      3'd0:    byte_next = reply[0];
      3'd1:    byte_next = reply[1];
      3'd2:    byte_next = reply[2];
      3'd3:    byte_next = reply[3];
      default: byte_next = reply[4];
    endcase
  end

  always_ff @(posedge clk_host) begin
    d_oe_q  <= {8{drive_next}};
    d_out_q <= byte_next;
  end

  always_ff @(posedge clk_host) begin
    reply_done <= 1'b0;
    if (reply_start) begin
      reply_pending <= 1'b1;
      reply_index   <= '0;
    end

    case (bus_state)
      BUS_IDLE: begin
        if (reply_pending) begin
          bus_state <= BUS_OFFER;
        end else if (want_read) begin
          oe_n_q    <= 1'b0;
          bus_state <= BUS_OUTPUT_ENABLE;
        end
      end

      BUS_OUTPUT_ENABLE, BUS_READ: begin
        if (want_read) begin
          rd_n_q    <= 1'b0;
          rd_low    <= 1'b1;
          bus_state <= BUS_READ;
        end else begin
          rd_n_q    <= 1'b1;
          rd_low    <= 1'b0;
          oe_n_q    <= 1'b1;
          bus_state <= BUS_IDLE;
        end
      end

      // A write is offered for one cycle and judged by TXE# at the edge that took it,
      // so a byte refused there is offered again and never lost or reordered.
      BUS_OFFER: begin
        if (!txe_n_q) begin
          wr_n_q    <= 1'b0;
          bus_state <= BUS_HOLD;
        end
      end

      BUS_HOLD: begin
        wr_n_q    <= 1'b1;
        bus_state <= BUS_EVALUATE;
      end

      BUS_EVALUATE: begin
        if (!txe_n_q) begin
          reply_index <= reply_index + 3'd1;
          if (reply_last) begin
            reply_pending <= 1'b0;
            reply_done    <= 1'b1;
            bus_state  <= BUS_IDLE;
          end else begin
            wr_n_q    <= 1'b0;
            bus_state <= BUS_HOLD;
          end
        end else begin
          bus_state <= BUS_OFFER;
        end
      end

      default: bus_state <= BUS_IDLE;
    endcase

    if (rst_host) begin
      bus_state   <= BUS_IDLE;
      rd_n_q      <= 1'b1;
      rd_low      <= 1'b0;
      wr_n_q      <= 1'b1;
      oe_n_q      <= 1'b1;
      siwu_n_q    <= 1'b1;
      reply_index   <= '0;
      reply_pending <= 1'b0;
      reply_done    <= 1'b0;
    end
  end

  // COMMAND PARSER
  typedef enum logic [2:0] {
    PARSE_COMMAND,
    PARSE_FIELDS,
    PARSE_ISSUE,
    PARSE_WAIT,
    PARSE_BOARD,
    PARSE_REPLY
  } parse_state_t;

  parse_state_t parse_state;
  logic [7:0]   command;
  logic [2:0]   field_index;
  logic [2:0]   field_count;
  logic [15:0]  address;
  logic [31:0]  data;
  logic [5:0]   reset_mask;
  logic [6:0]   reset_timer;
  logic [12:0]  wait_timer;
  logic         core_address;

  logic             req_wr_full, req_wr_active;
  logic             rsp_rd_valid, rsp_rd_active, rsp_pop;
  logic             issue_push;
  logic [RSP_W-1:0] rsp_rd_data;

  assign rx_pop = rx_head != rx_tail &&
                  (parse_state == PARSE_COMMAND || parse_state == PARSE_FIELDS);

  function automatic logic [2:0] fields_of(input logic [7:0] command_byte);
    case (command_byte)
      BYTE_WRITE: return 3'd6;
      BYTE_READ:  return 3'd2;
      BYTE_RESET: return 3'd1;
      default:    return 3'd0;
    endcase
  endfunction

  task automatic set_reply(input logic ok, input logic with_data, input logic [31:0] value);
    reply[0]    <= ok ? BYTE_ACK : BYTE_NAK;
    reply[1]    <= ok ? value[7:0] : 8'h00;
    reply[2]    <= ok ? value[15:8] : 8'h00;
    reply[3]    <= ok ? value[23:16] : 8'h00;
    reply[4]    <= ok ? value[31:24] : 8'h00;
    reply_count <= with_data ? 3'd5 : 3'd1;
    reply_start <= 1'b1;
  endtask

  assign board_req_write  = command == BYTE_WRITE;
  assign board_req_offset = address[7:0];
  assign board_req_wdata  = data;

  // Register bus and memory engine addresses cross into the core domain
  assign core_address = address[15:12] == 4'd0 || address[15:8] == ENGINE_PAGE;
  assign rsp_pop      = parse_state == PARSE_WAIT && rsp_rd_valid;
  assign issue_push   = parse_state == PARSE_ISSUE && command != BYTE_RESET &&
                        core_address && wait_timer != 13'(ISSUE_LIMIT) && !req_wr_full;

  always_ff @(posedge clk_host) begin
    reply_start     <= 1'b0;
    board_req_valid <= 1'b0;
    if (reset_timer != 7'd0) reset_timer <= reset_timer - 7'd1;

    case (parse_state)
      PARSE_COMMAND: begin
        wait_timer <= '0;
        if (rx_pop && fields_of(rx_byte) != 3'd0) begin
          command     <= rx_byte;
          field_index <= '0;
          field_count <= fields_of(rx_byte);
          parse_state <= PARSE_FIELDS;
        end
      end

      PARSE_FIELDS: begin
        if (rx_pop) begin
          case (field_index)
            3'd0:    address[7:0]  <= rx_byte;
            3'd1:    address[15:8] <= rx_byte;
            3'd2:    data[7:0]     <= rx_byte;
            3'd3:    data[15:8]    <= rx_byte;
            3'd4:    data[23:16]   <= rx_byte;
            default: data[31:24]   <= rx_byte;
          endcase
          field_index <= field_index + 3'd1;
          wait_timer  <= '0;
          if (field_index + 3'd1 == field_count) parse_state <= PARSE_ISSUE;
        end else if (wait_timer == 13'(BYTE_LIMIT)) begin
          // The rest of the command never came, so it is dropped without a reply.
          parse_state <= PARSE_COMMAND;
        end else begin
          wait_timer <= wait_timer + 13'd1;
        end
      end

      PARSE_ISSUE: begin
        // The mask is taken only here, since every command's first field byte passes through
        // address. A reset during a running pulse adds its domains and restarts the count, so
        // no domain leaves reset early.
        if (command == BYTE_RESET) begin
          reset_mask  <= address[5:0] | (reset_timer != 7'd0 ? reset_mask : 6'd0);
          reset_timer <= 7'(RESET_PULSE);
          set_reply(1'b1, 1'b0, 32'd0);
          parse_state <= PARSE_REPLY;
        end else if (address[15:8] == BOARD_PAGE) begin
          board_req_valid <= 1'b1;
          parse_state     <= PARSE_BOARD;
        end else if (!core_address || wait_timer == 13'(ISSUE_LIMIT)) begin
          // Out-of-range address, or the core side has stayed in reset for 1024 cycles
          set_reply(1'b0, command == BYTE_READ, 32'd0);
          parse_state <= PARSE_REPLY;
        end else if (issue_push) begin
          parse_state <= PARSE_WAIT;
        end
        wait_timer <= wait_timer + 13'd1;
      end

      PARSE_WAIT: begin
        if (rsp_rd_valid) begin
          set_reply(!rsp_rd_data[32], command == BYTE_READ, rsp_rd_data[31:0]);
          parse_state <= PARSE_REPLY;
        end else if (!rsp_rd_active || !req_wr_active) begin
          // The core side was reset, so this request will never be answered.
          set_reply(1'b0, command == BYTE_READ, 32'd0);
          parse_state <= PARSE_REPLY;
        end
      end

      // The board registers answer every request, a delay operation once it has finished
      PARSE_BOARD: begin
        if (board_rsp_valid) begin
          set_reply(!board_rsp_error, command == BYTE_READ, board_rsp_rdata);
          parse_state <= PARSE_REPLY;
        end
      end

      PARSE_REPLY: begin
        if (reply_done) parse_state <= PARSE_COMMAND;
      end

      default: parse_state <= PARSE_COMMAND;
    endcase

    domain_reset_req <= reset_timer != 7'd0 ? reset_mask : 6'd0;

    if (rst_host) begin
      parse_state      <= PARSE_COMMAND;
      reply_start      <= 1'b0;
      board_req_valid  <= 1'b0;
      reset_timer      <= '0;
      domain_reset_req <= '0;
    end
  end

  // CROSSING
  logic             req_rd_valid, req_rd_active, req_pop;
  logic [REQ_W-1:0] req_rd_data;
  logic             rsp_wr_full, rsp_wr_active, rsp_push;
  /* verilator lint_off UNUSEDSIGNAL */
  // Levels are not needed with one request in flight.
  logic [2:0]       req_wr_level, req_rd_level, rsp_wr_level, rsp_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  c2c_async_fifo #(.WIDTH(REQ_W), .DEPTH_LOG2(2)) request_fifo (
    .wr_clk    (clk_host),
    .wr_rst    (rst_host),
    .wr_en     (issue_push),
    .wr_data   ({command == BYTE_WRITE, address[15:8] == ENGINE_PAGE, address[11:0], data}),
    .wr_full   (req_wr_full),
    .wr_level  (req_wr_level),
    .wr_active (req_wr_active),
    .rd_clk    (clk_core),
    .rd_rst    (rst_core),
    .rd_en     (req_pop),
    .rd_data   (req_rd_data),
    .rd_valid  (req_rd_valid),
    .rd_level  (req_rd_level),
    .rd_active (req_rd_active)
  );

  c2c_async_fifo #(.WIDTH(RSP_W), .DEPTH_LOG2(2)) response_fifo (
    .wr_clk    (clk_core),
    .wr_rst    (rst_core),
    .wr_en     (rsp_push),
    .wr_data   ({host_reg_rsp_error, host_reg_rsp_rdata}),
    .wr_full   (rsp_wr_full),
    .wr_level  (rsp_wr_level),
    .wr_active (rsp_wr_active),
    .rd_clk    (clk_host),
    .rd_rst    (rst_host),
    .rd_en     (rsp_pop),
    .rd_data   (rsp_rd_data),
    .rd_valid  (rsp_rd_valid),
    .rd_level  (rsp_rd_level),
    .rd_active (rsp_rd_active)
  );

  // CORE SIDE
  // A request is copied out of the crossing and held until the register bus takes it. If
  // the host side is reset meanwhile, the transaction still completes on the bus but its
  // response is dropped, so it can never answer a later request.
  logic in_flight;
  logic aborted;

  assign req_pop  = req_rd_valid && !host_reg_req_valid && !in_flight;
  assign rsp_push = host_reg_rsp_valid && in_flight && !aborted && rsp_wr_active && !rsp_wr_full;

  always_ff @(posedge clk_core) begin
    if (req_pop) begin
      host_reg_req_valid  <= 1'b1;
      host_reg_req_write  <= req_rd_data[45];
      host_reg_req_engine <= req_rd_data[44];
      host_reg_req_addr   <= req_rd_data[43:32];
      host_reg_req_wdata  <= req_rd_data[31:0];
      aborted             <= 1'b0;
    end else if (host_reg_req_valid && host_reg_req_ready) begin
      host_reg_req_valid  <= 1'b0;
      in_flight           <= 1'b1;
    end
    if (host_reg_rsp_valid) in_flight <= 1'b0;
    if ((host_reg_req_valid || in_flight) && (!rsp_wr_active || !req_rd_active))
      aborted <= 1'b1;
    if (rst_core) begin
      host_reg_req_valid  <= 1'b0;
      host_reg_req_write  <= 1'b0;
      host_reg_req_engine <= 1'b0;
      host_reg_req_addr   <= '0;
      host_reg_req_wdata  <= '0;
      in_flight           <= 1'b0;
      aborted             <= 1'b0;
    end
  end

endmodule
