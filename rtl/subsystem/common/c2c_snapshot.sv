// Free-running handshake copy of a source-domain value into core, with a stale flag.
module c2c_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,

  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             src_clock_lost,
  output logic [WIDTH-1:0] value,          // last completed copy
  output logic             stale           // value is not a current copy
);

  // Requests carry a two-bit gray tag. The source captures its value whenever the tag it sees
  // differs from the one it last answered, and answers with that tag. After a reset or an
  // abort, core first waits for an answer to its current tag and discards it, so the copy it
  // keeps next was taken after the source came back.
  logic [1:0]       request_tag, request_tag_at_src;
  logic [1:0]       answer_tag, answer_tag_at_core;
  logic [WIDTH-1:0] held;
  logic             src_rst_at_core;

  // SOURCE SIDE
  c2c_sync_bit #(.WIDTH(2)) sync_request (.clk(src_clk), .d(request_tag), .q(request_tag_at_src));

  // The reset sets the answer to a constant, never to the request it sees, because core may
  // be unclocked with any tag. The value is captured through the reset, so an answer that the
  // reset gives carries a copy taken during the reset. A tag is answered only when it is
  // seen to differ, so an unknown tag in four-state simulation is never answered.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      answer_tag <= 2'b00;
      held       <= src_value;
    end else if (request_tag_at_src != answer_tag) begin
      answer_tag <= request_tag_at_src;
      held       <= src_value;
    end
  end

  // CORE SIDE
  logic abort, restart;

  c2c_sync_bit #(.WIDTH(2)) sync_answer (.clk(core_clk), .d(answer_tag), .q(answer_tag_at_core));
  c2c_sync_bit sync_reset (.clk(core_clk), .d(src_rst), .q(src_rst_at_core));

  assign abort = src_clock_lost || src_rst_at_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_tag <= '0;
      restart     <= 1'b1;
      stale       <= 1'b1;
      value       <= '0;
    end else if (abort) begin
      restart <= 1'b1;
      stale   <= 1'b1;
    end else if (answer_tag_at_core == request_tag) begin
      if (!restart) begin
        value <= held;
        stale <= 1'b0;
      end
      restart     <= 1'b0;
      request_tag <= {request_tag[0], !request_tag[1]};
    end
  end

endmodule
