# Full-length rate runs

The full-length runs are now three tests that `make release-rate` starts side by side from one testbench build: `top_rate_write` (both boards write into each other at once), `top_rate_read` (both read from each other) and `top_both_read` (the same reads with a register read of the peer in the middle). Every run keeps the four DMA channels of both boards busy, moves 2 MB each way, compares every byte at its destination with its source pattern and gives two figures a direction: the window (SDRAM write beats at the destination from a quarter to three quarters of the transfer) and the end-to-end rate from the first go to the last done. Both must reach 2.9 Gb/s. Probes count the initiator's tag use and where the cycles of the staging engine, target, speed bridge, SDRAM and TX side go between the first go and the last done.

We ran them first on commit 5203889 with the identity cable and no skew, and then on aeaa7a7 and af226db on the board's reversed cable with the lanes skewed from 0 to 32 blocks, which the tag lifetime in the specification assumes. The runs of aeaa7a7 and af226db gave the same figures to the last digit. af226db holds the RTL of main with the write hold of commit 4ff45af.

## Release run

`make release` ran the three tests again on commit f4f0950, which reads a DMA or control status set through in its own cycle (see the failure below). All three passed, with the figures of af226db to the last digit, in 836, 782 and 796 s side by side:

```
RATE top_rate_write writes into B: window 3.009 Gb/s, end-to-end 2.945 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_write writes into A: window 3.020 Gb/s, end-to-end 2.935 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_read reads into A: window 3.020 Gb/s, end-to-end 2.993 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_read reads into B: window 3.021 Gb/s, end-to-end 2.994 Gb/s, 2097152 bytes compared, 0 differ
RATE top_both_read reads into A: window 3.020 Gb/s, end-to-end 2.993 Gb/s, 2097152 bytes compared, 0 differ
RATE top_both_read reads into B: window 3.021 Gb/s, end-to-end 2.994 Gb/s, 2097152 bytes compared, 0 differ
PASS rate: 3 runs, 6 directions, lowest window 3.009 Gb/s, lowest end-to-end 2.935 Gb/s, at least 2097152 bytes compared each
```

In that run the DMA status probe still watched the stored status bits and counted 4 of 4 channel ends without busy or done on each board. A read returns the pulse of the cycle as well, and commit dcb7dfd moved the probe onto that view. `top_rate_read` at 2 MB on that commit then counted 0 of 4 on each board, with the same figures (window 3.020 and 3.021 Gb/s, end-to-end 2.993 and 2.994 Gb/s, no byte differing) in 734 s.

## Figures

| Run | Commit | Cable | Direction | Window Gb/s | End-to-end Gb/s | Bytes compared, differing | Test |
|---|---|---|---|---|---|---|---|
| `top_rate_full`, 1 MB | 72e903d | identity, no skew | writes each way | 1.554, 1.559 | not measured | not compared | fail (writes) |
| `top_rate_full`, 1 MB | 72e903d | identity, no skew | reads each way | 2.999, 2.991 | not measured | not compared | |
| `top_rate_write` | 5203889 | identity, no skew | writes into B, into A | 3.009, 3.009 | 2.998, 2.998 | 2,097,152 each, 0 | pass |
| `top_rate_read` | 5203889 | identity, no skew | reads into A, into B | 3.020, 3.021 | 2.996, 2.996 | 2,097,152 each, 0 | fail (DMA status) |
| `top_both_read` | 5203889 | identity, no skew | reads into A, into B | 3.020, 3.021 | 2.996, 2.996 | 2,097,152 each, 0 | pass |
| `top_rate_write` | af226db | reversed, 0 to 32 blocks | writes into B, into A | 3.009, 3.020 | 2.945, 2.935 | 2,097,152 each, 0 | pass |
| `top_rate_read` | af226db | reversed, 0 to 32 blocks | reads into A, into B | 3.020, 3.021 | 2.993, 2.994 | 2,097,152 each, 0 | fail (DMA status) |
| `top_both_read` | af226db | reversed, 0 to 32 blocks | reads into A, into B | 3.020, 3.021 | 2.993, 2.994 | 2,097,152 each, 0 | fail (DMA status) |

Every figure reaches 2.9 Gb/s, and every byte arrived. The lowest is the end-to-end write rate into A at 32 blocks of skew, 2.935 Gb/s, 1.2% above the target. The window figures sit at the 3.019 Gb/s that the link carries with both sides busy. The peer register read during `top_both_read` took 85.2 us on af226db against the test's limit of 100 us. On af226db `make release-rate` took 28 min 52 s: 13 min for the build and 944, 919 and 916 s for the three runs side by side (6.4 to 6.5 us of simulated time a second).

```
RATE top_rate_write writes into B: window 3.009 Gb/s, end-to-end 2.945 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_write writes into A: window 3.020 Gb/s, end-to-end 2.935 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_read reads into A: window 3.020 Gb/s, end-to-end 2.993 Gb/s, 2097152 bytes compared, 0 differ
FAIL rate: 2 of the checks failed in 3 runs, first: top_rate_read: no 'TEST top_rate_read PASSED' line
```

## Where the time goes

Writes now meet the target because the speed bridge holds a write command until its last beat is in the write FIFO, so the staging reads of the other client are served while the peer's write data arrives. On af226db each board's staging engine moved a beat in 91.6% of the core cycles, waited for the first beat of a frame in 3.4% and for the memory port in 0.2%. The SDRAM was idle with no command 34.1% of its cycles and moved read and write beats 32.1% each. The bridge held a write 91.8% of the core cycles, and no command was ever refused. The link was the limit in the middle of the run: IDLE filled 2.9% of the blocks (0.8% with no skew), and the acknowledges waited behind a write frame in 58 to 61% of the cycles, as the alternating arbiter intends.

```
  board A staging: beats 91.6%, command waits 0.2%, first beat waits 3.4%, gaps 0.0%, header waits 0.2%; write work with staging idle 3.3%, behind staging 95.2%
  board A bridge: write held 91.8%, command refused 0.0%
  board A SDRAM: 817747 cycles, read beats 32.1%, write beats 32.1%, other busy 1.5% (refresh 0.8%), idle with no command 34.1%, idle with a command waiting 0.3%
  board A TX: 34692 rows, markers 1.6%, IDLE fill 2.9% of blocks, framer with nothing offered 3.0%, request behind a response 0.4%, response behind a request 57.7%
```

The single staging engine is the narrowest stage that the writes pass. Beats take 96% of its busy time, so it stages about 3.07 Gb/s, 2% over the link. A longer first-beat wait (the specification allows 3.8 us behind a write burst) would take that margin. A second staging slot, which reads the next frame's payload while the current one drains, would give it back. The end-to-end figures fall 2 to 3% below the window at 32 blocks of skew because the first round trip and the spread of the last dones (up to 42 us) do not shrink with the run.

## Tag pool

The POOL line counts, per initiator, the cycles in which all seven memory tags are held and a channel waits for one.

```
POOL top_rate_write board A: all 7 memory tags held 69.6% of 286211 core cycles, held with a channel waiting 2.9%, no tag for a waiting channel 2.9%, most held 7
POOL top_rate_read board A: all 7 memory tags held 98.3% of 280661 core cycles, held with a channel waiting 98.1%, no tag for a waiting channel 98.1%, most held 7
```

| Run (af226db) | All 7 held | All held with a channel waiting | Mean tags held | Mean lifetime at the window rate |
|---|---|---|---|---|
| `top_rate_write`, A and B | 69.6%, 69.0% | 2.9%, 3.0% | 6.6 | 72 us |
| `top_rate_read`, A and B | 98.3%, 98.3% | 98.1%, 98.1% | 6.9 | 75 us |
| `top_both_read`, A and B | 98.3%, 98.3% | 98.1%, 98.1% | 6.9 | 75 us |

No wait was for a TX buffer slot alone. In the writes the pool is not the limit: a write waits for a tag in 3% of the cycles, and the 72 us lifetime lies between the specification's average (65.8 us) and worst (88.9 us). In the reads the pool is full almost all the time, but the link runs at its ceiling and IDLE fills only 1.0% of the blocks, so more tags would not raise the rate. Because the reads keep the pool full, their 75 us lifetime includes the wait for the link, and these runs cannot show how much margin the pool would have on a faster link.

## Failure: DMA status between busy and done

`top_rate_read` failed on 5203889, and `top_rate_read` and `top_both_read` failed on af226db, on one channel whose data had all arrived:

```
DMA on board B channel 3 ended with status 000 at  5873.126 us
FAIL: reads DMA on board B channel 3 ended with an error at 5873.642 us
  board B DMA status: 4 of 4 channel ends showed neither busy nor done for a cycle
```

The initiator clears busy and raises `dma_done_set` at one clock edge, and the register bank sets done from that pulse at the next edge. For one core cycle DMA_STATUS reads neither busy nor done, against the interface specification, which says busy clears and done sets in the same cycle. The probe, added after the first runs, saw this at every channel end of every run on aeaa7a7 and af226db (8 of 8 a run). A status poll that lands in that cycle sees a channel that a core reset has cleared, so the test fails it, depending only on where the polls fall. Commit a74f29b reads done and error as `dma_done | dma_done_set` and `dma_error | dma_error_set` in the register bank, and CTL_STATUS likewise. `tests/unit/memhost/tb_regbank.sv` reads DMA_STATUS at six lags across the end of a channel and fails at lag 1 on the previous RTL.

## Checks of the checks

The CI top-level suite runs a 64 KB `top_rate_write` with byte 5000 inverted at its destination before the compare. On af226db it reported that one byte into B and none into A, and the rate summary refused the log, in 51 s:

```
  byte at 08001388 on board B: 3a, expected c5
FAIL: 1 of 65536 bytes of the writes into B differ from their source at 497.514 us
PASS rate_compare_self_test (51 s)
```

The signoff suite feeds `flow/rate_summary.py` the committed logs in `tests/cases/rate/`: a good set of three runs, which passes, and one bad log each for a slow window, a slow end-to-end figure, a differing byte, a short run, a missing direction, an unparsed RATE line, a failed test, a missing POOL line, an unparsed POOL line and a missing log, each refused with its own message.

## Not checked

- The window figure starts and ends inside 4 KB SDRAM bursts, so it can be off by one frame in 256 (0.4%).
- One skew pattern and one seed were run. The oscillators were at -40 and +55 ppm as in every top-level test.
- The pool was not run with fewer tags or a faster link, so its margin in the reads is unknown.
- The probes bind into the RTL hierarchy and were not checked against a planted fault of their own. The rate figures do not depend on them.
