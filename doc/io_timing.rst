External interface timing
=========================

Three interfaces leave the FPGA: the LVDS lanes with their forwarded clocks,
the SDR SDRAM and the USB FIFO. nextpnr times the fabric from pin to register
and between registers, but it knows nothing of the parts outside, so each
interface gets a budget here. Figures from the design (periods, PLL phases,
tap counts) are marked *design*. Figures of the device, the board or the
external parts that no run in this project measures are marked *assumed*.
A budget that closes only on assumed figures is a plan, not a result.


LVDS lanes
----------

Each lane runs at 400 Mb/s, so one bit (UI) is 2.5 ns. The transmitter sends
the 200 MHz forwarded clock through an ODDRX2F with the pattern 1010, so its
edges leave aligned with the data edges. The receiver feeds the forwarded
clock from the PCLKT7_0 pin to the left ECLKSYNCB and, through
ECLKBRIDGECS1, to the right one. The clock pin has no delay element that
reaches the edge-clock synchronizer, so every data input goes through a
DELAYF instead, at 40 taps unless the board's calibration list gives
another.

The bridges cancel because of the reversed copper. Our left receive lanes
(0 to 3) meet the peer's right transmit lanes, which are clocked from PLL0
without a bridge, and they are sampled with our unbridged edge clock. Our
right receive lanes (4 to 7) meet the peer's left transmit lanes, which are
late by the peer's ECLKBRIDGECS0, and they are sampled with our clock, which
is late by our ECLKBRIDGECS1. Only the difference between the two bridges of
two devices is left.

The sample sits in the middle of the bit when the edge clock reaches the
gearboxes UI/2 after the delayed data, modulo one UI. The forwarded clock has
no DELAYF, so only the data side can be moved. The default of 40 taps was
chosen from an assumed clock-path delay, not from a measurement:

.. list-table:: Clock path against data path
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Forwarded clock, pad through PCLKT7_0, ECLKSYNCB and the edge-clock
       tree to the IDDRX2F, less the data pad to the IDDRX2F without its
       DELAYF. On the right side our ECLKBRIDGECS1 is set against the peer's
       ECLKBRIDGECS0 and only their residue counts, in the eye below.
     - 2.25 ns (or -0.25 ns, one UI less)
     - assumed
   * - DELAYF at 40 taps
     - 1.0 ns
     - design taps, assumed 25 ps a tap
   * - Clock path less delayed data path
     - 1.25 ns, UI/2
     -

A board without a calibration list rests on the first figure on every lane.
An error in it moves the sample by the same amount on every lane of a side.
No tool in this flow times the path (nextpnr does not analyse inputs), and no
run in this project measures it on a board. The host can move the delay of
each data input while ``link_up`` is low, though. The eye scan finds the
passing taps of each lane and sets the lane to the centre of its longest
passing run (Chip-to-chip link specification, section Eye scan), and the
board's calibration list makes those taps the power-up taps of its image
(Chip-to-chip link interface, section Calibration list). A calibrated lane
sits where its eye was measured, so the clock-path figure and the skews of
the table below no longer place its sample. What it must still allow for is
the change of the delay since the scan (section Delay range and minimum
width).

.. list-table:: Eye at the IDDRX2F, one UI
   :header-rows: 1

   * - Item
     - Width (ps)
     - Source
   * - Lane-to-clock skew of the ODDRX2F outputs in one bank
     - 200
     - assumed
   * - Residue of the two bridges, device to device (right side only)
     - 300
     - assumed
   * - Cable and board skew between a lane pair and the clock pair
     - 300
     - assumed
   * - Edge-clock skew across a bank at the gearboxes
     - 100
     - assumed
   * - DELAYF change over voltage and temperature at 40 taps
     - 200
     - assumed
   * - DELAYF step (25 ps a tap)
     - 25
     - assumed
   * - Jitter not shared by data and clock
     - 100
     - assumed
   * - IDDRX2F setup plus hold
     - 300
     - assumed
   * - Total
     - 1525
     -
   * - Left of a 2500 ps UI
     - 975 (+-487 about the centre)
     -

At the default taps the sample may therefore sit up to 487 ps from the
centre of the bit. That
margin is also all that an error in the assumed clock-path figure may take,
so the budget closes only while the real difference lies between 1.76 and
2.74 ns (or -0.74 and 0.24 ns), and then only with every other item at its
assumed width.
A sample too close to an edge gives bit errors, which the PCS sees as invalid
sync headers, so the lock-loss and invalid-header counters of every lane are
the first place to look. No run in this project checks this budget.

Delay range and minimum width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - DELAYF tap
     - 25 ps
     - assumed
   * - Change of the DELAYF delay over voltage and temperature
     - 10% either way
     - assumed
   * - CFLAG after a step that the delay line refused at 0 or 127
     - high until the next accepted step or a load
     - assumed
   * - Settings
     - 0 to 127 taps
     - design

The 128 settings span 127 steps. One UI (2,500 ps) is 100 taps at 25 ps a tap
and 125 taps at 20 ps, so the range covers one UI down to 2,500 / 127 =
19.7 ps a tap. Every sampling phase within the bit is then reached by some
tap, and a scan meets each lane's failing window at least once.

A lane is scanned at one voltage and temperature, and its delay then changes
with both. The change is largest at the largest setting, where 10% of 127
taps is 12.7 taps. The figure is a count of taps and holds at any tap size.
The tap that the scan sets needs 12.7 passing taps on each side, so the
passing run must be at least 12.7 + 1 + 12.7 = 26.4 taps, that is 27. A run
of 27 taps puts its centre 13 taps from either end. A run of 26 leaves only
12 taps below its centre, which is rounded down. The eye scan reports a
shorter run as narrow. The eye budget above allows the same 10% at 40 taps
(200 ps in all). The USB FIFO budget below takes 20% either way, because its
taps are not scanned and it must also cover the spread between devices. Only
the change of the DELAYF is counted here. A change of the clock path over
voltage and temperature would come on top and is not budgeted.

The power-up measurement and the refusal of a step at the end of the range
rely on the assumed CFLAG. The DELAYF model behaves so, and no run checks it
against the device.


SDRAM
-----

The SDRAM runs at 142.857 MHz (7.0 ns) and is constrained at 143.0 MHz
(6.993 ns), which we use below. Every figure of the part is the assumed one of
a part rated for 166 MHz at CL3.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Period at the constraint
     - 6.993 ns
     - design
   * - Read-capture clock lag behind ``clk_sdram`` (12 steps of 0.219 ns)
     - 2.625 ns
     - design
   * - Address and command setup tIS, hold tIH
     - 1.5 ns, 0.8 ns
     - assumed
   * - Access time from clock tAC (CL3), output hold tOH
     - 5.4 ns, 2.5 ns
     - assumed
   * - I/O register clock to pad, LVCMOS33 fast slew (min to max)
     - 2.5 to 3.5 ns
     - assumed
   * - Skew between the clock pin and other output pins of one clock
     - 0.3 ns
     - assumed
   * - Board flight time, clock and data (about 150 mm)
     - 1.0 ns each
     - assumed
   * - Difference of address and clock flight times
     - 0.3 ns
     - assumed
   * - Pad to input register (min to max)
     - 0.5 to 0.8 ns
     - assumed
   * - Input register setup, hold
     - 0.3 ns, 0.3 ns
     - assumed

Commands, address and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM clock is the inverse of ``clk_sdram`` (an ODDRX1F with D0 low and D1
high), so the part samples half a period after the FPGA launches. Command,
address and CKE leave from I/O registers, so the clock-to-pad delays of the
clock and of the signals cancel down to the pin skew.

.. list-table:: Half period at the SDRAM
   :header-rows: 1

   * - Check
     - Available
     - Used
     - Margin
   * - Command and address setup
     - 3.497 ns
     - 0.3 skew + 0.3 flight + 1.5 tIS
     - 1.40 ns
   * - Command and address hold
     - 3.497 ns
     - 0.3 skew + 0.3 flight + 0.8 tIH
     - 2.10 ns

The DQ output and tristate registers stay in the fabric because the DQ input
register of each I/O cell takes the capture clock. Their clock-to-out (0.4 ns)
and fabric routing come on top of the pin delay, so the routed delay from
``dq_out_q``, ``dq_hiz_q`` and ``dqm_q`` to the pad must stay below 1.0 ns for
the write setup to close. Each pin has registers of its own, the tristate
register drives the buffer's T input with no LUT between, and the placement
holds each register within a tile of its pin. nextpnr times no register-to-pad
path, so its router takes no account of these nets, and from the adjacent tile
it took a pad input 0.18 to 1.01 ns. The pre-route script ``flow/pad_route.py``
therefore routes the 136 nets before any other, each by its path of least delay
in nextpnr's model of the pips, negotiates among them where two need one wire,
and locks the routes so that the router keeps them. The release step
``pad-delays`` reads every seed's routed delay into each pad input, fails above
1.0 ns, and fails where a routed delay differs from its locked route. In the
release run of 1d37697 the worst pad input takes 0.971, 0.952, 0.956 and 0.959
ns on seeds 1 to 4. Alone, each net has a route of at most 0.80 ns; the eight
nets of an I/O tile row compete for the few inputs of its tile, and that sets
the worst figure, so the budget keeps 29 ps in hand.

Read capture
~~~~~~~~~~~~

Timed from a rising edge of ``clk_sdram`` at the FPGA, the SDRAM clock edge
reaches the part at 3.497 + 3.5 + 1.0 = 8.00 ns at the latest and 3.497 + 2.5 +
1.0 = 7.00 ns at the earliest. The word that the part drives from that edge is
valid at the input register from 8.00 + 5.4 + 1.0 + 0.8 = 15.20 ns until 7.00 +
6.993 + 2.5 + 1.0 + 0.5 = 17.99 ns, a window of 2.79 ns.

The pad, flight and input delays add 5.0 to 6.3 ns, nearly a period, so the
capture edge that takes this word comes two periods plus the capture lag after
the launching edge. The DQ input registers take ``clk_sdram_capture`` and
``dq_sync`` takes the word at the next rising edge of ``clk_sdram``, so that
hop gets the rest of the cycle (6.993 - 2.625 = 4.37 ns). This is why the lag
is kept below half a period. nextpnr does not model the phase between the two
PLL outputs and bounds the hop by a whole period, so the crossing check bounds
it instead by the period less the lag and a 0.3 ns setup, 4.07 ns at the
constraint, on every seed. ``dq_sync`` is held beside its pin with the write
registers. The READ leaves its I/O register two edges before the launching edge,
so ``READ_LATENCY`` is 7 cycles from the controller's decision to ``dq_sync``.

.. list-table:: Capture edge against the window (15.20 ns to 17.99 ns)
   :header-rows: 1

   * - Capture lag
     - Capture edge
     - Setup margin
     - Hold margin
   * - 12 steps, 2.625 ns (design)
     - 16.61 ns
     - 1.11 ns
     - 1.08 ns
   * - 7 steps, 1.531 ns (first step with setup met)
     - 15.52 ns
     - 0.02 ns
     - 2.17 ns
   * - 16 steps, 3.500 ns (last step with hold met)
     - 17.49 ns
     - 1.99 ns
     - 0.20 ns
   * - 20 steps, 4.375 ns (former setting)
     - 18.36 ns
     - 2.86 ns
     - -0.67 ns

The 20 steps used before came from a testbench that joined the SDRAM model to
the pins with no board delay and a model output hold of 2.7 ns. Without the
5.0 to 6.3 ns of pad, flight and input delays the word arrived almost a cycle
early, and a falling-edge stage counted that cycle back, so the model read
correctly with a capture edge that misses the window on the board. The
SDRAM testbench now puts the figures of this budget between the pins and the
model, at two corners, and the model's tOH is 2.5 ns.

.. list-table:: Delays in the SDRAM testbench (ns)
   :header-rows: 1

   * - Path
     - Fast board
     - Slow board
   * - FPGA clock pin to the part (clock to pad, flight)
     - 3.5
     - 4.5
   * - Command, address and DQM pins to the part (clock figure -+0.6 skew)
     - 2.9
     - 5.1
   * - Write data to the part (a further 1.0 for the fabric registers)
     - 3.9
     - 6.1
   * - Read data from the part to the input register, with its hold or setup
     - 1.2 (1.0 + 0.5 - 0.3)
     - 2.1 (1.0 + 0.8 + 0.3)

The fast board closes the window and the slow board opens it. The unit test
reads exactly at 8, 12 and 16 steps on both, and fails at 6 steps on the slow
board and at 20 steps on the fast one, which agrees with the table above to
one step. Any testbench that joins an SDRAM model to these pins must put delays
inside this table between them. With none the word arrives almost a cycle
early, and every beat the bridge returns is one cycle out of step.

USB FIFO
--------

The USB FIFO chip drives ``usb_clkout`` at 60 MHz (16.667 ns) into the PCLKT0_0
pin. The host bridge takes the chip's outputs (D, RXF#, TXE#) on the rising
edge of ``clk_host`` in I/O registers, each behind a DELAYF at its longest
fixed setting of 127 taps. The chip changes its outputs before CLKOUT has
reached our registers, and the delay keeps the old value at the register past
that edge. RD#, WR# and OE# leave from I/O registers on the rising edge. An
I/O cell of D holds only one register, which is the input register, so the
data output and enable registers stay in the fabric. The sequencer puts each
byte on D a cycle before WR# falls, and the enable rises a cycle before the
first WR#, so only the strobes meet the chip's setup at the edge that follows
them. The chip's figures are assumed, typical of a synchronous 8-bit FIFO
mode. The bridge expects the chip's synchronous FIFO mode: the chip drives D
from the CLKOUT edge after it samples OE# low, a byte is read at a rising edge
with RXF#, OE# and RD# low, and written at a rising edge with TXE# and WR#
low.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Chip outputs (data, RXF#, TXE#) valid after CLKOUT rises
     - 1.0 to 7.15 ns
     - assumed
   * - Chip inputs (data, RD#, WR#, OE#) setup, hold at CLKOUT
     - 8.0 ns, 0 ns
     - assumed
   * - Board flight time, CLKOUT and every signal
     - 0.5 ns
     - assumed
   * - Clock pin to the host bridge registers (global network)
     - 2.0 to 3.0 ns
     - assumed
   * - Pad to input register, without the DELAYF taps
     - 0.5 to 1.5 ns
     - assumed
   * - DELAYF taps
     - 127
     - design
   * - DELAYF at 127 taps (25 ps a tap, 20% either way)
     - 2.54 to 3.81 ns
     - assumed
   * - I/O register clock to pad, LVCMOS33 fast slew
     - 2.5 to 3.5 ns
     - assumed
   * - Fabric register to pad (0.4 ns clock to out, up to 1.0 ns routing)
     - 2.9 to 4.9 ns
     - assumed
   * - Register setup, hold
     - 0.3 ns, 0.3 ns
     - assumed

Times below run from a CLKOUT edge at the chip. CLKOUT reaches our registers
after 0.5 + 2.0 = 2.5 ns at the earliest and 0.5 + 3.0 = 3.5 ns at the latest,
and a chip output reaches the input register 1.0 + 0.5 + 0.5 + 2.54 = 4.54 ns
to 7.15 + 0.5 + 1.5 + 3.81 = 12.96 ns after the edge.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Inputs, setup at the next rising edge
     - 16.667 + 2.5 - 12.96 - 0.3
     - 5.91 ns
   * - Inputs, hold at the same rising edge
     - 4.54 - 3.5 - 0.3
     - 0.74 ns
   * - RD#, WR#, OE#, setup at the chip
     - 16.667 - 8.0 - (3.5 + 3.5 + 0.5)
     - 1.17 ns
   * - RD#, WR#, OE#, hold at the chip
     - (2.5 + 2.5 + 0.5) - 0
     - 5.50 ns
   * - D, setup at the chip (launched a cycle before WR#)
     - 2 x 16.667 - 8.0 - (3.5 + 4.9 + 0.5)
     - 16.43 ns
   * - D, hold at the chip (changes as WR# rises)
     - (2.5 + 2.9 + 0.5) - 0
     - 5.90 ns

The input hold of 0.74 ns is now the smallest margin of this budget. It rests
on the tap delay, and it closes while 127 taps give more than 1.8 ns, that is
down to 14.2 ps a tap, 29% below the shortest tap assumed. Setup closes up to
76.5 ps a tap. The fixed delay of the DELAYF at zero taps is not counted,
because it only adds to the hold margin and takes from the 5.91 ns of setup.
Both limits must still be checked against the device data sheet, as must the
chip's output delay, before the board is built.

We worked two other arrangements with the same figures. The clock's high
time (7.5 to 9.17 ns, 45% to 55%, assumed) enters only the falling-edge one.

.. list-table:: Other input captures, for comparison
   :header-rows: 1

   * - Capture
     - Setup
     - Hold
   * - Rising edge, no delay
     - 16.667 + 2.5 - 9.15 - 0.3 = 9.72 ns
     - 2.0 - 3.5 - 0.3 = -1.80 ns
   * - Falling edge, no delay, moved to the rising edge half a cycle later
     - 7.5 + 2.5 - 9.15 - 0.3 = 0.55 ns
     - (16.667 + 2.0) - (9.17 + 3.5) - 0.3 = 5.70 ns

A hold miss takes a byte or a flag one cycle early. The falling-edge capture
failed below a 41.7% high time and could not be widened by a data delay,
because any delay on the data takes from its setup. The rising-edge capture
with the DELAYF moves the risk to a figure with more room, and 127 taps is the
largest setting, which puts the most margin on the hold side where it is
short. The sequencer sees each value at the same rising edge as with the
falling-edge capture, so the protocol is unchanged. nextpnr packs the delay and the register of every input into one
I/O cell, which the out-of-context run of the bridge shows as DEL_VALUE 127
and an input register in each of the ten cells.

The host testbench puts these figures between the bridge and its chip model,
and its DELAYF model takes the tap as a parameter. It checks the chip's 8.0 ns
setup on RD#, WR#, OE# and on D while WR# is low, and runs at three corners:
the hold corner (clock 3.5 ns, chip outputs 1.7 ns, taps 20 ps), the input
setup corner (clock 2.5 ns, chip outputs 9.45 ns, taps 30 ps) and the output
setup corner (clock 3.5 ns, taps 30 ps, strobes 4.0 ns, D 5.4 ns at the chip).
The chip outputs include our register's hold or setup. A chip output at
15.6 ns, taps of 13 ps and a strobe path of 5.5 ns must fail.
