Design review
=============

The plan behind the Chip-to-chip link architecture was reviewed against the
requirements before design work started. The review worked concrete cases
through the plan, recomputed its budgets, and kept only faults that it could
show with a failing case. Rows 1 to 9 are those faults. Rows 10 to 16 are
further failing cases, settled in the specification or the RTL in the same
way. Row 17 is a later change to the plan's memories (Chip-to-chip link
architecture, section Units and memories). Rows 18 to 24 are faults of the
RTL found later and fixed there, and rows 25 and 26 came from a review of the
write hold of the speed bridge. Rows 27 to 31 came from a review of the
payload checker's plan before its design work, and rows 32 to 36 are faults
that its design, its tests and the four-state run found. Rows 37 to 46 came
from a review of the release 1.2 plan (receive delay control, eye scan and
routing with the checker) before its design work. Rows 47 to 52 came from a
review of the release 1.3 plan (memory engine, host program and its
transport, looped board, a board configured while its peer runs) before its
design work. Rows 53 to 59 came from a review of the release 1.4 plan (the
rate in every phase, CI time and robustness) before its design work, and row
59 is a fault of the channel pick that the same review found. Rows 60 to 65
are later faults of the board logic's power-up state, the host bridge's
command parser, the SDRAM pad registers and the register bank, fixed in the
RTL and the flow. Every fix below is in the Chip-to-chip link architecture,
the specification, the interface, the flow or the RTL.

The review recomputed and found sound the link rates (3.103, 3.055 and
3.019 Gb/s), the 3% core slack at +-100 ppm, the SDRAM demand against its peak,
the LUT and block RAM totals, the pins per bank and the true-LVDS pairs, the
receive clock path from PCLKT7, the 3-bit marker sequence count against 32
blocks of skew, the rejection of a square wave, and the trace readout time.

Top-level tests live in ``tests/top/`` and unit tests in
``tests/unit/<unit>/``, each suite run by its ``run.sh``. A unit case is named
below as file and case. Every top-level test named below as passing passed in
the release 1.0 run of commit f4f0950 on Verilator 5.046: the full-length rate
tests in its rate step and every other top-level test in its coverage step,
except ``top_lane_loss``, whose lock-loss expectation was corrected afterwards
and which passes on the same case on commit 1d3cf5a.
Each run joins two full images through the lane model, and the reference model
checks every capture in both directions. Every top-level test also carries the
bound design probes (the TX lane FIFO fill limit and a write into any full
crossing FIFO) and the SDRAM and USB models' own checks, and a test passes only
with none of them firing. Place and route is the four-seed run of the release (run
record Release 1.0). Every unit case named in rows 1 to 36
passes on the present RTL. A unit test covers its unit alone and does not
replace the top-level test beside it. The tests and runs of rows 37 to 46 are
those that release 1.2 must pass. Apart from the checker's unit suite in
row 45, no run of them is recorded here yet.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 1
     - With strict priority for responses, a side that streams replies to the
       peer's reads never sends its own read requests or register reads, and
       they time out at 1 ms. Two sides reading each other end at about
       3.0 Gb/s one way and 0 the other.
     - serious
     - The TX arbiter alternates at frame boundaries, so a waiting request
       goes after the current response frame.
     - ``top_both_read`` has both sides read each other at full length, each
       direction to reach at least 2.9 Gb/s, and a register read during a long
       peer read to complete well inside the timeout. ``top_both_read`` in the release run of commit
       f4f0950 carried 3.020 and 3.021 Gb/s each way in the window and 2.993
       and 2.994 Gb/s from the first go to the last done, and the peer
       register read took 85.2 us. The
       message model's invariant that a waiting request is passed over by one
       response at most, and its liveness of waiting requests.
       ``tests/unit/frame/tb_framer.sv``, case ``arbiter``: with request and
       response frames both waiting, every frame boundary alternates the
       source. Case ``rate``: the framer offers a block every cycle.
   * - 2
     - The row scheduler is 3% faster than the lanes and nothing bounds the TX
       lane FIFOs, so each sits full at 512 entries and every block waits
       86 us. A 4 KB write round trip grows to about 200 us, writes peak at
       2.6 Gb/s, and after a relock the first frame waits behind 86 us of IDLE.
     - serious
     - A row is written only while every TX lane FIFO holds fewer than 8
       entries, so a block waits at most 1.3 us.
     - The fill-limit probe (at most 8 entries in every TX lane FIFO) is
       bound into every top-level test and held in each passing test named
       here. ``top_rate_write`` and ``top_rate_read`` measure the full-length
       write and read rates at 32 blocks of skew and compare every byte that
       arrived. In the release run of commit f4f0950 writes reached 3.009 and 3.020 Gb/s in
       the window and 2.935 Gb/s or more end to end, reads 3.020 and
       3.021 Gb/s and 2.993 Gb/s or more, and the fill limit held (largest
       TX lane FIFO level 8). ``top_relock_budget`` delivered the
       first payload at most 88.0 us after the clock returned (row 3).
       ``tests/unit/link/tb_row_scheduler.sv`` asserts the fill
       limit on every row. Cases ``line_rate_no_underrun`` and
       ``one_block_per_cycle`` show that the limit still lets the framer run
       at line rate with no lane running dry, and
       ``injected_level_error_is_caught`` shows the assertion failing on an
       under-reported level.
   * - 3
     - The relock budget stopped at our own receive bond. The bond state's trip
       back in the next marker (10.6 us), its skew (5.3 us) and the first
       frame's skew gave 96 to 102 us, and the 250-block header lock was an
       average, not a bound.
     - serious
     - Header lock tests all 66 offsets at once (100 blocks at most). The bond
       forms on the row that qualifies the last lane, and IDLE carries the
       bond state. The budget runs to the first delivered frame and, with
       release gating, comes to 81.6 us against 100 us.
     - ``top_relock_budget`` passed. The peer's clock was stopped and restored
       three times at 32 blocks of skew, with random bit offsets on every
       lane, and the first payload was delivered 82.2, 86.9 and 88.0 us after
       the clock returned, against 100 us. ``top_lane_counter_stale`` saw the
       link relock 25 to 27 us after the clock returned, with no host access.
       A lane loss with the clock present is not yet measured at top level.
       ``tests/unit/pcs/tb_pcs_loopback.sv``,
       scenario ``clean`` at bit offsets 0 to 7, 29, 66, 97 and 131: lock
       within 100 blocks and the exact block stream after it.
       ``tests/unit/link/tb_bond.sv``, cases ``reversed_skew_0_32`` and
       ``random_perm_<n>_skew_lock``: the bond forms on the first row that
       all eight qualified markers reach, at up to 32 blocks of skew.
       ``tests/unit/link/tb_activity_monitor.sv``: loss and return each seen
       within 2 us, and the lane reset held 1 us after the return. The
       monitor and the board's receive restart are only tested apart, the
       board's lane loopback in ``tests/unit/board/tb_lane_loop.sv`` driving
       the reset request by hand.
   * - 4
     - A timeout or a reset frees tags without advancing the generation. With
       the target's sdram domain held in reset for 2 ms, reads time out, are
       reissued with the same tags, and the old replies complete the new reads
       with another address's data and a good status. A core reset alone
       restarts the tags and meets replies that the peer still holds.
     - serious
     - A timeout starts a link re-init, and its tag stays retired until the
       generation advances. The generation advances when any core reset ends
       and is cleared only at power-on. On leaving the bonded state the target
       drops its queue, its read-reply buffer and its unsent frames. The target
       also answers memory requests with TARGET_ERROR while its memory port is
       inactive.
     - The message model with timeouts and resets. ``top_reset_core``
       passed: a core reset alone in mid-traffic, after which the peer drops
       and re-forms its bond, outstanding commands end with an error and later
       transfers are exact. ``top_reset_sdram`` passed with a short sdram
       reset under the peer's writes (row 15). ``top_sdram_hold`` passed: with
       B's sdram domain held in reset, a read from A ended with an error, and
       reads issued after the release returned B's data, never a late reply.
       The target answers TARGET_ERROR at once while its memory port is
       inactive, so the read no longer waits for the timeout, and the hold
       is 50 us, inside the parts' refresh limit, rather than the 2 ms of the
       case as stated. ``top_timeout``, a response lost to a corrupted frame timing out
       and its late copy discarded, is not yet written.
   * - 5
     - A 4 KB frame needs 513 words, so a 4096-word RX frame buffer held 7
       frames while 16 peer writes and 16 replies could be in flight. With the
       target's sdram domain in reset under full write traffic the buffer
       filled in 76 us, and frames were lost or the lane FIFOs overflowed.
     - serious
     - A pool of 7 memory requests of up to 4 KB plus 1 control request per
       image. The RX frame buffer is 8192 x 72 (16 slots), 16 block RAMs over
       the estimate.
     - ``top_reset_sdram`` passed. The target's sdram domain was reset while
       the peer wrote 4 KB frames on four channels. Every write ended, those
       not fully committed with an error, and the overflow probe on every lane
       FIFO and crossing FIFO stayed silent. The test does not check the
       dropped-frame counter, so a frame dropped for want of an RX frame buffer
       slot would show only as an error. ``tests/unit/frame/tb_framer.sv``,
       case ``slots``: 16 held 4 KB frames fill every slot, a 17th is dropped
       and counted, and a header-only frame still fits. Case ``gating``: 16
       full frames are held at once again after a link loss.
   * - 6
     - Edge clocks accept only their own side's PLLs, and the forwarded clock
       already uses the left-to-right bridge. PLL0 could reach only one side's
       TX edge clock, the other side went over general routing, four TX lanes
       arrived at an arbitrary phase within the 2.5 ns bit, and the bond never
       formed.
     - serious
     - PLL0 sits in the upper-right corner and drives bank 2 directly and bank
       7 through ``ECLKBRIDGECS0``. The forwarded clock crosses on
       ``ECLKBRIDGECS1``. Each side's CLKDIVF is its own domain.
     - The place and route on seeds 1 to 4 met every clock on each seed,
       reported no edge clock on general routing, placed every clocking
       primitive on the site of the clock plan, and bounded every clock
       crossing in the routed delays. The specification's clock plan lists
       every edge clock, bridge and divider with its site. The LVDS lane
       budget of the External interface timing, with the bridge delay and
       DELAYF, its figures marked as assumed. ``tests/unit/board/run.sh``,
       case ``eclk_dedicated``: place and route of the board logic with
       stand-in units reports no edge clock on general routing, and case
       ``report_fabric_eclk`` shows the report check failing on a log that
       has one. Cases ``sim_verilator`` and ``sim_icarus``: eight lanes
       looped through the primitive models arrive bit-exact on both sides.
   * - 7
     - A crossing FIFO reset on one side left the other pointer stale. A core
       reset with a TX lane FIFO at write 340 and read 300 made the lane side
       see 724 entries and replay 684 old blocks in aligned rows, and the peer
       re-executed old writes over newer acknowledged data.
     - serious
     - Every crossing FIFO is reset as one unit. A reset on either side clears
       both pointers, and neither side accepts a transfer until both have
       seen it.
     - ``top_reset_<domain>`` for each of ``tx_left``, ``tx_right``,
       ``rx_left``, ``rx_right``, ``core``, ``sdram`` and ``host`` passed,
       each domain reset alone in mid-traffic with the reference model finding
       no replayed or duplicated frame. After each lane or core reset the peer
       dropped and re-formed its bond, outstanding commands ended with an
       error, later transfers were exact, and register accesses queued across
       the end of the reset were served. The first access after the sdram
       reset worked, and after a host reset during a register read the next
       read returned its own value. ``tests/unit/pcs/tb_async_fifo.sv`` resets
       either side of the FIFO in mid-traffic at four clock ratios and three
       depths, and checks that no entry is replayed or lost.
       ``tests/unit/link/tb_row_scheduler.sv``, cases
       ``restart_on_core_reset`` and ``restart_on_lane_domain_reset``: the
       lanes restart together on new marker rows. The first-cycle access is
       checked at unit level in ``tests/unit/memhost/tb_regbank.sv`` and
       ``tb_arbiter.sv`` (a request taken in the first cycle after reset) and
       in ``tests/unit/trace/tb_trace.sv``, case ``reset``.
   * - 8
     - A lane held at a fixed level for 12 blocks in mid-frame, with no marker
       in that window, gives 12 invalid headers. That is fewer than the 16 in
       64 that end lock, and no marker is missed, so the frame completed with
       104 wrong bytes and a good status.
     - serious
     - An invalid header inside a frame makes it malformed, so it is dropped
       and counted. 4 invalid headers in a row on a bonded lane are a lane
       loss.
     - ``top_lane_hold12`` passed. A lane was held for 12 blocks inside a
       frame, and all 12 attempts ended with an error, with no wrong data
       reported good.
       ``tests/unit/frame/tb_framer.sv``, case ``malformed``: an invalid
       header inside a frame makes it malformed. ``tests/unit/link/tb_bond.sv``,
       cases ``four_sync_bad_drop`` and ``three_sync_bad_keep_bond``, and
       ``tests/unit/pcs/tb_pcs_loopback.sv``, cases
       ``four_bad_headers_unqualify`` and ``three_bad_headers_stay_qualified``:
       4 invalid headers in a row end the bond and the lane, 3 do not.
   * - 9
     - 143.0 MHz cannot be made from 25 MHz, since it needs a 1 MHz phase
       detector input below the PLL's floor, and it is over the 7.0 ns CL3
       limit of a 143 MHz part.
     - minor
     - PLL1 makes 142.857 MHz (x 40/7), the constraint stays at 143.0 MHz, and
       the SDRAM parts are rated for 166 MHz at CL3.
     - The place and route met the 143.0 MHz constraint on seeds 1 to 4, at
       157.46 to 174.09 MHz. Hold was not judged in those runs. The seed check
       now fails a seed on any hold violation that nextpnr reports, and the
       image has yet to be run with it. ``top_dma_4k`` and every other passing
       top-level test ran with 0 timing errors from the SDRAM models. The SDRAM budget of the
       External interface timing, with the part figures marked as assumed.
       ``tests/unit/memhost/tb_sdram.sv``, check ``SDRAM model timing checks``:
       the controller keeps every assumed part figure at the 143.0 MHz period,
       and a build with tRCD one cycle short is caught.
   * - 10
     - A lane that fails to a toggling input (every header 01) in mid-frame
       passes garbage with valid headers until its missing marker, up to 64
       rows later. The frame completes with wrong data and a good status.
     - serious
     - A complete frame is delivered only after the next marker row has
       proved all eight lanes (release gating). It costs up to 10.6 us per
       frame, and 2.9 Gb/s and the 100 us relock still hold.
     - ``top_lane_toggle`` passed. Lane 3 was switched to a toggling input
       (0101) in mid-frame, complete frames with a toggled block were held and
       dropped at the next marker row, no wrong data was reported good, and the
       remote memory was unchanged. ``tests/unit/frame/tb_framer.sv``, case
       ``gating``: no frame leaves before the next marker row, a frame ending
       after it waits for the one after, and a link loss drops held and partial
       frames.
   * - 11
     - A reset of the sdram or host domain alone clears the crossing FIFOs but
       not the transaction on the running side. The core then waits for beats
       that never come, or a late register response reaches the next host
       access.
     - serious
     - The running side aborts its transaction when the crossing goes
       inactive. The command ends with an error, and the remaining beats and
       any late response are discarded.
     - ``top_reset_sdram`` and ``top_reset_host`` passed. Writes cut by the
       sdram reset ended with an error and later writes were exact. The host
       reset, forced in the hierarchy during a register read, left the late
       response out of the next read, which returned its own value.
       ``tests/unit/memhost/tb_sdram.sv``,
       checks ``sdram reset in a write burst: later data exact``, ``sdram
       reset: no response for the aborted write`` and ``resets at random
       points leave nothing stale``: an aborted command leaves no beat or
       response behind. ``tb_host.sv``, checks ``host reset: late response
       discarded`` and ``core held in reset: NAK, no hang``.
       ``tb_arbiter.sv``, check ``routing queues dropped``.
   * - 12
     - One bit error in an IDLE's bond bit made one side think that its
       transmit direction was lost. It ended its commands, reused their tags
       while the peer still held the requests, and overflowed the peer's
       request queue.
     - serious
     - IDLE carries the bond bit with its complement, and the peer bond state
       changes only after 8 consecutive agreeing IDLE or MARKER blocks. A real
       loss is still seen within 7.3 us.
     - ``top_idle_bit_error`` passed. 8 single bit flips of the bond bit in
       IDLE blocks left the link up, ended no command with an error and left
       the peer-bond change counter unchanged. ``tests/unit/link/tb_bond.sv``,
       case ``idle_bond_bit_flip_ignored``: flipped bond bits, alone or with
       their complement, never change ``tx_up``. Case ``peer_bond_falls``:
       a real change is followed.
   * - 13
     - A reset of one TX lane domain alone restarted only its half, which then
       sent on different marker rows from the other half, so the peer could
       never bond.
     - serious
     - A reset of either TX lane domain restarts all eight TX lanes together.
     - ``top_reset_tx_left`` and ``top_reset_tx_right`` passed, the peer's
       bond forming again after each reset. ``top_reset_tx_left`` also counts
       exactly one TX restart for the reset and sees the bond back within
       100 us. ``tests/unit/link/tb_link_loop.sv``,
       case ``loop_tx_domain_reset_recovers``: a reset of one TX lane domain
       gives one joint restart, and the bond reforms through the lane
       FIFOs.
   * - 14
     - A register read of a lane counter while the peer's clock is stopped
       waited for a handshake that never completed, so the register bus hung
       for both the host and the peer.
     - serious
     - Lane counter reads are answered from the last completed snapshot with a
       stale flag. A clock loss or a lane reset aborts the handshake, which
       restarts when the lane runs again.
     - ``top_lane_counter_stale`` passed. With the peer's clock stopped, host
       reads of the lane counters completed in about 0.6 us with the stale flag
       set. After the clock returned the flag cleared. Reads by the peer are
       not yet tested at top level. ``tests/unit/pcs/tb_snapshot.sv``,
       cases ``source_clock_stopped`` and ``source_reset``: the copy is kept
       with the stale flag set and refreshed when the source runs again.
       ``tests/unit/memhost/tb_regbank.sv``, check ``lane read does not
       wait``.
   * - 15
     - A reset of the sdram domain alone repeated the 200 us power-up wait with
       CKE low. The parts went without refresh for about 200 us and lost their
       contents.
     - serious
     - Only the first initialization after configuration waits 200 us. A
       later reset restarts at the precharge with CKE kept high, so refresh
       stops only for the reset itself.
     - ``top_reset_sdram`` passed. The sdram domain was reset under the
       peer's 4 KB writes. Writes not fully committed ended with an error,
       later writes were exact, the first access after the reset worked, and
       the bond was never lost. The SDRAM model flags CKE low after
       initialization and saw none. It does not model retention, so the
       survival of the contents rests on the short refresh gap and is not
       tested.
   * - 16
     - A TX lane reset shorter than one block could leave a TX PCS believing
       that it was still started. It then found its FIFO empty, reported an
       underrun and restarted all lanes again without end.
     - serious
     - The started flag clears on any cycle in which the FIFO is inactive.
     - ``top_reset_tx_left`` passed. One reset of a ``tx_lane_left`` domain
       in mid-traffic gave exactly one TX restart, the peer's bond formed
       again within 100 us, writes outstanding at the link loss ended with an
       error and later writes were exact.
   * - 17
     - Trace readout moved from a dual-clock trace RAM read in the host
       domain to the register bus in the core domain. This removes the trace
       crossing of the plan (Chip-to-chip link architecture, section Units
       and memories) and changes the readout time.
     - minor
     - The host reads the trace through the register map. The trace unit is
       a single-clock block, and a full readout takes about 3.3 ms.
     - ``tests/unit/trace/run.sh``, 21 cases passing: captures with every
       trigger, wrap, dense traffic with drops, ECC and reset, each read back
       through the register port and checked against a model. A planted model
       error and an unknown input in the four-state run are caught.
   * - 18
     - A double-bit error in the read-reply buffer, found after the reply
       header had left, was only counted. The bad beat went out as read, so
       the peer's read ended good with wrong data in its local memory.
     - serious
     - The target marks the beat, and framer TX sends ABORT (END with an
       all-ones body) in its place and drops the rest of the payload. The
       peer's framer RX delivers an aborted reply as TARGET_ERROR without
       beats, so the read ends with an error after one round trip and
       writes nothing.
     - ``top_reply_ecc`` passed on commit 47f3814. Two bits of one of B's
       reply buffer words were flipped once the header had left. A's read
       ended with an error 28.2 us after it was started, its local buffer
       unchanged, with one uncorrectable word counted at B and no timeout or
       malformed frame at A. A later read of the same 4 KB was exact, and the
       reference model decoded the aborted reply bit-exact up to the bad
       beat.
       ``tests/unit/mem/tb_path.sv``, case ``reply_ecc``: through the real
       framers the read ends with an error in about 950 cycles with no
       timeout and no malformed frame, and a later read is exact. Without
       the abort it ended good with its local range overwritten.
       ``tests/unit/mem/tb_mem.sv``, case ``reply_ecc``.
       ``tests/unit/frame/tb_framer.sv``, case ``abort`` (34 of 300 replies
       aborted at random points, all delivered as TARGET_ERROR) and the ABORT
       rules of case ``malformed``. The reference model's ABORT cases in
       ``tests/unit/refmodel/test_refmodel.py``.
   * - 19
     - A double-bit error in a write payload in the TX frame buffer ended the
       frame early with END. The peer dropped the short frame as malformed,
       so the write ended only by the 1 ms timeout, and the re-init that the
       timeout starts ended every other command in flight on both sides.
     - minor
     - The word is replaced by ABORT as in row 18. The peer's target gets
       the write flagged as aborted and without beats, leaves its memory
       untouched and answers TARGET_ERROR.
     - ``tests/unit/mem/tb_path.sv``, case ``write_ecc``: the write ends with
       an error in about 1,000 cycles, the target issues no memory command,
       no timeout and no malformed frame are counted, and a later write is
       exact. With the old END it timed out. ``tests/unit/mem/tb_mem.sv``,
       case ``write_aborted``, and ``tests/unit/frame/tb_framer.sv``, case
       ``ecc``. Not tested at top level.
   * - 20
     - Errors in two buffers in the same cycle counted once, because the
       ECC counters took one pulse from the OR of the RX frame buffer, TX
       frame buffer, read-reply buffer and trace buffer.
     - minor
     - The register bank takes one bit a buffer and adds their number,
       saturating at all ones.
     - ``tests/unit/memhost/tb_regbank.sv``, checks ``ECC corrected adds one
       a buffer`` (two buffers in one cycle, then one), ``ECC uncorrectable
       adds one a buffer`` (three) and ``ECC counter saturates on a step of
       four``. With the OR in place these checks fail.
   * - 21
     - With both boards writing into each other, each write's data reached
       the memory port at the core rate, 10.2 us for 4 KB, while its command
       already held the SDRAM in command order. The initiator's staging reads
       waited behind it, so writes reached 1.55 Gb/s each way against 2.9.
     - serious
     - The speed bridge passes a write to the SDRAM only when its last beat
       is in the write data FIFO, so the other client's reads are served
       meanwhile. The memory arbiter keeps each client's own order (section
       Memory port and SDRAM of the specification).
     - ``tests/unit/memhost/tb_mempath.sv``: the target's 4 KB write stream
       at the core rate beside the initiator's one-at-a-time 4 KB reads gives
       3.187 Gb/s of writes and 3.126 Gb/s of reads, against 3.19 and 1.08
       before; check ``a read issued behind its own client's slow write sees
       that write`` fails with the arbiter's own-client block removed.
       ``tests/unit/memhost/tb_sdram.sv``, check ``a read passes a write whose
       beats are still arriving``, which fails on the previous bridge.
       ``top_rate_write`` in the release run of commit f4f0950: 3.009 and
       3.020 Gb/s in the window and 2.945 and 2.935 Gb/s end to end, against
       1.554 and 1.559 Gb/s on commit 72e903d.
   * - 22
     - After a re-init or a core reset our bond formed again on the peer's
       next marker row, while the peer still reported its bond on our old
       stream. ``link_up`` rose on that stale report and fell again when the
       peer's loss of our restarted stream came back, so a command issued in
       between ended with an error.
     - serious
     - ``tx_up`` is held low for 1024 core cycles (20.5 us) after a re-init
       or a core reset, longer than the 14.6 us that the peer's report of our
       restart takes at 32 blocks of skew (section Peer bond state of the
       specification).
     - ``tests/unit/link/tb_bond.sv``, check ``stale_peer_bond_held``, which
       fails with the hold cut to one cycle (bond again after 171 cycles,
       ``tx_up`` after 181). ``top_control_frames`` (re-init relocked in
       20.7 us with no command ending in error) and ``top_timeout``.
   * - 23
     - The peer of a re-init advanced its generation twice for one loss. The
       side that re-inits drops its bond bit first, so the peer's ``link_up``
       fell, and its lane restart then dropped the peer's ``rx_bonded``,
       which gave a second ``link_down`` pulse. A generation that moves on
       twice still discards stale replies, but it no longer counts losses and
       broke the checks that compare it across a re-init.
     - minor
     - The initiator advances the generation only on a ``link_down`` pulse
       while ``link_up`` was high in the cycle before. The framers and the
       target still act on every pulse.
     - ``tests/unit/mem/tb_mem.sv``, case ``link_down_twice``, which fails on
       the previous RTL (generation 3, expected 2). ``top_timeout`` and
       ``top_control_frames`` check one step of the generation per re-init on
       each side, and failed before the fix (1 to 3 and 3 to 5).
   * - 24
     - DMA_STATUS and CTL_STATUS read neither busy nor done for one core
       cycle at the end of a request. The initiator cleared busy at the edge
       where it raised the done pulse, and the register bank set done only at
       the next edge. A poll in that cycle saw a channel as if a reset had
       cleared it.
     - minor
     - A status read takes the done and error pulses of its own cycle as
       set.
     - ``tests/unit/memhost/tb_regbank.sv``, check ``DMA STATUS shows busy
       or done across the end of a channel``, which reads at six lags across
       the end and fails at lag 1 on the previous RTL. The full-length read
       runs had failed on it.
   * - 25
     - The tag lifetime gave 10.5 us each to staging a 4 KB write frame and
       to committing a peer write. A commit cannot start its burst before
       its last beat has arrived at the core rate, and with the write hold a
       read passed ahead of it adds one burst. The lifetime is 88.9 us at
       worst, not 78.2 us, and seven tags carry 2.58 Gb/s then, not 2.93.
     - minor
     - The specification's table (section Round trip against the pool)
       gives staging 14.1 us and commit 17.6 us at worst. The full-length
       runs count the cycles in which a channel waits with every tag held.
     - ``tests/unit/memhost/tb_mempath.sv``, check ``commit within 17.6 us
       and staging within 14.1 us`` (14.96 and 10.48 us at most), which
       fails on the previous bridge (staging 34.38 us). The POOL lines of
       the full-length rate runs.
   * - 26
     - The memory port's liveness rests on a rule that was not written. A
       write's last beat can wait for the write data FIFO, which drains only
       after reads ahead of it leave the read data FIFO. A client that made
       its read data wait for its own command or write beat to be accepted
       would deadlock the port.
     - minor
     - The interface states that ``mem_rdata_ready`` never waits for a
       command or a write beat, and both clients hold it high out of reset.
     - ``tests/unit/mem/tb_mem.sv`` fails every test in which a client's
       read-data ready is low out of reset. With the target's ready planted
       as ``!rst && !tgt_mem_cmd_valid``, 17 of 21 tests fail.
   * - 27
     - The host clears transmit pattern mode, but the lanes leave it only at
       the next marker row (up to 10.6 us) plus the TX lane FIFO (1.3 us). A
       pattern RAM write accepted on the register bit 0.6 us later changes a
       word before its lane reads it, and the peer's checker counts up to 8
       differing bytes that the copper never caused.
     - serious
     - A pattern RAM write is refused while its lane still reads it, as
       reported back from the lanes: a TX lane from the flagged marker at its
       PCS to the next unflagged one, a checker from its arming until it is
       disarmed on its own clock. The request and ``tx_pattern`` cover the
       time before the first flagged row reaches a lane, and a cleared arm
       bit is held for six cycles. PATTERN_CTRL reads the active bits back.
     - ``top_pattern_race``: the mode is cleared and a TX RAM write is tried
       at once and every few rows until the active bit drops, then the same
       for a checker RAM. Every write before the drop is refused, the first
       after it lands, and the peer's checker counts 0 differing bytes.
       ``tests/unit/pattern`` checks the refusals at the register bank.
   * - 28
     - The 48-bit bytes-compared counter wraps its low word every 90 s at
       47.7 MB/s. Low and high halves read from two copies 0.5 us apart give
       a count 2^32 too high or too low.
     - minor
     - A read of the low half latches the high half of the same copy, and a
       read of the high half returns the latched half.
     - ``tests/unit/pattern``, the case that forces a carry of the counter
       between the reads of its two halves. The interface's register table
       and its table of requests that meet give the rule.
   * - 29
     - Pattern DATA blocks reach the receive framer outside a frame, so every
       entry into pattern mode, and every bond drop during it, counts a
       malformed frame.
     - minor
     - The bond passes no block of a pattern period to the framer.
     - ``top_pattern`` asserts that the malformed and dropped frame counters
       do not move over a whole session, entry and exit included, in each
       direction and both at once.
   * - 30
     - The plan put all new logic in the lane domains, but the link-up gating
       sits on the core's worst path (``rx_bonded`` to the initiator), and the
       register bank, the scheduler and 16 RAM write ports also change. At
       168 block RAMs the pattern RAMs may land across the die from their
       lanes on a 100 MHz read.
     - minor
     - Every changed unit, core ones included, is timed out of context with a
       third in hand. The pattern hold is registered in the bond before it
       enters ``link_up``, the RAM write bus is registered at the register
       bank, and each pattern word is registered after its RAM.
     - The out-of-context runs of the lane unit (``flow/ooc/pcs``), the bond
       (``flow/ooc/link``), the scheduler and the register bank, and the four
       seeds of the release, setup and hold. The release's placement picture
       shows where the pattern RAMs went.
   * - 31
     - The plan let the other direction stay in service while one carries
       pattern, and let the peer reach the RAMs and counters, while its own
       protocol rule takes ``link_up`` down both ways. A design that let the
       other direction carry frames would meet a 1 ms timeout, a re-init and
       a relock.
     - minor
     - No frame crosses in either direction during pattern mode. The peer
       reaches the checker registers only while neither direction is in
       pattern mode.
     - ``top_pattern_traffic``: pattern mode entered while DMA runs both
       ways and a peer register read waits. Every command ends at once with
       an error, the timeout, bond-loss and TX-restart counters do not move,
       and 4 KB DMA both ways is exact after the mode is cleared.
   * - 32
     - After power-up alone the core side of each lane FIFO left reset before
       the lane clocks started, and the four-phase reset handshake copied the
       unknown values that it sampled from the lane side back and forth, so
       the link never came up in the four-state run. On the chip the same
       registers start with any value while the peer's clock is absent.
     - serious
     - Either side's reset asserts a reset synchronizer on each side's own
       clock, without a clock, and a side is active only after both unit
       resets have ended. No register keeps a value sampled from the other
       side. The snapshot, the pulse synchronizer and the SDRAM bridge's
       reset copies were changed the same way.
     - ``tests/formal/fifo_reset``: abc pdr proves, from any starting state
       and any order of clock starts and reset releases, that no side takes
       a transfer before both have cleared their pointers and that both are
       active six rounds after the resets end, and three planted faults
       fail. The four-state run from power-up with the receive clock started
       late and early (run record Unit reset of the crossing FIFOs from
       power-up alone), which fails on the release 1.0 FIFO.
   * - 33
     - A TX flush scrambles the block in flight from the reloaded all-ones
       state. In a pattern period that block reached the peer's checker as 8
       differing bytes that the copper never caused.
     - minor
     - In a pattern period the TX PCS sends the block in flight at a flush
       as IDLE, so the peer's checker counts it as missing.
     - ``tests/unit/pattern_smoke``, the flush run, which fails with 8
       differing bytes without the fix.
   * - 34
     - The plan said that the ABORT closing a frame cut by a pattern request
       is counted as an aborted frame. For a frame with no data beats (a
       READ, a control frame, an acknowledge) an ABORT is malformed.
     - minor
     - The specification counts it as malformed, which ends no command
       early and delivers no data.
     - The message model's case ``pattern_request_cuts_frame_without_beats``
       and ``top_pattern_cut_frame``.
   * - 35
     - A frame that we were sending when the peer's flagged marker row took
       our ``link_up`` down was cut without an END or ABORT. Both bonds stay
       up in pattern mode, so the peer's framer held the frame open and
       counted it malformed at our next START (a READ_REPLY cut this way in
       ``top_pattern_traffic``, which the reference model refused).
     - minor
     - The row scheduler closes a frame left open by any fall of
       ``link_up`` with an ABORT in the next row, as it does for its own
       pattern request.
     - ``top_pattern_traffic``, whose reference model check allows a
       malformed frame only for an ABORT without data beats and fails on the
       previous scheduler (``start_in_frame`` on the B to A capture). The
       message model's case ``pattern_peer_fall_closes_frame``, whose planted
       fault is caught in the pattern-mode setting.
   * - 36
     - A write channel whose frame was still staging from local SDRAM when
       ``link_up`` fell stayed busy until the staging read had drained, 36.28
       us in ``top_pattern_traffic``, behind reads queued ahead of it at the
       memory port. The specification ends every command at once.
     - minor
     - A frame of an old generation that is still staging no longer holds
       its channel. The engine drains its read on its own, and no write frame
       is picked until it is idle.
     - ``top_pattern_traffic`` requires every command in flight to end
       within 1 us of its own side's fall of ``link_up``, and fails on the
       previous initiator.
   * - 37
     - With 25 ps taps one UI is 100 taps. A lane whose failing window is
       taps 30 to 45 passes 0 to 29 and 46 to 127. The plan reported such a
       lane because its longer run touched tap 127, and left it at 40,
       inside the failing window, so it never decoded, though tap 87 has 42
       taps of margin each side. At 20 ps a tap 82% of lanes would have been
       reported.
     - serious
     - The lane is set to the centre of its longest passing run whether or
       not the run touches tap 0 or 127. A lane is reported only when no tap
       passes or its run is shorter than 27 taps, the width derived in the
       External interface timing (section LVDS lanes).
     - ``top_eye_scan`` and ``top_eye_scan_short``, with lane-model eyes
       failing at taps 30 to 45 on one lane and 50 to 65 on another and the
       DELAYF model at 25 and at 20 ps a tap. Each lane must end at least 30
       taps (at 25 ps) from a failing tap, and the link must come up.
   * - 38
     - Periods checked rises at the flagged marker that starts a period. A
       host that waited for N periods and then read the differing bytes saw
       about 6 of 63 blocks compared, so it missed a difference in block 30,
       and a tap at a bit error rate of 1e-3 passed about two times in
       three.
     - serious
     - The host waits for periods checked to grow by N + 1, and a tap passes
       only when bytes compared / 8 plus missing blocks cover at least
       63 x N blocks, with 0 differing bytes and 0 missing blocks.
     - The checker's unit suite (``tests/unit/pattern``), with a difference
       in block 40 of the last period. ``top_eye_scan_flip`` arms a flip in
       one period at one tap, and the scan must fail that tap.
   * - 39
     - A board that needs lane 2 at tap 87 is power-cycled. Its delays
       return to 40, lane 2 never locks, the peer's transmit direction never
       bonds, and the link stays down until a host scans again, although it
       must relock within 100 us with no host action.
     - serious
     - Each board has a committed calibration list of its 8 taps. The flow
       checks it, writes it into the DEL_VALUE word of each lane DELAYF after
       routing, without placing or routing again, and reads it back from the
       packed image. Without a list every lane is at 40. Taps survive every
       domain reset, and the power-up measurement gives the shadow counts.
     - ``top_calibrated_powerup``: with a lane-model eye that excludes tap
       40 on one lane and that board's calibrated taps, the link comes up
       with no host access. Its run without the list leaves the lane at 40,
       and the link stays down. The cases under ``tests/cases/calibration``
       give the check bad lists, each of which must fail with its file and
       line. The release's bitstream step compares the DEL_VALUE words read
       back from the packed image with the list.
   * - 40
     - A core reset of the scanning side mid-scan returned the checker names
       to lane p on lane p, so on the reversed cable every later tap was
       misrouted and failed. A reset of the peer's core ended the flagged
       periods, and a clock loss split the passing run. Each moved the chosen
       centre, from 87 to 57 or 106.
     - minor
     - A tap reading is void when a checker is no longer armed, a counter
       copy is stale, the generation or the names changed, or no lane's
       periods checked grew within the limit. A void tap is redone up to 3
       times and the scan then aborts. No centre comes from a void reading.
       A tap at which every lane is closed also reads as void
       (Chip-to-chip link specification, section Eye scan).
     - ``top_eye_scan_void``: a core reset of the scanning side, a clear of
       the peer's pattern request and a clock stop mid-scan. Each scan must
       redo the tap or abort, and none may report a wrong centre.
   * - 41
     - With lane eyes spread by up to 900 ps (36 taps) and all lanes stepped
       together, some lane is inside its failing window at most taps and
       never relocks, so a wait for relock never ends.
     - minor
     - Each tap has a limit of header lock, the next flagged marker and
       N + 1 periods, 100 + 64 x (N + 2) blocks or 48.2 us at N = 1. A lane
       not done within it fails the tap.
     - ``top_eye_scan`` and ``top_eye_scan_short``, whose lanes fail at
       different taps, must end in bounded time.
   * - 42
     - A scan of all 128 taps is about 5 ms of simulated time for one side
       at N = 1, about 750 s of simulation, against a CI that already took
       28 minutes.
     - minor
     - CI scans a window of taps around the lane model's known edges, and
       the release scans the whole range.
     - ``top_eye_scan_short`` in CI, and the release's full scan.
   * - 43
     - A step to a tap at the eye's edge, at a bit error rate of 1e-4, keeps
       lock, markers and qualification, and puts 1 to 3 wrong bytes into
       about 0.4 of the 4 KB frames on that lane, which are acknowledged as
       good.
     - minor
     - A load or step is refused with NAK while ``link_up`` is high, and
       nothing changes.
     - ``top_delay_refused``: a delay write during DMA must answer NAK and
       leave the tap unchanged.
   * - 44
     - One write that set DIRECTION and raised MOVE in the same host cycle,
       over untimed routes to banks 2 and 7, could step the old way while the
       shadow count moved the new way, 2 taps off for each reversal.
     - minor
     - DIRECTION is set first and MOVE rises at least one host cycle later,
       both from flip-flops.
     - The board unit bench of the delay control reverses the direction on
       every step and checks each shadow count against the DELAYF model's
       tap.
   * - 45
     - The plan said that the RTL to be taped out would not change, while
       its closure fix adds a register stage to the checker.
     - minor
     - Recorded as a change to the checker in the subsystem RTL. The checker
       works on a registered copy of its lane's block and lock state, one
       cycle later, and no count changes. The PCS's own logic is unchanged.
     - The checker's unit suite and the top-level pattern tests must give
       the same counts as before, and the release's four seeds show the lane
       clocks' margin. The unit suite (``tests/unit/pattern``) passes all 19
       cases on the registered checker of commit 74c378c.
       The top-level pattern tests have not been run on it yet.
   * - 46
     - With a cable order other than the one the checker names assume, every
       period is misrouted, and every lane would be reported as having no
       passing tap.
     - minor
     - A lane that saw misrouted periods and no checked period at every tap
       is reported as misnamed, not as closed.
     - An eye scan with one checker armed with a wrong name must report that
       lane as misnamed.
   * - 47
     - With each pattern word of the memory engine a function of the seed
       and its own address, a 2 MB copy from 0x0000000 to 0x1000000 leaves
       the source's words at the destination while the check computes them
       from the destination's addresses, so nearly all 262,144 words differ.
       A copy onto the same address on a looped board checks equal even
       when no frame arrived.
     - serious
     - Each word is a function of the seed and of its offset from a base
       that every fill and every check is given, so a copy checks with the
       source's seed and its own start as the base. A destination is filled
       with another seed first.
     - ``top_mem_engine_short`` (32 KB, CI) and ``top_mem_engine`` (2 MB):
       B's engine finds the DMA copy of A's source, whose last 4 KB is the
       last below 256 MB, equal, and the backdoor compare agrees. The same
       check of a range that was never copied must report exactly the bytes
       that the backdoor finds different, and one byte inverted by backdoor
       in the source must be reported once, at its word, with its XOR.
       ``loop_dma_4k`` and ``loop_rate_write`` and ``loop_rate_read`` copy
       to destinations apart from their sources, filled with another
       pattern first.
   * - 48
     - The power-up delay measurement stepped every tap down to 0 and back.
       With a lane at tap 98 at 20 ps a tap and its eye closed at taps 49
       to 68, the lane re-crossed the closed taps 13.9 us after the
       measurement started and relocked 78.8 us later, 92.7 us in all
       (100.1 us at tap 127). On a bench whose host clock starts late the
       measurement ran at the first fall of ``link_up``, inside an
       ordinary relock.
     - serious
     - Taps never move without a host request. The measurement runs at the
       first delay request that is accepted (with ``link_up`` low), before
       that request acts, and the shadow counts read as not valid until
       then.
     - ``top_peer_late_start``: B starts 200 us after A with the taps of its
       20 ps calibration list (lanes 2 and 3 off tap 40, lane 7 at 98) and
       the lane model's eyes to match, its USB clock started 0, 10 and 60 us
       after its forwarded clock and once at its link-up, and once with A
       starting late. ``link_up`` must rise once on each side within 100 us
       of the late board's forwarded clock, the first frame must reach its
       target within the same 100 us, no receive tap may move, and the late
       board's host must read the shadow counts as not valid. On the RTL
       before the fix the variant with B's USB clock at its forwarded clock
       saw A's taps move 272 times and B's 449 times, and ``loop_cable_pull``
       delivered the first payload after the first pull 116 to 130 us after
       the cable's return in three seeds, because the measurement ran in
       that relock. With the fix every pull of those seeds delivered within
       81.5 to 97.1 us.
   * - 49
     - A newly configured board's SDRAM finishes its first initialization
       about 200 us after its first SDRAM reset, and until then its target
       answered memory requests with TARGET_ERROR, while the link is up by
       about 100 us. The peer's first writes and reads failed for about
       another 100 us.
     - serious
     - A memory request that meets the first initialization after
       configuration waits for it, within the 1 ms response timeout. A
       later SDRAM reset still ends requests with an error. The 200 us is
       the SDRAM's external figure.
     - ``top_peer_late_start``: the running board issues a 4 KB write and a
       read of the late board at its own ``link_up``. The write must reach
       the late board's target before that board's first initialization
       ends, and both must end without error and byte-exact.
       ``top_mem_engine_short`` cuts a fill with an SDRAM reset, which must
       still end with an error.
   * - 50
     - A bench program that carries a byte stream cuts commands at USB chunk
       boundaries (113 KB of pattern loads cross about 27 of them), and the
       second part can trail by a 125 us microframe or more, so the bridge
       drops the command at 136.5 us without a reply. A resync by 137 us of
       silence does not clear bytes still queued (up to 2.8 ms) or replies
       held by the FIFO chip's latency (1 to 16 ms), so stale ACK or data
       bytes are taken as later replies.
     - serious
     - The transport carries length-prefixed records of whole commands, at
       most 512 bytes, one USB write per record. The host program resyncs by
       content: ID reads until two consecutive ACK and ID replies, ended by
       a refused write and one more ID read as its mark.
     - The host unit suite (``tests/unit/host``, CI) runs the protocol layer
       on recorded byte streams: every command and reply, NAK, a short
       reply, a reply held 2.1 ms, a lost count with stray bytes and a stray
       ID reply after it, a second resync round, and a batch of 64 commands.
       The same suite runs the fault injector on fake boards with every
       split offset, lost byte and hold, and shows planted program faults
       failing there. ``host_fault_injector`` (``more``) puts the injector
       between the host program and the two-board simulation: a 13-byte
       batch split at every offset 100 and 140 us apart, one byte lost at
       three offsets each way (every offset with ``+fault_full``), and
       replies held 2 ms. Every operation must return its value or an
       error. On the simulation 96 operations gave 62 values, 34 errors and
       no wrong value, with 17 resyncs; on the fake boards, with every
       offset, 200 operations gave 119 values and 81 errors.
   * - 51
     - Loading one direction's pattern RAMs through the host program in
       simulation is 113 KB of commands, about 1.9 ms of simulated time and
       about 300 s of CI.
     - minor
     - The simulation transport offers a backdoor pattern load, and the
       looped board is a wiring option of the same testbench build.
     - ``host_bench_session`` (CI) loads its pattern session by backdoor,
       and ``host_bench_session+pattern_through_host`` (``more``) loads
       A's transmit RAMs through the host protocol. Both pass, in 423 s and
       672 s of one simulator each. The CI time of the release commit is
       recorded in the README.
   * - 52
     - A remote reset sent over a loop sets done when the frame leaves, and
       the board's own core reset clears it about 10 us later, so a bench
       poll at 125 us or more never sees done and a wait for done hangs,
       while simulation passes.
     - minor
     - The host program judges a remote reset by GENERATION advancing.
     - ``host_loop_remote_reset+loop`` (CI): a remote reset through the host
       program on the looped board, polled 1 ms apart, is judged by
       GENERATION, finds CTL_STATUS done clear at its first poll, and the
       loop relinks. It passes in 199 s: GENERATION went from 1 to 2 and was
       seen 1,004 us after the request. ``host_bench_session`` does the same
       between two boards.
   * - 53
     - Mixed traffic: each side's seven tags carry its writes and its reads.
       A reply waits behind the peer's 4 KB write frame (10.8 us) and the
       target takes the next header only after a write's 512 beats have
       streamed (10.24 us), so the pool carries about 2.74 Gb/s each way,
       below the link's 3.02 Gb/s.
     - serious
     - Eight memory tags through a four-bit tag field (header bits 11 to 8,
       control tag 8). The TX frame buffer holds 9 slots, the RX frame
       buffer 18, the target queue 9 (174 DP16KD of 208). The specification's
       round trip gains the read lifetime with the tag freed at the reply
       header and the mixed-traffic lifetime: 8 tags carry 3.14 Gb/s mixed
       at worst.
     - ``top_rate_mixed`` (release rate step, 2 MB each way, two channels
       writing and two reading on each board) and the mixed rows of the
       rate matrix (``make rate_matrix``, release step), each judged at
       2.9 Gb/s in the window with every byte compared. Memory unit suite
       (``tests/unit/mem``, CI): ``write_tag_after_staging`` holds all 8
       tags and posts a ninth frame within 4 cycles of the freeing
       response; ``target_reply_slots``; framer unit suite ``rx_bound``
       holds 8 peer writes and 8 replies at once.
   * - 54
     - The initiator frees a read's tag when it takes the reply header, so
       the specification's read lifetime did not describe the RTL. Freeing
       tags at acceptance, as first planned, lets several 1 KB replies
       released together be matched to reissued tags and written to a new
       read's address.
     - serious
     - The change to acceptance is withdrawn, and the specification's read
       lifetime follows the RTL.
     - ``tests/unit/mem`` case ``replies_1k_together`` (CI): four channels
       with 1 KB replies released together, a read reissued on a freed tag
       while five replies still wait; every reply lands at its own address
       and every channel completes. The bench fault ``tag_swap`` must fail
       it.
   * - 55
     - Completing a read channel when its last local write is accepted by
       the port reports done while the bridge may still wait before the
       burst, and an SDRAM reset in that window loses the data with done and
       no error.
     - serious
     - Completion stays on the write response of the last local write.
     - ``top_reset_sdram`` (``more``) keeps its check that no command
       reports done over lost data.
   * - 56
     - A per-request bound on the first SDRAM initialization adds up over
       the requests that queue behind it, and with the SDRAM held in reset
       from configuration accepted replies wait in the router for good.
     - serious
     - One deadline of 20,000 core cycles (400 us) after power-on ends; at
       it the board drops ``mem_active``, so every waiting and later request
       ends with an error.
     - ``tests/unit/board`` bench ``tb_sdram_deadline`` (CI) at the real
       count, and ``top_sdram_held_reset`` (``more``): B's SDRAM held in
       reset from configuration, A's writes and reads, B's DMA read with its
       reply accepted and B's engine fill each end with an error, the link
       stays up, and after the release every transfer is exact. On the
       previous RTL it fails 11 of its 28 claims. The late-start runs
       still complete the peer's first write and read without error.
   * - 57
     - With no spare RX frame buffer slots the drain argument fails after a
       pattern-mode blip or a loop re-init.
     - minor
     - The RX frame buffer keeps two spare slots (18 for 8 + 8), and the
       framer still drops waiting replies at a generation change.
     - The specification's buffer bound; ``top_pattern_blip_read``
       (``more``): both sides read at full rate while each side blips
       pattern mode, every read ends exact or with an error, no beat is
       written outside a destination, and no frame finds the RX buffer
       full.
   * - 58
     - A delay request cannot hold link-up off in the crossing race, because
       the host sees ``link_up`` a few host cycles late.
     - minor
     - The core grants the hold only while ``link_up`` is low and keeps the
       link down until the request has ended, and the host answers the
       RX_DELAY_CTRL write only after the grant. A step refused on every
       lane leaves RX_DELAY_CTRL unchanged.
     - ``tests/unit/board`` bench ``tb_rx_delay`` (CI) with grant, refusal,
       hold and timeout cases, and ``top_delay_linkup`` (``more``): writes
       timed before, in and after the crossing window are each refused or
       held with ``link_up`` rising only after the hold, and a bound check
       on the DELAYF controls fails on any LOADN or MOVE with ``link_up``
       high (it fires when the hold is left out of ``link_up``).
   * - 59
     - The channel pick chooses a channel before it checks for a free tag
       and advances only on an issue, so a read channel waiting for a tag
       holds back the write channels' staging.
     - minor
     - The pick passes over channels that cannot act now.
     - ``tests/unit/mem`` cases ``pick_passes_waiting_read`` and
       ``pick_skips_blocked_channels`` (CI), which fail with the old pick;
       the tag pipeline model's ``BUG_PICK_WAITS_ON_READ`` copy must fail
       in ``make model``.
   * - 60
     - Two power-up flags can be set from flops that have no power-up
       value. With those flops at arbitrary values, PLL1 running and no
       host request, ``init_done`` found high at the first edges, before
       the sdram reset has acted, marks the SDRAM as initialized, so the
       first initialization is the short one. The receive delay sequencer
       can start in DECIDE and mark the taps measured (RX_DELAY_STATUS
       0x200, tap 0 0xA8), so the first request does not measure.
     - minor
     - The SDRAM controller's flag takes ``init_done`` only once the sdram
       reset has acted, which a flag with a power-up value records. The
       delay sequencer is held in reset and acts as IDLE until the host
       reset has acted once, and its MOVE outputs power up low.
     - ``tests/unit/memhost`` bench ``tb_sdram_powerup`` and
       ``tests/unit/board`` bench ``tb_rx_delay_powerup`` (CI), each
       started from the failing values deposited at time zero and from
       random flop values at Verilator seeds 1 to 8. They require the
       200 us wait on the first initialization, and taps that stay put and
       read as not measured until the first request, which must measure.
       Both fail on the previous RTL.
   * - 61
     - The memory engine's first-initialization hold, a flag with a power-up
       value and no reset, is cleared by ``mem_active``, which comes from
       the SDRAM bridge's crossing and has no value before the resets act.
       A start with ``mem_active`` high at the first edges ends the hold at
       once, so the subsystem's first memory commands and an engine fill
       meet the 200 us first initialization and end with an error.
     - minor
     - The hold ends only after ``por`` has been asserted, which a flag
       with a power-up value records, and has fallen. The 400 us deadline
       is still counted from the end of power-on and kept through core
       resets.
     - ``tests/unit/board`` bench ``tb_sdram_deadline`` cases
       ``start_held`` and ``start_early`` (CI), each started before
       power-on with ``mem_active`` deposited high and from random flop
       values at Verilator seeds 1 to 4. They require the hold after
       power-on, the first command after the real rise of ``mem_active``,
       and the deadline at 20,000 cycles. Both fail on the previous RTL.
   * - 62
     - A command sent right after a domain reset, as in a batch, replaced the
       running pulse's mask with its own first field byte. After an sdram
       reset (0x58 0x20), a read of 0x010 reset the core instead, a read of
       0x044 reset ``rx_lane_left`` and a read of 0x003 both TX sides, so
       the link fell and every command in flight ended with an error. A
       second reset during the pulse also cut the first one's domains short.
     - serious
     - The host bridge takes the mask only from the reset command. A reset
       during a running pulse adds its domains and restarts the 64 host
       cycles.
     - ``top_reset_sdram_batch`` (CI): B's sdram reset with a read of 0x010,
       0x044 or 0x003, and with a SCRATCH write and read, each in one USB
       write, and then under B's 4 KB reads from A with a read right after
       the ACK. Each checks a pulse of 0x20 alone for 64 host cycles with a
       command parsed during it, the replies, SCRATCH, GENERATION, the bond
       loss count and ``link_up``, and every read issued after the memory
       port returned ends exact. ``top_reset_sdram`` (``more``) reads SCRATCH
       right after the ACK under A's writes. On the previous RTL both fail
       (pulses of 0x30, 0x24, 0x23, 0x21 and 0x2C, the link falls).
       ``tests/unit/memhost/tb_host.sv``, checks ``commands behind a reset
       leave its mask and 64 cycles`` and the two ``second reset during a
       pulse`` checks, which fail on the previous RTL.
   * - 63
     - The SDRAM's DQ output registers sat in the SDRAM region, 20 to 106
       columns from their pins, one register drove the tristate of all 64
       DQ pins through an inverter LUT each, and one drove all 8 DQM pins.
       The routed delay from a register to its pad reached 6.21 ns against
       the write budget's 1.0 ns, so on a board the part would take a
       previous beat or a changing bit while every simulation passes.
     - serious
     - Each DQ and DQM pin has output registers of its own, kept apart in
       synthesis. The tristate register drives the buffer's T input
       directly, and the placement holds these registers and the
       flip-flops after the DQ input registers within a tile of their pin,
       with the lane regions kept clear of those columns. Before routing,
       each register's route to its pad is found by least delay, negotiated
       among the 136 nets, and locked, because nextpnr's router does not
       time these nets. A release step reads every seed's routed delay into
       each of the 136 pad inputs, fails above 1.0 ns and fails where a
       routed delay differs from its locked route.
     - ``make release`` step ``pad-delays``. The signoff suite's
       ``pad_delays_apart`` case fails on the post-route lines of the
       previous image (72 pad inputs over 1.0 ns, 64 driven by a LUT), and
       its planted slow, missing, unparsed and foreign-netlist cases fail,
       as do ``pad_routes_moved`` (a routed delay that differs from its
       locked route), ``pad_routes_unparsed`` and ``pad_routes_none``. The
       board suite's ``pad_routes_kept`` checks that the stand-in image
       keeps its locked routes. In the release run of 1d37697 the worst pad
       input takes 0.971 ns (seed 1), where the router alone had taken up
       to 1.010 ns.
   * - 64
     - The hop from the DQ input registers (``clk_sdram_capture``) to
       ``dq_sync`` (``clk_sdram``) was bounded by a whole period in the
       crossing check and in nextpnr, although the budget leaves it the
       period less the capture lag (4.37 ns), so a hop anywhere up to
       6.99 ns passed every release step.
     - minor
     - The crossing check bounds that pair by the period less the capture
       lag and a 0.3 ns setup (4.07 ns) on every seed, and ``dq_sync`` is
       held beside its pin.
     - ``make release`` step ``crossings``. The signoff suite's
       ``crossings_related_over`` case fails an arrival of 4.20 ns.
   * - 65
     - A DMA go cleared FRAMES_DONE but not done and error. A go written
       over an ended transfer without a STATUS clear read 0x3, or 0x7 after
       an error, until the new transfer ended, so software that waits for
       done took the running transfer for finished, and a good transfer
       after a failed one read as failed.
     - serious
     - The register bank passes a go on only while its channel is idle and
       clears done and error in the cycle the channel takes it. No set falls
       in that cycle, and a refused go sets both again one cycle later. The
       host program's ``dma_wait`` waits for done alone, and the top-level
       DMA task no longer clears STATUS after a transfer.
     - ``tests/unit/memhost`` bench ``tb_regbank`` (CI): goes written over
       an end with done, with error and with a refusal read 0x1 at once and
       halfway and end with 0x2 or 0x6, goes refused for LENGTH 12 or with
       the link down end with done and error, a go to a busy channel is not
       passed on, and a second go 0 to 11 cycles after a 6-cycle run never
       shows busy with done or error. Six of these checks fail on the
       previous register bank. If only the clear is added and a go is
       still passed on while busy, the sweep shows busy with done for 6
       cycles.
       ``top_dma_4k`` and ``host_bench_session`` (CI) run a transfer over a
       go refused for LENGTH 12, and both fail on the previous register
       bank.
