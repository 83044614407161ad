// Dual-clock FIFO with gray pointers, first-word-fall-through read and a joint reset of both sides.
module c2c_async_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_active,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_valid,
  output logic [DEPTH_LOG2:0]   rd_level,
  output logic                  rd_active
);

  localparam int PTR_W = DEPTH_LOG2 + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // UNIT RESET
  // Either reset asserts the unit reset of both sides at once, through a reset synchronizer on
  // each side's own clock, so a side whose clock is stopped is held in reset all the same. A side
  // clears its pointers while its unit reset is asserted. It becomes active only once its own unit
  // reset and the other side's have both been released, and the other side's only ends after
  // three of its own clock edges, in which it has cleared its pointers, so a stale pointer never
  // reaches an active side. The unit reset lasts at least three edges, so by its release the copy
  // of the other side's reset shows every assertion since the reset began.
  logic unit_rst_in;
  logic wr_unit_rst, rd_unit_rst;                    // asserted asynchronously
  logic rd_unit_rst_at_wr, wr_unit_rst_at_rd;
  logic wr_run, rd_run;

  assign unit_rst_in = wr_rst || rd_rst;

  c2c_reset_sync wr_reset_sync (.clk(wr_clk), .rst_in(unit_rst_in), .rst_out(wr_unit_rst));
  c2c_reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(unit_rst_in), .rst_out(rd_unit_rst));

  c2c_sync_bit sync_to_wr (.clk(wr_clk), .d(rd_unit_rst), .q(rd_unit_rst_at_wr));
  c2c_sync_bit sync_to_rd (.clk(rd_clk), .d(wr_unit_rst), .q(wr_unit_rst_at_rd));

  always_ff @(posedge wr_clk) wr_run <= !wr_unit_rst && !rd_unit_rst_at_wr;
  always_ff @(posedge rd_clk) rd_run <= !rd_unit_rst && !wr_unit_rst_at_rd;

  assign wr_active = wr_run;
  assign rd_active = rd_run;

  // WRITE SIDE
  logic [PTR_W-1:0] wr_ptr, wr_gray, rd_gray_at_wr, rd_ptr_at_wr;
  logic [PTR_W-1:0] rd_gray, wr_gray_at_rd;
  logic             wr_push;

  c2c_sync_bit #(.WIDTH(PTR_W)) sync_rd_gray (.clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr));

  assign wr_level = wr_ptr - rd_ptr_at_wr;
  assign wr_full  = wr_level[DEPTH_LOG2] || !wr_run;
  assign wr_push  = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_unit_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end

    if (!wr_run) rd_ptr_at_wr <= '0;
    else         rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
  end

  // READ SIDE
  // The RAM output register is the FWFT head. The pointer sent back to the write side counts
  // popped entries, so the write level never under-counts the head.
  // Whether entries remain to fetch is registered from the next fetch pointer and the next
  // synchronized write pointer, compared in gray code, so it equals the compare of the current
  // pointers. The RAM read enable leaves out rd_run to keep the path to the block RAM short.
  // A read while the side is inactive only changes the head data, which is invalid until the
  // next fetch.
  logic             head_valid, fetch, pop, more, ram_read;
  logic [PTR_W-1:0] fetch_ptr, rd_ptr, wr_ptr_at_rd;
  logic [PTR_W-1:0] fetch_gray, fetch_gray_step, level_now;

  c2c_sync_bit #(.WIDTH(PTR_W)) sync_wr_gray (.clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_valid  = head_valid && rd_run;
  assign pop       = rd_en && rd_valid;
  assign ram_read  = more && (!head_valid || rd_en);
  assign fetch     = ram_read && rd_run;
  assign level_now = wr_ptr_at_rd - rd_ptr;

  // The level is registered after this cycle's pop, so it can only lag behind new writes. Both
  // candidates come from registers and pop only selects one.
  always_ff @(posedge rd_clk) begin
    if (rd_unit_rst) begin
      fetch_ptr       <= '0;
      fetch_gray      <= '0;
      fetch_gray_step <= to_gray(PTR_W'(1));
      rd_ptr          <= '0;
      rd_gray         <= '0;
    end else begin
      if (fetch) begin
        fetch_ptr       <= fetch_ptr + 1'b1;
        fetch_gray      <= fetch_gray_step;
        fetch_gray_step <= to_gray(fetch_ptr + PTR_W'(2));
      end
      if (pop) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
    end

    if (!rd_run) begin
      wr_ptr_at_rd <= '0;
      rd_level     <= '0;
      more         <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      wr_ptr_at_rd <= from_gray(wr_gray_at_rd);
      rd_level     <= pop ? level_now - 1'b1 : level_now;
      if (fetch) more <= fetch_gray_step != wr_gray_at_rd;
      else       more <= fetch_gray != wr_gray_at_rd;
      if (fetch)    head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end
  end

  // STORAGE
  c2c_sram_2p #(.DEPTH(1 << DEPTH_LOG2), .WIDTH(WIDTH)) ram (
    .wr_clk (wr_clk),
    .wr_en  (wr_push),
    .wr_addr(wr_ptr[DEPTH_LOG2-1:0]),
    .wr_data(wr_data),
    .rd_clk (rd_clk),
    .rd_en  (ram_read),
    .rd_addr(fetch_ptr[DEPTH_LOG2-1:0]),
    .rd_data(rd_data)
  );

endmodule
