# Release 1.1

`make release` ran on a clean clone of commit 092d483 with an empty build folder, started at 03:10 and ended at 05:04 (114 minutes). The four seeds started first at normal priority after synthesis, and the other steps ran beside them under `nice -n 10`: constraints, pin table, the three full-length rate runs, coverage with every top-level test, the netlist smoke test and pattern session, and the four-state run. The crossing check and the bitstream followed the seeds. A `make test` of the same RTL ran beside the release at `nice -n 19`. The commits after 092d483 change documents, run records, the CI tool check, the planted-fault time limit and the placement picture only, so release 1.1 carries the RTL, constraints and flow settings of this run.

```
PASS seeds: PASS seeds: committed seed 1 closes, 2 of 3 others close [5791 s]
PASS constraints: PASS clock clk_sdram_capture: sdram 143.000 MHz [0 s]
PASS pin-table: PASS no stray port: every listed port exists [0 s]
PASS rate: PASS rate: 3 runs, 6 directions, lowest window 3.009 Gb/s, lowest end-to-end 2.935 Gb/s, at least 2097152 bytes compared each [2818 s]
PASS crossings: PASS bounded u_subsystem.u_scheduler.sync_underrun clk_tx_right -> clk_core: arrival 1.41 ns (launch clock insertion included) against 10.00 ns [26 s]
PASS coverage: PASS coverage: 93.7% of 2486 lines under rtl/ against 90% [3911 s]
PASS netlist-smoke: PASS netlist smoke: top_bringup_perm +first_config=1 +configs=2 and top_pattern_pins (8 of 8 lanes of B exact over 8 or more periods) on the synthesized netlist of both b ... [6471 s]
PASS xprop: PASS xprop: link up from power-up in 2 runs (receive clock late early), pattern session on the loop exact on 8 lanes in each (5/5 periods), no unknown control output after any re ... [386 s]
PASS bitstream:  [6 s]
release took 6815 s
```

## Place and route

Synthesis ran once, and seeds 1 (the committed seed), 2, 3 and 4 were placed and routed side by side with the static placer, two threads each, the committed constraint file and no allow-fail or allow-unconstrained option.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 57.91 | 59.26 | 58.69 | 58.06 |
| clk_tx_left | 100 MHz | 141.88 | 137.17 | 122.12 | 128.92 |
| clk_tx_right | 100 MHz | 146.71 | 122.76 | 126.94 | 130.40 |
| clk_rx_left | 100 MHz | 100.43 | 96.92, fails | 105.78 | 104.93 |
| clk_rx_right | 100 MHz | 112.50 | 107.32 | 108.58 | 109.97 |
| clk_sdram | 143.0 MHz | 156.72 | 153.12 | 160.62 | 163.32 |
| usb_clkout (host) | 60 MHz | 171.64 | 156.64 | 169.72 | 161.84 |
| clk25 | 25 MHz | 302.66 | 279.41 | 255.10 | 297.44 |
| hold violations | | 0 | 0 | 0 | 0 |
| placement | | 1,115 s | 975 s | 941 s | 1,398 s |
| routing | | 2,121 s | 4,762 s | 3,371 s | 3,652 s |

```
PASS seed 1: every clock met, no hold violation
FAIL seed 2: clock clk_rx_left fails: 82.76 MHz against 100.00 MHz; error in the log: ERROR: Max frequency for clock              '$glbnet$clk_rx_left': 96.92 MHz (FAIL at 100.00 MHz)
PASS seed 3: every clock met, no hold violation
PASS seed 4: every clock met, no hold violation
PASS seeds: committed seed 1 closes, 2 of 3 others close
```

Every clock meets setup on all four seeds and no hold violation is reported. The core has 16% to 17% in hand, against 18% to 26% in release 1.0, and its worst path is again the bond state into the initiator's commit (17.04 to 17.27 ns). The left receive lanes are the tightest clock: seed 1 closes them at 100.43 MHz, 0.4% in hand, on a path inside one RX PCS from the descrambler's output register to the qualification-loss counter's enable (9.96 ns), which the checker now loads with its 64-bit compare. The worst left TX path on seed 1 is a pattern RAM read of lane 0 into the TX PCS's pattern word register (7.05 ns), because that RAM was placed near the die's centre.

Resources on seed 1: 35,440 LUT4 and carry cells, 33,919 flip-flops, 168 DP16KD, 2 EHXPLLL, 132 I/O and 81 I/O logic cells. No edge clock is on general routing, and every clocking primitive sits on the site of the clock plan.

### Pattern RAMs

`placement_seed1.png` shows seed 1, coloured by unit, with the 32 block RAMs of the pattern RAMs as black tiles. The placement regions hold no block RAM, so the placer put them on the block RAM rows 22, 46 and 70 beside the lane regions, except the TX pattern RAMs of lanes 0 and 6, which went to the middle of row 22 (columns 69 to 71 and 55 to 60). Each RAM's read is registered in its lane, and the crossings of its write port are listed as guarded RAMs in doc/crossings.rst.

```
pattern RAM tx lane 0: 2 block RAMs at X69/Y22 X71/Y22
pattern RAM tx lane 6: 2 block RAMs at X55/Y22 X60/Y22
pattern RAM rx lane 0: 2 block RAMs at X15/Y70 X19/Y70
pattern RAM rx lane 4: 2 block RAMs at X102/Y22 X107/Y46
```

### Placement and routing times

Placement took 941 to 1,398 s and routing 2,121 to 4,762 s, so the longest seed (seed 2) took 5,737 s and seed 4 5,050 s, against the two-hour limit. Seed 4 would have passed the old 90-minute limit with 350 s to spare and seed 2 would have been stopped. The seed report read the failing clock of seed 2 from the placer's estimate (82.76 MHz). nextpnr's routed figure is 96.92 MHz, which the table gives, and from commit 8afcf77 on the report takes it from nextpnr's ERROR line.

Routing takes four to nine times longer than without the checker (358 to 519 s at commit ce37844, runs/2026-12-21-routing-time.md). Seed 1 uses 290,726 general wires, and 1,435 tiles carry 48 or more, against 196,377 and 511 before the checker. By net name, the checker's logic, counters, counter copies and state synchronizers and the pattern RAM write bus hold about 16% of the routed arcs on seed 2 of the run of commit 968a3b7. The image grew from 28,510 to 35,440 LUTs and from 25,193 to 33,919 flip-flops, much of it in the lane regions. The place and route limit was raised from 90 minutes to two hours at commit ff9392d, from the run of commit 968a3b7, whose four seeds placed in 757 to 898 s and routed in 1,962 to 3,136 s with every clock met.

## Other steps

| Step | Result | Figures |
|---|---|---|
| Constraints and pin table | pass | every port placed with its I/O standard, every clock constrained |
| Full-length rate runs, pattern mode off | pass | 2 MB each way, every byte compared: `top_rate_write` window 3.009 and 3.020 Gb/s, end-to-end 2.945 and 2.935; `top_rate_read` and `top_both_read` window 3.020 and 3.021, end-to-end 2.993 and 2.994; 0 bytes differ (the same figures as release 1.0) |
| Coverage | pass, 93.7% of 2,486 lines under `rtl/` | 38 top-level tests, all passed, the 11 pattern tests among them; no line is excluded |
| Netlist smoke test and pattern session | pass | both boards on the synthesized netlist, built in 2,244 s; `top_bringup_perm` on the reversed cable ran in 1,366 s; `top_pattern_pins`, every pattern word loaded through the host and A to B for 9 periods, ran 7 ms of simulated time in 4,215 s, and every lane of B compared 4,536 bytes with 0 differ, 0 missing and 0 misrouted; all 4 wire captures agree with the reference model |
| Four-state run | pass | from power-up alone, receive clock late (link up 29.8 us after it started, 79.8 us after the core reset) and early (38.2 us after the core reset); a pattern session on the looped image in each, 8 lanes of 5 periods, 20,160 bytes, 0 differ, 0 missing, 0 misrouted; no unknown control output after any reset; three planted unknowns caught; both runs in 367 s |
| Crossings | pass | the 176 rows of doc/crossings.rst match the netlist, 16 of them the guarded pattern RAMs; every crossing is bounded in the routed delays of seeds 1, 3 and 4 (355, 354 and 354 checks). The release step skips a seed without a report, so seed 2 was checked by hand with `flow/crossings.py` on its timing report: 354 passed, 0 failed |
| Bitstream | pass | packed from seed 1 with `ecppack --compress`, 1,349,638 bytes (its result line carries no figure) |

Coverage by file, lowest first:

```
rtl/subsystem/frame/c2c_secded_enc.sv                   0 / 10        0.0%
rtl/subsystem/frame/c2c_secded_dec.sv                   3 / 13       23.1%
rtl/subsystem/trace/c2c_trace.sv                      203 / 229      88.6%
rtl/subsystem/frame/c2c_framer_rx.sv                  188 / 211      89.1%
rtl/subsystem/mem/c2c_initiator.sv                    327 / 365      89.6%
rtl/subsystem/regs/c2c_regbank.sv                     221 / 233      94.8%
rtl/subsystem/pcs/c2c_pattern_check.sv                 76 / 80       95.0%
PASS coverage: 93.7% of 2486 lines under rtl/ against 90%
```

## `make test` beside the release

`make test` on commit 9c3c639, whose RTL and tests are those of the release, ran beside the release at `nice -n 19` and ended with `617 passed, 1 failed` in 61 minutes. The one miss was planted fault 4 (the SDRAM controller's write flag held), whose memory-path suite had not finished within the 1,800 s limit of a fault, although 9 of its cases had already failed. That suite alone took 800 s unaltered beside the release. Commit 11f8f12 allows an hour a fault. A `make test` of commit 03896a2 beside four place-and-route runs but no release caught all seven faults in 1,002 s.

## What failed or was not checked

- Seed 2 misses the left receive lanes at 96.92 MHz on the same kind of path as seed 1's tightest one, inside one RX PCS from the descrambler's output register to the qualification-loss counter's enable (10.32 ns). Seeds 1, 3 and 4 meet every clock, so the sign-off rule (the committed seed and at least one other) holds, but the left receive lanes have only 0.4% to 5.8% in hand on the seeds that meet.
- Hold is analysed only as far as nextpnr-ecp5 0.11.1 does (README, known issue 1). Inputs and outputs are not timed by nextpnr, and the external interfaces rest on the assumed figures of the interface timing document.
- The netlist runs have no delays and two states, and the pattern session there runs one direction only. The four-state run is one looped image in its own bench, and its pattern session loads 496 of each RAM's 504 words by backdoor.
- The rate runs keep pattern mode off throughout. No pattern session ran beside traffic at the full rate.
- The release ran on one machine with every step side by side, beside a `make test`, and no step was repeated on another machine.
