# Host rate: a write's tag taken after staging

The host program's 2 MB rate run (`host_rate`) reached 2.888 and 2.889 Gb/s in the window each way on release 1.3, while `top_rate_write` moved the same traffic on the same image at 3.009 Gb/s. We ran both at 512 KB a direction on commit c31701f with the design probes of the rate runs counting over the host run's window too (commit 4d575f1). The host run gave the same figures cycle for cycle whether the meter was sampled densely or every 100 us, so the host's register traffic played no part.

| Probe, board A, 512 KB each way | `top_rate_write` | `host_rate` |
|---|---|---|
| Window into B / into A | 3.009 / 3.055 Gb/s | 2.837 / 2.797 Gb/s |
| All 7 memory tags held | 60.5% | 77.4% |
| A write channel waiting with no free tag | 1.4% | 6.8% |
| Staging engine moving beats | 90.5% | 87.9% |
| Write work waiting with the staging engine idle | 1.7% | 7.2% |
| A response frame waiting behind a request frame | 47.1% | 89.2% |

Both runs start the same eight channels on the same cable. The host starts them one USB command at a time, A and B in turn, and starts them several milliseconds after link-up, behind its fills, so the two directions' frames fall into another phase. In that phase almost every write acknowledge waited for the whole request frame that the peer's framer was sending, which is the worst case of that step in the round trip (Chip-to-chip link specification, section Round trip against the pool). The write's tag was held through the staging of its payload as well, so the pool ran out and staging stopped for want of a tag.

A write frame now stages its payload into a free TX frame buffer slot and takes its tag only when the payload is staged. The framer takes the slot beside the header. That removes staging (up to 14.1 us) from the tag's lifetime, and by the specification's arithmetic seven tags carry 3.07 Gb/s of writes with every wait at its worst, above the link's 3.02 Gb/s.

| 512 KB each way, same runs | before (c31701f) | after (89895f1) |
|---|---|---|
| `host_rate` window into A / B, host's meter | 2.797 / 2.837 Gb/s (testbench) | 3.008 / 3.056 Gb/s |
| `top_rate_write` window into B / A | 3.009 / 3.055 Gb/s | 3.009 / 3.055 Gb/s |
| `top_rate_read` window, each way | not run | 3.009 Gb/s |
| `top_both_read` window, each way | not run | 3.009 Gb/s |

The first version scanned the post queue for posted write slots and brought the initiator out of context down to 63.63 MHz at 67. The posted slots are now a register, and each channel's next frame size and its remaining-bytes flag are registered, so the pick compares no 32-bit counts. The initiator then reached 76.57 MHz out of context at 67 MHz, against 69.42 MHz before the change, and 76.03 MHz once it took the link state through a register (seed 1, each run by hand with the commands of `flow/ooc/memhost/run.sh`).

The memory unit suite gained five cases for the new rule (a write staged while every tag is held and posted 3 cycles after the freeing response, the slot and tag monitor under late slot returns, a staging read error and an SDRAM abort without a tag, link loss while staging or waiting for a tag, and the timer counted from the header), and planted fault 13 (a posted payload's slot counted free) is caught by it. The previous initiator fails four of the five cases, which was run by hand with a wrapper for the slot output and is not in the suite.

Not run: the 2 MB host rate run and the full rate runs on this change are release steps, and their figures are in the release 1.3 record of 2026-12-23 (runs/2026-12-23-release-1.3/README.md). The reads' worst case of 2.57 Gb/s by arithmetic is unchanged, because a read's tag is still held through the local write of its reply.
