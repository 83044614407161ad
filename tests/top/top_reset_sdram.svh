// B's sdram domain reset alone while A writes 4 KB frames into it on four channels.
`ifndef TB_NO_PROBES
bit      sdram_reset_watch;
bit      sdram_link_fell;
realtime sdram_reset_end;
realtime sdram_active_rise;
realtime sdram_first_command;
bit      sdram_first_write;
bit      sdram_local_done;

task automatic top_reset_sdram();
  localparam int WRITES = 48;
  bit          up;
  bit          ok;
  int          next = 0;
  int          running [4] = '{-1, -1, -1, -1};
  realtime     go_time [WRITES];
  bit          result [WRITES];
  bit          ended [WRITES];
  int          good = 0;
  int          errors = 0;
  int          after_rise = 0;
  logic [31:0] value;
  logic [31:0] bond_losses [2];
  logic [31:0] generation [2];
  bit          reset_sent = 0;
  bit          local_sent = 0;
  bit          stop = 0;
  realtime     traffic_start;
  int          reset_after_us = 60;

  segment_start("");
  void'($value$plusargs("reset_after_us=%d", reset_after_us));
  for (int i = 0; i < WRITES; i++) begin
    fill_memory(A, 32'h0100_0000 + 32'h1000 * i, 512, 100 + i);
    fill_memory(B, 32'h0600_0000 + 32'h1000 * i, 512, 300 + i);
  end
  fill_memory(B, 32'h0070_0000, 512, 99);
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h011, bond_losses[b]);
    reg_read(b, 12'h004, generation[b]);
  end

  // watchers: the link stays up, and the times of the reset end and of the memory port's return
  sdram_reset_watch = 1;
  sdram_link_fell = 0;
  sdram_reset_end = 0;
  sdram_active_rise = 0;
  sdram_first_command = 0;
  sdram_local_done = 0;
  fork
    begin
      @(negedge board_a.u_subsystem.link_up or negedge board_b.u_subsystem.link_up);
      if (sdram_reset_watch) begin
        sdram_link_fell = 1;
        $display("link_up fell at %0t", $realtime);
      end
    end
    begin
      @(posedge board_b.rst_sdram);
      @(negedge board_b.rst_sdram);
      sdram_reset_end = $realtime;
      @(posedge board_b.u_subsystem.mem_active);
      sdram_active_rise = $realtime;
      forever begin
        @(posedge board_b.u_subsystem.clk_core);
        if (board_b.u_subsystem.mem_cmd_valid && board_b.u_subsystem.mem_cmd_ready) begin
          sdram_first_command = $realtime;
          sdram_first_write = board_b.u_subsystem.mem_cmd_write;
          break;
        end
      end
    end
  join_none

  // Four channels each take the next write as soon as they are free. Write i goes from its own
  // source to its own destination, so a shifted or swapped payload shows at the check.
  traffic_start = $realtime;
  while ((next < WRITES && !stop) || running[0] >= 0 || running[1] >= 0 || running[2] >= 0 ||
         running[3] >= 0) begin
    #(500);
    for (int ch = 0; ch < 4; ch++) begin
      logic [11:0] base = 12'h040 + 12'(8 * ch);
      if (running[ch] >= 0) begin
        reg_read(A, base + 4, value);
        if (value[2:0] == 3'b001)
          continue;
        result[running[ch]] = value[1] && !value[2];
        ended[running[ch]] = value[1] || value[2];
        reg_write(A, base + 4, 32'h6);
        running[ch] = -1;
      end
      // stop issuing at the end, but keep going until writes have followed the memory's return
      stop = sdram_active_rise > 0 && after_rise >= 12;
      if (next < WRITES && !stop) begin
        reg_write(A, base + 0, 32'h0100_0000 + 32'h1000 * next);
        reg_write(A, base + 1, 32'h0600_0000 + 32'h1000 * next);
        reg_write(A, base + 2, 4096);
        go_time[next] = $realtime;
        reg_write(A, base + 3, 32'h1);
        if (sdram_active_rise > 0)
          after_rise++;
        running[ch] = next;
        next++;
      end
    end

    if (!reset_sent && $realtime > traffic_start + reset_after_us * 1000.0) begin
      reset_sent = 1;
      fork
        begin
          $display("resetting B's sdram domain at %0t", $realtime);
          domain_reset(B, 8'h20);
        end
      join_none
    end

    // B's own first access after the memory port returns, a write from B's SDRAM to A
    if (sdram_active_rise > 0 && !local_sent) begin
      local_sent = 1;
      fork
        begin
          bit local_ok;
          $display("memory port of B active again at %0t, %.1f us after the reset ended",
                   sdram_active_rise, (sdram_active_rise - sdram_reset_end) / 1000.0);
          dma(B, 0, 32'h0070_0000, 32'h0070_0000, 4096, 0, 2000, local_ok);
          if (!local_ok)
            fail("B's first DMA after its memory port returned ended with an error");
          check_memory(A, 32'h0070_0000, 512, 99, "B's first DMA after the sdram reset");
          sdram_local_done = 1;
        end
      join_none
    end
    if ($realtime > go_time[0] + 3_000_000.0) begin
      fail("traffic did not finish within 3 ms");
      break;
    end
  end
  sdram_reset_watch = 0;
  wait (!local_sent || sdram_local_done);
  #(20_000);

  // every good write is exact, and every write issued after the memory returned is good
  for (int i = 0; i < next; i++) begin
    if (!ended[i]) begin
      fail($sformatf("write %0d never ended", i));
      continue;
    end
    if (result[i]) begin
      good++;
      check_memory(B, 32'h0600_0000 + 32'h1000 * i, 512, 100 + i, $sformatf("write %0d reported good", i));
    end else begin
      errors++;
    end
    if (sdram_active_rise > 0 && go_time[i] > sdram_active_rise && !result[i])
      fail($sformatf("write %0d, issued %.1f us after the memory port returned, ended with an error",
                     i, (go_time[i] - sdram_active_rise) / 1000.0));
  end
  $display("%0d writes: %0d good, %0d error; first command after the return at %0t (%s)", next, good,
           errors, sdram_first_command, sdram_first_write ? "write" : "read");
  if (sdram_reset_end == 0 || sdram_active_rise == 0)
    fail("the sdram reset or the memory port's return was not seen");
  if (errors == 0)
    fail("no write ended with an error, the reset did not meet the traffic");
  if (after_rise < 8)
    fail($sformatf("only %0d writes followed the memory port's return", after_rise));

  // the link stayed up through it
  if (sdram_link_fell)
    fail("link_up fell during the sdram reset");
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h011, value);
    if (value != bond_losses[b])
      fail($sformatf("board %s counted %0d bond losses", board_name(b), value - bond_losses[b]));
    reg_read(b, 12'h004, value);
    if (value != generation[b])
      fail($sformatf("board %s generation moved from %0d to %0d", board_name(b), generation[b], value));
  end

  // no request frame is replayed after the reset
  #(15_000);
  for (int d = 0; d < 2; d++)
    expect_line(d, "option duplicates=0 truncated=any malformed=any errors=any");
  segment_end();
endtask
`else
task automatic top_reset_sdram();
  fail("top_reset_sdram watches signals inside the image, which a netlist build does not have");
endtask
`endif
