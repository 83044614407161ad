# Protocol models

We check the ordering, tag and loss rules of the remote-memory protocol with two Murphi models before trusting the bridge and DMA RTL. `make model` builds them with rumur and runs each on two threads. The message model runs in three settings at once, chosen by the switches PATTERN_RUN and PATTERN_FAULT_RUN, and the tag pipeline follows. Then one fault at a time is planted in a copy of a model and each copy must fail.

| Model | Setting | What it covers | States | Time |
|---|---|---|---|---|
| c2c_messages.m | none | frames between two sides, links, tags, generations, target, TX arbiter, one fault | 914,402 | 142 s |
| c2c_messages.m | PATTERN_RUN | pattern mode set and cleared by both hosts, no fault | 759,534 | 130 s |
| c2c_messages.m | PATTERN_FAULT_RUN | pattern mode set and cleared by A, one fault | 973,812 | 161 s |
| c2c_tag_pipeline.m | | the initiator's tag table pipeline, cycle by cycle | 126,441 | 48 s |

The figures are from commit 2f105f4 on a shared machine. The three message settings ran in parallel, so the message model took 161 s, and the whole of `make model` with the seven planted faults took 350 s.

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
- The frame in progress at any link_up fall caused by pattern mode, on either side, may be cut. A cut WRITE reaches the target as aborted and is answered with TARGET_ERROR if that target is still up. A cut READ_REPLY ends the read with an error at once, ahead of the reader's own fall. A cut frame without data beats is malformed at the peer and dropped.
- A bond that forms during pattern mode takes the peer's mode from the marker row that forms it, and marker rows sent before the relock are lost.
- The request counts as taken when the host sets it, because link_up falls at once. A flagged marker row must therefore follow even if the bit is cleared before the next marker row.
- The scheduler closes a cut frame with ABORT at every link_up fall that leaves the bond up, on the peer as well as on the side that set the request.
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
