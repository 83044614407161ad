# Release 1.2

`make release` ran on a clean clone of commit 9ce5af9 with an empty build folder, started at 14:22 and ended at 15:36 (4,439 s, 74 minutes). The four seeds started first at normal priority after synthesis, and the other steps ran beside them under `nice -n 10`. A `make test` of the same commit ran beside it at `nice -n 5` from its own clean clone with an empty HOME through `.ci/run`, and ended with `671 passed, 0 failed` 729 s after the clone. The image carries the payload checker with its registered input and the receive delay control.

```
PASS seeds: PASS seeds: committed seed 1 closes, 2 of 3 others close [2606 s]
PASS constraints: PASS clock clk_sdram_capture: sdram 143.000 MHz [0 s]
PASS pin-table: PASS no stray port: every listed port exists [1 s]
PASS rate: PASS rate: 3 runs, 6 directions, lowest window 3.009 Gb/s, lowest end-to-end 2.935 Gb/s, at least 2097152 bytes compared each [1142 s]
PASS crossings: PASS crossings: 185 crossings, bounded in the routed delays of seeds 1 2 3 4 (seed 2 from a run that failed its seed report) [8 s]
PASS coverage: PASS coverage: 94.1% of 2634 lines under rtl/ against 90% [4282 s]
PASS netlist-smoke: PASS netlist smoke: top_bringup_perm +first_config=1 +configs=2 and top_pattern_pins (8 of 8 lanes of B exact over 8 or more periods) on the synthesized netlist of both boards, 4 wire captures agree with the reference model [2175 s]
PASS xprop: PASS xprop: link up from power-up in 2 runs (receive clock late early), pattern session on the loop exact on 8 lanes in each (5/5 periods), no unknown control output after any reset, 3 of 3 planted unknowns caught [242 s]
PASS bitstream: PASS bitstream: board_a 1367529 bytes from constraints/calibration/board_a.txt (board board_a), board_b 1367529 bytes from constraints/calibration/board_b.txt (board board_b), DEL_VALUE read back on 8 inputs of each, the images differ in the lane DEL_VALUE words alone (0 of 8 inputs differ) [36 s]
```

## Seeds

Seeds 1 (committed), 2, 3 and 4 were placed and routed side by side with the static placer, two threads each, the committed constraints and no allow-fail or allow-unconstrained option. A run of the same netlist from commit bb249fa beside the eye scan tests gave the same figures on every seed.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 61.03 | met | 62.72 | 63.92 |
| clk_rx_left | 100 MHz | 100.74 | **96.99** | 102.00 | 103.31 |
| clk_rx_right | 100 MHz | 110.18 | met | 113.39 | 117.58 |
| clk_tx_left | 100 MHz | 145.58 | met | 131.91 | 136.41 |
| clk_tx_right | 100 MHz | 126.37 | met | 146.93 | 142.67 |
| clk_sdram | 143 MHz | 159.72 | met | 158.13 | 152.65 |
| usb_clkout | 60 MHz | 102.07 | met | 102.04 | 107.77 |
| clk25 | 25 MHz | 273.37 | met | 258.26 | 278.24 |
| Placement | | 403 s | 323 s | 392 s | 354 s |
| Routing | | 633 s | 1,531 s | 2,188 s | 1,018 s |

nextpnr stops its report at the first failing clock, so seed 2 gives only the failing figure. No hold violation is reported on seeds 1, 3 and 4 (nextpnr-ecp5 0.11.1).

```
clk_rx_left  100.74 MHz at 100.00 PASS  u_subsystem.gen_rx_lane[0].u_pcs_rx.descrambler.out_block_TRELLIS_FF_Q_36.Q -> u_subsystem.gen_rx_lane[0].u_pcs_rx.count_qualify_losses_TRELLIS_FF_Q.CE (9.93 ns)
clk_core      61.03 MHz at  50.00 PASS  u_subsystem.u_bond.tx_up_TRELLIS_FF_Q.Q -> u_subsystem.u_initiator.commit_TRELLIS_FF_Q_32.LSR (16.39 ns)
usb_clkout   102.07 MHz at  60.00 PASS  u_rx_delay.shadow_TRELLIS_FF_Q_10.Q -> u_rx_delay.state_TRELLIS_FF_Q.DI (9.8 ns)
```

Resources on seed 1: 36,286 LUT4 and carry cells, 34,749 flip-flops, 168 DP16KD, 2 EHXPLLL, 132 I/O and 81 I/O logic cells. `placement_seed1.png` shows seed 1 coloured by unit, with the pattern RAMs as black tiles.

## Margin on the receive lanes

The checker now works on a registered copy of its lane's block and lock state, which took the out-of-context lane unit from 149.77 to 166.44 MHz against its 133 MHz target. In the full image the worst left receive path is unchanged in kind. It still runs inside one RX PCS from the descrambler's output register to the enable of a PCS counter (qualification losses or marker errors), 9.68 to 9.93 ns on the seeds that meet, so the checker's compare was not what limits it. The left lanes have 0.7% to 3.3% in hand and the right lanes 10.2% to 17.6%, against the aim of 5%. The core has 22% to 28%, which meets the aim of 15%. Seed 2 misses the left receive lanes at 96.99 MHz, against 96.92 MHz in release 1.1, so the sign-off rule holds on seeds 1, 3 and 4 but the aim of every seed is missed.

## Routing time

| Run | General wires (seed 1) | Tiles with 48 or more (seed 1) | Placement | Routing |
|---|---|---|---|---|
| Release 1.1, commit 092d483 | 290,726 | 1,435 | 941 to 1,398 s | 2,121 to 4,762 s |
| Release 1.2, commit 9ce5af9 | 301,261 | 1,604 | 323 to 403 s | 633 to 2,188 s |

Seeds 2, 3 and 4 of release 1.2 use 303,648, 309,624 and 301,936 general wires, with 1,627, 1,804 and 1,563 hot tiles (`flow/placement_png.py --wires` on the routed netlists of the run of commit bb249fa, which routed identically). The longest seed took 2,580 s, inside the 45-minute aim, and the place and route limit is back to 90 minutes.

Routing time fell by a factor of 2 to 3.5 while the wire count and the hot tiles grew by 4% and 12%, so congestion was not the cause of the long routes. The time fell with the registered checker input, which removed the descrambler output's fan-out into the 64-bit compare on the timing-critical receive path. We read this as the router's timing-driven rip-up on that path, but did not separate it from the delay control's changes in a run of its own. A trial that moved the lane regions to the die's lower corners and held the pattern RAMs in their lane's region routed in 1,600 to 2,183 s but missed the right receive lanes on all four seeds (91.75 to 99.65 MHz), so it was not adopted.

## Eye scan and delay control

Full scans of board B's eight lanes over taps 0 to 127 in the coverage step, with lane-model eyes of a 400 ps transition window:

| Lane | Offset (ps) | Model failing taps at 25 ps | Found at 25 ps | Tap | Model failing taps at 20 ps | Found at 20 ps | Tap |
|---|---|---|---|---|---|---|---|
| 0 | 130 | 79-94 | 79-94 | 39 | 99-118 | 99-118 | 49 |
| 1 | 430 | 67-82 | 67-82 | 33 | 84-103 | 84-103 | 41 |
| 2 | 1370 | 30-45 | 30-45 | 86 | 37-56 | 37-56 | 92 |
| 3 | 1690 | 17-32, 117-127 | 17-32, 117-127 | 74 | 21-40 | 21-40 | 84 |
| 4 | 2010 | 4-19, 104-119 | 4-19, 104-119 | 61 | 5-24 | 5-24 | 76 |
| 5 | 870 | 50-65 | 50-65 | 96 | 62-81 | 62-81 | 30 |
| 6 | 2310 | 0-7, 92-107 | 0-7, 92-107 | 49 | 0-9, 115-127 | 0-9, 115-127 | 62 |
| 7 | 1130 | 39-54 | 39-54 | 91 | 49-68 | 49-68 | 98 |

The scan at 25 ps took 10.5 ms of simulated time with no void reading. `top_calibrated_powerup` came up with no host access and relocked 41.1 us after B's forwarded clock returned and 45.3 us after A's. `top_calibrated_powerup_missing`, the same bench without the list, stayed out of link-up as expected. `top_eye_scan_short`, `top_eye_scan_flip`, `top_eye_scan_void` and `top_delay_refused` passed.

## Not checked or failed

- Seed 2 misses clk_rx_left at 96.99 MHz, and no seed has 5% in hand on the left receive lanes.
- `top_eye_scan_void` failed once outside the release, at Verilator seed 1, in its forwarded-clock stop case: lane 7 was found failing at taps 44 and 49 where the model has no failing tap. It passed in the coverage step.
- The calibration lists of both boards are 40 taps on every input, not measured values, so the two images are identical (0 of 8 inputs differ). The bitstream step reads back 8 DEL_VALUE words per image, one per receive lane.
- No image was loaded on a board.
