// Behavioural ECP5 input delay line with a dynamic tap counter.
`timescale 1ps / 1ps
// Simulation model only: procedural style and unused vendor parameters are intended
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0,
  parameter int    STEP_PS   = 25,    // model only: assumed tap delay
  parameter int    SETUP_PS  = 1000   // model only: DIRECTION settling before a rising MOVE
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  initial if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF model supports USER_DEFINED only");

  // TAP DELAY, +delayf_step_ps=N for every instance
  int step_ps = STEP_PS;

  initial if (!$value$plusargs("delayf_step_ps=%d", step_ps)) step_ps = STEP_PS;

  // DIRECTION AS THE DELAY LINE SEES IT
  // A DIRECTION change less than SETUP_PS before MOVE rises is not yet seen, so a controller
  // that changes both in one cycle steps the old way, as over a long untimed route. A change
  // in the very time step of MOVE counts as too late whichever process runs first.
  logic    direction_seen = 1'b0;
  logic    direction_before = 1'b0;
  logic    direction_after = 1'b0;
  realtime direction_time = 0.0;

  always @(DIRECTION) begin
    direction_before = direction_after;
    direction_after  = DIRECTION;
    direction_time   = $realtime;
    direction_seen   = 1'b1;
  end

  function automatic logic direction_now();
    if (!direction_seen)                        return DIRECTION;
    if (DIRECTION !== direction_after)          return direction_after;
    if ($realtime - direction_time < SETUP_PS)  return direction_before;
    return DIRECTION;
  endfunction

  // LOADN low returns to DEL_VALUE. A rising MOVE steps one tap, DIRECTION 0 adding delay.
  // CFLAG is set by a step refused at 0 or 127 and cleared by an accepted step or a load.
  int   taps = DEL_VALUE;
  logic move_seen = 1'b0;
  logic flag = 1'b0;
  logic less;

  always @(LOADN or MOVE) begin
    less = direction_now();
    if (!LOADN) begin
      taps  = DEL_VALUE;
      flag = 1'b0;
    end else if (MOVE && !move_seen) begin
      if (!less) begin
        flag = taps == 127;
        if (taps < 127) taps++;
      end else begin
        flag = taps == 0;
        if (taps > 0) taps--;
      end
    end
    move_seen = MOVE;
  end

  assign CFLAG = flag;

  // Transport delay, so every edge is kept however short the pulse. Edges wait in a queue
  // because an intra-assignment delay holds up the next edge in some simulators.
  localparam int SLOTS = 64;
  realtime due [SLOTS];
  logic    level [SLOTS];
  int      head = 0;
  int      tail = 0;
  logic    delayed = 1'b0;

  always @(A) begin
    due[tail % SLOTS] = $realtime + taps * step_ps;
    level[tail % SLOTS] = A;
    tail++;
  end

  initial begin
    forever begin
      wait (head != tail);
      if (due[head % SLOTS] > $realtime) #(due[head % SLOTS] - $realtime);
      delayed = level[head % SLOTS];
      head++;
    end
  end

  assign Z = delayed;

endmodule
