# Release 1.3

`make release` ran on a clean clone of commit e3b853e with an empty build folder, started at 22:49 and ended at 00:34 (6,308 s, 105 minutes). The four seeds started first at normal priority after synthesis, and the other steps ran beside them under `nice -n 10`. The image adds the memory engine and traffic meter to the board logic and registers the RX PCS block classes a lane cycle after the descrambler, and the receive delays move only at a host request.

```
PASS seeds: PASS seeds: committed seed 1 closes, 3 of 3 others close [2731 s]
PASS constraints: PASS clock clk_sdram_capture: sdram 143.000 MHz [0 s]
PASS pin-table: PASS no stray port: every listed port exists [0 s]
PASS rate: PASS rate: 5 runs, 8 directions, lowest window 3.009 Gb/s, lowest end-to-end 2.935 Gb/s, at least 2097152 bytes compared each [1237 s]
FAIL host: FAIL host: host_eye_scan+eye_spread+eye_full host_rate+host_rate_kb=2048 (no calibration list) [2336 s]
PASS crossings: PASS crossings: 185 crossings, bounded in the routed delays of seeds 1 2 3 4 [6 s]
FAIL coverage: FAIL coverage runs: loop_eye_scan_short+loop failed [6123 s]
PASS netlist-smoke: PASS netlist smoke: top_bringup_perm +first_config=1 +configs=2 and top_pattern_pins (8 of 8 lanes of B exact over 8 or more periods) on the synthesized netlist of both boards, 4 wire captures agree with the reference model [2473 s]
PASS xprop: PASS xprop: link up from power-up in 2 runs (receive clock late early), pattern session on the loop exact on 8 lanes in each (5/5 periods), no unknown control output after any reset, 3 of 3 planted unknowns caught [202 s]
PASS bitstream: PASS bitstream: board_a 1414640 bytes from constraints/calibration/board_a.txt (board board_a), board_b 1414640 bytes from constraints/calibration/board_b.txt (board board_b), DEL_VALUE read back on 8 inputs of each, the images differ in the lane DEL_VALUE words alone (0 of 8 inputs differ), and the host program's list read back [55 s]
release took 6308 s
```

The host step failed in this run for two faults of the runner, not of the design. Its two programs ran beside each other in one build folder, and each invocation of `tests/top/run.sh` cleared the shared results folder at its start, so the eye scan never started. The runner's default limit of 1,800 s then stopped the 2 MB host rate run after it had printed its window figures. The rate step's five runs met the same race, but its summary reads each run's own log, so it was not affected. Commit 0ec0f6d gives each invocation its own results folder and the host step a limit of 7,200 s. The host step was run again from a clean clone of that commit (`make release-host` from 23:21 to 00:25: `PASS host_eye_scan+eye_spread+eye_full (2242 s)` and `FAIL host_rate+host_rate_kb=2048 (2614 s)`), and the bitstream step of this run was repeated with the list it wrote (the list was copied into this run's build folder before its bitstream step started, so the bitstream result above packs and reads back the rerun's list).

## Seeds

Seeds 1 (committed), 2, 3 and 4 were placed and routed side by side with the static placer, two threads each, the committed constraints and no allow-fail or allow-unconstrained option. Every clock is met on every seed, with no hold violation reported (nextpnr-ecp5 0.11.1).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 60.96 | 59.98 | 59.14 | 60.29 |
| clk_rx_left | 100 MHz | 109.57 | 106.08 | 104.38 | 124.04 |
| clk_rx_right | 100 MHz | 112.11 | 113.99 | 123.41 | 115.59 |
| clk_tx_left | 100 MHz | 130.07 | 139.88 | 146.84 | 134.54 |
| clk_tx_right | 100 MHz | 141.80 | 152.32 | 143.62 | 139.78 |
| clk_sdram | 143 MHz | 145.37 | 153.68 | 154.04 | 161.08 |
| usb_clkout | 60 MHz | 95.84 | 100.30 | 97.76 | 95.94 |
| clk25 | 25 MHz | 326.16 | 260.76 | 267.09 | 250.13 |
| Placement | | 465 s | 437 s | 370 s | 371 s |
| Routing | | 2,242 s | 1,688 s | 891 s | 1,365 s |

```
clk_rx_left  109.57 MHz at 100.00 PASS  rst_rx_left_TRELLIS_FF_Q.Q -> u_subsystem.gen_rx_lane[2].u_pcs_rx.state_TRELLIS_FF_Q_1.DI (9.13 ns)
clk_core      60.96 MHz at  50.00 PASS  u_subsystem.u_bond.tx_up_TRELLIS_FF_Q.Q -> u_subsystem.u_initiator.commit_TRELLIS_FF_Q_29.LSR (16.41 ns)
clk_sdram    145.37 MHz at 143.00 PASS  u_sdram.read_data_fifo.sync_rd_gray.q_TRELLIS_FF_Q_10.Q -> u_sdram.read_data_fifo.rd_ptr_at_wr_TRELLIS_FF_Q_9.DI (6.88 ns)
```

Resources on seed 1: 38,291 LUT4 and carry cells (36,017 LUT4), 36,029 flip-flops, 168 DP16KD, 2 EHXPLLL, 132 I/O and 81 I/O logic cells, against 36,286, 34,749 and 168 in release 1.2. The memory engine takes 1,853 LUT4 and carry cells and 1,195 flip-flops out of context, where it reaches 118.7 MHz against its 67 MHz target. Seed 1 routes 333,800 general wires, with 2,067 tiles at 48 or more (301,261 and 1,604 in release 1.2). `placement_seed1.png` shows seed 1 coloured by unit.

## Margin on the receive lanes

| Release | clk_rx_left, seeds 1 to 4 (MHz) | In hand | clk_core (MHz) |
|---|---|---|---|
| 1.2, commit 9ce5af9 | 100.74, **96.99**, 102.00, 103.31 | -3.0% to 3.3% | 61.03 to 63.92 (seeds 1, 3, 4) |
| 1.3, commit e3b853e | 109.57, 106.08, 104.38, 124.04 | 4.4% to 24.0% | 59.14 to 60.96 |
| commit 4855016, reset flops in the lane regions | 122.34, 114.26, 122.76, 119.22 | 14.3% to 22.8% | 58.66 to 61.72 |

The RX PCS now registers the block classes (sync, marker and control checks, the marker's name and sequence) a lane cycle after the descrambler, and lock loss, qualification, the FIFO entry and the counters act on the registered classes (RX PCS block classes, run record). The path from the descrambler to the counter enables that limited every seed of release 1.2 is gone from the top of the reports. On seeds 1 to 3 the worst left path now starts at the `rst_rx_left` reset flop, which the placer left at the top of the core region (at tile 57, 16 on seed 3, 3.14 ns of routing to lane 2), so seed 3 keeps 4.4% and misses the aim of 5% by 0.6%. The core keeps 18% to 22%, which meets its aim of 15%.

The left lanes had a fifth of the right lanes' margin in release 1.2 because their worst path was the same logic, 0.9 ns longer: the counters sat farther from the descrambler on the left (52 tiles on average against 43), and synthesis built the counter reset through three LUTs on three left lanes against one right lane. With a path at 97% to 99% of the period, that difference decided the margin (RX PCS block classes, run record, section Why the left lanes had a fifth of the margin).

After the release, holding the two receive reset flops in their lane regions, as the core reset flop is held amid the core, took the left lanes to 114.26 to 122.76 MHz and the right to 118.44 to 121.58 MHz, with the core at 58.66 to 61.72 MHz and every clock met on all four seeds (placement 432 to 530 s, routing 717 to 1,200 s). These seeds were routed from this run's netlist beside its coverage step, and their crossings were not checked. That change is in the flow settings only and was not run through a whole release.

## Host program, looped board and late start

The rerun's full eye scan through the host program scanned B's lanes over taps 0 to 127 with the lane model's eyes of `top_eye_scan` and found the centres 39, 33, 86, 74, 61, 96, 49 and 91, the model's centres at 25 ps a tap. Its list passed `flow/calibration.py check`, and the image packed with it read back every tap:

```
PASS calibration readback: lane 0 X0/Y26/IOLOGICA in MIB_R26C0:PICL0: 39, list 39
PASS calibration readback: lane 4 X126/Y26/IOLOGICA in MIB_R26C126:PICR0: 61, list 61
```

The host rate run filled, moved and checked 2 MB each way from the host program alone, with no byte differing, but its window was below the target:

```
RATE host_rate writes into A: host window 2.888 Gb/s, testbench window 2.888 Gb/s
RATE host_rate writes into B: host window 2.888 Gb/s, testbench window 2.889 Gb/s
```

The testbench-driven `top_rate_write` of this run reaches 3.009 and 3.020 Gb/s on the same image. The cause has not been found.

The looped board's rate runs in the rate step: `loop_rate_write` 3.021 Gb/s window and 2.992 Gb/s end to end, `loop_rate_read` 3.021 and 2.995 Gb/s, 2 MB each with every byte compared. The coverage step ran the looped board's bring-up, DMA, control requests, cable pull, pattern session and short eye scan, the memory engine's 2 MB test and four late starts of a board built with the 20 ps list.

## Not checked or failed

- The host step failed in this run (runner faults, fixed in 0ec0f6d). In its rerun `host_rate` missed 2.9 Gb/s at 2.888 Gb/s each way.
- The coverage step failed on `loop_eye_scan_short`: after the scan task began to read the peer's PATTERN_CTRL after each tap, on the loop it read board B, which sends nothing, and the scan aborted. Commit fb65df1 reads the side's own PATTERN_CTRL on the loop, and the test then passed. The coverage step was not run again, and the host program's runs are not in the coverage build.
- Seed 3 keeps 4.4% on the left receive lanes, against the aim of 5%. Seed 1 took 2,707 s to place and route, 7 s over the 45-minute aim.
- Both committed calibration lists still hold 40 taps on every input, so the two board images do not differ.
- No image was loaded on a board, and the host program has not run on a bench.
