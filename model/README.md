# Protocol models

We check the ordering, tag and loss rules of the remote-memory protocol with two Murphi models before trusting the bridge and DMA RTL. `make model` builds them with rumur and runs each on two threads. The message model runs in three settings at once, chosen by the switches PATTERN_RUN and PATTERN_FAULT_RUN, and the tag pipeline follows. Then one fault at a time is planted in a copy of a model and each copy must fail.

| Model | Setting | What it covers | States | Time |
|---|---|---|---|---|
| c2c_messages.m | none | frames between two sides, links, tags, generations, target, TX arbiter, one fault | 1,087,534 | 134 s |
| c2c_messages.m | PATTERN_RUN | pattern mode set and cleared by both hosts, no fault | 716,294 | 96 s |
| c2c_messages.m | PATTERN_FAULT_RUN | pattern mode set and cleared by A, one fault | 986,361 | 140 s |
| c2c_tag_pipeline.m | | the initiator's tag table pipeline, cycle by cycle | 126,441 | 43 s |

The figures are from the run that added cut frames, on a shared machine, with the four waves run one after another on two cores (MODEL_WAVES given on the command line). The whole of `make model` with the eight planted faults took 569 s. Cutting frames at every fall, bond losses included, took the setting with one fault from 914,402 states to 1,087,534.

## Message model

Side A has two memory tags, on which it writes and reads the one address of B's memory, and the control tag. Side B reads A's memory on one tag, so responses and requests meet in both TX arbiters. Each direction holds two frames in flight and A writes two versions, or one frame and one version in the pattern settings. One fault is allowed per run: a lane loss, a dropped frame, a core reset, a memory abort at the target, or the timeout of a command that is merely slow. A command whose frames are all gone may time out at any time, unless the peer's flagged marker row is on its way.

Keeping the generation as a stale flag on each frame, with the fields of a stale response dropped, took the setting without pattern mode from 2,089,425 states to 914,402 with the same properties.

The properties are:
- a tag of the current generation is in flight at most once, and never while free;
- a read reports good data only if it is no older than the last write acknowledged before the read was issued, and no acknowledged write is overwritten by an older one;
- responses arrive in the order their requests were issued;
- a waiting request lets at most one response frame pass before it;
- a response that the initiator does not expect (free tag, wrong kind) is an error;
- from every state, every tag can become free and every waiting request can leave (rumur liveness).

Decisions we had to make to write it:
- The target executes a request as it arrives, so arrival order is execution order.
- The target drops a request released while its own link_up is low, because the response could not be sent.
- link_up rises only once the peer has seen our bond state. Frames we send follow that state on the wire, so the peer never meets them before its own link_up.
- Relock takes longer than the peer needs to see our bond drop, so a bond forms only after the peer has cleared its tx_up. Otherwise tx_up may lag by any amount.
- A core reset restarts both directions at once and the generation advances when it ends.
- An aborted write may or may not have reached the SDRAM; a partly written burst is not modelled.
- The generation does not wrap inside one run; the RTL's 8-bit count would need 255 link drops while one frame is in flight.

Left out to stay under five minutes: a second tag on side B (the run did not finish in seven minutes), two faults in one run, frames longer than one step, and REINIT and REMOTE_RESET as frames (they appear as the re-init and core reset events).

## Cut frames in the message model

A frame is one item on the wire and carries how it ended: END, ABORT, or neither. When link_up falls, the framer TX drops the rest of the frame in progress and the row scheduler closes it with ABORT in the next row, whatever took link_up down. In the model the frame in progress is the last one sent before the fall, if it is still on the wire, and it may be cut until the next marker row or the return of link_up. The cut may fall between START and the header beat. A TX restart flushes the frame instead. The receiving framer has one bit of state, a frame held open without END or ABORT, which only a frame left open by a fall can set. A fall of that side's own link_up or rx_bonded drops the open frame.

The framer takes a frame ended by ABORT whether its own link_up is up or not, because it drops frames only at the fall itself:
- a WRITE goes to the target flagged as aborted, and the target answers TARGET_ERROR without touching memory, or drops it while its own link_up is low;
- a READ_REPLY goes to the initiator with TARGET_ERROR, or is discarded there when its generation is old;
- an ABORT before the header beat, or in a frame whose header implies no data beats, is malformed and the frame is dropped.

The added property is that no START reaches a framer that holds a frame open, which would count that frame malformed. The properties above cover the cut frames as well, so a cut frame never delivers data as good, a response of an old generation is discarded, and a response for a tag that is not outstanding, which a command completed twice would need, is an error.

The planted fault BUG_ABORT_OWN_REQUEST_ONLY is the scheduler before this rule, which wrote the ABORT only while its own pattern request was held. It runs in the PATTERN_RUN setting and must fail. Its traces differ from run to run with two threads but have one shape: one side's flagged marker row takes the other side's link_up down while a frame of the other side is in progress (A's WRITE, B's READ or B's WRITE_ACK in our runs). The frame stays open in the framer of the side in pattern mode, and the first frame after the unflagged marker row is a START inside it.

The same planted fault also fails in the setting with one fault, through a lane loss, but that trace is one the RTL cannot produce. The model does not order the peer's bond state behind the frames on the wire, so the open frame reaches a peer whose tx_up has already fallen. On the wire it arrives ahead of the rows that take tx_up down, and the peer's fall drops it.

Left out: where inside the data beats the cut falls, the beats themselves, the RX frame buffer slot and the counters. Release gating is not modelled for cut frames either, so an aborted frame that a fall drops before its release counts the same as one that the target or the initiator drops. A frame whose END had gone before one fall may still be taken as cut at a later fall if nothing was sent in between. The RTL cannot do that, and the properties hold with it.

## Pattern mode in the message model

Each host may set its own direction's pattern request once per run and clear it at any time. Setting it takes that side's link_up down at once, and the request is held until a flagged marker row has been written. The flagged and the unflagged marker rows travel on the wire in order with the frames, and the peer holds link_up low from the flagged one to the unflagged one. The frame that was in progress when link_up fell may be cut, and the frame just ahead of a flagged marker row may be dropped at the peer's fall. The bond stays, so a pattern period costs no fault.

The added properties are:
- no frame reaches a side between a flagged and an unflagged marker row, and a marker row that does not change the mode is an error;
- link_up is low while the side's request is set, held or its direction is in pattern mode;
- while no fault has happened, both bonds and both tx_up stay up and no re-init is pending;
- a command whose frames are all gone times out only after a fault;
- from every state both sides can return to link-up (rumur liveness).

Decisions we had to make to write it:
- A command whose frames are all gone does not time out while the peer's flagged marker row is on its way (its request held, or the row on the wire). The row ends the command within 12.3 us, and any TIMEOUT shorter than the 198 us round-trip bound would already fail good commands.
- The fall that a pattern request causes on its own side, and the fall that the flagged marker row causes at the peer, both cut the frame in progress. A cut READ_REPLY that reaches a reader still in link-up ends the read with an error at once, ahead of the reader's own fall, unless the cut fell before its header beat. The side that set the request has already advanced its generation when the peer's cut frame arrives, so a cut response is discarded there, and a cut WRITE is dropped or, once that side is back in link-up, answered with TARGET_ERROR, which the writer discards as old. The ABORT still matters there, because both bonds stay up and the framer would otherwise hold the frame open through the pattern period.
- A bond that forms during pattern mode takes the peer's mode from the marker row that forms it, and marker rows sent before the relock are lost.
- The request counts as taken when the host sets it, because link_up falls at once. A flagged marker row must therefore follow even if the bit is cleared before the next marker row.
- A TX restart while the request is set or held makes the first marker row flagged, which counts as the held request's flagged row. A core reset clears the request.
- The generation is a stale flag on each frame, set on every frame of a side's commands when its generation advances. A stale response is discarded whatever it holds, so its fields are dropped to keep the state count down.

Left out to stay under five minutes: pattern mode on both sides together with a fault (an early run of it, with two write versions and two frames in flight, passed 10.8 million states in seven minutes on four threads without finishing), and a second write version and a second frame in flight in the pattern settings (both sides, no fault, one write version and two frames in flight passed 2.8 million states in five minutes without finishing). Also left out are more than one pattern request per host, and the pattern RAMs, the checker and its counters, which carry no protocol state.

## Tag pipeline model

The lookup stage takes one event a cycle, a response header first, then the lowest expired timer, then a tag request, and reads the tag table with the commit stage's write bypassed in. The commit stage writes the table one cycle later. These are the RTL's rules:
- a grant masks the requester until its allocation has been committed;
- a generation change squashes both stages, frees every tag and ends every busy command with an error;
- a timer sees the registered state, and a commit to the same tag in the same cycle wins over setting its expired flag;
- a timeout that finds its tag no longer busy only clears the flag.

The model has three memory tags and the control tag, two channels and the control requester, two generation changes and two timeouts. The RTL adds a release event for a write frame whose local read failed; it is ordered between responses and timeouts and uses the accepted-response action on the table.

## Findings

| Case | Found by | Rule now in the design |
|---|---|---|
| old_requests_after_relink | target queue overflow in the message model | the target takes a request only when it can queue it |
| lost_request_times_out | liveness failure after a dropped frame | every busy tag has a running timer from allocation |
| request_while_link_down_dropped | livelock of timeouts at link bring-up | link_up needs the peer to have seen our bond; the target drops requests while its link_up is low |
| stale_reply_after_link_down | planted fault: no generation check | responses are matched by tag and generation |
| retired_tag_after_timeout | planted fault: tag freed at timeout | a timed-out tag stays retired until the generation advances |
| request_waits_one_response | planted fault: responses first | the TX arbiter alternates |
| back_to_back_issue_distinct_tags | planted fault: no bypass | lookup reads the table with the commit write bypassed in |
| allocation_squashed_by_link_down | planted fault: no squash | a generation change squashes both stages |
| pattern_request_cuts_frame_without_beats | message model: a READ request cut by the request's link_up fall | the peer counts a cut frame as aborted only when its header implies data beats, and as malformed otherwise |
| pattern_flag_drops_peer_link | planted fault: peer keeps link_up at the flag | the peer's link_up falls at the flagged marker row, so its command ends with an error and never by timeout |
| pattern_request_cleared_before_marker | planted fault: request not held | a request taken sends at least one flagged marker row even if cleared at once |
| pattern_peer_fall_closes_frame | planted fault: ABORT only at the side's own request | the row scheduler closes a frame left open by any fall of link_up with ABORT, so the peer never holds it open through a pattern period |
