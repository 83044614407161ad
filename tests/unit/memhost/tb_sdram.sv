// Testbench for the SDRAM speed bridge and controller against the SDRAM model.
`timescale 1ns/1ps
module tb_sdram #(
  parameter real CAPTURE_LAG = 2.625,  // capture clock behind clk_sdram, ns (12 PLL steps)
  parameter bit  SLOW_BOARD  = 1'b0    // board delays at their assumed maximum, else minimum
);

  localparam real CORE_PERIOD    = 20.0;
  localparam real SDRAM_PERIOD   = 7.0;
  localparam int  INIT_WAIT      = 300;     // shortened power-up wait, 2.1 us
  localparam int  SLOTS          = 17;      // 16 test rows and the last row of the space
  localparam int  EXP_WORDS      = SLOTS * 4 * 1024;
  localparam int  BEAT_QUEUE     = 1 << 16;

  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_sdram_capture = 1'b0;
  logic rst_core = 1'b1;
  logic rst_sdram = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SDRAM_PERIOD / 2.0) clk_sdram = !clk_sdram;
  always @(clk_sdram) clk_sdram_capture <= #(CAPTURE_LAG) clk_sdram;

  // BOARD DELAYS
  // Assumed figures of the interface timing budget. The clock and command pins leave from I/O
  // registers (2.5 to 3.5 ns to the pad) and fly 1.0 ns. Commands and DQM get 0.6 ns of pin
  // skew and flight difference against the clock, early at the fast corner and late at the
  // slow one. Write data leaves from fabric registers, 1.0 ns later than the commands. Read
  // data flies 1.0 ns and reaches the input register 0.5 to 0.8 ns after the pad; the 0.3 ns
  // setup and hold of that register are added to the slow and taken from the fast figure.
  localparam real CLOCK_DELAY   = SLOW_BOARD ? 4.5 : 3.5;
  localparam real COMMAND_DELAY = SLOW_BOARD ? CLOCK_DELAY + 0.6 : CLOCK_DELAY - 0.6;
  localparam real WRITE_DELAY   = COMMAND_DELAY + 1.0;
  localparam real READ_DELAY    = SLOW_BOARD ? 2.1 : 1.2;

  // MEMORY PORT
  logic        mem_cmd_valid = 1'b0;
  logic        mem_cmd_ready;
  logic        mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [9:0]  mem_cmd_len;
  logic        mem_wdata_valid;
  logic        mem_wdata_ready;
  logic [63:0] mem_wdata;
  logic        mem_wresp_valid;
  logic        mem_wresp_error;
  logic        mem_rdata_valid;
  logic        mem_rdata_ready;
  logic [63:0] mem_rdata;
  logic        mem_rdata_last;
  logic        mem_rdata_error;
  logic        mem_active;

  // FPGA pins
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [63:0] sdram_dq;
  wire  [7:0]  sdram_dqm;

  // SDRAM pins
  logic        part_clk = 1'b0;
  logic        part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n;
  logic [1:0]  part_ba;
  logic [12:0] part_a;
  logic [7:0]  part_dqm;
  wire  [63:0] part_dq;
  logic [63:0] write_at_part = 'z;
  logic [63:0] read_at_fpga = 'z;
  logic [63:0] fpga_drive;

  always @(sdram_clk) part_clk <= #(CLOCK_DELAY) sdram_clk;
  always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or
           sdram_a or sdram_dqm)
    {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_ba, part_a, part_dqm} <=
      #(COMMAND_DELAY)
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  // The two directions of DQ are delayed apart, each from its own driver.
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_drive
    assign fpga_drive[bit_index] = !dut.dq_hiz[bit_index] ? dut.dq_out[bit_index] : 1'bz;
  end

  always @(fpga_drive) write_at_part <= #(WRITE_DELAY) fpga_drive;
  always @(model.dq_drive) read_at_fpga <= #(READ_DELAY) model.dq_drive;

  assign part_dq  = write_at_part;
  assign sdram_dq = read_at_fpga;

  c2c_sdram_bridge #(.INIT_WAIT(INIT_WAIT)) dut (
    .clk_core, .rst_core, .clk_sdram, .rst_sdram, .clk_sdram_capture,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata,
    .mem_wresp_valid, .mem_wresp_error,
    .mem_rdata_valid, .mem_rdata_ready, .mem_rdata, .mem_rdata_last, .mem_rdata_error,
    .mem_active,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm
  );

`ifdef BAD_TRCD
  // Deliberately bad input: one cycle short on ACTIVE to column access
  defparam dut.controller.T_RCD = 2;
`endif

  sdram_model #(.T_INIT(INIT_WAIT * SDRAM_PERIOD - 10.0)) model (
    .clk(part_clk), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n),
    .cas_n(part_cas_n), .we_n(part_we_n), .ba(part_ba), .a(part_a), .dq(part_dq),
    .dqm(part_dqm)
  );

  // RESULTS
  `include "check_results.svh"
  int errors = 0;

  // EXPECTED CONTENTS
  // Slot s stands for one row of every bank; slot 16 is row 8191, the last of the space.
  logic [63:0] expected [EXP_WORDS];
  logic        known    [EXP_WORDS];

  function automatic logic [12:0] slot_row(input int slot);
    return slot == 16 ? 13'd8191 : 13'((slot * 517 + 3) % 8191);
  endfunction

  function automatic int exp_index(input int slot, input int bank, input int column);
    return (slot * 4 + bank) * 1024 + column;
  endfunction

  // CLIENT QUEUES
  logic [63:0] beat_queue [BEAT_QUEUE];
  int          beat_head = 0;
  int          beat_tail = 0;
  logic [63:0] read_queue [BEAT_QUEUE];
  logic        read_last_queue [BEAT_QUEUE];
  logic        read_known_queue [BEAT_QUEUE];
  int          read_head = 0;
  int          read_tail = 0;
  int          writes_issued = 0;
  int          wresp_count = 0;
  int          read_beats = 0;
  int          read_mismatches = 0;
  int          last_mismatches = 0;
  int          op_count = 0;
  int          rdata_stall_percent = 0;
  logic        client_enable = 1'b1;

  // WRITE DATA
  always @(posedge clk_core) begin
    if (mem_wdata_valid && mem_wdata_ready) beat_head = beat_head + 1;
    if (!mem_active || rst_core) beat_head = beat_tail;
    mem_wdata_valid <= client_enable && beat_head != beat_tail;
    mem_wdata       <= beat_queue[beat_head % BEAT_QUEUE];
  end

  // READ DATA
  always @(posedge clk_core) begin
    if (mem_rdata_valid && mem_rdata_ready) begin
      if (read_head == read_tail) begin
        read_mismatches++;
        $display("%0t unexpected read beat", $time);
      end else begin
        if (read_known_queue[read_head % BEAT_QUEUE] &&
            mem_rdata !== read_queue[read_head % BEAT_QUEUE]) begin
          read_mismatches++;
          if (read_mismatches <= 5)
            $display("%0t read mismatch: got %h expected %h", $time, mem_rdata,
                     read_queue[read_head % BEAT_QUEUE]);
        end
        if (mem_rdata_last !== read_last_queue[read_head % BEAT_QUEUE]) last_mismatches++;
        read_head = read_head + 1;
        read_beats++;
      end
    end
    if (!mem_active || rst_core) read_head = read_tail;
    mem_rdata_ready <= ($urandom % 100) >= rdata_stall_percent;
  end

  // WRITE RESPONSES
  always @(posedge clk_core) begin
    if (mem_wresp_valid) wresp_count++;
  end

  // Nothing may move on the port while mem_active is low.
  int inactive_transfers = 0;

  always @(posedge clk_core) begin
    if (!mem_active && (mem_cmd_ready || mem_wdata_ready || mem_rdata_valid || mem_wresp_valid))
      inactive_transfers++;
  end

  // COMMANDS
  logic command_aborted;
  logic keep_order = 1'b1;
  logic read_passed;

  task automatic issue(input logic write, input int slot, input int bank, input int column,
                       input int length);
    logic [24:0] address;
    int          index;
    // The port keeps a client's order only behind a write whose beats have all been taken; a
    // command presented earlier may be served first. This bench is one client, so it waits for
    // those beats as the arbiter makes each client wait.
    while (keep_order && beat_head != beat_tail && mem_active) @(posedge clk_core);
    address = {slot_row(slot), 2'(bank), 10'(column)};
    for (int beat = 0; beat < length; beat++) begin
      index = exp_index(slot, bank, column + beat);
      if (write) begin
        beat_queue[beat_tail % BEAT_QUEUE] = {$urandom, $urandom};
        expected[index] = beat_queue[beat_tail % BEAT_QUEUE];
        known[index] = 1'b1;
        beat_tail = beat_tail + 1;
      end else begin
        read_queue[read_tail % BEAT_QUEUE] = expected[index];
        read_known_queue[read_tail % BEAT_QUEUE] = known[index];
        read_last_queue[read_tail % BEAT_QUEUE] = beat == length - 1;
        read_tail = read_tail + 1;
      end
    end
    if (write) writes_issued++;
    op_count++;
    mem_cmd_valid <= 1'b1;
    mem_cmd_write <= write;
    mem_cmd_addr  <= address;
    mem_cmd_len   <= 10'(length);
    command_aborted = 1'b0;
    do begin
      @(posedge clk_core);
      if (!mem_active) command_aborted = 1'b1;
    end while (!(mem_cmd_valid && mem_cmd_ready) && !command_aborted);
    mem_cmd_valid <= 1'b0;
  endtask

  task automatic random_op(input int max_slot);
    int slot, bank, block, offset, length;
    slot   = $urandom % max_slot;
    bank   = $urandom % 4;
    block  = $urandom % 2;
    offset = $urandom % 512;
    case ($urandom % 4)
      0:       length = 1 + $urandom % 4;
      1:       length = 512 - offset;
      default: length = 1 + $urandom % (512 - offset);
    endcase
    issue($urandom % 2, slot, bank, block * 512 + offset, length);
  endtask

  task automatic random_storm_op();
    int slot, bank, offset, length;
    slot   = 10 + $urandom % 6;
    bank   = $urandom % 4;
    offset = $urandom % 512;
    length = 1 + $urandom % (512 - offset);
    issue($urandom % 2, slot, bank, ($urandom % 2) * 512 + offset, length);
  endtask

  task automatic drain(input int limit_cycles);
    int cycles;
    cycles = 0;
    while ((read_head != read_tail || beat_head != beat_tail || wresp_count != writes_issued)
           && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  task automatic forget_range(input int slot, input int bank, input int column, input int length);
    for (int beat = 0; beat < length; beat++) known[exp_index(slot, bank, column + beat)] = 1'b0;
  endtask

  // EFFICIENCY MONITOR
  int  busy_cycles = 0;
  int  beat_cycles = 0;
  int  window_cycles = 0;
  logic measure = 1'b0;
  real t_first_write, t_last_write, t_first_read, t_last_read;
  int  window_write_beats, window_read_beats;

  always @(posedge clk_core) begin
    if (measure && mem_wdata_valid && mem_wdata_ready) begin
      if (window_write_beats == 0) t_first_write = $realtime;
      t_last_write = $realtime;
      window_write_beats++;
    end
    if (measure && mem_rdata_valid && mem_rdata_ready) begin
      if (window_read_beats == 0) t_first_read = $realtime;
      t_last_read = $realtime;
      window_read_beats++;
    end
  end

  int write_stalls = 0;

  always @(posedge clk_sdram) if (dut.controller.write_stall === 1'b1) write_stalls++;

  always @(posedge clk_sdram) begin
    if (measure && dut.controller.init_done) begin
      window_cycles++;
      if (dut.controller.state != dut.controller.ST_IDLE) busy_cycles++;
      if (dut.controller.state == dut.controller.ST_BURST) beat_cycles++;
    end
  end

  // SEQUENCE
  int   model_errors_before;
  int   refreshes_before;
  int   writes_before, beats_before;
  real  efficiency, write_rate, read_rate;
  int   aborted_ops;
  int   beats_taken;
  int   beat_base;
  int   beats_before_stall;
  int   storm_errors;
  int   storm_hits = 0;
  int   mismatches_before;
  logic storm_done;
  logic saw_inactive;

  initial begin
    for (int i = 0; i < EXP_WORDS; i++) known[i] = 1'b0;
    mem_cmd_write = 1'b0;
    mem_cmd_addr = '0;
    mem_cmd_len = '0;
    repeat (10) @(posedge clk_core);
    rst_sdram = 1'b0;
    rst_core = 1'b0;
    repeat (3) @(posedge clk_core);
    check("no unknown control output after reset",
          (^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                       sdram_a, sdram_dqm, mem_cmd_ready, mem_wdata_ready, mem_rdata_valid,
                       mem_wresp_valid, mem_active}) !== 1'bx);

    // Power-up and the first command in the cycle mem_active rises
    wait (mem_active === 1'b1);
    issue(1'b1, 0, 0, 0, 8);
    issue(1'b0, 0, 0, 0, 8);
    drain(20000);
    check("first access after power-up", read_mismatches == 0 && read_beats == 8 &&
          wresp_count == 1);
    // Every later part waits on accesses that a controller failing its first one may never end
    if ($test$plusargs("quick") || failed != 0) begin
      check("SDRAM model timing checks", model.errors == 0);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // RANDOM TRAFFIC
    refreshes_before = model.refreshes;
    rdata_stall_percent = 30;
    for (int n = 0; n < 400; n++) random_op(16);
    drain(400000);
    check("random 1..512 beats byte-exact", read_mismatches == 0 && last_mismatches == 0 &&
          read_head == read_tail && beat_head == beat_tail);
    check("one write response per write", wresp_count == writes_issued);
    $display("INFO %0d refreshes during random traffic, worst gap %.0f ns",
             model.refreshes - refreshes_before, model.worst_refresh_gap);
    check("refresh under traffic", model.refreshes - refreshes_before > 10 &&
          model.worst_refresh_gap <= 2.0 * 7812.5);
    beats_before_stall = read_beats;

    // READ BACKPRESSURE
    // Four 4 KB reads against a stopped consumer: the controller must hold back once the
    // read FIFO cannot take a whole burst, and nothing may be lost.
    rdata_stall_percent = 100;
    for (int n = 0; n < 4; n++) issue(1'b0, n, n % 4, 0, 512);
    repeat (2000) @(posedge clk_core);
    check("reads held back at a full read FIFO", dut.rdata_wr_level == 11'd512 &&
          read_beats == beats_before_stall);
    rdata_stall_percent = 0;
    drain(100000);
    check("held reads complete exactly", read_mismatches == 0 && read_head == read_tail);

    // LAST 4 KB OF THE SPACE
    rdata_stall_percent = 0;
    issue(1'b1, 16, 3, 512, 512);
    issue(1'b0, 16, 3, 512, 512);
    drain(100000);
    check("4 KB at the last 4 KB of 256 MB", read_mismatches == 0 && read_beats > 0 &&
          model.last_active_row == 13'd8191 && model.last_active_bank == 2'd3);

    // A READ PASSES A WRITE STILL ARRIVING
    // A write whose beats are withheld stays on the core side, and a read presented behind it
    // is served meanwhile. Once its last beat is taken the write lands and is answered.
    drain(100000);
    beats_before  = read_beats;
    writes_before = wresp_count;
    keep_order    = 1'b0;
    client_enable = 1'b0;
    issue(1'b1, 3, 1, 512, 64);
    issue(1'b0, 2, 2, 512, 64);
    repeat (400) @(posedge clk_core);
    read_passed   = read_beats == beats_before + 64 && wresp_count == writes_before;
    client_enable = 1'b1;
    keep_order    = 1'b1;
    issue(1'b0, 3, 1, 512, 64);
    drain(100000);
    check("a read passes a write whose beats are still arriving", read_passed &&
          wresp_count == writes_before + 1 && read_beats == beats_before + 128 &&
          read_mismatches == 0);

    // LINE-RATE MIX
    // Writes and reads of 4 KB alternate with the clients never stalling, as the target's
    // write stream and the initiator's read stream do at full link rate.
    drain(100000);
    beats_before = read_beats;
    writes_before = wresp_count;
    busy_cycles = 0;
    beat_cycles = 0;
    window_cycles = 0;
    window_write_beats = 0;
    window_read_beats = 0;
    measure = 1'b1;
    for (int n = 0; n < 48; n++) issue(n % 2 == 0, n % 16, n % 4, (n / 4) % 2 * 512, 512);
    drain(400000);
    measure = 1'b0;
    efficiency = 100.0 * beat_cycles / busy_cycles;
    write_rate = (window_write_beats - 1) * 64.0 / (t_last_write - t_first_write);
    read_rate  = (window_read_beats - 1) * 64.0 / (t_last_read - t_first_read);
    $display("INFO line-rate mix: %0d beat cycles in %0d busy SDRAM cycles, efficiency %.1f %%",
             beat_cycles, busy_cycles, efficiency);
    $display("INFO line-rate mix: SDRAM bus carries data in %.1f %% of all cycles",
             100.0 * beat_cycles / window_cycles);
    $display("INFO line-rate mix: writes %.2f Gb/s, reads %.2f Gb/s at the core port",
             write_rate, read_rate);
    check("efficiency at least 70 %", efficiency >= 70.0);
    check("line-rate mix data exact", read_mismatches == 0);
    check("2.9 Gb/s each way under the mix", write_rate >= 2.9 && read_rate >= 2.9);

    // SDRAM RESET ALONE MID-WRITE
    // The client stops its beats when mem_active falls and counts the aborted command.
    drain(100000);
    writes_before = wresp_count;
    beat_base = beat_tail;
    fork
      issue(1'b1, 5, 1, 0, 512);
      begin
        wait (beat_head - beat_base >= 200);
        @(posedge clk_sdram);
        beats_taken = beat_head - beat_base;
        rst_sdram <= 1'b1;
        repeat (20) @(posedge clk_sdram);
        rst_sdram <= 1'b0;
      end
    join
    saw_inactive = 1'b0;
    while (!saw_inactive) begin
      @(posedge clk_core);
      if (!mem_active) saw_inactive = 1'b1;
    end
    aborted_ops = 1;
    forget_range(5, 1, 0, 512);
    writes_issued = writes_issued - 1;
    $display("INFO sdram reset: %0d write aborted with %0d of 512 beats taken",
             aborted_ops, beats_taken);
    beat_head = beat_tail;
    wait (mem_active === 1'b1);
    // Command in the first cycle after the reset ends
    issue(1'b1, 6, 2, 0, 512);
    issue(1'b1, 6, 2, 512, 100);
    issue(1'b0, 6, 2, 0, 512);
    issue(1'b0, 6, 2, 512, 100);
    issue(1'b1, 5, 1, 0, 64);
    issue(1'b0, 5, 1, 0, 64);
    drain(200000);
    check("sdram reset: later writes not shifted", read_mismatches == 0 &&
          read_head == read_tail);
    check("sdram reset: no response for the aborted write", wresp_count - writes_before == 3);

    // SDRAM RESET INSIDE A WRITE BURST
    writes_before = wresp_count;
    issue(1'b1, 8, 3, 0, 512);
    wait (dut.controller.state == dut.controller.ST_BURST && dut.controller.burst_write);
    repeat (100) @(posedge clk_sdram);
    rst_sdram <= 1'b1;
    repeat (3) @(posedge clk_sdram);
    rst_sdram <= 1'b0;
    forget_range(8, 3, 0, 512);
    writes_issued = writes_issued - 1;
    wait (mem_active === 1'b0);
    wait (mem_active === 1'b1);
    issue(1'b1, 8, 3, 0, 300);
    issue(1'b0, 8, 3, 0, 300);
    drain(200000);
    check("sdram reset in a write burst: later data exact", read_mismatches == 0 &&
          read_head == read_tail && wresp_count - writes_before == 1);

    // CORE RESET INSIDE A WRITE BURST
    // The write data FIFO goes inactive before the controller hears of it, so the burst must
    // stop on the missing data.
    writes_before = wresp_count;
    write_stalls  = 0;
    issue(1'b1, 9, 0, 512, 512);
    wait (dut.controller.state == dut.controller.ST_BURST && dut.controller.burst_write);
    repeat (50) @(posedge clk_sdram);
    @(posedge clk_core);
    rst_core <= 1'b1;
    @(posedge clk_core);
    rst_core <= 1'b0;
    forget_range(9, 0, 512, 512);
    writes_issued = writes_issued - 1;
    wait (mem_active === 1'b0);
    wait (mem_active === 1'b1);
    issue(1'b1, 9, 0, 512, 200);
    issue(1'b0, 9, 0, 512, 200);
    drain(200000);
    check("core reset in a write burst: later data exact", read_mismatches == 0 &&
          read_head == read_tail && wresp_count - writes_before == 1);
    check("core reset in a write burst: burst stopped on missing data", write_stalls > 0);

    // CORE RESET ALONE MID-READ
    issue(1'b0, 6, 2, 0, 512);
    repeat (40) @(posedge clk_core);
    rst_core <= 1'b1;
    repeat (5) @(posedge clk_core);
    rst_core <= 1'b0;
    read_head = read_tail;
    wait (mem_active === 1'b1);
    issue(1'b1, 7, 0, 256, 256);
    issue(1'b0, 7, 0, 256, 256);
    issue(1'b0, 6, 2, 512, 100);
    drain(200000);
    check("core reset: traffic exact afterwards", read_mismatches == 0 &&
          read_head == read_tail);

    // RESETS AT RANDOM POINTS
    // Each round runs traffic on slots 10 to 15, resets one domain at a random moment,
    // forgets those slots, then writes and reads them back to show nothing stale is left.
    storm_errors = 0;
    for (int round = 0; round < 12; round++) begin
      storm_done = 1'b0;
      fork
        begin
          while (!storm_done) begin
            if (mem_active) random_storm_op();
            else @(posedge clk_core);
          end
        end
        begin
          repeat (200 + $urandom % 3000) @(posedge clk_core);
          if (read_head != read_tail || beat_head != beat_tail || wresp_count != writes_issued)
            storm_hits++;
          if (round % 2 == 0) begin
            @(posedge clk_sdram);
            rst_sdram <= 1'b1;
            repeat (1 + $urandom % 30) @(posedge clk_sdram);
            rst_sdram <= 1'b0;
          end else begin
            @(posedge clk_core);
            rst_core <= 1'b1;
            repeat (1 + $urandom % 10) @(posedge clk_core);
            rst_core <= 1'b0;
          end
          wait (mem_active === 1'b0);
          storm_done = 1'b1;
        end
      join
      wait (mem_active === 1'b0);
      writes_issued = wresp_count;
      for (int slot = 10; slot < 16; slot++)
        for (int bank = 0; bank < 4; bank++) forget_range(slot, bank, 0, 1024);
      wait (mem_active === 1'b1);
      mismatches_before = read_mismatches;
      for (int n = 0; n < 6; n++) begin
        issue(1'b1, 10 + n, n % 4, 512 * (n % 2), 512);
        issue(1'b0, 10 + n, n % 4, 512 * (n % 2), 512);
      end
      drain(200000);
      if (read_mismatches != mismatches_before || read_head != read_tail ||
          wresp_count != writes_issued)
        storm_errors++;
    end
    $display("INFO random resets: %0d of 12 hit commands in flight", storm_hits);
    check("resets at random points leave nothing stale", storm_errors == 0 &&
          read_mismatches == 0 && storm_hits >= 8);

    // TIMING CHECKS IN THE MODEL
    $display("INFO model: %0d commands, %0d data beats, %0d refreshes, %0d pages",
             model.commands, model.data_beats, model.refreshes, model.pages_used);
    check("SDRAM model timing checks", model.errors == 0);
    check("no read error flags", mem_rdata_error !== 1'b1);
    check("port idle while mem_active is low", inactive_transfers == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
