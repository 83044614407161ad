// Round-robin arbiter of the target and initiator memory ports onto one memory port.
module c2c_mem_arbiter #(
  parameter int ROUTE_DEPTH_LOG2 = 3
) (
  input  logic        clk,
  input  logic        rst,

  // TARGET CLIENT
  input  logic        tgt_mem_cmd_valid,
  output logic        tgt_mem_cmd_ready,
  input  logic        tgt_mem_cmd_write,
  input  logic [24:0] tgt_mem_cmd_addr,
  input  logic [9:0]  tgt_mem_cmd_len,
  input  logic        tgt_mem_wdata_valid,
  output logic        tgt_mem_wdata_ready,
  input  logic [63:0] tgt_mem_wdata,
  output logic        tgt_mem_wresp_valid,
  output logic        tgt_mem_wresp_error,
  output logic        tgt_mem_rdata_valid,
  input  logic        tgt_mem_rdata_ready,
  output logic [63:0] tgt_mem_rdata,
  output logic        tgt_mem_rdata_last,
  output logic        tgt_mem_rdata_error,
  output logic        tgt_mem_active,

  // INITIATOR CLIENT
  input  logic        ini_mem_cmd_valid,
  output logic        ini_mem_cmd_ready,
  input  logic        ini_mem_cmd_write,
  input  logic [24:0] ini_mem_cmd_addr,
  input  logic [9:0]  ini_mem_cmd_len,
  input  logic        ini_mem_wdata_valid,
  output logic        ini_mem_wdata_ready,
  input  logic [63:0] ini_mem_wdata,
  output logic        ini_mem_wresp_valid,
  output logic        ini_mem_wresp_error,
  output logic        ini_mem_rdata_valid,
  input  logic        ini_mem_rdata_ready,
  output logic [63:0] ini_mem_rdata,
  output logic        ini_mem_rdata_last,
  output logic        ini_mem_rdata_error,
  output logic        ini_mem_active,

  // MEMORY PORT
  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [24:0] mem_cmd_addr,
  output logic [9:0]  mem_cmd_len,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [63:0] mem_wdata,
  input  logic        mem_wresp_valid,
  input  logic        mem_wresp_error,
  input  logic        mem_rdata_valid,
  output logic        mem_rdata_ready,
  input  logic [63:0] mem_rdata,
  input  logic        mem_rdata_last,
  input  logic        mem_rdata_error,
  input  logic        mem_active
);

  localparam int DEPTH = 1 << ROUTE_DEPTH_LOG2;
  localparam int PTR_W = ROUTE_DEPTH_LOG2 + 1;

  // Client index in the route queues
  localparam logic CLIENT_TGT = 1'b0;
  localparam logic CLIENT_INI = 1'b1;

  logic flush;
  logic       write_client;
  logic [9:0] write_length;
  logic [9:0] write_count;
  logic       beat_fire;

  // ROUTE QUEUES
  // Write data route holds {client, length}, response and read routes hold the client.
  logic [10:0]      write_route [DEPTH];
  logic [PTR_W-1:0] write_head, write_tail;
  logic             response_route [DEPTH];
  logic [PTR_W-1:0] response_head, response_tail;
  logic             read_route [DEPTH];
  logic [PTR_W-1:0] read_head, read_tail;

  logic write_room, response_room, read_room;
  logic write_pending, response_pending, read_pending;

  assign flush = rst || !mem_active;

  assign write_room    = (write_tail - write_head) != PTR_W'(DEPTH);
  assign response_room = (response_tail - response_head) != PTR_W'(DEPTH);
  assign read_room     = (read_tail - read_head) != PTR_W'(DEPTH);

  assign write_pending    = write_tail != write_head;
  assign response_pending = response_tail != response_head;
  assign read_pending     = read_tail != read_head;

  // COMMAND ARBITRATION
  // The granted command waits in an output register, so a client's command is taken and
  // routed in the same cycle and mem_cmd_* stays stable until accepted.
  logic tgt_request, ini_request;
  logic take, take_ini, take_write;
  logic last_ini;
  logic out_ready;

  function automatic logic room_for(input logic write, input logic wroom, input logic broom,
                                    input logic rroom);
    return write ? (wroom && broom) : rroom;
  endfunction

  // One write at a time has beats outstanding, and its client issues nothing more until the
  // last beat is taken. The memory port may serve the other client's reads ahead of that
  // write, so only the order within each client is kept.
  logic tgt_blocked, ini_blocked;

  assign tgt_blocked = write_pending && (write_client == CLIENT_TGT || tgt_mem_cmd_write);
  assign ini_blocked = write_pending && (write_client == CLIENT_INI || ini_mem_cmd_write);

  assign out_ready   = !mem_cmd_valid || mem_cmd_ready;
  assign tgt_request = tgt_mem_cmd_valid && !tgt_blocked &&
                       room_for(tgt_mem_cmd_write, write_room, response_room, read_room);
  assign ini_request = ini_mem_cmd_valid && !ini_blocked &&
                       room_for(ini_mem_cmd_write, write_room, response_room, read_room);
  assign take        = !flush && out_ready && (tgt_request || ini_request);
  assign take_ini    = ini_request && (!tgt_request || !last_ini);
  assign take_write  = take_ini ? ini_mem_cmd_write : tgt_mem_cmd_write;

  assign tgt_mem_cmd_ready = take && !take_ini;
  assign ini_mem_cmd_ready = take && take_ini;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_cmd_valid <= 1'b0;
      mem_cmd_write <= 1'b0;
      mem_cmd_addr  <= '0;
      mem_cmd_len   <= '0;
    end else if (flush) begin
      mem_cmd_valid <= 1'b0;
    end else if (take) begin
      mem_cmd_valid <= 1'b1;
      mem_cmd_write <= take_write;
      mem_cmd_addr  <= take_ini ? ini_mem_cmd_addr : tgt_mem_cmd_addr;
      mem_cmd_len   <= take_ini ? ini_mem_cmd_len : tgt_mem_cmd_len;
    end else if (mem_cmd_ready) begin
      mem_cmd_valid <= 1'b0;
    end

    if (rst) last_ini <= 1'b0;
    else if (take) last_ini <= take_ini;
  end

  // ROUTE PUSH
  logic [9:0] take_len;

  assign take_len = take_ini ? ini_mem_cmd_len : tgt_mem_cmd_len;

  always_ff @(posedge clk) begin
    if (take && take_write) begin
      write_route[write_tail[ROUTE_DEPTH_LOG2-1:0]]       <= {take_ini, take_len};
      response_route[response_tail[ROUTE_DEPTH_LOG2-1:0]] <= take_ini;
    end
    if (take && !take_write) read_route[read_tail[ROUTE_DEPTH_LOG2-1:0]] <= take_ini;
  end

  // WRITE DATA ROUTING

  assign {write_client, write_length} = write_route[write_head[ROUTE_DEPTH_LOG2-1:0]];

  assign mem_wdata_valid = write_pending &&
                           (write_client == CLIENT_INI ? ini_mem_wdata_valid : tgt_mem_wdata_valid);
  assign mem_wdata       = write_client == CLIENT_INI ? ini_mem_wdata : tgt_mem_wdata;
  assign tgt_mem_wdata_ready = write_pending && write_client == CLIENT_TGT && mem_wdata_ready;
  assign ini_mem_wdata_ready = write_pending && write_client == CLIENT_INI && mem_wdata_ready;
  assign beat_fire = mem_wdata_valid && mem_wdata_ready;

  // READ DATA ROUTING
  logic read_client;

  assign read_client     = read_route[read_head[ROUTE_DEPTH_LOG2-1:0]];
  assign mem_rdata_ready = read_pending &&
                           (read_client == CLIENT_INI ? ini_mem_rdata_ready : tgt_mem_rdata_ready);

  assign tgt_mem_rdata_valid = mem_rdata_valid && read_pending && read_client == CLIENT_TGT;
  assign ini_mem_rdata_valid = mem_rdata_valid && read_pending && read_client == CLIENT_INI;
  assign tgt_mem_rdata       = mem_rdata;
  assign ini_mem_rdata       = mem_rdata;
  assign tgt_mem_rdata_last  = mem_rdata_last;
  assign ini_mem_rdata_last  = mem_rdata_last;
  assign tgt_mem_rdata_error = mem_rdata_error;
  assign ini_mem_rdata_error = mem_rdata_error;

  // WRITE RESPONSE ROUTING
  logic response_client;

  assign response_client     = response_route[response_head[ROUTE_DEPTH_LOG2-1:0]];
  assign tgt_mem_wresp_valid = mem_wresp_valid && response_pending && response_client == CLIENT_TGT;
  assign ini_mem_wresp_valid = mem_wresp_valid && response_pending && response_client == CLIENT_INI;
  assign tgt_mem_wresp_error = mem_wresp_error;
  assign ini_mem_wresp_error = mem_wresp_error;

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (flush) begin
      write_head    <= '0;
      write_tail    <= '0;
      write_count   <= '0;
      response_head <= '0;
      response_tail <= '0;
      read_head     <= '0;
      read_tail     <= '0;
    end else begin
      if (take && take_write) begin
        write_tail    <= write_tail + 1'b1;
        response_tail <= response_tail + 1'b1;
      end
      if (take && !take_write) read_tail <= read_tail + 1'b1;

      if (beat_fire) begin
        if (write_count == write_length - 10'd1) begin
          write_count <= '0;
          write_head  <= write_head + 1'b1;
        end else begin
          write_count <= write_count + 10'd1;
        end
      end

      if (mem_rdata_valid && mem_rdata_ready && mem_rdata_last) read_head <= read_head + 1'b1;
      if (mem_wresp_valid && response_pending) response_head <= response_head + 1'b1;
    end
  end

  // ACTIVE
  assign tgt_mem_active = mem_active;
  assign ini_mem_active = mem_active;

endmodule
