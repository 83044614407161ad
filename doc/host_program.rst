Host program
============

``c2c_host`` drives one board, or a pair, through the host protocol of the
Chip-to-chip link interface (section Host protocol). It is Python 3 with the
standard library only, a library under ``host/c2c_host/`` and a command line,
``host/c2c-host`` (or ``python3 -m c2c_host`` with ``PYTHONPATH=host``). The
same program runs on the bench and against the top-level testbench, because
only its transport differs. No image has been run on a board, so every bench
step below is the intended procedure and has not been tried on hardware.


Design
------

The library has four layers, each a module.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``transport``
     - ``SocketTransport`` (the testbench's Unix socket, or TCP with the same
       records) and ``ProgramTransport`` (the bench program), each with
       ``send``, ``receive``, ``now``, ``sleep``, ``backdoor`` and ``close``
   * - ``protocol``
     - ``Protocol``: batches of whole commands, ACK and NAK, the reply
       timeout and resynchronization
   * - ``regmap``
     - every register of the interface's tables once, as a dict of name to
       address, access, reset value and fields
   * - ``board``, ``eyescan``, ``trace``, ``pattern``
     - ``Board`` with one method for each operation, the eye scan and its
       calibration list, the trace decoder, and the pattern words

Every time that the program uses comes from its transport. On the bench that
is the PC's monotonic clock, and in simulation it is simulated time, which
passes only while the program waits in a wait record. Timeouts, poll pauses
and the eye scan's per-tap limit are all taken in that time, so a simulation
sees the same procedure as the bench.

Records and batches
~~~~~~~~~~~~~~~~~~~

A batch is a list of whole commands. The protocol packs as many as fit into a
record of at most 512 bytes and never splits a command across two records. It
sends the next record only when every reply of the one before has arrived, so
at most one record is ever unattributed. Replies are taken in order, 1 byte
for a write or a domain reset and 5 for a read. A NAK is returned as a refused
reply without a value, and the single calls raise ``NakError`` on it. A read
NAK must carry 4 zero bytes.

Each record must be answered in full within the reply timeout, which is
measured in transport time and restarts while bytes keep arriving. The
defaults are 2 ms in simulation and 250 ms on the bench (``--reply-timeout-ms``).
A missing byte, a first byte that is neither ACK nor NAK, or a NAK with data
makes the whole batch raise, after a resynchronization. Nothing of that batch
is returned, so a value is never attributed to the wrong command. Note that
commands of the batch that the board executed before the fault keep their
effect.

Resynchronization
~~~~~~~~~~~~~~~~~

After a doubt the host sends nothing for 150 us, so that the bridge drops any
partial command (its limit is 136.5 us). It then sends ID reads, register
0x000, and discards every byte until it finds two consecutive replies of ACK
and 0xC2C0_0100. Silence is never taken as alignment.

Stale bytes are told apart by count. A command of n bytes, whole or cut and
reparsed, makes at most 5n/3 reply bytes (a read takes 3 bytes and returns 5).
The pair is therefore looked for only beyond that many bytes for everything
sent since the doubt, where no stale reply can reach. From the pair on, every
reply is ours. To learn where our own ID replies end, the host then sends a
write to 0x1000 (NAK, no register reached) and one more ID read. Every reply
up to that end mark, a NAK followed by an ID reply, must be an ID reply, and
anything else starts the resynchronization again, up to 6 times. A read
answered NAK because the core is in reset fails the round in the same way.

Remote reset and re-init
~~~~~~~~~~~~~~~~~~~~~~~~

A remote reset, a remote re-init and a local re-init are judged by our own
GENERATION moving from the value read before the request, never by the done
bit. On a looped board the sender's own core reset clears done about 10 us
after the frame leaves, and a bench poll comes much later. Polls that meet the
core in reset are answered NAK, and the wait goes on through them. A request
that meets a link already down ends at once with done and error and leaves
GENERATION unchanged, which the program reports as an error.


Connecting
----------

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - ``--socket PATH``
     - the testbench's socket of one board (``+host_socket_a=PATH``)
   * - ``--tcp HOST:PORT``
     - the same typed records over TCP
   * - ``--program "CMD ..."``
     - the bench program, started by the host program
   * - ``--peer-socket``, ``--peer-tcp``, ``--peer-program``
     - the second board, for the eye scan and for ``peer`` lines of a script
   * - ``--board-name``, ``--peer-name``
     - board names, used in messages and in the calibration list
   * - ``--poll-us``, ``--reply-timeout-ms``, ``--connect-timeout-s``
     - poll pause (2 us in simulation, none on the bench), reply timeout,
       wait for a socket (60 s)

The exit status is 0 on success. Otherwise one line ``c2c-host: error: ...``
goes to standard error and the status is 1. A check that finds a difference is
a failure.

The bench program is the bench's own, because the project names no FIFO part.
Its contract is given in the Chip-to-chip link interface, section Host program
transport. It reads records of 1 to 512 bytes of whole commands on its
standard input and makes one USB write of each, it writes every reply byte it
receives to its standard output in records of 1 to 512 bytes as soon as it
has it, and it exits when its standard input closes. The host program starts
it, so ``--program`` takes its whole command line.


A bench session
---------------

We use two boards, A and B, on the reversed cable, each with its own USB FIFO
and bench program (``fifo-a`` and ``fifo-b`` below stand for them). The
addresses, seeds and lengths are examples.

1. Configure both boards. Each links up within 100 us of its peer's clock with
   no host action. Check each side:

   .. code-block:: text

      c2c-host --program "fifo-a" --board-name board_a status

   The ID must read 0xc2c00100, ``link_up`` must be 1, and every lane must be
   locked, qualified and in the bond.

2. Fill the source on A and the destination on B with another seed, so that a
   transfer that never arrived cannot check equal:

   .. code-block:: text

      c2c-host --program "fifo-a" fill 0x0000000 0x200000 0x1111
      c2c-host --program "fifo-b" fill 0x1000000 0x200000 0x2222

3. Write A's range into B's SDRAM with DMA channel 0 and wait for it:

   .. code-block:: text

      c2c-host --program "fifo-a" dma 0 0x0000000 0x1000000 0x200000

   The line gives the rate from A's traffic meter. The window figure is taken
   between meter samples read while the channel was busy, between a quarter
   and three quarters of the bytes, so no USB round trip is in it. It needs
   two such samples, which a 2 MB transfer (about 5.8 ms) gives only when the
   round trip is well under a millisecond. The end-to-end figure runs from
   the sample taken in the record of the go to the poll that saw done, and is
   a lower bound. For a write, A's meter counts the source reads that stage
   the frames, which run ahead of the link by the frames staged, so a short
   transfer can show a window above the link's 3.10 Gb/s. For a read it
   counts the data as it arrives.

4. Check B's destination against the source seed:

   .. code-block:: text

      c2c-host --program "fifo-b" check 0x1000000 0x200000 0x1111

   A check's base is the address at which the pattern's offset is 0. The
   source was filled with its base at its own start (the default), so the
   copy checks with its base at the destination's start, which is again the
   default. A range filled with base b and copied from s to d checks with
   base d - s + b (``--base``).

5. The other way, fill B's source and A's destination, and write from B:

   .. code-block:: text

      c2c-host --program "fifo-b" fill 0x0400000 0x200000 0x3333
      c2c-host --program "fifo-a" fill 0x0800000 0x200000 0x4444
      c2c-host --program "fifo-b" dma 0 0x0400000 0x0800000 0x200000
      c2c-host --program "fifo-a" check 0x0800000 0x200000 0x3333

   A read from A (``dma 1 0x0800000 0x0400000 0x200000 --read`` on A) moves
   the same bytes the other way round and is measured on A's write bytes.

6. For a longer rate window, start a transfer without waiting and sample the
   meter over an interval of its run:

   .. code-block:: text

      c2c-host --program "fifo-a" dma 0 0x0000000 0x1000000 0x1000000 --no-wait
      c2c-host --program "fifo-a" rate --interval-us 20000

A looped board is its own peer, so steps 2 to 5 run on one board with
destination ranges of its own SDRAM.

Calibration list from an eye scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan of the Chip-to-chip link specification (section Eye scan) needs
both boards' hosts, because only P's host can put P's transmit direction in
pattern mode. One program holds both connections. To scan A's receive lanes
with B sending:

.. code-block:: text

   c2c-host --program "fifo-a" --board-name board_a --peer-program "fifo-b" \
       --peer-name board_b eye-scan --list constraints/calibration/board_a.txt
   python3 flow/calibration.py check constraints/calibration/board_a.txt

The program loads B's TX pattern RAMs and A's checker RAMs through the
protocol (about 56 KB of commands each), names on each checker the lane that
the reversed cable delivers (7 - p, or ``--names``), arms them, sets pattern
mode on B, and waits until A accepts delay writes. It loads every lane to its
power-up value, which it keeps for the list, moves all lanes to the first tap
and steps them up together. At each tap it reads periods checked after the
step's reply, polls until each lane has grown by N + 1 or the limit of
100 + 64 x (N + 2) blocks has passed, and reads every counter again with
GENERATION, CHECK_NAMES and B's PATTERN_CTRL. A void reading is read again up
to 3 times. Each lane is set to the centre of its longest passing run, a
lane reported closed, narrow or misnamed is left at its power-up value, B
leaves pattern mode and A's checkers are disarmed. The list holds the centre
of each centred lane and the power-up value of every other one, and a scan
that aborts writes no list.

The per-tap limit is 48.2 us at N = 1, far below a USB round trip. On the
bench the first poll after the step therefore already lies beyond the limit,
so a lane passes only if that poll shows N + 1 more periods, and its counts
then cover all the periods that passed before the last reading. The bench
reading is thus stricter than the simulated one, never looser. ``--first``
and ``--last`` scan a window of taps, ``--n`` sets N.


In simulation
-------------

The top-level testbench serves each board's FIFO model on the socket named by
``+host_socket_a`` and ``+host_socket_b``. The test ends when every connected
program has sent its end record, which the host program sends when it exits,
with status 0 on success. A whole session must therefore run in one process,
as a script of command lines. A line that starts with ``peer`` runs on the
second connection, and ``#`` starts a comment:

.. code-block:: text

   c2c-host --socket a.sock --peer-socket b.sock script session.txt

``pattern-load ... --backdoor`` and ``eye-scan --backdoor`` load the pattern
RAMs through the socket's backdoor record instead of about 2 ms of simulated
commands.

Checks without a simulator
~~~~~~~~~~~~~~~~~~~~~~~~~~

``host/c2c_host/fake.py`` holds a coarse model of two boards (``FakeBoard``)
that answers the protocol bytes, with a bridge that drops partial commands
after 136.5 us, a reversed cable or a loop, an eye per receive lane, DMA into
the peer's memory, the memory engine and meter, control requests and a few
trace entries. ``FakeTransport`` connects the library to it in shared fake
time, and ``serve(path, transport)`` serves it on a Unix socket with the
simulation records. It is a model for exercising the host program, not a
reference for the RTL.


Library calls
-------------

``c2c_host.connect(socket_path=None, tcp=None, program=None, name="board")``
returns a ``Board``. The module docstrings give each call's arguments.

.. list-table::
   :header-rows: 1

   * - Group
     - Calls of ``Board`` (and functions)
   * - registers
     - ``read``, ``write``, ``read_many``
   * - status
     - ``status``, ``lane_states``, ``link_up``, ``wait_link_up``
   * - counters
     - ``counters``, ``lane_counters``, ``peer_counters`` (one SNAPSHOT
       request, then peer reads of 0x020 to 0x02B), ``peer_lane_counters``
   * - memory engine
     - ``mem_fill``, ``mem_check``, ``mem_read_word``, ``mem_write_word``,
       and ``pattern.mem_word(seed, base, address)``
   * - traffic meter
     - ``meter_sample``, ``rate(first, second)`` in Gb/s at 50 MHz
   * - DMA
     - ``dma_program``, ``dma_start``, ``dma_status``, ``dma_wait``, ``dma``
   * - control requests
     - ``peer_read``, ``peer_write``, ``peer_snapshot``, ``peer_reinit``,
       ``remote_reset``, ``reinit``
   * - resets
     - ``domain_reset`` with domain names or a mask
   * - receive delays
     - ``delay_read``, ``delay_wait_ready``, ``delay_load``, ``delay_step``,
       ``delay_move_to``
   * - pattern sessions
     - ``pattern_load``, ``load_session``, ``arm_checkers``,
       ``disarm_checkers``, ``pattern_mode``, ``pattern_ctrl``,
       ``pattern_stop``, ``checker_read``, ``checkers_read``
   * - eye scan
     - ``eyescan.eye_scan(local, peer, ...)``, ``EyeScan.taps``,
       ``eyescan.write_calibration``
   * - trace
     - ``trace_arm``, ``trace_stop``, ``trace_status``, ``trace_wait_done``,
       ``trace_read``, ``trace.decode``

The lane counters are read between two reads of LANE_STATE and marked stale
when either shows the stale bit. The five counters of a lane can still come
from two consecutive copies. The pattern of TX lane k for seed s is
W(s + k, 0, 8 i) for word i, and the checker of lane p is loaded with the
pattern of the TX lane that it expects.


What has been run
-----------------

No image has been run on a board, and no bench program exists in the
project. The runs below used the top-level testbench (``+test=host_socket``,
Verilator, about 11 us of simulated time a second) with the command line and
a script, and the fake boards.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - two boards: status, counters, lane counters, 64 KB fills, a check of a
       destination before its DMA
     - the check reported 40,960 bytes differing and the program ended with
       status 1, which failed the test as it must
   * - two boards: 64 KB DMA writes each way and a 16 KB read, each checked
       by the engine
     - 0 bytes differ every time, meter window 3.11 to 3.12 Gb/s (source
       reads, see above)
   * - two boards: word write and read, meter sample, peer read and write,
       the peer's counters by snapshot, a trace triggered on a control
       request header, remote reset, local and remote re-init
     - every value as expected, the trace decoded with the REG_READ request
       and its response paired, GENERATION advanced by one for each reset or
       re-init
   * - two boards: eye scan of A's taps 36 to 44 with the backdoor load
     - no void reading, every lane passing, reported narrow for the short
       window and left at tap 40, list accepted by ``flow/calibration.py
       check``
   * - two boards: eye scan of A's whole range with the backdoor load, on the
       lane model's default eyes
     - 8.24 ms of simulated time, no void reading, every lane failing at tap
       101 only (a delay of one UI), run 0 to 100, every lane centred at tap
       50, list accepted by ``flow/calibration.py check``
   * - two boards: A's TX pattern RAMs loaded through the protocol (8 x 504
       words), B's checkers by backdoor, 120 us of pattern
     - 11 to 14 periods on every lane, 0 bytes differ, 0 missing, 0
       misrouted, and both links up again after the session
   * - looped board (``+loop``): 16 KB DMA into its own SDRAM, peer access,
       remote reset with polls 1 ms apart
     - 0 bytes differ, the peer access reached its own registers, GENERATION
       went from 1 to 2 and SCRATCH read 0 after the reset
   * - fake boards: one command byte lost at every offset of the first 700,
       one reply byte lost at every offset, replies held 2 ms, records split
       at every offset 100 and 140 us apart
     - no wrong value, every operation that met a fault raised an error and
       passed when it was tried again

Not run: the 2 MB session of the bench procedure in simulation (about 50 ms
of simulated time, over an hour at this speed), an eye scan with its pattern
loaded through the protocol, the TCP and bench program transports against
the testbench (both were tried only against the fake boards), and anything
on the bench.
