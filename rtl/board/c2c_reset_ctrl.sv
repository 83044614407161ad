// Power-on, edge-clock start-up and per-domain resets of the board.
module c2c_reset_ctrl #(
  parameter int POR_CYCLES_LOG2 = 16,   // 2.6 ms of the 25 MHz oscillator
  parameter int STRETCH_LOG2    = 6     // remote reset held for 64 oscillator cycles
) (
  input  logic       clk_ref,           // 25 MHz oscillator
  input  logic       button_n,          // asynchronous, low while pressed
  input  logic       pll0_lock,
  input  logic       pll1_lock,

  // DOMAIN CLOCKS
  input  logic       clk_tx_left,
  input  logic       clk_tx_right,
  input  logic       clk_rx_left,
  input  logic       clk_rx_right,
  input  logic       clk_core,
  input  logic       clk_sdram,
  input  logic       clk_host,

  // REQUESTS
  input  logic [1:0] rx_lane_reset_req,  // core domain, [0] left, [1] right
  input  logic       remote_reset_req,   // core domain pulse
  input  logic [5:0] domain_reset_req,   // host domain levels

  // EDGE-CLOCK CONTROL
  output logic       tx_eclk_stop,
  output logic       tx_div_rst,
  output logic [1:0] rx_eclk_stop,
  output logic [1:0] rx_div_rst,

  // DOMAIN RESETS
  output logic       rst_tx_left,
  output logic       rst_tx_right,
  output logic       rst_rx_left,
  output logic       rst_rx_right,
  output logic       rst_core,
  output logic       rst_sdram,
  output logic       rst_host,
  output logic       por
);

  // Nothing resets this logic, so its registers start from their configuration values
  /* verilator lint_off PROCASSINIT */

  // BUTTON AND LOCK SYNCHRONIZERS
  logic [1:0] button_sync = 2'b11;
  logic       pll0_locked;
  logic       pll1_locked;

  always_ff @(posedge clk_ref) button_sync <= {button_sync[0], button_n};

  c2c_sync_bit #(.WIDTH(2)) lock_sync (
    .clk (clk_ref),
    .d   ({pll1_lock, pll0_lock}),
    .q   ({pll1_locked, pll0_locked})
  );

  // POWER-ON RESET
  // Released once the count has run out with PLL0 locked, and started again only by the button.
  // A later loss of lock resets the clocked domains but never reasserts por.
  logic [POR_CYCLES_LOG2:0] por_count = '0;
  /* verilator lint_off SYNCASYNCNET */
  logic                     por_ref   = 1'b1;   // sequencer input and asynchronous reset source
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_ref) begin
    if (!button_sync[1])                  por_count <= '0;
    else if (!por_count[POR_CYCLES_LOG2]) por_count <= por_count + 1'b1;

    if (!button_sync[1])                                por_ref <= 1'b1;
    else if (por_count[POR_CYCLES_LOG2] && pll0_locked) por_ref <= 1'b0;
  end

  c2c_reset_sync por_core_sync (.clk(clk_core), .rst_in(por_ref), .rst_out(por));

  // CORE-DOMAIN REQUESTS
  logic [1:0] rx_req_seen     = '0;
  logic       remote_req_seen = 1'b0;
  logic [1:0] rx_restart;
  logic [1:0] rx_req_level;
  logic       remote_pulse;

  always_ff @(posedge clk_core) begin
    rx_req_seen     <= rx_lane_reset_req;
    remote_req_seen <= remote_reset_req;
  end

  for (genvar side = 0; side < 2; side++) begin : gen_rx_req
    c2c_pulse_sync restart_sync (
      .src_clk   (clk_core),
      .src_rst   (por),
      .src_pulse (rx_lane_reset_req[side] && !rx_req_seen[side]),
      .dst_clk   (clk_ref),
      .dst_rst   (por_ref),
      .dst_pulse (rx_restart[side])
    );
  end

  c2c_sync_bit #(.WIDTH(2)) rx_req_sync (.clk(clk_ref), .d(rx_lane_reset_req), .q(rx_req_level));

  c2c_pulse_sync remote_sync (
    .src_clk   (clk_core),
    .src_rst   (por),
    .src_pulse (remote_reset_req && !remote_req_seen),
    .dst_clk   (clk_ref),
    .dst_rst   (por_ref),
    .dst_pulse (remote_pulse)
  );

  // REMOTE RESET STRETCH
  logic [STRETCH_LOG2:0] remote_count = {1'b1, {STRETCH_LOG2{1'b0}}};
  logic                  remote_hold  = 1'b0;

  always_ff @(posedge clk_ref) begin
    if (remote_pulse)                     remote_count <= '0;
    else if (!remote_count[STRETCH_LOG2]) remote_count <= remote_count + 1'b1;
    remote_hold <= !remote_count[STRETCH_LOG2];
  end

  // EDGE-CLOCK START-UP
  // Sequence 0 is the transmit pair, 1 and 2 the receive sides. The divider reset is released
  // while the edge clock is still stopped, so every CLKDIVF and gearbox of a side starts on the
  // same edge when STOP falls. The domain reset is held until the divided clock has run.
  localparam int SEQUENCES = 3;

  logic [SEQUENCES-1:0]      seq_hold;
  logic [SEQUENCES-1:0]      seq_stop    = '1;
  logic [SEQUENCES-1:0]      seq_div_rst = '1;
  logic [SEQUENCES-1:0]      seq_busy    = '1;
  logic [SEQUENCES-1:0][5:0] seq_count   = '0;

  assign seq_hold[0] = por_ref || !pll0_locked;
  // A receive side reruns its sequence once when its clock is reported lost, never for as long
  // as the report lasts. Holding the divider in reset for the whole report would stop the very
  // clock whose return ends it, so the side would never come back.
  assign seq_hold[1] = por_ref || rx_restart[0];
  assign seq_hold[2] = por_ref || rx_restart[1];

  for (genvar s = 0; s < SEQUENCES; s++) begin : gen_seq
    always_ff @(posedge clk_ref) begin
      if (seq_hold[s])           seq_count[s] <= '0;
      else if (!seq_count[s][5]) seq_count[s] <= seq_count[s] + 1'b1;

      seq_div_rst[s] <= seq_hold[s] || seq_count[s] < 6'd8;
      seq_stop[s]    <= seq_hold[s] || seq_count[s] < 6'd16;
      seq_busy[s]    <= seq_hold[s] || !seq_count[s][5];
    end
  end

  assign tx_eclk_stop = seq_stop[0];
  assign tx_div_rst   = seq_div_rst[0];
  assign rx_eclk_stop = seq_stop[2:1];
  assign rx_div_rst   = seq_div_rst[2:1];

  /* verilator lint_on PROCASSINIT */

  // DOMAIN RESETS
  // Every source is a register output, so the OR in front of each synchronizer cannot glitch.
  c2c_reset_sync tx_left_sync (
    .clk(clk_tx_left), .rst_in(seq_busy[0] || domain_reset_req[0]), .rst_out(rst_tx_left)
  );
  c2c_reset_sync tx_right_sync (
    .clk(clk_tx_right), .rst_in(seq_busy[0] || domain_reset_req[1]), .rst_out(rst_tx_right)
  );
  c2c_reset_sync rx_left_sync (
    .clk(clk_rx_left), .rst_in(seq_busy[1] || rx_req_level[0] || domain_reset_req[2]),
    .rst_out(rst_rx_left)
  );
  c2c_reset_sync rx_right_sync (
    .clk(clk_rx_right), .rst_in(seq_busy[2] || rx_req_level[1] || domain_reset_req[3]),
    .rst_out(rst_rx_right)
  );
  c2c_reset_sync core_sync (
    .clk(clk_core), .rst_in(por_ref || !pll0_locked || remote_hold || domain_reset_req[4]),
    .rst_out(rst_core)
  );
  c2c_reset_sync sdram_sync (
    .clk(clk_sdram), .rst_in(por_ref || !pll1_locked || domain_reset_req[5]), .rst_out(rst_sdram)
  );
  c2c_reset_sync host_sync (.clk(clk_host), .rst_in(por_ref), .rst_out(rst_host));

endmodule
