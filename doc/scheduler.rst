Scheduler
=========

The scheduler decides, once every 12-cycle slot of the 93.75 MHz clock, which flow sends next and which flow is skipped, and gives each send its start column on the link. It follows the slot rule of the specification. This note records how the rule is built, the points at which outside events are sampled, and the limits of the implementation.

============================  ==============================================================
Module                        Function
============================  ==============================================================
vpkt_scheduler                crossings to the core (ready FIFO, decision FIFO, mute and bank synchronizers in both directions), pause synchronizer
vpkt_sched_core               time, wheel, due set, search, flow advance, link schedule, commits, tables
vpkt_sched_pick (2)           pipelined 32-way search, one for sends and one for skips
vpkt_sched_limiter            receiver table, GCRA state of 64 receivers, conformance of every flow
============================  ==============================================================

Slot pipeline
-------------

A slot does not finish its own work. The advance of slot k's picks runs into the first phases of slot k+1, which is where the picked flows are filed, so the search of slot k+1 sees them. Every step below uses registers written by the step before it.

=====  ==============================================================================
Phase  Work
=====  ==============================================================================
0      new scheduling time and bucket step, every due-set count moved by the step, start column and x = start - pause total, late boundary, previous send classified, COMMIT record
1      first crossed bucket joined, previous send filed, conformance of all 64 receivers, link sync offered
2      second crossed bucket joined, previous skip filed, late flags, blocked quarters of each flow's mask, commit decision for the next slot
3      due, late, muted and ready sampled for the search, blocked flows
4-8    send and skip searches, one tree level a cycle; engine filing at 4 and 5; at 8 the state and parameters of both half winners of the send search are read
9      send picked: rotating index, its state and parameters selected, mask read for the charge (taken at phases 11 and 0); state of both half winners of the skip search read
10     skip picked and its state selected, SEND record, lead of the next slot, link free
11     SKIP record, bank swap when the next slot takes a commit
=====  ==============================================================================

The wheel is read on one port and written on the other. The two buckets the next slot may cross are read at phases 10 and 11, after every filing of the slot has been written, and held, so the joins of phases 1 and 2 never wait for the block RAM. A filing reads its bucket, holds it a cycle and writes it back with the flow's bit: the send's at phases 2 to 4, the skip's at 5 to 7, the engine's at 6 to 8. Joined buckets are cleared at phases 3 and 6.

The limiter runs its own pass in phases 3 to 10. For each receiver it resolves the previous slot's charge, raises the scrubbed receiver to link time, and computes two thresholds for the next slot: TAT - tau as it stands, and TAT - tau had the receiver been charged by this slot's send. The next slot's conformance (phase 1) compares x with one of the two, chosen by the mask of the flow actually sent. The charge therefore never waits for the search, and the search never waits for the charge.

Due set and wheel
-----------------

Each flow is in one of these states: idle, far (beyond the horizon), filed in the wheel, in the due set, or waiting for the engine (restart or refiling). The wheel is 1,024 words of 32-bit flow masks in block RAM, indexed by bits 16:7 of the next send's nanoseconds.

- A flow is filed in the wheel only when its bucket is 1 to 1,023 buckets ahead of the current one. Its bucket index is kept with it, and a join takes a flow only if it is filed at that index. A flow stopped or restarted while filed therefore leaves a stale bit that does no harm, and the bit goes when the bucket is joined and cleared.
- A join moves a flow into the due set with a bucket count, its bucket less the current one. Every slot the count moves by the bucket step. A flow is due when the count is negative, or zero with its low seven bits not after the time's. Lateness is described below.
- A flow advanced to a bucket at or before the current one goes straight into the due set with its count, saturated at -512. A flow more than 1,023 buckets ahead is far, and the engine checks one far flow per slot and files it once it comes within the horizon. No flow moves more than 64 buckets in 32 slots, so it is filed long before its bucket comes round.
- A time load that moves the cursor by more than two buckets either way refiles every flow through the engine.

Late rule
---------

A due flow is late when ``ns(T) - ns(next send) + 17 (start - rawcol(k))`` exceeds 50,000 ns, so the threshold moves with the slot's lead, ``start - rawcol(k)``. We keep the lead as a register of its own rather than subtracting two 32-bit columns. It follows link free: at phase 10 it grows by the columns of the slot's send, falls by the next slot's column step (7 or 8) and is held at 64 or more. That gives exactly the start column of the next slot less its rawcol, a slot ahead.

- At phase 3 the low 17 bits of the next slot's nanoseconds less 50,000 are formed, at phase 11 the lead times 17, and at phase 0 their sum. A next send before this late boundary is late.
- At phase 2 every flow compares the low 17 bits of its next send with the boundary. The flow that the skip files at phase 2 takes a flag compared a cycle earlier from its new word, so no filing is missed.
- A flow is late when it is in the due set and either its count is -384 or below, or its flag is set. With the lead between 64 and 346 columns the threshold lies between 44,118 and 48,912 ns. At a count of -384 the flow is at least 49,025 ns behind and late whatever the lead, and above it every difference the compare takes lies within 49,151 ns, so the 17-bit serial compare is exact.
- A lead of 2,942 columns or more would make every due flow late. It needs a fragment beyond 1,440 bytes, and the scheduler then skips every due flow as late.

Search
------

Each search is a binary tree of 31 nodes over keys made of the low bits of the next send's nanoseconds, compared serially, with a wrap bit that makes a flow below the rotating index lose ties. Sends use 17 bits, because every eligible flow is due and not late, so all lie within 48,912 ns of each other. Skips use 32 bits, which orders every pair of skip candidates less than 2^31 ns apart. The search of slot k sees the advance of slot k-1, the rotating index of slot k-1's send, and the ready records taken during slot k-1.

Tables, scan and commits
------------------------

The flow table (both banks) is two block RAMs. A commit request starts a scan of the shadow bank, 12 cycles a flow: it reads the enable, format, sizes, lines, period, spacing and masks, computes the columns of a full and of a last fragment (using one multiplier for (K-1)F), writes the advance parameters into a parameter RAM (flows 0 to 15 and 16 to 31 in separate block RAMs, so the send's word is read for both halves' search winners at phase 8 and the final pick only selects), loads the flow masks into the limiter's next mask set, and collects the union of the enabled flows' masks. It then reads the shadow tolerances, one group of eight in each cycle that the limiter's pass leaves free, and keeps the least tolerance of a receiver in the union. The commit is then armed for the first slot whose time is at or after ``commit_time``. The scan of 32 flows and the check take about 35 slots (4.5 us). After a reset the active bank is scanned the same way.

The commit slot is decided at phase 2 of the slot before it, and tau_min is compared with the least tolerance there, so a tau_min written while the commit waits still counts. A taken commit flips the bank, the masks and card numbers of the new bank take effect, stopped flows go idle at once, and restarted flows go to the engine. A refused commit changes nothing. Either way a COMMIT record is written at phase 0 of the commit slot, ahead of the slot's SEND and SKIP, with reason 0 and the new bank or reason 1 and the bank unchanged, and ``commit_taken`` or ``commit_refused`` pulses with it. The engine restarts one flow per slot: it reads the first start and first frame, writes the flow's state and files it at phase 5.

After a scheduler reset the bank register follows the core's bank (``core_active_bank``, through a synchronizer that runs through the reset), so a commit whose COMMIT record the reset lost is undone on both sides. The active bank is then scanned, every TAT is held at link time until the first time load, and each enabled flow is restarted by the engine at its first start plus as many whole periods as bring it to or after the current scheduling time. Each restart writes a RESTART record with the flow, the bank and the resume frame in tag bits 31:16, in flow order and in phases 3 to 9, so it never meets another record. The engine adds one period every three cycles, so a first start far in the past takes long: a flow whose first start is an hour old needs about 216,000 periods, some 7 ms. The engine restarts at most one flow a slot, so with first starts a few periods back the RESTART records of 32 flows are written within about 100 slots (13 us) of the release, before any restarted flow can be due unless its next frame start is that close to the loaded time.

Records made while the decision crossing is down (the core in reset) are dropped, and the queue is emptied when it goes down, so the core never sees a decision that refers to fragments it has lost. The scheduler goes on deciding in the meantime and skips every flow as muted.

Event sampling
--------------

=============================  ========================================================
Event                          Slot in which it takes effect
=============================  ========================================================
time load, increment           a load seen before phase 0 of slot k is the time of slot k+1; an increment seen then is used from the first slot at or after k+1 whose count is a multiple of 256
commit                         first slot whose time is at or after the commit time, once the scan has armed it
mute (core_mute), pause        the level sampled at the end of slot k-1 (after the synchronizers), egress_up likewise
core reset                     every card counts as muted while the ready FIFO is down, sampled the same way
ready record                   taken from the FIFO in phases 3 to 9 and applied two cycles later, so a record taken in slot k-1 counts from slot k
link sync                      offered for the one cycle after phase 0 while the egress is not in step and sync_ready was high a cycle before, so never in the first slot after a reset. An offer that the crossing does not take is made again in the next slot, and one that it takes is repeated every 256 slots until the egress is in step
=============================  ========================================================

The slot count starts at the release of the scheduler's reset. Link free is raised to rawcol(k) at phase 0 of every slot, so it never falls far enough behind for its 32-bit compares to wrap, and the receiver scrub is made only in slots that are not paused, because link time is frozen while the link is held.

Serial windows
--------------

Conformance is compared on 20 bits, not 32. While the link runs, x lies from 64 to 4,351 columns ahead of link time (252 columns of lead and one packet of at most 4,099 columns), the scrub keeps every TAT less than 512 columns behind link time, and a charge leaves TAT at most tau + I ahead of the x it was charged at. Every difference the test takes, x - (TAT - tau), therefore lies between -(tau + I + 4,287) and tau + 4,863 columns, which with 16-bit increments and tolerances is less than 2^18 either way, so the 20-bit compare gives the same result as the 32-bit one. TATs themselves are kept and charged in 32 bits.

Resources and timing
--------------------

Out of context, with the scheduler clock constrained at 125 MHz, one third above its 93.75 MHz: see the run record for the scheduler in runs/.

Limits
------

- A restarted flow is searched from the slot after the engine has filed it, up to 32 slots after the commit when all 32 flows restart. Its first start should be at least 5 us after the commit time, and a ready record for it is kept only once it has been restarted.
- A commit should be requested at least 5 us before its time, to leave room for the scan.
- Skip candidates more than 2^31 ns apart (a flow restarted with a first start seconds in the past) are not ordered exactly.
- The increment must be below 256 ns, so the cursor crosses at most two buckets a slot.
- A slot decides nothing while the decision queue holds more than ten records (the core has stopped reading), and a restart after a reset waits for room in the same way.
- Trims of scheduling time are not implemented, because no port carries them (the time base sends loads and increments only).
