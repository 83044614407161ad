# Target read-reply register

After the eight-tag change the target reached 79.19 MHz out of context at 67 MHz, short of the 89 MHz aim. Its worst path started at a block RAM of the read-reply buffer and ran through the RAM read multiplexer and the SECDED decoder into the beat FIFO:

```
Info:   clk-to-q  4.26  4.26 Source u_reply_buffer.mem.0.14.DOB0
Info:      setup  0.00 12.63 Source beat_fifo.0.11$DPRAM_COMB1.WD
Info: 5.70 ns logic, 6.93 ns routing
```

The block RAM clock to output alone took a third of the path, and the eight LUT levels behind it were the multiplexer and the decoder. Registering the decoder output would have left both in the same cycle as the block RAM, so we registered the buffer output instead, as the framers already do.

## Change

Commit c9ce2e9 adds a 72-bit register between the read-reply buffer and the decoder. A read now reaches the beat FIFO two cycles after it is issued instead of one.

- The prefetch counts reads in both pipeline stages against the four FIFO entries, so no beat is written into a full FIFO.
- A pop frees an entry whose refill is readable three cycles later. Four entries cover that loop with one to spare, so the payload still leaves without gaps once the header has been taken at two stored beats.
- The single-bit and double-bit reports move one cycle later with the decoder.
- The header is still offered at two stored beats, so a READ_REPLY leaves one cycle later than before, and every other response is unchanged.

The unit test `target_order` printed the number of gaps inside reply payloads without checking it. Commit 5259b12 makes it fail on any gap. With the FIFO credit cut from four to two it fails with 1544 gaps, and with three it still passes, because three entries exactly cover the refill loop.

## Results

Seed 1, 67 MHz, the target command of `flow/ooc/memhost/run.sh`.

| Target | Commit 6f49063 | Commit c9ce2e9 |
|---|---|---|
| Fmax | 79.19 MHz | 126.60 MHz |
| LUT4 | 1,419 | 1,371 |
| FF | 431 | 504 |
| DP16KD | 16 | 16 |
| `target_order`, 3104 beats | 3777 cycles | 3778 cycles |

Seeds 2 and 3 of the same netlists give 79.88 and 79.26 MHz before the change and 118.05 and 121.55 MHz after it.

The new worst path on seed 1 (7.90 ns) runs from the read completion queue (`wait_read`, `read_head`) through the entry length and the last-beat compare back into `read_head`.

## Not run

Only the target unit was run, so the other units of `flow/ooc/memhost/run.sh` and the pin-level bridge runs were not repeated. The whole image was not placed and routed with this change, so the core's margin with it is unknown. The frame unit tests do not contain the target and were not run.
