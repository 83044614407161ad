# Unit reset of the crossing FIFOs from power-up alone

In release 1.0 the four-state run did not bring the link up after power-up. The core side of each lane FIFO left reset before the lane clocks started, its four-phase reset handshake sampled the unknown registers of the lane side, and the acknowledge registers copied that sample back and forth, so the unknown never left. The bench sent a joint reset of the lane and core domains to get going. On the chip the same registers start with any value, and the peer's clock is normally absent at power-up.

Level handshakes proved hard to make safe against the other side's clock stopping. Several versions with a fresh low before each acknowledge still took an acknowledge sampled before a clock stop as an answer, or cleared a pointer that an active side was using, and BMC found each within 32 global steps. From commit 832a5a0 on, either side's reset sets a reset synchronizer on each side's own clock, without a clock. A side clears its pointers in its unit reset and becomes active one cycle after its own unit reset and the other side's, seen through a two-flop synchronizer, have both ended. No register keeps a value sampled from the other side. The snapshot source's reset now sets a constant answer tag, the pulse synchronizer pulses only on a known change, the SDRAM bridge sets its local reset copies asynchronously, and core reads a lane as unlocked while its side's clock is reported absent (commit 9421c0d). In the late four-state run that last point made every register read return unknown bytes until the receive clock started.

## Proof

`bash tests/formal/fifo_reset/run.sh` (commit 68d1a97), a `make test` suite, on a FIFO of 4 entries of 2 bits. Both clocks are gated from the global clock by free inputs, every design register starts with any value, and both resets are asserted at power-up and free afterwards.

```
PASS fifo_reset_reset: proved by abc pdr
PASS fifo_reset_entries: no failure within 40 global steps
PASS fault_no_wait: caught, fifo_reset_check.sv:71.40-71.98
PASS fault_not_joint: caught, fifo_reset_check.sv:71.40-71.98
PASS fault_never_active: caught, fifo_reset_check.sv:133.27-133.59
5 passed, 0 failed
```

The reset task takes about 2 s and the suite 104 s under the load of `make test`. Both sides are proved active six rounds after both resets are low, and the proof with five rounds fails. The check that each entry read was written and is read with its value is BMC only: `abc pdr` ran 15 minutes on it, and again for 24 minutes (566 s of its own time) on the shared machine, without closing.

## Four-state run

`make release-xprop` on commit 14a50d7 with the RTL of 9421c0d, both full runs side by side, took 3 min 29 s.

| Receive clock | Started | Link up after the clock starts | After the core reset | Unknown samples |
|---|---|---|---|---|
| late | 61.4 us, 50 us after the core reset | 29.8 us | 79.8 us | 0 |
| early | at power-up, looped from 13.4 us | 49.6 us | 38.2 us | 0 |

Each run simulates 384.2 us, covers the DMA write and read, the six host domain resets and the button, and its three planted unknowns were caught. The same bench on the release 1.0 FIFO fails:

```
FAIL: link not up through the loop 300 us after power-up, LINK_STATUS 0000ff08 at 313.629 us
FAIL: link not up through the loop 200 us after the domain resets, LINK_STATUS 0000ff08 at 583.702 us
FAIL: link not up through the loop 200 us after the button, LINK_STATUS 0000ff08 at 796.343 us
XPROP FAILED with 7 failures
```

## Timing

The bond with its eight RX lane FIFOs at the die sides (`flow/ooc/link`), routed out of context on seeds 1 and 2, reaches 67.62 and 72.93 MHz on core against 71.07 and 71.44 MHz with the release 1.0 FIFO, and 151.06 and 142.05 MHz on the lane clock against 165.34 and 172.44 MHz. The lane-clock path is the active flag of one FIFO, which yosys shares with the seven others because in this test all lanes have the same clock and resets, to a block RAM at the far side. In the image each side has its own lane clock. The full image was synthesized and packed but not placed and routed.

## Other tests

`make test` on commit 68d1a97 with three suites at a time ended with `559 passed, 0 failed` in 28 min 33 s, the new suite included, and the document check passed again on 0f8ef00. The top-level reset tests of review row 7 and the other reset and loss tests were run beside it from the same build and all passed: `top_reset_tx_left`, `_tx_right`, `_rx_left`, `_rx_right`, `_core`, `_sdram`, `_host`, `top_sdram_hold`, `top_relock_budget` (82.2, 86.9 and 88.0 us from the clock's return to the first payload, as in the release), `top_lane_loss`, `top_first_cycle`, `top_lane_counter_stale`, `top_timeout`, `top_control_frames` and `top_host_protocol`.

## Not checked

The TX lane clocks start with the board's edge-clock sequence, about 0.6 us after the core reset ends, and the bench cannot start them earlier. The early run starts the receive clock on an oscillator of the bench with the lanes held low, and the loop takes over on one edge of the forwarded clock. The value check of the proof is bounded.
