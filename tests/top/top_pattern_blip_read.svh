// Pattern mode switched on and off at once while both sides read each other at full rate, twice.
`ifndef TB_NO_PROBES

// PORT AND SLOT PROBES
// Every write beat that a board's subsystem passes to its memory port must land in a destination
// of that board's reads and carry the word that the source holds at the same offset.
typedef struct {
  logic [31:0] start;
  logic [31:0] length;
  int          seed;
} blip_range_t;

blip_range_t blip_ranges [2][$];
bit          blip_watching;
int          blip_beats [2];
int          blip_bad_beats [2];
int          blip_stray_beats [2];
int          blip_slots_most [2];
int          blip_slots_short [2];      // a header with data beats found every slot taken
int          blip_slots_reused [2];     // a slot taken while a consumer still reads it
int          blip_slot_limit;
int          blip_slots;

logic [1:0]  blip_clk;
logic [1:0]  blip_cmd;
logic [1:0]  blip_beat;
logic [24:0] blip_cmd_addr [2];
logic [9:0]  blip_cmd_len [2];
logic [63:0] blip_wdata [2];
logic [1:0]  blip_short;
logic [1:0]  blip_reuse;

assign blip_clk = {board_b.clk_core, board_a.clk_core};
assign blip_cmd = {board_b.sub_mem_cmd_valid && board_b.sub_mem_cmd_ready && board_b.sub_mem_cmd_write,
                   board_a.sub_mem_cmd_valid && board_a.sub_mem_cmd_ready && board_a.sub_mem_cmd_write};
assign blip_beat = {board_b.sub_mem_wdata_valid && board_b.sub_mem_wdata_ready,
                    board_a.sub_mem_wdata_valid && board_a.sub_mem_wdata_ready};
assign blip_cmd_addr[A] = board_a.sub_mem_cmd_addr;
assign blip_cmd_addr[B] = board_b.sub_mem_cmd_addr;
assign blip_cmd_len[A] = board_a.sub_mem_cmd_len;
assign blip_cmd_len[B] = board_b.sub_mem_cmd_len;
assign blip_wdata[A] = board_a.sub_mem_wdata;
assign blip_wdata[B] = board_b.sub_mem_wdata;

// parse state 1 is HEADER
assign blip_short[A] = int'(board_a.u_subsystem.u_framer_rx.parse_state) == 1 &&
                       board_a.u_subsystem.u_framer_rx.is_data && board_a.u_subsystem.u_framer_rx.header_ok &&
                       board_a.u_subsystem.u_framer_rx.header_beats != 0 &&
                       !board_a.u_subsystem.u_framer_rx.any_free && !board_a.u_subsystem.u_framer_rx.link_down;
assign blip_short[B] = int'(board_b.u_subsystem.u_framer_rx.parse_state) == 1 &&
                       board_b.u_subsystem.u_framer_rx.is_data && board_b.u_subsystem.u_framer_rx.header_ok &&
                       board_b.u_subsystem.u_framer_rx.header_beats != 0 &&
                       !board_b.u_subsystem.u_framer_rx.any_free && !board_b.u_subsystem.u_framer_rx.link_down;
assign blip_reuse[A] = board_a.u_subsystem.u_framer_rx.alloc &&
                       (board_a.u_subsystem.u_framer_rx.busy_mask[0][board_a.u_subsystem.u_framer_rx.free_slot] ||
                        board_a.u_subsystem.u_framer_rx.busy_mask[1][board_a.u_subsystem.u_framer_rx.free_slot]);
assign blip_reuse[B] = board_b.u_subsystem.u_framer_rx.alloc &&
                       (board_b.u_subsystem.u_framer_rx.busy_mask[0][board_b.u_subsystem.u_framer_rx.free_slot] ||
                        board_b.u_subsystem.u_framer_rx.busy_mask[1][board_b.u_subsystem.u_framer_rx.free_slot]);

function automatic bit blip_expected(input int board, input logic [31:0] address, output logic [63:0] word);
  foreach (blip_ranges[board][r])
    if (address >= blip_ranges[board][r].start &&
        address < blip_ranges[board][r].start + blip_ranges[board][r].length) begin
      word = memory_word(blip_ranges[board][r].seed, (address - blip_ranges[board][r].start) / 8);
      return 1;
    end
  word = 0;
  return 0;
endfunction

task automatic blip_watch(input int board);
  logic [31:0] next_address [$];
  while (blip_watching) begin
    int in_use;
    if (board == A) @(posedge blip_clk[A]);
    else            @(posedge blip_clk[B]);

    if (blip_cmd[board])
      for (int k = 0; k < int'(blip_cmd_len[board]); k++)
        next_address.push_back({4'd0, blip_cmd_addr[board], 3'd0} + 32'(8 * k));
    if (blip_beat[board]) begin
      logic [63:0] word;
      logic [31:0] address = next_address.size() > 0 ? next_address.pop_front() : 32'hFFFF_FFFF;
      blip_beats[board]++;
      if (!blip_expected(board, address, word)) begin
        if (blip_stray_beats[board] < 4)
          $display("board %s wrote %016h to %08h, outside every destination", board_name(board),
                   blip_wdata[board], address);
        blip_stray_beats[board]++;
      end else if (blip_wdata[board] !== word) begin
        if (blip_bad_beats[board] < 4)
          $display("board %s wrote %016h to %08h, its source holds %016h", board_name(board), blip_wdata[board],
                   address, word);
        blip_bad_beats[board]++;
      end
    end

    in_use = board == A ? blip_slots - $countones(board_a.u_subsystem.u_framer_rx.slot_free)
                        : blip_slots - $countones(board_b.u_subsystem.u_framer_rx.slot_free);
    if (in_use > blip_slots_most[board])
      blip_slots_most[board] = in_use;
    if (blip_short[board])
      blip_slots_short[board]++;
    if (blip_reuse[board])
      blip_slots_reused[board]++;
  end
endtask

// LINK WATCH
realtime blip_fall [2];
realtime blip_rise [2];
int      blip_falls [2];
int      blip_rises [2];

task automatic blip_link_watch(input int board);
  bit was_up = 1;
  while (blip_watching) begin
    bit up;
    #(20);
    up = board == A ? board_a.u_subsystem.link_up : board_b.u_subsystem.link_up;
    if (was_up && !up) begin
      blip_falls[board]++;
      blip_fall[board] = $realtime;
    end else if (!was_up && up) begin
      blip_rises[board]++;
      blip_rise[board] = $realtime;
    end
    was_up = up;
  end
endtask

// READS OF ONE PHASE
// Each board reads the peer's range of every channel into its own. A read ends good, with an
// error, or not at all, and one that ends good must be exact.
function automatic logic [31:0] blip_source(input int phase, input int channel);
  return 32'h0100_0000 + (32'(channel) << 22) + (32'(phase) << 20);
endfunction

function automatic logic [31:0] blip_destination(input int phase, input int channel);
  return 32'h0200_0000 + (32'(channel) << 22) + (32'(phase) << 20);
endfunction

function automatic int blip_seed(input int phase, input int board, input int channel);
  return 7000 + 100 * phase + 10 * board + channel;
endfunction

int blip_good [2];
int blip_failed [2];
int blip_hung [2];

task automatic blip_phase(input int phase, input logic [31:0] length);
  int ended = 0;
  blip_good = '{0, 0};
  blip_failed = '{0, 0};
  blip_hung = '{0, 0};
  for (int c = 0; c < 8; c++) begin
    automatic int board = c / 4;
    automatic int channel = c % 4;
    fork
      begin
        bit  ok;
        bit  busy;
        dma(board, channel, blip_destination(phase, channel), blip_source(phase, channel), length, 1, 3000, ok);
        busy = board == A ? board_a.u_subsystem.dma_busy[channel] : board_b.u_subsystem.dma_busy[channel];
        if (busy) begin
          blip_hung[board]++;
        end else if (ok) begin
          blip_good[board]++;
          check_memory(board, blip_destination(phase, channel), int'(length / 8), blip_seed(phase, 1 - board, channel),
                       $sformatf("phase %0d read by %s on channel %0d", phase, board_name(board), channel));
        end else begin
          blip_failed[board]++;
        end
        ended++;
      end
    join_none
  end
  while (ended < 8) #(1000);
  $display("phase %0d: A's reads %0d good, %0d failed, %0d hung; B's reads %0d good, %0d failed, %0d hung", phase,
           blip_good[A], blip_failed[A], blip_hung[A], blip_good[B], blip_failed[B], blip_hung[B]);
endtask

// BLIP
// The request is set and cleared by two host writes back to back, so one flagged marker period
// goes out. The blip waits until both boards have written the given number of beats since the
// phase began.
task automatic blip_after(input int board, input int beats_from [2], input int beats, input realtime limit);
  realtime at;
  while ((blip_beats[A] - beats_from[A] < beats || blip_beats[B] - beats_from[B] < beats) && $realtime < limit)
    #(500);
  at = $realtime;
  reg_write(board, PATTERN_CTRL, 32'd1);
  reg_write(board, PATTERN_CTRL, 32'd0);
  $display("board %s switched pattern mode on and off at %t, %0d and %0d beats into the phase", board_name(board),
           at, blip_beats[A] - beats_from[A], blip_beats[B] - beats_from[B]);
endtask

// Once both sides are up again: every read of the phase ended, the blip cut reads on both
// sides, and each side's link_up came back within two marker periods with no relock.
task automatic blip_judge(input string phase, input int board, input int blips);
  wait (board_a.u_subsystem.link_up && board_b.u_subsystem.link_up);
  #(1000);
  claim(blip_hung[A] + blip_hung[B] == 0, $sformatf("every read of the %s phase ended", phase));
  claim(blip_failed[A] > 0 && blip_failed[B] > 0, $sformatf("the blip from %s cut reads on both sides (%0d on A, %0d on B)",
                                                  board_name(board), blip_failed[A], blip_failed[B]));
  claim(blip_falls[A] == blips && blip_falls[B] == blips && blip_rises[A] == blips && blip_rises[B] == blips,
        $sformatf("link_up fell and rose %0d times on each side so far (A %0d and %0d, B %0d and %0d)", blips,
                  blip_falls[A], blip_rises[A], blip_falls[B], blip_rises[B]));
  claim(blip_rise[A] - blip_fall[A] < 25_000.0 && blip_rise[B] - blip_fall[B] < 25_000.0,
        $sformatf("link_up was back %.1f us after its fall on A and %.1f us on B, with no relock",
                  (blip_rise[A] - blip_fall[A]) / 1000.0, (blip_rise[B] - blip_fall[B]) / 1000.0));
endtask

task automatic top_pattern_blip_read();
  int           kilobytes = 32;
  logic [31:0]  length;
  int           words;
  int           corrupt_word = -1;
  bit           up;
  counter_set_t counts_before, counts_after;
  int           beats_from [2];
  int           cut = 0;

  claims_held = 0;
  claims_failed = 0;
  void'($value$plusargs("kilobytes=%d", kilobytes));
  length = 32'(kilobytes) << 10;
  words = int'(length / 8);
  blip_slots = $bits(board_a.u_subsystem.u_framer_rx.slot_free);
  blip_slot_limit = blip_slots;
  void'($value$plusargs("blip_slot_limit=%d", blip_slot_limit));

  // SOURCES AND DESTINATIONS
  // Each phase reads its own sources into its own destinations, so a reply of one phase written
  // in another shows as a wrong word.
  for (int phase = 0; phase < 3; phase++)
    for (int board = 0; board < 2; board++)
      for (int channel = 0; channel < 4; channel++) begin
        fill_memory(1 - board, blip_source(phase, channel), words, blip_seed(phase, 1 - board, channel));
        fill_memory(board, blip_destination(phase, channel), words, blip_seed(phase, 1 - board, channel) + 500);
        blip_ranges[board].push_back('{blip_destination(phase, channel), length,
                                       blip_seed(phase, 1 - board, channel)});
      end

  // +corrupt_word=N inverts word N of B's first source, and +blip_drop_range leaves A's first
  // destination out of the probe, to see the port probe fail
  if ($value$plusargs("corrupt_word=%d", corrupt_word))
    sdram_poke(B, blip_source(0, 0) + 32'(8 * corrupt_word), ~sdram_peek(B, blip_source(0, 0) + 32'(8 * corrupt_word)));
  if ($test$plusargs("blip_drop_range"))
    void'(blip_ranges[A].pop_front());

  pat_cable();
  power_up(1);
  wait_link(200, up);
  if (!up) begin
    fail("link did not come up both ways");
    return;
  end
  pat_counters(counts_before);

  blip_watching = 1;
  blip_beats = '{0, 0};
  blip_falls = '{0, 0};
  blip_rises = '{0, 0};
  fork
    blip_watch(A);
    blip_watch(B);
    blip_link_watch(A);
    blip_link_watch(B);
  join_none

  // A BLIPS AT FULL RATE
  beats_from = blip_beats;
  fork
    blip_phase(0, length);
    blip_after(A, beats_from, words, $realtime + 2_000_000.0);
  join
  blip_judge("first", A, 1);

  // B BLIPS SOON AFTER THE RESTART
  // The new reads go as soon as both sides are up, so their replies arrive while the cut ones
  // may still stream out, and B's blip lands once a frame of each side has been written.
  beats_from = blip_beats;
  fork
    blip_phase(1, length);
    blip_after(B, beats_from, 512, $realtime + 2_000_000.0);
  join
  blip_judge("second", B, 2);

  // CLEAN READS
  blip_phase(2, length);
  claim(blip_good[A] == 4 && blip_good[B] == 4, "every read after the blips ended without error and exact");
  blip_watching = 0;
  #(100);

  pat_counters(counts_after);
  pat_counters_unchanged(counts_before, counts_after, '{CNT_TIMEOUTS, CNT_BOND_LOSSES, CNT_TX_RESTARTS},
                         "pattern blips under reads");
  for (int board = 0; board < 2; board++) begin
    $display("board %s: %0d beats written, RX frame buffer slots in use at most %0d of %0d", board_name(board),
             blip_beats[board], blip_slots_most[board], blip_slots);
    claim(blip_stray_beats[board] == 0 && blip_bad_beats[board] == 0,
          $sformatf("every beat that board %s wrote carried its source's word at a destination of its reads (%0d outside, %0d wrong)",
                    board_name(board), blip_stray_beats[board], blip_bad_beats[board]));
    claim(blip_slots_short[board] == 0 && blip_slots_reused[board] == 0 &&
          blip_slots_most[board] <= blip_slot_limit,
          $sformatf("board %s: no frame found the RX frame buffer full (%0d), no slot was taken while read (%0d), at most %0d slots in use of %0d allowed",
                    board_name(board), blip_slots_short[board], blip_slots_reused[board], blip_slots_most[board],
                    blip_slot_limit));
  end
  claims_summary();
endtask

// PROCESS OF ITS OWN
event blip_go, blip_done;

task automatic run_pattern_blip_read();
  -> blip_go;
  @(blip_done);
endtask

initial forever begin
  @(blip_go);
  top_pattern_blip_read();
  -> blip_done;
end
`else
task automatic run_pattern_blip_read();
  fail("top_pattern_blip_read watches signals inside the image, which a netlist build does not have");
endtask
`endif
