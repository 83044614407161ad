# Release 1.0

`make release` ran on a clean clone of commit f4f0950 with an empty build folder, started at 17:50 and ended at 19:17 (87 minutes). The steps after synthesis ran side by side: constraints, pin table, the three full-length rate runs, four place-and-route seeds, coverage, the netlist smoke test and the four-state run, then the crossing check and the bitstream once the seeds were done. The commits after f4f0950 change testbenches, documents and the printed text of the placement script only, so release 1.0 carries the RTL, constraints and flow settings of this run.

```
PASS constraints: PASS clock clk_sdram_capture: sdram 143.000 MHz
PASS pin-table: PASS no stray port: every listed port exists
PASS rate: PASS rate: 3 runs, 6 directions, lowest window 3.009 Gb/s, lowest end-to-end 2.935 Gb/s, at least 2097152 bytes compared each
PASS seeds: PASS seeds: committed seed 1 closes, 3 of 3 others close
PASS crossings: PASS bounded u_subsystem.u_scheduler.sync_underrun clk_tx_right -> clk_core: arrival 1.45 ns (launch clock insertion included) against 10.00 ns
FAIL coverage: FAIL coverage runs: top_lane_loss failed
PASS netlist-smoke: PASS netlist smoke: top_bringup_perm +first_config=1 +configs=2 on the synthesized netlist of both boards
PASS xprop: PASS xprop: no unknown control output after any reset, 3 of 3 planted unknowns caught
PASS bitstream:
```

## Place and route

Synthesis ran once, and seeds 1 (the committed seed), 2, 3 and 4 were placed and routed side by side with the static placer, two threads each, the committed constraint file and no allow-fail or allow-unconstrained option. The machine was loaded by the simulations beside them, so routing took 2,273, 2,682, 2,481 and 4,437 s on seeds 1 to 4, inside the 90-minute limit of each.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 63.21 | 63.22 | 59.00 | 59.04 |
| clk_tx_left | 100 MHz | 123.12 | 121.92 | 124.30 | 142.80 |
| clk_tx_right | 100 MHz | 136.72 | 135.24 | 132.21 | 129.20 |
| clk_rx_left | 100 MHz | 120.47 | 108.55 | 118.47 | 118.47 |
| clk_rx_right | 100 MHz | 121.68 | 111.56 | 121.08 | 111.76 |
| clk_sdram | 143.0 MHz | 155.91 | 167.11 | 167.48 | 159.08 |
| usb_clkout (host) | 60 MHz | 165.54 | 162.44 | 156.23 | 166.53 |
| clk25 | 25 MHz | 325.84 | 311.72 | 306.47 | 272.33 |
| hold violations | | 0 | 0 | 0 | 0 |

```
PASS seed 1: every clock met, no hold violation
PASS seed 2: every clock met, no hold violation
PASS seed 3: every clock met, no hold violation
PASS seed 4: every clock met, no hold violation
PASS seeds: committed seed 1 closes, 3 of 3 others close
```

The core has 18% to 26% in hand over the four seeds and the lanes at least 8.5%. The SDRAM clock closes at 155.91 MHz or more, against the 190 MHz that the out-of-context aim of a third in hand would need (README, known issue 18).

Resources on seed 1: 28,510 LUT4 and carry cells, 25,193 flip-flops, 136 DP16KD, 2 EHXPLLL, 132 I/O and 81 I/O logic cells. No edge clock is on general routing, and every clocking primitive sits on the site of the clock plan. `placement_seed1.png` shows seed 1.

Worst paths of seed 1:

```
clk_core      63.21 MHz  u_bond.rx_bonded -> u_initiator.commit (15.82 ns)
clk_rx_left  120.47 MHz  gen_rx_lane[2].u_pcs_rx.descrambler.out_block -> state (8.3 ns)
clk_tx_left  123.12 MHz  rst_tx_left -> gen_tx_lane[2].u_fifo.more (8.12 ns)
clk_sdram    155.91 MHz  read_data_fifo.sync_rd_gray.q -> rd_ptr_at_wr (6.41 ns)
```

Commit 3ec555f registers the buffers' ECC reports before the register bank's counters, which was the core's worst path (19.25 ns) on seed 2 of commit 406fb01. The placement regions leave free any packed group whose cells name two regions (runs/2026-12-21-placement-groups.md).

## Other steps

| Step | Result | Figures |
|---|---|---|
| Constraints and pin table | pass | every port placed with its I/O standard, every clock constrained |
| Full-length rate runs | pass | 2 MB each way, every byte compared, lowest window 3.009 Gb/s, lowest end-to-end 2.935 Gb/s (runs/2026-12-21-rate-full.md) |
| Coverage | 93.8% of 2,249 lines under `rtl/`, 26 of 27 tests passed | `top_lane_loss` failed on its own expectation, see below |
| Netlist smoke test | pass | `top_bringup_perm` on the reversed cable, both boards on the synthesized netlist, built in 1,068 s and run in 514 s, both wire captures agree with the reference model |
| Four-state run | pass | no x or z in 50,901 SDRAM, 21,441 USB, 17,752 LED and about 141,000 TX lane samples a side after every reset, three planted unknowns caught |
| Crossings | pass | the 112 rows of doc/crossings.rst match the netlist, and every crossing is bounded in the routed delays of all four seeds (227 checks on seed 1, 226 on each of the others) |
| Bitstream | pass | packed from seed 1 with `ecppack --compress`, 1,122,597 bytes (its result line carries no figure) |

Coverage by file, lowest first:

```
rtl/subsystem/frame/c2c_secded_enc.sv                   0 / 10        0.0%
rtl/subsystem/frame/c2c_secded_dec.sv                   3 / 13       23.1%
rtl/subsystem/trace/c2c_trace.sv                      203 / 229      88.6%
rtl/subsystem/mem/c2c_initiator.sv                    327 / 365      89.6%
rtl/subsystem/frame/c2c_framer_rx.sv                  190 / 211      90.0%
PASS coverage: 93.8% of 2249 lines under rtl/ against 90%
```

The SECDED encoder and decoder are functions called from combinational logic, whose lines Verilator counts poorly. Every ECC test exercises them.

## What failed or was not checked

- `top_lane_loss` failed in the coverage step. It expected both a qualification loss and a header lock loss on every dropped lane, but a 3.3 us drop (20 blocks) can split its invalid headers over two 64-block lock windows and keep the lock, as the header lock rule allows. Commit 1d3cf5a expects a lock loss only for drops of 32 blocks or more, and the same case (lane 5, 3.3 us) then passes. The release step itself was not run again.
- The rate probe that counts DMA ends showing neither busy nor done still watched the stored status bits in this run and counted 4 of 4 on each board, while a status read returns the done pulse of its cycle since commit a74f29b. The rate tests, which poll that status, passed.
- Hold is analysed only as far as nextpnr-ecp5 0.11.1 does (README, known issue 1). Inputs and outputs are not timed by nextpnr, and the external interfaces rest on the assumed figures of the interface timing document.
- The netlist run has no delays and two states. The four-state run is one looped image in its own bench and needs a joint reset after power-up.
- The release ran on one machine with every step side by side, and no step was repeated on another seed or machine.
