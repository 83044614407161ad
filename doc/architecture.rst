Chip-to-chip link architecture
==============================

The image joins two boards that run the same design. Each direction has eight
LVDS lanes at 400 Mb/s and a forwarded 200 MHz clock, and over the bonded
lanes either side reads and writes the other's 64-bit SDR SDRAM. The design
has two parts. The subsystem (``c2c_subsystem``, under ``rtl/subsystem/``) is
the RTL that will be taped out: lane PCS, bond, framer, target and initiator,
register bank and trace. Its buffer RAMs sit behind the dual-port wrapper
``c2c_sram_2p``. The board logic (under ``rtl/board/``) is FPGA-only:
I/O cells, PLLs and edge clocks, the lane I/O shims, the SDRAM speed bridge and
controller, the memory engine with its traffic meter, and the USB FIFO host
bridge. The host program ``c2c_host`` (under ``host/``) drives a board through
that bridge on the bench and in the top-level simulation.

These notes fix what was built: units and memories, pins, clocks and resets,
the floorplan and the budgets that size them. Bit layouts, state rules and the
derivations of every size and margin are in the Chip-to-chip link
specification. Ports, registers and the host protocol are in the Chip-to-chip
link interface. The design started from an earlier plan, and where that plan
differs from what was built, its figure is given here and called the plan's.


Units and memories
------------------

Every buffer RAM is a ``c2c_sram_2p`` (one write port, one registered read
port), the lane and SDRAM FIFOs included. On the FPGA a 512 x 72 RAM takes two
DP16KD block RAMs (512 x 36 each), and deeper ones take two per 512 words.
Queues of 16 entries or fewer are register arrays or small FIFOs, which
synthesis puts in distributed RAM. The block RAM counts below were read
by instance from a synthesis of commit 2ce4f28, the payload checker's 32
from one of commit 89f61f5, and the framers' 54 from an out-of-context
synthesis of commit 6f01b71. They add up to 174.

.. list-table::
   :header-rows: 1

   * - Unit
     - RTL module
     - Block RAMs
     - Memory and use
     - Plan
   * - Lane I/O shims, 8 RX and 9 TX
     - ``c2c_lane_shim_rx``, ``c2c_lane_shim_tx``
     - 0
     - IDDRX2F behind a DELAYF per RX lane, ODDRX2F per TX lane and for the
       forwarded clock. The DELAYFs power up at the taps of the board's
       calibration list (40 without one), and the host loads and steps them
       while ``link_up`` is low (Chip-to-chip link interface, sections Board
       registers and Calibration list).
     - 0
   * - TX lane PCS, 8
     - ``c2c_pcs_tx``, ``c2c_scrambler``
     - 16
     - TX lane FIFO per lane, 512 x 72, core to lane clock
     - 32 with the RX lanes
   * - RX lane PCS, 8
     - ``c2c_pcs_rx``, ``c2c_header_lock``, ``c2c_descrambler``,
       ``c2c_snapshot``
     - 16
     - RX lane FIFO per lane, 512 x 72, lane clock to core
     -
   * - TX pattern RAMs, 8
     - ``c2c_pcs_tx``
     - 16
     - pattern RAM per TX lane, 512 x 64, written from the core and read on
       the lane clock only in pattern periods
     - 16, added with the payload checker
   * - Payload checkers, 8
     - ``c2c_pattern_check``
     - 16
     - checker RAM per receive lane, 512 x 64, written from the core and read
       on the lane clock while armed. Counters copied into the core by
       ``c2c_snapshot``.
     - 16, added with the payload checker
   * - Activity monitors, 2
     - ``c2c_activity_monitor``
     - 0
     -
     - 0
   * - Bond and lane crossbar
     - ``c2c_bond``
     - 0
     -
     - 0
   * - Row scheduler
     - ``c2c_row_scheduler``
     - 0
     -
     - 0
   * - Framer RX
     - ``c2c_framer_rx``, ``c2c_secded_dec``
     - 36
     - RX frame buffer, 9216 x 72 with SECDED, 18 slots of 512 words. Two
       header queues of 16 in distributed RAM.
     - 48 with the framer TX
   * - Framer TX
     - ``c2c_framer_tx``, ``c2c_secded_enc``
     - 18
     - TX frame buffer, 4608 x 72 with SECDED, 9 slots. It holds the DMA
       write payloads, each staged into a free slot before its frame takes a
       tag.
     -
   * - Target
     - ``c2c_target``
     - 16
     - read-reply buffer, 4096 x 72 with SECDED, 8 slots. Request queue of 9
       in distributed RAM.
     - 16
   * - Initiator: four DMA channels, control requester, tag table
     - ``c2c_initiator``
     - 0
     - stages write payloads in the TX frame buffer
     - 8, a 512 x 72 buffer per channel
   * - Memory arbiter
     - ``c2c_mem_arbiter``
     - 0
     -
     - 0
   * - Register bank and counters
     - ``c2c_regbank``
     - 0
     -
     - 2 with the host bridge
   * - Trace capture
     - ``c2c_trace``
     - 32
     - trace buffer, 8192 x 72 with SECDED, in the core domain and read
       through the register bus
     - 32, read by the host through a second clock
   * - SDRAM speed bridge and controller
     - ``c2c_sdram_bridge``, ``c2c_sdram_ctrl``
     - 8
     - write data FIFO 1024 x 64 and read data FIFO 1024 x 65, 4 each. Command
       and write response FIFOs of 16 in distributed RAM.
     - 8
   * - Memory engine and traffic meter, between the subsystem's memory port
       and the speed bridge, in the core domain
     - ``c2c_mem_engine``
     - 0
     - order FIFOs of 16 for write responses and read data in registers.
       Fills and checks local SDRAM for the host, reads and writes one word,
       and counts the subsystem's memory traffic (Chip-to-chip link
       interface, section Memory engine and traffic meter). Holds the
       subsystem's ``mem_active`` through the first SDRAM initialization, up
       to its 400 us deadline.
     -
   * - Host bridge
     - ``c2c_host_bridge``
     - 0
     - request and response FIFOs of 4 in distributed RAM
     -
   * - Clocks and resets
     - ``c2c_clocks``, ``c2c_reset_ctrl``
     - 0
     -
     - 0
   * - Total
     -
     - 174
     -
     - 178

The plan estimated 44,800 LUTs (54% of the device) and 146 block RAMs (70%),
and the payload checker 32 block RAMs more.
Seed 1 of the release run (run record Place and route of the release
candidate) used:

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
   * - LUT4 and carry cells
     - 28,093
     - 83,640
   * - Flip-flops
     - 25,168
     - 83,640
   * - DP16KD
     - 136
     - 208
   * - EHXPLLL
     - 2
     - 4
   * - I/O
     - 132
     - 365

Two changes from the plan make up the 10 block RAMs. DMA write payloads are
staged in a free TX frame buffer slot instead of a buffer per
channel, and the host bridge and register bank use no block RAM where the plan
allowed 2.
The trace buffer is read over the register bus instead of through a
dual-clock port in the host domain, which removed the trace crossing and made
the trace unit a single-clock block (row 17 of the review table).


Pins and banks
--------------

The constraint file is generated by ``flow/pins/gen_lpf.py`` from the Trellis
database for the CABGA756 package, and the pin table of the Chip-to-chip link
interface (section Board ports) is checked against it. By bank:

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Signals
     - Pins
   * - 7
     - left, upper
     - 2.5 V
     - RX and TX of lanes 0 to 3, the peer's forwarded clock (PCLKT7_0)
     - 9 LVDS pairs
   * - 2
     - right, upper
     - 2.5 V
     - RX and TX of lanes 4 to 7, our forwarded clock
     - 9 LVDS pairs
   * - 4
     - bottom
     - 3.3 V
     - SDRAM clock, CKE, command, bank and address
     - 21
   * - 6
     - left, lower
     - 3.3 V
     - SDRAM DQ[31:0] and DQM[3:0]
     - 36
   * - 3
     - right, lower
     - 3.3 V
     - SDRAM DQ[63:32] and DQM[7:4]
     - 36
   * - 0
     - top
     - 3.3 V
     - USB FIFO with its clock output (PCLKT0_0)
     - 15
   * - 1
     - top
     - 3.3 V
     - board oscillator (PCLKT1_0), reset pin, four LEDs
     - 6

The lanes are LVDS with the on-chip 100 ohm termination, and every TX pair,
the forwarded clock included, is a true-LVDS A/B pair. Every other pin is
LVCMOS33. The requirements put the SDRAM on the bottom side, but bank 4 is the
only user bank there and has 24 pins against the 93 signals of a 64-bit SDR
SDRAM. Address and command therefore use bank 4 and the data halves the two
lower side banks. The SDRAM is four x16 512 Mb parts, 256 MB. The reversed
cable joins our lane i to the peer's lane 7-i and our forwarded clock (right)
to the peer's clock input (left).


Clocks and resets
-----------------

Both PLLs take the 25 MHz oscillator. The lane clocks come from edge clocks,
and each edge clock reaches only its own side's PLLs and PCLK pins, so one
bridge runs each way: the TX clock from right to left, the forwarded clock
from left to right. The specification (section Clocks) gives the bridge
cancellation over the reversed cable, the missing DELAYF on the forwarded
clock, the crossings and the frequency tolerance.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Sites
     - Clocks
   * - ``clk25``
     - 25 MHz
     - oscillator pin A18
     - PCLKT1_0, primary network
     - PLL0, PLL1, reset controller
   * - ``eclk_tx_right``, ``eclk_tx_left``
     - 200 MHz
     - PLL0 CLKOP, 25 MHz x 8 (VCO 600 MHz)
     - PLL0 at ``EHXPLL_UR`` (X125/Y4). ``ECLKSYNC0_BK2`` for the right side,
       ``ECLKBRIDGECS0`` and ``BRGECLKSYNC0`` (X126/Y46) for the left
     - TX ODDRX2F
   * - ``clk_tx_left``, ``clk_tx_right``
     - 100 MHz
     - CLKDIVF of the TX edge clock
     - ``CLKDIV0`` at X0/Y46 and X126/Y46
     - TX shims and TX PCS of lanes 0 to 3 and 4 to 7, forwarded clock out
       (right)
   * - ``eclk_rx_left``, ``eclk_rx_right``
     - 200 MHz
     - the peer's forwarded clock, pins P6 and P7
     - PCLKT7_0, ``ECLKSYNC1_BK7`` for the left side, ``ECLKBRIDGECS1`` and
       ``BRGECLKSYNC1`` (X0/Y46) for the right
     - RX IDDRX2F
   * - ``clk_rx_left``, ``clk_rx_right``
     - 100 MHz
     - CLKDIVF of the RX edge clock
     - ``CLKDIV1`` at X0/Y46 and X126/Y46
     - RX shims and RX PCS of lanes 0 to 3 and 4 to 7
   * - ``clk_core``
     - 50 MHz
     - PLL0 CLKOS, VCO / 12
     - primary network
     - the rest of the subsystem
   * - ``clk_sdram``
     - 142.857 MHz, constrained at 143.0 MHz
     - PLL1 CLKOP, 25 MHz / 7 x 40 (VCO 571.4 MHz)
     - PLL1 at ``EHXPLL_LL`` (X2/Y94)
     - SDRAM controller and the sdram side of the speed bridge
   * - ``clk_sdram_capture``
     - 142.857 MHz, 2.625 ns behind ``clk_sdram``
     - PLL1 CLKOS, 12 phase steps of 219 ps
     - PLL1
     - SDRAM DQ input registers
   * - ``clk_host``
     - 60 MHz
     - the USB FIFO chip's clock output, pin C17
     - PCLKT0_0
     - host bridge

Each domain has its own synchronous reset, released on its own clock. The
specification (section Resets) says what each reset does to the other
domains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
   * - ``por``
     - ``clk_core``
     - the reset pin, held for 65,536 oscillator cycles (2.6 ms) after its
       release and until PLL0 has locked. It also clears the generation.
   * - ``rst_tx_left``, ``rst_tx_right``
     - TX lane clocks
     - the TX edge-clock start-up (power-on, loss of PLL0 lock), host mask
       bits 0 and 1
   * - ``rst_rx_left``, ``rst_rx_right``
     - RX lane clocks
     - that side's RX edge-clock start-up (power-on, and once when the
       peer's clock is reported lost), the activity monitor's lane reset
       request (from the loss until 1 us after the clock returns), host mask
       bits 2 and 3
   * - ``rst_core``
     - ``clk_core``
     - power-on, loss of PLL0 lock, the peer's remote reset (64 oscillator
       cycles), host mask bit 4
   * - ``rst_sdram``
     - ``clk_sdram``
     - power-on, loss of PLL1 lock, host mask bit 5
   * - ``rst_host``
     - ``clk_host``
     - power-on only
   * - TX lane FIFO flush
     - ``clk_core``
     - the row scheduler's TX restart (re-init, a TX FIFO gone inactive, a TX
       underrun), as a reset of the core side of the eight TX lane FIFOs

An edge-clock start-up runs on the oscillator. It releases the CLKDIVF reset
after 8 cycles, starts the edge clock after 16 and releases the lane domain
resets after 32 (1.28 us), so every divider and gearbox of a side starts on
the same edge. The transmit pair shares one start-up, and each receive side
has its own.


Floorplan
---------

The subsystem's logic depth is set for the ASIC library and is not
repipelined for the FPGA. Timing on the core is closed by placement instead.
The nextpnr pre-place script ``flow/preplace.py`` constrains logic cells to
six rectangles of the 127 x 96 tile grid, and the SDRAM pad registers to small
rectangles beside their pins:

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0) to (x1, y1)
     - Contents
   * - ``lanes_left``
     - (5, 4) to (36, 70)
     - TX and RX PCS, payload checkers, status synchronizers and counter
       snapshots of lanes 0 to 3, and the left receive reset flop, beside
       bank 7
   * - ``lanes_right``
     - (90, 4) to (121, 70)
     - the same for lanes 4 to 7 and the right receive reset flop, beside
       bank 2
   * - ``core_middle``
     - (37, 14) to (89, 93)
     - the rest of the subsystem: bond, scheduler, framer, target,
       initiator, arbiter, register bank, trace, activity monitors
   * - ``host_top``
     - (37, 2) to (89, 13)
     - host bridge, under banks 0 and 1
   * - ``sdram_bottom``
     - (20, 72) to (106, 93)
     - SDRAM speed bridge and controller, over bank 4
   * - ``core_reset``
     - (58, 44) to (68, 54)
     - the core's reset flop, amid the core
   * - ``sdram_pads_X_Y``
     - (2, Y - 1) to (2, Y + 1), or (124, Y - 1) to (124, Y + 1)
     - the DQ output and tristate registers and the DQM registers of the
       pins in the I/O tile (X, Y) of bank 6 or 3, in the column next to it
   * - ``sdram_sync_X_Y``
     - (2, Y - 1) to (4, Y + 1), or (122, Y - 1) to (124, Y + 1)
     - the flip-flops (``dq_sync``) that take the words of that tile's DQ
       input registers

Only LUTs, flip-flops and distributed RAM are constrained. The lane FIFOs are
left free to settle between their lane and the core, and the board clocking,
resets and lane shims to sit by their I/O cells and clock sources. Block RAMs
are left free too, because the middle region holds fewer block RAM sites than
the framer, target and trace buffers need, and the strict legaliser does not
finish when a region is short. The buffers therefore land where the placer
puts them. The memory engine is left free between the middle and the SDRAM
bridge. The board unit suite checks, on an image with stand-ins for the
subsystem, the engine and the two bridges, that every constrained cell stays
in its region.

A flip-flop's region is given by its name. A LUT or carry cell is named after
a net beside it, often an input, so it takes the region of the flip-flops its
output reaches through other LUTs and carry cells, and is left free when those
lie in two regions or in none. Held by the names of its inputs, the register
bank's read mux sat in both lane regions, and its buses crossed the die twice.
The core region reaches the bottom edge, because with 61% to 67% of its LUT
sites filled a seed still routed for 17 minutes after that fix, against 6 to
9 minutes now (Routing time of the placement regions, run record). The packer
places a flip-flop with the LUT or carry cell on its DI input, and a carry
chain, as one group, and a group whose cells fall in two regions is left free,
because two regions without a common site leave it no legal place.

The lane regions reach row 70 to hold the payload checkers and stop three
columns short of each side edge. Overlapping the SDRAM pad regions, the strict
legaliser did not finish in 20 minutes. The SDRAM pad registers are found from
the pads rather than by name, and they are held beside their pins because the
write setup leaves 1.0 ns of routing from each register to its pad (External
interface timing, section SDRAM). Two columns out from the pin, a register
routed 1.001 ns. The route from each of these registers to its pad is found
and locked before the router runs (External interface timing, section SDRAM).

.. figure:: ../runs/2026-12-24-release-1.4-third/placement_seed1.png
   :alt: Placement of seed 1 of the third release 1.4 run

   Seed 1 of the third release 1.4 run. Lanes 0 to 3 at the left (RX blue, TX
   orange) and 4 to 7 at the right, bond and scheduler magenta, framer green,
   target and initiator red, trace grey, SDRAM bridge dark blue at the bottom
   with its pad registers along both side edges, host bridge teal at the top.


Budgets
-------

The specification derives every size and margin. The main figures, and the
section of the specification that derives each, are:

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Specification section
   * - Payload each way, both sides busy, 4 KB frames
     - 3.019 Gb/s against the required 2.9 Gb/s (lane 400 Mb/s, 165 ns a
       block, 3.055 Gb/s after markers)
     - Link rates
   * - Core rate against the wire
     - 50 M blocks/s against 48.49 M, 3.1% slack
     - Core slack
   * - Outstanding requests
     - 8 memory tags and 1 control tag per image. With every wait at its
       worst, 8 tags carry 3.50 Gb/s of writes, 3.21 Gb/s of reads and
       3.13 Gb/s in mixed traffic, above the 3.02 Gb/s that the link allows.
     - Round trip against the pool
   * - SDRAM
     - 9.14 Gb/s peak, 8.2 Gb/s deliverable in 512-byte commands, 6.11 Gb/s
       worst demand
     - Memory port and SDRAM
   * - Buffers
     - RX frame buffer 18 slots, TX frame buffer 9, read-reply buffer 8,
       header queues 16, target request queue 9, lane FIFOs 512 entries
     - Buffers
   * - TX lane FIFO fill
     - at most 8 entries, 1.3 us
     - TX lane FIFO
   * - Release gating
     - up to 10.56 us for each frame
     - Release gating
   * - Relock to the first delivered frame
     - 81.6 us against 100 us
     - Loss and recovery
   * - Response timeout
     - 1 ms default against 219 us for the slowest control response
     - Timeout
   * - Trace readout
     - 8192 entries in about 3.3 ms
     - Trace capture

The plan put the round trip of a 4 KB write at 46 us: 10.8 us to send, 1.3 us
in the TX lane FIFO, 0.5 us on the wire, 5.3 us of skew, 10.2 us to commit,
10.8 us behind one of the peer's frames and 7.1 us for the acknowledge to
return. It left out the staging of the payload and release gating, which the
tag lifetime above includes. The plan's relock budget was 69 us, before
release gating was added.

Every clock is constrained in the constraint file at its frequency (the
SDRAM clocks at 143.0 MHz). Each unit is also timed alone out of context
about a third above its clock, so the full image has room for routing across
the die:

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint
     - Out-of-context aim
     - Units timed
   * - ``clk_core``
     - 50 MHz
     - 67 MHz
     - both framers, bond, row scheduler, trace, register bank, memory
       arbiter, initiator, target
   * - lane clocks
     - 100 MHz
     - 133 MHz
     - one lane of PCS with its two lane FIFOs
   * - ``clk_sdram``
     - 143.0 MHz
     - 190 MHz
     - SDRAM controller, SDRAM bridge at its pins
   * - ``clk_host``
     - 60 MHz
     - 60 MHz
     - host bridge at its pins

The third release 1.4 run (commit 1d37697) met every constraint on seeds 1, 2
and 4. The lowest figures over the four seeds are 68.39 MHz on the core, 106.61
MHz on a receive lane clock, 115.33 MHz on a transmit lane clock and 105.08 MHz
on the host clock. The sdram clock reached 156.10 MHz or more on seeds 1, 2 and
4 and 141.76 MHz on seed 3, 57 ps short of its constraint, on the write data
FIFO's gray-to-binary conversion of its synchronized write pointer, which
synthesis built ten LUTs deep. Hold and the external interfaces are outside
these figures, and the External interface timing budgets the
interfaces with assumed figures.
