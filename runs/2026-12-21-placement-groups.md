# Endless legalisation of the placement regions

On commit 624c30e the static placer of `make pnr` reached `Strict legalising 35748 cells...` and ran on without a further line: 55 minutes on seed 1, and more than 6 minutes each on seeds 3 and 4 before they were stopped. The analytic placer (`--placer heap`), tried once, stopped with an error instead:

```
ERROR: Unable to find legal placement for cell 'u_subsystem.gen_rx_lane[3].u_counters.stale_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_9' of type 'TRELLIS_COMB' after 10001 attempts
```

The packer keeps a flip-flop in the slice of the LUT or carry cell that drives its DI input, so the two are placed as one group. `flow/preplace.py` gives each cell a region from its name, and after flattening a group's cells can carry names from different parts of the hierarchy. A pre-place script that joins cells along carry chains and LUT-to-DI connections found 32 groups on 624c30e that pair a register-bank read-data flip-flop (`u_regbank.rsp_rdata`, core_middle) with a read-mux LUT named after lane 3's counters (lanes_left). The two regions share no column, so no site is legal for the group. The RTL of df8163e has no such group, and its groups that name two regions (14 with the host region, 2 with the SDRAM region) fall where those regions overlap the core region.

The fix leaves every group whose cells name two regions free. Two earlier forms of it were tried and dropped. Holding each group in the region of most of its cells, and then also pulling the free lane FIFO cells into the lane region of their group, both legalised, but the router still had about 60,000 overused wires after 17 and 25 minutes on seeds 1 and 2. The same second form on the RTL of df8163e routed in 683 s and met every clock. With only the conflicting groups freed, seed 2 of commit 406fb01 routed and met every clock:

| Run | Placer regions | Legalisation | Routing | Worst core |
|---|---|---|---|---|
| 624c30e, seed 1 | by name | not finished in 55 min | | |
| 624c30e, seeds 3 and 4 | by name | not finished in 6 min | | |
| 624c30e, seed 1, analytic placer | by name | cell not placeable | | |
| 624c30e, seeds 1 and 2 | group in region of most cells | passed | about 60,000 overused wires after 17 min | |
| 624c30e, seed 1 | no regions | passed | complete | 55.41 MHz, RX lanes 94.77 and 96.49 at 100 |
| df8163e, seed 1 | groups held whole, conflicts free | passed | 683 s | 56.72 MHz, every clock met |
| 406fb01, seed 2 | conflicting groups free | passed | complete | 51.94 MHz, every clock met, 0 hold violations |

The core's worst path on 406fb01 ran from the read-reply buffer through its decoder into the ECC counters' adder (19.25 ns), and commit 3ec555f registers the buffers' ECC reports before the adder. The figures of the final RTL are in the release record.

Not checked: the groups are found by a script that follows only carry chains and LUT-to-DI connections, so another packing rule that ties cells together would not be seen. A region rule that names a cell by a net it merely reads stays possible on any later RTL, and the seed check would show it only as a placer that does not finish within its time limit.
