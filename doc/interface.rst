Interface
=========

The host sees the packetizer through an SPI port and an interrupt. The cards and the bridge see it through their links, whose formats are in the specification. The timing module gives it a 10 MHz reference and a 1PPS, and the board gives it a 25 MHz oscillator and a reset.

Ports
-----

Balls and banks are in the pin plan, which is frozen. Only the true side of each differential pair is a port of the design.

==================  =====  ==========  =========  ==========================================
Port                Dir    Standard    Clock      Function
==================  =====  ==========  =========  ==========================================
card0_clk..3        in     LVDS        own        forwarded 300 MHz clock of each card
card0_lane[2:0]..3  in     LVDS        card       600 Mb/s lanes, 8b/10b
egress_lane[15:0]   out    LVDS        egress     600 Mb/s lanes, 8b/10b
egress_clk[1:0]     out    LVDS25E     egress     150 MHz forwarded clocks
bridge_pause        in     LVCMOS25    async      bridge back-pressure, high to pause
osc_25m             in     LVCMOS33    own        25 MHz oscillator
ref_10m             in     LVCMOS33    own        10 MHz reference
pps_in              in     LVCMOS33    async      one pulse per second, rising edge on time
spi_sclk            in     LVCMOS33    own        SPI clock, up to 25 MHz
spi_cs_n            in     LVCMOS33    spi        SPI select
spi_mosi            in     LVCMOS33    spi        SPI data in
spi_miso            out    LVCMOS33    spi        SPI data out, driven at all times
host_irq_n          out    LVCMOS33    core       interrupt, low while any enabled flag is set
board_rst_n         in     LVCMOS33    async      board reset, low to reset
==================  =====  ==========  =========  ==========================================

Port timing
~~~~~~~~~~~

The rules below are what the ports need or give. The I/O timing budgets derive each one and show its margin, and mark the figures that are still assumed.

==================  ============================================================================================
Port                Timing
==================  ============================================================================================
card lanes          600 Mb/s. Any static offset against the card clock is trained out. Lane-to-lane skew at most
                    3 characters (50 ns). Jitter, ISI and drift after training within 700 ps p-p together
                    (the budget's allocation).
card clocks         300 MHz, each half period at least 1,250 ps.
egress lanes        600 Mb/s, all 16 lanes word-aligned. The bridge trains each lane and deskews on /A/ columns.
egress clocks       150 MHz, rising edge at the first bit of each 4-bit lane word, leaving the pin about 0.8 ns
                    after the data transition (assumed).
bridge_pause        Asynchronous level, seen when held for at least 160 ns. Up to 376 columns still follow it.
osc_25m             25 MHz within +-100 ppm.
ref_10m             Asynchronous, high and low each at least 15 ns. Present after eight edges, each within 400 ns
                    of the last.
pps_in              Asynchronous, rising edge on time, high for at least 100 ns.
spi_sclk, cs_n,     Mode 0, SCLK at most 25 MHz with each phase at least 16 ns. CS_n falls at least 20 ns before
mosi, miso          the first rising edge, stays low at least 20 ns after the last rising edge and stays high at
                    least 200 ns between transfers. MOSI is sampled on rising edges, MISO changes after falling
                    edges and is valid at most 13 ns after them.
host_irq_n          A core-clock register, changed within 16 ns of the flag or enable that changes it.
board_rst_n         Asynchronous, low for at least 1 us, clean edges (no filter).
==================  ============================================================================================

SPI protocol
------------

The port works in SPI mode 0 (data sampled on the rising edge of ``spi_sclk`` and changed on the falling edge), most significant bit first, at up to 25 MHz. Every access is one transfer of eight bytes with ``spi_cs_n`` low.

=====  ================  ==========================================================
Byte   MOSI              MISO
=====  ================  ==========================================================
0      command           low byte of ACCESS_STATUS before this access
1-2    word address      zero
3      turnaround        zero
4-7    write data        read data, zero for a write
=====  ================  ==========================================================

The command is 0x02 for a write and 0x03 for a read. Any other command makes no access and raises no flag. MISO shows the status byte and then zeros. Rising edges are counted from 1 after CS_n falls:

===========  ==========================================================================================
Edge         Action
===========  ==========================================================================================
8            command taken
24           last address bit. A read is launched to the core.
30           the read's answer must have reached the SCLK-side synchronizer (6 periods after edge 24)
32           the port decides whether the read was answered
after 32     falling edge 32 loads the read data, or 0xFFFFFFFF and the read-timeout flag if it was not
             answered
64           last data bit. A write is launched to the core.
===========  ==========================================================================================

A read is performed once edge 24 has passed, even if CS_n rises before the data have been shifted out, so a cut-short read still latches whatever its register latches (the low words of a time, the high word of a byte count). A write takes effect whether or not CS_n rises at once after edge 64, and a transfer cut short before edge 64 writes nothing. Extra edges after 64 do nothing, and MISO shifts zeros.

At 25 MHz the core has 200 ns from its bus request to its answer for a read (simulation of the port alone, no wire delays). The longest measured accesses take 160 ns (scheduler registers), 152 ns (time base), 72 ns (counter RAM) and 32 ns (core registers). A slower SCLK leaves more.

After power-up and after ``board_rst_n`` rises, accesses are dropped until the core PLL has locked, so the host reads ID until it returns 0x56504B54.

Access flags
~~~~~~~~~~~~

The ACCESS_STATUS flags, and the status byte that shows them, are cleared only by ``board_rst_n`` and by a host write of ones to ACCESS_STATUS. They survive every domain reset and a loss of the core PLL lock. A refused access sets its flag at once, and the status byte of a later transfer shows it. The upper four bits of the status byte are zero.

Registers
---------

The register tables are generated from the register description and are in the register reference. Every address is a 32-bit word address. A register split over several words is written high word first where the low word acts (COMMIT_TIME_LO launches the commit with the high word already written, STEER_INC_FRAC moves the time base with STEER_INC_NS already written), and read high word first where the high word latches (TIME_HI, SCHED_TIME_HI and PPS_TIME_HI latch the rest), or low word first for the byte counters (BYTES_LO latches BYTES_HI).

Concurrent requests
-------------------

The SPI port makes one access at a time, so two host accesses never meet. They meet the design's own activity, and the design's units meet each other, as listed here.

Host port and resets
~~~~~~~~~~~~~~~~~~~~

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
register access to a domain in reset                      Refused with the in-reset flag. A read returns 0xFFFFFFFF.
access in flight when its far domain enters reset         Answered as refused, with the in-reset flag, when the bridge's link drops. The
                                                          far side may already have performed it, so a refused write must be repeated,
                                                          and it may have taken effect.
register access while the core PLL is unlocked            Dropped, and a read returns 0xFFFFFFFF. Every access dropped in one loss sets
                                                          the in-reset flag after relock, and a read that was the only access in the
                                                          loss also sets the read-timeout flag.
access in the first cycle after a domain reset            The core, card and egress resets accept it on their first cycle. Scheduler
                                                          and time registers accept it once the bridge's link is up, 64 to 66 ns after
                                                          the release, and before that it is refused (in-reset flag).
RESET_HOLD write and RESET_CTRL write                     A RESET_CTRL write holds its domains in reset for the RESET_HOLD value written
                                                          before it. Pulses written while an earlier one is still being sent leave
                                                          together, with the value in force when they leave.
RESET_CTRL write to the core's own reset                  The write completes, then the core is reset. Its acknowledgement is the last
                                                          action before the reset. The core decoder, the port, SCRATCH, IRQ_ENABLE and
                                                          the flags are not reset.
RESET_CTRL.sched and the egress                           The egress is reset with the scheduler and for as long, whatever RESET_CTRL.egress
                                                          says.
w1c flag set by the design in the cycle of a host clear   The set wins, and the flag stays set (IRQ_FLAGS, ACCESS_STATUS, MON_STATUS).
status byte and a flag set during the command byte        The flag shows in this transfer or the next. The flags are sticky.
========================================================  ================================================================================

Card SCLK phase
~~~~~~~~~~~~~~~

The stepping sequence and the host's sweep are in the specification (Card SCLK phase). A card is done when CARD_PHASE_STATUS shows its step equal to its target and its stepping bit clear. CARD_PHASE takes the board reset alone, so the phase that a host sweep has set survives a loss of the core PLL lock.

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
CARD_PHASE write of the values in force                   Nothing happens. No card is reset and no step is made.
CARD_PHASE write that changes one card's field            Only that card is reset and stepped. The other card, cards 0 and 2 and every
                                                          other domain carry on.
CARD_PHASE write while the card steps                     The stepper heads for the new target from the step it has reached, and the
                                                          card stays in reset until it gets there. A write that arrives after the last
                                                          step but before the card reset ends extends the reset. A target written back
                                                          to the step already reached still ends with the gearing start, and the card
                                                          trains again.
CARD_PHASE_STATUS read just after a CARD_PHASE write      May show the old step with the stepping bit clear for up to 400 ns, until the
                                                          target has crossed and the status has come back.
RESET_CTRL.card or a card clock loss while the card       The card reset lasts until every cause has ended. Stepping goes on, and each
steps                                                     pulse issued is counted in the current step. While the card PLL is unlocked
                                                          the stepper waits between pulses, and stepping shows for as long.
host reset (core PLL unlock) with the cards at their      CARD_PHASE keeps its value. No card is reset or stepped, and the PLL phase
targets                                                   does not move. Both stepping bits read 1 until the first status arrives,
                                                          which then shows the same steps with the stepping bits clear.
host reset (core PLL unlock) while a card steps           CARD_PHASE keeps its value. The stepper goes on toward the target written
                                                          before the reset, from the step it has reached, and releases the card there.
                                                          Both stepping bits read 1 until the first status arrives.
board reset while a card steps, or with the cards at      CARD_PHASE returns to 14 for both cards. A pulse under way is completed and
their targets                                             counted, and the stepper heads for 14 from the step it has reached, holding
                                                          each card that is elsewhere. Both stepping bits read 1 until the first
                                                          status arrives.
RESET_CTRL.core while a card steps                        No effect on CARD_PHASE or the stepping. The card counters are cleared as for
                                                          any core reset.
both cards changed by one write                           Each card is reset and stepped on its own, at the same time.
========================================================  ================================================================================

Lane margin
~~~~~~~~~~~

The pages, their flip and the host's bracketed read are in the specification (Lane margin). The read words come from the front page in the core clock, and the card writes only the back page.

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
host read of a lane and a finished sweep                  The flip reaches the core with SWEEPS in one handshake, so every word read
                                                          before it is from the old page and every word after it from the new one. The
                                                          host's second SWEEPS read differs from its first, and the read is repeated.
host read and a sweep in progress                         Not disturbed. The sweep writes the back page, which the core never reads.
card reset, card PLL unlock or lost card clock during a   The sweep is abandoned. The front page and SWEEPS are kept, and the next sweep
sweep                                                     after the card comes back writes the back page from tap 0. The core keeps its
                                                          copy of the page select and SWEEPS while the card is down, so a bracketed read
                                                          in the meantime succeeds with the last finished sweep.
sweep that fails MIN_EYE                                  It decided every tap, so it flips the pages with ``accepted`` clear in its RUN
                                                          words, and the card trains again.
card that trains again continuously                       Each finished sweep flips the pages. A host read that meets a flip is repeated,
                                                          and the library gives up after 8 reads with its retry code.
core or host reset                                        LANE and LANE_ERRORS reads are refused with in_reset during the core reset.
                                                          After it SWEEPS reads 0, and MAP and RUN reads are refused with in_reset, until
                                                          the handshake has carried the card's page and count again (within 1 us while
                                                          the card clock runs). The pages are kept. A bracketed read that met a refusal
                                                          is repeated.
board reset                                               Pages and SWEEPS are cleared. SWEEPS reads 0, and MAP and RUN are refused with
                                                          in_reset until the card clock has carried the page select (as after a core
                                                          reset), then read 0 until the first sweep finishes.
MON_CLEAR.clear_cards                                     Clears LANE_ERRORS with the card counters. The pages and SWEEPS are not
                                                          counters and are kept.
lane error at a card, core or host reset                  Counted as a card counter event (Counters and reads).
========================================================  ================================================================================

Link test
~~~~~~~~~

The patterns, the inserted error and its count are in the specification (Link test). A mode change reaches the transmitter within 1 us of the write, at a column boundary.

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
pattern selected with a packet on the link                The packet is cut at the next column boundary and counted in EGRESS.LOST, as
                                                          are the items queued or armed. Its partial packet has no /T/, and the bridge
                                                          drops it.
items reaching the transmitter during a pattern           Each is taken and discarded as it arrives and counted in LOST. The FIFO never
                                                          fills, and the builder is never held.
pattern to normal traffic                                 Idle columns, and the scheduler sends a new link sync once its crossing is up
                                                          again, as at the end of an egress reset. Items taken before the egress is in
                                                          step are underruns, as after a reset.
line pattern to coded pattern, or back                    The new pattern starts from its first column with every generator at its seed,
                                                          and the coded pattern with its 32 idle columns.
egress reset during a pattern                             The transmitter is reset and drives all-zero code groups. When the reset ends,
                                                          the mode crosses again and the pattern starts again from its first column.
                                                          Items in flight are counted in LOST by the reset.
scheduler reset during a pattern                          As an egress reset, which the scheduler reset holds with it. The scheduler
                                                          restarts its flows as after any scheduler reset.
core reset during a pattern                               LINK_TEST keeps its mode and the pattern runs on. The items that the core
                                                          writes after the reset are discarded and counted in LOST as before.
host reset during a pattern                               LINK_TEST returns to 0, so the pattern ends at the transmitter and the link
                                                          syncs again once the core and scheduler are up.
bridge_pause during a pattern                             No effect on the pattern. The scheduler sees the pause and the missing link sync
                                                          together, and the pause acts as usual once the egress is in step again.
commit made during a pattern                              Taken at its time. The scheduler treats the egress as paused and sends nothing,
                                                          so turns of the new bank that fall due in the pattern are skipped as late once
                                                          their lateness passes the limit, as in a bridge pause.
LINK_TEST_INSERT during normal traffic or an egress       Dropped. Nothing is inserted.
reset
LINK_TEST_INSERT during the coded pattern's idle run      The error goes into the first data character of the named lane.
two LINK_TEST_INSERT writes less than 1 us apart          Each inserts one error, in order, unless the second reaches the transmitter
                                                          before the first has been inserted, in which case they are one error.
========================================================  ================================================================================

Tables and commits
~~~~~~~~~~~~~~~~~~

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
host shadow write and the scheduler's reads of its        The host write takes the table port for its cycle, and the commit scan and the
table                                                     advance engine wait a cycle. The engine reads only the active bank and the
                                                          scan runs only while shadow writes are refused, so the order is free.
flow table write, scheduler and core copies               The scheduler copy is written first, and the core copy only when the scheduler
                                                          has acknowledged, so both take the write or, when it is refused, neither.
                                                          A write dropped by a core PLL loss may have reached the scheduler copy alone,
                                                          and the in-reset flag says so.
shadow write during a commit                              Refused with the busy flag, from the COMMIT_TIME_LO write until the core has
                                                          passed the COMMIT record, taken or refused.
shadow write after a core reset with a commit pending     Refused with the busy flag. The commit stays outstanding through the core
                                                          reset until the core passes its COMMIT record or a scheduler reset loses
                                                          it. When the scheduler took or refused it before the core sampled its
                                                          bank after the reset, so that the reset flushed the record, it ends once
                                                          the core has taken that bank and the taken or refused event has come.
TAU_MIN write and a pending commit                        The commit is checked against the TAU_MIN in force when it is due, not when it
                                                          was written.
commit against decisions in flight                        Decisions made before the commit slot carry the old bank and are built with
                                                          it. The order is fixed by the decision stream.
two commits before the first is taken                     The second commit time replaces the first, and one commit is taken. A first
                                                          commit already due in the current slot is taken, and the second follows, but
                                                          the busy window closes at the first COMMIT record. The host must not write the
                                                          shadow bank until the second commit is reported taken or refused.
commit time already passed                                The commit is taken at the next slot.
commit written less than 5 us before its time             The scheduler scans the shadow bank first (about 35 slots, 4.5 us), and the
                                                          commit is taken at the first slot whose time is at or after the commit time
                                                          once the scan has armed it, so it can be taken up to 35 slots late.
commit pending at a scheduler reset                       The busy window ends. If the core had not passed the COMMIT record, the
                                                          scheduler returns to the core's bank, so the commit is lost, even if
                                                          IRQ_FLAGS.commit_taken was raised for it, and IRQ_FLAGS.commit_lost is set,
                                                          also when a core reset came between the commit write and the scheduler
                                                          reset. STATUS.bank shows the bank in use, and the host repeats the commit.
commit pending at a host reset                            Lost with the scheduler reset that comes with it. IRQ_FLAGS and
                                                          STATUS.commit_busy are cleared, and ACCESS_STATUS.in_reset is set by the
                                                          accesses dropped in the reset.
commit pending at a core reset                            The core takes the scheduler's bank after the reset, so a commit taken during
                                                          the reset stands.
COMMIT record and an unpacker's flow lookup               The core's copy of the table switches between two lookups. A lookup that the
                                                          copy takes up to the cycle after the record reaches it is answered from the
                                                          old bank, and a later one from the new bank. The flush leaves the copy 7
                                                          cycles after the record and reaches the unpacker with the first answer from
                                                          the new bank. It cuts the line in progress if its flow is removed or
                                                          restarted, a line answered in the cycle before included, and never the line
                                                          answered with it.
core reset with a commit's flush on its way               The flush is dropped, as the unpackers and the rings are reset with the core.
                                                          After the reset every lookup is answered from the scheduler's bank.
receiver table word 96 to 127 (0x1460 to 0x147F)          Refused as a bad address by the core decoder, also while a commit is pending
                                                          or the scheduler is in reset. ACCESS_STATUS.bad_address is set, a read returns
                                                          0xFFFFFFFF as any other bad address does, and a write is dropped. It never
                                                          reaches the scheduler, so no receiver changes.
two enabled flows on one card and slot                    The table writer refuses the table. Written by hand, the core gives the card's
                                                          lines to the lower flow number, and the other flow's turns go out empty.
enabled flows whose rings overlap, or a packing code      The table writer refuses the table. The image does not check either, and
that does not match the group size                        overlapping rings corrupt each other's fragments.
========================================================  ================================================================================

A host learns the outcome of a commit in this order, and reports each outcome only from it:

#. Wait until STATUS.commit_busy is clear, note STATUS.bank, and clear commit_taken, commit_refused and commit_lost in IRQ_FLAGS and every flag in ACCESS_STATUS.
#. Write every entry of the next table into the shadow bank. A write refused with ACCESS_STATUS.busy means that another commit is outstanding, and the host reports busy.
#. Write COMMIT_TIME_HI and COMMIT_TIME_LO.
#. Read STATUS until commit_busy is clear, polling only core decoder registers. Then, at least 1 us later, read IRQ_FLAGS and STATUS.
#. The commit was lost if commit_lost is set, or if ACCESS_STATUS.in_reset was set during the wait (a host reset). It was refused if commit_refused is set. It was taken if commit_taken is set and STATUS.bank differs from the bank noted in step 1. Any other combination is an error of the design. A lost commit is repeated from step 1 with the whole table, because the shadow bank then holds the older table.

Counters and reads
~~~~~~~~~~~~~~~~~~

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
host read of a counter as it counts                       The host read has priority over updates. It returns every update granted
                                                          before it, and events still queued are counted after it.
MON_CLEAR and events already queued for the cleared       The queued events are dropped, so nothing that reached the monitors before
counters                                                  the clear is counted after it.
host clear and hardware increment of one counter          The counter reads 1 afterwards. The increment is kept.
read of a 48-bit byte counter                             Reading the low word latches the high word, which the next read of the high
                                                          word of the same flow returns. A high word read for another flow returns
                                                          that flow's live high bits.
read of scheduling time, time of day or 1PPS time         Reading the high word latches the low word and the fraction.
card or commit event at a reset of its source or of the   Counted. An event raised before a card, scheduler or core reset reaches its
core                                                      counter or flag. A core reset clears the counters themselves.
TIME_CTRL.set while a set_at_pps is armed                 The time of day is loaded at once, and the armed load still happens at the
                                                          next 1PPS edge.
servo settings written during an update                   The update uses the settings latched at its start. The write acts from the
                                                          next update.
========================================================  ================================================================================

Histogram
~~~~~~~~~

The histogram takes one request at a time in the core clock. A turn reaches it with the builder's packet event, a snapshot with the HIST_CTRL write, and a read with the HIST read, so two requests that meet are ordered by the cycle in which each arrives. The packet event is the one that FLOW.PACKETS counts, so a packet that the egress later cuts as an underrun or loses (EGRESS.LOST) is binned, and an empty slot (MISSING), a skip or a stale fragment is not. Bins are compared with FLOW.PACKETS, never with EGRESS.PACKETS.

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
snapshot while HIST_STATUS.busy is clear                  The banks flip, the snapshot count goes up by one and busy is set until the new
                                                          live bank has been cleared. HIST_STATUS.valid is set when no core reset came
                                                          since the previous flip and cleared otherwise.
snapshot while busy                                       Refused. Nothing changes except HIST_FLAGS.refused, which stays set until the
                                                          host writes 1 to it.
snapshot and a turn                                       The turn is counted in exactly one bank. A turn that reaches the histogram in or
                                                          before the cycle of the flip is in the frozen bank, a later one in the live
                                                          bank. The host cannot place the flip between two given turns, and the testbench
                                                          takes its place from the probes.
two snapshots less than the clear apart                   The first flips the banks, the second is refused, so the frozen bank always
                                                          holds a whole interval.
HIST_CTRL, HIST_STATUS or HIST_FLAGS during a core reset  Refused by the core decoder with ACCESS_STATUS.in_reset, as a HIST read is. A
                                                          snapshot taken in the last cycles before the reset either flips the banks, and
                                                          the reset then clears valid, or is refused with HIST_FLAGS.refused.
core reset                                                HIST_STATUS.valid is cleared. The frozen bank keeps its words and HIST reads
                                                          return them as they are. The live bank restarts from zero and busy is set until
                                                          it has been cleared, so the turns binned before the reset are lost with the
                                                          PACKETS counters. The snapshot count and HIST_FLAGS are kept.
host or board reset                                       As a core reset, which always comes with it. Both banks keep their words, and
                                                          HIST_FLAGS is cleared with the other core decoder registers. The snapshot count
                                                          is kept.
first snapshot after a core reset                         The frozen bank holds the turns from the end of the reset to the snapshot, and
                                                          valid stays clear. The next snapshot sets valid if no reset came in between.
turn on a bin at 0xFFFFFFFF, or one that reaches it       The bin stays at 0xFFFFFFFF and HIST_FLAGS.saturated is set until the host
                                                          writes 1 to it. The flow's bins then no longer sum to its FLOW.PACKETS over the
                                                          interval.
HIST read and a flip                                      A read that reaches the histogram before the flip returns the old frozen bank's
                                                          word, a later one the new frozen bank's. A host that reads the whole bank reads
                                                          HIST_STATUS before and after it, and the reads belong to one interval when the
                                                          snapshot count has not moved.
HIST read and a turn                                      The turn never goes to the frozen bank, so the read is not disturbed.
HIST read while valid is clear                            Returns the frozen bank's words as they are: the last interval before a core
                                                          reset, the turns since the reset after the first snapshot that follows it, or
                                                          zero after configuration.
HIST read during a core reset                             Refused with ACCESS_STATUS.in_reset. A read taken just before the reset is
                                                          answered with an error, as a counter read is. A read in the first cycle after
                                                          the reset ends is answered.
HIST write                                                Ignored and acknowledged, as a counter write is.
MON_CLEAR and the histogram                               No effect. MON_CLEAR clears only the counter arrays, so after it a flow's bins
                                                          and its PACKETS counter no longer cover the same interval.
========================================================  ================================================================================

A bank's new epoch follows its own last one and skips the other bank's, and a core reset takes one only when a turn was binned since the last. A bank then holds at most 14 epochs in its words, which leaves a free value for the next, as long as two new epochs are at least 40 walk steps apart (the control block notes give the bound). The testbench flags any new epoch that a word of the new live bank already carries.

Scheduling
~~~~~~~~~~

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
two flows due in one slot                                 The one with the smaller next-send time is sent. Equal times go to the first
                                                          flow at or after the rotating index.
a send and a skip in one slot                             Both are made, for different flows. A flow is never picked for both.
ready record and a SKIP for the same flow                 The newest ready tag is kept. The skip drops only fragments at or before its
                                                          own tag.
bridge_pause and a packet already scheduled               The packet leaves. Up to 376 columns follow the pause.
========================================================  ================================================================================
