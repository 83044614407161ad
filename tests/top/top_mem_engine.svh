// The memory engine from each board's host: fill and check with one byte inverted, and a DMA copy
// checked with its source's seed from its own start. The short test adds the same check without the copy,
// word access at both ends of the SDRAM, refused operations, a core and an SDRAM reset in mid-fill,
// and a fill beside a DMA.
localparam logic [31:0] ENGINE_TOP = 32'h1000_0000;

// Start a fill of A and return once it has written some words but not all of them, with a write
// to a parameter register tried while it is busy.
task automatic engine_fill_midway(input logic [31:0] address, input logic [31:0] length, input logic [31:0] seed,
                                  output bit midway);
  logic [31:0] words;
  logic [31:0] status;
  bit          ack;
  bit          refused;
  realtime     limit;
  mem_start(A, MEM_FILL, address, length, seed, address, 0, ack);
  claim(ack, $sformatf("A takes a fill of %0d bytes at %08h", length, address));
  limit = $realtime + 200_000.0;
  do begin
    #(1000);
    board_read(A, MEM_WORDS, words, ack);
  end while (words < length / 64 && $realtime < limit);
  board_read(A, MEM_STATUS, status, ack);
  board_write(A, MEM_SEED, 32'h1234_5678, refused);
  refused = !refused;
  midway = status[0] && words > 0 && words < length / 8;
  $display("A's fill at %0d of %0d words, MEM_STATUS %03h, a MEM_SEED write %s", words, length / 8, status,
           refused ? "refused" : "taken");
  claim(midway, "A's fill is busy and part written");
  claim(refused, "a parameter write while the engine is busy answers NAK");
endtask

task automatic top_mem_engine_run(input int kilobytes, input bit all_steps);
  logic [31:0] length = 32'(kilobytes) << 10;
  logic [31:0] source = 32'h0100_0000;
  logic [31:0] copy = ENGINE_TOP - length;        // the copy's last 4 KB is the last below 256 MB
  logic [31:0] not_copied = 32'h0200_0000;
  logic [31:0] reset_range = 32'h0300_0000;
  logic [31:0] beside = 32'h0400_0000;
  logic [31:0] landing = 32'h0500_0000;
  logic [31:0] seed = 32'h5EED_0A01;
  logic [31:0] other_seed = 32'h0BAD_0B02;
  logic [31:0] planted = source + length * 3 / 4 + 32'd13;
  logic [31:0] first;
  logic [63:0] word;
  longint      differ;
  mem_result_t r;
  mem_result_t planted_result;
  bit          up;
  bit          ok;
  bit          midway;

  claims_held = 0;
  claims_failed = 0;
  $display("memory engine with ranges of %0d bytes", length);
  power_up(1);
  wait_link(200, up);
  claim(up, "link up both ways");
  if (!up)
    return;

  // FILL, COPY BY DMA, CHECKS
  // The source on A and the copy's destination on B are filled together. After the copy, B's
  // engine checks it with the source's seed and its own start as the base, since a word depends
  // on its offset alone, while A's engine checks the source with one byte inverted.
  fork
    mem_fill(A, source, length, seed, source, "source");
    mem_fill(B, copy, length, other_seed, copy, "destination");
  join
  engine_backdoor_compare(A, source, length, seed, source, differ, first);
  claim(differ == 0, $sformatf("A's fill equals the testbench's pattern word in every byte (%0d differ)", differ));
  engine_backdoor_compare(B, copy, length, seed, copy, differ, first, 0);
  claim(differ > 0, $sformatf("before the copy, %0d bytes of B's destination differ from the source", differ));
  dma(A, 0, source, copy, length, 0, 100 + length / 256, ok);
  claim(ok, $sformatf("A's DMA write of %0d bytes to B's %08h ends without error", length, copy));
  engine_invert_byte(A, planted);
  fork
    mem_check(B, copy, length, seed, copy, r);
    mem_check(A, source, length, seed, source, planted_result);
  join
  claim(mem_good(r) && r.words == length / 8 && r.differ == 0 && !r.first[31],
        $sformatf("B's engine finds the copy at %08h to %08h equal to A's source (%0d bytes differ)", copy,
                  copy + length - 1, r.differ));
  engine_backdoor_equal(B, copy, length, seed, copy, "copy");
  r = planted_result;
  claim(mem_good(r) && r.words == length / 8 && r.differ == 1 && r.first[31] &&
        r.first[27:0] == (planted[27:0] & ~28'h7) && r.first_xor == 64'hFF << (8 * planted[2:0]),
        $sformatf("the byte inverted at %08h is found once, at word %08h, xor %016h", planted, r.first[27:0],
                  r.first_xor));
  engine_invert_byte(A, planted);
  if (!all_steps) begin
    claims_summary();
    return;
  end

  // THE SAME CHECK WITHOUT THE COPY
  mem_fill(B, not_copied, length, other_seed, not_copied, "range never copied");
  engine_backdoor_compare(B, not_copied, length, seed, not_copied, differ, first, 0);
  mem_check(B, not_copied, length, seed, not_copied, r);
  claim(mem_good(r) && differ > 0 && r.differ == 32'(differ) && r.first[31] && r.first[27:0] == first[27:0],
        $sformatf("a range that was never copied checks with %0d bytes differing from %08h (backdoor %0d from %08h)",
                  r.differ, r.first[27:0], differ, first));

  // WORD ACCESS AT BOTH ENDS
  for (int k = 0; k < 2; k++) begin
    logic [31:0] address = k == 0 ? 32'h0 : ENGINE_TOP - 8;
    logic [63:0] value = 64'hA5C3_0F01_0000_0000 + 64'(k);
    mem_op(A, MEM_WRITE_WORD, address, 0, 0, 0, value, r);
    word = sdram_a.peek(address >> 3);
    claim(mem_good(r) && word === value, $sformatf("word write at %08h lands as %016h", address, word));
    sdram_a.poke(address >> 3, ~value);
    mem_op(A, MEM_READ_WORD, address, 0, 0, 0, 0, r);
    claim(mem_good(r) && r.data === ~value, $sformatf("word read at %08h returns %016h", address, r.data));
  end

  // REFUSED OPERATIONS
  begin
    logic [2:0]  operations [6] = '{MEM_FILL, MEM_CHECK, MEM_FILL, MEM_FILL, MEM_CHECK, 3'd5};
    logic [31:0] addresses [6] = '{ENGINE_TOP - 4096, 32'h0, 32'h0, 32'h0600_0004, 32'h0600_0000, 32'h0600_0000};
    logic [31:0] lengths [6] = '{8192, 0, 12, 4096, 4096, 4096};
    logic [31:0] bases [6] = '{ENGINE_TOP - 4096, 32'h0, 32'h0, 32'h0600_0000, 32'h0600_0002, 32'h0600_0000};
    int          causes [6] = '{MEM_CAUSE_RANGE, MEM_CAUSE_RANGE, MEM_CAUSE_RANGE, MEM_CAUSE_ALIGN, MEM_CAUSE_ALIGN,
                                MEM_CAUSE_CODE};
    int          writes_before;
    sdram_a.poke((ENGINE_TOP - 4096) >> 3, 64'hFEED_FACE_0000_0001);
    writes_before = sdram_a.writes;
    foreach (operations[i]) begin
      mem_op(A, operations[i], addresses[i], lengths[i], seed, bases[i], 0, r);
      claim(r.accepted && r.finished && r.status[2:1] == 2'b11 && r.status[6:4] == 3'(causes[i]) && r.words == 0,
            $sformatf("operation %0d at %08h, %0d bytes, base %08h ends at once with cause %0d (%s)", operations[i],
                      addresses[i], lengths[i], bases[i], causes[i], mem_text(r)));
    end
    claim(sdram_a.writes == writes_before && sdram_a.peek((ENGINE_TOP - 4096) >> 3) == 64'hFEED_FACE_0000_0001,
          $sformatf("the refused operations wrote nothing (%0d SDRAM writes)", sdram_a.writes - writes_before));
  end

  // CORE RESET IN MID-FILL
  engine_fill_midway(reset_range, length, seed + 1, midway);
  domain_reset(A, RESET_CORE);
  begin
    logic [31:0] status, words;
    bit          ack;
    realtime     limit = $realtime + 100_000.0;
    do begin
      #(1000);
      board_read(A, MEM_STATUS, status, ack);
    end while (!ack && $realtime < limit);
    board_read(A, MEM_WORDS, words, ack);
    claim(status[6:0] == 0 && words == 0, $sformatf("after A's core reset the engine is idle with done clear (MEM_STATUS %03h, MEM_WORDS %0d)",
                                                  status, words));
  end
  wait_link(300, up);
  claim(up, "link up again after A's core reset");
  mem_fill(A, reset_range, length, seed + 1, reset_range, "fill after the core reset");
  mem_check_equal(A, reset_range, length, seed + 1, reset_range, "fill after the core reset");
  engine_backdoor_equal(A, reset_range, length, seed + 1, reset_range, "fill after the core reset");

  // SDRAM RESET IN MID-FILL
  engine_fill_midway(reset_range, length, seed + 2, midway);
  domain_reset(A, RESET_SDRAM);
  r = '{default: 0};
  r.accepted = 1;
  mem_wait(A, 1000, r);
  claim(r.finished && r.status[2:1] == 2'b11 && r.status[6:4] == MEM_CAUSE_SDRAM && r.words < length / 8,
        $sformatf("A's fill cut by its SDRAM reset ends with cause 3 after %0d words (%s)", r.words, mem_text(r)));
  begin
    logic [31:0] status;
    bit          ack;
    realtime     start = $realtime;
    do begin
      #(2000);
      board_read(A, MEM_STATUS, status, ack);
    end while (!(ack && status[8]) && $realtime < start + 400_000.0);
    claim(ack && status[8], $sformatf("A's engine sees mem_active again %.1f us after the cut fill ended",
                                      ($realtime - start) / 1000.0));
  end
  mem_fill(A, reset_range, length, seed + 2, reset_range, "fill after the SDRAM reset");
  mem_check_equal(A, reset_range, length, seed + 2, reset_range, "fill after the SDRAM reset");
  engine_backdoor_equal(A, reset_range, length, seed + 2, reset_range, "fill after the SDRAM reset");
  wait_link(100, up);
  claim(up, "link up after A's SDRAM reset");

  // FILL BESIDE A DMA
  // B reads A's source while A's engine fills another range, so both share A's memory port.
  begin
    longint  written [2], read [2], cycles [2];
    realtime fill_start, fill_end;
    meter_sample(A, written[0], read[0], cycles[0]);
    fork
      begin
        dma(B, 1, landing, source, length, 1, 100 + length / 256, ok);
      end
      begin
        #(5000);
        fill_start = $realtime;
        mem_fill(A, beside, length, seed + 3, beside, "fill beside a DMA");
        fill_end = $realtime;
      end
    join
    meter_sample(A, written[1], read[1], cycles[1]);
    claim(ok, "B's DMA read of A's source beside A's fill ends without error");
    claim(dma_go_time[B][1] < fill_end && dma_done_time[B][1] > fill_start,
          $sformatf("the DMA (%t to %t) and the fill (%t to %t) overlap", dma_go_time[B][1], dma_done_time[B][1],
                    fill_start, fill_end));
    claim(read[1] - read[0] == longint'(length) && written[1] == written[0],
          $sformatf("A's traffic meter counts %0d bytes read and %0d written over the DMA, the engine's own not among them",
                    read[1] - read[0], written[1] - written[0]));
    claim(cycles[1] > cycles[0], $sformatf("A's meter counted %0d core cycles between its samples", cycles[1] - cycles[0]));
  end
  mem_check_equal(A, beside, length, seed + 3, beside, "fill beside a DMA");
  engine_backdoor_equal(A, beside, length, seed + 3, beside, "fill beside a DMA");
  mem_check_equal(B, landing, length, seed, landing, "DMA beside a fill");
  engine_backdoor_equal(B, landing, length, seed, landing, "DMA beside a fill");

  claims_summary();
endtask

task automatic top_mem_engine();
  int kilobytes = 2048;
  void'($value$plusargs("kilobytes=%d", kilobytes));
  top_mem_engine_run(kilobytes, 0);
endtask

task automatic top_mem_engine_short();
  top_mem_engine_run(32, 1);
endtask

// ENGINE TEST PROCESS
// In a process of their own, as the pattern and eye tests are, to keep them out of the one that
// runs every other test.
string engine_test_name;
event  engine_test_go, engine_test_done;

task automatic run_engine_test(input string name);
  engine_test_name = name;
  -> engine_test_go;
  @(engine_test_done);
endtask

initial forever begin
  @(engine_test_go);
  if (engine_test_name == "top_mem_engine") fork top_mem_engine(); join
  else fork top_mem_engine_short(); join
  -> engine_test_done;
end
