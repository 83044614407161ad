# Message model: frames cut by a fall of link_up

The row scheduler now closes a frame left open by any fall of link_up with ABORT. The message model already marked a cut frame as aborted at falls that left the bond up, but it had no framer state at the receiver, so a frame with no END and no ABORT looked the same as a complete one and removing the ABORT changed nothing it checked. We added:
- an ending on each frame (END, ABORT, or neither) in place of the cut flag;
- one bit of RX framer state per side, a frame held open, which a fall of that side's own link_up or rx_bonded drops;
- the cut at every fall of link_up that leaves the TX running, bond losses included, and a cut between START and the header beat, which the peer counts as malformed;
- the assertion that no START reaches a framer that holds a frame open;
- the planted fault BUG_ABORT_OWN_REQUEST_ONLY (the previous scheduler), run by `make model` in the PATTERN_RUN setting and expected to fail.

## Run

`make model MODEL_WAVES='"c2c_messages" "c2c_messages:PATTERN_RUN" "c2c_messages:PATTERN_FAULT_RUN" "c2c_tag_pipeline"'`, two rumur threads, one wave at a time to stay on two cores of a shared machine. rumur 2025.02.02 from Debian, C built with `cc -O2 -mcx16`. Total 569 s, every run under the five-minute limit.

| Run | States before | States after | Rules fired | Time |
|---|---|---|---|---|
| c2c_messages, one fault | 914,402 | 1,087,534 | 4,157,894 | 134 s |
| c2c_messages, PATTERN_RUN | 759,534 | 716,294 | 2,786,977 | 96 s |
| c2c_messages, PATTERN_FAULT_RUN | 973,812 | 986,361 | 4,511,153 | 140 s |
| c2c_tag_pipeline | 126,441 | 126,441 | 6,538,620 | 43 s |

The "before" figures are the previous model on the same machine and threads (124 s, 111 s and 137 s). The one-fault setting grew because bond losses now cut frames too. The pattern setting shrank because the pending cut is now cleared as soon as nothing is left to cut.

```
MODEL PASS c2c_messages: 1087534 states, 4157894 rules fired in 134s. wall 134 s
MODEL PASS c2c_messages-PATTERN_RUN: 716294 states, 2786977 rules fired in 96s. wall 96 s
MODEL PASS c2c_messages-PATTERN_FAULT_RUN: 986361 states, 4511153 rules fired in 140s. wall 140 s
MODEL CAUGHT c2c_messages-PATTERN_RUN-BUG_ABORT_OWN_REQUEST_ONLY: Assertion failed: build/mem/model/c2c_messages-PATTERN_RUN-BUG_ABORT_OWN_REQUEST_ONLY.m:703.11-85: START inside a frame that a link_up fall left open
```

The other seven planted faults were caught as before.

## Counterexample of the faulty variant

19,580 states, 59,402 rules fired, under 2 s. The trace:
1. A issues a WRITE on tag 0 and a READ on tag 1.
2. B's host sets and clears its pattern request. B's link_up falls, and its flagged and unflagged marker rows are written.
3. A sends the WRITE. B's flagged marker row reaches A, so A's link_up falls and the WRITE is cut. Without the ABORT it is left open.
4. The WRITE reaches B, whose framer holds it open. The unflagged marker row reaches A and link_up returns.
5. A issues a READ on tag 0 and sends it. Its START reaches B's framer inside the open WRITE.

Earlier runs of the same variant found the same shape with B's READ and with B's WRITE_ACK as the open frame. The trace changes between runs because the two threads explore in different orders.

## What was not checked

- A variant that delivers the cut frame as good was not built. A frame's data is a version number, so a truncated payload has no value of its own in the model.
- BUG_ABORT_OWN_REQUEST_ONLY also fails in the one-fault setting through a lane loss, in 2 s, by a trace the RTL cannot produce: the open frame reaches a peer whose tx_up has already fallen, because the model does not order the peer's bond state behind the frames on the wire. As a probe, not committed, we ordered it (a falling tx_up drops the frames still on the wire towards it, and waits for them while link_up is already low). The faulty variant then passed the one-fault setting (412,817 states, 56 s), so without pattern mode the missing ABORT is harmless. The ordering also took the one-fault setting to 408,372 states, but BUG_NO_GEN_CHECK was then no longer caught there, because with one fault and no pattern mode no stale response survives. We kept the looser model.
- Where in the data beats the cut falls, release gating of the aborted frame, the RX frame buffer and the counters are not modelled.
