# Netlist smoke test and four-state run

Both release steps ran from a clean clone with an empty build folder, first at commit b47df2b and again at 34084d3 after the merge of later mainline work, while place and route and long simulations of other work shared the machine's 15 cores. The tables give the run of 34084d3 where both ran. After a second merge, commit fd902d3 passed both again from a clean clone: the netlist target in 28 min 19 s (build 933 s, run 586 s) and the four-state run over 381.0 us with the same sample counts in 150 s.

## Netlist smoke test

`make release-netlist-smoke` synthesizes the image as `make synth` does, writes the JSON netlist out as Verilog with yosys and builds the top testbench on it for both boards. The testbench's gate-level variant (`GATE_NETLIST`, `TB_NO_PROBES`) connects each board at its pins only. The FPGA's own drive of each DQ pin is read at the pin, and the bound probes and the tests that reach inside the design are left out. Yosys's own models cover the logic, carry, flip-flop and distributed RAM cells (`common_sim.vh`, `ccu2c_sim.vh`) and the tristate buffers (`simcells.v`), all read where yosys installed them. Its DP16KD in `cells_sim.v` has no body, so the project's model in `tb/models/ecp5_netlist/` takes its place, and it stops the run on any configuration it does not model. The I/O and clock primitives are the same models as in the RTL runs.

| Cell | Per board |
|---|---|
| LUT4 | 20,024 |
| CCU2C | 2,755 |
| TRELLIS_FF | 25,282 |
| TRELLIS_DPR16X4 | 199 |
| DP16KD (9, 18 and 36 bits wide) | 136 |
| tristate buffers | 72 |
| DELAYF, IDDRX2F, ODDRX2F, ODDRX1F | 18, 8, 9, 1 |
| EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF | 2, 4, 2, 4 |

The netlist keeps the full power-on count of 65,536 oscillator cycles, which is 2.6 ms of the 3 ms simulated. Verilator gives each generated file its own compile unit on four jobs, because its default of one unit per job gave two units of about 60 MB each that had not finished after 10 minutes.

| Test on the netlist | Simulated | Wall time | Result |
|---|---|---|---|
| `top_bringup_perm +first_config=1 +configs=2` (release step: reversed cable, random skews) | 3 ms | 545 s (555 and 643 s at b47df2b) | passed, both captures pass the reference model |
| `top_dma_4k`, run by hand on the same build | 3 ms | 652 s | passed, 1,024 reads and 1,024 writes at each SDRAM, both captures pass (632 s at b47df2b) |
| `top_smoke`, run by hand on the build of b47df2b | 3 ms | 543 s | passed |

```
built on the netlist in 1097 s
top_bringup_perm +first_config=1 +configs=2 ran on the netlist in 545 s, status 0
setting 1: A to B lanes 7,6,5,4,3,2,1,0, B to A lanes 7,6,5,4,3,2,1,0
TEST top_bringup_perm PASSED
2 wire captures agree with the reference model
PASS netlist smoke: top_bringup_perm +first_config=1 +configs=2 on the synthesized netlist of both boards
```

The whole target took 30 min 51 s: synthesis 3.5 min, the testbench build 18 min and the run 9 min (31 min 9 s at b47df2b). No difference between the RTL and the netlist showed.

The step fails with its own FAIL line on a missing cell model, a missing simulator (status 127), a build or run past its time limit (`NETLIST_BUILD_TIMEOUT`, 5400 s, and `NETLIST_RUN_TIMEOUT`, 14400 s), a test that does not pass and a run that writes no wire capture. We saw each of the first four fail.

The merge brought six tests and a wait in `power_up` that reach into the design, so the gate-level build of the merged tree would not have elaborated. CI now lints that build against a `c2c_board_top` made of the netlist's pins alone, which found the `power_up` reference, and it sees the lint fail when the probes are left in:

```
PASS tb_top_gate_level (gate-level testbench elaborates on the board pins)
PASS tb_top_gate_level_probes (FAIL gate-level lint: %Error: tb/tb_top.sv:163:22: Can't find definition of 'u_sdram' in dotted scope/variable: 'board_a.u_sdram')
```

What the run does not check:
- The netlist is the one before placement, and it runs with no delays, so it says nothing of timing.
- Verilator has two states, so an unknown value in the netlist reads as 0 or 1.
- Every flip-flop starts at its set or reset value, as the global set and reset leaves it on the device.
- A DQ pin driven by the FPGA and the SDRAM at once reads as driven by the SDRAM, so bus contention is not seen. The RTL runs see it through the probe on the controller's output enable.
- The DP16KD model resolves a read and a write of one address on two clocks in a fixed order.
- The I/O and clock models are shared with the RTL runs, so an error in them shows in neither.

## Four-state run

`make release-xprop` builds `tb/xprop/tb_xprop.sv` in Icarus: one image looped by a cable that reverses its lanes, with one SDRAM and one USB FIFO model. Each group of outputs is sampled on the clock that drives it, from the end of each reset of its domain until the next reset begins, and a sample with any x or z bit is counted as unknown. The full run covers power-up, a joint reset of the lane and core domains, a 256-byte DMA write and read through the loop, the six domain resets the host can send one at a time, and the reset button.

| Group | Pins | Reset releases | Samples | Unknown |
|---|---|---|---|---|
| sdram_control | CLK, CKE, CS#, RAS#, CAS#, WE#, DQM[7:0] | 3 | 50,901 | 0 |
| sdram_address | BA[1:0], A[12:0] | 3 | 50,901 | 0 |
| sdram_dq_oe | DQ output enables | 3 | 50,901 | 0 |
| usb_strobes | RD#, WR#, OE#, SIWU# | 2 | 21,441 | 0 |
| usb_d_oe | D output enables | 2 | 21,441 | 0 |
| led | LED[3:0] | 4 | 17,752 | 0 |
| lane_tx_left | TX lanes 0 to 3, both edges | 4 | 141,035 | 0 |
| lane_tx_right | TX lanes 4 to 7 and the forwarded clock, both edges | 4 | 141,032 | 0 |

The run simulates 381.0 us in 191 s, and the whole step takes 3 min 53 s (378.4 us, 179 s and 3 min 21 s at b47df2b). The DQ output enables were high in 64 samples, so the drivers were used and not only held off. Before the full run counts, each of three planted unknowns must fail a short run and be named in its group:

```
PASS xprop self-test: unknown planted on sdram_cke caught in sdram_control
PASS xprop self-test: unknown planted on usb_siwu_n caught in usb_strobes
PASS xprop self-test: unknown planted on lane_tx caught in lane_tx_left
PASS xprop: no unknown control output after any reset, 3 of 3 planted unknowns caught
```

A plant checked against the wrong group, a missing iverilog or vvp and a full run past `XPROP_TIMEOUT` each failed the step.

After power-up alone the link does not come up in four states:

```
link not up through the loop 100 us after power-up, LINK_STATUS 0000ff08
TX lane FIFO 0 active on its core side: x, on its lane side: x
```

The core side of each lane FIFO leaves reset before the lane clocks start, so its reset handshake samples lane-side registers that are still unknown, and the handshake keeps the x. The run then sends a joint reset of the lane and core domains, after which the link comes up in 16.8 us and every later reset recovers. On the device every flip-flop starts known, and the two-state runs come up from power-up. The run does not show whether every two-state starting value of the handshake leaves its unknown state, which matters for a part without a global reset.
