# Eight memory tags: buffers and out-of-context timing

The header tag widened to bits [11:8], the initiator gained an eighth memory tag (control tag 8), the TX frame buffer grew to 9 slots, the RX frame buffer to 18 and the target request queue to 9 (commit 6f01b71). The first out-of-context run of that initiator failed badly:

```
ERROR: Max frequency for clock 'clk': 30.14 MHz (FAIL at 67.00 MHz)
Info:   clk-to-q  0.40  0.40 Source wresp_owner[3]_TRELLIS_FF_Q_2.Q
Info:      setup  0.00 33.18 Source ch_out_TRELLIS_FF_Q_9.DI
Info: 8.39 ns logic, 24.79 ns routing
```

The path ran from the write-response queue through the count of frames that a channel ends in one cycle into `ch_out`. That count was a chain of conditional increments: the commit stage, the reply router, one for each live entry of the write-response queue at an SDRAM abort, the staging engine, and one for each busy tag at a generation change. With an eighth tag and a fifth bit in the count, synthesis built it as about twenty adders in series. The same chain was already the worst path before (76.03 MHz, from `wresp_head` through the router's finish flag to `ch_busy`).

The fix (commit fa7f000) gathers each frame end as a flag and adds the flags in a shallow tree: four single events, eight write-response entries and eight tags, each group of eight summed pairwise. The live entries of the write-response queue are found by their distance from the head, so no entry is selected through an index adder. The function is the same, and the memory unit suite passed unchanged before and after.

## Out of context

Seed 1, 67 MHz, the commands of `flow/ooc/memhost/run.sh` for the initiator and the target and of `flow/ooc/frame/run.sh` for both framers together. The framer figures before the change were taken with the corrected wrapper (commit e4cc10f), which drives the abort input that the old wrapper left undriven.

| Unit | Commit e970b8f | Commit fa7f000 |
|---|---|---|
| Initiator | 76.03 MHz, 4,824 LUT4, 1,401 FF, 0 DP16KD | 90.33 MHz, 4,810 LUT4, 1,451 FF, 0 DP16KD |
| Target | 77.82 MHz, 1,319 LUT4, 380 FF, 16 DP16KD | 79.19 MHz, 1,419 LUT4, 431 FF, 16 DP16KD |
| Framers TX and RX | 94.75 MHz, 2,501 LUT4, 999 FF, 48 DP16KD | 101.44 MHz, 3,359 LUT4, 1,013 FF, 54 DP16KD |

Synthesized alone, framer TX takes 18 DP16KD (9 rows of two 512 x 36 blocks) and 1,200 LUT4, and framer RX 36 DP16KD (9 rows of four 1024 x 18 blocks) and 1,442 LUT4. The 858 LUT4 more for the framers are mostly the read multiplexers of the two frame buffers. At 4096 and 8192 words synthesis chose 2048 x 9 blocks, which need a 2:1 and a 4:1 multiplexer behind the block RAMs. At 4608 and 9216 words it chooses the layouts with the fewest blocks, which need 9:1. The RAM output is registered before the decoder in both framers, so the multiplexer stays off the decoder path, and the framers gained 6.7 MHz.

The target's worst path is unchanged: the read-reply buffer's output (4.26 ns clock to output) through the SECDED decoder into the beat FIFO, 12.63 ns. It meets the 76 MHz floor but not the aim of 89 MHz. Registering the buffer output, as the framers do, would add a cycle to the reply prefetch, and was not tried.

## Whole image

`flow/synth_pack.sh` on commit e4cc10f synthesized and packed the image (3 passed, 0 failed):

```
Info: 	              DP16KD:     174/    208    83%
Info: 	        TRELLIS_COMB:   39813/  83640    47%
```

Release 1.3 used 168 DP16KD and 38,912 LUT4 and carry cells on seed 1 of its routed image.

## Not run

The image was not placed and routed, so the core clock's margin with eight tags is unknown. Only seed 1 was run for each unit out of context.
