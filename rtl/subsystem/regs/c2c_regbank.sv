// Register bank with two bus masters, event counters and lane status readout.
module c2c_regbank
  import c2c_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // HOST MASTER
  input  logic                      host_reg_req_valid,
  output logic                      host_reg_req_ready,
  input  logic                      host_reg_req_write,
  input  logic [11:0]               host_reg_req_addr,
  input  logic [31:0]               host_reg_req_wdata,
  output logic                      host_reg_rsp_valid,
  output logic [31:0]               host_reg_rsp_rdata,
  output logic                      host_reg_rsp_error,

  // TARGET MASTER
  input  logic                      tgt_reg_req_valid,
  output logic                      tgt_reg_req_ready,
  input  logic                      tgt_reg_req_write,
  input  logic [11:0]               tgt_reg_req_addr,
  input  logic [31:0]               tgt_reg_req_wdata,
  output logic                      tgt_reg_rsp_valid,
  output logic [31:0]               tgt_reg_rsp_rdata,
  output logic                      tgt_reg_rsp_error,

  // LINK
  input  logic                      rx_bonded,
  input  logic                      tx_up,
  input  logic                      link_up,
  input  logic                      peer_clk_present,
  input  logic [23:0]               bond_lane_map,
  input  logic [7:0]                generation,
  output logic                      reinit_reg,
  output logic [31:0]               timeout_cycles,

  // DMA CHANNELS
  output logic [3:0][31:0]          dma_local_addr,
  output logic [3:0][31:0]          dma_remote_addr,
  output logic [3:0][31:0]          dma_length,
  output logic [3:0]                dma_dir,
  output logic [3:0]                dma_go,
  input  logic [3:0]                dma_busy,
  input  logic [3:0]                dma_done_set,
  input  logic [3:0]                dma_error_set,
  input  logic [3:0][31:0]          dma_frames_done,

  // CONTROL REQUESTS
  output logic [11:0]               ctl_addr,
  output logic [31:0]               ctl_wdata,
  output logic [2:0]                ctl_cmd,
  output logic                      ctl_go,
  input  logic                      ctl_busy,
  input  logic                      ctl_done_set,
  input  logic                      ctl_error_set,
  input  logic [31:0]               ctl_rdata,
  input  logic                      ctl_rdata_set,

  // COUNTERS
  // The ECC counters count one bit a buffer, and their cnt_inc bits are not used.
  input  logic [COUNTERS-1:0]       cnt_inc,
  input  logic [3:0]                cnt_ecc_corrected,
  input  logic [3:0]                cnt_ecc_fatal,
  input  logic                      snapshot_req,

  // LANES
  input  logic [LANES-1:0]          lane_locked,
  input  logic [LANES-1:0]          lane_qualified,
  input  logic [LANES-1:0]          lane_in_bond,
  input  logic [LANES-1:0]          lane_stale,
  input  logic [LANES-1:0][4:0][31:0] lane_counters,

  // PAYLOAD CHECKER, 0x200 TO 0x2FF
  output logic                      pattern_request,
  input  logic                      pattern_held,
  input  logic                      tx_pattern,
  input  logic                      rx_pattern,
  input  logic [LANES-1:0]          tx_pattern_active,   // synchronized from the TX lanes
  output logic [LANES-1:0]          check_arm,
  output logic [3*LANES-1:0]        check_names,
  input  logic [LANES-1:0]          check_active,        // synchronized from the receive lanes
  input  logic [LANES-1:0]          check_in_period,
  input  logic [LANES-1:0]          check_stale,
  input  check_counts_t [LANES-1:0] check_counts,
  output logic [2*LANES-1:0]        pattern_wr_en,       // [7:0] TX lane, [15:8] receive lane
  output logic [8:0]                pattern_wr_addr,
  output logic [63:0]               pattern_wr_data,

  // TRACE REGISTERS, 0x180 TO 0x1FF
  output logic                      trace_reg_sel,
  output logic                      trace_reg_write,
  output logic [6:0]                trace_reg_addr,
  output logic [31:0]               trace_reg_wdata,
  input  logic                      trace_reg_rsp_valid,
  input  logic [31:0]               trace_reg_rdata,
  input  logic                      trace_reg_rsp_error
);

  // REQUEST ARBITRATION
  logic        busy;
  logic        second;                                 // a checker counter read takes two cycles
  logic        respond;
  logic        grant_tgt;
  logic        last_tgt;
  logic        from_tgt;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        in_check;

  assign in_check = req_addr[11:7] == REG_CHECK_BASE[11:7];

  assign grant_tgt          = tgt_reg_req_valid && (!host_reg_req_valid || !last_tgt);
  assign host_reg_req_ready = !rst && !busy && !grant_tgt;
  assign tgt_reg_req_ready  = !rst && !busy && grant_tgt;

  always_ff @(posedge clk) begin
    respond <= 1'b0;
    if (!busy && (host_reg_req_valid || tgt_reg_req_valid)) begin
      busy      <= 1'b1;
      from_tgt  <= grant_tgt;
      last_tgt  <= grant_tgt;
      req_write <= grant_tgt ? tgt_reg_req_write : host_reg_req_write;
      req_addr  <= grant_tgt ? tgt_reg_req_addr : host_reg_req_addr;
      req_wdata <= grant_tgt ? tgt_reg_req_wdata : host_reg_req_wdata;
    end else if (busy && in_check && !req_write && !second) begin
      second <= 1'b1;
    end else if (busy) begin
      busy    <= 1'b0;
      second  <= 1'b0;
      respond <= 1'b1;
    end
    if (rst) begin
      busy     <= 1'b0;
      second   <= 1'b0;
      respond  <= 1'b0;
      last_tgt <= 1'b0;
    end
  end

  // ADDRESS DECODE
  logic       write_now;
  logic [1:0] channel;
  logic [2:0] lane;
  logic [2:0] offset;

  assign write_now = busy && req_write;
  assign channel   = req_addr[4:3];
  assign lane      = req_addr[5:3];
  assign offset    = req_addr[2:0];

  function automatic logic in_block(input logic [11:0] addr, input logic [11:0] base,
                                    input logic [11:0] size);
    return addr >= base && addr < base + size;
  endfunction

  // STORAGE
  logic [31:0]               scratch;
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-1:0][31:0] snapshot;
  logic [3:0]                dma_done;
  logic [3:0]                dma_error;
  logic                      ctl_done;
  logic                      ctl_error;
  logic [31:0]               ctl_rdata_q;

  always_ff @(posedge clk) begin
    reinit_reg <= 1'b0;
    dma_go     <= '0;
    ctl_go     <= 1'b0;

    if (write_now) begin
      case (req_addr)
        REG_SCRATCH:    scratch <= req_wdata;
        REG_LINK_CTRL:  reinit_reg <= req_wdata[0];
        REG_TIMEOUT:    timeout_cycles <= req_wdata;
        REG_CTL_ADDR:   ctl_addr <= req_wdata[11:0];
        REG_CTL_WDATA:  ctl_wdata <= req_wdata;
        REG_CTL_CMD: begin
          ctl_cmd <= req_wdata[2:0];
          ctl_go  <= 1'b1;
        end
        default: ;
      endcase
      if (in_block(req_addr, REG_DMA_BASE, 12'd32)) begin
        case (offset)
          3'd0: dma_local_addr[channel]  <= req_wdata;
          3'd1: dma_remote_addr[channel] <= req_wdata;
          3'd2: dma_length[channel]      <= req_wdata;
          3'd3: begin
            dma_dir[channel] <= req_wdata[1];
            dma_go[channel]  <= req_wdata[0] && !dma_busy[channel];
          end
          default: ;
        endcase
      end
    end

    // Status bits: a set in the same cycle as a clear wins
    for (int ch = 0; ch < 4; ch++) begin
      // A go is passed on only while its channel is idle, and done and error clear in the cycle
      // the channel takes it. No set can fall in that cycle, so the previous transfer's end never
      // shows while the next one runs, and a refused go sets both again one cycle later.
      if (dma_go[ch]) begin
        dma_done[ch]  <= 1'b0;
        dma_error[ch] <= 1'b0;
      end
      if (write_now && in_block(req_addr, REG_DMA_BASE, 12'd32) && channel == 2'(ch) &&
          offset == 3'd4) begin
        if (req_wdata[1]) dma_done[ch] <= 1'b0;
        if (req_wdata[2]) dma_error[ch] <= 1'b0;
      end
      if (dma_done_set[ch]) dma_done[ch] <= 1'b1;
      if (dma_error_set[ch]) dma_error[ch] <= 1'b1;
    end

    if (write_now && req_addr == REG_CTL_STATUS) begin
      if (req_wdata[1]) ctl_done <= 1'b0;
      if (req_wdata[2]) ctl_error <= 1'b0;
    end
    if (ctl_done_set) ctl_done <= 1'b1;
    if (ctl_error_set) ctl_error <= 1'b1;
    if (ctl_rdata_set) ctl_rdata_q <= ctl_rdata;

    if (rst) begin
      scratch         <= '0;
      timeout_cycles  <= 32'(TIMEOUT_RESET);
      reinit_reg      <= 1'b0;
      dma_local_addr  <= '0;
      dma_remote_addr <= '0;
      dma_length      <= '0;
      dma_dir         <= '0;
      dma_go          <= '0;
      dma_done        <= '0;
      dma_error       <= '0;
      ctl_addr        <= '0;
      ctl_wdata       <= '0;
      ctl_cmd         <= '0;
      ctl_go          <= 1'b0;
      ctl_done        <= 1'b0;
      ctl_error       <= 1'b0;
      ctl_rdata_q     <= '0;
    end
  end

  // PAYLOAD CHECKER REGISTERS
  // A pattern RAM is written only while its lane side has stopped reading it. The TX request and
  // tx_pattern cover the time before the first flagged row reaches a lane's active bit.
  logic [12:0] pattern_addr;                           // [12] checker RAM, [11:9] lane, [8:0] word
  logic [31:0] pattern_lo, pattern_hi;
  logic [2:0]  pattern_lane;
  logic        ram_busy, names_locked, write_refused;

  assign pattern_lane  = pattern_addr[11:9];
  // An arm bit cleared before its active bit has come back from the lane would leave a gap of a
  // few cycles, so the refusal also covers the arm bit's last six cycles.
  localparam int ARM_TRAIL = 6;
  logic [ARM_TRAIL-1:0][LANES-1:0] arm_trail;
  logic [LANES-1:0]                arm_recent;

  always_ff @(posedge clk) begin
    arm_trail <= {arm_trail[ARM_TRAIL-2:0], check_arm};
    if (rst) arm_trail <= '0;
  end

  always_comb begin
    arm_recent = check_arm;
    for (int age = 0; age < ARM_TRAIL; age++) arm_recent = arm_recent | arm_trail[age];
  end

  assign ram_busy      = pattern_addr[12] ? arm_recent[pattern_lane] || check_active[pattern_lane]
                                          : pattern_request || pattern_held || tx_pattern ||
                                            tx_pattern_active[pattern_lane];
  assign names_locked  = |arm_recent || |check_active;
  assign write_refused = (req_addr == REG_PATTERN_CTRL && from_tgt) ||
                         (req_addr == REG_CHECK_NAMES && names_locked) ||
                         (req_addr == REG_PATTERN_DATA_HI && ram_busy);

  always_ff @(posedge clk) begin
    pattern_wr_en <= '0;
    if (write_now && !write_refused) begin
      case (req_addr)
        REG_PATTERN_CTRL:    pattern_request <= req_wdata[0];
        REG_CHECK_CTRL:      check_arm <= req_wdata[LANES-1:0];
        REG_CHECK_NAMES:     check_names <= req_wdata[3*LANES-1:0];
        REG_PATTERN_ADDR:    pattern_addr <= req_wdata[12:0];
        REG_PATTERN_DATA_LO: pattern_lo <= req_wdata;
        REG_PATTERN_DATA_HI: begin
          pattern_hi        <= req_wdata;
          pattern_addr[8:0] <= pattern_addr[8:0] + 1'b1;
          pattern_wr_en[{pattern_addr[12], pattern_lane}] <= 1'b1;
        end
        default: ;
      endcase
    end
    pattern_wr_addr <= pattern_addr[8:0];
    pattern_wr_data <= {req_wdata, pattern_lo};
    if (rst) begin
      pattern_request <= 1'b0;
      check_arm       <= '0;
      check_names     <= 24'o76543210;
      pattern_addr    <= '0;
      pattern_lo      <= '0;
      pattern_hi      <= '0;
      pattern_wr_en   <= '0;
    end
  end

  // CHECKER COUNTER READS
  // Each lane's word is picked and registered beside that lane's copy in the first cycle, and
  // the lane is picked in the second, so that 32 bits a lane cross the die instead of the whole
  // copy. A read of the low half of bytes compared keeps the high half of the same copy for the
  // next read of the high half.
  logic [LANES-1:0][31:0] lane_word_q;
  logic [LANES-1:0][15:0] lane_high_q;
  logic [LANES-1:0][15:0] bytes_hi_held;
  logic [2:0]             check_lane;
  logic [3:0]             check_word;
  logic [31:0]            check_data;
  logic                   check_error;

  assign check_lane = req_addr[6:4];
  assign check_word = req_addr[3:0];

  function automatic logic [31:0] check_word_of(input check_counts_t counts, input logic [3:0] state,
                                                input logic [3:0] word);
    case (word)
      4'd0:    return {28'd0, state};
      4'd1:    return counts.bytes[31:0];
      4'd3:    return counts.differ;
      4'd4:    return counts.missing;
      4'd5:    return counts.misrouted;
      4'd6:    return counts.periods;
      4'd7:    return {counts.first_valid, 22'd0, counts.first_index};
      4'd8:    return counts.first_xor[31:0];
      4'd9:    return counts.first_xor[63:32];
      default: return '0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      lane_word_q[p] <= check_word_of(check_counts[p], {check_stale[p], check_in_period[p], check_active[p],
                                                        check_arm[p]}, check_word);
      lane_high_q[p] <= check_counts[p].bytes[47:32];
    end
    if (busy && second && check_word == 4'd1)
      bytes_hi_held[check_lane] <= lane_high_q[check_lane];
    if (rst) bytes_hi_held <= '0;
  end

  assign check_error = check_word > 4'd9;
  assign check_data  = check_word == 4'd2 ? {16'd0, bytes_hi_held[check_lane]} : lane_word_q[check_lane];

  // COUNTERS AND SNAPSHOT
  // The ECC counters add one for each buffer that reports in the cycle. The reports are
  // registered first, because they come from the buffers' decoders across the die.
  logic [3:0]  ecc_corrected_q, ecc_fatal_q;
  logic [32:0] corrected_sum, fatal_sum;

  always_ff @(posedge clk) begin
    ecc_corrected_q <= rst ? '0 : cnt_ecc_corrected;
    ecc_fatal_q     <= rst ? '0 : cnt_ecc_fatal;
  end

  assign corrected_sum = {1'b0, counters[CNT_ECC_CORRECTED]} + 33'($countones(ecc_corrected_q));
  assign fatal_sum     = {1'b0, counters[CNT_ECC_FATAL]} + 33'($countones(ecc_fatal_q));

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++)
      if (cnt_inc[index] && counters[index] != 32'hFFFF_FFFF)
        counters[index] <= counters[index] + 32'd1;
    counters[CNT_ECC_CORRECTED] <= corrected_sum[32] ? 32'hFFFF_FFFF : corrected_sum[31:0];
    counters[CNT_ECC_FATAL]     <= fatal_sum[32] ? 32'hFFFF_FFFF : fatal_sum[31:0];
    if (snapshot_req) snapshot <= counters;
    if (rst) begin
      counters <= '0;
      snapshot <= '0;
    end
  end

  // READ MUX
  logic [4:0][31:0] lane_row;
  logic [31:0]      lane_counter;
  logic [3:0]       counter_index;

  // Lane counters are picked by lane, then by counter, to keep the mux narrow.
  assign counter_index = req_addr[3:0];
  assign lane_row      = lane_counters[lane];

  assign lane_counter = offset == 3'd1 ? lane_row[0] :
                        offset == 3'd2 ? lane_row[1] :
                        offset == 3'd3 ? lane_row[2] :
                        offset == 3'd4 ? lane_row[3] : lane_row[4];

  logic [31:0] read_data;
  logic        read_error;
  logic        read_only;

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    read_only  = 1'b1;
    case (req_addr)
      REG_ID:          read_data = ID_VALUE;
      REG_SCRATCH: begin
        read_data = scratch;
        read_only = 1'b0;
      end
      REG_LINK_STATUS: read_data = {lane_in_bond, lane_qualified, lane_locked, 4'd0,
                                    peer_clk_present, link_up, tx_up, rx_bonded};
      REG_LINK_CTRL:   read_only = 1'b0;
      REG_GENERATION:  read_data = {24'd0, generation};
      REG_TIMEOUT: begin
        read_data = timeout_cycles;
        read_only = 1'b0;
      end
      REG_LANE_MAP:    read_data = {8'd0, bond_lane_map};
      REG_CTL_ADDR: begin
        read_data = {20'd0, ctl_addr};
        read_only = 1'b0;
      end
      REG_CTL_WDATA: begin
        read_data = ctl_wdata;
        read_only = 1'b0;
      end
      REG_CTL_CMD: begin
        read_data = {29'd0, ctl_cmd};
        read_only = 1'b0;
      end
      // Busy falls in the cycle that done is set, so the sets are read through and a poll
      // never sees neither.
      REG_CTL_STATUS: begin
        read_data = {29'd0, ctl_error | ctl_error_set, ctl_done | ctl_done_set, ctl_busy};
        read_only = 1'b0;
      end
      REG_CTL_RDATA:   read_data = ctl_rdata_q;
      REG_PATTERN_CTRL: begin
        read_data = {8'd0, check_active, tx_pattern_active, 5'd0, rx_pattern, tx_pattern,
                     pattern_request || pattern_held};
        read_only = 1'b0;
      end
      REG_CHECK_CTRL: begin
        read_data = {24'd0, check_arm};
        read_only = 1'b0;
      end
      REG_CHECK_NAMES: begin
        read_data = {8'd0, check_names};
        read_only = 1'b0;
      end
      REG_PATTERN_ADDR: begin
        read_data = {19'd0, pattern_addr};
        read_only = 1'b0;
      end
      REG_PATTERN_DATA_LO: begin
        read_data = pattern_lo;
        read_only = 1'b0;
      end
      REG_PATTERN_DATA_HI: begin
        read_data = pattern_hi;
        read_only = 1'b0;
      end
      default: begin
        if (in_block(req_addr, REG_COUNTERS, 12'(COUNTERS)))
          read_data = counters[counter_index];
        else if (in_block(req_addr, REG_SNAPSHOT, 12'(COUNTERS)))
          read_data = snapshot[counter_index];
        else if (in_block(req_addr, REG_DMA_BASE, 12'd32) && offset < 3'd6) begin
          read_only = offset == 3'd5;
          case (offset)
            3'd0:    read_data = dma_local_addr[channel];
            3'd1:    read_data = dma_remote_addr[channel];
            3'd2:    read_data = dma_length[channel];
            3'd3:    read_data = {30'd0, dma_dir[channel], 1'b0};
            3'd4:    read_data = {29'd0, dma_error[channel] | dma_error_set[channel],
                                  dma_done[channel] | dma_done_set[channel], dma_busy[channel]};
            default: read_data = dma_frames_done[channel];
          endcase
        end else if (in_block(req_addr, REG_LANE_BASE, 12'(8 * LANES)) && offset < 3'd6) begin
          if (offset == 3'd0)
            read_data = {23'd0, lane_stale[lane], 1'b0, bond_lane_map[3*lane +: 3], 1'b0,
                         lane_in_bond[lane], lane_qualified[lane], lane_locked[lane]};
          else
            read_data = lane_counter;
        end else if (in_check) begin
          read_data  = check_data;
          read_error = check_error;
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // TRACE FORWARDING
  // The trace unit answers exactly one cycle after its strobe, in the response cycle.
  logic in_trace, rsp_trace;

  assign in_trace        = in_block(req_addr, REG_TRACE_BASE, 12'h080);
  assign trace_reg_sel   = busy && in_trace;
  assign trace_reg_write = req_write;
  assign trace_reg_addr  = req_addr[6:0];
  assign trace_reg_wdata = req_wdata;

  always_ff @(posedge clk) begin
    rsp_trace <= busy && in_trace;
    if (rst) rsp_trace <= 1'b0;
  end

  // RESPONSE
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic [31:0] out_rdata;
  logic        out_error;

  always_ff @(posedge clk) begin
    if (busy) begin
      rsp_rdata <= req_write ? 32'd0 : read_data;
      rsp_error <= read_error || (req_write && (read_only || write_refused));
    end
    if (rst) begin
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end
  end

  assign host_reg_rsp_valid = respond && !from_tgt;
  assign tgt_reg_rsp_valid  = respond && from_tgt;
  assign out_rdata = rsp_trace ? trace_reg_rdata : rsp_rdata;
  assign out_error = rsp_trace ? !trace_reg_rsp_valid || trace_reg_rsp_error : rsp_error;

  assign host_reg_rsp_rdata = out_rdata;
  assign tgt_reg_rsp_rdata  = out_rdata;
  assign host_reg_rsp_error = out_error;
  assign tgt_reg_rsp_error  = out_error;

endmodule
