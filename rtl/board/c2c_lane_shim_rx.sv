// Receive I/O cell of one lane: settable input delay and 1:4 DDR gearing.
module c2c_lane_shim_rx #(
  parameter int DELAY_TAPS = 40   // DELAYF power-up taps
) (
  input  logic       pad,
  input  logic       eclk,       // 200 MHz edge clock of this side
  input  logic       sclk,       // 100 MHz lane clock from the same edge clock
  input  logic       gear_rst,   // held with the side's CLKDIVF reset
  output logic [3:0] rx_bits,    // bit 0 earliest on the wire

  // DELAY CONTROL, host domain
  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic       delay_cflag
);

  logic delayed;
  logic [3:0] gear;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (DELAY_TAPS)
  ) delay (
    .A         (pad),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed),
    .CFLAG     (delay_cflag)
  );

  // Q0 holds the oldest of the four bits
  IDDRX2F gearbox (
    .D       (delayed),
    .SCLK    (sclk),
    .ECLK    (eclk),
    .RST     (gear_rst),
    .ALIGNWD (1'b0),
    .Q0      (gear[0]),
    .Q1      (gear[1]),
    .Q2      (gear[2]),
    .Q3      (gear[3])
  );

  // No word alignment here: the PCS tests all 66 bit offsets at once, so any fixed rotation of
  // the 4-bit groups is absorbed by its header lock.
  always_ff @(posedge sclk) rx_bits <= gear;

endmodule
