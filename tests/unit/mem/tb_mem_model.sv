// Behavioural SDRAM behind one memory client port, executing commands in order.
module tb_mem_model #(
  parameter int LATENCY = 12,
  parameter int SEED    = 1
) (
  input  logic        clk,
  input  logic        active,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [24:0] cmd_addr,
  input  logic [9:0]  cmd_len,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  output logic        wresp_valid,
  output logic        wresp_error,
  output logic        rdata_valid,
  input  logic        rdata_ready,
  output logic [63:0] rdata,
  output logic        rdata_last,
  output logic        rdata_error
);

  logic [63:0] mem [logic [24:0]];

  typedef struct {
    logic        write;
    logic [24:0] addr;
    int          len;
  } command_t;

  command_t commands [$];
  int       wresp_due [$];
  int       now;
  int       beat;
  int       wait_cycles;
  bit       busy;
  command_t current;
  int       seed = SEED;
  int       commands_seen;
  int       write_boundary_errors;
  longint   poison_read = -1;   // word address whose next read beat carries the error flag
  int       read_errors_sent;

  initial begin
    cmd_ready   = 1'b0;
    wdata_ready = 1'b0;
    wresp_valid = 1'b0;
    wresp_error = 1'b0;
    rdata_valid = 1'b0;
    rdata       = '0;
    rdata_last  = 1'b0;
    rdata_error = 1'b0;
    now         = 0;
    busy        = 0;
  end

  function automatic logic [63:0] peek(input logic [24:0] addr);
    return mem.exists(addr) ? mem[addr] : 64'hDEAD_0000_0000_0000 | 64'(addr);
  endfunction

  function automatic void poke(input logic [24:0] addr, input logic [63:0] value);
    mem[addr] = value;
  endfunction

  always @(posedge clk) begin
    now <= now + 1;

    if (!active) begin
      commands.delete();
      wresp_due.delete();
      busy        = 0;
      cmd_ready   <= 1'b0;
      wdata_ready <= 1'b0;
      wresp_valid <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      // COMMANDS
      if (cmd_valid && cmd_ready) begin
        command_t c;
        c.write = cmd_write;
        c.addr  = cmd_addr;
        c.len   = int'(cmd_len);
        if ((int'(cmd_addr[8:0]) + c.len) > 512) write_boundary_errors++;
        commands.push_back(c);
        commands_seen++;
      end
      cmd_ready <= commands.size() < 3 && 1'b1;

      // WRITE RESPONSES
      wresp_valid <= 1'b0;
      wresp_error <= 1'b0;
      if (wresp_due.size() != 0 && wresp_due[0] <= now) begin
        void'(wresp_due.pop_front());
        wresp_valid <= 1'b1;
      end

      // EXECUTION
      if (!busy && commands.size() != 0) begin
        current     = commands.pop_front();
        busy        = 1;
        beat        = 0;
        wait_cycles = current.write ? 0 : LATENCY;
      end

      if (busy && current.write) begin
        if (wdata_valid && wdata_ready) begin
          mem[current.addr + 25'(beat)] = wdata;
          beat++;
          if (beat == current.len) begin
            wresp_due.push_back(now + LATENCY);
            busy = 0;
          end
        end
        wdata_ready <= busy && current.write && (($random(seed) & 7) != 0);
      end else begin
        wdata_ready <= 1'b0;
      end

      if (rdata_valid && rdata_ready) rdata_valid <= 1'b0;
      if (busy && !current.write) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else if (!rdata_valid || rdata_ready) begin
          rdata_valid <= 1'b1;
          rdata       <= peek(current.addr + 25'(beat));
          rdata_last  <= beat == current.len - 1;
          rdata_error <= 1'b0;
          if (poison_read == longint'(current.addr + 25'(beat))) begin
            rdata_error <= 1'b1;
            poison_read = -1;
            read_errors_sent++;
          end
          beat++;
          if (beat == current.len) busy = 0;
        end
      end
    end
  end

endmodule
