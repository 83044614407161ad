# Protocol models

We check the ordering, tag and loss rules of the remote-memory protocol with two Murphi models before trusting the bridge and DMA RTL. `make model` builds them with rumur and runs the three message settings in parallel (switches PATTERN_RUN and PATTERN_FAULT_RUN), then the two tag pipeline runs (switch TIMER_RUN), each on the threads that RUMUR_FLAGS gives and stopped after five minutes. Then one fault at a time is planted in a copy of a model and each copy must fail.

| Model | Setting | What it covers | States | Time |
|---|---|---|---|---|
| c2c_messages.m | none | frames between two sides, links, tags, generations, target, TX arbiter, one fault | 1,115,738 | 126 s |
| c2c_messages.m | PATTERN_RUN | pattern mode set and cleared by both hosts, no fault | 716,294 | 85 s |
| c2c_messages.m | PATTERN_FAULT_RUN | pattern mode set and cleared by A, one fault | 1,010,799 | 116 s |
| c2c_tag_pipeline.m | none | the tag table pipeline with write staging, TX buffer slots and the channel pick | 2,214,588 | 160 s |
| c2c_tag_pipeline.m | TIMER_RUN | the tag table pipeline with two timeouts and the control tag, reads only | 219,616 | 15 s |

The figures are from the run of 2026-12-23 on a shared machine, with the five runs one after another on three threads:

```
make model BUILD=... RUMUR_FLAGS="--threads 3" MODEL_WAVES='"c2c_messages" "c2c_messages:PATTERN_RUN" "c2c_messages:PATTERN_FAULT_RUN" "c2c_tag_pipeline" "c2c_tag_pipeline:TIMER_RUN"'
```

The whole target with the fourteen planted faults took 720 s. An earlier run of the same command on a busier machine took 208 s for the staging run, so its margin against the five minutes is thin when the machine is loaded.

## Message model

Side A has two memory tags, on which it writes and reads the one address of B's memory, and the control tag. Side B reads A's memory on one tag, so responses and requests meet in both TX arbiters. Each direction holds two frames in flight and A writes two versions, or one frame and one version in the pattern settings. One fault is allowed per run: a lane loss, a dropped frame, a response whose tag field is corrupted, a core reset, a memory abort at the target, or the timeout of a command that is merely slow. A command whose frames are all gone may time out at any time, unless the peer's flagged marker row is on its way.

The tag of a frame is the value of its header field. The two memory tags stand for the eight of the four-bit field, the control tag is a value of its own, and one more value stands for 9 to 15, which are never sent. A bit error in a response's tag field can give that value, since the link has no checksum. The initiator discards such a response and counts it as stale, so its command ends by the timeout as after a dropped frame. A bit error that turns one sent tag into another is not modelled. In the RTL a memory response that becomes the control tag fails the class match and is discarded too. Adding the corrupted tag took the setting with one fault from 1,087,534 states to 1,115,738.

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

The lookup stage takes one event a cycle: a response header first, then the release of a write frame that failed to stage, the lowest expired timer, the tag of a staged write frame, and last an issue, with the control registers ahead of the channels. It reads the tag table with the commit stage's write bypassed in, and the commit stage writes the table one cycle later. These are the RTL's rules:
- a grant masks the requester until its allocation has been committed;
- a generation change squashes both stages, frees every tag and ends every busy command with an error;
- a timer sees the registered state, and a commit to the same tag in the same cycle wins over setting its expired flag;
- a timeout that finds its tag no longer busy only clears the flag.

A write channel's grant takes the lowest free TX frame buffer slot, and the staging engine starts on it when the grant commits. The staging read ends good or with an error (a read error or an SDRAM abort) at a time the model chooses. A good frame asks for a tag, and its allocation posts the header with the slot beside it. A failed frame goes to release, which ends its channel with an error and frees the slot. The framer takes a posted header and later returns its slot, at any time, also after the response or a generation change. A generation change ends the frame in the engine with an error, flushes the post queue and so frees the slots of posted headers. The engine drops a frame of an old generation without a tag once its read has drained, and no write is picked until then.

The pick is round-robin over the channels that can act in this cycle: a write channel when a slot is free, the engine idle and no staging grant in the commit stage, and a read channel when a memory tag is free. The pointer moves past the channel served.

The clock rule is one core cycle, with a response header, an expiring timer and a generation change as its inputs, because the pipeline uses them in the cycle in which they arrive. The other inputs are rules that fire between two clock rules, which is the same as a change at the earlier clock edge: a requester raising its request, the end of a staging read, the framer taking a posted header and the framer returning a slot.

The model has two memory tags standing for the eight, three slots standing for the nine, two channels and two generation changes. Channel 0 writes and channel 1 reads or writes, so a read waiting for a tag meets a write that can stage, and two writes meet at the engine. Two memory tags are the smallest pool in which the two stages allocate different tags in consecutive cycles and in which every tag is held while a staged frame and a read both wait. The rules treat the tags alike apart from the lowest-free pick, so more tags add states and no new order of events. It runs twice:
- the staging run, with one timeout and no control requests;
- TIMER_RUN, with the control registers as a third requester, two timeouts and read frames only, which is the scope of the model before write staging.

Three memory tags in TIMER_RUN took 301 s for 2,288,608 states, and the staging run with the control requester had passed 2.6 million states in 280 s on one thread without finishing, so both were cut to the sizes above.

The properties are:
- a busy tag has one live command, and an expired flag belongs to a busy tag or is about to clear;
- a slot has one holder at a time (the commit stage, the engine, the post queue or the framer), and no two posted headers name one slot;
- a posted slot belongs to a posted write that holds a tag, and a write holds a tag only from its posted header on;
- a frame of an old generation never takes a tag;
- every frame of a channel is counted once, as a busy tag or as the frame in the engine, and ends once;
- a cycle without an event never passes over a channel that can act, and a read never takes the tag that a staged frame waits for;
- from every state, every request can be granted, every command can complete, every slot can be free again and every channel's frames can end (rumur liveness).

Left out: the order of the RTL's post queue (the framer may take posted headers in any order), byte counts and frame sizes, the response router and the local write of a reply (a read frame ends when its response is accepted), the link state (issue may start in the cycle after a generation change), REINIT and REMOTE_RESET, which are posted without a tag, and fairness between two channels that can both act, which the model follows but does not assert. The RTL's commit register carries the slot in its tag field for a staging grant and 0 for a release, and the timer then holds back the expired flag of the tag with that number for one cycle. The model holds it back only for a commit that names a tag. The RTL's extra cycle delays a timeout by one cycle and changes none of the properties.

## Write staging faults and their sequences

No run of the real model failed. Each of the six planted faults of the write staging step fails, and its shortest trace (one thread) is a case for the memory unit bench. The sequences below are the traces in terms of the RTL with eight tags.

| Case | Fault | Caught by |
|---|---|---|
| write_tag_after_staging | BUG_TAG_AT_STAGE, the tag taken with the slot at the grant | a write holds a tag only from its posted header on |
| write_passes_waiting_read | BUG_PICK_WAITS_ON_READ, the pick of release 1.3 | a channel that could act was passed over |
| staged_frame_ahead_of_read | BUG_READ_FIRST, issue ahead of the staged frame's tag | a read took the tag that a staged frame waited for |
| link_loss_as_staging_ends | BUG_OLD_FRAME_TAKES_TAG, no generation check on the tag request | a frame of an old generation took a tag |
| posted_slot_returns_at_link_loss | BUG_POSTED_SLOT_KEPT, posted slots kept at a generation change | a posted slot belongs to a posted write with a tag |
| second_write_waits_for_engine | BUG_STAGE_NOT_MASKED, a staging grant in the commit stage not seen | every frame of a channel is counted once |

write_tag_after_staging. A write of one frame is started with every tag free. No tag may be busy while the frame stages, and its tag is allocated only after the last staged beat. The memory unit tests write_tag_after_staging and write_timer_from_header already check this.

write_passes_waiting_read. Responses are withheld. Channel 1 starts a read of at least nine frames and takes all eight tags. Channel 0 then starts a write of at least two frames, is picked with the pointer past channel 1, stages its first frame and waits for a tag, and the pointer now stands on channel 1. One read reply is released, and the staged frame takes the freed tag. Channel 1 still waits with a read and no tag is free. Expected: channel 0's second frame is granted a slot in the next cycle in which the engine is idle, and stages while every tag is held. With the pick of release 1.3 nothing issues until another tag is freed, and channel 1's read then takes it first.

staged_frame_ahead_of_read. This is the step in the middle of the sequence above: a staged frame waiting for its tag and a read waiting on another channel meet on one freed tag. Expected: the staged frame's header is offered within 4 cycles of the response that freed the tag, with that tag, and the read keeps waiting. The model's shortest trace has free tags and the read raised in the cycle in which the staging read ends, and the staged frame must still be served first.

link_loss_as_staging_ends. Every tag is free. A write of one frame is started, and link_down is pulsed so that the initiator's generation change falls in the cycle after the last staged beat, when the frame first asks for its tag. The pulse is swept over a few cycles around that point. Expected: no tag is allocated and no header offered for the frame in the new generation, the channel ends once with done and error, the slot is free again, and a transfer after the link returns can use all eight tags and nine slots.

posted_slot_returns_at_link_loss. A write of one frame stages and takes its tag, and the framer holds ini_tx_ready low, so the header stays in the post queue. link_down is pulsed. Expected: the slot is free in the new generation without a return from the framer, no header of the old generation is offered, and a write of nine frames after the link returns stages into all nine slots while its responses are withheld.

second_write_waits_for_engine. Channels 0 and 1 start writes in the same cycle with every tag and slot free. Channel 0 is granted first. Expected: channel 1 is not granted while channel 0's grant is in the commit stage, its first frame starts staging only after channel 0's frame has left the engine, and every frame is staged into its own slot, posted once and completed without error.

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
| write_tag_after_staging | planted fault: tag taken at the grant | a write takes its tag only when its payload is staged (memory unit test write_tag_after_staging) |
| write_passes_waiting_read | planted fault: the pick waits on a read | the pick passes over channels that cannot act (memory unit test pick_skips_blocked_channels) |
| staged_frame_ahead_of_read | planted fault: issue ahead of the staged frame | a staged frame takes a freed tag ahead of a waiting read (memory unit test staged_write_wins_tag, which does not replay the shortest trace with free tags) |
| link_loss_as_staging_ends | planted fault: no generation check on the tag request | a frame of an old generation takes no tag (memory unit test link_loss_as_staging_ends) |
| posted_slot_returns_at_link_loss | planted fault: posted slots kept | a generation change frees the slots of posted headers (memory unit test posted_slot_returns_at_link_loss) |
| second_write_waits_for_engine | planted fault: staging grant in the commit stage not seen | no write is picked while a staging grant is in the commit stage (memory unit test second_write_waits_for_engine) |
