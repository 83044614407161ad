# Receive lane margin: registered block classes

In release 1.2 the worst left receive path of every seed ran inside one RX PCS, from the descrambler's output register through the block classes (the 64-bit marker compare, the sync and control checks, the name and sequence compare) and the qualification next state to the enable of a 32-bit lane counter. The PCS now registers the classes one lane cycle after the descrambler (commit 64ba2e6), and the lock-loss window, qualification, the FIFO entry and every counter act on the registered classes. The block itself is taken for the FIFO entry from the descrambler, which holds it until the next block 16 or 17 cycles later, so the stage adds 10 flip-flops a lane rather than a 66-bit copy. Every count and state sequence is unchanged. An entry is written one cycle later than before, and a lock loss drops `locked` one cycle later, in the same cycle as the last entry as before, so the checker sees the same alignment. The block gate opens for one more cycle a block (closed in 76% of locked cycles instead of 82%).

## Tests

| Suite | Result |
|---|---|
| `tests/unit/pcs/run.sh` | 56 passed, 0 failed, no test changed |
| `tests/unit/pattern_smoke/run.sh` | 11 passed, 0 failed |
| `tests/unit/refmodel/run.sh` | 45 passed, 0 failed |
| `bash tests/top/run.sh ci` | 9 passed, 0 failed |
| `make release-crossings` on the four seeds below | 185 crossings bounded, 932 passed, 0 failed |

No unit test encodes the PCS latency, so none needed an update. A copy of the PCS whose FIFO write still follows the unregistered block (`fifo_wr_en <= block`) fails `pcs_loopback_exact_offset3` and `pcs_clean_entries_and_counters_offset3` (`entry 1 (block 6): got 00000000000000000, expected 1c5944e4c0000001a`), so the loopback bench sees a misaligned stage.

## Out of context

`flow/ooc/pcs/run.sh`, seed 1 at 133 MHz:

| Clock | Commit 234eff8 | Commit 64ba2e6 |
|---|---|---|
| rx_clk | 166.44 MHz | 187.06 MHz |
| tx_clk | 163.45 MHz | 159.41 MHz |
| core_clk | 188.75 MHz | 195.31 MHz |
| LUT4, flip-flops | 1,240, 2,085 | 1,239, 2,095 |

The worst receive path is now the checker's pattern RAM output (4.26 ns clock to output) into its word register, 5.35 ns. The transmit side did not change, so its 4 MHz is placement noise.

## Four seeds

Synthesis ran once, then the four seeds ran side by side as `release-seeds` runs them (`make release-seed-N`, static placer, two threads, the committed constraints) under `nice -n 5`, beside a rerun of release 1.2's seed 1 and other jobs on the machine. The rerun of commit 9ce5af9's seed 1 gave every figure of the release record again (100.74 MHz on the left lanes), so its routed reports were read below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 61.03 to 61.30 | met to **56.34** | 62.72 to 61.70 | 63.92 to 58.15 |
| clk_rx_left | 100 MHz | 100.74 to 110.22 | **96.99** to 124.10 | 102.00 to 118.91 | 103.31 to 124.01 |
| clk_rx_right | 100 MHz | 110.18 to 126.95 | met to 131.87 | 113.39 to 125.27 | 117.58 to 128.19 |
| clk_tx_left | 100 MHz | 145.58 to 131.56 | met to 128.12 | 131.91 to 152.25 | 136.41 to 130.36 |
| clk_tx_right | 100 MHz | 126.37 to 140.94 | met to 124.44 | 146.93 to 161.52 | 142.67 to 130.99 |
| clk_sdram | 143 MHz | 159.72 to 153.70 | met to 156.91 | 158.13 to 154.75 | 152.65 to 145.73 |
| usb_clkout | 60 MHz | 102.07 to 109.91 | met to 110.50 | 102.04 to 104.28 | 107.77 to 114.30 |
| clk25 | 25 MHz | 273.37 to 251.26 | met to 271.81 | 258.26 to 301.93 | 278.24 to 282.73 |
| Placement | | 403 to 364 s | 323 to 414 s | 392 to 349 s | 354 to 348 s |
| Routing | | 633 to 1,849 s | 1,531 to 1,108 s | 2,188 to 394 s | 1,018 to 1,121 s |

Each cell gives release 1.2 and then commit 4a0ec2e. Every clock is met on every seed with no hold violation, and the seed table passes (`committed seed 1 closes, 3 of 3 others close`). The left lanes have 10.2% to 24.1% in hand and the right lanes 25.3% to 31.9%, against the aim of 5%. The core has 12.7% on seed 2, which misses the aim of 15%, and 16.3% to 23.4% on the others. Seed 1 uses 36,240 LUT4 and carry cells and 34,829 flip-flops.

```
seed 1 clk_rx_left 110.22 MHz  gen_rx_lane[0].u_pcs_rx.name_TRELLIS_FF_Q_2.Q -> gen_rx_lane[0].u_pcs_rx.count_qualify_losses_TRELLIS_FF_Q_23.CE (9.07 ns)
seed 2 clk_rx_left 124.10 MHz  gen_rx_lane[0].u_pcs_rx.marker_name_TRELLIS_FF_Q_1.Q -> gen_rx_lane[0].u_pcs_rx.count_qualify_losses_TRELLIS_FF_Q.CE (8.06 ns)
seed 3 clk_rx_left 118.91 MHz  rst_rx_left_TRELLIS_FF_Q.Q -> gen_rx_lane[0].u_pcs_rx.count_blocks_TRELLIS_FF_Q_31.CE (8.41 ns)
seed 4 clk_rx_left 124.01 MHz  gen_rx_lane[0].u_pcs_rx.marker_name_TRELLIS_FF_Q_1.Q -> gen_rx_lane[0].u_pcs_rx.count_qualify_losses_TRELLIS_FF_Q.CE (8.06 ns)
seed 2 clk_core     56.34 MHz  u_bond.rx_bonded_TRELLIS_FF_Q.Q -> u_initiator.commit_TRELLIS_FF_Q_33.LSR (17.75 ns)
```

The worst left path still ends at a counter enable of lane 0, now from a registered class through 7 LUTs, with 4.06 ns of it in two hops from the qualification logic (row 14) to the counters (row 68) on seed 1. The core path of seed 2 is the initiator's, as in release 1.2: `link_up` leaves the bond at row 25 and reaches the initiator at row 77 through 3.45 ns of routing, followed by 11 LUT levels and a carry chain. Nothing in it comes from the PCS, and its spread over seeds (56.34 to 61.70 MHz) is placement, so no fix of it was tried here.

## Why the left lanes had a fifth of the margin

Both sides' worst paths in release 1.2 were the same logic. On seed 1 the left one (lane 0) took 9.93 ns through 10 LUTs with 7.91 ns of routing, the right one (lane 7) 9.08 ns through 9 LUTs with 7.24 ns. With a 10 ns period that is 0.07 ns against 0.92 ns of slack, so a path 9% longer kept about a tenth of the slack. The worst arrival at any PCS register of each lane, read from the routed timing report, shows the left lanes slower as a group, not one bad lane:

| Lane | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Release 1.2, seed 1 (ns) | 9.93 | 9.01 | 8.56 | 9.16 | 8.15 | 8.36 | 7.57 | 9.08 |
| Registered classes, seed 1 (ns) | 9.07 | 8.69 | 7.54 | 7.23 | 7.88 | 7.17 | 6.77 | 7.47 |
| Registered classes, seeds 2 to 4 (ns) | 8.06 to 8.41 | 7.60 to 7.85 | 6.85 to 7.41 | 7.27 to 7.76 | 7.31 to 7.75 | 6.89 to 7.58 | 7.07 to 7.70 | 7.43 to 7.77 |

The placement (`runs/2026-12-22-release-1.2/placement_seed1.png` and `2026-12-22-rx-pcs-classes-seed1.png`, drawn by `flow/placement_png.py`) shows no crowding on one side. The two lane regions are mirror images and hold 14,606 and 14,600 cells, and on both sides the receive lanes spread over the region's whole height. Two things in the reports do differ by side.

- Every lane's counters sit at the inner lower corner of its region, next to the core side of their snapshot, 38 to 61 tiles from the lane's descrambler, so the enable always crosses most of the region. On seed 1 of release 1.2 the left counters were 52 tiles from their descrambler on average and the right ones 43.
- Synthesis does not map the eight identical lanes alike after flattening. In release 1.2 the counter enables were 8 to 10 LUTs deep (left lane 1 the deepest), and the counter reset was built through three LUTs instead of the reset flop on lanes 1, 2, 3 and 6, three left lanes against one right. In the new netlist this falls on lanes 0 and 1. Lane 0 is the slowest lane on every seed and lane 1 is among the three slowest.

We read the fifth as these two effects on a path that used 97% to 99% of the period on the seeds that met, where a 0.9 ns difference decides the margin. With the classes registered the same path uses 68% to 91% of it, and the sides differ mainly by lanes 0 and 1. The reset flop of the left lanes is placed 5 to 18 columns outside its region on every seed, against 3 to 6 on the right, and it limits seed 3. If more margin is needed, registering the counter enables would take the qualification logic off the long hop to the counters.

## Not checked or failed

- The core misses the aim of 15% on seed 2 (56.34 MHz). The lane clocks meet their aim on every seed.
- The per-lane arrivals and the cause above come from one seed of release 1.2 (seed 1, rerun) and the four new seeds. Seeds 2 to 4 of release 1.2 were not rerun.
- `make release` was not run: coverage, the netlist smoke test, the four-state run, the rate runs and the bitstream were not repeated on this netlist. The longer and full top-level sets were not run.
- Routing times were taken beside other jobs and are not comparable one for one with the release record.
