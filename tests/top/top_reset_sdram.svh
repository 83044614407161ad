// B's sdram domain reset alone in mid-traffic, with a register read of B sent right after its ACK.
`ifndef TB_NO_PROBES
bit      sdram_reset_watch;
bit      sdram_link_fell;
realtime sdram_reset_end;
realtime sdram_active_rise;
realtime sdram_first_command;
bit      sdram_first_write;
bit      sdram_local_done;
bit      sdram_reset_done;

// B's reset pulse, the command bytes its bridge takes during it, and the domains that went into reset
bit         sdram_pulse_watching;
logic [5:0] sdram_pulse_mask;
int         sdram_pulse_cycles;
int         sdram_pulse_bytes;
logic [5:0] sdram_domains_reset;   // bit order of the reset mask

task automatic sdram_pulse_watch();
  sdram_pulse_mask = 0;
  sdram_pulse_cycles = 0;
  sdram_pulse_bytes = 0;
  sdram_domains_reset = 0;
  while (sdram_pulse_watching) begin
    @(posedge board_b.clk_host);
    if (board_b.domain_reset_req != 6'd0) begin
      sdram_pulse_cycles++;
      sdram_pulse_mask |= board_b.domain_reset_req;
      if (board_b.u_host.rx_pop)
        sdram_pulse_bytes++;
    end
    sdram_domains_reset |= {board_b.rst_sdram, board_b.rst_core, board_b.rst_rx_right, board_b.rst_rx_left,
                            board_b.rst_tx_right, board_b.rst_tx_left};
  end
endtask

task automatic sdram_pulse_start();
  sdram_pulse_watching = 1;
  fork
    sdram_pulse_watch();
  join_none
  #(1);
endtask

// The pulse must carry the sdram bit alone for 64 host cycles, and a later command must have
// been parsed while it ran, or the case did not test what it names.
task automatic sdram_pulse_check(input string what);
  sdram_pulse_watching = 0;
  #(50);
  $display("%s: domain_reset_req %02h for %0d host cycles, %0d command bytes taken during it, domains reset %02h",
           what, sdram_pulse_mask, sdram_pulse_cycles, sdram_pulse_bytes, sdram_domains_reset);
  if (sdram_pulse_mask != 6'h20 || sdram_pulse_cycles != 64)
    fail($sformatf("%s: B pulsed domain_reset_req %02h for %0d host cycles, expected 20 for 64", what,
                   sdram_pulse_mask, sdram_pulse_cycles));
  if (sdram_domains_reset != 6'h20)
    fail($sformatf("%s: B's domains %02h went into reset, expected sdram (20) alone", what, sdram_domains_reset));
  if (sdram_pulse_bytes == 0)
    fail($sformatf("%s: B's bridge took no command byte during the pulse", what));
endtask

task automatic sdram_link_watch();
  sdram_reset_watch = 1;
  sdram_link_fell = 0;
  fork
    begin
      @(negedge board_a.u_subsystem.link_up or negedge board_b.u_subsystem.link_up);
      if (sdram_reset_watch) begin
        sdram_link_fell = 1;
        $display("link_up fell at %0t", $realtime);
      end
    end
  join_none
endtask

// Four channels move 4 KB each from A's 0x0100_0000 + 4 KB i to B's 0x0600_0000 + 4 KB i: A writes
// them, or B reads them. B's sdram is reset 60 us into the traffic (+reset_after_us=N), and B's host
// sends its next command as soon as the reset's ACK is in. +read_gap_ns=2000 holds that command
// until the pulse has ended, to see the pulse check fail.
task automatic sdram_reset_traffic(input bit reads);
  localparam int WRITES = 48;
  localparam logic [31:0] SCRATCH_VALUE = 32'h5C2A_7C11;
  int          initiator = reads ? B : A;
  string       kind = reads ? "read" : "write";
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
  int          read_gap_ns = 0;

  void'($value$plusargs("reset_after_us=%d", reset_after_us));
  void'($value$plusargs("read_gap_ns=%d", read_gap_ns));
  reg_write(B, 12'h001, SCRATCH_VALUE);
  for (int b = 0; b < 2; b++) begin
    reg_read(b, 12'h011, bond_losses[b]);
    reg_read(b, 12'h004, generation[b]);
  end

  // watchers: the link stays up, and the times of the reset end and of the memory port's return
  sdram_link_watch();
  sdram_reset_end = 0;
  sdram_active_rise = 0;
  sdram_first_command = 0;
  sdram_local_done = 0;
  sdram_reset_done = 0;
  fork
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

  // Each channel takes the next transfer as soon as it is free. Transfer i has its own source and
  // destination, so a shifted or swapped payload shows at the check.
  traffic_start = $realtime;
  while ((next < WRITES && !stop) || running[0] >= 0 || running[1] >= 0 || running[2] >= 0 ||
         running[3] >= 0) begin
    #(500);
    for (int ch = 0; ch < 4; ch++) begin
      logic [11:0] base = 12'h040 + 12'(8 * ch);
      if (running[ch] >= 0) begin
        reg_read(initiator, base + 4, value);
        if (value[2:0] == 3'b001)
          continue;
        result[running[ch]] = value[1] && !value[2];
        ended[running[ch]] = value[1] || value[2];
        reg_write(initiator, base + 4, 32'h6);
        running[ch] = -1;
      end
      // stop issuing at the end, but keep going until transfers have followed the memory's return
      stop = sdram_active_rise > 0 && after_rise >= 12;
      if (next < WRITES && !stop) begin
        if (reads) begin
          reg_write(B, base + 0, 32'h0600_0000 + 32'h1000 * next);
          reg_write(B, base + 1, 32'h0100_0000 + 32'h1000 * next);
        end else begin
          reg_write(A, base + 0, 32'h0100_0000 + 32'h1000 * next);
          reg_write(A, base + 1, 32'h0600_0000 + 32'h1000 * next);
        end
        reg_write(initiator, base + 2, 4096);
        go_time[next] = $realtime;
        reg_write(initiator, base + 3, {30'd0, reads, 1'b1});
        if (sdram_active_rise > 0)
          after_rise++;
        running[ch] = next;
        next++;
      end
    end

    // The read right behind the reset's ACK: SCRATCH, or B's channel 1 status while B reads
    if (!reset_sent && $realtime > traffic_start + reset_after_us * 1000.0) begin
      reset_sent = 1;
      fork
        begin
          logic [11:0] address = reads ? 12'h04C : 12'h001;
          logic [31:0] read_value;
          bit          reset_ok, read_ok;
          sdram_pulse_start();
          usb_claim(B);
          $display("resetting B's sdram domain at %0t, then reading %03h", $realtime, address);
          usb_b.domain_reset(8'h20, reset_ok);
          #(read_gap_ns);
          usb_b.reg_read(address, read_value, read_ok);
          usb_release(B);
          if (!reset_ok)
            fail("B refused the sdram reset");
          if (!read_ok)
            fail($sformatf("B answered NAK to the read of %03h right after the sdram reset", address));
          else if (!reads && read_value != SCRATCH_VALUE)
            fail($sformatf("SCRATCH of B reads %08h right after the sdram reset, expected %08h", read_value,
                           SCRATCH_VALUE));
          #(3000);
          sdram_pulse_check($sformatf("sdram reset under %ss, read of %03h after its ACK", kind, address));
          sdram_reset_done = 1;
        end
      join_none
    end

    // B's own first access after the memory port returns, a write from B's SDRAM to A. Under
    // reads, B's channels carry that access already.
    if (!reads && sdram_active_rise > 0 && !local_sent) begin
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
  wait (!reset_sent || sdram_reset_done);
  #(20_000);

  // every good transfer is exact, and every transfer issued after the memory returned is good
  for (int i = 0; i < next; i++) begin
    if (!ended[i]) begin
      fail($sformatf("%s %0d never ended", kind, i));
      continue;
    end
    if (result[i]) begin
      good++;
      check_memory(B, 32'h0600_0000 + 32'h1000 * i, 512, 100 + i, $sformatf("%s %0d reported good", kind, i));
    end else begin
      errors++;
    end
    if (sdram_active_rise > 0 && go_time[i] > sdram_active_rise && !result[i])
      fail($sformatf("%s %0d, issued %.1f us after the memory port returned, ended with an error",
                     kind, i, (go_time[i] - sdram_active_rise) / 1000.0));
  end
  $display("%0d %ss: %0d good, %0d error; first command after the return at %0t (%s)", next, kind, good,
           errors, sdram_first_command, sdram_first_write ? "write" : "read");
  if (sdram_reset_end == 0 || sdram_active_rise == 0)
    fail("the sdram reset or the memory port's return was not seen");
  if (errors == 0)
    fail($sformatf("no %s ended with an error, the reset did not meet the traffic", kind));
  if (after_rise < 8)
    fail($sformatf("only %0d %ss followed the memory port's return", after_rise, kind));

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
endtask

task automatic sdram_reset_fill();
  for (int i = 0; i < 48; i++) begin
    fill_memory(A, 32'h0100_0000 + 32'h1000 * i, 512, 100 + i);
    fill_memory(B, 32'h0600_0000 + 32'h1000 * i, 512, 300 + i);
  end
  fill_memory(B, 32'h0070_0000, 512, 99);
endtask

task automatic top_reset_sdram();
  bit up;

  segment_start("");
  sdram_reset_fill();
  power_up();
  wait_link(2000, up);
  if (!up) begin
    fail("link did not come up both ways");
    segment_end();
    return;
  end
  sdram_reset_traffic(0);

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
