# Release 1.3

`make release` ran on a clean clone of commit c0ea2ae with an empty build folder, started at 04:21 and ended at 06:07 (6,384 s, 106 minutes). The four seeds started first at normal priority after synthesis, and the other steps ran beside them under `nice -n 10`, with a CI run of the same commit beside its first 20 minutes. Every step passed.

```
PASS seeds: PASS seeds: committed seed 1 closes, 3 of 3 others close [2359 s]
PASS constraints: PASS clock clk_sdram_capture: sdram 143.000 MHz [1 s]
PASS pin-table: PASS no stray port: every listed port exists [1 s]
PASS rate: PASS rate: 5 runs, 8 directions, lowest window 3.009 Gb/s, lowest end-to-end 2.989 Gb/s, at least 2097152 bytes compared each [1614 s]
PASS host: PASS host: 2 runs passed, list board board_b, taps 39 33 86 74 61 96 49 91 [3203 s]
PASS crossings: PASS crossings: 185 crossings, bounded in the routed delays of seeds 1 2 3 4 [7 s]
PASS coverage: PASS coverage: 94.7% of 2929 lines under rtl/ against 90% [6144 s]
PASS netlist-smoke: PASS netlist smoke: top_bringup_perm +first_config=1 +configs=2 and top_pattern_pins (8 of 8 lanes of B exact over 8 or more periods) on the synthesized netlist of both boards, 4 wire captures agree with the reference model [2745 s]
PASS xprop: PASS xprop: link up from power-up in 2 runs (receive clock late early), pattern session on the loop exact on 8 lanes in each (5/5 periods), no unknown control output after any reset, 3 of 3 planted unknowns caught [312 s]
PASS bitstream: PASS bitstream: board_a 1408996 bytes from constraints/calibration/board_a.txt (board board_a), board_b 1408996 bytes from constraints/calibration/board_b.txt (board board_b), DEL_VALUE read back on 8 inputs of each, the images differ in the lane DEL_VALUE words alone (0 of 8 inputs differ), and the host program's list read back [60 s]
release took 6384 s
```

Against the first release 1.3 run (commit e3b853e, runs/2026-12-22-release-1.3/README.md) the image takes a write's tag only after its payload is staged (runs/2026-12-23-write-tag-after-staging.md), holds the receive reset flops in their lane regions, and takes the link state into the initiator through a register. `make release` of d78d0e4, the same design without that register, also passed every step (from 02:56 to 04:51, 6,878 s). Its core met every clock but missed the aim of 15% in hand on seeds 2 and 3, which is why the register was added and the release run again.

## Seeds

Seeds 1 (committed), 2, 3 and 4 were placed and routed side by side with the static placer, two threads each, the committed constraints and no allow-fail or allow-unconstrained option. Every clock is met on every seed with every margin aim met, and no hold violation is reported (nextpnr-ecp5 0.11.1).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 67.18 | 66.96 | 65.14 | 63.66 |
| clk_rx_left | 100 MHz | 120.16 | 123.08 | 122.96 | 128.62 |
| clk_rx_right | 100 MHz | 117.43 | 124.77 | 112.88 | 132.86 |
| clk_tx_left | 100 MHz | 150.42 | 119.03 | 137.23 | 134.03 |
| clk_tx_right | 100 MHz | 148.04 | 147.78 | 138.87 | 136.18 |
| clk_sdram | 143 MHz | 148.24 | 152.44 | 159.64 | 167.45 |
| usb_clkout | 60 MHz | 96.42 | 103.73 | 99.01 | 95.98 |
| clk25 | 25 MHz | 261.23 | 294.29 | 283.13 | 280.11 |
| Placement | | 409 s | 455 s | 370 s | 386 s |
| Routing | | 713 s | 1,881 s | 1,215 s | 723 s |

```
clk_core      67.18 MHz at  50.00 PASS  u_subsystem.u_trace.u_buffer.mem.0.28.DOB7 -> u_subsystem.u_trace.read_entry_TRELLIS_FF_Q_60.DI (14.89 ns)
clk_rx_left  120.16 MHz at 100.00 PASS  u_subsystem.gen_rx_lane[1].u_pcs_rx.name_TRELLIS_FF_Q_2.Q -> u_subsystem.gen_rx_lane[1].u_pcs_rx.count_qualify_losses_TRELLIS_FF_Q_31.CE (8.32 ns)
clk_rx_right 117.43 MHz at 100.00 PASS  u_subsystem.gen_rx_lane[5].u_check_ram.mem.0.1.DOB7 -> u_subsystem.gen_rx_lane[5].u_check.pattern_word_TRELLIS_FF_Q_61.M (8.52 ns)
clk_sdram    148.24 MHz at 143.00 PASS  u_sdram.write_data_fifo.sync_wr_gray.q_TRELLIS_FF_Q_9.Q -> u_sdram.write_data_fifo.wr_ptr_at_rd_TRELLIS_FF_Q_9.DI (6.75 ns)
```

Resources on seed 1: 38,912 LUT4 and carry cells, 36,062 flip-flops, 168 DP16KD, 2 EHXPLLL, 132 I/O and 81 I/O logic cells. Seed 1 routes 320,046 general wires, with 1,767 tiles at 48 or more. `placement_seed1.png` shows seed 1 coloured by unit.

## Margin on the receive lanes and the core

| Run | clk_rx_left, seeds 1 to 4 (MHz) | Lanes in hand, least | clk_core, seeds 1 to 4 (MHz) |
|---|---|---|---|
| Release 1.2, commit 9ce5af9 | 100.74, **96.99**, 102.00, 103.31 | -3.0% | 61.03 to 63.92 (seeds 1, 3, 4) |
| First 1.3 run, commit e3b853e | 109.57, 106.08, **104.38**, 124.04 | 4.4% | 59.14 to 60.96 |
| Commit d78d0e4 | 137.25, 124.44, 113.25, 136.05 | 13.3% | 58.46, **55.58**, **55.40**, 58.52 |
| Release 1.3, commit c0ea2ae | 120.16, 123.08, 122.96, 128.62 | 12.9% (clk_rx_right, seed 3) | 67.18, 66.96, 65.14, 63.66 |

The left lanes gained their margin from two changes. The RX PCS registers the block classes a lane cycle after the descrambler, which removed release 1.2's worst path from the descrambler to the counter enables, and the two receive reset flops are held in their lane regions, which removed the first 1.3 run's worst left path from `rst_rx_left` placed at the top of the core. Why the left lanes had a fifth of the right lanes' margin in release 1.2 is written in the RX PCS block classes run record, section Why the left lanes had a fifth of the margin.

On d78d0e4 the core's worst path on every seed ran from the bond's `tx_up` or `rx_bonded` flop through `link_up` or `link_down` into the initiator, and on through the channel pick and the lookup to the commit register, or through the generation change and the channel end count to `ch_busy` (17.09 to 18.05 ns). The first release 1.3 run had the same start at 16.41 ns, and taking the write's tag after staging added the slot pick to it. The initiator now takes `link_up` and `link_down` through a register and acts on a loss one core cycle after the framer (Chip-to-chip link specification, section Leaving link-up), and the core's worst path moved to the trace unit's read path (14.89 to 15.71 ns) on three seeds and to the memory engine's order pointer into `ch_busy` on seed 3 (15.35 ns).

## Rate, host program and looped board

```
RATE top_rate_write writes into B: window 3.009 Gb/s, end-to-end 2.995 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_write writes into A: window 3.020 Gb/s, end-to-end 2.989 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_read reads into A: window 3.020 Gb/s, end-to-end 2.993 Gb/s, 2097152 bytes compared, 0 differ
RATE top_both_read reads into B: window 3.021 Gb/s, end-to-end 2.993 Gb/s, 2097152 bytes compared, 0 differ
RATE loop_rate_write writes into A: window 3.021 Gb/s, end-to-end 2.992 Gb/s, 2097152 bytes compared, 0 differ
RATE loop_rate_read reads into A: window 3.021 Gb/s, end-to-end 2.995 Gb/s, 2097152 bytes compared, 0 differ
POOL top_rate_write board A: all 7 memory tags held 65.0% of 281011 core cycles, held with a channel waiting 1.8%, no tag for a waiting channel 2.0%, most held 7
```

The lowest end-to-end figure rose from 2.935 to 2.989 Gb/s against release 1.1 to the first 1.3 run.

The host step ran the full eye scan and the 2 MB rate run through the host program. The scan found the model's eye on every lane of B and centred taps 39 33 86 74 61 96 49 91, with no void reading in 10,569 us, and wrote the calibration list that the bitstream step packed. The rate run filled, moved and checked 2 MB each way from the host program alone, with no byte differing:

```
program:   RATE host_rate writes into A: host window 3.020 Gb/s, testbench window 3.020 Gb/s
program:   RATE host_rate writes into B: host window 3.020 Gb/s, testbench window 3.021 Gb/s
POOL host_socket board A: all 7 memory tags held 70.4% of 138954 core cycles, held with a channel waiting 2.0%, no tag for a waiting channel 2.2%, most held 7
  board A TX: 16843 rows, markers 1.6%, IDLE fill 0.0% of blocks, framer with nothing offered 0.0%, request behind a response 0.4%, response behind a request 88.9%
```

The run still falls into the phase in which nearly every write acknowledge waits behind a request frame (88.9%), as in the first 1.3 run, but the pool no longer runs out and the framer always has a frame to send. In the first 1.3 run the same run reached 2.888 Gb/s.

## Coverage, netlist and four-state runs

Coverage reached 94.7% of 2,929 lines under rtl/ against the 90% target, from 58 top-level runs with line coverage, every one passed: every test of `bash tests/top/run.sh more` except the host program's runs, the full eye scans at 25 and 20 ps a tap, `top_mem_engine` with 2 MB, the looped board's tests (`loop_eye_scan_short` among them, which failed in the first 1.3 run) and the five late starts on a build of B with the 20 ps list. The late starts brought the link up 39.1 to 46.6 us after the late board's forwarded clock and the first frame to its target 72.4 us after it, and A's 4 KB write and read issued at link-up waited for the late board's first SDRAM initialization and ended without error.

The netlist smoke test ran `top_bringup_perm` on the reversed cable and the pattern session `top_pattern_pins` with both boards on the synthesized netlist, and all 4 wire captures agree with the reference model. The four-state run came up from power-up with the receive clock started late and early, ran a pattern session of 5 periods exact on 8 lanes in each, showed no unknown control output after any reset and caught 3 of 3 planted unknowns.

## Crossings and bitstream

All 185 crossings, the memory engine's and the meter's among them, are bounded in the routed delays of seeds 1 to 4. The bitstream step packed board A and board B from seed 1 with their committed calibration lists, 1,408,996 bytes each, and read DEL_VALUE back on 8 inputs of each. With both lists at 40 taps the two images differ in no lane word. An image packed with the host program's list (39 33 86 74 61 96 49 91) read back every tap.

## Not checked or failed

- Every step passed. The host program has run against the simulation only (README known issue 28).
- The CI run beside the release took 1,194 s. The CI time of 1,055 s in the README was taken on d78d0e4 with nothing beside it.
- The rate runs use one seed, one start order and one skew pattern, so other phases of the two directions' frames are not searched (README known issue 33).
- Both committed calibration lists still hold 40 taps on every input, so the two board images do not differ.
