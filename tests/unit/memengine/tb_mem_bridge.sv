// Behavioural speed bridge on the memory port, with a sparse SDRAM array behind it.
module tb_mem_bridge
  import c2c_board_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core,
  input  logic        sdram_up,

  input  logic        mem_cmd_valid,
  output logic        mem_cmd_ready,
  input  logic        mem_cmd_write,
  input  logic [24:0] mem_cmd_addr,
  input  logic [9:0]  mem_cmd_len,
  input  logic        mem_wdata_valid,
  output logic        mem_wdata_ready,
  input  logic [63:0] mem_wdata,
  output logic        mem_wresp_valid,
  output logic        mem_wresp_error,
  output logic        mem_rdata_valid,
  input  logic        mem_rdata_ready,
  output logic [63:0] mem_rdata,
  output logic        mem_rdata_last,
  output logic        mem_rdata_error,
  output logic        mem_active
);

  // SETTINGS
  int cmd_ready_percent   = 100;
  int wdata_ready_percent = 100;
  int rdata_valid_percent = 100;
  int latency             = 6;    // accept to execution, cycles
  int wresp_delay         = 4;    // execution to write response, cycles

  // ARRAY
  logic [63:0] array [int unsigned];

  function automatic logic [63:0] unwritten(input logic [24:0] word);
    return {7'h55, word, 7'h2A, ~word};
  endfunction

  function automatic logic [63:0] peek(input logic [24:0] word);
    return array.exists(int'(word)) ? array[int'(word)] : unwritten(word);
  endfunction

  function automatic void poke(input logic [24:0] word, input logic [63:0] data);
    array[int'(word)] = data;
  endfunction

  function automatic void fill_pattern(input logic [31:0] seed, input logic [24:0] base_word,
                                       input logic [24:0] first, input int count);
    for (int k = 0; k < count; k++) poke(first + 25'(k), c2c_mem_pattern_word(seed, base_word, first + 25'(k)));
  endfunction

  function automatic void copy(input logic [24:0] source, input logic [24:0] destination, input int count);
    for (int k = 0; k < count; k++) poke(destination + 25'(k), peek(source + 25'(k)));
  endfunction

  // LOG AND COUNTS
  bit          log_write [$];
  logic [24:0] log_addr [$];
  int          log_len [$];
  longint      log_cycle [$];
  int          cmd_count = 0;
  int          write_beats = 0;
  int          read_beats = 0;
  int          wresp_count = 0;
  int          outstanding_writes = 0;   // accepted, response not yet given
  int          violations = 0;
  int          flushes = 0;
  longint      cycle = 0;

  // ACTIVITY
  // The crossing's reset handshake keeps the port inactive for a few cycles after a core reset.
  logic [3:0] settle = 4'd0;
  logic       active;

  assign active     = sdram_up && !rst_core && settle == 4'd0;
  assign mem_active = active;

  // STALLS AND HANDSHAKES
  logic        cmd_ok = 1'b1, wdata_ok = 1'b1;
  logic [15:0] owed = '0;
  logic        queue_full = 1'b0;
  logic        last_beat_taken;

  assign last_beat_taken = owed == 16'd1 && mem_wdata_valid && mem_wdata_ready;
  assign mem_cmd_ready   = active && cmd_ok && !queue_full && !last_beat_taken &&
                           !(owed != '0 && mem_cmd_write);
  assign mem_wdata_ready = active && wdata_ok && owed != '0;
  assign mem_wresp_error = 1'b0;
  assign mem_rdata_error = 1'b0;

  // QUEUES
  bit          exec_write [$];
  logic [24:0] exec_addr [$];
  int          exec_len [$];
  longint      exec_due [$];
  logic [63:0] exec_data [$];
  logic [63:0] held_data [$];
  logic [24:0] held_addr;
  int          held_len;
  logic [63:0] read_data [$];
  bit          read_last [$];
  longint      wresp_due [$];
  longint      busy_until = 0;

  initial begin
    mem_wresp_valid = 1'b0;
    mem_rdata_valid = 1'b0;
    mem_rdata       = '0;
    mem_rdata_last  = 1'b0;
  end

  function automatic void violation(input string message);
    $display("  error: bridge model: %s (cycle %0d)", message, cycle);
    violations++;
  endfunction

  always @(posedge clk) begin
    automatic logic [15:0] owed_next = owed;
    automatic bit wresp_now = 1'b0;
    cycle++;

    if (rst_core) settle <= 4'd4;
    else if (settle != 4'd0) settle <= settle - 4'd1;

    if (!active) begin
      // A fall of mem_active aborts everything in flight: owed beats, queued commands and responses.
      if (owed != '0 || exec_write.size() != 0 || read_data.size() != 0 || wresp_due.size() != 0) flushes++;
      owed_next = '0;
      held_data.delete();
      exec_write.delete(); exec_addr.delete(); exec_len.delete(); exec_due.delete(); exec_data.delete();
      read_data.delete(); read_last.delete(); wresp_due.delete();
      outstanding_writes = 0;
    end else begin
      // read data taken
      if (mem_rdata_valid && mem_rdata_ready) begin
        void'(read_data.pop_front());
        void'(read_last.pop_front());
        read_beats++;
      end

      // command accepted
      if (mem_cmd_valid && mem_cmd_ready) begin
        cmd_count++;
        log_write.push_back(mem_cmd_write);
        log_addr.push_back(mem_cmd_addr);
        log_len.push_back(int'(mem_cmd_len));
        log_cycle.push_back(cycle);
        if (mem_cmd_len == 10'd0 || mem_cmd_len > 10'd512)
          violation($sformatf("command length %0d", mem_cmd_len));
        if (int'(mem_cmd_addr[8:0]) + int'(mem_cmd_len) > 512)
          violation($sformatf("command at word 0x%07h of %0d beats crosses 4 KB", mem_cmd_addr, mem_cmd_len));
        if (mem_cmd_write) begin
          owed_next = {6'd0, mem_cmd_len};
          held_addr = mem_cmd_addr;
          held_len  = int'(mem_cmd_len);
          outstanding_writes++;
        end else begin
          exec_write.push_back(1'b0);
          exec_addr.push_back(mem_cmd_addr);
          exec_len.push_back(int'(mem_cmd_len));
          exec_due.push_back(cycle + longint'(latency));
        end
      end

      // write beat accepted; the write goes to execution with its last beat
      if (mem_wdata_valid && mem_wdata_ready) begin
        write_beats++;
        held_data.push_back(mem_wdata);
        owed_next = owed_next - 16'd1;
        if (owed_next == '0) begin
          exec_write.push_back(1'b1);
          exec_addr.push_back(held_addr);
          exec_len.push_back(held_len);
          exec_due.push_back(cycle + longint'(latency));
          while (held_data.size() != 0) exec_data.push_back(held_data.pop_front());
        end
      end

      // one command executed at a time
      if (exec_write.size() != 0 && cycle >= exec_due[0] && cycle >= busy_until) begin
        automatic bit          write = exec_write.pop_front();
        automatic logic [24:0] addr  = exec_addr.pop_front();
        automatic int          len   = exec_len.pop_front();
        void'(exec_due.pop_front());
        for (int k = 0; k < len; k++) begin
          if (write) poke(addr + 25'(k), exec_data.pop_front());
          else begin
            read_data.push_back(peek(addr + 25'(k)));
            read_last.push_back(k == len - 1);
          end
        end
        if (write) wresp_due.push_back(cycle + longint'(wresp_delay));
        busy_until = cycle + longint'(len / 3 + 2);
      end

      // write responses in order
      if (wresp_due.size() != 0 && cycle >= wresp_due[0]) begin
        void'(wresp_due.pop_front());
        wresp_now = 1'b1;
        wresp_count++;
        outstanding_writes--;
      end
    end

    owed            <= owed_next;
    queue_full      <= exec_write.size() >= 15;
    mem_wresp_valid <= wresp_now;
    cmd_ok          <= $urandom_range(99) < cmd_ready_percent;
    wdata_ok        <= $urandom_range(99) < wdata_ready_percent;
    if (active && read_data.size() != 0 && $urandom_range(99) < rdata_valid_percent) begin
      mem_rdata_valid <= 1'b1;
      mem_rdata       <= read_data[0];
      mem_rdata_last  <= read_last[0];
    end else begin
      mem_rdata_valid <= 1'b0;
    end
  end

endmodule
