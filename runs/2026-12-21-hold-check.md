# Hold check of place and route

nextpnr-ecp5 on this machine reports `nextpnr-0.11.1` and checks hold in the timing report it prints after routing. It prints the violations and ends with status 1 when there are any, and prints nothing about hold when there are none. We therefore planted violations in small cases on the LFE5U-85F-8BG756 (`--85k --package CABGA756 --speed 8`, seed 1, two threads, the cases' own pins) to see the check work before a silent log is trusted. The cases are in `tests/cases/hold_violation`, and `bash tests/cases/hold_violation/run.sh CASE OUT` synthesizes, places, routes and judges one of them in 1 to 3 s. No option of nextpnr turns the check on or makes it print a result when there is no violation, so the flow settings gain no option.

| Case | Clocking | nextpnr | Seed check |
|---|---|---|---|
| `skew` | 1024-stage shift register, clock kept on fabric routing (`--no-promote-globals`) | 6 violations, exit 1 | fails, worst slack -0.09 ns |
| `global` | the same register on a global clock | silent, exit 0 | passes, 0 violations |
| `launch_late` | launching register clocked through 8 LUT buffers | 1 violation, exit 1 | fails, worst slack -1.08 ns, and on the related clocks |
| `capture_late` | capturing register clocked through 8 LUT buffers | silent, exit 0 | fails on the related clocks |

In `skew` the capture register's clock arrives 0.50 ns after the launching one's through routing, so the 0.64 ns data path reaches it 0.14 ns after its edge, against the flip-flop's 0.23 ns requirement (printed as -0.23). The total on the hold line is the slack nextpnr judged:

```
Info: 6 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
Info:       type curr  total name
Info:   clk-skew -0.50 -0.50 Net clk$TRELLIS_IO_IN (74,5) -> (74,5)
Info:                          Sink stage_TRELLIS_FF_Q_917.CLK
Info:   clk-to-q  0.33 -0.17 Source stage_TRELLIS_FF_Q_916.Q
Info:    routing  0.31  0.14 Net stage[915] (74,5) -> (74,5)
Info:                          Sink stage_TRELLIS_FF_Q_917.M
Info:       hold -0.23 -0.09 Source stage_TRELLIS_FF_Q_917.M
```

The two derived-clock cases show a fault of 0.11.1. A clock made from another through logic is a related clock, and nextpnr adds the delay between the two to the path with its sign reversed. `capture_late` is the real hazard (capture clock 1.44 ns late) and passes silently, while `launch_late`, whose late launch only adds hold margin, is reported at -1.08 ns:

```
Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge clk_capture':
Info: clk-to-clk  1.44  1.44 Net  (69,2) -> (68,2)
...
ERROR: Hold/min time violation for path 'posedge clk_launch' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (69,2) -> (70,2)
Info:       hold -0.23 -1.08 Source second_TRELLIS_FF_Q.M
```

The per-seed report (`flow/report.py`) now reads the hold section of the log and fails a seed on any hold violation, on any related clock pair (a `clk-to-clk` line), on a violation it cannot parse or a count that does not match the paths shown, on an error line, on a missing timing report after routing, and on a run whose nextpnr version is missing or is not one the planted cases were seen on. The place and route rule writes that version at the head of the run's output and writes the report even when nextpnr fails, so a hold failure shows in the seed table. The table gains a hold row (violations and worst slack) and fails a report without a hold result. It also lists the shortest same-clock path of each clock from the per-net timing. The signoff suite runs the four cases, two seed tables made from them and six altered inputs:

```
PASS hold_fabric_skew (FAIL skew: hold fails: 6 violations, worst slack -0.09 ns at stage_TRELLIS_FF_Q_917.M (clk -> clk))
PASS hold_capture_late (FAIL capture_late: related clocks clk -> clk_capture (1.44 ns apart): nextpnr 0.11.1 applies that delay with its sign reversed, so hold between them is not checked)
PASS seeds_hold_fails (FAIL seed 1: hold fails: 6 violations, worst slack -0.09 ns at stage_TRELLIS_FF_Q_917.M (clk -> clk))
32 passed, 0 failed
```

## What the check covers

- Paths between registers on one clock edge, including the skew of clock nets on fabric routing.
- Global clock nets are timed with no skew. A post-route script read 0 ns on all 256 clock pins of a promoted clock, so on the image, whose nine clocks are all global, the check compares each data path with the register's own hold figure.
- Paths from inputs start untimed for hold, and clocks that are not related are not checked against each other. The interface budgets cover the pins and the crossing check covers the clock crossings.
- A case built with `--out-of-context` has no driver on its clock port, so derived clocks count as unrelated and nothing between them is checked.

## Full image

The image was not placed and routed for this record, and its hold figures will come from the release run. The eight seed logs of the earlier release-candidate run (`runs/2026-12-21-pnr-final`, commits 0dbb437 and 72e903d) were re-read with the new report, with the version given by hand because those runs did not record it. Every one has 0 hold violations and no related clock pair. The shortest same-clock paths are 0.413 ns (flip-flop to block RAM address) to 0.640 ns. Global clock skew would have to exceed these, less each register's own hold requirement, to break hold. No figure for that skew is in our documents, so this margin is not judged.
