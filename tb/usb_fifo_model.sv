// Behavioural model of the USB FIFO chip in synchronous FIFO mode, with host-side register tasks.
`timescale 1ns / 1ps

module usb_fifo_model #(
  parameter string NAME        = "usb",
  parameter real   HALF_PERIOD = 8.333,   // 60 MHz CLKOUT
  parameter int    RX_CAPACITY = 1024     // bytes the chip takes from the board before TXE# rises
) (
  output logic       clkout,
  inout  wire  [7:0] d,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  localparam real T_CO = 1.0;       // output change after CLKOUT rises

  localparam logic [7:0] ACK = 8'h06;
  localparam logic [7:0] NAK = 8'h15;

  int unsigned errors;
  int unsigned bytes_to_board;
  int unsigned bytes_from_board;
  int          rxf_stall_percent;     // chance of holding RXF# high on a cycle with data
  int          txe_stall_percent;     // chance of holding TXE# high on a cycle with room
  int          reply_timeout_cycles;
  bit          running = 1;  // CLKOUT toggles

  logic [7:0] to_board   [$];
  logic [7:0] from_board [$];

  function automatic void violation(input string text);
    errors++;
    $display("ERROR: %s: %s at %0t", NAME, text, $realtime);
  endfunction

  // CLOCK
  initial begin
    errors = 0;
    rxf_stall_percent = 0;
    txe_stall_percent = 0;
    reply_timeout_cycles = 60_000;
    clkout = 0;
    forever begin
      #(HALF_PERIOD);
      if (running)
        clkout = ~clkout;
    end
  end

  // BUS
  logic [7:0] d_out;
  logic       d_oe;
  assign d = d_oe ? d_out : 'z;

  initial begin
    rxf_n = 1;
    txe_n = 1;
    d_oe = 0;
    d_out = 0;
  end

  // The chip ignores the strobes until the board has driven all three high, so pin values
  // from before the board's reset are not taken as transfers.
  bit board_ready = 0;

  always @(posedge clkout) begin
    bit take;
    bit give;

    if (rd_n === 1'b1 && wr_n === 1'b1 && oe_n === 1'b1)
      board_ready = 1;
    if (!board_ready) begin
      rxf_n <= #(T_CO) 1'b1;
      txe_n <= #(T_CO) 1'b1;
      d_oe  <= #(T_CO) 1'b0;
    end else begin
      if (!rd_n && oe_n)
        violation("RD# low while OE# is high");
      if (!wr_n && !oe_n)
        violation("WR# low while OE# is low, both sides drive D");

      take = !rd_n && !oe_n && !rxf_n;
      give = !wr_n && !txe_n;
      if (take && !d_oe)
        violation("RD# in the first cycle of OE#, the byte was never driven");
      if (take) begin
        void'(to_board.pop_front());
        bytes_to_board++;
      end
      if (give) begin
        if ((^d) === 1'bx)
          violation("unknown byte written");
        from_board.push_back(d);
        bytes_from_board++;
      end

      rxf_n <= #(T_CO) !(to_board.size() > 0 && $urandom_range(99) >= rxf_stall_percent);
      txe_n <= #(T_CO) !(from_board.size() < RX_CAPACITY && $urandom_range(99) >= txe_stall_percent);
      d_oe  <= #(T_CO) !oe_n;
      d_out <= #(T_CO) (to_board.size() > 0) ? to_board[0] : 8'h00;
    end
  end

  // HOST SIDE
  task automatic send(input logic [7:0] value);
    to_board.push_back(value);
  endtask

  task automatic receive(output logic [7:0] value, output bit ok);
    int waited = 0;
    while (from_board.size() == 0 && waited < reply_timeout_cycles) begin
      @(posedge clkout);
      waited++;
    end
    ok = from_board.size() > 0;
    value = ok ? from_board.pop_front() : 8'h00;
  endtask

  task automatic flush_replies();
    from_board.delete();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output bit ok);
    logic [7:0] reply;
    bit         got;
    send(8'h57);
    send(address[7:0]);
    send({4'h0, address[11:8]});
    for (int i = 0; i < 4; i++)
      send(data[8*i +: 8]);
    receive(reply, got);
    if (!got)
      violation($sformatf("no reply to register write of %03h", address));
    else if (reply != ACK && reply != NAK)
      violation($sformatf("reply %02h to register write of %03h", reply, address));
    ok = got && reply == ACK;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    logic [7:0] reply;
    logic [7:0] value;
    bit         got;
    send(8'h52);
    send(address[7:0]);
    send({4'h0, address[11:8]});
    receive(reply, got);
    data = 0;
    ok = 0;
    if (!got) begin
      violation($sformatf("no reply to register read of %03h", address));
      return;
    end
    if (reply != ACK && reply != NAK)
      violation($sformatf("reply %02h to register read of %03h", reply, address));
    for (int i = 0; i < 4; i++) begin
      receive(value, got);
      if (!got) begin
        violation($sformatf("register read of %03h ended after %0d data bytes", address, i));
        return;
      end
      data[8*i +: 8] = value;
    end
    if (reply == NAK && data != 0)
      violation($sformatf("NAK to register read of %03h carries data %08h", address, data));
    ok = reply == ACK;
  endtask

  task automatic domain_reset(input logic [7:0] mask, output bit ok);
    logic [7:0] reply;
    bit         got;
    send(8'h58);
    send(mask);
    receive(reply, got);
    if (!got)
      violation($sformatf("no reply to domain reset %02h", mask));
    else if (reply != ACK)
      violation($sformatf("reply %02h to domain reset %02h", reply, mask));
    ok = got && reply == ACK;
  endtask

endmodule
