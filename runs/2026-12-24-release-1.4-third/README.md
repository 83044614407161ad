# Release 1.4, third run

`make release` ran on a clean clone of commit 1d37697 with an empty build folder, from 11:00, and every step ran from that commit. The commit holds the same RTL as 61e4503 (`git diff 61e4503 1d37697 -- rtl` is empty) and adds the pre-route script that locks the route of each SDRAM DQ and DQM output and tristate register to its pad, the pad check's comparison of each routed delay with its locked route, and a place-and-route limit of 2.5 hours. The machine ran CI beside the first 14 minutes (load up to 31 on 15 cores, then 7 to 24).

| Step | Result |
|---|---|
| constraints, pin-table | PASS |
| seeds | PASS (committed seed 1 and 2 of 3 others close): seeds 1, 2 and 4 met every clock; seed 3 missed `clk_sdram` at 141.76 MHz against 143.00 MHz; no hold violation on any seed; 8,022 s |
| crossings | PASS: 187 crossings bounded in the routed delays of all four seeds; the capture hop arrives in 1.38 ns against 4.07 ns on each |
| pad-delays | PASS: every pad input within 1.0 ns on all four seeds, every one of the 136 routes locked before routing and kept by the router |
| rate | PASS: 6 runs, 10 directions of 2 MB, lowest window 2.916 Gb/s, lowest end-to-end 2.908 Gb/s, every byte compared (2,152 s) |
| rate-matrix | FAIL: 42 of 46 rows passed; mixed traffic at 512 KB falls to 2.649 Gb/s in the window (runs 29, 30, 33 and 35), as in the two earlier runs; the planted run is caught (2,102 s) |
| host | PASS: full eye scan with the list 39 33 86 74 61 96 49 91 (2,586 s), and `host_rate` at 2 MB, 3.020 Gb/s in the host's window each way (2,753 s) |
| coverage | PASS: 95.5% of 2,997 lines under rtl/, 63 runs passed, none failed (7,408 s) |
| netlist-smoke | PASS: `top_bringup_perm` and `top_pattern_pins` (8 of 8 lanes of B exact) on the netlist of both boards, 4 wire captures agree with the reference model (4,184 s) |
| xprop | PASS: link up from power-up with the receive clock late and early, pattern session exact on 8 lanes in each, 3 of 3 planted unknowns caught (581 s) |
| bitstream | PASS, from seed 1: board_a and board_b 1,439,970 bytes each, DEL_VALUE read back on 8 inputs each |

The release took 8,249 s.

## SDRAM pad routes

nextpnr times no register-to-pad net, so its router took these nets for congestion alone: from the adjacent PLC tile a pad input took 0.18 to 1.01 ns in the second run, and seeds 2 and 3 missed 1.0 ns. Before routing, the pre-route script now finds each net's route of least delay in nextpnr's pip delays, routes the 136 nets again with a price on every wire that another of them holds until no two share a wire, and binds the routes as locked. The router does not rip up a locked wire.

| Seed | Negotiation passes | Worst pad input | Pad nets locked and kept |
|---|---|---|---|
| 1 | 3 | 0.971 ns (`sdram_dqm[7]` I) | 136 |
| 2 | 3 | 0.952 ns (`sdram_dq[4]` T) | 136 |
| 3 | 5 | 0.956 ns (`sdram_dq[41]` T) | 136 |
| 4 | 4 | 0.959 ns (`sdram_dqm[3]` I) | 136 |

Each net alone has a route of at most 0.80 ns from these placements (read on seed 2 of 176aa02 with the other nets ignored). The eight nets of an I/O tile row compete for the few tile inputs that lead to the pads, and the second-best routes add one hop of about 0.19 ns. The trial placement of seed 3 with each register in its pin's own row gave about 0.97 ns in the same way (routes found with every other net removed), no better, so the placement was left as it was. The capture hop's routing is at most 0.882 ns on every seed.

## Seeds

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 68.39 | 69.09 | 68.48 | 69.17 |
| clk_rx_left | 100 MHz | 123.95 | 106.61 | 137.89 | 114.94 |
| clk_rx_right | 100 MHz | 139.33 | 136.89 | 133.76 | 137.04 |
| clk_tx_left | 100 MHz | 122.43 | 132.82 | 149.79 | 125.90 |
| clk_tx_right | 100 MHz | 129.50 | 134.55 | 115.33 | 129.33 |
| clk_sdram | 143 MHz | 159.59 | 160.26 | 141.76 (FAIL) | 156.10 |
| usb_clkout | 60 MHz | 107.03 | 105.08 | 105.63 | 107.05 |
| clk25 | 25 MHz | 285.47 | 257.80 | 286.12 | 247.89 |
| Worst pad input | 1.0 ns | 0.971 | 0.952 | 0.956 | 0.959 |
| Placement | | 750 s | 536 s | 756 s | 495 s |
| Routing | | 3,955 s | 4,375 s | 3,238 s | 7,175 s |

Resources: 39,653 LUT4 and carry cells, 36,396 flip-flops, 174 DP16KD of 208. The core's worst path is in the trace unit's read path (14.46 to 14.62 ns). Seed 4 routed for 7,175 s and would have ended outside the earlier two-hour limit.

Seed 3's `clk_sdram` path runs from the SDRAM write data FIFO's synchronized write pointer through its gray-to-binary conversion to `wr_ptr_at_rd` (7.05 ns, 2.19 ns of logic in ten LUTs and 4.86 ns of routing, against 6.993 ns). The netlist is the one of 176aa02 (same hash) and every cell of seed 3 sits on the same site as in that run's seed 3, which met `clk_sdram` at 151.22 MHz, so only the routing differs; the locked pad nets are the only input that changed, and they change which arcs the router queues and in what order. Counting LUT levels in the netlists (a script over the JSON netlist): the conversion is 10 LUTs deep in the image, 7 with the SDRAM bridge synthesized alone and 4 with the FIFO alone; each bit is XORed onto the next. A form with the XOR of each group of four gray bits held as a kept wire still synthesized 7 deep in the image, because synthesis built each bit from the next bit's result, so it was not adopted. The mapper appears to relax paths to the deepest logic of the whole image, which it cannot tell from paths of slower clocks; this was inferred from these depths and not confirmed in the mapper.

![Placement of seed 1](placement_seed1.png)

## Not run or not met

- Mixed traffic at 512 KB misses 2.9 Gb/s in four matrix rows, as before; the 2 MB `top_rate_mixed` run passes (2.916 Gb/s into A).
- Seed 3 misses `clk_sdram` by 57 ps.
- Place-and-route time is over the 45-minute aim on every seed.

## Report lines

```
PASS seeds: committed seed 1 closes, 2 of 3 others close
FAIL seed 3: clock clk_sdram fails: 141.76 MHz against 143.00 MHz
PASS crossings: 187 crossings, bounded in the routed delays of seeds 1 2 3 4 (seed 3 from a run that failed its seed report)
PASS seed 1: 136 of 136 pad nets, worst 0.971 ns (sdram_dqm[7] I), 0 over 1.0 ns, 136 locked before routing, 0 left to the router, DQ capture hop routing at most 0.882 ns (sdram_dq[57])
PASS seed 2: 136 of 136 pad nets, worst 0.952 ns (sdram_dq[4] T), 0 over 1.0 ns, 136 locked before routing, 0 left to the router, DQ capture hop routing at most 0.876 ns (sdram_dq[5])
PASS seed 3: 136 of 136 pad nets, worst 0.956 ns (sdram_dq[41] T), 0 over 1.0 ns, 136 locked before routing, 0 left to the router, DQ capture hop routing at most 0.875 ns (sdram_dq[51])
PASS seed 4: 136 of 136 pad nets, worst 0.959 ns (sdram_dqm[3] I), 0 over 1.0 ns, 136 locked before routing, 0 left to the router, DQ capture hop routing at most 0.876 ns (sdram_dq[26])
PASS pad delays: 4 of 4 seeds with every DQ and DQM register within 1.0 ns of its pad
PASS coverage: 95.5% of 2997 lines under rtl/ against 90%
```

The rate matrix table is in matrix_table.txt (written by `flow/rate_matrix.py summary` from the step's logs).
