Chip-to-chip link specification
===============================

The link joins two boards that run the same image. Each direction has eight
LVDS lanes at 400 Mb/s with a forwarded clock. Every lane carries 66-bit blocks
with a 2-bit sync header and a self-synchronizing scrambler. The transmitter
deals one bonded block stream round-robin over the eight lanes, and the
receiver puts it back together from per-lane markers that carry the physical
lane name, so any lane permutation and up to 32 blocks of skew are accepted.
Frames on the bonded stream carry memory reads and writes to the peer's SDRAM
and control requests to the peer's register bus.

Units, memories, clocks, pins and the floorplan are fixed in the Chip-to-chip
link architecture. This document gives the bit layouts, the state rules and
every threshold that the RTL and the testbench are written from, and derives
the sizes and margins that follow from them. The register map and the pins are
in the Chip-to-chip link interface. Where the architecture left a point open
we say so in one sentence and give the rule we chose.

Times below use the block time of a lane, 66 bits at 400 Mb/s = 165 ns. A row
is eight blocks, one per lane, and also takes 165 ns.


Link coding
-----------

Blocks
~~~~~~

A block is 66 bits, ``blk[65:0]``, with ``blk[0]`` first on the wire. The sync
header is ``blk[1:0]`` and the 64 payload bits are ``pl[63:0] = blk[65:2]``,
with ``pl[0]`` first on the wire after the header.

.. list-table::
   :header-rows: 1

   * - Wire order
     - ``blk[1:0]``
     - Package name
     - Meaning
   * - 01
     - 2'b10
     - ``SYNC_DATA``
     - data block, 64 bits of frame beat
   * - 10
     - 2'b01
     - ``SYNC_CTRL``
     - control block, ``pl[7:0]`` is the type, ``pl[63:8]`` the 56-bit body
   * - 00, 11
     - 2'b00, 2'b11
     -
     - invalid header

Five block types are used. A control block with any other type, or with a
fixed body that does not match, is an invalid control block.

.. list-table::
   :header-rows: 1

   * - Block
     - Header
     - Type ``pl[7:0]``
     - Body
   * - IDLE
     - control
     - 8'h1E
     - ``pl[8]`` = sender's receive-bond state, ``pl[9]`` = its complement,
       ``pl[63:10]`` = 0
   * - START
     - control
     - 8'h78
     - ``pl[63:8]`` = 0
   * - END
     - control
     - 8'h87
     - ``pl[63:8]`` = 0, or all ones in the abort form (ABORT)
   * - MARKER
     - control
     - 8'h4B
     - see the marker table
   * - DATA
     - data
     - none
     - ``pl[63:0]`` is one frame beat

The bond bit in IDLE is sent with its complement. Every bit of an IDLE is
checked, and a line bit error reaches the descrambled payload at bits n, n+39
and n+58, never at two adjacent bits. One line error therefore makes the IDLE
invalid and can never flip the bond bit and its complement together. For the
same reason one line error changes at most 3 of the 56 body bits of an END, so
it makes END or ABORT invalid and never turns one into the other.

Marker
~~~~~~

.. list-table::
   :header-rows: 1

   * - ``pl`` bits
     - Field
   * - [7:0]
     - type 8'h4B
   * - [10:8]
     - lane name, the physical TX lane number 0 to 7
   * - [11]
     - pattern flag, 1 when the 63 rows that follow are a pattern period (see
       Payload checker)
   * - [14:12]
     - marker sequence count, +1 on each marker row, wraps at 8
   * - [15]
     - sender's receive-bond state
   * - [23:16]
     - ``~pl[15:8]``
   * - [43:24]
     - signature 20'hC2C5A
   * - [63:44]
     - 20'h3D3A5, the complement of the signature

A marker is valid when its header is control, its type is 8'h4B, and the
complement and both signature fields match. The pattern flag sits under the
complement field, so one line error can never flip it alone. The sequence count is
needed because 32 blocks of skew is half the marker period, so marker k on one
lane and marker k+1 on another would otherwise be ambiguous. Three bits allow
a mod-8 compare within a window of 4.

Scrambler
~~~~~~~~~

Each lane scrambles its own payload bit stream with x^58 + x^39 + 1. Headers
are not scrambled. With p(n) the n-th payload bit of a lane in wire order and
s(n) the scrambled bit:

- scrambler: s(n) = p(n) xor s(n-39) xor s(n-58)
- descrambler: p(n) = s(n) xor s(n-39) xor s(n-58)

The transmit state, the last 58 scrambled bits, is all ones after reset and
after a TX restart (see Transmit scheduling). The descrambler needs 58 bits to
synchronize, so the receiver drops the first block after header lock (see
Header lock).

Striping and marker rows
~~~~~~~~~~~~~~~~~~~~~~~~

The bonded stream is cut into rows of eight blocks. Block k of a row goes to
TX lane k, and TX lane k always sends lane name k. Frames are not padded to
rows. The TX scheduler fills a row with IDLE where the framer has no block
ready.

Every 64th row is a marker row, in which all eight lanes send a MARKER and
which carries nothing else. The first row after a TX restart is a marker row
with sequence count 0, so marker rows are rows 0, 64, 128 and so on, with 63
data or IDLE rows between them. Each lane therefore sees one marker every 64
blocks (10.56 us).

IDLE and MARKER blocks carry the local ``rx_bonded`` state, so the peer learns
our receive state within one row when the link is quiet, and at the latest on
the next marker row when it is busy.


Lane receive
------------

The lane I/O shim delivers ``rx_bits[3:0]`` every lane clock cycle (100 MHz),
``rx_bits[0]`` earliest on the wire. The RX PCS of each lane runs the states
below. Only a qualified lane can join the bond.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - UNLOCKED
     - reset, or lock loss
     - one bit offset has seen 64 valid headers in a row
   * - LOCKED
     - header lock, or a lane loss other than lock loss
     - a valid marker arrives (to MARKER1)
   * - MARKER1
     - a valid marker in LOCKED, or a valid marker that ends MARKER1 or
       QUALIFIED
     - exactly 64 blocks later a valid marker with the same name and sequence
       count +1 arrives, with no invalid header and no invalid control block
       between them (to QUALIFIED). An invalid header or an invalid control
       block in between returns to LOCKED. A valid marker that comes early or
       does not match restarts the count as a new MARKER1. A block that is due
       and is no valid marker returns to LOCKED.
   * - QUALIFIED
     - the second marker
     - lane loss

Header lock
~~~~~~~~~~~

All 66 bit offsets are tested at once, each with its own count of valid
headers (01 or 10) in a row. The first offset to reach 64 is locked. The block
whose header completes the count is not passed on. The next block only fills
the descrambler history and is dropped, so the first entry written is the
second block after the one that completed lock. While unlocked, the PCS writes
nothing into its RX lane FIFO.

A locked lane loses lock on the 16th invalid header within a window of 64
blocks. The window starts at lock and restarts every 64 blocks. The block that
brings the 16th invalid header is still written, with ``qualified`` 0, and is
the last entry before the lane is unlocked.

The lock time is bounded as follows.

- Every offset has a complete block within the first 66 bits after reset
  release, so the true offset starts counting within 1 block.
- It then needs 64 blocks of valid headers.
- The block after lock is dropped for the descrambler.
- This gives 66 blocks. We budget 100 blocks (16.5 us), leaving 34 blocks
  (5.6 us) for the shim's gearing and edge-clock divider to start after their
  reset.

The bound assumes no bit error among the 64 counted headers, because one
restarts the count. A wrong offset reaches 64 valid headers on scrambled data
with probability 2^-64, which we ignore.

A square wave (0011 repeating) passes header lock, because 66 is 2 mod 4 and
every odd offset sees 01 and 10 in turn. Its descrambled payload repeats
every 4 bits within each of three stretches of the block (bits 0 to 38, 39 to
57 and 58 to 63, split by the taps), and the signature bits 24 to 38 do not, so
it never forms a valid marker and never qualifies. A toggling input (0101
repeating) shows one fixed valid header at every offset, and its descrambled
payload repeats every 2 bits, so it never qualifies either.

Lane loss
~~~~~~~~~

A qualified lane must see a valid marker with the same name and sequence count
+1 every 64 blocks. The lane is lost on any of:

- a missed or bad marker (to LOCKED, or to MARKER1 when the failing block is
  itself a valid marker),
- a valid marker before it is due (to MARKER1),
- 4 invalid headers in a row (to LOCKED),
- lock loss (to UNLOCKED).

The block that ends QUALIFIED is written with ``qualified`` 0. Invalid control
blocks alone do not end QUALIFIED, because the bond and the framer see them.

A marker error is counted in MARKER1 and QUALIFIED when a block that is due
carries no matching marker, or when a valid marker arrives off schedule. A
lane that is still hunting in LOCKED counts no marker errors.

Block classes
~~~~~~~~~~~~~

The header check, the marker and control block checks and the marker's name
and sequence count of each descrambled block are registered one lane clock
cycle after the descrambler. The lock-loss window, qualification, the FIFO
entry and the lane counters act on these registered classes, so the 64-bit
compares never feed a state or a counter enable in the same cycle. A block
arrives at most once in 16 lane cycles, so the stage adds one cycle of latency
on every lane alike and costs no throughput. The block's entry is written two
cycles after the descrambler's output register takes it, and a lock loss
drops ``locked`` in the same cycle as the last entry is written.

RX lane FIFO
~~~~~~~~~~~~

After lock the PCS writes every block into its RX lane FIFO (512 x 72, one
entry per block, about 6.06 M entries/s). The core side of the FIFO is
inactive while the lane domain is in reset, also while the lane clock is
absent, and becomes active a few cycles after the lane's reset ends (see
Resets).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [65:0]
     - descrambled block, header and payload
   * - [66]
     - ``sync_bad``, the header was 00 or 11
   * - [67]
     - ``marker_ok``, a valid marker by the rule above
   * - [68]
     - ``qualified``, the lane is QUALIFIED at this block, including the
       marker that qualified it
   * - [71:69]
     - 0

Lane counters
~~~~~~~~~~~~~

Each RX PCS counts, in its own clock domain, blocks written to its RX lane
FIFO, invalid headers among them, lock losses, marker errors and qualify
losses (falls of QUALIFIED for any reason, lock loss included). All five are
32 bits and wrap, so a rate can be taken from two readings. The lane domain's
reset clears them. How the core reads them is given under resets.


Bond
----

The bond unit in the core reads the eight RX lane FIFOs (first-word fall-through).

Formation
~~~~~~~~~

- Each lane discards blocks, one a core cycle, until its head is a valid
  marker with ``qualified`` set, and holds it there.
- A held marker is dropped as soon as another lane holds a marker 1 to 4
  sequence counts newer (mod 8), because it can never bond. A lead of 4 is
  ambiguous, so both markers are dropped.
- When all eight heads hold markers, the eight names are distinct, the eight
  sequence counts are equal, the peer's clock is present on both sides, every
  RX lane FIFO is active and no re-init is pending, the bond forms on this
  row.
- When all eight hold and the bond cannot form, the lanes that are behind drop
  their markers, or all eight drop theirs when none is behind (for example
  with a duplicate name), and hunt for the next.
- A lane that holds a marker while its FIFO level exceeds 96 entries drops it
  and hunts for the next, unless all eight hold. A lane that qualified one
  marker period early waits 64 blocks, plus up to 32 of skew, so 96 is the
  largest level that a good lane reaches while it waits.

The bond forms on the marker row that qualifies the last lane. The crossbar
maps receive lane p to bond position name(p), so any permutation works. A
duplicate or missing name keeps the bond down, and there is no degraded bond.

Bonded operation and loss
~~~~~~~~~~~~~~~~~~~~~~~~~

While bonded, each step pops one block from each of the eight lanes, and only
when all eight are non-empty. The blocks leave in bond order, one a core cycle.
Every 64th row must be eight valid markers with the expected next sequence
count and the same names. ``row_marker_ok`` is pulsed once the marker row has
passed this check and the last block of the row before it has gone to the
framer, so every frame that ended before the marker row is covered by it.

The bond drops on any of:

- a lane's ``qualified`` flag low,
- 4 ``sync_bad`` in a row on any lane,
- a bad marker row,
- a valid marker on any lane in a row that is not a marker row,
- a lane FIFO empty while another holds more than 48 entries (32 blocks of
  skew plus 16 for the crossing delays),
- an RX lane FIFO going inactive, which a reset of its lane domain causes,
- loss of the peer's forwarded clock on either side, seen by the activity
  monitor,
- a link re-init.

The bond unit forwards START, END and DATA blocks to the framer, and any
invalid block marked bad. It consumes IDLE and MARKER blocks.

Peer bond state
~~~~~~~~~~~~~~~

``tx_up`` says that the peer has bonded our transmit direction. It is taken
from ``pl[8]`` of IDLE and ``pl[15]`` of MARKER blocks in the bonded stream.
It changes only after 8 consecutive bond-carrying blocks (IDLE or MARKER,
START, END and DATA skipped) agree on the new value. An invalid block, or a
carrying block that agrees with the present value, restarts the count.
``tx_up`` is cleared when ``rx_bonded`` falls. ``link_up`` is ``rx_bonded``
and ``tx_up``. Its fall is the event that
ends outstanding commands with an error and advances the generation.

One bit error cannot drop the link this way. The complemented bond bit turns
it into an invalid block, which carries no bond state, and even a double error
would have to repeat in 8 consecutive carrying blocks.

A real loss is still seen quickly. When the peer loses its receive bond its
``link_up`` falls, its framer aborts the frame in progress, and its rows become
all IDLE with the bond bit 0. The first such row reaches our bond unit after
the peer's TX lane FIFO (8 blocks, 1.3 us), the wire (0.5 us) and the skew (32
blocks, 5.3 us), and its eight IDLE blocks satisfy the rule by themselves. Our
``tx_up`` falls within 7.3 us of the peer's loss. Were the peer still sending
frames, its next marker row would carry the state within 64 rows, 17.9 us in
all.

A re-init or a core reset restarts our TX lanes while the peer still reports
its bond on our old stream, and our own bond can form again on the peer's next
marker row before the restart has reached the peer. ``tx_up`` is therefore
held low for 1024 core cycles (20.5 us) after either. Our restarted stream
drops the peer's bond within 7.3 us, and the peer's report of it takes another
7.3 us by the rule above, 14.6 us in all. Otherwise the side that started a
re-init would raise ``link_up`` on the old report and lose it again when the
new one arrives, so its generation would advance twice and a command issued in
between would end with an error.


Transmit scheduling
-------------------

The TX scheduler in the core takes START, DATA and END blocks from the framer,
builds rows, inserts a marker row every 64 rows, and writes each row into the
eight TX lane FIFOs at once. IDLE and MARKER carry the local ``rx_bonded`` bit.
Frames are sent only while ``link_up`` is high. Otherwise every row is IDLE,
with marker rows as usual.

- A row is written only while every TX lane FIFO holds fewer than 8 entries
  (write-side level). Rows are written at most every 4 core cycles, so the
  registered level check always sees the previous row.
- A row that is due while the framer has fewer than 8 blocks gathered is
  filled with IDLE. The framer can go on at one block a cycle while a full row
  waits for room.
- After a restart each TX PCS starts reading its FIFO once it holds at least 4
  entries.
- After ``rx_bonded`` rises, frames wait until two whole rows carrying the new
  bond state have been written. The peer has then seen eight agreeing blocks
  and raised its own ``link_up`` before our first request reaches its target,
  which would otherwise drop the request. A restart or a fall of
  ``rx_bonded`` starts the count again.
- A TX lane FIFO that runs empty after start-up restarts all eight TX lanes
  together. So do a core reset, a reset of either TX lane domain (its FIFO
  goes inactive) and a link re-init. A restart flushes all eight TX lane FIFOs
  (a reset of their core side for 4 core cycles) and restarts the row, marker
  and sequence counts. Rows resume 4 cycles later, once every TX lane FIFO is
  active again.
- Each restart is counted, except the one at a core reset, whose counter the
  same reset clears.

We decided that a TX PCS with no block from its FIFO (in a restart, before its
start level, or on running dry) sends scrambled IDLE blocks with the bond bit
0, so the peer keeps header lock and loses the bond only through the missed
marker. A TX PCS that finds its FIFO empty after it has started raises its
underrun flag, which the core sees through a synchronizer, and keeps it until
the restart makes the FIFO inactive.

The TX PCS takes every cycle in which its FIFO is inactive as a restart and
clears its started and underrun flags in that cycle. A flush can be shorter
than one block, and a lane that kept its started flag across it would find
its FIFO empty, report an underrun and restart all lanes again without end.

On a restart the TX PCS keeps its gearbox phase, so the peer keeps header
lock. The block in flight at the flush is scrambled from the all-ones state,
so the peer receives it garbled. In a pattern period it is sent as IDLE. IDLE
blocks with the bond bit 0 follow until the TX lane FIFO holds 4 entries.
Its first block from the FIFO is then the marker row with sequence count 0.
The scrambler is reloaded only when the lane had started before the restart. A
second restart before the start level leaves the state running, which the
self-synchronizing descrambler does not notice.

The TX PCS scrambles and serializes ``blk[65:0]`` of each entry as
``tx_bits[3:0]`` per lane clock cycle, ``tx_bits[0]`` first on the wire.


Frames
------

A frame is START, one header beat (a DATA block), zero or more DATA beats,
and END. IDLE and MARKER blocks may appear between any two blocks of a frame.
Frames longer than 512 data beats (4 KB) are never sent. A frame whose sender
cannot send a payload word intact ends with ABORT instead (see Aborted
frames).

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - class: 0 MEM_REQ, 1 MEM_RSP, 2 CTL_REQ, 3 CTL_RSP
   * - [5:2]
     - command, by class
   * - [7:6]
     - status in responses (0 OK, 1 TARGET_ERROR, 2 BAD_REQUEST), 0 in requests
   * - [11:8]
     - tag: 0 to 7 memory, 8 control, 9 to 15 never sent
   * - [19:12]
     - generation of the initiator, echoed by the target
   * - [31:20]
     - length in 64-bit beats (1 to 512) in memory frames, register word
       address in control frames
   * - [63:32]
     - byte address in memory frames, register data in control frames

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Cmd
     - Name
     - Data beats after the header
   * - MEM_REQ
     - 0
     - WRITE
     - length
   * - MEM_REQ
     - 1
     - READ
     - 0
   * - MEM_RSP
     - 0
     - WRITE_ACK, sent after the data is committed to SDRAM
     - 0
   * - MEM_RSP
     - 1
     - READ_REPLY
     - length if status is OK, else 0
   * - CTL_REQ
     - 0
     - REG_WRITE (address, data)
     - 0
   * - CTL_REQ
     - 1
     - REG_READ (address)
     - 0
   * - CTL_REQ
     - 2
     - REINIT, no response
     - 0
   * - CTL_REQ
     - 3
     - SNAPSHOT, copies the counters into the snapshot registers
     - 0
   * - CTL_REQ
     - 4
     - REMOTE_RESET, resets the peer's core, no response
     - 0
   * - CTL_RSP
     - 0
     - REG_WRITE_ACK
     - 0
   * - CTL_RSP
     - 1
     - REG_READ_DATA, data in ``[63:32]``
     - 0
   * - CTL_RSP
     - 3
     - SNAPSHOT_DONE
     - 0

Responses echo the tag, the generation and the length and address fields of
their request.

A memory request addresses the peer's SDRAM by byte. The address must be
8-byte aligned, below 256 MB, and the request must not cross a 4 KB boundary.
We decided that a request that breaks one of these rules is answered with
BAD_REQUEST without touching memory, and the beats of such a WRITE are
discarded. A WRITE_ACK or READ_REPLY carries TARGET_ERROR when the memory port
aborted the command or was inactive.

Control requests reach every register that the host can reach. We decided
that a register access that the register bus answers with an error returns
BAD_REQUEST. REINIT and REMOTE_RESET have no response, and their outcome is
seen as the peer's link state.

Malformed frames
~~~~~~~~~~~~~~~~

A malformed frame is dropped and counted. Its command then ends with an error
through the timeout or a bond loss, and never with wrong data reported good.
A frame is malformed on any of:

- START inside a frame, which counts the open frame as malformed and starts
  the new one,
- DATA, END or ABORT outside a frame,
- END or ABORT before the header beat,
- ABORT in a frame whose header implies no data beats,
- a data-beat count that differs from the count its header implies (a DATA
  beat beyond the count, or END before it is reached),
- a memory length of 0 or above 512 (the field is a register address in
  control frames and is not checked there),
- an unknown class or command,
- an invalid header or an invalid control block inside the frame.

After a malformed frame the framer skips blocks until the next END, ABORT or
START. Invalid blocks outside a frame are ignored by the framer. The lane
counters already count them.

A well-formed frame that finds no free buffer slot for its payload at its
header beat, or a full header queue at its END, is dropped and counted as
dropped, not as malformed. Its command also ends with an error through the
timeout or a bond loss.

Aborted frames
~~~~~~~~~~~~~~

Framer TX sends ABORT in place of a payload word that it cannot send intact.
This is a word of the TX frame buffer that decodes with a double-bit error, or
a READ_REPLY beat that the target marks because it came out of the read-reply
buffer with a double-bit error. The header and the beats before that word have
already left. The rest of the payload is read and discarded, and no END
follows.

An ABORT in a frame whose header implies data beats, after no more beats than
the header implies, ends the frame as aborted. The beats already written are
discarded with the frame's buffer slot. The frame is counted as received and
is held for release gating like any other, so its header is trusted only after
the next marker row. It is then delivered without beats:

- an aborted READ_REPLY goes to the initiator as a READ_REPLY with status
  TARGET_ERROR, so the read ends with an error at once and writes nothing to
  local memory,
- an aborted WRITE goes to the target flagged as aborted. The target does not
  touch memory and answers WRITE_ACK with TARGET_ERROR, so the write ends with
  an error at the initiator and the target's memory keeps its old contents.

We decided on ABORT rather than ending the frame early with END, which was
the first rule. The short frame is dropped as malformed, so its command ends
only by the 1 ms timeout. The timeout then starts a link re-init, which ends
every other command in flight on both sides with an error. A user of the
subsystem expects a bad word in one transfer to fail that transfer and
nothing else, and soon. With ABORT the command ends after one round trip, as
a good one does, and the link stays up. The form is END with its body
inverted, so the bond and the lane qualification accept it as a valid control
block, and no line error turns it into END or back (see Blocks). The change
is confined to the framers and the target.

A double-bit error in the RX frame buffer is found only as the beat streams to
its consumer, after the header was delivered. The target then answers the
write with TARGET_ERROR after its memory command has run, and the initiator
ends the read with an error after the beats are written. In both cases the
outcome in that memory range is unknown.

Release gating
~~~~~~~~~~~~~~

A frame whose END or ABORT has arrived is held in the RX frame buffer until
the next ``row_marker_ok``, which proves that all eight lanes were still
sound. A frame whose END arrives in the same cycle as the pulse waits for the
next one. If
``link_down`` comes first (``rx_bonded`` or ``link_up`` falls), every held,
partial and released but not yet accepted frame is dropped and counted. Only
released frames go to the target or the initiator.

The rule closes the case of a lane that fails to a toggling input in mid-frame.
Such a lane passes garbage with valid headers until its next marker is missed,
which can be up to 64 rows later. Its next marker row cannot pass, so the
frame is never released.

The cost is one marker period at most. If END lands in the row just after a
marker row, the next marker row completes 64 rows later, so the wait is at
most 64 x 165 ns = 10.56 us and 5.3 us on average. Every request and every
response pays it once, so it adds up to 21.1 us to a round trip and 10.6 us to
the relock budget. Both still hold, as shown below.


Ordering and outstanding requests
---------------------------------

Target
~~~~~~

The target executes memory and register requests in arrival order, and
responses leave in execution order. A WRITE streams its buffer slot to the
SDRAM, waits for the write response, and sends WRITE_ACK. A READ reads the
SDRAM into a read-reply slot and offers READ_REPLY only when the whole payload
is in the slot, so the beats leave without gaps. Register requests go to the
local register bus. The request queue holds 9, the peer's 8 memory requests
and its control request. The target echoes the tag of every request without
checking it, so a request with a tag of 9 to 15 is executed like any other.

The read-reply buffer has 8 slots, one for each of the peer's memory tags.
Every READ takes a slot when it enters the queue, even one answered at once
with an error, and gives it back when its response has left. Both happen in
queue order. A READ that finds every slot taken waits in the header queue of
the framer RX. That can only happen while requests of an earlier generation
still hold entries after a link loss.

We decided that while ``mem_active`` is low the target answers every memory
request at once with TARGET_ERROR and no data, so the peer sees an error
instead of a timeout.

TX arbiter
~~~~~~~~~~

The framer TX keeps the order within each source. When a request frame and a
response frame both wait, they alternate at frame boundaries, so a waiting
request goes after the current response. Strict priority for responses would
starve one side's reads when both sides read.

Tags and the generation
~~~~~~~~~~~~~~~~~~~~~~~

Each image has 8 memory tags (0 to 7), shared by the four DMA channels, and 1
control tag (8). These fixed limits replace credits and must be the same in
both images.

- We decided that a DMA frame takes the lowest free tag, and that channels with
  a frame ready are served round-robin, one frame at a time.
- The round-robin pick considers only the channels that can act in that
  cycle. A write channel can act when a TX frame buffer slot is free and the
  staging engine is idle, and a read channel when a memory tag is free. The
  others are passed over, and the pointer moves past the channel served. A
  read channel waiting for a tag therefore never holds back the staging of
  another channel's write, which needs a slot but no tag.
- A write frame takes a free TX frame buffer slot, and its payload is staged
  from local SDRAM into that slot. It takes its tag only when the whole
  payload is staged, and its header is offered at once, with the slot named
  beside it. The slot is free again when the framer returns it, and the tag
  when the response is accepted. A frame that fails to stage, or that a
  generation change meets while it stages or waits for its tag, ends its
  channel with an error and takes no tag.
- The tag table takes one event a cycle, in the order response, staging
  failure, timeout, the tag of a staged write, issue. A staged write frame
  therefore takes the first tag to be freed, ahead of a waiting read.
- A read frees its tag when the initiator takes the reply header, which it
  does only after the previous reply's beats have gone to the memory port.
  The beats are then written to local memory, and the read frame ends with
  the write response of its last local write. A channel completes when all
  its frames have ended.

The generation is 8 bits. It advances when ``link_up`` falls and when any core
reset ends. A fall of ``rx_bonded`` while ``link_up`` is already low, as at the
peer's re-init, whose bond bit turns 0 before its lane restart reaches us,
finds no command outstanding and does not advance it. It is cleared only by
``por``, which the board supplies apart from ``rst_core``. A response is accepted only when
its tag is outstanding and its generation equals the current one. Any other
response, one with a tag of 9 to 15 among them, is discarded and counted as
stale.

Timeout
~~~~~~~

Every outstanding tag has a timer, started when the tag is allocated. A
write's tag is allocated after its payload is staged, so the timer covers the
link and the peer only. The TIMEOUT register
sets it in core cycles (default 50,000, 1 ms).
On expiry:

- the command ends with an error,
- the tag stays retired until the generation advances,
- a link re-init starts, which drops the bond on both sides, so the
  generation advances and every other outstanding command also ends with an
  error.

An error means that the outcome at the target is unknown. We decided that a
TIMEOUT of 0 disables the timer and that a new value applies to timers started
after the write.

The timeout has a wide margin. A control request first waits behind our
current response frame (10.8 us). At the target it waits behind 8 memory
requests, whose replies take 10.8 us each on the wire and may each alternate
with one request frame of the same length, so they drain in 8 x 21.6 = 173 us.
With two trips of 7.1 us and two release waits of 10.6 us, the response is
back within 219 us, less than a quarter of the default.

Leaving link-up
~~~~~~~~~~~~~~~

When ``link_up`` falls:

- every outstanding command ends with an error and the generation advances,
- the framer drops held, partial and queued frames that no consumer has
  accepted (a frame whose header was accepted streams its beats to the end),
- the target drops its request queue, its read-reply buffer and its unsent
  responses, and the initiator its unsent request frames,
- a WRITE already streaming to the SDRAM completes there, because the memory
  port needs its full length, but its acknowledge is not sent.

The initiator takes ``link_up`` and ``link_down`` through a register, so it
acts on a fall one core cycle after the framer. A request header that it
offers in that cycle is taken and discarded by the framer, and ends with an
error in the next cycle with every other outstanding command.

We decided that a DMA go or a control command that arrives while ``link_up``
is low ends at once with done and error set, because no frame can leave. A
tag's timer runs from its allocation, so a frame that is never sent still ends
by timeout.

DMA channels
~~~~~~~~~~~~

A channel copies its local address, remote address, length and direction
when go is written, so these registers can be loaded for the next transfer
while it runs. It cuts the transfer into frames at the remote 4 KB boundaries.
We decided that the local memory accesses of one frame are split at local 4 KB
boundaries, so a frame needs one or two memory commands. The full rates need
both addresses 4 KB aligned.

After an error the channel starts no further frames. A write frame whose
staging has begun is still sent. The channel waits for its outstanding frames
and ends with done and error set. A control request that fails, by its
response status, its timeout or a link loss, also sets done together with
error. Done therefore marks the end of every transfer and
request, and error is never set alone.


Loss and recovery
-----------------

Loss of the peer's forwarded clock is seen by an activity monitor. Loss of a
lane is lock loss, a missed or bad marker, or 4 invalid headers in a row.
Either drops the receive bond. The peer's bond bit tells us when our transmit
direction is lost.

On the peer's return the board resets the receive edge-clock divider and the
receive lane domains, and the lanes relock with no host action. The activity
monitor of each receive side counts toggles of that side's lane clock divided
by 16 in the core domain.

- The clock is lost after 32 core cycles (640 ns) without a toggle. The
  monitor then clears its clock-present bit and requests the lane reset of
  that side. While clock-present is low, core reads the lanes of that side as
  unlocked and unqualified, because their registers may never have run.
- The clock is back after 4 toggles (about 0.4 us). The monitor sets
  clock-present and holds the lane reset request for 50 more core cycles
  (1 us).
- The board restarts that side's edge clock with a fixed sequence, which
  releases the divider reset after 8 oscillator cycles, starts the edge clock
  after 16 and releases the lane domain reset after 32 (1.28 us), so every
  divider and gearbox of the side starts on the same edge. The lane domain
  reset is released only when both the request and the sequence have ended.
  The budget below takes the sequence after the request.

The budget runs to the first frame delivered.

.. list-table::
   :header-rows: 1

   * - Step
     - Blocks
     - Bound
   * - Clock detect and lane reset release, as listed above
     -
     - 2.8 us
   * - Header lock, as derived above
     - 100
     - 16.5 us
   * - Qualification: the next marker within 64 blocks, the second 64 blocks
       later
     - 128
     - 21.1 us
   * - Bond on the row that qualifies the last lane, up to 32 blocks behind
     - 32
     - 5.3 us
   * - Our bond state to the peer: our TX lane FIFO (8 blocks), wire (0.5 us),
       skew (32 blocks), one IDLE row for the 8-block rule
     - 41
     - 7.3 us
   * - The peer's first 4 KB frame: its TX lane FIFO (8 blocks), wire, skew
       (32 blocks), and 66 rows on the wire
     - 106
     - 18.0 us
   * - Release on the next marker row
     - 64
     - 10.6 us
   * - Total
     -
     - 81.6 us

The requirement is 100 us, so 18 us remain. The peer relocks its own receive
direction from our transmit lanes in parallel, within the same first four
steps, so it is bonded when our bond state arrives. After a lane loss with
the clock present the first step falls away.

Looped board
------------

A board can be its own peer. Its transmit lanes meet its own receive lanes
through a cable that reverses them (our lane i meets our lane 7 - i), with up
to 32 blocks of skew, and its forwarded clock returns to its own receive
clock input. Nothing in the image changes for this. The bond forms on the
board's own marker rows with receive lane p named 7 - p, ``tx_up`` follows
the bond bit of the board's own IDLE rows, and ``link_up`` rises once with
no host access, as on two boards. There is one link direction, which carries
the board's requests and its responses to them.

Each request that a board sends reaches its own target, its own registers or
its own core. The outcome of each, and the status of the command that sent
it, is below.

.. list-table::
   :header-rows: 1

   * - Request over the loop
     - Outcome
     - CTL_STATUS or DMA status of the sender
   * - DMA write or read
     - The board's own target writes or reads its own SDRAM. The source
       and destination ranges must be apart, because a copy onto its own
       source leaves the range as it was whether or not a frame arrived.
     - done, as on two boards
   * - Peer register write or read
     - Reaches the board's own register. A peer write of 1 to LINK_CTRL
       re-inits the board's own link, and the acknowledge is always lost
       with it. The link relocks in about 25 us and GENERATION advances by
       one. A write of 0 changes nothing. A peer write to PATTERN_CTRL is
       refused with BAD_REQUEST.
     - done, as on two boards, except done with error after a LINK_CTRL
       re-init
   * - Counter snapshot
     - Copies the board's own counters into its own snapshot registers.
     - done, as on two boards
   * - Re-init
     - Drops the board's own receive bond and restarts its own TX lanes.
       ``link_up`` falls once, about 16 us after the CTL_CMD write, and the
       generation advances by one.
     - done without error before ``link_up`` falls
   * - Remote reset
     - Resets the board's own core for 64 oscillator cycles (2.56 us),
       about 15 us after the CTL_CMD write, and no other domain. The TX
       lanes restart and the link relocks. GENERATION, which the core reset
       does not clear, advances by one.
     - done when the frame leaves, then 0 in every bit, because the core
       reset clears CTL_STATUS

These differ from two boards in three ways:

- A re-init or a remote reset takes down the only direction, so the sender
  loses its own link. On two boards the sender loses its link too, but
  through the peer's TX restart.
- The remote reset clears the sender's own CTL_STATUS, DMA registers and
  SCRATCH. A host that polls CTL_STATUS later than about 15 us after its
  CTL_CMD write never sees done, and a wait for done does not end. The host
  judges the outcome of a remote reset by GENERATION advancing, on a loop
  and on two boards alike.
- The generation advances once for a remote reset over the loop, where two
  boards advance once each.

The relock after a re-init or a remote reset over the loop takes about 25 us
from the fall of ``link_up``, because the lanes keep their clock and their
lock. A pulled and restored loop cable loses every lane and the forwarded
clock together. The board then sees a clock loss and its own missing bond bit
at once, and the budget of section Loss and recovery applies unchanged, up
to the first frame of a transfer that the host issues again after the
error. Commands in flight at the pull end with an error.

In pattern mode the board's one request puts its only direction in pattern
mode, so its own checkers compare its own TX lanes, checker p armed with the
name 7 - p. ``link_up`` is low for the whole session, so a control request
or a DMA go in it ends at once with done and error. The eye scan runs with
the board as both the scanning side and the peer (section Eye scan).

Write payload and read replies share the loop's one direction, so the rates
of writes and reads are measured in separate runs. The SDRAM then carries the source reads
and the destination writes of one stream, 6.04 Gb/s at the full link rate,
as each board's SDRAM does in the two-board runs.


Payload checker
---------------

Each receive lane has a payload checker that compares the descrambled payload
of its DATA blocks, byte for byte, with a 504-word pattern that the host has
loaded. It qualifies the copper and I/O of every lane on the running image
with exact error counts. The bond, the markers and lane qualification stay up
while a direction carries pattern, and no frame crosses in either direction.

Pattern mode
~~~~~~~~~~~~

Pattern mode is set per transmit direction by PATTERN_CTRL bit 0, which only
the local host can write. The direction enters and leaves it only at a marker
row, so every marker period carries either frames and IDLE or pattern.

- While the request is set, the marker rows carry the pattern flag
  (``pl[11]`` = 1) and the 63 rows after each flagged marker row are a pattern
  period. A pattern period has no IDLE and no frame. Every one of its rows is
  eight DATA blocks.
- TX lane k sends word (s x 63 + n) of its own pattern RAM as the payload of
  the n-th block after a flagged marker with sequence count s (n = 0 to 62).
  The 504 words (4,032 bytes) repeat every eight marker periods. The row
  scheduler writes the pattern rows with a zero payload, and the TX PCS puts
  the pattern word in before the scrambler, so the core data path is
  unchanged.
- A request is taken at the next marker row after any frame in progress has
  ended. The request takes ``link_up`` down at once (see Leaving link-up), so
  the framer drops the rest of an open frame. If the rows already written
  hold a START without its END, the scheduler closes that frame with an ABORT
  block in the next row. The peer counts it as a received and aborted frame
  when its header calls for data beats, and as a malformed frame otherwise
  (see Malformed frames). Either way no command times out and no wrong data
  is delivered. The scheduler closes a frame left open by any other fall of
  ``link_up`` in the same way. This matters when the peer enters pattern
  mode, because our bond and the peer's stay up and the peer's framer would
  otherwise hold the frame open until our next START. A frame cut between
  its START and its header beat is closed in the same way, and the peer
  counts that ABORT as malformed (ABORT before the header beat). The peer's
  framer RX takes the ABORT even while its own ``link_up`` is low, because
  the row still carries a bond that it accepts.
- Once taken, a request always sends at least one flagged marker row, even if
  the bit is cleared again before it, so the peer always learns that our
  direction left link-up and ends its commands at once.
- When the request is cleared, the next marker row is unflagged and the
  direction is back in normal operation from that row.

A TX restart in a pattern period flushes it. The block in flight at the flush
would leave scrambled from the all-ones state, so the TX PCS sends it as IDLE
and the peer's checker counts it as missing rather than as differing bytes.
The first row after the restart is a marker row with sequence count 0,
flagged if the request is still set.

Each side learns of the peer's mode from the flag in the deskewed marker row.
A marker row whose eight flags differ fails the row, which drops the bond,
because one line error cannot flip a flag. The bond passes no block of a
pattern period to the framer, so a pattern session counts no malformed frame.
The flagged marker row itself still releases held frames (see Release
gating), because it proves all eight lanes sound for the frames before it.

Link-up in pattern mode
~~~~~~~~~~~~~~~~~~~~~~~

Pattern mode on either direction counts as leaving link-up:

.. code-block:: text

   pattern_hold = request || tx_pattern || rx_pattern        (registered)
   link_up      = rx_bonded && tx_up && !pattern_hold

``request`` is PATTERN_CTRL bit 0, held in the scheduler until at least one
flagged marker row has been written. ``tx_pattern`` is 1 from the write of a
flagged marker row until the write of the next unflagged one, and ``rx_pattern`` is 1 from a flagged marker row at
the bond output until the next unflagged one, and 0 while the bond is down.
The hold is registered before it enters ``link_up``, so ``link_up`` falls one
core cycle after ``row_marker_ok`` of the flagged row.

- When ``link_up`` falls, commands in flight end at once with an error, the
  generation advances, and the target drops its queued requests, as on any
  fall of ``link_up``. New commands end at once with an error.
- The bond, the markers and lane qualification stay up, so no response
  timeout, link re-init or relock follows. The side that sets the request
  leaves link-up at once and the peer within 18 us: the flagged marker row
  is written within a marker period and a row (10.7 us), and then passes our
  TX lane FIFO (1.3 us), the wire (0.5 us) and up to 32 blocks of skew
  (5.3 us). A request
  of the peer waiting at our target is dropped, and the peer ends it when its
  own ``link_up`` falls.
- Link-up returns when neither direction is in pattern mode. Frames wait for
  the usual two rows after ``rx_bonded`` only when the bond was lost, so the
  first frame can leave right behind the unflagged marker row. The peer has
  left pattern mode on that row before the frame arrives. Traffic is exact
  again with no other host action.

Pattern RAMs and active states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each TX lane and each receive lane has a 512 x 64 pattern RAM behind
``c2c_sram_2p``, written from the core through the register bus and read on
the lane clock. Only words 0 to 503 are sent or compared. Loading is
indirect: PATTERN_ADDR selects the RAM and the word, PATTERN_DATA_LO holds the
low half, and a write of PATTERN_DATA_HI writes the word and advances the
address by one.

A RAM is written only while its lane has stopped reading it. A mode change
reaches the lanes up to a marker period plus the TX lane FIFO later, so the
refusal follows active states reported back from the lanes:

- A TX lane is active from the flagged marker row at its PCS until it takes
  the next unflagged marker, a FIFO flush or its own reset. A write of a TX
  pattern RAM is refused while the request is set, while ``tx_pattern`` is 1
  or while that lane's synchronized active bit is 1. The request and
  ``tx_pattern`` cover the time before the first flagged row reaches the
  lane.
- A checker is active from its arming until it is disarmed on its own clock.
  A write of a checker RAM is refused while its arm bit is set, in the six
  core cycles after it is cleared (the round trip of the arm bit to the lane
  and of its active bit back), or while its synchronized active bit is 1.

A refused write answers with an error and changes neither the RAM nor the
address. PATTERN_CTRL reads the active bits back, so the host polls them
before it reloads. An active bit reaches PATTERN_CTRL 3 core cycles after its
lane changes it. The active bit of a receive lane whose clock has stopped
holds its last value.

Checker
~~~~~~~

The checker of receive lane p sits after the descrambler, on the lane clock.
It works on a registered copy of the lane's FIFO entry, its write strobe and
its lock state, one lane clock cycle behind the FIFO write, so that its 64-bit
compare is placed apart from the PCS's own loads. The three are registered
together, so the checker sees the same sequence one cycle later and no count
changes.

The checker is aligned by every valid marker of its lane and needs no
search. The host arms it with CHECK_CTRL bit p and names the TX lane it
expects in CHECK_NAMES (the peer's lane 7-p on the reversed cable).

- Arming clears the lane's checker counters. The first flagged valid marker
  after it starts a period: with the expected name, the period counts as
  checked and its blocks are compared; with another name, it counts as
  misrouted and nothing of it is compared.
- In a checked period the n-th block after the marker is compared with word
  (s x 63 + n) of the lane's RAM. A DATA block adds 8 to bytes compared and
  the number of its bytes whose XOR with the pattern is not zero to bytes
  that differ. Any other block, and a block with an invalid sync header,
  counts as a missing block.
- A period ends after 63 blocks. A valid marker that arrives earlier ends
  it, and the blocks not yet seen count as missing. An unflagged marker
  leaves the checker waiting.
- A loss of header lock or of qualification stops the period. The blocks not
  yet seen count as missing, and the checker waits for the next valid
  flagged marker, which need not be a qualifying one.
- Disarming stops the checker at once. The counters keep their values until
  the next arming, and the period in progress then stays partly counted.
- The first block that differs after arming is kept as its word index and
  the XOR of the received and the expected word.

So, after a whole session with no lock loss, every checked period accounts
for 63 blocks: bytes compared / 8 + missing blocks = 63 x periods checked.

Bytes that differ
~~~~~~~~~~~~~~~~~

A line bit error in a payload bit reaches the descrambled payload three times,
at payload stream bits b, b+39 and b+58 of the lane, where the stream counts
only the 64 payload bits of each block. The three bits always lie in three
different bytes, and they can spill into the next one or two blocks. Each of
them that falls into a compared DATA block of a checked period makes its byte
differ. A line error therefore makes one to three bytes differ: three inside
a period, fewer at its end, where the later bits land in the marker or after
the period. Errors closer than 58 bits can make a byte differ twice over,
which still counts once. A line error in a sync header makes it 00 or 11, so
the block counts as missing and its payload is not compared, while its
payload bits still reach the next blocks through the descrambler.

Counters
~~~~~~~~

The counters of each checker are kept in its lane domain and reach the core
through a free-running snapshot (as the lane counters do).

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Counts
   * - bytes compared
     - 48
     - 8 for each compared DATA block, wraps after 68 days
   * - bytes that differ
     - 32
     - bytes of a compared block that differ from the pattern
   * - missing blocks
     - 32
     - blocks of a checked period that were not compared
   * - misrouted periods
     - 32
     - flagged periods whose marker named another lane
   * - periods checked
     - 32
     - flagged periods with the expected name
   * - first difference
     - 9 + 64
     - word index and XOR of the first differing block, with a valid bit

The 32-bit counters saturate at all ones. A read of the low half of bytes
compared latches its high half from the same copy, and a read of the high half
returns the latched value, so the two halves always belong together. The first
difference is written once per arming, so its two halves read at any time
agree.

A reset of a receive lane domain clears that checker's counters and state.
The core's arm bit is kept, so the checker restarts at the next flagged
marker. A core reset clears the arm bits, the names and the request.


Receive delay control
---------------------

Each receive data input passes through a DELAYF before its IDDRX2F, and the
host can load or step the delays of any set of inputs (Chip-to-chip link
interface, section Board registers). A board powers up at the taps of its
calibration list, or at 40 taps without one, so it joins the link after
configuration with no host action. The host finds each lane's taps with the
eye scan below, and the list keeps them in the board's image.

Delay moves while the link is up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load or a step moves a tap only while ``link_up`` is low, and ``link_up``
cannot rise until it has ended. A tap at the edge of a lane's eye can keep
header lock, the markers and qualification while it corrupts payload, and the
link has no checksum, so frames with wrong bytes would be acknowledged as
good. At a bit error rate of 1e-4 a 4 KB frame takes about 0.4 line errors on
each lane, and each makes 1 to 3 bytes wrong (section Bytes that differ). The
host therefore moves delays before link-up, or while a direction is in pattern
mode, which takes ``link_up`` down while the bond stays up.

The rule is kept by a hold on link-up that the core domain grants:

- A write of RX_DELAY_CTRL raises a hold request in the host domain, which
  crosses into the core domain through a two-flop synchronizer.
- The core grants the hold when ``link_up`` is low in that cycle and refuses
  it when ``link_up`` is high. The granted flop takes ``link_up`` low from the
  same edge, so the link cannot come up between the check and the hold.
- While the hold is granted, IDLE and MARKER blocks carry a receive bond bit
  of 0, so the peer's ``link_up`` stays low as well and no peer request
  reaches a target that would drop it.
- The answer returns through a two-flop synchronizer. A granted write is
  carried out and answered, and a refused one is answered with NAK and moves
  nothing. The request is then withdrawn and the core releases the hold two
  or three core cycles later. A new request is raised only once the answer to
  the last one has been withdrawn.

We grant the hold in the core because ``link_up`` reaches the host domain two
or three host cycles late. A write accepted in that window would find the link
already up, and a hold could then only drop the link or move a tap under it.
A write that meets the rise of ``link_up`` is now either refused or held, and
in both cases no tap moves while ``link_up`` is high. A step holds the link
for about 0.2 us, and a write that runs the power-up measurement for as long
as the measurement takes (7 us with every tap at 40).

A request that has no answer within 1024 host cycles (17 us), as when the core
clock has stopped, is withdrawn and its write is answered with NAK. Only the
power-on reset clears the grant flops, so a write is still answered during a
core domain reset, in which ``link_up`` is low and the hold is granted.

Note that a hold granted while our ``link_up`` is low and the peer's is
already high, as in the few microseconds between the two sides' rises, drops
the peer's ``link_up`` when the peer sees our bond bit at 0. The peer ends its
outstanding commands with an error as on any loss, and both sides come up
again when the hold ends.

Power-up measurement
~~~~~~~~~~~~~~~~~~~~

The DELAYF reports no tap, and the power-up tap of each input is written into
the image after routing, so the board logic learns it once after
configuration. The taps never move without a host request, so the
measurement runs at the first load or step that the board accepts (a write of
RX_DELAY_CTRL with a nonzero operation and a non-empty mask whose hold the
core grants), before that request acts:

1. All eight inputs are loaded, then stepped down together until the step of
   each one is refused by CFLAG at tap 0. The accepted steps of each input are
   counted.
2. Each input is stepped up by its own count, which takes it back to its
   power-up tap.
3. The count becomes the input's power-up value and shadow count, and the
   shadow counts are marked valid.
4. The accepted load or step is then carried out, and the write is answered.

The hold is kept through all four steps, so a bond that becomes ready during
the measurement raises ``link_up`` only after the write has been answered.

The measurement takes at most 2 x 128 steps, under 25 us at 60 MHz, and runs
once per configuration, because its done flag has a power-up value and no
reset. The sequencer that sets it has no power-up value, so it is held idle
until the first host domain reset has acted, and the MOVE outputs power up low.
From any start no tap moves and none is marked measured before a request is
accepted. Until the measurement is done the shadow counts read as not valid.
A write whose hold is refused is answered with NAK before the measurement as
after it, and starts nothing. A write with operation 0 or an empty mask is
granted its hold and answered without a measurement.

A host domain reset during the measurement drops the request and its hold,
because a cut measurement can leave an input anywhere below its power-up tap.
Once the reset has ended and ``link_up`` is low in the host domain, every
input is loaded back to its power-up tap under a new hold. If the link has
come up meanwhile, the load waits until it falls, because it would otherwise
move taps under a live link. The measurement runs again at the next accepted
request.

We moved the measurement from the host domain's first reset release to the
first request because a board configured while its peer runs would otherwise
step every receive tap through closed windows while its lanes lock, which adds
up to 21 us to the relock. The measurement relies on a high CFLAG after a step
that the delay line refused at tap 0, which the External interface timing
marks as assumed.

Eye scan
~~~~~~~~

The eye scan finds the taps at which each receive lane of one side S delivers
exact payload, and sets each lane to the middle of them. It uses the payload
checker while the peer P sends pattern, and it is run by the hosts of both
sides. The testbench carries it as a host task. N is the number of whole
pattern periods compared at each tap, 1 in CI and in the release.

1. P's host loads P's TX pattern RAMs, and S's host loads S's checker RAMs
   with the pattern that the cable delivers to each receive lane. S's host
   arms checker p with the lane name that the cable delivers to lane p (7 - p
   on the reversed cable), and P's host sets pattern mode on P's transmit
   direction. ``link_up`` falls on both sides, so delay writes are accepted.
2. S's host moves all 8 inputs to tap 0, by stepping down until every lane is
   at 0, or by a load and then steps down by each lane's shadow count.
3. For each tap t = 0 to 127, with all lanes stepped up together by one
   between taps, the host takes each lane's periods checked after the step's
   reply. At the first tap and at every redo this first reading takes every
   count of every lane (56 registers). The per-tap limit of 100 + 64 x (N + 2)
   blocks (48.2 us at N = 1) is counted from the reply to this first reading,
   and the host waits until every lane's periods checked has grown by N + 1
   or the limit has passed. It then reads periods checked, bytes compared,
   bytes that differ, missing blocks and misrouted periods of each lane. The
   tap passes for a lane when, grown over this tap, bytes compared / 8 +
   missing blocks >= 63 x N, with 0 bytes that differ and 0 missing blocks.
   A lane not done within the limit fails the tap.
4. A tap reading is void when a checker is no longer armed, a counter copy is
   stale, the generation or the checker names have changed, P's transmit
   pattern is no longer active (P's host reads PATTERN_CTRL after each tap,
   and both the request and ``tx_pattern`` must read 1), or no lane's periods
   checked grew within the limit. A void tap is done again, up to 3 times
   (4 tries), and then the scan aborts and reports no centre. The one
   exception is a tap at which no lane's periods grew on each of its first
   3 tries while P still sent pattern and every checker stayed armed with
   fresh copies. That tap fails on every lane after its third try, and the
   scan goes on.
5. For each lane the host takes the longest run of passing taps, the lower
   one on a tie, and sets the lane's tap to its centre, (first + last) / 2
   rounded down, whether or not the run touches tap 0 or 127. A lane is
   reported as misnamed when at every tap it saw misrouted periods and no
   checked period, as closed when no tap passed, and as narrow when its run
   is shorter than 27 taps (External interface timing, section LVDS lanes).
   A reported lane is left at its power-up value.
6. S's host steps each lane to its tap. P's host clears pattern mode and S's
   host disarms its checkers. ``link_up`` returns with no other host action.

The steps are there for these reasons:

- Only P's host can set pattern mode on P's transmit direction. Pattern mode
  fills every marker period with a known pattern and takes ``link_up`` down
  on both sides, which delay writes need.
- On the reversed cable our lane p carries the peer's lane 7 - p. A checker
  armed with another name counts every period as misrouted and compares
  nothing, so every tap would fail.
- Each lane has its own checker, so one pass over the taps scans all eight
  lanes.
- Periods checked rises at the flagged marker that starts a period. After a
  growth of N the last period has only begun, and a host reading then would
  see about 6 of its 63 blocks compared and miss a difference in block 30.
  A growth of N + 1 closes N whole periods, and the byte rule makes sure that
  they were compared.
- A lane inside its failing window never locks, so a wait for every lane
  would not end. The limit allows header lock (100 blocks), the wait for the
  next flagged marker (64) and N + 1 periods of 64 blocks, at 165 ns a block.
- The limit starts at the reply to the tap's first reading and not at the
  step, because growth is counted from the value that reading returns. The
  full reading takes about 30 us over USB, longer than header lock
  (16.5 us), so a lane read late in it may be locked before its first count
  is taken. Its growth of N + 1 can then take the next flagged marker and
  N + 1 periods after that count, and a limit counted from the step would
  fail a clean lane at the first tap and after every redo.
- A core reset of S clears the arm bits and returns the names to lane p on
  lane p, a cleared pattern request at P ends the flagged periods, and a
  clock stop loses lock for a while. Each would fail taps that pass, split a
  passing run and move the centre by tens of taps, so no centre comes from a
  void reading.
- A clock-path error moves every lane of a side together, so all eight eyes
  can close at the same taps. Such a tap looks like a stopped pattern from S
  alone, so P's own state decides between the two.
- The eye repeats every UI and the range spans more than one UI at 25 ps a
  tap, so a failing window inside the range splits the passing taps in two,
  and the longer run is a good eye even where the range ends it. A lane that
  fails taps 30 to 45 at 25 ps a tap passes 0 to 29 and 46 to 127 and is set
  to tap 86, 41 taps from tap 45 and 44 from the next failing tap at 130.
- A lane that sees only misrouted periods has a wrong name in its checker or
  a cable in another order, not a closed eye.

One side's whole scan takes at most 128 x 48.2 us = 6.2 ms of simulated time
at N = 1, plus the reads. CI scans a window of taps around the lane model's
known edges, and the release scans the whole range.

Note that a tap at which all eight lanes are inside their failing windows
reads as void on each try, because no lane's periods checked grows, just as
when the flagged periods stop. P's PATTERN_CTRL tells the two apart, so a
side whose eight eyes close at the same taps fails those taps on every lane
and still finishes its scan.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and site
     - Clocks
   * - ``clk25``
     - 25 MHz
     - board oscillator on the PCLKT1_0 pin (A18, bank 1), over the primary
       clock network
     - PLL0, PLL1
   * - TX edge clock
     - 200 MHz
     - PLL0 (``EHXPLL_UR`` at X125/Y4, VCO 600 MHz), to ``ECLKSYNC0_BK2``
       directly and through ``ECLKBRIDGECS0`` and ``BRGECLKSYNC0`` (X126/Y46)
       to the left side
     - ODDRX2F of the TX lanes and of ``fclk_tx``
   * - ``tx_lane_left``
     - 100 MHz
     - ``CLKDIV0`` at X0/Y46 from the bridged TX edge clock
     - TX shim and TX PCS of lanes 0 to 3
   * - ``tx_lane_right``
     - 100 MHz
     - ``CLKDIV0`` at X126/Y46 from bank 2's TX edge clock
     - TX shim and TX PCS of lanes 4 to 7, ``fclk_tx``
   * - RX edge clock
     - 200 MHz
     - the peer's forwarded clock on ``fclk_rx`` (PCLKT7_0 pair, P6 and P7) to
       ``ECLKSYNC1_BK7``, and through ``ECLKBRIDGECS1`` and ``BRGECLKSYNC1``
       (X0/Y46) to the right side
     - IDDRX2F of the RX lanes
   * - ``rx_lane_left``
     - 100 MHz
     - ``CLKDIV1`` at X0/Y46
     - RX shim and RX PCS of lanes 0 to 3
   * - ``rx_lane_right``
     - 100 MHz
     - ``CLKDIV1`` at X126/Y46
     - RX shim and RX PCS of lanes 4 to 7
   * - ``core``
     - 50 MHz
     - PLL0 secondary output, primary clock network
     - bond, scheduler, framer, bridge, DMA, register bus, status, trace,
       activity monitors
   * - ``sdram``
     - 142.857 MHz, constrained at 143.0 MHz
     - PLL1 (``EHXPLL_LL`` at X2/Y94, 25 MHz / 7 x 40, a phase detector input
       of 3.57 MHz, VCO 571 MHz), with a phase-shifted read-capture clock
       from the same PLL
     - SDRAM controller
   * - ``host``
     - 60 MHz
     - the USB FIFO chip's clock output on ``usb_clkout`` (PCLKT0_0 pin, C17,
       bank 0)
     - host bridge

Edge clocks accept only their own side's PLLs and PCLK pins, and one bridge
runs each way. The TX clock therefore crosses right to left and the forwarded
clock left to right. With the reversed copper our bridged TX lanes land on the
peer's bridged RX side, so the two bridge delays largely cancel.

The forwarded clock has no DELAYF. A DELAYF on its pad reaches the edge-clock
synchronizer only through fabric routing, and nextpnr would then route the
edge clock on general routing. The DELAYF of every data input centres its
sampling instead. It powers up at the tap of the board's calibration list, or
at 40 (about 1.0 ns at an assumed 25 ps a tap) without one, and the host can
move it while ``link_up`` is low (section Receive delay control). The shim does no word alignment, because the PCS header
lock absorbs any rotation of the 4-bit groups.

Each CLKDIVF can start on either edge, so the two halves of each direction
are separate domains even though they share one frequency. Every lane crosses
to the core through its own FIFO, and nothing assumes a phase between lanes.
We assume the peer's clock within +-100 ppm of ours.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Between
     - Method
   * - TX and RX lane FIFOs, 16
     - each lane clock and core
     - 512 x 72 dual-clock FIFO, gray pointers
   * - SDRAM command, write data, read data and write response FIFOs
     - core and sdram
     - dual-clock FIFOs, 16, 1024, 1024 and 16 entries
   * - host request and response FIFOs
     - host and core
     - dual-clock FIFOs, 4 entries each
   * - status bits (lock, qualified, TX underrun, the activity monitors'
       divided lane clocks)
     - lane clocks and core
     - two-flop synchronizers
   * - lane counters
     - lane clocks and core
     - handshake snapshots
   * - reset requests (remote reset, lane reset on clock return, the host's
       domain resets)
     - core or host and the 25 MHz oscillator
     - pulse synchronizers and two-flop synchronizers

Every crossing gets a routed-delay bound in the timing report.

Clock gates and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

The subsystem gates or divides a clock only through two wrappers,
``c2c_clock_gate`` and ``c2c_clock_divider``. Each has a chip form and a
prototype form, and the define ``C2C_TAPEOUT`` selects the chip form. No flow
in this repository sets it, so lint, simulation and synthesis build the
prototype form unless a unit suite asks for the other.

- On the chip the gate is a latch-based gating cell. The latch is open while
  the clock is low and the gated clock is the clock ANDed with it, so an
  enable that settles within a cycle passes or stops the next rising edge.
- On the chip the divider is a counter whose top bit is the divided clock. It
  rises on the source edge that takes the count to half the ratio.
- In the prototype both pass the source clock through unchanged and hand out a
  clock enable instead, high in exactly the cycles whose closing edge the chip
  form would pass. Every register on a gated or divided clock is written only
  under that enable, which the chip form ties high, so both forms update the
  same registers on the same source edges and the image has no clock driven
  by logic.

A unit with a port on a divided clock takes both the divided clock and its
enable, which is the phase of that clock on the source clock, so it connects
the same way in both forms.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Runs when
     - Why
   * - trace capture clock
     - ``core``, gated
     - core reset, a write to TRACE_CTRL, armed, or the first cycle after
       arming
     - The event queues, the writer and the capture control (about 1,000
       flops) hold while the trace is disarmed, which is most of the time.
       The input samples, header detection, cycle count and registers stay
       on ``core``, so register reads answer while the gate is closed and the
       first armed cycle sees the same history as without a gate.
   * - block clock of each receive lane
     - that lane's ``rx_lane_left`` or ``rx_lane_right``, gated
     - lane reset, a block from header lock or the descrambler, a block's
       registered classes, a FIFO write to clear, or a lock loss not yet
       applied
     - The descrambler, the lock-loss window, qualification, the FIFO entry
       and the lane counters change only when a block passes, one cycle in
       16.5. A lane without header lock stops them altogether and holds its
       counters. Header lock stays on the lane clock, because it tests every
       offset in every cycle.
   * - activity monitor clock of each receive side
     - that side's receive lane clock divided by 8
     - always
     - The toggle that the core watches is a flop on this clock, so it runs at
       the lane clock divided by 16. Its reset is asynchronous, because the
       divided clock stands still while power-on resets the divider.

A lane held in reset keeps its block clock running, because its registers
take a synchronous reset. In the unit tests the block gate is closed in 76%
of the lane cycles with lock and in every cycle without lock, and the capture
gate in every disarmed cycle. Each gated unit is compared cycle by cycle with
a copy whose gate is held open, in both forms. The synthesis step checks that
every clock pin of the image is driven by a pin or a clocking cell.


Resets
------

Every domain has its own synchronous, active-high reset ``rst_<domain>``,
released on its own clock by a reset synchronizer. A reset of one domain leaves
the others running. The resets come from power-on (PLL lock and the reset
pin), the host's reset command, the remote reset (core only) and the board's
lane reset on clock return (receive lanes only). We decided that the reset pin
acts as power-on, so it also clears the generation. A reset of a domain whose
clock is stopped takes effect when the clock runs again, except at the
crossing FIFOs, whose other side goes inactive at once.

- Power-on (``por``) ends 65,536 oscillator cycles (2.6 ms) after the reset
  pin is released with PLL0 locked. Only the pin starts it again.
- A later loss of PLL0 lock resets the TX lane domains and the core, and a
  loss of PLL1 lock the sdram domain, without ``por``.
- The host's reset command pulses the domains of its mask for 64 host cycles,
  and a remote reset holds the core in reset for 64 oscillator cycles
  (2.56 us). The host domain is reset by power-on only.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - In its own domain
     - Seen elsewhere
   * - ``tx_lane_left`` or ``tx_lane_right``
     - TX shim and PCS of that half restart
     - The core sees the TX FIFO crossings go inactive and restarts all eight
       TX lanes together. The peer misses our markers, drops its bond and
       reforms it on our new marker rows. Our ``tx_up`` falls when the peer's
       IDLE rows report it, so ``link_up`` falls on both sides, outstanding
       commands end with an error and both generations advance.
   * - ``rx_lane_left`` or ``rx_lane_right``
     - those four lanes lose lock and counters
     - The bond drops at once, ``link_up`` falls, outstanding commands end
       with an error and the generation advances. The lanes relock and
       requalify, and the peer drops ``tx_up`` when our IDLE rows report us
       unbonded.
   * - ``core``
     - Everything in the core restarts: registers and counters to reset
       values, DMA and control idle, tags free, queues and buffers empty. The
       generation advances when the reset ends.
     - The TX lanes restart together, so the peer drops and reforms its bond.
       The RX lane FIFOs are emptied while the lanes keep lock and
       qualification, and our bond reforms on the next qualified marker row.
       The sdram side abandons the commands from the core and discards their
       remaining beats. A pending host access ends with NAK.
   * - ``sdram``
     - The controller restarts. The first initialization after configuration
       has the 200 us power-up wait. A later reset keeps CKE high and
       re-initializes from the precharge in under 1 us. Refresh stops only
       for the reset itself, so the contents survive a short reset, except
       the words of a write that the reset cut.
     - The memory port is inactive until the SDRAM is initialized, except
       during the first initialization after configuration, when commands
       wait for it up to a deadline (section SDRAM part figures). Commands
       in flight end with TARGET_ERROR at the target, and the core aborts
       them and discards their remaining beats and late responses. Local DMA
       transfers that use the memory port end with an error. The link stays
       up.
   * - ``host``
     - the host bridge restarts, and the delay control returns to idle with
       its taps kept
     - The pending host access is discarded. Its late response from the core
       is dropped and never reaches the next access. The core and the link
       are not affected.

No port accepts a transfer while the logic behind it is in reset:

- the memory port holds ``mem_cmd_ready`` and ``mem_wdata_ready`` low, and
  drives no read data or write response, while ``mem_active`` is low,
- the host bridge issues no register access while the host crossing is
  inactive, and answers NAK if it stays inactive for 1024 host cycles,
- a lane FIFO ignores reads and writes on a side whose ``active`` is low,
- the host bridge holds ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` high while
  in reset,
- the SDRAM controller holds ``sdram_cs_n`` high while in reset.

Every clock-crossing FIFO is reset as one unit. Either side's reset asserts a
unit reset on both sides at once, through a reset synchronizer on each side's
own clock, and each side clears its pointers while its unit reset is asserted.
A side's unit reset ends three edges of its own clock after both resets have
fallen. The side becomes active one cycle after its own unit reset and the
other side's, seen through a two-flop synchronizer, have both ended. So a
reset on either side clears both pointers, and neither side accepts a transfer
until both have seen the reset end (``active`` low meanwhile). A side's
``active`` falls on its first clock edge after either reset is asserted, and a
transfer offered in that cycle is dropped.

The assertion needs no clock, so a side whose clock is stopped, or has not yet
started, holds the other side inactive. The unit therefore reaches its active
state from the two domains' own resets alone, with the clocks starting in any
order and at any time, and no register keeps a value sampled from an unclocked
side. For the same reason every reset input of a crossing FIFO must be asserted
from power-up without a clock. A reset synchronizer's output is, and the SDRAM
bridge sets its local copies of ``rst_sdram`` asynchronously for this.

A fall of ``active`` on the running side means that the other side was reset.
The running side then aborts its transaction, ends the command with an error,
and discards the remaining beats and any late response. An access in the first
cycle after a reset ends is refused while ``active`` is still low and accepted
normally after it rises.

The unit reset is proved with SymbiYosys on a FIFO of 4 entries of 2 bits
(``tests/formal/fifo_reset``). Every register starts with any value, both
resets are asserted at power-up, and afterwards each reset rises and falls at
any time while each clock starts, stops and runs at any rate. The following
hold.

- Proved by ``abc pdr``: a side accepts a write or a read only while both
  sides have cleared their pointers on an edge of their own clock since
  either reset was last asserted.
- Proved by ``abc pdr``: once both resets have stayed low for six rounds,
  both sides are active. A round ends when both clocks have risen since the
  last one. Five rounds are not enough.
- Checked for the first 40 global steps only: a write finds its slot free, and
  every entry read was written and not yet read, with the value written.

Three planted faults each fail the proof: a side that does not wait for the
other side's unit reset, a read side reset only by its own reset, and a side
that never becomes active.

Lane counters are read through handshake snapshots. The core keeps the last
completed snapshot of each lane and answers register reads from it at once,
so a read never waits on a lane clock. We decided that snapshots are taken
continuously. A lane reset or a reported clock loss aborts the handshake in
progress, which restarts when the lane runs again. The stale flag of that lane
is set on an abort and on a core reset, and cleared when a snapshot completes.
A core reset also clears the kept copy to 0 until the next snapshot. The
lane's reset sets the answer tag to a constant, never to the request tag it
sees, because core may be unclocked with any tag, and it captures the counters
through the reset. An answer given by the reset therefore carries a copy taken
during it, and core discards the first answer after an abort anyway.


Rates and buffers
-----------------

Link rates
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Lane
     - 400 Mb/s / 66 bits
     - 6.06 M blocks/s, 165 ns a block
   * - Raw payload
     - 8 lanes x 64 bits x 6.06 M/s
     - 3.103 Gb/s
   * - After markers
     - x 63/64
     - 3.055 Gb/s
   * - One-way writes or reads
     - 4 KB frames of 515 blocks, x 512/515
     - 3.037 Gb/s
   * - Both sides writing or reading
     - a 3-block acknowledge or read request beside each frame, x 512/518
     - 3.019 Gb/s
   * - 1 KB frames, both sides
     - x 128/134
     - 2.918 Gb/s

Writes and reads both meet 2.9 Gb/s each way with 4 KB frames. The margin is
4%, and the framer and the scheduler may lose up to 21 blocks to IDLE fill per
4 KB frame before it is gone (512/539 x 3.055 = 2.90). DMA transfers use 4 KB
frames, because 1 KB frames leave less than 1%.

Core slack
~~~~~~~~~~

The core takes one 64-bit block per 50 MHz cycle, 50 M blocks/s, against 48.49 M
on the wire at a peer 100 ppm fast. That is 3.1% slack, so every core stage on
the data path must accept a block every cycle in steady state. The bond unit
pops one row per 8 core cycles (6.25 M rows/s against 6.06 M), and the
scheduler builds one row in 8 cycles (160 ns against 165 ns).

Round trip against the pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each image has 8 memory tags, and a tag carries one 4 KB frame (32,768 bits)
per lifetime, so the pool carries 8 x 32,768 bits per lifetime. A write's tag
is held from its header to the accepted acknowledge, because a write stages
its payload into a free TX frame buffer slot before it takes its tag. A
read's tag is held from its request header until the initiator takes the
reply header, which it does only once the previous reply has streamed to the
memory port. The read's channel completes later, on the write response of its
last local write, but by then the tag is already free.

The tables give each lifetime at 32 blocks of skew, with every wait at its
worst and on average. The averages hold in steady state, because a frame
period of about 66 rows walks through the 64-row marker period. Each lifetime
is the sum of the rounded steps shown.

Writes, with both sides writing:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst
     - Average
   * - Send 515 blocks, with markers and an acknowledge beside it
     - 10.8 us
     - 10.8 us
   * - TX lane FIFO, wire, skew
     - 7.1 us
     - 7.1 us
   * - Release at the target
     - 10.6 us
     - 5.3 us
   * - Commit 512 beats to SDRAM and the write response
     - 17.6 us
     - 14.1 us
   * - Acknowledge waits behind the frame the target is sending
     - 10.8 us
     - 5.4 us
   * - Acknowledge row, TX lane FIFO, wire, skew
     - 7.3 us
     - 7.3 us
   * - Release at the initiator
     - 10.6 us
     - 5.3 us
   * - Lifetime
     - 74.8 us
     - 55.3 us
   * - Rate of 8 tags
     - 3.50 Gb/s
     - 4.74 Gb/s

A commit cannot start its burst before its last beat has arrived at the core
rate, and then may wait for one read burst that was passed ahead of it
(3.6 us) before its own burst and the response (3.8 us). Its average is
measured in the memory-path unit bench with the target's write stream beside
one-at-a-time staging reads (``tests/unit/memhost/tb_mempath.sv``, 14.12 us).
Staging, which reads 512 beats at the core rate (10.24 us) after at most one
write burst already passed to the SDRAM (3.8 us), is outside the lifetime.
The same bench measures it at 10.44 us on average. While the engine stages,
every tag can be out, and the staged frame takes the first tag to return.

Reads, with both sides reading:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst
     - Average
   * - Request waits behind the reply that our framer is sending
     - 10.8 us
     - 5.4 us
   * - Request row, TX lane FIFO, wire, skew
     - 7.3 us
     - 7.3 us
   * - Release at the target
     - 10.6 us
     - 5.3 us
   * - Read 512 beats from SDRAM into the reply slot
     - 14.1 us
     - 10.4 us
   * - Send 515 blocks, with markers and a request beside it
     - 10.8 us
     - 10.8 us
   * - TX lane FIFO, wire, skew
     - 7.1 us
     - 7.1 us
   * - Release at the initiator
     - 10.6 us
     - 5.3 us
   * - Previous reply streams to the memory port
     - 10.2 us
     - 0
   * - Lifetime
     - 81.5 us
     - 51.6 us
   * - Rate of 8 tags
     - 3.22 Gb/s
     - 5.08 Gb/s

The TX arbiter alternates, so a request waits for one response frame at most.
The reply slot is filled the way staging fills a TX slot, 512 beats at the
core rate after at most one write burst, so it has the same worst case and we
take the staging average for it. The last step is bounded by the previous
reply's own stream, 512 beats at the core rate (10.24 us). Two 4 KB replies
are released at least one marker period (10.56 us) apart, because the later
one's 515 blocks lie between their ENDs, so in steady state the wait is 0. We
count it at its bound in the worst case all the same. The initiator also
holds a reply header while six local writes wait for their write responses,
which cannot happen at one reply in 10 us.

Mixed traffic, where each side's tags carry its writes and its reads, adds two
waits to a read. The target takes the next request header only after a
write's 512 beats have streamed to the memory port (10.24 us), and a read
request that follows a write frame on the wire is usually released with it.
The reply then waits behind the write frame that the peer's framer is
sending, because the arbiter alternates (10.8 us). A reply that followed a
write frame is released at least two frame periods after the reply before it,
so the wait for the previous reply drops out. Writes keep the lifetime above.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst
     - Average
   * - Request waits behind the reply that our framer is sending
     - 10.8 us
     - 5.4 us
   * - Request row, TX lane FIFO, wire, skew
     - 7.3 us
     - 7.3 us
   * - Release at the target
     - 10.6 us
     - 5.3 us
   * - Target streams a write released with the request
     - 10.2 us
     - 5.1 us
   * - Read 512 beats from SDRAM into the reply slot
     - 14.1 us
     - 10.4 us
   * - Reply waits behind the peer's write frame
     - 10.8 us
     - 5.4 us
   * - Send 515 blocks, with markers and a request beside it
     - 10.8 us
     - 10.8 us
   * - TX lane FIFO, wire, skew
     - 7.1 us
     - 7.1 us
   * - Release at the initiator
     - 10.6 us
     - 5.3 us
   * - Read lifetime
     - 92.3 us
     - 62.1 us
   * - Write lifetime, as above
     - 74.8 us
     - 55.3 us
   * - Mean lifetime
     - 83.6 us
     - 58.7 us
   * - Rate of 8 tags
     - 3.14 Gb/s
     - 4.47 Gb/s

With equal read and write payload, the pool needs one read lifetime and one
write lifetime for every two frames, so its rate follows from the mean. That
rate is the payload of each direction, because each direction carries one
side's writes and the other side's replies.

With every wait at its worst in the same lifetime, 8 tags carry 3.50 Gb/s of
writes, 3.22 Gb/s of reads and 3.14 Gb/s of mixed traffic. Each is above the
3.02 Gb/s that the link allows, so the link and not the pool sets the rate in
every phase. The mixed figure has the least margin, 4%. The plan's round trip
(Chip-to-chip link architecture, section Budgets) was 46 us. Release gating
adds 21.1 us to it at worst, and mixed traffic adds two more waits of 10.2
and 10.8 us to a read.

The averages do not always hold. When the pool sets the pace, a write's
header leaves as a response frees a tag, so the frame period locks to the
response timing instead of walking through the marker period, and the waits
can settle near their worst. With the tag taken at issue, as in release 1.3,
the host program's 2 MB run settled there at 2.888 Gb/s each way while the
testbench's run of the same traffic reached 3.009 Gb/s. The full-length runs
count the cycles in which a request waits for a free tag.

Memory port and SDRAM
~~~~~~~~~~~~~~~~~~~~~

The memory port is 64 bits in the core domain, 3.2 Gb/s for write data and
3.2 Gb/s for read data. Its write channel carries only what arrives on the
link (the peer's writes and the replies to our reads), and its read channel
only what leaves (our write payloads and the replies to the peer's reads).
Each carries at most 3.055 Gb/s, 95% of the channel.

The SDRAM peak is 142.857 MHz x 64 bits = 9.14 Gb/s. The worst steady demand is
line rate in and out, 6.11 Gb/s, or 67%. The controller serves each command as
one burst of single-beat accesses, one a cycle, in a row that it opens for the
command and closes after it. With the assumed part figures below, a command
of n beats takes tRCD + (n - 1) + tRP = n + 5 cycles from ACTIVE to the next
ACTIVE, plus 1 cycle for a read (READ to PRECHARGE) or tWR = 2 for a write.
A 512-byte read and a 512-byte write (64 beats each) take 70 + 71 = 141
cycles for 128 beats, 91%. A refresh takes tRFC = 10 cycles between commands
every 1100 cycles, 0.9%. The controller can deliver 90% of peak, 8.2 Gb/s,
against 6.11 Gb/s of demand. 4 KB commands reach 98%.

A write starts only when all its beats are in the write data FIFO of the
speed bridge, and a read only when the read data FIFO has room for all its
beats plus 11 entries for reads still in flight, so a burst never stalls in
the middle.

Write data reaches the port at the core rate, so the 512 beats of a 4 KB write
take 10.2 us to arrive, while the SDRAM could write them in 3.6 us. The speed
bridge therefore takes a write command at once but passes it to the SDRAM
side only in the cycle its last beat enters the write data FIFO. Reads pass
to the SDRAM side at once, so the other client's reads are served while a
write's data is still arriving. With both boards writing into each other, the
target's write stream and the initiator's staging reads then share the SDRAM
at the rates above instead of taking turns at the core rate. The memory
arbiter keeps each client's own order. While a write still owes beats, its
client issues nothing, and neither client issues another write.

The bridge's FIFO depths follow from this.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Depth
     - Derivation
   * - Write data
     - 1024 beats
     - one whole 4 KB write waiting for the SDRAM (512) and the next one
       arriving at the core rate beside it (512)
   * - Read data
     - 1024 beats
     - a 4 KB read starts with room for 512 + 11, and a second one can
       start while the first drains at the core rate
   * - Commands
     - 16
     - the arbiter's route queues hold at most 8 reads and 8 writes in
       flight
   * - Write responses
     - 16
     - at most 8 writes in flight

A write that waits with all its beats in the FIFO behind reads in command
order holds the next write's last beat when the write data FIFO is full. A
read at the head of the command FIFO starts only when the read data FIFO has
room, so the write FIFO then drains only after the core side has taken read
beats. The port therefore stays live only because both clients take read
data in every cycle out of reset and never make it wait for a command or a
write beat to be accepted (Chip-to-chip link interface, section Memory port).
In the memory-path unit bench the write data FIFO peaks at 570 beats and the
command FIFO at 1 entry. The command FIFO can hold at most 15 entries, 8
reads and 7 passed writes, so a last beat never finds it full.

This changes the outcome where a local DMA access and a peer's access meet on
one SDRAM address (Chip-to-chip link interface, section Requests that meet).
The target's own order is unchanged, which is the only memory order that the
message model checks (section Protocol models), so the model was not rerun.

Buffers
~~~~~~~

The frame buffers and the read-reply buffer hold 72-bit words, 64 data and 8
SECDED bits (Hamming 72,64). Single-bit errors are corrected and counted. A
double-bit error is counted and never passed on as good data. In a payload
word of the TX frame buffer or the read-reply buffer it aborts the frame, and
in the RX frame buffer it ends the command with TARGET_ERROR at the target or
with an error at the initiator (see Aborted frames). The ECC counters add one
for every buffer that reports in a cycle.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Most in use
     - Reason
   * - RX frame buffer
     - 9216 x 72, 18 slots of 512 words
     - 17
     - 8 peer writes, 8 replies to our reads, and the reply streaming out
       whose tag was freed when its header was taken
   * - RX header queues
     - 16 headers for requests, 16 for responses
     - 9 each
     - the peer's 8 memory requests and 1 control request, and the responses
       to our 8 memory requests and 1 control request
   * - Target request queue
     - 9
     - 9
     - the peer's 8 memory requests and 1 control request
   * - TX frame buffer
     - 4608 x 72, 9 slots of 512 words
     - 9
     - 8 write frames with their tags, waiting for the framer or being sent,
       and 1 being staged
   * - Read-reply buffer
     - 4096 x 72, 8 slots of 512 words
     - 8
     - the peer's 8 reads
   * - RX lane FIFO
     - 512 x 72 per lane
     - about 100
     - a held marker is discarded above 96 entries, and a bonded lane holds
       at most the skew plus the crossing delay
   * - TX lane FIFO
     - 512 x 72 per lane
     - 8
     - fill limit

The RX frame buffer bound follows from the tags. A peer write holds its slot
only until the target has read it, which is before the acknowledge that frees
the peer's tag, so peer writes hold at most 8 slots. A reply holds its slot
until the initiator has read it, but its tag is free as soon as its header is
taken. A read that takes the tag again at once can have its own reply's
header beat arrive about 7.5 us later (request trip 1.8 us, SDRAM read
3.6 us, reply trip 1.8 us, no release wait), while the earlier reply still
streams out, which takes at least 10.24 us. Only one reply streams at a time,
so replies hold at most 9 slots and 17 slots can be in use.

The 18th slot is a margin. When the link drops, the framer drops every frame
that no consumer has taken, waiting replies included, and at most one frame
for each consumer still streams out. Such a frame drains in 10.5 us, long
before a relock can deliver a frame of the new generation.

The TX frame buffer holds a write's payload from its staging until the framer
has read the last word, which is before the response that frees the write's
tag, so at most 8 slots hold tagged frames and one more is staged. The header
queue size of 16 per consumer is our decision. It leaves room for 7 more
headers in each queue, which only frames beyond the outstanding limits could
use.

TX lane FIFO
~~~~~~~~~~~~

The fill limit keeps at most 8 entries in each TX lane FIFO, so a block waits
at most 8 x 165 ns = 1.3 us there, plus a few cycles of pointer crossing. The
write-side level over-counts by at most one entry because the read pointer
crosses in under one block time. The scheduler refills a row in 160 ns, faster
than the 165 ns a lane takes to drain one, so the level stays between 6 and 8
in steady state and the FIFO holds about 1 us of blocks. The scheduler must
therefore never stall for more than about 0.9 us, which IDLE fill ensures.


Trace capture
-------------

The trace unit sits in the core and watches the bonded receive stream (the
bond unit's output to the framer), the transmit stream from the framer to the
row scheduler, the lane states and ``rx_bonded``, ``tx_up`` and ``link_up``.
It keeps its own 32-bit count of core cycles. Its buffer is 8192 x 72 (64
bits and 8 SECDED bits, 32 block RAMs), behind the dual-port SRAM wrapper, and
is read through the register bus in the core domain.

Every input is registered once on entry, because the watched signals come
from units across the die. Detected events go into one queue of 4 elements
for each direction (a block or a whole header) and one register for the
state entry. A writer takes one entry a cycle, in this order:

- a waiting state entry,
- a waiting lost entry,
- the two directions in turn, one element at a time, so both halves of a
  header leave together unless one of the above comes between.

The state register never overflows, because the writer serves it in the next
cycle. A direction whose queue is full drops the new element, and the drop
is reported in a lost entry and the LOST register. An event is written three
cycles after it is seen, when nothing waits ahead of it.

The writer takes one entry a cycle, so bursts fit but steady short frames in
both directions do not. A 4 KB frame costs 4 entries (START, two header
halves, END) per 515 blocks in each direction, far below the writer's rate. A
stream of 3-block control or acknowledge frames in both directions at one
block per cycle asks for 8 entries every 3 cycles, and the queues then drop
elements. A full buffer of 8192 entries spans at least 164 us of core time.
With 4 KB frames in both directions it takes 8 entries every 10.6 us and
spans about 11 ms.

We decided that the trace is read through the register bus and not through a
host-domain read port, so the unit is a single-clock block and the buffer
needs no crossing. A full readout is 16,384 register reads of 8 USB bytes
each, 128 KB, about 3.3 ms at 40 MB/s when the host sends its commands in
bulk.

The register port returns its response exactly one cycle after the strobe.
The read port of the buffer follows the next value of READ_ADDR in every
cycle, and the decoded entry is registered before the response, because the
SECDED decoder after the block RAM output is the unit's longest path. A
strobe therefore needs the cycle before it free of another strobe, which the
register bank guarantees because it issues one request at a time.

The buffer is read with single-bit correction. Corrected and uncorrectable
entries are counted in TRACE_ECC_STATUS and pulse the ECC counters of the
register bank. An uncorrectable entry is still returned as read.

On a core reset the unit clears its registers and queues and restarts its
cycle count. A capture ends at once. Elements still queued when a capture
ends by stop or by the post count are discarded without a drop count.


SDRAM part figures
------------------

The SDRAM is four x16 512 Mb devices (8192 rows, 1024 columns, 4 banks),
256 MB on a 64-bit bus. The figures below are assumed, typical of a part of
this size rated for 166 MHz at CL3. The controller's cycle counts hold at the
143.0 MHz constraint (6.993 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
     - Cycles
   * - CAS latency
     - CL3, rated 166 MHz
     - 3
   * - Clock
     - tCK at least 6 ns (166 MHz), run at 142.857 MHz, constrained at
       143.0 MHz
     - 7.0 ns, 6.993 ns
   * - tRCD
     - 18 ns
     - 3
   * - tRP
     - 18 ns
     - 3
   * - tRC
     - 60 ns
     - 9
   * - tRAS
     - 42 ns
     - 7
   * - tRRD
     - 12 ns
     - not needed, one row is open at a time
   * - tWR
     - 12 ns
     - 2
   * - tRFC
     - 66 ns
     - 10
   * - tMRD
     - 2 cycles
     - 2
   * - Refresh
     - 8192 per 64 ms, 7.8125 us apart
     - every 1100 (7.7 us)
   * - Power-up wait
     - 200 us, then precharge all, 8 refreshes, mode register
     - 28,600
   * - Later initialization
     - 8 cycles with CKE high, then precharge all, 8 refreshes, mode register
     - 93
   * - Mode register
     - burst length 1, sequential, CL3, programmed write burst
     - 0x030

Word address ``addr[24:0]`` maps to column ``addr[9:0]``, bank ``addr[11:10]``
and row ``addr[24:12]``. A 4 KB request is 512 words inside one 1024-word row,
so it never needs a second activate. All writes are whole 64-bit words, so we
decided that DQM stays low after initialization (it is high during it). A flag
that only configuration clears records the first completed initialization and
selects the short one with CKE high after it. The sequencer and ``init_done``
have no configuration value, so the flag takes an initialization only once an
sdram reset has acted, and the first initialization has its 200 us wait from
any start. We decided that ``mem_active`` rises only after initialization,
about 200 us after the first sdram reset ends and under 1 us after a later one,
and that the controller executes commands one at a time in the order it
accepts them. A refresh that falls due during a
command waits for its end, so one gap can reach about 11 us (1100 cycles and a
4 KB command), while the count of owed refreshes keeps the average at one every
1100 cycles, 8192 in 63 ms. Up to 7 can be owed.

First initialization
~~~~~~~~~~~~~~~~~~~~

The board's memory engine holds the subsystem's ``mem_active`` high through the
first initialization after configuration and passes no command meanwhile, so a
peer request that meets it waits instead of ending with TARGET_ERROR. The wait
has one deadline, 400 us (20,000 core cycles) after power-on ends, which is
where the first initialization starts. At the deadline the engine stops
holding ``mem_active``, and the subsystem and the engine see the bridge's own
value from then on. When the SDRAM is initialized by then, nothing changes. When
it is not, ``mem_active`` falls, and the existing rules end every waiting and
later memory access at once:

- the target answers each queued memory request with TARGET_ERROR,
- the initiator ends a reply write or a write staging with an error, so the
  channel ends with done and error,
- the memory engine ends its operation with cause 3.

The link stays up and no tag times out. An SDRAM that leaves reset after the
deadline still runs the first initialization with its 200 us wait, because
only a completed initialization sets the configuration flag, and
``mem_active`` rises at its end. Requests during that initialization end with
an error, as after any later sdram reset.

The count runs in the core domain from the fall of ``por``. A core reset
does not restart it. The bridge's ``mem_active`` has no defined value before
the resets act, so the hold ends only after ``por`` has been asserted and has
fallen. Power-on from the reset pin restarts it, as it restarts
the initialization, but only while the first initialization is still pending.

We chose one deadline from the start of the initialization over a bound per
request, because the target serves one request at a time and per-request
bounds add up behind each other. The margins are as follows:

- The first initialization ends 200.8 us after ``rst_sdram`` is released
  (28,600 cycles of power-up wait and 85 for the precharge, refreshes and
  mode register), and ``mem_active`` follows a few cycles later. That release
  follows the end of power-on by a few cycles when PLL1 is locked, so the
  deadline leaves about 199 us for a PLL1 that locks late.
- No peer request reaches the target before our link is up, and the link
  needs the core out of power-on, so a peer tag waits at most 400 us for the
  deadline. The target then drains each queued write's payload at one beat a
  cycle (10.24 us for 4 KB) and answers the 7 queued memory requests within
  about 72 us. With the trip back and release gating, a peer tag ends at most
  about 500 us after it was allocated, half the 1 ms response timeout.
- In a late start the peer's first requests wait for an initialization that
  ends about 201 us after power-on, so they complete without error.


Protocol models
---------------

The ordering, tag and loss rules are model-checked in Murphi with two models.
The message model covers both sides' initiators, targets and TX arbiters with
lane loss, dropped frames, core resets, timeouts and pattern mode on each
direction. The tag-pipeline model follows the initiator's tag table and its
write staging cycle by cycle. Their findings, and the points that their
writer had to decide, are listed below.

Both models run with ``make model`` (rumur), each run limited to five
minutes. The message model follows each frame to its END or ABORT, or to
neither when a fall of ``link_up`` cuts it, and keeps per side whether the RX
framer holds a frame open. It asserts that no START reaches a framer holding
a frame open. Its tags are values of the header field. Two memory tags stand
for the eight, the control tag is a value of its own, and one more value
stands for the unused tags 9 to 15. A bit error in a response's tag field may
turn it into that value, and the initiator must discard the response, which
then ends its command by the timeout like a dropped frame.

The tag-pipeline model has two memory tags standing for the eight, three TX
frame buffer slots standing for the nine, the staging engine, two DMA
channels and two generation changes. Channel 0 writes and channel 1 reads or
writes, so a read waiting for a tag meets a write that can stage, and two
writes meet at the engine. Two memory tags are the smallest pool in which the
lookup and the commit stage allocate different tags in consecutive cycles and
in which every tag is held while a staged frame and a read both wait. The
slots keep the design's rule of one more than the memory tags. The model runs
twice. The staging run has one timeout and no control requests. The timer
run has the control registers as a third requester, two timeouts and read
frames only, which is the scope of the model before write staging. With
three memory tags the timer run took 301 s (2,288,608 states), over the
limit, and we did not try three in the staging run.

The figures below are from ``make model`` on 2026-12-23, one run at a time on
three threads of a shared machine (rumur 2025.02.02).

.. list-table::
   :header-rows: 1

   * - Model and run
     - States
     - Time
   * - Message model, one fault
     - 1,115,738
     - 126 s
   * - Message model, pattern mode on both sides, no fault
     - 716,294
     - 85 s
   * - Message model, pattern mode on side A, one fault
     - 1,010,799
     - 116 s
   * - Tag pipeline, write staging and the pick
     - 2,214,588
     - 160 s
   * - Tag pipeline, timers and the control tag
     - 219,616
     - 15 s

Fourteen planted faults, one at a time, are each caught. Six of them are in
the write staging step and the pick, and they are the six findings of that
step below. What the models leave out is listed in the models' own notes in
``model/``.

Findings
~~~~~~~~

Each finding is now a rule of this specification. The findings up to
``pattern_peer_fall_closes_frame`` are cases under ``tests/cases/protocol/``.
The six of the write staging step are not yet cases there, and their event
sequences are given in the tag-pipeline model's notes.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Rule
   * - ``old_requests_after_relink``
     - target queue overflow in the message model
     - The target takes a request only when it can queue it.
   * - ``lost_request_times_out``
     - a tag that never became free after a dropped frame
     - Every busy tag has a running timer from allocation.
   * - ``request_while_link_down_dropped``
     - repeated timeouts and re-inits at link bring-up
     - The target drops requests released while its own link is down, and
       the row scheduler sends two whole rows carrying a new receive bond
       before the first frame, so the peer has seen eight agreeing blocks.
   * - ``stale_reply_after_link_down``
     - planted fault, no generation check
     - Responses are matched by tag and generation.
   * - ``retired_tag_after_timeout``
     - planted fault, tag freed at timeout
     - A timed-out tag stays retired until the generation advances.
   * - ``request_waits_one_response``
     - planted fault, responses first
     - The TX arbiter alternates at frame boundaries.
   * - ``back_to_back_issue_distinct_tags``
     - planted fault, no bypass
     - The tag lookup reads the table with the commit write bypassed in.
   * - ``allocation_squashed_by_link_down``
     - planted fault, no squash
     - A generation change squashes both pipeline stages.
   * - ``pattern_request_cuts_frame_without_beats``
     - message model, a READ request cut by the link-up fall of a pattern
       request
     - The ABORT that closes a cut frame without data beats is a malformed
       frame at the peer, and no command waits on it.
   * - ``pattern_flag_drops_peer_link``
     - planted fault, the peer keeps ``link_up`` at the flag
     - The peer's ``link_up`` falls at the flagged marker row, so its
       commands end with an error, never by timeout.
   * - ``pattern_request_cleared_before_marker``
     - planted fault, request not held
     - A request that was set sends at least one flagged marker row, even
       if it is cleared at once.
   * - ``pattern_peer_fall_closes_frame``
     - planted fault, ABORT only at the side's own pattern request
     - A frame cut by any fall of ``link_up``, the peer's flagged marker row
       included, is closed with ABORT in the next row.
   * - ``write_tag_after_staging``
     - planted fault, the tag taken with the slot at issue
     - A write frame holds a tag only from its posted header on. Memory unit
       test ``write_tag_after_staging``.
   * - ``write_passes_waiting_read``
     - planted fault, the pick waits on a read without a tag
     - The pick passes over channels that cannot act, so a read waiting
       for a tag never holds back another channel's staging. Memory unit
       test ``pick_skips_blocked_channels``.
   * - ``staged_frame_ahead_of_read``
     - planted fault, issue ahead of the staged frame's tag
     - A staged frame takes a freed tag ahead of a waiting read. Memory
       unit test ``staged_write_wins_tag``, which has every tag held when
       the two meet.
   * - ``link_loss_as_staging_ends``
     - planted fault, no generation check on the staged frame's tag
       request
     - A frame of an old generation takes no tag, and its channel ends
       once with an error. Memory unit test ``link_loss_as_staging_ends``.
   * - ``posted_slot_returns_at_link_loss``
     - planted fault, posted slots kept at a generation change
     - A generation change returns the slot of every header still in the
       post queue. Memory unit test ``posted_slot_returns_at_link_loss``.
   * - ``second_write_waits_for_engine``
     - planted fault, a staging grant in the commit stage not seen
     - A write channel is not picked while another write's grant is in the
       commit stage, because the engine is still idle there. Memory unit
       test ``second_write_waits_for_engine``.

Decisions
~~~~~~~~~

To write the models we had to decide these points, and the RTL follows them:

- The target executes a request as it arrives, so arrival order is
  execution order.
- A pattern request counts as taken when the host sets it, because
  ``link_up`` falls at once, so a flagged marker row must follow even if the
  request is cleared before the next marker row. A core reset clears it.
- A command whose frames were dropped at a pattern request ends when the
  flagged marker row reaches the peer, within 18 us, which is far inside any
  timeout above the 198 us round trip.
- The frame that the flagged marker row releases but no consumer has yet
  taken may be dropped at the fall of ``link_up``.
- A bond that forms in pattern mode takes the peer's mode from the marker
  row that forms it.
- A core reset restarts both directions at once, and the generation advances
  when it ends.
- An aborted write may or may not have reached the SDRAM. Its error status
  means the outcome at the target is unknown.
- The initiator's tag pipeline has two stages. Lookup takes one event a
  cycle in the order response, release of a failed write frame, lowest
  expired timer, a staged frame's tag, issue. A grant masks its channel
  until the allocation is committed, and a commit to a tag wins over setting
  its expired flag in the same cycle.
- The pick is round-robin over the channels that can act in this cycle, a
  write channel when a TX frame buffer slot is free and the engine is idle
  with no staging grant in the commit stage, and a read channel when a
  memory tag is free. The pointer moves past the channel served.
- A frame whose staging meets a generation change keeps its slot until the
  engine has drained its read, and no write is picked until then. A frame
  waiting for its tag when the generation changes leaves the engine in the
  next cycle without a tag.
- A response whose tag field holds a value above the control tag is
  discarded and counted as stale, like any response that does not match.
