// Testbench of the memory path with both clients at full rate: arbiter, speed bridge, controller.
`timescale 1ns/1ps
module tb_mempath;

  localparam real CORE_PERIOD  = 20.0;
  localparam real SDRAM_PERIOD = 7.0;
  localparam int  INIT_WAIT    = 300;
  localparam int  BEATS        = 512;           // one 4 KB frame
  localparam real TARGET_GBPS  = 3.02;          // both sides writing, 4 KB frames

  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_sdram_capture = 1'b0;
  logic rst_core = 1'b1;
  logic rst_sdram = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SDRAM_PERIOD / 2.0) clk_sdram = !clk_sdram;
  always @(clk_sdram) clk_sdram_capture <= #(2.625) clk_sdram;

  // CLIENT PORTS
  logic        tgt_cmd_valid = 1'b0, tgt_cmd_ready, tgt_cmd_write = 1'b0;
  logic [24:0] tgt_cmd_addr = '0;
  logic [9:0]  tgt_cmd_len = '0;
  logic        tgt_wdata_valid = 1'b0, tgt_wdata_ready;
  logic [63:0] tgt_wdata = '0;
  logic        tgt_wresp_valid, tgt_wresp_error;
  logic        tgt_rdata_valid, tgt_rdata_ready, tgt_rdata_last, tgt_rdata_error;
  logic [63:0] tgt_rdata;
  logic        tgt_active;

  logic        ini_cmd_valid = 1'b0, ini_cmd_ready, ini_cmd_write = 1'b0;
  logic [24:0] ini_cmd_addr = '0;
  logic [9:0]  ini_cmd_len = '0;
  logic        ini_wdata_valid = 1'b0, ini_wdata_ready;
  logic [63:0] ini_wdata = '0;
  logic        ini_wresp_valid, ini_wresp_error;
  logic        ini_rdata_valid, ini_rdata_ready, ini_rdata_last, ini_rdata_error;
  logic [63:0] ini_rdata;
  logic        ini_active;

  // MEMORY PORT
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [9:0]  mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [63:0] mem_wdata;
  logic        mem_wresp_valid, mem_wresp_error;
  logic        mem_rdata_valid, mem_rdata_ready, mem_rdata_last, mem_rdata_error;
  logic [63:0] mem_rdata;
  logic        mem_active;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [63:0] sdram_dq;
  wire  [7:0]  sdram_dqm;

  c2c_mem_arbiter arbiter (
    .clk (clk_core), .rst (rst_core),
    .tgt_mem_cmd_valid (tgt_cmd_valid), .tgt_mem_cmd_ready (tgt_cmd_ready),
    .tgt_mem_cmd_write (tgt_cmd_write), .tgt_mem_cmd_addr (tgt_cmd_addr),
    .tgt_mem_cmd_len (tgt_cmd_len), .tgt_mem_wdata_valid (tgt_wdata_valid),
    .tgt_mem_wdata_ready (tgt_wdata_ready), .tgt_mem_wdata (tgt_wdata),
    .tgt_mem_wresp_valid (tgt_wresp_valid), .tgt_mem_wresp_error (tgt_wresp_error),
    .tgt_mem_rdata_valid (tgt_rdata_valid), .tgt_mem_rdata_ready (tgt_rdata_ready),
    .tgt_mem_rdata (tgt_rdata), .tgt_mem_rdata_last (tgt_rdata_last),
    .tgt_mem_rdata_error (tgt_rdata_error), .tgt_mem_active (tgt_active),
    .ini_mem_cmd_valid (ini_cmd_valid), .ini_mem_cmd_ready (ini_cmd_ready),
    .ini_mem_cmd_write (ini_cmd_write), .ini_mem_cmd_addr (ini_cmd_addr),
    .ini_mem_cmd_len (ini_cmd_len), .ini_mem_wdata_valid (ini_wdata_valid),
    .ini_mem_wdata_ready (ini_wdata_ready), .ini_mem_wdata (ini_wdata),
    .ini_mem_wresp_valid (ini_wresp_valid), .ini_mem_wresp_error (ini_wresp_error),
    .ini_mem_rdata_valid (ini_rdata_valid), .ini_mem_rdata_ready (ini_rdata_ready),
    .ini_mem_rdata (ini_rdata), .ini_mem_rdata_last (ini_rdata_last),
    .ini_mem_rdata_error (ini_rdata_error), .ini_mem_active (ini_active),
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata, .mem_wresp_valid, .mem_wresp_error,
    .mem_rdata_valid, .mem_rdata_ready, .mem_rdata, .mem_rdata_last, .mem_rdata_error,
    .mem_active
  );

  c2c_sdram_bridge #(.INIT_WAIT(INIT_WAIT)) bridge (
    .clk_core, .rst_core, .clk_sdram, .rst_sdram, .clk_sdram_capture,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata, .mem_wresp_valid, .mem_wresp_error,
    .mem_rdata_valid, .mem_rdata_ready, .mem_rdata, .mem_rdata_last, .mem_rdata_error,
    .mem_active,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm
  );

  // BOARD
  // Fixed mid-budget delays: the capture window is the subject of tb_sdram.
  logic        part_clk = 1'b0;
  logic        part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n;
  logic [1:0]  part_ba;
  logic [12:0] part_a;
  logic [7:0]  part_dqm;
  wire  [63:0] part_dq;
  logic [63:0] write_at_part = 'z;
  logic [63:0] read_at_fpga = 'z;
  logic [63:0] fpga_drive;

  always @(sdram_clk) part_clk <= #(4.0) sdram_clk;
  always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or
           sdram_a or sdram_dqm)
    {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_ba, part_a, part_dqm} <=
      #(4.0) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_drive
    assign fpga_drive[bit_index] = !bridge.dq_hiz[bit_index] ? bridge.dq_out[bit_index] : 1'bz;
  end

  always @(fpga_drive) write_at_part <= #(5.0) fpga_drive;
  always @(model.dq_drive) read_at_fpga <= #(1.65) model.dq_drive;

  assign part_dq  = write_at_part;
  assign sdram_dq = read_at_fpga;

  sdram_model #(.T_INIT(INIT_WAIT * SDRAM_PERIOD - 10.0)) model (
    .clk(part_clk), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n),
    .cas_n(part_cas_n), .we_n(part_we_n), .ba(part_ba), .a(part_a), .dq(part_dq),
    .dqm(part_dqm)
  );

  // RESULTS
  `include "check_results.svh"

  // DATA PATTERN
  function automatic logic [63:0] pattern(input logic [24:0] word);
    return {7'd0, word, 7'h5a, word} ^ 64'hc3a5_0f1e_9687_2d4b;
  endfunction

  // Target client: the peer's 4 KB writes, each streamed from a full frame slot at the core
  // rate. Commands run up to two frames ahead of their data, as the target's queue allows.
  // Frames go to 16 half-rows of banks 0 to 3 in turn.
  int tgt_commands = 0;
  int tgt_frames = 0;
  int tgt_wresps = 0;
  bit run_clients = 1'b0;

  function automatic logic [24:0] tgt_address(input int frame);
    return 25'((frame % 16) * BEATS) + 25'h10_0000;
  endfunction

  initial begin
    wait (run_clients);
    forever begin
      @(posedge clk_core);
      if (run_clients && tgt_commands - tgt_frames < 2) begin
        tgt_cmd_valid <= 1'b1;
        tgt_cmd_write <= 1'b1;
        tgt_cmd_addr  <= tgt_address(tgt_commands);
        tgt_cmd_len   <= 10'(BEATS);
        do @(posedge clk_core); while (!tgt_cmd_ready);
        tgt_cmd_valid <= 1'b0;
        tgt_commands++;
      end
    end
  end

  initial begin
    wait (run_clients);
    forever begin
      @(posedge clk_core);
      if (tgt_commands > tgt_frames) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          tgt_wdata_valid <= 1'b1;
          tgt_wdata       <= pattern(tgt_address(tgt_frames) + 25'(beat));
          do @(posedge clk_core); while (!tgt_wdata_ready);
        end
        tgt_wdata_valid <= 1'b0;
        tgt_frames++;
      end
    end
  end

  always @(posedge clk_core) if (tgt_wresp_valid) tgt_wresps++;

  // Initiator client: the staging reads of our own outgoing 4 KB write frames, one frame at a
  // time, from a region that the target never writes.
  int ini_frames = 0;
  int ini_mismatches = 0;

  initial begin
    forever begin
      logic [24:0] base;
      wait (run_clients);
      base = 25'((ini_frames % 8) * BEATS) + 25'h20_0000;
      @(posedge clk_core);
      ini_cmd_valid <= 1'b1;
      ini_cmd_write <= 1'b0;
      ini_cmd_addr  <= base;
      ini_cmd_len   <= 10'(BEATS);
      do @(posedge clk_core); while (!ini_cmd_ready);
      ini_cmd_valid <= 1'b0;
      for (int beat = 0; beat < BEATS; beat++) begin
        do @(posedge clk_core); while (!ini_rdata_valid);
        if (ini_rdata !== pattern(base + 25'(beat))) begin
          ini_mismatches++;
          if (ini_mismatches <= 4)
            $display("%0t read mismatch at %h: %h", $time, base + 25'(beat), ini_rdata);
        end
      end
      ini_frames++;
    end
  end

  assign ini_rdata_ready = 1'b1;
  assign tgt_rdata_ready = 1'b1;

  // PORT BEAT COUNTS
  longint write_beats = 0;
  longint read_beats = 0;

  always @(posedge clk_core) begin
    if (mem_wdata_valid && mem_wdata_ready) write_beats++;
    if (mem_rdata_valid && mem_rdata_ready) read_beats++;
  end

  // TAG LIFETIME STEPS
  // The two memory steps of a tag's lifetime (Round trip against the pool): the commit of a
  // peer write, from its first beat at the port to its response, and the staging of our own
  // write frame, from its read command to its last beat.
  localparam real COMMIT_LIMIT_US  = 17.6;
  localparam real STAGING_LIMIT_US = 14.1;

  realtime write_starts [$];
  realtime read_starts [$];
  int      commit_beat = 0;
  int      staging_beat = 0;
  bit      timing_steps = 1'b0;
  real     commit_sum = 0.0, commit_max = 0.0, staging_sum = 0.0, staging_max = 0.0;
  int      commits = 0, stagings = 0;

  always @(posedge clk_core) if (run_clients) begin
    if (tgt_wdata_valid && tgt_wdata_ready) begin
      if (commit_beat == 0) write_starts.push_back($realtime);
      commit_beat = (commit_beat + 1) % BEATS;
    end
    if (tgt_wresp_valid && write_starts.size() > 0) begin
      real step;
      step = ($realtime - write_starts.pop_front()) / 1000.0;
      if (timing_steps) begin
        commits++;
        commit_sum += step;
        if (step > commit_max) commit_max = step;
      end
    end
    if (ini_cmd_valid && ini_cmd_ready) read_starts.push_back($realtime);
    if (ini_rdata_valid && ini_rdata_ready) begin
      staging_beat = (staging_beat + 1) % BEATS;
      if (staging_beat == 0 && read_starts.size() > 0) begin
        real step;
        step = ($realtime - read_starts.pop_front()) / 1000.0;
        if (timing_steps) begin
          stagings++;
          staging_sum += step;
          if (step > staging_max) staging_max = step;
        end
      end
    end
  end

  // FIFO PEAKS
  int write_fifo_peak = 0;
  int command_fifo_peak = 0;

  always @(posedge clk_core) if (run_clients) begin
    if (int'(bridge.wdata_wr_level) > write_fifo_peak) write_fifo_peak = int'(bridge.wdata_wr_level);
    if (int'(bridge.cmd_wr_level) > command_fifo_peak) command_fifo_peak = int'(bridge.cmd_wr_level);
  end

  // PRELOAD
  // The initiator's region is written through the port before the clients start.
  task automatic preload();
    for (int frame = 0; frame < 8; frame++) begin
      logic [24:0] base;
      base = 25'(frame * BEATS) + 25'h20_0000;
      @(posedge clk_core);
      tgt_cmd_valid <= 1'b1;
      tgt_cmd_write <= 1'b1;
      tgt_cmd_addr  <= base;
      tgt_cmd_len   <= 10'(BEATS);
      do @(posedge clk_core); while (!(tgt_cmd_valid && tgt_cmd_ready));
      tgt_cmd_valid <= 1'b0;
      for (int beat = 0; beat < BEATS; beat++) begin
        tgt_wdata_valid <= 1'b1;
        tgt_wdata       <= pattern(base + 25'(beat));
        do @(posedge clk_core); while (!tgt_wdata_ready);
      end
      tgt_wdata_valid <= 1'b0;
    end
    wait (tgt_wresps == 8);
    tgt_wresps = 0;
  endtask

  // OWN ORDER
  // A client's read issued while its own write still sends beats, slowly, must see that write.
  task automatic own_order();
    logic [24:0] base = 25'h30_0000;
    int          mismatches = 0;
    int          beats_seen = 0;
    bit          read_taken = 1'b0;
    fork
      begin
        @(posedge clk_core);
        tgt_cmd_valid <= 1'b1;
        tgt_cmd_write <= 1'b1;
        tgt_cmd_addr  <= base;
        tgt_cmd_len   <= 10'd64;
        do @(posedge clk_core); while (!tgt_cmd_ready);
        tgt_cmd_write <= 1'b0;
        do @(posedge clk_core); while (!tgt_cmd_ready);
        tgt_cmd_valid <= 1'b0;
        read_taken = 1'b1;
      end
      begin
        do @(posedge clk_core); while (!(tgt_cmd_valid && tgt_cmd_ready));
        for (int beat = 0; beat < 64; beat++) begin
          repeat (3) @(posedge clk_core);
          tgt_wdata_valid <= 1'b1;
          tgt_wdata       <= ~pattern(base + 25'(beat));
          do @(posedge clk_core); while (!tgt_wdata_ready);
          tgt_wdata_valid <= 1'b0;
        end
      end
      begin
        while (beats_seen < 64) begin
          @(posedge clk_core);
          if (tgt_rdata_valid) begin
            if (tgt_rdata !== ~pattern(base + 25'(beats_seen))) mismatches++;
            beats_seen++;
          end
        end
      end
    join
    check("a read issued behind its own client's slow write sees that write",
          read_taken && mismatches == 0);
  endtask

  // MAIN
  real    window_ns = 200_000.0;
  longint start_writes, start_reads;
  real    start_time, write_gbps, read_gbps;

  initial begin
    void'($value$plusargs("window_ns=%f", window_ns));
    repeat (4) @(posedge clk_core);
    rst_sdram = 1'b0;
    rst_core = 1'b0;
    wait (mem_active === 1'b1);
    preload();

    run_clients = 1'b1;
    #(30_000);
    start_writes = write_beats;
    start_reads  = read_beats;
    start_time   = $realtime;
    timing_steps = 1'b1;
    #(window_ns);
    timing_steps = 1'b0;
    write_gbps = (write_beats - start_writes) * 64.0 / ($realtime - start_time);
    read_gbps  = (read_beats - start_reads) * 64.0 / ($realtime - start_time);
    $display("INFO window %.0f ns: target writes %.3f Gb/s, initiator reads %.3f Gb/s, %0d and %0d frames",
             window_ns, write_gbps, read_gbps, tgt_frames, ini_frames);
    check($sformatf("target writes at %.2f Gb/s or more beside initiator reads", TARGET_GBPS),
          write_gbps >= TARGET_GBPS);
    check($sformatf("initiator reads at %.2f Gb/s or more beside target writes", TARGET_GBPS),
          read_gbps >= TARGET_GBPS);
    check("staged data exact", ini_mismatches == 0 && ini_frames > 0);
    $display("INFO commit of a 4 KB write %.2f us on average, %.2f us at most, over %0d writes",
             commit_sum / commits, commit_max, commits);
    $display("INFO staging of a 4 KB frame %.2f us on average, %.2f us at most, over %0d frames",
             staging_sum / stagings, staging_max, stagings);
    $display("INFO write data FIFO peak %0d of 1024 beats, command FIFO peak %0d of 16",
             write_fifo_peak, command_fifo_peak);
    check($sformatf("commit within %.1f us and staging within %.1f us", COMMIT_LIMIT_US,
                    STAGING_LIMIT_US),
          commits > 0 && stagings > 0 && commit_max <= COMMIT_LIMIT_US &&
          staging_max <= STAGING_LIMIT_US);

    run_clients = 1'b0;
    wait (tgt_frames == tgt_commands && tgt_wresps == tgt_commands);
    repeat (600) @(posedge clk_core);
    own_order();
    check("sdram model saw no timing error", model.errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(window_ns + 2_000_000.0);
    $display("FAIL watchdog: %0d target and %0d initiator frames", tgt_frames, ini_frames);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
