# Release 1.4, second run

`make release` ran on a clean clone of commit 61e4503 with an empty build folder, from 05:22. That commit holds the SDRAM pad registers beside their pins with the pad delay step, the capture hop's bound, the host bridge's reset mask, the DMA go's status clear, the power-up flags of the SDRAM controller, the receive delay control and the memory engine, and the remote reset hold of 64 oscillator cycles. Two steps failed on the flow rather than the design and were run again from later commits with the same RTL: the netlist smoke test (commit 3fa8609 maps the DQ pad buffers back to tristate cells before the Verilator build) and the seeds with the crossing and pad delay steps (commit 176aa02 stops the host region above the core region, and the late steps ran with the crossing check of 49785f0, which reads the new pad buffers). `git diff 61e4503 49785f0 -- rtl` is empty. The machine ran other simulations and CI beside these runs (load 6 to 25 on 15 cores).

| Step | Result |
|---|---|
| constraints, pin-table | PASS |
| seeds (176aa02) | PASS: all four seeds met every clock with no hold violation, core 67.59 to 70.26 MHz, lanes at least 108.41 MHz (`clk_rx_left`, seed 2); the step took 7,021 s |
| crossings (176aa02 seeds, script of 49785f0) | PASS: 187 crossings bounded in the routed delays of all four seeds; the capture hop arrives in 1.38 ns against 4.07 ns |
| pad-delays (176aa02 seeds) | FAIL: seeds 1 and 4 keep every pad input within 1.0 ns (worst 0.966 and 0.983 ns); seed 2 has one at 1.010 ns and seed 3 one at 1.004 ns |
| rate | PASS: 6 runs, 10 directions of 2 MB, lowest window 2.916 Gb/s (`top_rate_mixed` into A), lowest end-to-end 2.908 Gb/s, every byte compared, 2,213 s |
| rate-matrix | FAIL: 42 of 46 rows passed; mixed traffic at 512 KB falls to 2.649 Gb/s in the window (runs 29, 30, 33 and 35 under 2.9), exactly as in the first run; the planted run is caught (2,243 s) |
| host | PASS: full eye scan (3,283 s) with the list 39 33 86 74 61 96 49 91, and `host_rate` at 2 MB, 3.020 Gb/s in the host's window each way (3,491 s) |
| coverage | PASS: 95.5% of 2,997 lines under rtl/, 63 runs passed and none failed (8,396 s); all four late-start variants and `top_calibrated_powerup` among them |
| netlist-smoke | FAIL in the release (the netlist did not build: Verilator refused the shipped TRELLIS_IO model's compare of T against z at the pins). Rerun from 3fa8609: PASS, built in 1,745 s, `top_bringup_perm` and `top_pattern_pins` (8 of 8 lanes of B exact) on the netlist of both boards, 4 wire captures agree with the reference model |
| xprop | PASS: link up from power-up with the receive clock late and early, pattern session exact on 8 lanes in each (5 periods), 3 of 3 planted unknowns caught, 442 s |
| bitstream | PASS, from seed 1 of 176aa02 with the list of the release's host step: board_a and board_b 1,438,421 bytes each, DEL_VALUE read back on 8 inputs each, the host program's list packed and read back. The release's own step on its seed 1 of 61e4503 passed too |

## SDRAM pad delays

Each DQ and DQM pin now has its own output register and, for DQ, its own tristate register, which drives the pad buffer's T input with no LUT between. The placement holds these registers in the PLC column next to the pin, within a row of its I/O tile, and the `dq_sync` flip-flops within three columns. The post-route script prints the routed delay into each of the 136 pad inputs, and `flow/check_pad_delays.py` fails a seed above 1.0 ns.

| Image | Placement of the pad registers | Worst routed delay to a pad | Pad inputs over 1.0 ns |
|---|---|---|---|
| f0eb48a, seed 1 | SDRAM region; one tristate register through 64 inverter LUTs, one DQM register for 8 pins | 6.211 ns (`sdram_dqm[0]`) | 72, and 64 driven by a LUT |
| trial, seed 1 | up to two columns out, within a row | 1.001 ns | 4 |
| 61e4503, seeds 1 and 4 (seeds 2 and 3 ran into the two-hour limit) | next column, within a row | 0.971 and 0.967 ns | 0 |
| 176aa02, seeds 1 to 4 | next column, within a row | 0.966, 1.010, 1.004 and 0.983 ns | 0, 1, 1 and 0 |
| trial, seed 3 | next column, the pin's own row | 0.982 ns | 0 |

The figure is set by the router as much as by the placement. nextpnr times no register-to-pad path, so these nets are routed for congestion alone, and from the adjacent PLC tile a pad input took from 0.18 to 1.01 ns. On seed 2 the worst input (1.010 ns, `sdram_dq[57]` T) came from a register in the pin's own row. The capture hop's routing is at most 0.876 ns on every seed.

## Seeds

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 68.78 | 69.18 | 67.59 | 70.26 |
| clk_rx_left | 100 MHz | 123.27 | 108.41 | 130.67 | 117.62 |
| clk_rx_right | 100 MHz | 137.72 | 133.46 | 132.52 | 132.07 |
| clk_tx_left | 100 MHz | 120.09 | 141.86 | 152.49 | 128.45 |
| clk_tx_right | 100 MHz | 130.02 | 134.61 | 115.43 | 129.23 |
| clk_sdram | 143 MHz | 156.86 | 164.66 | 151.22 | 160.28 |
| usb_clkout | 60 MHz | 105.33 | 104.66 | 108.93 | 107.49 |
| clk25 | 25 MHz | 313.68 | 255.69 | 286.12 | 245.16 |
| Worst pad input | 1.0 ns | 0.966 | 1.010 | 1.004 | 0.983 |
| Placement | | 672 s | 526 s | 673 s | 518 s |
| Routing | | 3,408 s | 4,384 s | 2,871 s | 6,477 s |

No hold violation is reported on any seed. Resources: 39,653 LUT4 and carry cells, 36,396 flip-flops, 174 DP16KD of 208. The core's worst path is in the trace unit's read path (14.54 to 14.79 ns on seeds 1 and 3). The capture hop from `clk_sdram_capture` to `clk_sdram` arrives in 1.38 ns on every seed against its bound of 4.07 ns (period less the 2.625 ns capture lag and a 0.3 ns setup). Routing took 2,871 to 6,477 s, against the 45-minute aim.

The first try of these seeds, from 61e4503 with the host region reaching row 16, met every clock on seeds 1 and 4 (core 66.49 and 68.51 MHz, routing 4,910 and 2,804 s), while seeds 2 and 3 were still routing at the two-hour limit. Its pad delays are in the table above.

![Placement of seed 1](placement_seed1.png)

## Not run or not met

- Mixed traffic at 512 KB misses 2.9 Gb/s in four matrix rows, as before; the 2 MB `top_rate_mixed` run passes (2.916 and 2.997 Gb/s in the window).
- The pad delay step fails on seeds 2 and 3, by 10 and 4 ps. A trial of seed 3 with each pin tile's registers in the pin's own row kept 0.982 ns, but that placement was not run on four seeds.
- Place-and-route time is over the 45-minute aim on every seed.
- The netlist smoke test and the seeds ran from later commits than the other steps, with the same RTL.

## Report lines

```
PASS seeds: committed seed 1 closes, 3 of 3 others close
PASS crossings: 187 crossings, bounded in the routed delays of seeds 1 2 3 4
PASS seed 1: 136 of 136 pad nets, worst 0.966 ns (sdram_dq[63] T), 0 over 1.0 ns, DQ capture hop routing at most 0.875 ns (sdram_dq[58])
FAIL seed 2: 136 of 136 pad nets, worst 1.010 ns (sdram_dq[57] T), 1 over 1.0 ns, DQ capture hop routing at most 0.876 ns (sdram_dq[5])
FAIL seed 3: 136 of 136 pad nets, worst 1.004 ns (sdram_dq[19] I), 1 over 1.0 ns, DQ capture hop routing at most 0.875 ns (sdram_dq[51])
PASS seed 4: 136 of 136 pad nets, worst 0.983 ns (sdram_dq[21] I), 0 over 1.0 ns, DQ capture hop routing at most 0.883 ns (sdram_dq[22])
RATE top_rate_mixed mixed into A: window 2.916 Gb/s, end-to-end 2.908 Gb/s, 2097152 bytes compared, 0 differ
RATE top_rate_mixed mixed into B: window 2.997 Gb/s, end-to-end 2.939 Gb/s, 2097152 bytes compared, 0 differ
PASS coverage: 95.5% of 2997 lines under rtl/ against 90%
```

The rate matrix table is in matrix_table.txt.
