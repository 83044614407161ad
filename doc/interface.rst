Chip-to-chip link interface
===========================

One image is seen from outside at its board pins, at the registers that the
host reaches through the USB FIFO bridge, and on the link. This document gives
the pins, the memory port between the subsystem and the board, the registers
and the host protocol fully enough to verify from, and states the outcome
wherever two requests can meet on one address or resource. The link's block
and frame formats, its thresholds and the reset behaviour are in the
Chip-to-chip link specification.


Board ports
-----------

The top level is ``c2c_board_top``. Every port is listed below with its pins,
bank, I/O standard, direction and the clock it is timed to. The pins are those
of the constraint file, which is generated for this package from the Trellis
database, and a bus lists its pins from bit 0 upward. Banks 2 and 7 run at
2.5 V and every other bank used runs at 3.3 V. The LVDS inputs use the on-chip
100 ohm termination, every LVCMOS33 output uses fast slew, and ``rst_n_pin``
has a pull-up. The ``_n`` ports exist in simulation only, where each pair is
driven as ``_p`` and its inverse. In the netlist the LVDS buffer of each pair
makes the complement, so the top level has only the ``_p`` ports and the
constraint file places only the ``_p`` pin. The complement pins are listed
below as ``n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Bank
     - Standard
     - Clock
     - Use
   * - ``clk25``
     - in
     - A18
     - 1
     - LVCMOS33
     - 25 MHz
     - board oscillator, on the PCLKT1_0 pin
   * - ``rst_n_pin``
     - in
     - E17
     - 1
     - LVCMOS33
     - none
     - low resets every domain and acts as power-on
   * - ``led[3:0]``
     - out
     - F17, C18, D18, F18
     - 1
     - LVCMOS33
     - core
     - high lights: [0] ``link_up``, [1] ``rx_bonded``, [2] ``tx_up``, [3]
       the peer's clock present on both sides
   * - ``lane_rx_p[3:0]``, ``lane_rx_n[3:0]``
     - in
     - H2, K2, L2, H6 (n: H3, J1, L3, H5)
     - 7
     - LVDS
     - ``rx_lane_left``
     - receive lanes 0 to 3
   * - ``lane_rx_p[7:4]``, ``lane_rx_n[7:4]``
     - in
     - H31, K31, L31, H27 (n: H30, J32, L30, H28)
     - 2
     - LVDS
     - ``rx_lane_right``
     - receive lanes 4 to 7
   * - ``fclk_rx_p``, ``fclk_rx_n``
     - in
     - P6 (n: P7)
     - 7
     - LVDS
     - 200 MHz
     - the peer's forwarded clock, on the PCLKT7_0 pair
   * - ``lane_tx_p[3:0]``, ``lane_tx_n[3:0]``
     - out
     - C5, D4, B1, F3 (n: D5, E4, C2, E3)
     - 7
     - LVDS
     - ``tx_lane_left``
     - transmit lanes 0 to 3, on true-LVDS A/B pairs
   * - ``lane_tx_p[7:4]``, ``lane_tx_n[7:4]``
     - out
     - C28, D29, B32, F30 (n: D28, E29, C31, E30)
     - 2
     - LVDS
     - ``tx_lane_right``
     - transmit lanes 4 to 7, on true-LVDS A/B pairs
   * - ``fclk_tx_p``, ``fclk_tx_n``
     - out
     - F31 (n: E32)
     - 2
     - LVDS
     - ``tx_lane_right``
     - forwarded 200 MHz clock, sent edge-aligned through ODDRX2F like a lane,
       on an A/B pair
   * - ``sdram_clk``
     - out
     - AM28
     - 4
     - LVCMOS33
     - ``sdram``
     - SDRAM clock, 142.857 MHz
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - out
     - AM29, AL28, AK28, AK32, AJ32
     - 4
     - LVCMOS33
     - ``sdram``
     - SDRAM command
   * - ``sdram_ba[1:0]``
     - out
     - AM30, AL30
     - 4
     - LVCMOS33
     - ``sdram``
     - SDRAM bank
   * - ``sdram_a[12:0]``
     - out
     - AK31, AJ31, AM31, AL32, AG28, AG29, AJ28, AH28, AH30, AG30, AK29, AK30,
       AH32
     - 4
     - LVCMOS33
     - ``sdram``
     - SDRAM address
   * - ``sdram_dq[31:0]``
     - inout
     - P5, P4, R7, T7, R6, T6, U6, U7, T5, T4, U5, U4, V4, V6, V7, P2, R3, T3,
       N1, P1, U2, U3, R1, T2, Y3, T1, U1, V1, W1, Y7, Y6, Y5
     - 6
     - LVCMOS33
     - ``sdram``
     - SDRAM data, low half
   * - ``sdram_dqm[3:0]``
     - out
     - R4, P3, W3, W5
     - 6
     - LVCMOS33
     - ``sdram``
     - byte masks of the low half, held low
   * - ``sdram_dq[63:32]``
     - inout
     - P28, P29, R26, T26, R27, T27, U27, U26, T28, T29, U28, U29, V29, V27,
       V26, P31, R30, T30, N32, P32, U31, U30, R32, T31, Y30, T32, U32, V32,
       W32, Y26, Y27, Y28
     - 3
     - LVCMOS33
     - ``sdram``
     - SDRAM data, high half
   * - ``sdram_dqm[7:4]``
     - out
     - R29, P30, W30, W28
     - 3
     - LVCMOS33
     - ``sdram``
     - byte masks of the high half, held low
   * - ``usb_clkout``
     - in
     - C17
     - 0
     - LVCMOS33
     - 60 MHz
     - USB FIFO clock, on the PCLKT0_0 pin
   * - ``usb_d[7:0]``
     - inout
     - D17, B17, A17, A16, B16, C16, D16, E16
     - 0
     - LVCMOS33
     - ``host``
     - USB FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - F16, A15
     - 0
     - LVCMOS33
     - ``host``
     - a byte can be read, a byte can be written
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - C15, D15, F15
     - 0
     - LVCMOS33
     - ``host``
     - read strobe, write strobe, data output enable of the USB FIFO
   * - ``usb_siwu_n``
     - out
     - A14
     - 0
     - LVCMOS33
     - ``host``
     - held high, send-immediate is not used

The LED assignment and the unused send-immediate input are our decisions.
Bank use is 9 LVDS pairs in bank 7 and 9 in bank 2, 21 pins in bank 4, 36 in
bank 6, 36 in bank 3, 15 in bank 0 and 6 in bank 1. Bank 4 is the only user
bank on the bottom side and has 24 pins, so the SDRAM data sits in the two
lower side banks.

The reversed cable joins our lane i to the peer's lane 7-i and our ``fclk_tx``
(right) to the peer's ``fclk_rx`` (left). Our bridged transmit half thus lands
on the peer's bridged receive half.


Subsystem ports
---------------

The taped-out subsystem, ``c2c_subsystem``, has the memory port of the next
section and the ports below, which only the board drives or reads. Unless a
row says otherwise, a port is timed to ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``clk_tx_left``, ``clk_tx_right``, ``clk_rx_left``, ``clk_rx_right``,
       ``clk_core``, ``rst_tx_left``, ``rst_tx_right``, ``rst_rx_left``,
       ``rst_rx_right``, ``rst_core``, ``por``
     - in
     - clocks and active-high resets. Each ``rst_*`` is synchronous to its
       own clock, and ``por`` is synchronous to ``clk_core``. The left
       clocks serve lanes 0 to 3 and the right clocks lanes 4 to 7.
   * - ``rx_bits[4p+3:4p]``, ``tx_bits[4p+3:4p]``
     - in, out
     - lane p, 4 bits per lane clock cycle, bit 0 first on the wire
   * - ``host_reg_req_valid``, ``host_reg_req_ready``, ``host_reg_req_write``,
       ``host_reg_req_addr[11:0]``, ``host_reg_req_wdata[31:0]``,
       ``host_reg_rsp_valid``, ``host_reg_rsp_rdata[31:0]``,
       ``host_reg_rsp_error``
     - in, out, in, in, in, out, out, out
     - host register port (section Registers). ``host_reg_req_valid`` and
       ``host_reg_req_ready`` transfer a request when both are high at a
       rising edge of ``clk_core``. ``host_reg_rsp_valid`` is high for one
       cycle and is sampled at the second rising edge after the transfer
       (the third for a read of 0x280 to 0x2FF), with ``host_reg_rsp_rdata``
       and ``host_reg_rsp_error``.
   * - ``link_hold``
     - in
     - while high, ``link_up`` stays low and IDLE and MARKER carry the bond
       bit 0. It is raised only while ``link_up`` is low.
   * - ``rx_lane_reset_req[1:0]``
     - out
     - [0] left, [1] right. A bit is high from a reported loss of that
       side's clock until the hold after its return ends (Chip-to-chip link
       specification, section Loss and recovery).
   * - ``remote_reset_req``
     - out
     - a one-cycle pulse when a peer's REMOTE_RESET executes. The board then
       holds the core in reset for 64 oscillator cycles.
   * - ``led_status[3:0]``
     - out
     - as ``led[3:0]`` (section Board ports)


Memory port
-----------

The subsystem reaches the board's SDRAM controller through one memory port in
the core domain. Valid and ready transfer when both are high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``mem_cmd_valid``, ``mem_cmd_ready``
     - out, in
     - command handshake
   * - ``mem_cmd_write``
     - out
     - 1 write, 0 read
   * - ``mem_cmd_addr[24:0]``
     - out
     - 64-bit word address, 256 MB
   * - ``mem_cmd_len[9:0]``
     - out
     - beats, 1 to 512, never crossing a 4 KB boundary
   * - ``mem_wdata_valid``, ``mem_wdata_ready``, ``mem_wdata[63:0]``
     - out, in, out
     - write data, exactly ``len`` beats per write, in command order
   * - ``mem_wresp_valid``, ``mem_wresp_error``
     - in
     - one per write, after its data is in the SDRAM. The error flag is
       always 0.
   * - ``mem_rdata_valid``, ``mem_rdata_ready``, ``mem_rdata[63:0]``,
       ``mem_rdata_last``, ``mem_rdata_error``
     - in, out, in, in, in
     - ``len`` beats per read, in command order. The error flag is always 0.
   * - ``mem_active``
     - in
     - low while the sdram side or its crossing is in reset, and until the
       SDRAM is initialized, under 1 us after an sdram reset ends (CKE stays
       high and the SDRAM keeps its contents). The first initialization
       after configuration takes the SDRAM part's power-up wait (200 us,
       Chip-to-chip link specification, section SDRAM part figures). Until
       it ends the board holds ``mem_active`` high and ``mem_cmd_ready``
       low, so commands wait for it instead of ending with an error. The
       board stops holding it 400 us after power-on ends, and an SDRAM that
       is not initialized by then takes ``mem_active`` low (same
       specification, section First initialization).

The board's speed bridge crosses the port to the sdram domain through four
dual-clock FIFOs: commands (16), write data (1024 beats), read data (1024
beats) and write responses (16). It accepts a write beat only against a write
command that it has already accepted, so ``mem_wdata_ready`` stays low until
the command has been taken, and beats can never shift into another command.
In the subsystem the memory arbiter grants whole commands to the target and
the initiator in turn and routes write beats, read data and write responses
by command order.
On the board the memory engine shares the port with the subsystem ahead of
the speed bridge in the same way (section Memory engine and traffic meter).

A fall of ``mem_active`` aborts every command in flight. The subsystem ends
them with an error and expects no further responses for them, and the
speed bridge drops the beats it was still owed. An aborted command is never
reported with an error flag. The SDRAM executes one command at a time. The
speed bridge passes a write to the SDRAM only when its last beat has been
taken, so a read accepted while a write still owes beats can be executed
before that write. Otherwise commands are executed in the order accepted, and
a read accepted after a write's last beat sees that write. The memory arbiter
issues nothing for a client whose write still owes beats, so each client's
own commands are executed in its order.

The bridge holds ``mem_cmd_ready`` low for a write while an earlier write
still owes beats, and for any command in the cycle that takes a write's last
beat. A write's beats can wait for reads ahead of it to leave the read data
FIFO, so the subsystem must never make ``mem_rdata_ready`` wait for a command
or a write beat to be accepted. Both of its clients hold it high out of
reset. The subsystem holds it high while a read's beats are owed. Its value
is free otherwise.


Registers
---------

The register bus is 32 bits wide with 12-bit word addresses. It takes one
request at a time and gives every request exactly one response, two cycles
after the request is accepted, so it accepts at most one request every two
cycles. A read of the payload checker's counters at 0x280 to 0x2FF answers
one cycle later, three cycles after it is accepted. Two sources share it, the host bridge and the target (the peer's
control requests), and are granted round-robin per request. Every register
below can be reached from both.

- An address not in the table reads 0 and answers with an error. A write to
  it also answers with an error.
- A write to a read-only register is ignored and answers with an error. The
  response to any write carries data 0.
- A write to a status register acts on its write-1-to-clear bits only and
  answers without error.
- When a unit sets a status bit in the same cycle as a write clears it, the set
  wins, so no completion is lost.
- Reset values are taken on a core reset, except GENERATION, which only
  power-on clears, and the lane counters, which the lane domain's reset
  clears. A core reset shows them as 0 with the stale bit set until the next
  snapshot completes, a few core cycles later.

The Chip-to-chip link architecture leaves these rules open, as it does the
counter widths, the DMA parameter checks and the readable CTL_CMD, and we
chose them as a user of the link would expect them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ID
     - RO
     - 0xC2C0_0100
     -
   * - 0x001
     - SCRATCH
     - RW
     - 0
     - 32 bits, no effect
   * - 0x002
     - LINK_STATUS
     - RO
     - live
     - [0] ``rx_bonded``, [1] ``tx_up``, [2] ``link_up``, [3] peer clock
       present, [15:8] lanes locked, [23:16] lanes qualified, [31:24] lanes
       in bond, bit p of each byte for receive lane p
   * - 0x003
     - LINK_CTRL
     - RW
     - 0
     - [0] reinit. Writing 1 drops our receive bond and restarts all TX
       lanes, so both sides relock. The bit clears itself and reads 0.
   * - 0x004
     - GENERATION
     - RO
     - 1 after power-on where ``por`` falls no later than ``rst_core``,
       otherwise 0
     - [7:0] current generation
   * - 0x005
     - TIMEOUT
     - RW
     - 50,000
     - response timeout in core cycles (1 ms). 0 disables it. A new value
       applies to timers started after the write.
   * - 0x006
     - LANE_MAP
     - RO
     - 0
     - [3p+2:3p] name seen on receive lane p, taken when the bond forms and
       kept after it drops
   * - 0x010 to 0x01B
     - counters
     - RO
     - 0
     - see the counter table
   * - 0x020 to 0x02B
     - snapshot
     - RO
     - 0
     - copies of 0x010 to 0x01B, all taken in one cycle by a SNAPSHOT request
       from the peer
   * - 0x040 + 8 ch
     - LOCAL_ADDR
     - RW
     - 0
     - DMA channel ch (0 to 3), local byte address
   * - 0x041 + 8 ch
     - REMOTE_ADDR
     - RW
     - 0
     - remote byte address
   * - 0x042 + 8 ch
     - LENGTH
     - RW
     - 0
     - bytes, a multiple of 8, 8 to 16 MB
   * - 0x043 + 8 ch
     - CTRL
     - RW
     - 0
     - [0] go, write 1 to start, reads 0. [1] direction: 0 writes the remote
       SDRAM from local SDRAM, 1 reads the remote SDRAM into local SDRAM.
   * - 0x044 + 8 ch
     - STATUS
     - RO, W1C
     - 0
     - [0] busy, [1] done (W1C), [2] error (W1C)
   * - 0x045 + 8 ch
     - FRAMES_DONE
     - RO
     - 0
     - frames completed in the current transfer, cleared by go
   * - 0x060
     - CTL_ADDR
     - RW
     - 0
     - [11:0] peer register word address
   * - 0x061
     - CTL_WDATA
     - RW
     - 0
     - data for a peer register write
   * - 0x062
     - CTL_CMD
     - RW
     - 0
     - [2:0] command: 0 register write, 1 register read, 2 re-init, 3
       snapshot, 4 remote reset, 5 to 7 unused. A write starts it. Reads
       return the last command.
   * - 0x063
     - CTL_STATUS
     - RO, W1C
     - 0
     - [0] busy, [1] done (W1C), [2] error (W1C)
   * - 0x064
     - CTL_RDATA
     - RO
     - 0
     - data of the last completed peer register read
   * - 0x100 + 8 p
     - LANE_STATE
     - RO
     - live
     - receive lane p (0 to 7): [0] locked, [1] qualified, [2] in bond, [6:4]
       the lane's name in the last bond (as in LANE_MAP), [8] counters stale
   * - 0x101 + 8 p
     - LANE_BLOCKS
     - RO
     - 0
     - blocks received, wraps
   * - 0x102 + 8 p
     - LANE_BAD_HEADERS
     - RO
     - 0
     - invalid sync headers
   * - 0x103 + 8 p
     - LANE_LOCK_LOSSES
     - RO
     - 0
     - lock losses
   * - 0x104 + 8 p
     - LANE_MARKER_ERRORS
     - RO
     - 0
     - missed or bad markers
   * - 0x105 + 8 p
     - LANE_QUALIFY_LOSSES
     - RO
     - 0
     - qualified lane lost
   * - 0x180 to 0x18B
     - TRACE_*
     -
     -
     - trace capture, see Trace capture. 0x18C to 0x1FF are unmapped.
   * - 0x200 to 0x2FF
     - PATTERN_*, CHECK_*
     -
     -
     - payload checker, see Payload checker

Counters
~~~~~~~~

The counters at 0x010 to 0x01B are 32 bits and saturate at all ones. The
lane counters are 32 bits and wrap. Reads have no side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - 0x010
     - bond ups
     - rises of ``rx_bonded``
   * - 0x011
     - bond losses
     - falls of ``rx_bonded``
   * - 0x012
     - malformed frames
     - frames dropped by the malformed-frame rules
   * - 0x013
     - dropped frames
     - well-formed frames dropped for want of a buffer slot or a header queue
       entry, and held, partial or released but not accepted frames dropped
       when ``link_up`` or ``rx_bonded`` falls
   * - 0x014
     - TX restarts
     - joint restarts of the eight TX lanes, except the one at a core reset
   * - 0x015
     - timeouts
     - tags that timed out
   * - 0x016
     - ECC corrected
     - words read with a corrected single-bit error from the frame buffers,
       the read-reply buffer and the trace buffer. Buffers that report in the
       same cycle add one each.
   * - 0x017
     - ECC uncorrectable
     - words read with a double-bit error from the same buffers, counted in
       the same way
   * - 0x018
     - stale responses
     - responses discarded for their tag or generation
   * - 0x019
     - frames sent
     - frames that left the framer TX, aborted ones included
   * - 0x01A
     - frames received
     - well-formed frames whose END or ABORT has arrived and that are queued
       for release. A frame dropped later at a link loss is also counted as
       dropped.
   * - 0x01B
     - peer-bond changes
     - changes of ``tx_up`` by the 8-block rule. Its clearing when
       ``rx_bonded`` falls is not counted.

The lane registers are answered from the last completed snapshot of each
lane's counters, so a read never waits on a lane clock. The stale bit is set
when a snapshot was aborted by a lane reset or a clock loss and is cleared
when the next one completes.

DMA channels
~~~~~~~~~~~~

A write of 1 to CTRL bit 0 starts a transfer when the channel is idle. The
channel copies LOCAL_ADDR, REMOTE_ADDR, LENGTH and the direction at go, sets
busy, clears done, error and FRAMES_DONE, and cuts the transfer into frames at
remote 4 KB boundaries. Both addresses must be 8-byte aligned and the whole
range below 256 MB on both sides, and LENGTH must be a multiple of 8 from 8 to
16 MB. A go that breaks one of these rules sets done and error at once and
sends nothing.

A go that arrives while ``link_up`` is low sets done and error at once and
sends nothing, because no frame can leave and a waiting go would hide a link
that never returns. When every frame has completed, busy clears and done
sets, and error sets in the same cycle if any frame failed. After an error the
channel starts no further frames. A write frame whose staging has begun is
still sent, and the channel waits for the frames outstanding. An error means
the outcome at the target is unknown.

A word that a buffer holds with a double-bit error is never reported good.
The outcomes at the ports are these:

.. list-table::
   :header-rows: 1

   * - Where the word is
     - Transfer
     - Memory
   * - the peer's read-reply buffer, a reply to our read
     - ends with error after one round trip, no timeout
     - our local range unchanged
   * - our TX frame buffer, a payload of our write
     - ends with error after one round trip, no timeout
     - the peer's range unchanged
   * - our RX frame buffer, a reply to our read
     - ends with error
     - our local range unknown
   * - the peer's RX frame buffer, a payload of our write
     - ends with error
     - the peer's range unknown

The buffer that found the word counts it in ECC uncorrectable on its own
side. The receiver of an aborted reply or write payload counts it only as a
received frame, and the requester sees a response with TARGET_ERROR.

Control requests
~~~~~~~~~~~~~~~~

A write to CTL_CMD sends one control request to the peer with CTL_ADDR and
CTL_WDATA, copied at the write, and sets busy. A request started while
``link_up`` is low ends at once with done and error. Every request ends with
done set, and a failed one sets error in the same cycle, so software can wait
for done alone and then read error. A write to CTL_CMD leaves done and error
as they are, so software clears them in CTL_STATUS before it starts a
request.

.. list-table::
   :header-rows: 1

   * - Command
     - Done when
     - Error when
   * - 0 register write
     - the peer's acknowledge arrives
     - the response status is not OK, timeout, or link loss
   * - 1 register read
     - the data arrives, and CTL_RDATA takes it
     - as above, CTL_RDATA is then unchanged
   * - 2 re-init
     - the frame has left, and the peer's link then drops and relocks
     - never
   * - 3 snapshot
     - the peer reports that its snapshot registers are loaded
     - as for a register write
   * - 4 remote reset
     - the frame has left, and the peer's core then resets
     - never
   * - 5 to 7 unused
     - two core cycles after the response to the CTL_CMD write, and nothing
       is sent
     - always

The initiator checks the code when it takes the request, because the peer
would drop an unused code as a malformed frame and the request would only end
by timeout. The register write itself is answered without error.

Trace capture
~~~~~~~~~~~~~

The trace buffer holds 8192 entries of 64 bits. While armed it records
continuously and overwrites its oldest entries. After the trigger it records
POST_COUNT more entries and stops. The registers sit at 0x180 to 0x18B, and
every other address from 0x18C to 0x1FF reads 0 and answers with an error.
The buffer is read through these registers, so the trace readout uses the
register commands of the host protocol.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x180
     - TRACE_CTRL
     - RW
     - 0
     - [0] arm, write 1 to start a capture, reads 0. [1] stop, write 1 to end
       the capture, reads 0, and wins over arm. [5:2] record mask: [2] RX
       blocks, [3] TX blocks, [4] lane and link states, [5] frame headers.
       [7:6] trigger: 0 immediate, 1 ``link_up`` falls, 2 a lane loses
       qualified, 3 header match.
   * - 0x181
     - TRACE_TRIG_MATCH
     - RW
     - 0
     - compared with header bits [31:0]
   * - 0x182
     - TRACE_TRIG_MASK
     - RW
     - 0
     - 1 selects a bit for the compare. 0 matches every header.
   * - 0x183
     - TRACE_POST_COUNT
     - RW
     - 0
     - [12:0] entries recorded after the trigger
   * - 0x184
     - TRACE_STATUS
     - RO
     - 0
     - [0] armed, [1] triggered, [2] done, [15:3] write pointer (the next
       entry to be written), [16] wrapped
   * - 0x185
     - TRACE_READ_ADDR
     - RW
     - 0
     - [12:0] entry that READ_LO and READ_HI return
   * - 0x186
     - TRACE_READ_LO
     - RO
     - undefined
     - entry bits [31:0]
   * - 0x187
     - TRACE_READ_HI
     - RO
     - undefined
     - entry bits [63:32]. A read advances READ_ADDR by 1, wrapping from
       8191 to 0.
   * - 0x188
     - TRACE_ECC_STATUS
     - RO, write clears
     - 0
     - [15:0] entries read with a corrected single-bit error, [31:16]
       entries read with an uncorrectable error, counted at READ_HI reads,
       saturating. A write of any value clears both.
   * - 0x189
     - TRACE_TRIG_INDEX
     - RO
     - 0
     - [12:0] entry index of the first entry after the trigger
   * - 0x18A
     - TRACE_TRIG_TIME
     - RO
     - 0
     - core cycle count of the trigger, all 32 bits, valid once triggered
   * - 0x18B
     - TRACE_LOST
     - RO
     - 0
     - [15:0] elements dropped since arming, saturating

A write of arm clears the buffer state (write pointer, wrapped, triggered,
done, TRIG_INDEX and LOST), takes the mask and trigger of the same write, and
sets armed. With the immediate trigger the capture is triggered at once, and
with POST_COUNT 0 it is then done at once and records nothing. A capture ends
when POST_COUNT entries after the trigger are written, or on stop. Both set
done and clear armed. A reset of the core clears every trace register and
ends the capture. The buffer contents are then undefined.

Each entry has a type in [63:60], the low 28 bits of the core cycle count in
[59:32] and a payload in [31:0]. The cycle count is 0 in the first cycle after
a core reset and counts every core cycle. The timestamp is that of the cycle
in which the event was seen at the trace unit, and it wraps every 5.37 s.

.. list-table::
   :header-rows: 1

   * - Type
     - Entry
     - Payload [31:0]
   * - 0x2, 0x3
     - RX block, TX block
     - [7:0] control type byte (``pl[7:0]``), [8] control header, [9] bad
       (RX only), [31:10] 0
   * - 0x4, 0x5
     - RX header, TX header, first half
     - header bits [31:0]
   * - 0x6, 0x7
     - RX header, TX header, second half
     - header bits [63:32]
   * - 0x8
     - lane and link state
     - [7:0] lanes locked, [15:8] lanes qualified, [23:16] lanes in bond,
       [24] ``rx_bonded``, [25] ``tx_up``, [26] ``link_up``, [31:27] 0
   * - 0xA
     - lost
     - [15:0] elements dropped since the previous lost entry, saturating.
       The timestamp is that of the first drop.

What is recorded:

- An RX block entry for every control or bad block of the bonded receive
  stream, a TX block entry for every control block that the row scheduler
  accepts. DATA blocks are never recorded. An entry keeps only the type
  byte, so an ABORT is recorded as END.
- A header for the first DATA block after a START, in either direction, with
  no other block between them. Both halves carry the same timestamp.
- A state entry when any of its 27 bits changes, and one in the cycle of
  the arming write, so every capture starts from a known state.

The mask of a CTRL write applies to events from the cycle of that write.
Triggers 1 and 2 fire on a fall between two consecutive cycles. Trigger 3
fires on a header in either direction whose bits [31:0] equal TRIG_MATCH in
every bit that TRIG_MASK selects. Entries of events in the trigger cycle or
later count toward POST_COUNT. TRIG_INDEX points at the first of them.

To read the buffer after done, the host reads STATUS. When wrapped is 0 the
entries are 0 to the write pointer minus 1, otherwise all 8192 from the write
pointer onward, oldest first. For each entry it reads READ_LO, then READ_HI.
Entries of one source (RX, TX, state) are in event order. Entries of
different sources may be a few positions out of time order, and the
timestamps give the true order. Header halves of one direction pair in
order, but a state or lost entry can come between them. The oldest entry of
a wrapped buffer can be a second half whose first half was overwritten, and
the last entry can be a first half. A reader drops such unpaired halves.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - READ_LO or READ_HI while armed
     - The entry as stored in that cycle, which the capture can overwrite at
       any time. The order is free.
   * - Arm while armed
     - The capture restarts from entry 0.
   * - Arm and stop in one write
     - Stop wins. A stop while not armed changes nothing but the mask and
       trigger fields.
   * - Two trace strobes closer than two cycles
     - Not issued by the register bank. A READ_LO or READ_HI in the cycle
       after a READ_ADDR write or a READ_HI read would return the entry
       before the move.
   * - POST_COUNT written while armed
     - Taken when the trigger fires if it has not yet fired, otherwise at
       the next arm. With the immediate trigger the capture keeps the count
       that was set when it was armed.
   * - TRIG_MATCH or TRIG_MASK written while armed
     - The compare uses the new value for headers seen after the write.
   * - The host and the peer reading the buffer at once
     - READ_ADDR is shared and every READ_HI advances it, so two readouts
       interleaved on the register bus skip each other's entries. Only one
       source may read the buffer at a time.


Payload checker
---------------

The payload checker's registers sit at 0x200 to 0x2FF. Every other address in
that window reads 0 and answers with an error. The mode, the pattern periods,
the checker rules and the counters are given in the Chip-to-chip link
specification (section Payload checker).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x200
     - PATTERN_CTRL
     - RW, host only
     - 0
     - [0] pattern request of our transmit direction. A write from the peer
       answers with an error and changes nothing. Reads back [0] the request
       or the scheduler's hold of it until its flagged marker row is written,
       [1] ``tx_pattern``, [2] ``rx_pattern``, [15:8] TX lane k active,
       [23:16] checker of receive lane p active
   * - 0x201
     - CHECK_CTRL
     - RW
     - 0
     - [7:0] arm bit of the checker of receive lane p. Setting it clears that
       checker's counters.
   * - 0x202
     - CHECK_NAMES
     - RW
     - 0xFAC688
     - [3p+2:3p] TX lane name expected on receive lane p (reset p). A write
       while any checker is armed or active answers with an error and
       changes nothing.
   * - 0x203
     - PATTERN_ADDR
     - RW
     - 0
     - [8:0] word, [11:9] lane, [12] 1 for the checker RAM of receive lane,
       0 for the RAM of TX lane
   * - 0x204
     - PATTERN_DATA_LO
     - RW
     - 0
     - [31:0] low half of the next word
   * - 0x205
     - PATTERN_DATA_HI
     - RW
     - 0
     - [31:0] high half. A write stores {HI, LO} at PATTERN_ADDR and advances
       its word by 1, wrapping at 512. While that RAM is active the write
       answers with an error and changes neither the RAM, the address nor
       the high half read back. Reads back the last high half stored.
   * - 0x280 + 16 p
     - CHECK_STATE
     - RO
     - live
     - [0] armed, [1] active, [2] in a checked period, [3] stale: the copy is
       not current because the lane's clock is stopped or its domain is in
       reset
   * - 0x281 + 16 p
     - CHECK_BYTES_LO
     - RO
     - 0
     - bytes compared [31:0]. The read latches [47:32] from the same copy.
   * - 0x282 + 16 p
     - CHECK_BYTES_HI
     - RO
     - 0
     - [15:0] bytes compared [47:32] as latched by the last read of
       CHECK_BYTES_LO of this lane
   * - 0x283 + 16 p
     - CHECK_DIFFER
     - RO
     - 0
     - bytes that differ
   * - 0x284 + 16 p
     - CHECK_MISSING
     - RO
     - 0
     - missing blocks
   * - 0x285 + 16 p
     - CHECK_MISROUTED
     - RO
     - 0
     - misrouted periods
   * - 0x286 + 16 p
     - CHECK_PERIODS
     - RO
     - 0
     - periods checked
   * - 0x287 + 16 p
     - CHECK_FIRST_INDEX
     - RO
     - 0
     - [8:0] word index of the first differing block, [31] valid
   * - 0x288 + 16 p
     - CHECK_FIRST_XOR_LO
     - RO
     - 0
     - [31:0] of the XOR of the received and the expected word
   * - 0x289 + 16 p
     - CHECK_FIRST_XOR_HI
     - RO
     - 0
     - [63:32] of that XOR

A session runs as follows. The host loads the TX RAMs on the sending side and
the checker RAMs on the receiving side, sets CHECK_NAMES and arms the
checkers, sets PATTERN_CTRL bit 0 on the sending side, waits, clears it,
polls PATTERN_CTRL until the active bits of the sending side are 0, and
reads the counters. The peer's registers can be reached only while neither
direction is in pattern mode, so each side's host runs its own part.

Host protocol
-------------

The host bridge reads command bytes from the USB FIFO and writes replies to
it, one command at a time and in order. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes from the host
     - Reply
   * - register write
     - 0x57 ('W'), addr[7:0], addr[15:8], data[7:0], data[15:8],
       data[23:16], data[31:24]
     - 0x06 (ACK), or 0x15 (NAK) on a register error or a refused board
       register write
   * - register read
     - 0x52 ('R'), addr[7:0], addr[15:8]
     - 0x06 and 4 data bytes, or 0x15 and 4 zero bytes
   * - domain reset
     - 0x58 ('X'), mask: [0] ``tx_lane_left``, [1] ``tx_lane_right``, [2]
       ``rx_lane_left``, [3] ``rx_lane_right``, [4] ``core``, [5] ``sdram``
     - 0x06, and the resets are pulsed for 64 host cycles

Bytes that do not start a known command are dropped. We decided on four
further rules:

- A register address above 0xFFF (a bit set in addr[15:12]) answers NAK
  without reaching the register bus, except the board registers at 0x8000
  to 0x80FF (section Board registers) and the memory engine at 0x8100 to
  0x81FF (section Memory engine and traffic meter). A read NAK is followed by
  4 zero bytes.
- While the host crossing is inactive (the core in reset) a register or
  memory engine access waits for it up to 1024 host cycles (17 us) and then
  answers NAK. An access pending when the core reset starts ends with NAK.
- A command whose next byte does not arrive within 8192 host cycles
  (136.5 us) of the one before is dropped without a reply, and the bridge
  waits for a command byte again. Bytes of it that arrive later are parsed as
  new commands.
- A command sent right after a domain reset is parsed and answered normally
  while the pulse runs, and it leaves the pulse's mask as it was. A second
  domain reset during the pulse adds its domains and restarts the 64 host
  cycles, so every domain stays in reset for at least 64 host cycles after
  the command that named it.

The inter-byte timeout is set by the USB side of the FIFO chip. A command that
the host sends in one USB write reaches the chip in one bulk packet, or in two
where it straddles a packet boundary. USB 2.0 may give up to 80% of every
125 us microframe to periodic transfers, so the second packet can trail the
first by about 100 us on a busy bus. 8192 cycles cover that with a margin and
still let a host recover in well under a millisecond. A command split across
two USB writes has no such bound, so the host sends each command in one write.

A host that has lost its byte count sends nothing for at least 137 us, drops
every byte it still receives, and then resumes with whole commands. The
partial command gets no reply, as bytes that start no command get none, so
every reply still belongs to one whole command.

A host domain reset discards the pending access. Its late response from the
core is dropped and never reaches the next access. Mask bits 7 and 6 are
ignored, and the host domain has no bit of its own.

Board window
~~~~~~~~~~~~

The second address byte (addr[15:8]) selects where an access goes, in a
write as in a read. A value of 0x00 to 0x0F reaches the register bus through
the host crossing, and 0x80 reaches the board registers, with addr[7:0] as
their offset. The board registers sit in the host domain beside the bridge,
so a board access never enters the host crossing. It does not wait for the
core (there is no 1024-cycle wait), it is answered while the core is in
reset, and a read of the window is answered at any time, also while a delay
operation or the power-up measurement runs. The one exception is a write of
RX_DELAY_CTRL, which waits a few cycles for the core to grant or refuse its
hold on link-up, and at most 1024 host cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Read
     - Write
   * - 0x00, RX_DELAY_CTRL
     - ACK and the last write carried out
     - ACK or NAK as in section Board registers
   * - 0x01, RX_DELAY_STATUS
     - ACK and the status
     - NAK, nothing changes
   * - 0x08 to 0x0F, RX_DELAY_TAP
     - ACK and the shadow count
     - NAK, nothing changes
   * - 0x02 to 0x07, 0x10 to 0xFF
     - NAK and 4 zero bytes
     - NAK, nothing changes

A write to RX_DELAY_CTRL is accepted when the core grants its hold, which it
does only while ``link_up`` is low in the core domain (Chip-to-chip link
specification, section Delay moves while the link is up), and no other write
of it is being served. Its whole 32-bit value is kept and read back once it
has been carried out, also when the step is refused on some of the selected
lanes and the reply is NAK. A write that is not accepted, and a step that is
refused on every selected lane, leave the kept value as it was.

A host domain reset ends the command in progress, a board access too, with
no reply, and a reply already being written to the FIFO is cut short. A load
or step that it cuts short stops with LOADN and MOVE released. A reset seen
before the edge that raises MOVE leaves the shadow count equal to the tap,
but one that meets that edge can leave every lane being stepped one step
apart from its shadow count, so the host loads those lanes before it relies
on their shadow counts. A board-window write cut in the host crossing takes
effect whole or not at all. The taps, the shadow counts, the power-up values and the
measured flag survive the reset. RX_DELAY_CTRL then reads 0 and the refused
lanes of RX_DELAY_STATUS are cleared.


Host program transport
----------------------

The host program ``c2c_host`` speaks the host protocol above over a byte
stream to one board's USB FIFO. The stream is cut into records, so that the
bench can keep whole commands together. A record is a 2-byte little-endian
length L followed by L bytes.

On the bench the transport is a program that the bench provides, which the
host program starts and talks to on its standard input and output. The
project names no FIFO part, so this program is the bench's own, with this
contract:

- Each record it reads from its standard input holds whole commands, 1 to
  512 bytes. It writes each one to the FIFO chip in one USB write.
- It writes every reply byte that it receives from the chip to its standard
  output as soon as it has it, in records of 1 to 512 bytes.
- It exits when its standard input closes.

Time on the bench is the PC's monotonic clock.

In simulation the transport is a Unix socket that the top-level testbench
serves for each board, named by the plusargs ``+host_socket_a=PATH`` and
``+host_socket_b=PATH``. The same records carry a type byte ahead of the
payload, and time is simulated time. Simulated time advances only while at
least one connected program waits in a wait record, so a program that is
computing sees no time pass unless another one waits.

.. list-table::
   :header-rows: 1

   * - Record from the program
     - Payload after the type byte
     - Answer from the testbench
   * - ``C`` (0x43), command bytes
     - 1 to 512 bytes, given to the board's FIFO model at once in one burst
     - none
   * - ``W`` (0x57), wait
     - count (u32), limit in ns (u64)
     - ``D`` (0x44): time in ns (u64) and the reply bytes received, once
       ``count`` of them are held or ``limit`` has passed, at most ``count``
       bytes. A count of 0 waits for the limit and reads the time.
   * - ``B`` (0x42), backdoor load
     - RAM (u8: 0 TX pattern, 1 checker pattern), lane (u8), first word
       (u16), words of 64 bits (u64 each)
     - ``A`` (0x41) once written, or ``E`` (0x45) and a text reason
   * - ``Q`` (0x51), end
     - status (u8, 0 pass), text
     - none. The test ends when every connected program has sent ``Q``, and
       fails if any status is not 0.

A test that uses the socket fails when its program disconnects without
``Q``, when no program connects within 60 s of real time, or when the
testbench waits more than 300 s of real time for a record.

The length L counts the type byte, and every field is little-endian. The
testbench powers both boards up and waits until the SDRAM controllers are
active before it serves a record, and it serves none until every socket that
a plusarg names has its program connected, so a program that does not need a
board still connects to it and sends ``Q``. Records are taken in order, and a
record that follows a ``W`` is taken only after that wait is answered. The
limit of a ``W`` counts from the time the record is taken, and the ``D``
answer carries the simulated time at which it was sent, which is exact at the
limit because time then runs in steps that end on it. While a program waits,
its reply bytes are looked for every 20 ns and the sockets are read every
1 us of simulated time.

A ``B`` record writes its words into the RAM of the socket's board from the
first word on, as the PATTERN_ADDR fields name them (lane k of the TX RAMs,
the checker of receive lane p). The load takes no simulated time and does not
pass through the register bus, so it is not refused while the RAM is active.
It is answered with ``E`` when the RAM or lane does not exist, when the words
would run past word 503, when the payload is not a whole number of words, and
in a netlist build, which has no RAM arrays. A ``B`` record may hold all 504
words, because the 512-byte limit is that of the bench's USB write.

The real-time limits can be shortened for a test with ``+host_connect_limit_s=N``
and ``+host_record_limit_s=N``. In ``tests/top/run.sh`` a test whose name
starts with ``host_`` runs the testbench and the program of that name side by
side, each board on a socket of its own, and passes only when both pass.


Board registers
---------------

Each receive data input (``lane_rx_p[p]``) has its own DELAYF, whose LOADN,
MOVE and DIRECTION are driven from flip-flops in the host domain of
``c2c_board_top``. The host domain runs whether or not the peer's forwarded
clock is present. The host reaches the delays through the board registers at
0x8000 to 0x80FF, with the register write and read commands and 0x80 as the
second address byte. The board registers never reach the register bus, so
the peer cannot reach them, the register map above is unchanged, and an
access to them does not wait for the host crossing. An unused address in the
window and a write to a read-only board register answer NAK.

The delay line reports no tap. The board keeps a shadow tap count for each
input instead. It learns the power-up taps once after configuration, at the
first load or step that it accepts (Chip-to-chip link specification, section
Power-up measurement), and after that a load sets the shadow count to the
power-up value and every step that is not refused moves it by one. No LOADN
or MOVE is driven before that request, so until then the taps stay where
configuration put them and the shadow counts read as not valid.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x8000
     - RX_DELAY_CTRL
     - RW
     - [7:0] lane mask, bit p for input p. [9:8] operation: 0 none, 1 load
       (back to the power-up value), 2 step up (one tap more delay,
       DIRECTION 0), 3 step down (one tap less, DIRECTION 1). Other bits are
       ignored. A read returns the last write carried out. A step refused on
       every selected lane is not kept.
   * - 0x8001
     - RX_DELAY_STATUS
     - RO
     - [7:0] lanes whose step the last step command refused. [8]
       ``link_up`` as the host domain sees it, through two flops. [9]
       power-up taps measured, so the shadow counts are valid. [10] a delay
       operation or the power-up measurement is running, or an accepted
       request waits for the measurement.
   * - 0x8008 + p
     - RX_DELAY_TAP
     - RO
     - input p (0 to 7): [6:0] shadow tap count (0 to 127), [7] valid, as
       RX_DELAY_STATUS bit 9

A write to RX_DELAY_CTRL is answered after its operation has finished.

.. list-table::
   :header-rows: 1

   * - Write
     - Action
     - Reply
   * - any, while the core refuses the hold (``link_up`` high in the core
       domain), whether or not the power-up taps have been measured, or with
       no answer from the core within 1024 host cycles
     - none. No LOADN or MOVE, no shadow count changes, and the refused
       lanes of RX_DELAY_STATUS and RX_DELAY_CTRL stay as they were.
     - NAK
   * - operation 0, or an empty mask
     - none, and no measurement
     - ACK
   * - the first load or step accepted after configuration
     - the power-up measurement, and then the load or step as below
     - as below, after both
   * - load
     - LOADN is pulsed low for 2 host cycles on the selected inputs, and
       their shadow counts return to the measured power-up values.
     - ACK
   * - step up or step down
     - as below
     - ACK if no selected lane was refused, NAK if any was

A step sets DIRECTION of the selected inputs first, raises MOVE at least one
host cycle later, holds it for 2 cycles and lowers it. DIRECTION must settle
first because its routes to the I/O cells in banks 2 and 7 are not timed,
and a DELAYF that saw MOVE rise before the new DIRECTION would step the old
way while the shadow count moved the new way.

- A lane whose shadow count is already 127 (step up) or 0 (step down) is not
  moved and is refused.
- The CFLAG of each moved lane is taken through two flops after MOVE. A high
  CFLAG marks the lane refused and restores its shadow count.
- Every other selected lane moves one tap, and its shadow count follows.
- RX_DELAY_STATUS[7:0] holds the refused lanes of this step. The other
  selected lanes have moved even when the reply is NAK.


Memory engine and traffic meter
-------------------------------

The board logic has a memory engine, through which the local host fills and
checks ranges of its own SDRAM and reads or writes single words, and a
traffic meter on the subsystem's memory port. Both are in the core domain.
The host reaches them through the board registers at 0x8100 to 0x81FF. These
requests cross into the core domain as register requests do, so they wait for
the host crossing and answer NAK after 1024 host cycles while the core is in
reset, but they never reach the register bus and the peer cannot reach them.
An unused address in this window and a write to a read-only register answer
NAK.

The engine sits between the subsystem's memory port and the speed bridge. It
is granted the port by whole commands (a command and all its write beats)
when the subsystem has no command waiting and no write still owing beats, and
the responses are returned to each client in its own command order. The
subsystem's commands keep their order, and while the engine is idle the
subsystem's port reaches the speed bridge with no added cycle. The engine
issues commands of up to 512 beats that never cross a 4 KB boundary, with at
most 2 reads and 4 writes of its own outstanding, and takes its read data in
every cycle. The order of the responses is kept in 16 entries for writes and
16 for reads, and no command of either client is passed while either is
full. With the subsystem idle a fill or a check of 2 MB takes about
265,000 core cycles (5.3 ms).

Pattern words
~~~~~~~~~~~~~

A fill writes, and a check expects, at byte address ``a`` the 64-bit word
``W(seed, base, a)``:

.. code-block:: text

   i  = ((a - base) mod 2^28) >> 3          word offset from the base, 25 bits
   x  = seed ^ i                            32 bits, i zero-extended
   y  = x ^ (x << 13);  y = y ^ (y >> 17);  y = y ^ (y << 5)    32-bit shifts
   W  = {y ^ 32'h6A09E667, x}               x in bits [31:0]

Bits [7:0] of a word are the byte at its address, as on the memory port.
Since the word depends on the offset from the base and not on the address, a
range copied to another address checks against the source's seed with the
base moved by the same distance. We fill a range with its start address as
the base, so a copy is checked with the source's seed and the destination's
start as the base, and any part of a range can be checked alone with the
range's own base. A destination should be filled
with another seed first, so that a transfer that never arrived cannot check
equal. The testbench's backdoor fill and compare use the same definition
(``c2c_mem_pattern_word`` in ``rtl/board/c2c_board_pkg.sv``, on word addresses), and the host
program has its own copy, which a test compares with it.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x8100
     - MEM_CTRL
     - RW
     - [2:0] operation: 0 none, 1 fill, 2 check, 3 read word, 4 write word.
       A write with a nonzero operation starts it. A read returns the last
       accepted write.
   * - 0x8101
     - MEM_STATUS
     - RO
     - [0] busy, [1] done, [2] error, [6:4] cause of the error: 0 none,
       1 range, 2 alignment, 3 aborted by the SDRAM, 4 unknown operation.
       [8] ``mem_active`` as the engine sees it.
   * - 0x8102
     - MEM_ADDR
     - RW
     - [27:0] byte address of the first word, 8-byte aligned
   * - 0x8103
     - MEM_LENGTH
     - RW
     - [28:0] bytes, a multiple of 8 from 8 to 0x10000000. Not used by the
       word operations.
   * - 0x8104
     - MEM_SEED
     - RW
     - [31:0] seed of the pattern
   * - 0x8105
     - MEM_BASE
     - RW
     - [27:0] byte address from which the pattern's offset counts, 8-byte
       aligned
   * - 0x8106, 0x8107
     - MEM_DATA_LO, MEM_DATA_HI
     - RW
     - [31:0] and [63:32] of the word to write, and of the word read by the
       last read word
   * - 0x8108
     - MEM_WORDS
     - RO
     - words written by the last fill or compared by the last check so far
   * - 0x8109
     - MEM_DIFF_BYTES
     - RO
     - bytes that differ in the last check, saturating at 0xFFFFFFFF
   * - 0x810A
     - MEM_FIRST_ADDR
     - RO
     - [27:0] byte address of the lowest word that differs, [31] valid
   * - 0x810B, 0x810C
     - MEM_FIRST_XOR_LO, MEM_FIRST_XOR_HI
     - RO
     - [31:0] and [63:32] of the XOR of that word with its pattern word
   * - 0x8110
     - METER_SNAPSHOT
     - RO
     - a read copies the three counters below in one core cycle and returns
       the number of such reads since the core reset, itself included (1 for
       the first)
   * - 0x8112, 0x8113
     - METER_WRITE_BYTES_LO, _HI
     - RO
     - [63:0] at the last snapshot: bytes of write data the subsystem's
       memory port has passed to the speed bridge
   * - 0x8114, 0x8115
     - METER_READ_BYTES_LO, _HI
     - RO
     - [63:0] at the last snapshot: bytes of read data the subsystem's
       memory port has taken
   * - 0x8116, 0x8117
     - METER_CYCLES_LO, _HI
     - RO
     - [63:0] at the last snapshot: core cycles (50 MHz) since the core reset

A write to MEM_CTRL with a nonzero operation clears done, error, the cause,
MEM_WORDS, MEM_DIFF_BYTES and MEM_FIRST_ADDR bit 31, sets busy and answers
ACK. The operation copies MEM_ADDR, MEM_LENGTH, MEM_SEED, MEM_BASE and the
data registers when it starts. A fill ends when the write response of its
last command has returned, a check when its last word has been compared, and
a word operation when its one beat has completed. Busy then clears and done
sets, with error in the same cycle if the operation failed. The meter counts
from the core reset and never stops, so the host takes a window rate as
bytes x 8 x 50 MHz / cycles between two snapshots.

Requests that meet the engine:

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - any write to MEM_CTRL or to a parameter register while busy
     - NAK, and nothing changes. Reads are answered at any time.
   * - an operation whose MEM_ADDR or MEM_BASE has a bit set in [2:0]
     - ends at once with done, error and cause 2. No memory access.
   * - a fill or check whose MEM_LENGTH is 0, not a multiple of 8, or whose
       range ends above 0x10000000
     - ends at once with done, error and cause 1. No memory access.
   * - an operation code 5 to 7
     - ends at once with done, error and cause 4
   * - any operation while the SDRAM is in its first initialization after
       configuration
     - waits for it, then runs. If 400 us after power-on pass first, the
       operation ends with done, error and cause 3, as does any operation
       started later until the SDRAM is initialized.
   * - an SDRAM reset after the first initialization (``mem_active`` falls,
       or is low when the operation starts)
     - the operation ends with done, error and cause 3. Words of a fill may
       be written or not, and a check's counts stop where it was.
   * - a core reset
     - the engine and meter return to their reset values (idle, done clear,
       counters 0). A fill may be partly written.
   * - a DMA or a peer write into a range the engine fills or checks
     - the order of the two is free. Each word holds one of the two values,
       and a check sees whichever was there when it read the word.


Calibration list
----------------

A board has 8 receive data inputs (``lane_rx_p[7:0]``, one DELAYF each, 4 in
bank 7 for lanes 0 to 3 and 4 in bank 2 for lanes 4 to 7). The Chip-to-chip
link architecture counts 16 taps, one per receive data input, over both
boards, so the list of one board has 8.

The power-up tap of input p is the DEL_VALUE of its DELAYF, bits [7p+6:7p] of
the 56-bit parameter ``RX_DELAY_TAPS`` of ``c2c_board_top``, which defaults to
40 on every input. Each board's taps, as found by its eye scan
(Chip-to-chip link specification, section Eye scan), are kept in a committed
list, ``constraints/calibration/<board>.txt``:

.. code-block:: text

   # comment lines and blank lines are ignored
   board board_b
   lane 0 40
   lane 1 40
   lane 2 40
   lane 3 40
   lane 4 40
   lane 5 40
   lane 6 40
   lane 7 87

``board NAME`` comes once and first, with a name of lower-case letters,
digits and underscores. Exactly 8 ``lane P TAP`` lines follow, with each P
from 0 to 7 once and TAP a decimal from 0 to 127. P is the receive data
input (``lane_rx_p[P]``). Any other line fails the check, which names the
file and the line.

.. list-table::
   :header-rows: 1

   * - Command of ``flow/calibration.py``
     - Result
   * - ``check LIST``
     - ``PASS calibration LIST: board NAME, taps T0 .. T7`` and exit 0, or
       one ``FAIL calibration LIST:LINE: reason`` line for each fault and
       exit 1
   * - ``verilog LIST``
     - the ``RX_DELAY_TAPS`` value as ``56'h...``, after a passing check
   * - ``patch LIST ROUTED_JSON CONFIG_IN CONFIG_OUT``
     - the textual configuration with the 8 lane DEL_VALUE words written.
       It fails before anything is packed on a bad list or on a lane DELAYF
       that it cannot find in the routed netlist.
   * - ``readback LIST ROUTED_JSON UNPACKED_CONFIG``
     - a comparison of every lane DEL_VALUE word of an ``ecpunpack`` output
       with the list. It fails on a mismatch or a missing word.

The FPGA flow keeps the parameter's default and takes the list from the make
variable ``CALIBRATION``. It checks the list before packing. After routing,
``patch`` writes the taps into the DEL_VALUE word of each lane DELAYF of the
routed configuration, without placing or routing again, and that
configuration is packed. The packed image is unpacked again and ``readback``
compares its words with the list. With ``CALIBRATION`` empty the routed
configuration is packed as routed and every lane powers up at 40. One routed
design therefore serves both boards, and their images differ in these 8 words
alone. In simulation ``tb/tb_top.sv`` passes ``TB_RX_DELAY_TAPS_A`` and
``TB_RX_DELAY_TAPS_B`` (as printed by ``verilog``, 40 on every input by
default) to the two boards.


Requests that meet
------------------

The table gives the outcome, or says that the order is free, wherever two
requests meet on one address or resource. Cases of the trace buffer are in
the table under Trace capture, and what each reset does to the other domains
is in the Chip-to-chip link specification (section Resets).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two DMA channels on one SDRAM address
     - Channels are served round-robin per frame among those that can act in
       that cycle, so a channel waiting for a tag is passed over. The order
       of their frames at the target is the order in which they leave. Between
       channels that order is free. Each frame is one memory command, or two
       at a local 4 KB boundary, executed whole, so a read returns for each
       command either all or none of an overlapping write's data. Within one
       channel frames are executed in address order.
   * - Local and remote writes to one address
     - The target (the peer's writes) and our initiator (read replies stored
       locally) share the memory port. Whole commands are granted, one at a
       time, and the later command's words remain. The order is free.
   * - A local DMA access and a peer's access on one SDRAM address
     - Our initiator reads local memory to stage a write frame and writes
       the replies to our reads into it, while the target serves the peer's
       writes and reads. Each is one memory command executed whole, so a
       read returns all or none of an overlapping write's words. A read of
       one client can be executed before an earlier write of the other whose
       data is still arriving (Memory port). The order is free. Each client's
       own commands keep their order.
   * - A control request and DMA frames ready to issue in the same cycle
     - The control request is issued first. It has tag 8 to itself, so it
       never waits for a memory tag, and the channels never take tag 8. The
       tag table takes one event a cycle, in the order response, staging
       failure, timeout, the tag of a staged write, issue, so a staged write
       takes a freed tag ahead of a waiting read. A write frame posts its
       header only when its payload is staged, so a control request or a
       read frame issued after it can leave first. Between control requests
       and DMA frames the order on the link is free.
   * - Request and response frames both waiting at the framer TX
     - Whole frames alternate while both wait, so a request leaves after the
       current response frame and a waiting response after the current
       request frame. Frames never interleave, and each source keeps its own
       order (Chip-to-chip link specification, section TX arbiter).
   * - A response in the cycle its tag times out
     - The response wins, and the command ends with its status. A response
       that arrives after the timeout has been taken is discarded and
       counted as stale. The tag stays retired until the re-init that the
       timeout starts advances the generation.
   * - A write response that frees its tag while the framer TX still reads
       the payload's slot
     - The tag can be taken at once, but the slot is not staged into again
       until the framer returns it, so a new frame never overwrites a
       payload still being sent.
   * - Host and remote register requests in the same cycle
     - The register bus grants the two sources in turn, one request every
       two cycles, so neither waits for more than one request of the other.
       Each source gets its own response.
   * - A host register write racing a remote register write
     - Both pass the register bus arbiter, round-robin per request. Each
       write takes effect whole and the one granted later remains. The order
       is free, and each source gets its own response.
   * - Host and peer both programming one DMA channel, the control registers
       or the trace readout
     - The registers are shared, so the writes of one source can fall
       between those of the other. A go or a CTL_CMD write uses the values
       present in its cycle, and a READ_HI from either source moves
       READ_ADDR for both. The order is free, and software must leave each
       channel, the control registers and the trace readout to one source
       at a time.
   * - Host and remote accesses to the same counter
     - Reads have no side effect, so the order is free. Both values come
       from the same counter.
   * - A remote reset during traffic
     - Our core resets. DMA and control registers return to reset values,
       so a transfer in progress is gone without a done bit, and GENERATION
       has advanced when the reset ends. A pending host access ends with NAK.
       Memory commands in flight are abandoned by the sdram side, so part of
       a write may be in the SDRAM. Our TX lanes restart, so the peer's link
       drops and its outstanding commands end with an error.
   * - A host register access and a core reset
     - An access pending when the reset starts ends with NAK. An access that
       arrives during the reset waits for the host crossing, and is served
       if the crossing is active again within 1024 host cycles and answered
       NAK otherwise (section Host protocol).
   * - Memory commands and an sdram reset
     - Commands in flight end with TARGET_ERROR at the target and with an
       error at a local DMA channel, and their remaining beats are discarded
       (section Memory port). The link stays up.
   * - A DMA go while the channel is busy
     - The go is ignored and the register write answers without error. The
       running transfer continues. Address, length and direction written while
       busy take effect at the next go.
   * - A control request while one is pending, from either source
     - The CTL_CMD write starts nothing and answers without error, but CTL_CMD
       then reads back the new code. The pending request continues with its
       own command. CTL_ADDR and CTL_WDATA written meanwhile are used by the
       next request.
   * - A DMA go or a control request in the cycle the link drops
     - It ends at once with done and error, as when the link is already
       down. A control request still waiting to leave when the link drops
       ends the same way.
   * - A remote write to LINK_CTRL or a remote re-init
     - Our link drops and relocks. The requesting side's register write may
       end with an error, because its acknowledge can be lost with the link.
   * - Two re-inits of one side (a LINK_CTRL write from the host or the
       peer, a remote re-init, a timeout)
     - A re-init that arrives while the TX restart of another is still
       running (at least 8 core cycles) merges into it. A later one, before
       the link is back, restarts the TX lanes again and drops the bond or
       restarts the search for it, so the relock starts over from it.
   * - LINK_CTRL written on both sides at once
     - Each side drops its receive bond and restarts its TX lanes, which
       also drops the other side's bond. As for one side, a re-init before
       the link is back starts the relock over, and one after it causes a
       second relock. Every fall of ``link_up`` ends the outstanding commands
       with an error and advances the generation.
   * - A SNAPSHOT request while counters count
     - All copies are taken in one core cycle. An event in that cycle shows
       in the next snapshot.
   * - Reads of the snapshot or lane registers while new copies arrive
     - Each register read returns the copy present in its cycle. A SNAPSHOT
       request between two reads of 0x020 to 0x02B, or a lane snapshot
       between two reads of one lane's counters, gives values from two
       copies. The five counters of a lane are always copied together.
   * - A remote lane counter read while our lane clock is stopped
     - The read is answered at once from the last snapshot with the stale bit
       set in LANE_STATE.
   * - A pattern RAM write while that RAM is active
     - The PATTERN_DATA_HI write answers with an error, and neither the RAM
       nor PATTERN_ADDR changes. A TX RAM counts as active while
       PATTERN_CTRL bit 0 or ``tx_pattern`` is set or its lane's active bit
       reads 1, and a checker RAM while its arm bit or active bit is set
       or its arm bit was cleared less than six core cycles before.
       The first write after the active bit reads 0 is stored.
   * - A peer write to PATTERN_CTRL
     - It answers with an error and changes nothing. The peer reaches the
       other checker registers only while neither direction is in pattern
       mode, because its requests need ``link_up``.
   * - PATTERN_CTRL set or cleared with commands in flight both ways
     - Our commands end at once with an error, and the peer's end when our
       flagged marker row reaches it (within 18 us). Requests of the peer
       that reach our target meanwhile are dropped. No command times out,
       and neither side re-inits or relocks. After the bit is cleared and
       the peer is out of pattern mode too, new commands run with no other
       host action.
   * - PATTERN_CTRL set and cleared again before the next marker row
     - One flagged marker period is still sent, so the peer ends its
       commands at once.
   * - A checker counter read while it counts
     - The read returns the last completed copy of that lane, which is at
       most 8 core cycles old while the lane clock runs. All counters of a
       lane are copied together, but two reads may see two copies.
   * - CHECK_BYTES read in two halves
     - A read of CHECK_BYTES_LO latches the high half of the same copy, and
       CHECK_BYTES_HI returns the latched half, even if the count carries
       between the two reads. The latch is shared by the host and the peer,
       so a read of the low half by one between the other's two reads
       changes the high half that the other reads.
   * - Arming in the middle of a pattern period
     - The checker starts at the next valid flagged marker.
   * - CHECK_NAMES written while a checker is armed or active
     - It answers with an error and changes nothing.
   * - A delay write while ``link_up`` is high
     - NAK, and nothing changes. The value of ``link_up`` in the core domain
       when the hold is asked for decides. The host moves delays before
       link-up or while a direction is in pattern mode (Chip-to-chip link
       specification, section Delay moves while the link is up).
   * - A delay write before the power-up measurement is done
     - With ``link_up`` low, the first load or step runs the measurement and
       then acts, and its reply follows both. With ``link_up`` high it answers
       NAK and nothing moves, as above. RX_DELAY_STATUS bit 9 shows when the
       measurement is done.
   * - A step at the end of the range
     - A lane at 127 for a step up, or at 0 for a step down, is not moved and
       is refused. A moved lane whose CFLAG is high after the step is refused
       too, and its shadow count is restored. The other selected lanes move,
       the write answers NAK, and RX_DELAY_STATUS[7:0] names the refused
       lanes.
   * - A step racing a rising ``link_up``
     - The core decides. A write whose hold is granted before ``link_up``
       rises runs to its end, and ``link_up`` rises only after the write has
       been answered. A write that reaches the core after the rise is
       refused, also in the cycles before the host domain sees ``link_up``
       high. No tap moves while ``link_up`` is high.
   * - A reset of any domain, the host's included, and the receive delays
     - Taps and shadow counts are kept, because their flip-flops have
       power-up values and no reset. Only a load or a new configuration
       returns them to the power-up values, and the power-up measurement
       runs once per configuration, at the first accepted load or step. A
       host domain reset that cuts the measurement short loads every input
       back to its power-up tap, under a new hold once ``link_up`` is low,
       after the reset ends. LOADN, MOVE and DIRECTION return to idle
       (LOADN high, MOVE low), and a falling MOVE never steps. A reset during
       an eye scan voids its reading (Chip-to-chip link specification,
       section Eye scan).
   * - A host domain reset during a delay operation
     - The host domain is reset by power-on only, the reset pin included. The
       operation stops without a reply. A lane whose MOVE had already risen
       can then differ from its shadow count by that step, so the host loads
       the lanes that it was moving before it relies on their shadow counts.
