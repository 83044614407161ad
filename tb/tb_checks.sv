// Design probes bound into the link hierarchy: TX lane FIFO fill limit and FIFO overflow.
`timescale 1ns / 1ps

// Icarus has no bind, so the probes are left out of four-state runs, and TB_NO_PROBES leaves
// them out where the design hierarchy is not there (a netlist run).
`ifndef __ICARUS__
`ifndef TB_NO_PROBES
`define TB_PROBES
`endif
`endif

`ifdef TB_PROBES

package tb_checks_pkg;
  int unsigned errors = 0;
  int unsigned max_tx_level = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s at %0t", text, $realtime);
  endfunction
endpackage

module tb_tx_fill_check #(
  parameter int LANES   = 8,
  parameter int LEVEL_W = 10,
  parameter int LIMIT   = 8
) (
  input logic                          clk,
  input logic                          rst,
  input logic [LANES-1:0][LEVEL_W-1:0] wr_level,
  input logic [LANES-1:0]              wr_active
);

  // +tx_fill_limit lowers the limit, to see the check fail
  int limit = LIMIT;

  initial void'($value$plusargs("tx_fill_limit=%d", limit));

  always @(posedge clk) begin
    if (!rst)
      for (int p = 0; p < LANES; p++) begin
        if (wr_active[p] && int'(wr_level[p]) > tb_checks_pkg::max_tx_level)
          tb_checks_pkg::max_tx_level = int'(wr_level[p]);
        if (wr_active[p] && int'(wr_level[p]) > limit)
          tb_checks_pkg::report($sformatf("%m: TX lane FIFO %0d holds %0d entries, limit %0d",
                                          p, wr_level[p], limit));
      end
  end

endmodule

module tb_fifo_overflow_check (
  input logic wr_clk,
  input logic wr_rst,
  input logic wr_en,
  input logic wr_full,
  input logic wr_active
);

  always @(posedge wr_clk)
    if (!wr_rst && wr_active && wr_en && wr_full)
      tb_checks_pkg::report($sformatf("%m: write into a full FIFO"));

endmodule

// RATE PROBES
// Cycle counts over the span that a rate run marks with tb_rate_pkg::counting, one set per board.
package tb_rate_pkg;
  bit counting = 0;

  // initiator, core cycles
  longint unsigned core_cycles [2];
  int              pool_tags = 0;             // memory tags of an initiator, set by its probe
  longint unsigned tags_held [2][17];         // cycles with n memory tags not free
  longint unsigned pool_full_waiting [2];     // every memory tag held and a channel waits for a tag
  longint unsigned no_tag_waiting [2];        // a channel waits and no tag can be taken
  longint unsigned slot_only_waiting [2];     // a free tag is kept only by its TX slot
  longint unsigned write_idle_engine [2];     // a write channel has work and staging is idle
  longint unsigned write_waits_engine [2];    // a write channel has work while staging runs
  longint unsigned engine_command [2];        // staging command not yet taken by the port
  longint unsigned engine_first_beat [2];     // staging command taken, first beat not in
  longint unsigned engine_beats [2];
  longint unsigned engine_gaps [2];           // staging past its first beat without a beat
  longint unsigned engine_post [2];           // staged frame waiting to post its header
  int              most_held [2];

  // target, core cycles
  longint unsigned target_idle [2];           // nothing released to the target
  longint unsigned target_command [2];        // memory command offered and not taken
  longint unsigned target_beats [2];          // write beats into the memory port
  longint unsigned target_beat_stalls [2];    // a write beat offered and not taken

  // speed bridge, core cycles
  longint unsigned bridge_held [2];           // a write command held for its beats
  longint unsigned bridge_refused [2];        // a command offered and not taken

  // SDRAM controller, sdram cycles
  longint unsigned sdram_cycles [2];
  longint unsigned sdram_idle_empty [2];      // idle with no command
  longint unsigned sdram_idle_waiting [2];    // idle with a command not yet startable
  longint unsigned sdram_refresh [2];

  // TX framer and rows, core cycles
  longint unsigned rows [2];
  longint unsigned marker_rows [2];
  longint unsigned idle_blocks [2];           // IDLE fill in rows that are not markers
  longint unsigned framer_empty [2];          // framer between frames with nothing offered
  longint unsigned request_behind [2];        // a request frame waits while a response is sent
  longint unsigned response_behind [2];       // a response frame waits while a request is sent

  // DMA status register, core cycles
  int unsigned     dma_ends [2];              // a channel's busy fell
  int unsigned     dma_blank_ends [2];        // and the next cycle showed neither busy nor done

  function automatic int board_of(input string path);
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "board_b") return 1;
    return 0;
  endfunction

  function automatic void clear();
    for (int b = 0; b < 2; b++) begin
      core_cycles[b] = 0;
      foreach (tags_held[b][n]) tags_held[b][n] = 0;
      pool_full_waiting[b] = 0;
      no_tag_waiting[b] = 0;
      slot_only_waiting[b] = 0;
      write_idle_engine[b] = 0;
      write_waits_engine[b] = 0;
      engine_command[b] = 0;
      engine_first_beat[b] = 0;
      engine_beats[b] = 0;
      engine_gaps[b] = 0;
      engine_post[b] = 0;
      most_held[b] = 0;
      target_idle[b] = 0;
      target_command[b] = 0;
      target_beats[b] = 0;
      target_beat_stalls[b] = 0;
      bridge_held[b] = 0;
      bridge_refused[b] = 0;
      sdram_cycles[b] = 0;
      sdram_idle_empty[b] = 0;
      sdram_idle_waiting[b] = 0;
      sdram_refresh[b] = 0;
      rows[b] = 0;
      marker_rows[b] = 0;
      idle_blocks[b] = 0;
      framer_empty[b] = 0;
      request_behind[b] = 0;
      response_behind[b] = 0;
      dma_ends[b] = 0;
      dma_blank_ends[b] = 0;
    end
  endfunction
endpackage

module tb_initiator_probe #(
  parameter int TAGS = 8
) (
  input logic       clk,
  input logic       rst,
  input logic [TAGS-1:0] tag_busy,
  input logic       channel_waits,
  input logic       tag_free,
  input logic       write_work,
  input logic       engine_idle,
  input logic       engine_command,
  input logic       engine_data,
  input logic       engine_post,
  input logic       beat
);

  int board;
  bit first_beat_in;

  initial begin
    board = tb_rate_pkg::board_of($sformatf("%m"));
    tb_rate_pkg::pool_tags = TAGS;
  end

  always @(posedge clk) begin
    if (!rst && tb_rate_pkg::counting) begin
      int held = $countones(tag_busy);
      tb_rate_pkg::core_cycles[board]++;
      tb_rate_pkg::tags_held[board][held]++;
      if (held > tb_rate_pkg::most_held[board]) tb_rate_pkg::most_held[board] = held;
      if (held == TAGS && channel_waits) tb_rate_pkg::pool_full_waiting[board]++;
      if (!tag_free && channel_waits) tb_rate_pkg::no_tag_waiting[board]++;
      if (!tag_free && channel_waits && held < TAGS) tb_rate_pkg::slot_only_waiting[board]++;
      if (write_work && engine_idle) tb_rate_pkg::write_idle_engine[board]++;
      if (write_work && !engine_idle) tb_rate_pkg::write_waits_engine[board]++;
      if (engine_command) tb_rate_pkg::engine_command[board]++;
      if (engine_data && !beat && !first_beat_in) tb_rate_pkg::engine_first_beat[board]++;
      if (engine_data && !beat && first_beat_in) tb_rate_pkg::engine_gaps[board]++;
      if (beat) tb_rate_pkg::engine_beats[board]++;
      if (engine_post) tb_rate_pkg::engine_post[board]++;
    end
    if (!engine_data && !engine_command) first_beat_in = 0;
    else if (beat) first_beat_in = 1;
  end

endmodule

module tb_target_probe (
  input logic clk,
  input logic rst,
  input logic idle,
  input logic command_waits,
  input logic beat,
  input logic beat_stall
);

  int board;

  initial board = tb_rate_pkg::board_of($sformatf("%m"));

  always @(posedge clk)
    if (!rst && tb_rate_pkg::counting) begin
      if (idle) tb_rate_pkg::target_idle[board]++;
      if (command_waits) tb_rate_pkg::target_command[board]++;
      if (beat) tb_rate_pkg::target_beats[board]++;
      if (beat_stall) tb_rate_pkg::target_beat_stalls[board]++;
    end

endmodule

module tb_bridge_probe (
  input logic clk,
  input logic rst,
  input logic held,
  input logic refused
);

  int board;

  initial board = tb_rate_pkg::board_of($sformatf("%m"));

  always @(posedge clk)
    if (!rst && tb_rate_pkg::counting) begin
      if (held) tb_rate_pkg::bridge_held[board]++;
      if (refused) tb_rate_pkg::bridge_refused[board]++;
    end

endmodule

module tb_sdram_probe (
  input logic clk,
  input logic rst,
  input logic idle,
  input logic command,
  input logic refresh
);

  int board;

  initial board = tb_rate_pkg::board_of($sformatf("%m"));

  always @(posedge clk)
    if (!rst && tb_rate_pkg::counting) begin
      tb_rate_pkg::sdram_cycles[board]++;
      if (idle && !command) tb_rate_pkg::sdram_idle_empty[board]++;
      if (idle && command) tb_rate_pkg::sdram_idle_waiting[board]++;
      if (refresh) tb_rate_pkg::sdram_refresh[board]++;
    end

endmodule

module tb_tx_probe (
  input logic       clk,
  input logic       rst,
  input logic       row,
  input logic       marker,
  input logic       staged,
  input logic [3:0] gathered
);

  int board;

  initial board = tb_rate_pkg::board_of($sformatf("%m"));

  always @(posedge clk)
    if (!rst && tb_rate_pkg::counting && row) begin
      tb_rate_pkg::rows[board]++;
      if (marker) tb_rate_pkg::marker_rows[board]++;
      else if (!staged) tb_rate_pkg::idle_blocks[board] += 8 - gathered;
    end

endmodule

module tb_framer_probe (
  input logic clk,
  input logic rst,
  input logic empty,
  input logic request_behind,
  input logic response_behind
);

  int board;

  initial board = tb_rate_pkg::board_of($sformatf("%m"));

  always @(posedge clk)
    if (!rst && tb_rate_pkg::counting) begin
      if (empty) tb_rate_pkg::framer_empty[board]++;
      if (request_behind) tb_rate_pkg::request_behind[board]++;
      if (response_behind) tb_rate_pkg::response_behind[board]++;
    end

endmodule

module tb_dma_status_probe (
  input logic       clk,
  input logic       rst,
  input logic [3:0] busy,
  input logic [3:0] done,
  input logic [3:0] error
);

  int         board;
  logic [3:0] busy_q = '0;

  initial board = tb_rate_pkg::board_of($sformatf("%m"));

  // A status read in the cycle after busy falls returns these same three bits.
  always @(posedge clk) begin
    if (!rst && tb_rate_pkg::counting)
      for (int c = 0; c < 4; c++)
        if (busy_q[c] && !busy[c]) begin
          tb_rate_pkg::dma_ends[board]++;
          if (!done[c] && !error[c]) tb_rate_pkg::dma_blank_ends[board]++;
        end
    busy_q = rst ? '0 : busy;
  end

endmodule

// PLANTED RESPONSE DELAY
// With +tag_return_delay_ns=N every response header waits N ns at the head of the framer's
// response queue before the initiator may take it, so every tag returns late. Nothing is held
// without the plusarg. tb_top forces the initiator's take low while open is low.
module tb_response_hold (
  input logic clk,
  input logic rst,
  input logic valid,
  input logic ready
);

  int unsigned hold_cycles = 0;
  int unsigned waited = 0;
  bit          open = 0;

  initial begin
    int delay_ns;
    if ($value$plusargs("tag_return_delay_ns=%d", delay_ns) && delay_ns > 0)
      hold_cycles = delay_ns / 20;                  // core cycles
  end

  always @(posedge clk)
    if (rst || hold_cycles == 0 || (valid && ready)) begin
      open <= 0;
      waited <= 0;
    end else if (valid && !open) begin
      waited <= waited + 1;
      if (waited + 1 >= hold_cycles) open <= 1;
    end

endmodule

bind c2c_initiator tb_response_hold response_hold (
  .clk(clk), .rst(rst), .valid(ini_rsp_valid), .ready(ini_rsp_ready));

// The status is watched as a read returns it, with the done and error pulses of the cycle.
bind c2c_regbank tb_dma_status_probe dma_status_probe (
  .clk(clk), .rst(rst), .busy(dma_busy), .done(dma_done | dma_done_set),
  .error(dma_error | dma_error_set));

bind c2c_initiator tb_initiator_probe #(.TAGS(c2c_pkg::MEM_TAGS)) initiator_probe (
  .clk(clk), .rst(rst),
  .tag_busy({tag_state[7] != FREE, tag_state[6] != FREE, tag_state[5] != FREE, tag_state[4] != FREE,
             tag_state[3] != FREE, tag_state[2] != FREE, tag_state[1] != FREE, tag_state[0] != FREE}),
  .channel_waits(|(ch_want & ~grant_mask) || engine == E_TAG), .tag_free(pick_tag_valid),
  .write_work(|(ch_busy & ~ch_dir & ~ch_error & {ch_left[3] != 0, ch_left[2] != 0, ch_left[1] != 0,
                                                  ch_left[0] != 0})),
  .engine_idle(engine == E_IDLE), .engine_command(engine == E_CMD), .engine_data(engine == E_DATA),
  .engine_post(engine == E_TAG),
  .beat(ini_mem_rdata_valid && (engine == E_CMD || engine == E_DATA)));

bind c2c_target tb_target_probe target_probe (
  .clk(clk), .rst(rst), .idle(dispatch == D_IDLE && !tgt_req_valid),
  .command_waits(tgt_mem_cmd_valid && !tgt_mem_cmd_ready),
  .beat(tgt_mem_wdata_valid && tgt_mem_wdata_ready),
  .beat_stall(tgt_mem_wdata_valid && !tgt_mem_wdata_ready));

bind c2c_sdram_bridge tb_bridge_probe bridge_probe (
  .clk(clk_core), .rst(rst_core), .held(held_valid), .refused(mem_cmd_valid && !mem_cmd_ready));

bind c2c_sdram_ctrl tb_sdram_probe sdram_probe (
  .clk(clk), .rst(rst || !init_done), .idle(state == ST_IDLE), .command(cmd_valid),
  .refresh(state == ST_REFRESH_WAIT));

bind c2c_row_scheduler tb_tx_probe tx_probe (
  .clk(clk), .rst(rst), .row(write_row), .marker(write_marker), .staged(write_staged),
  .gathered(gather_count));

bind c2c_framer_tx tb_framer_probe framer_probe (
  .clk(clk), .rst(rst), .empty(gen_state == GEN_IDLE && !ini_tx_valid && !tgt_tx_valid),
  .request_behind(ini_tx_valid && gen_state != GEN_IDLE && gen_from_target),
  .response_behind(tgt_tx_valid && gen_state != GEN_IDLE && !gen_from_target));

bind c2c_row_scheduler tb_tx_fill_check #(.LANES(c2c_pkg::LANES), .LEVEL_W(LEVEL_W),
                                          .LIMIT(c2c_pkg::TX_FILL_ROWS))
  tx_fill_check (.clk(clk), .rst(rst), .wr_level(wr_level), .wr_active(wr_active));

// A receive delay may move only while link_up is low: no LOADN low and no rising MOVE while it
// is high, and link_up never rises on a LOADN still low.
module tb_delay_move_check (
  input logic [7:0] loadn,
  input logic [7:0] move,
  input logic       link_up
);

  logic [7:0] move_was = '0;

  always @(loadn or move or link_up) begin
    if (link_up === 1'b1 && (loadn !== 8'hFF || (move & ~move_was) != '0))
      tb_checks_pkg::report($sformatf("%m: receive delay LOADN %02h, MOVE %02h from %02h with link_up high",
                                      loadn, move, move_was));
    move_was = move;
  end

endmodule

bind c2c_board_top tb_delay_move_check delay_move_check (
  .loadn(delay_loadn), .move(delay_move), .link_up(led_status[0]));

bind c2c_async_fifo tb_fifo_overflow_check
  fifo_overflow_check (.wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_full(wr_full),
                       .wr_active(wr_active));

`endif
