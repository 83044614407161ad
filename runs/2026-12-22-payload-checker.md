# Payload checker: tests, models and out-of-context timing

Every top-level test was run at commit ff9392d from one testbench build, seven at a time on the shared machine, and every capture of each was checked by the reference model. The pattern tests use the reversed cable with one lane of each direction at 32 blocks of skew and one at none, and load their patterns through the host (`top_pattern`) or mostly by backdoor with pairs of words through the host (the others).

| Test | Result | What it counted |
|---|---|---|
| `top_pattern` | PATTERN_TOP_RESULT | A to B, B to A and both at once for 17 marker periods each: every lane compared 8,568 bytes, 0 differ, 0 missing, 0 misrouted, as the model predicts; malformed and dropped frame counters unchanged |
| `top_pattern_short` (CI) | pass, 93 s | A to B for 10 periods: every lane 5,040 bytes, 0 differ, 0 missing, 0 misrouted |
| `top_pattern_errors` | pass, 69 s | 4 flips on RX lane 0 of B: 9 differing bytes, 1 missing block (the flipped sync header), first difference at word 146, all as the model predicts; lanes 1 to 7 at 0 |
| `top_pattern_lane_loss` | pass, 76 s | RX lane 0 of B dropped for 20 us: 5 missing blocks and 8 differing bytes in the block where the drop began, 12 periods against 15 on the other lanes, which kept exact counts; bond formed again 24.9 us after the lane's return, pattern mode still in force |
| `top_pattern_traffic` | pass, 70 s | pattern mode set under DMA both ways and a waiting peer read: every command ended with an error within 0.04 us of its own side's fall of link_up (B's write 36.28 us after it before commit 43f494d), link_up fell 0.99 us (A) and 16.31 us (B) after the request, no timeout, bond loss or TX restart, 4 KB both ways exact afterwards |
| `top_pattern_race` | pass, 84 s | TX RAM of lane 0: 6 writes refused before one landed; checker RAM: the first write after the disarm landed; peer's checkers 0 differing bytes; a peer write to PATTERN_CTRL refused |
| `top_pattern_misrouted` | pass, 64 s | lanes 0 and 1 armed with each other's names: 9 misrouted periods each, 0 bytes compared, 0 differ; the others exact |
| `top_pattern_reset` | pass, 81 s | a reset of one RX lane domain and then of A's core in a session: the checkers restarted, the others kept counting, link back 28.6 us after the core reset |

The other 25 top-level tests passed in the same run. `top_pattern_traffic` had failed before commit ff9392d: a READ_REPLY that B was sending when A's flagged marker row took B's `link_up` down was never closed, so A's framer counted it malformed at B's next START, and the reference model refused the B to A capture (`malformed frame at 68027 for start_in_frame, only abort_without_payload allowed`). The row scheduler now closes a frame left open by any fall of `link_up` with an ABORT (review row 35).

The same test showed B's write channel busy for 36.28 us after B's `link_up` fell, while A's commands ended within 0.04 us. The write engine was still staging the channel's frame from local SDRAM, behind reads queued ahead of it at the memory port, and the channel waited for the engine. From commit 43f494d a frame of an old generation no longer holds its channel, and the engine drains its read on its own (review row 36). The test now requires every command to end within 1 us of its own side's fall. Rerun at 1159bd3, it fails on the previous initiator (`a command did not end within 1 us of its side's fall of link_up`) and passes with the fix, B's write ending 0.04 us after B's fall. `tests/unit/mem` passes with the fix, and `top_pattern_link_hold` and `top_pattern_short` pass on the merged tests at 092d483.

## Unit suites and planted fault

`tests/unit/pattern` (19 cases, the checker driven with lane FIFO entries and the register window), `tests/unit/pattern_smoke` (11 cases on the lane side) and `tests/unit/refmodel` (45 cases, the model's pattern decoding among them) pass. Planted fault 7 turns the checker's arming condition from OR into AND, and the pattern unit suite catches it in its disarm and arming-in-a-period cases.

## Message model

The message model with pattern mode on either side as an event ran in three settings, 914,402, 759,534 and 973,812 states in 142, 130 and 161 s, with two planted pattern faults caught among seven (model/README.md, commit 2f105f4). It was not rerun for the scheduler's ABORT, which the model does not represent at block level.

## Out of context

Every unit that the checker changed was placed and routed alone with nextpnr `--out-of-context`, seed 1, at a third above its clock.

| Unit | Clock | Target | Achieved |
|---|---|---|---|
| lane unit (TX PCS, RX PCS, checker, pattern RAMs), `flow/ooc/pcs` | core | 133 MHz | 186.46 MHz |
| | TX lane | 133 MHz | 152.14 MHz |
| | RX lane | 133 MHz | 149.77 MHz |
| bond, `flow/ooc/link` | core | 67 MHz | 147.69 MHz |
| row scheduler | core | 67 MHz | 109.96 MHz |
| bond with its lane FIFOs at the die sides | core | 67 MHz | 71.01 MHz |
| register bank, `flow/ooc/memhost` | core | 67 MHz | 122.46 MHz |

The lane unit and register bank figures are from commit b5d981e, whose lane unit and register bank RTL is that of ff9392d. The bond, scheduler and side runs are from ff9392d.

## Not checked

- The message model does not represent the ABORT that closes a frame cut by the peer's pattern mode.
