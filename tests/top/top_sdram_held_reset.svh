`ifndef TB_NO_PROBES
localparam realtime HELD_DEADLINE_NS = 400_000.0;    // from the end of B's power-on
localparam realtime HELD_ERROR_BOUND_NS = 60_000.0;   // deadline to each error seen by the host

// A DMA started and polled to its end, with its last status and the time the host saw it
task automatic held_dma(input int board, input int channel, input logic [31:0] local_address,
                        input logic [31:0] remote_address, input bit read, input int timeout_us,
                        output logic [2:0] status, output realtime ended);
  logic [11:0] base = 12'h040 + 12'(8 * channel);
  logic [31:0] value;
  realtime     limit = $realtime + timeout_us * 1000.0;
  reg_write(board, base + 0, local_address);
  reg_write(board, base + 1, remote_address);
  reg_write(board, base + 2, 4096);
  reg_write(board, base + 3, {30'd0, read, 1'b1});
  do begin
    #(1000);
    reg_read(board, base + 4, value);
  end while (value[2:0] == 3'b001 && $realtime < limit);
  status = value[2:0];
  ended = $realtime;
  reg_write(board, base + 4, 32'h6);
endtask

// Branches of a ?: on string literals are padded to one width, which prints a NUL
function automatic string held_kind(input bit read);
  if (read)
    return "read";
  return "write";
endfunction

function automatic string held_status_text(input logic [2:0] status);
  return status[0] ? "still busy" : status[2] ? "done with error" : status[1] ? "done without error" : "idle";
endfunction

task automatic held_counters(input int board, output logic [2:0][31:0] values);
  reg_read(board, 12'h004, values[0]);   // generation
  reg_read(board, 12'h011, values[1]);   // bond losses
  reg_read(board, 12'h015, values[2]);   // timeouts
endtask

task automatic top_sdram_held_reset();
  localparam logic [31:0] A_SOURCE  = 32'h0100_0000;
  localparam logic [31:0] A_LANDING = 32'h0110_0000;
  localparam logic [31:0] B_REMOTE  = 32'h0300_0000;
  localparam logic [31:0] B_LANDING = 32'h0400_0000;
  localparam logic [31:0] B_ENGINE  = 32'h0500_0000;
  localparam logic [31:0] SEED_A    = 32'h4852_0001;
  localparam logic [31:0] SEED_B    = 32'h4852_0002;
  localparam logic [31:0] SEED_FILL = 32'h4852_0003;

  // request r: board, channel, local address, remote address, read
  int          board_of [6]  = '{A, A, A, A, B, B};
  int          channel_of [6] = '{0, 1, 2, 3, 0, 1};
  logic [31:0] local_of [6] = '{A_SOURCE, A_SOURCE + 32'h1000, A_LANDING, A_LANDING + 32'h1000, B_LANDING,
                                B_LANDING + 32'h1000};
  logic [31:0] remote_of [6] = '{B_REMOTE, B_REMOTE + 32'h1000, B_REMOTE + 32'h2000, B_REMOTE + 32'h3000,
                                 A_SOURCE + 32'h4000, A_SOURCE + 32'h5000};
  bit          read_of [6] = '{0, 0, 1, 1, 1, 0};
  logic [2:0]  status [6];
  realtime     ended [6];
  int          running = 0;

  realtime     por_end = 0;
  realtime     inactive_at = 0;
  realtime     reply_held_at = 0;
  realtime     released_at = 0;
  realtime     active_at = 0;
  int          link_falls = 0;
  bit          watching = 1;
  bit          up;
  bit          ok;
  logic [2:0][31:0] counts_before [2];
  logic [2:0][31:0] counts_after;
  logic [31:0] value;
  mem_result_t fill;
  mem_result_t late;
  longint      differ;
  logic [31:0] first;
  realtime     deadline;
  realtime     start;

  // SDRAM OF B HELD FROM CONFIGURATION
  force board_b.u_reset.sdram_sync.rst_in = 1'b1;
  engine_backdoor_fill(A, A_SOURCE, 32'h6000, SEED_A, A_SOURCE);
  engine_backdoor_fill(A, A_LANDING, 32'h2000, ~SEED_A, A_LANDING);
  engine_backdoor_fill(B, B_REMOTE, 32'h4000, SEED_B, B_REMOTE);
  engine_backdoor_fill(B, B_LANDING, 32'h2000, ~SEED_B, B_LANDING);

  fork
    begin
      @(negedge board_b.por);
      por_end = $realtime;
      @(negedge board_b.sub_mem_active);
      inactive_at = $realtime;
    end
    begin
      wait (board_b.u_subsystem.u_initiator.router_cmd);
      reply_held_at = $realtime;
    end
    while (watching) begin
      @(negedge board_a.u_subsystem.link_up or negedge board_b.u_subsystem.link_up);
      if (watching) begin
        link_falls++;
        $display("link_up fell at %t", $realtime);
      end
    end
  join_none

  rst_n_a = 0;
  rst_n_b = 0;
  #(1000);
  rst_n_a = 1;
  #(333);
  rst_n_b = 1;
  wait_link(1000, up);
  if (!up) begin
    fail("link did not come up both ways");
    claims_summary();
    return;
  end
  deadline = por_end + HELD_DEADLINE_NS;
  $display("B's power-on ended at %t, link up both ways %.1f us later", por_end, ($realtime - por_end) / 1000.0);
  for (int b = 0; b < 2; b++)
    held_counters(b, counts_before[b]);

  // REQUESTS WAITING FOR THE FIRST INITIALIZATION
  // A writes and reads B on four channels, B reads A into its own SDRAM and writes A from it, and
  // B's engine fills a range.
  for (int r = 0; r < 6; r++)
    fork
      automatic int k = r;
      begin
        running++;
        held_dma(board_of[k], channel_of[k], local_of[k], remote_of[k], read_of[k], 1500, status[k], ended[k]);
        running--;
      end
    join_none
  mem_start(B, MEM_FILL, B_ENGINE, 32'h10000, SEED_FILL, B_ENGINE, 0, fill.accepted);
  claim(fill.accepted, "B's engine takes a fill while its SDRAM is held in reset");

  #(deadline - 10_000.0 - $realtime);
  claim(running == 6, $sformatf("%0d of the 6 transfers ended before the deadline", 6 - running));
  board_read(B, MEM_STATUS, value, ok);
  claim(ok && value[0] && !value[8], $sformatf("B's MEM_STATUS %03h 10 us before the deadline: busy, port inactive",
                                              value));
  claim(reply_held_at > 0 && reply_held_at < deadline,
        "the reply to B's read was accepted by its initiator and waits for the memory port");
  claim(board_b.sub_mem_active, "B's subsystem still sees its memory port active 10 us before the deadline");

  // EVERY WAITING REQUEST ENDS WITH ITS ERROR AT THE DEADLINE
  while (running != 0)
    #(1000);
  claim(inactive_at > 0 && inactive_at >= deadline - 1000.0 && inactive_at <= deadline + 1000.0,
        $sformatf("B drops mem_active to its subsystem %.1f us after its power-on ended", (inactive_at - por_end) / 1000.0));
  for (int r = 0; r < 6; r++)
    claim(status[r] == 3'b110 && ended[r] >= deadline && ended[r] <= deadline + HELD_ERROR_BOUND_NS,
          $sformatf("%s's %s on channel %0d: %s %.1f us after the deadline", board_name(board_of[r]),
                    held_kind(read_of[r]), channel_of[r], held_status_text(status[r]),
                    (ended[r] - deadline) / 1000.0));
  mem_wait(B, 100, fill);
  claim(fill.finished && fill.status[2:1] == 2'b11 && fill.status[6:4] == 3'(MEM_CAUSE_SDRAM),
        $sformatf("B's waiting fill: %s", mem_text(fill)));

  // LATER REQUESTS END AT ONCE
  start = $realtime;
  held_dma(A, 0, A_SOURCE, B_REMOTE, 0, 200, status[0], ended[0]);
  held_dma(A, 1, A_LANDING, B_REMOTE + 32'h2000, 1, 200, status[1], ended[1]);
  held_dma(B, 0, B_LANDING, A_SOURCE + 32'h4000, 1, 200, status[4], ended[4]);
  claim(status[0] == 3'b110 && status[1] == 3'b110 && status[4] == 3'b110,
        $sformatf("a write and a read from A and a read from B after the deadline: %s, %s, %s, %.1f us for the three",
                  held_status_text(status[0]), held_status_text(status[1]), held_status_text(status[4]),
                  ($realtime - start) / 1000.0));
  mem_op(B, MEM_CHECK, B_ENGINE, 32'h1000, SEED_FILL, B_ENGINE, 0, late);
  claim(late.finished && late.status[2:1] == 2'b11 && late.status[6:4] == 3'(MEM_CAUSE_SDRAM) && late.took < 20_000.0,
        $sformatf("B's check after the deadline: %s, %.1f us", mem_text(late), late.took / 1000.0));
  engine_backdoor_compare(B, B_REMOTE, 32'h4000, SEED_B, B_REMOTE, differ, first);
  claim(differ == 0, $sformatf("B's range that A wrote holds its old contents (%0d bytes differ)", differ));

  // RELEASE AND THE FIRST INITIALIZATION
  release board_b.u_reset.sdram_sync.rst_in;
  released_at = $realtime;
  fork
    begin
      @(posedge board_b.sub_mem_active);
      active_at = $realtime;
    end
    #(300_000);
  join_any
  claim(active_at >= released_at + 200_000.0,
        $sformatf("B's memory port returns %.1f us after the release, after its 200 us power-up wait",
                  active_at > 0 ? (active_at - released_at) / 1000.0 : -1.0));
  if (active_at == 0) begin
    claims_summary();
    return;
  end

  // EXACT TRAFFIC AFTERWARDS
  for (int r = 0; r < 6; r++)
    fork
      automatic int k = r;
      begin
        running++;
        held_dma(board_of[k], channel_of[k], local_of[k], remote_of[k], read_of[k], 1000, status[k], ended[k]);
        running--;
      end
    join_none
  mem_op(B, MEM_FILL, B_ENGINE, 32'h10000, SEED_FILL, B_ENGINE, 0, fill);
  claim(mem_good(fill) && fill.words == 32'h2000, $sformatf("B's fill after the release: %s", mem_text(fill)));
  mem_check(B, B_ENGINE, 32'h10000, SEED_FILL, B_ENGINE, late);
  claim(mem_good(late) && late.words == 32'h2000 && late.differ == 0 && !late.first[31],
        $sformatf("B's check after the release: %s", mem_text(late)));
  while (running != 0)
    #(1000);
  for (int r = 0; r < 6; r++)
    claim(status[r] == 3'b010, $sformatf("%s's %s on channel %0d after the release: %s", board_name(board_of[r]),
                                         held_kind(read_of[r]), channel_of[r], held_status_text(status[r])));
  engine_backdoor_equal(B, B_REMOTE, 32'h2000, SEED_A, B_REMOTE, "A's writes into B");
  engine_backdoor_equal(A, A_LANDING, 32'h2000, SEED_B, A_LANDING - 32'h2000, "A's reads of B");
  engine_backdoor_equal(B, B_LANDING, 32'h1000, SEED_A, B_LANDING - 32'h4000, "B's read of A");
  engine_backdoor_equal(A, A_SOURCE + 32'h5000, 32'h1000, ~SEED_B, A_SOURCE + 32'h4000, "B's write into A");
  engine_backdoor_equal(B, B_ENGINE, 32'h10000, SEED_FILL, B_ENGINE, "B's fill");

  // THE LINK STAYED UP
  watching = 0;
  claim(link_falls == 0, $sformatf("link_up fell %0d times", link_falls));
  for (int b = 0; b < 2; b++) begin
    held_counters(b, counts_after);
    claim(counts_after == counts_before[b],
          $sformatf("%s's generation, bond losses and timeouts %0d, %0d, %0d, before %0d, %0d, %0d", board_name(b),
                    counts_after[0], counts_after[1], counts_after[2], counts_before[b][0], counts_before[b][1],
                    counts_before[b][2]));
  end
  claims_summary();
endtask

`else
task automatic top_sdram_held_reset();
  fail("top_sdram_held_reset holds a reset inside the image, which a netlist build does not have");
endtask
`endif

// HELD-RESET TEST PROCESS
event held_reset_test_go, held_reset_test_done;

task automatic run_held_reset_test();
  -> held_reset_test_go;
  @(held_reset_test_done);
endtask

initial forever begin
  @(held_reset_test_go);
  claims_held = 0;
  claims_failed = 0;
  top_sdram_held_reset();
  -> held_reset_test_done;
end
