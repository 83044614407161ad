# Stall of the forked top-level tests

The full-rate runs of commit 0dbb437, which let reads of one memory client pass a write of the other still waiting for its data, did not finish in 25 minutes, where those of the RTL before it took 11. A stall under two-way traffic in the memory path was suspected, and the change was reverted. A run of `top_rate_full` on 0dbb437 that stopped at its time-out had moved no SDRAM read or write on either board and had sent 10 USB bytes, so it never reached the memory path.

We first ran the memory path alone with both clients at full rate. `tests/unit/memhost/tb_mempath.sv` drives the arbiter, the speed bridge, the controller and the SDRAM model with the target's 4 KB write stream at the core rate beside the initiator's one-at-a-time 4 KB reads. With the arbiter and bridge of 0dbb437 (its `mem_cmd_client` port connected) it ran 200 us without a stall:

```
INFO window 200000 ns: target writes 3.187 Gb/s, initiator reads 3.126 Gb/s, 22 and 21 frames
5 passed, 0 failed
```

The cause is in the testbench. Commit 2fbfd78 gave the USB access of each board a ticket lock, so that forked DMA channels take turns on the host bridge. A client waited for its turn with `wait (usb_serving[board] == ticket)`. Verilator 5.046 does not wake that wait once several processes are queued on it, so every test that forks register accesses stopped after the first turn. `tests/cases/ticket_wait` reproduces it with eight forked clients of four turns each (`bash tests/cases/ticket_wait/run.sh OUT`, 40 s):

| Claim | Tickets taken | Served | Turns completed |
|---|---|---|---|
| `wait (serving == ticket)` | 9 | 1 | 1 of 32 |
| `while (serving != ticket) #(10)` | 32 | 32 | 32 of 32 |

Commit df8163e polls the turn every 10 ns in `usb_claim`. The memory-path change that replaces the reverted one (commit 4ff45af, the write held until its last beat is in the write FIFO) was tested with the same bench, and the full-length figures on it are in the full-length rate record.

Not checked: why Verilator's scheduler misses the wake-up was not traced into its source, and 0dbb437 itself was not run again at full length with the fix.
