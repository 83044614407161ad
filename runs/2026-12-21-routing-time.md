# Routing time of the placement regions

In release 1.0 (commit f4f0950) a seed spent 2,273 to 4,437 s in the router, against 11 to 14 minutes for a whole seed at commit 0dbb437. The router's effort does not depend on the machine's load: nextpnr is deterministic for a seed, and seed 1 of f4f0950 routed here again took exactly the same 302,693 arc routes as in the release (2,651 s beside other runs), while 0dbb437 needed 212,825 (415 s). Most of that effort went into the last tenth of the arcs, where each batch of 1,000 took 10 to 45 s instead of 1 s.

We found two causes in `flow/preplace.py`, which gives a cell its region from its name.

- Yosys names a LUT or carry cell after a net beside it, often an input, and an unnamed cell after the chain of cells back to the nearest named net. The register bank's read mux, the DMA length compare and other core logic took the names of the lane status and counter flip-flops they read first (`u_subsystem.gen_rx_lane[7].u_status_sync.q_LUT4_A_Z_LUT4_D_Z...`). In f4f0950, 1,548 combinational cells held in the left lane region and 428 in the right one fed only core flip-flops. Their nets ran from one lane region to the other and back to the core: the nets between the two lane regions used 8,069 general wires over an average span of 59 tiles. The same naming was behind the packed groups that named two regions.
- The core region held 61% to 67% of its LUT sites filled, while a fifth of the die's logic tiles, mostly in its lower corners, stayed empty. With the naming fixed but the old rectangles (run C), seed 1 still routed for 1,025 s.

The fix gives a combinational cell the region of the flip-flops that its output reaches through other combinational cells, and leaves it free when those lie in two regions or in none. Flip-flops keep the region of their name. The core region now reaches the bottom edge over the SDRAM region, and the lane regions reach row 60. The core reset flop, which drives 3,548 pins, sat at the top edge with 3.5 ns of routing into the core's logic on seeds 2 to 4 of run D (core 57.34 to 59.45 MHz), so it is held in a small region amid the core (run F).

```
preplace: 2048 combinational cells moved to the region of the flip-flops they feed
preplace: 1349 combinational cells freed, feeding flip-flops of two regions or of none
preplace: 9670 cells constrained to lanes_left
preplace: 9664 cells constrained to lanes_right
preplace: 22858 cells constrained to core_middle
preplace: freed 0 cells of packed groups that name two regions
```

## Congestion

Fill and routing per region on seed 1, from the routed netlist (`flow/placement_png.py --wires` draws the wire use per tile):

| Run | lanes_left LUT | lanes_right LUT | core_middle LUT | general wires | tiles with 48 wires or more |
|---|---|---|---|---|---|
| 0dbb437 | 36.1% | 38.4% | 65.0% | 198,064 | 620 |
| f4f0950 | 48.3% | 40.1% | 61.0% | 215,350 | 821 |
| C, naming fixed | 34.6% | 35.7% | 67.2% | 199,305 | 561 |
| F, this fix | 30.6% | 32.2% | 57.4% | 196,377 | 511 |

The larger regions alone do not do it. With the old naming and the new rectangles (run E), seed 1 had routed 169,000 arcs in 1,280 s with 56,968 still open, and the run was stopped there.

## Before and after

Every run placed and routed the netlist of the release's RTL, synthesized once at commit be5e51f, except the 0dbb437 run, which used that commit's own RTL and flow. Run A used the placement script of f4f0950, C the fixed naming with the old rectangles, E the old naming with the new rectangles, D commit 8739d81 (naming and rectangles) and F commit ce37844 (D and the held reset flop). The table gives seed 1 of every run, and seeds 2 to 4 of the release, D and F. The runs of this record went side by side, three or four at a time, on the shared machine. The times of the fix come from the seed report, placement from the stage stamps and routing from the router's time line. Release 1.0 and runs A, C and E have no placement stamp.

| Run | Seed | Placement s | Routing s | Arc routes | clk_core | clk_tx_left | clk_tx_right | clk_rx_left | clk_rx_right | clk_sdram | usb_clkout | Hold |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 0dbb437 | 1 | | 415 | 212,825 | 57.66 | 115.07 | 125.36 | 126.21 | 116.16 | 174.09 | 145.29 | not checked |
| release 1.0 | 1 | | 2,273 | 302,693 | 63.21 | 123.12 | 136.72 | 120.47 | 121.68 | 155.91 | 165.54 | 0 |
| release 1.0 | 2 | | 2,682 | 319,170 | 63.22 | 121.92 | 135.24 | 108.55 | 111.56 | 167.11 | 162.44 | 0 |
| release 1.0 | 3 | | 2,481 | 287,604 | 59.00 | 124.30 | 132.21 | 118.47 | 121.08 | 167.48 | 156.23 | 0 |
| release 1.0 | 4 | | 4,437 | 319,828 | 59.04 | 142.80 | 129.20 | 118.47 | 111.76 | 159.08 | 166.53 | 0 |
| A, f4f0950 again | 1 | | 2,651 | 302,693 | 63.21 | 123.12 | 136.72 | 120.47 | 121.68 | 155.91 | 165.54 | 0 |
| C, naming fixed | 1 | | 1,025 | 238,363 | 65.05 | 123.72 | 125.19 | 110.85 | 115.61 | 157.04 | 158.58 | 0 |
| D, naming and rectangles | 1 | 567 | 309 | 197,096 | 60.94 | 139.02 | 128.73 | 118.05 | 111.62 | 164.96 | 164.93 | 0 |
| D | 2 | 640 | 357 | 194,534 | 57.34 | 137.76 | 129.03 | 106.60 | 114.01 | 169.26 | 175.72 | 0 |
| D | 3 | 585 | 412 | 200,630 | 57.84 | 123.98 | 139.80 | 120.38 | 121.17 | 159.26 | 166.31 | 0 |
| D | 4 | 597 | 405 | 202,074 | 59.45 | 118.40 | 138.20 | 109.45 | 113.82 | 167.76 | 173.55 | 0 |
| F, this fix | 1 | 558 | 358 | 196,169 | 63.34 | 129.63 | 130.53 | 114.01 | 118.82 | 163.75 | 162.44 | 0 |
| F | 2 | 483 | 507 | 206,220 | 62.39 | 129.52 | 114.97 | 117.81 | 119.59 | 175.35 | 178.38 | 0 |
| F | 3 | 492 | 439 | 198,931 | 62.06 | 131.77 | 133.03 | 121.39 | 113.37 | 162.79 | 153.21 | 0 |
| F | 4 | 513 | 519 | 211,343 | 63.03 | 130.80 | 131.94 | 113.43 | 112.82 | 163.59 | 163.56 | 0 |

The seed table of the fix, from `flow/seed_table.py` on the four reports of `make pnr FPGA_SEED=N` at commit ce37844:

```
hold                               0               0               0               0
placement s                      558             483             492             512
routing s                        358             507             439             519
PASS seed 1: every clock met, no hold violation
PASS seed 2: every clock met, no hold violation
PASS seed 3: every clock met, no hold violation
PASS seed 4: every clock met, no hold violation
PASS seeds: committed seed 1 closes, 3 of 3 others close
```

Every clock meets on all four seeds, with 24% to 27% in hand on the core (release 1.0: 18% to 26%) and at least 12% on the lanes. The core's worst paths are again the bond state into the initiator's commit (15.79 to 16.11 ns) and, on seed 4, the scheduler's flush into its gather enable (15.86 ns). The crossing check bounds every routed crossing on all four seeds (227 checks on seed 1, 226 on each of the others).

The lane regions of the fix keep room for the payload checker. At 30.6% and 32.2% of their LUT sites and 44% and 45% of their flip-flop sites, 1,000 to 2,000 more LUTs a side would fill 37% to 46%. Each lane region holds 30 (left) or 28 (right) block RAM sites in rows 22 and 46, against 16 pattern RAMs a side. The lane FIFOs' 16 block RAMs a side are free and can move to the sites beside the regions.

## Release order

`make release` now starts the four seeds first at the normal priority and runs every other step beside them under `nice -n 10`, with 4 coverage jobs instead of 6. A simulation then takes only the cores that the four routers leave idle. In release 1.0 the simulations ended 28 to 33 minutes after the start, and the seeds ran for 83 minutes. A seed of the fix took 14 to 18 minutes beside three others and the other work of the machine, so we expect the release to take about 45 minutes, led by coverage. Each result line now ends with the step's time, and the last line gives the whole release's. The crossing check and the bitstream run only when they are among the release steps.

## Not checked

- No whole `make release` was run with this order, so its time is an estimate from the step times of release 1.0 and the seed times above. A run of its constraint, pin table and four-state steps showed the simulations at nice 10 and the result lines with their times (`PASS xprop: ... [387 s]`).
- The payload checker's room is estimated from the fill figures. Its logic and block RAMs were not placed.
- The seeds ran beside other work on a shared machine, so the times of the fix and of the release are not from a quiet machine. The arc-route counts do not depend on the load.
- Hold is analysed only as far as nextpnr-ecp5 0.11.1 does. The 0dbb437 run used that commit's report, which had no hold check.
