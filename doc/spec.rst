Video packetizer specification
==============================

The packetizer takes up to 32 uncompressed video flows from four input cards and sends every flow as paced packets on one 16-lane egress link to the switch's port bridge. It runs on an LFE5U-85F, speed grade 8, in CABGA381. This document fixes the formats, the scheduling rules and the behaviour under faults and resets. Ports and registers are in the interface document, the pins in the pin plan, and the sizing arithmetic for every supported format in the format tables.

Byte order on both links is network order (most significant byte first) for multi-byte header fields. CRC-32 is the IEEE 802.3 CRC (polynomial 0x04C11DB7, reflected, initial value all ones, final complement) and is sent least significant byte first, as the Ethernet FCS is. Serial-number comparison of two N-bit values means that ``a`` is at or after ``b`` when ``(a - b) mod 2^N`` is below ``2^(N-1)``.

Clock domains
-------------

============  ==========  =============================================
Domain        Frequency   Notes
============  ==========  =============================================
card 0..3     150 MHz     from each card's forwarded 300 MHz clock
core          125 MHz     64-bit data path, tables, monitors, host bridge
scheduler     93.75 MHz   12-cycle slot of 128 ns
egress        150 MHz     4:1 output gearing, one column per 2.5 cycles
time          100 MHz     time of day, reference monitoring
spi           up to 25    host SCLK
============  ==========  =============================================

Core, scheduler, egress and time clocks come from the 25 MHz oscillator, so slots and link columns never drift apart. The card clocks drift against everything else.

Card link
---------

Each card drives three lanes at 600 Mb/s with 8b/10b coding, sent least significant bit (bit a) first. A column is one character on each of the three lanes. Control columns carry the same K character on all three lanes.

=========  =========  ===================================
Character  Code       Use
=========  =========  ===================================
/I/        K28.5      idle
/A/        K28.3      lane alignment and deskew marker
/S/        K27.7      start of line frame
/T/        K29.7      end of line frame
=========  =========  ===================================

A card sends idle columns between line frames. Every line frame is preceded by an /A/ column, an idle run has an /A/ column at least every 16 columns, and two /A/ columns are never less than 8 columns apart. The receiver word-aligns each lane on K28.5, then deskews the three lanes on /A/, and tolerates up to 3 characters of skew between lanes, which the 8-column spacing keeps unambiguous.

A line frame is an /S/ column, the data columns and a /T/ column. The data are the 9-byte line header, the payload, the CRC-32 of header and payload, and zero bytes up to a whole column. Data byte ``n`` goes on lane ``n mod 3`` of data column ``n div 3``.

=====  ======  ==================================================
Byte   Bits    Field
=====  ======  ==================================================
0      7       first line of frame
0      6       last line of frame
0      2:0     slot (flow number within the card, 0 to 7)
1              reserved, 0
2-3            frame number (card's own count, modulo 2^16)
4-5            line number within the active picture, from 0
6-7            payload length L in bytes
8              reserved, 0
=====  ======  ==================================================

The frame number is the card's count of frames since the SMPTE epoch, modulo 2^16. The host gives each flow the frame number that its first scheduled frame carries, so schedule and data are tied together by number and not by arrival time.

Card word
~~~~~~~~~

The receiver checks each frame and writes it into the card FIFO as 72-bit words (``kind`` in bits 71:70, ``count`` in bits 69:66, ``data`` in bits 63:0).

=====  ======  ========================================================
kind   Name    Contents
=====  ======  ========================================================
1      HEAD    data[2:0] slot, [6] last line, [7] first line, [31:16] frame, [47:32] line, [63:48] length L
0      DATA    payload bytes, first byte in data[7:0], count 1 to 8 valid bytes (only the last word of a line is short)
2      END     data[0] CRC good, data[1] length error (payload bytes differ from L), data[2] aborted (/S/ or loss before /T/)
=====  ======  ========================================================

The CRC bytes and the pad do not appear in DATA words, except for the line with two errors described below. They take the last four to six data bytes, and the receiver cannot tell them from payload until the frame has ended, so it holds the last two data columns of every frame back until the end column. A frame that ends in /T/ with its length right has its payload bytes from those two columns packed as usual. A frame with a length error, and an aborted frame, lose every payload byte of its last two data columns, so its DATA words stop short of them.

A frame has a length error when it ends in /T/ after more or fewer data columns than L gives, or after as many but with a CRC that checks only with a pad of another length (a line one or two bytes short or long). A CRC that checks with no pad length is a CRC error of a frame whose length is right, so a line one or two bytes short whose CRC is also wrong is taken as a CRC error, and its CRC bytes reach the payload.

Card counters
~~~~~~~~~~~~~

CARD.CRC_ERRORS, LENGTH_ERRORS, REALIGNS and SYMBOL_ERRORS count the receiver's event pulses. An event is a pulse that the receiver presents at a rising edge of its card clock. Every event is counted exactly once, whatever card, scheduler or egress resets come after it, and a card reset drops no event that the receiver presented before the reset began. A core reset clears the card counters, and events presented from the start of a core reset until the third or fourth card clock edge after it ends, as its synchronizer resolves, are counted nowhere. While the card clock runs, a count reaches its register within 1 us of its event. An event presented at the last edge before the card clock stops is counted at the next edge, if one comes before a core reset.

The commit taken and refused events of the scheduler and the holdover event of the time base reach IRQ_FLAGS and the core table in the same way. Each is counted exactly once across scheduler and time resets, and only a host reset drops those raised from its start until the third or fourth edge of their own clock after it ends.

Test pattern
~~~~~~~~~~~~

The card models of the testbench and the reference model fill payload byte ``i`` of line ``ln`` of frame ``fr`` from slot ``s`` of card ``c`` with ``(i + 3 ln + 5 fr + 17 s + 41 c + (i >> 8)) & 0xFF``. The design never looks at pixel values.

Card SCLK phase
~~~~~~~~~~~~~~~

Cards 1 and 3 take their edge clock and their SCLK from one PLL, CLKOP at 300 MHz and CLKOS at 150 MHz from a 600 MHz VCO. The SCLK delay against the edge clock is set at run time in steps of an eighth of a VCO period (208.3 ps). Step ``k`` delays CLKOS by ``k x 208.3`` ps from zero phase, and the 32 steps cover one SCLK period. Both PLLs are built at step 14, which is the reset value of CARD_PHASE and the centre of the window that the project's IDDRX2F model gives (I/O timing budget, ECLK to SCLK at the gearing).

==================  ======  ==========================================================================
Register            Access  Fields
==================  ======  ==========================================================================
CARD_PHASE          rw      card 1 target in bits 4:0, card 3 in 12:8, 14 each after a board reset
CARD_PHASE_STATUS   ro      card 1 current step in bits 4:0 and stepping in bit 7, card 3 in 12:8 and 15
==================  ======  ==========================================================================

A stepper per card runs on the 25 MHz oscillator, which no host pulse resets. A change of a card's target goes as follows.

#. The register is held in the core decoder on the board reset alone. It crosses to the oscillator domain through a handshake whenever it changes and each time the handshake comes up, so the stepper sees the latest target within about 200 ns of the write.
#. If the target differs from the current step, the stepper holds the card in reset (the card reset, as RESET_CTRL.card gives it) and holds the card's gearing start. CARD_PHASE_STATUS shows the card stepping.
#. After 4 oscillator cycles it steps the PLL while the PLL is locked. PHASESEL is 00 (CLKOS) and PHASEDIR is 0 (delay) throughout, and each step is a PHASESTEP pulse 2 oscillator cycles high (80 ns) followed by at least 4 low (160 ns). The PLL acts on the falling edge. Each pulse adds 1 to the current step, modulo 32.
#. Before each pulse the stepper compares the current step with the latest target, and it stops when they are equal. Every step is a delay, so no SCLK pulse is shortened, and a lower target is reached by going round. A change of ``n = (target - current) mod 32`` steps takes ``n`` pulses, at most 31.
#. It releases the gearing start, which stops the edge clock, releases the IDDRX2F reset and starts the edge clock again on SCLK (pin plan, Gearing start). The start has to run after every change, because the word transfer inside the IDDRX2F keeps the edge clock phase of its last start.
#. 8 oscillator cycles later it releases the card reset, and the card trains again (about 14 ms with the defaults). CARD_PHASE_STATUS shows the card no longer stepping.

The card is held in reset for ``6n + 14`` oscillator cycles, which with the crossing of the write is at most 8.2 us for 31 steps. The status crosses back within 200 ns. A card is done when CARD_PHASE_STATUS shows its step equal to the target and its stepping bit clear. Both stepping bits read 1 from the host reset until the first status has arrived.

The PLL keeps its phase through every reset but configuration, so the steppers have no reset and keep the current step through card, host and board resets. CARD_PHASE keeps its value through a host reset, so a core PLL unlock or a RESET_CTRL core pulse changes neither the targets nor the PLL phase, and no card is held or stepped because of it. After the host reset the target is sent again and matches the step already reached. Only the board reset returns CARD_PHASE to 14, after which each card is stepped back to 14 from the step it is at. While a card PLL is unlocked the stepper waits between pulses, and it goes on when the PLL locks again. Cards 0 and 2 divide their edge clock with a CLKDIVF and have no phase control.

Phase sweep
^^^^^^^^^^^

The ECLK to SCLK skew of the two clock networks is not known, so the working window of a card is found on hardware by a host sweep of its 32 steps. For card ``c`` (1 or 3):

#. For each step ``k`` from 0 to 31, write CARD_PHASE with card ``c``'s field at ``k`` and the other card's field as it was. Read CARD_PHASE_STATUS until card ``c``'s step is ``k`` and its stepping bit is clear.
#. Read CARD[c].STATUS until ``up`` is 1, for at most 30 ms (twice the default training). A card that does not come up makes ``k`` bad.
#. Read CARD[c].SYMBOL_ERRORS and CARD[c].LOSSES, wait 100 ms, and read them and CARD[c].STATUS again. ``k`` is good if ``up`` stayed 1 and neither count moved.
#. Read the lane margin of the card's three lanes (see Lane margin). ``k`` is also bad when its SWEEPS count has not advanced since the CARD_PHASE write, when the bracketed read fails, or when a RUN word has ``accepted`` clear or a width below TRAINING.min_eye. A card that came up was loaded by an accepted sweep, so the eye test can only reject a map from another sweep than the one that brought the card up. The eyes go in the report. They never choose between good steps, because the step moves the word transfer inside the IDDRX2F and not the data eye, so every good step trains to about the same eyes.
#. The good steps form runs on the circle of 32, where step 31 is next to step 0. A run starts at a good step whose predecessor is bad, and its steps are counted from there round the circle. Take the longest run. With first step ``s`` and length ``n`` its middle is step ``(s + (n - 1) div 2) mod 32``, which for an even length is the first of the two middle steps in run order (step 31, not 0, for the run 24 to 7). Two runs of equal length are the same window one edge clock period (16 steps) apart, because the gearing restarts after each change, and the run with the lower first step is taken. If every step is good, or none is, the sweep takes the build default 14, and when none is good it reports that the card has no window.
#. Write CARD_PHASE with that step and wait as in steps 1 and 2.

In the IDDRX2F model steps 6, 7, 22 and 23 are bad for both cards and every other step is good. The longest runs are 8 to 21 and 24 to 5, and the sweep chooses 14.

The waits of steps 2 and 3 are the board's figures. A testbench or a host with a shorter training uses its own, and the rule is unchanged.

Lane margin
~~~~~~~~~~~

Every training sweep records, for each of the card's three lanes, whether each of the 128 DELAYF taps was good, and at its end the first and last tap of the lane's longest run, its width and the tap that the training loads. The receiver keeps the record of the last finished sweep, so a host can read the margin of every lane of a board without stopping traffic.

Each lane has two pages in one block RAM per card. A sweep writes the back page, 16 taps of each lane at a time as the sweep passes taps 15, 31 and so on to 127, and the RUN words once the last tap is decided. Only a sweep that decides all 128 taps flips the pages and adds 1 to the card's SWEEPS count. A sweep that ends the attempt because a lane's run is below MIN_EYE has still decided every tap, so it flips too, and its RUN words show ``accepted`` clear. A card reset, a lost card clock or a sweep cut short by either leaves the front page and SWEEPS as they were. The pages and SWEEPS are cleared only by the board reset. After it, SWEEPS reads zero, and MAP and RUN are refused with in_reset until the card clock has carried the page select (as after a core reset), then read as zero until the first sweep has finished.

The page select and SWEEPS cross from the card clock to the core clock together through a handshake, and the core's copy of them is the handshake's destination register, which each record loads. The handshake's card side takes the board reset alone, so only a core, host or board reset clears the copy. A card reset or a lost card clock leaves it, so the host still reads the front page and its SWEEPS while the card is down. The card sends its page select and SWEEPS again each time the handshake comes up after a core or host reset, so SWEEPS reads 0 until the copy is loaded again, and reads of MAP and RUN are refused with in_reset until then, because the core cannot tell which page the card is writing. The card writes its new back page only after the core side has acknowledged a record that carries the page select in force, or while the core is in reset, so no page that the core reads is ever written. The crossing table lists the handshake with the held-data bound and the block RAM as a storage row.

=======================  =========================================================================
Word (LANE[3c + l])      Contents
=======================  =========================================================================
MAP0 to MAP3             bit ``i`` of MAPw set when tap ``32w + i`` was good, as the training defines a good tap
RUN                      first tap 6:0, last tap 14:8, width 23:16, tap loaded 30:24, accepted 31
SWEEPS                   finished sweeps of card ``c``, 16 bits, wrapping
=======================  =========================================================================

The longest run is the one that the training loads, the first of equal runs in tap order. Width 0 means no good tap, and first, last and the tap loaded then read 0. The tap loaded is ``first + width div 2``, the upper of the two middle taps of a run of even width, as the training centres a lane. It is loaded only when every lane of the card has ``width`` at least MIN_EYE (TRAINING.min_eye), which sets ``accepted`` in the three RUN words.

A host reads one lane's margin as follows, and repeats the whole read when SWEEPS changed, at most 8 times in all:

#. Read SWEEPS.
#. Read MAP0 to MAP3 and RUN.
#. Read SWEEPS again. The words belong to one sweep when both reads are equal and not zero.

A read that is refused with in_reset is repeated in the same way. A core or host reset between the two SWEEPS reads can leave them equal, and the refused word read in between is what shows it.

A card that trains again continuously (one dead lane with the defaults) flips its pages every 70 ms (128 taps of 32 + 65,536 + 16,384 cycles at 150 MHz), and the seven reads take 19.6 us at 25 MHz (64 SCLK periods and 240 ns of CS timing each), so a read is repeated at most once in practice. With the testbench's training (WINDOW 64, SETTLE 8, COMMA_TIMEOUT 4,096) a dead lane flips every 3.56 ms, and a card whose sweeps fail MIN_EYE on clean commas about every 66 us, still more than three reads apart.

Each lane also counts its characters with a code or disparity error while the link runs in LANE_ERRORS, under the rules of the card counters. A column with an error on two lanes adds 1 to SYMBOL_ERRORS and 1 to each of the two lane counts.

Egress link
-----------

The link has 16 lanes at 600 Mb/s with 8b/10b coding, one byte per lane in each 16.67 ns column, so 16 bytes a column and 7.68 Gb/s. Each lane keeps its own running disparity, negative after reset.

A packet is a byte stream that starts with /S/ (K27.7), carries the 32-byte header, the payload and the CRC-32 of header and payload, and ends with /T/ (K29.7). Stream position ``p`` goes on lane ``p mod 16`` of the packet's column ``p div 16``, so /S/ is always on lane 0 of the start column. The rest of the last column after /T/ carries /I/. One /A/ column (K28.3 on every lane) follows every packet. A packet with payload P bytes therefore occupies ``ceil((P + 38) / 16) + 1`` columns, which is 94 columns (1.567 us, one packet time) for P = 1,440.

Between packets the transmitter sends idle columns. An idle column is /A/ where the link column number is a multiple of 16 and no /A/ was sent in the 8 columns before it, and /I/ otherwise, so /A/ columns are always at least 9 columns apart. This needs every packet to carry at least 75 payload bytes, and the register map refuses a table with a smaller fragment. After an egress reset the transmitter sends only idle columns until it is in step with the scheduler (see link schedule), and the bridge aligns its lanes on the /A/ columns. The bridge can assert ``bridge_pause`` at any time and must then accept up to 376 further columns (6,016 link bytes, in as many packets as fit), because packets already committed to the link schedule still leave.

Packet header
~~~~~~~~~~~~~

======  ===================================================================
Bytes   Field
======  ===================================================================
0       0x10 (version 1, type 0 video)
1       bits 4:0 flow, bit 7 first packet of frame, bit 6 last packet of frame, bit 5 last packet of line
2-3     sequence number, counted per flow by the scheduler, from 0 at each flow start
4-7     destination identifier from the flow table
8-15    next-send time, integer nanoseconds of scheduling time
16-17   frame number
18-19   line number
20-21   byte offset of the payload in its line
22-23   payload length P
24      pixel group size in bytes
25      packing code from the flow table
26-27   active lines per frame
28-29   reserved, 0
30-31   header checksum, the ones' complement of the ones' complement sum of bytes 0 to 29 taken as 16-bit words
======  ===================================================================

A sequence number is used by every send decision, so a packet that is lost to a missing fragment leaves a gap that the receiver can see.

Egress counters
~~~~~~~~~~~~~~~

An item is what the core writes into the egress FIFO for one turn: a descriptor with its body words, or an empty-slot descriptor. It is written when the FIFO takes its descriptor. Every item written ends in exactly one of the four EGRESS counters.

============  =====================================================================================
Counter       Item
============  =====================================================================================
PACKETS       a packet whose /T/ column has left the transmitter whole
EMPTY_SLOTS   an empty-slot descriptor taken by the transmitter
UNDERRUNS     a packet dropped because its start column had passed or the egress was not in step when it was armed, or cut because its words were late at its start column or in its body
LOST          an item thrown away by an egress reset, or by a scheduler reset, which holds the egress in reset with it, while it was in the FIFO, queued, armed or partly sent, or an item discarded by a link test pattern
============  =====================================================================================

A packet has left whole in the egress cycle whose edge loads the last bits of its /T/ column into the output gearing. A reset that begins before that edge loses it, even though most of its columns are on the link. Body words that the core writes after an egress reset for a descriptor lost in it are dropped by the transmitter and are not items. A descriptor taken after the reset starts a new item.

Once traffic has drained and no reset is pending, the items written since the last core reset equal PACKETS + EMPTY_SLOTS + UNDERRUNS + LOST exactly. A link test pattern counts each item in LOST as it discards it. A packet partly sent or an item armed is discarded as the pattern begins, and every other item when its descriptor reaches the head of the transmitter's four-word queue. LOST stays 0 in a run without an egress or scheduler reset or a link test pattern. A core reset clears all four counters, and the items that it throws away are counted nowhere. Each count reaches its register within 1 us of its event, and for LOST the event is the start of the reset.

Link test
~~~~~~~~~

LINK_TEST.mode sets the whole link to normal traffic (0), a PRBS-7 pattern on the line (1) or PRBS-7 data characters through each lane's encoder (2). Mode 3 acts as 0. The bridge side uses the patterns to test the link without traffic.

Each lane has its own PRBS-7 generator, a 7-bit register ``s`` that gives the bit ``b = s[6] xor s[5]`` and then becomes ``{s[5:0], b}`` (polynomial x^7 + x^6 + 1). Lane ``l`` starts from ``s = l + 1`` in the first column of a pattern, so neighbouring lanes differ.

- Line pattern. Each column carries the lane's next 10 generator bits in place of its code group, the first bit sent first. The encoders are bypassed and keep their running disparity.
- Coded pattern. It opens with 32 idle columns under the idle rule. After them, a column whose link column number is a multiple of 16 is /A/ on every lane, the column after it is /I/ on every lane, and every other column carries one data character per lane. A data character is the lane's next 8 generator bits, the first in bit 0, coded by the lane's own encoder. The generator moves only on data characters. The /I/ after each /A/ gives the bridge a comma to align on, so its word alignment, decoder and deskew run as in traffic and regain lock after any error.

A write of LINK_TEST_INSERT puts one error into lane ``lane`` of the running pattern. The transmitter inverts the first generator bit of that lane's next pattern column (line) or next data character (coded), after the write has crossed into the egress. The generator itself is not changed. A bridge that checks each received bit against the bits 6 and 7 places before it (self-synchronizing) counts exactly 3 errored bits for one inserted error, all in one column (line) or one data character (coded) of the named lane, and none on any other lane. The coded pattern's inverted bit is still a valid character, so the bridge sees no code or disparity error. A write that reaches the transmitter during the coded pattern's opening idle run takes effect at the first data column, and one that reaches it while no pattern is selected is dropped.

A pattern stalls nothing in the core. The egress FIFO's link stays up, and while a pattern runs the transmitter takes every item from the FIFO as it arrives and discards it, counting it in EGRESS.LOST. A packet partly sent, armed or queued when the pattern begins is lost in the same way. The transmitter drops its side of the scheduler's link sync for the whole pattern, and STATUS.egress_in_step reads 0. The scheduler treats the egress as paused, as it does until an egress reset ends, so it makes no send, and turns that fall due in a long pattern are skipped as late as in a long bridge pause. Leaving the pattern acts as the end of an egress reset: idle columns until a new link sync has put the egress in step again. Cards keep filling their rings, and commits, the time base and the monitors go on, so a commit made during a pattern is taken on time.

LINK_TEST is held in the core decoder and returns to 0 on a host reset only, as SCRATCH and IRQ_ENABLE do. Its mode crosses to the egress through a handshake whose core side takes the host reset, each time the mode changes and each time the handshake comes up. A core reset (RESET_CTRL.core) therefore leaves the pattern running, and after an egress or scheduler reset a pattern that is still selected starts again from its first column, with every generator at its seed. LINK_TEST_STATUS.active shows the mode that the transmitter runs, synchronized into the core. The interface gives the outcome wherever a mode change meets a reset, a pause or a commit.

Fragments and the store
-----------------------

Each flow's line is cut into K fragments, one per packet. Every fragment but the last carries F payload bytes, where F is a whole number of pixel groups and at most 1,440. The last carries ``L - (K-1) F`` bytes. Fragment ``j`` of a line starts at byte ``j F``.

The fragment store has four partitions, one per card, each 6,144 words of 72 bits (64 data bits and 8 side bits, built from 2 x 12 blocks of 512x36). A store word holds payload bytes with the first in data[7:0], and side[3:0] holds the count of valid bytes (8 in every word but a fragment's last). Each flow owns a ring in its card's partition, given by a base word address B and a count of N fragment slots (N at most 32). Every slot is ``ceil(F/8)`` words, and fragment slot ``s`` starts at word ``B + s ceil(F/8)``. Each fragment starts at a word boundary, so the unpacker realigns the line payload when F is not a multiple of 8.

The core keeps a descriptor for every fragment slot of every ring.

=========  ======  =============================================
Field      Bits    Meaning
=========  ======  =============================================
tag        32      frame[31:16], line[15:4], fragment index[3:0]
length     11      payload bytes
bank       1       table bank the fragment was cut under
=========  ======  =============================================

A tag orders fragments. Tag ``a`` is after tag ``b`` when the frame numbers compare so under serial-number arithmetic, or the frame numbers are equal and ``a`` is numerically greater. The 32-bit serial comparison of the whole tag gives the same answer for frame numbers less than 2^15 apart.

Records between domains
-----------------------

Every record crosses in an asynchronous FIFO or a handshake, and every crossing follows the reset rules below.

==============  ===================  ==========================================================
Record          Path                 Fields
==============  ===================  ==========================================================
fragment ready  core to scheduler    flow (5), tag (32)
decision        scheduler to core    kind (2), flow (5), bank (1), sequence (16), tag (32), start column (32), next-send ns (64), reason (2), bin (4)
mute            core to scheduler    card mask (4), level per card
link sync       scheduler to egress  start column base (32)
time load       time to scheduler    scheduling time (64 ns + 32 fraction)
increment       time to scheduler    slot increment (32 ns + 32 fraction), trim (signed, 40 bits of 2^-32 ns)
egress word     core to egress       72-bit packet words, see below
==============  ===================  ==========================================================

Decision kinds are SEND (0), SKIP (1), COMMIT (2) and RESTART (3). A SKIP carries the flow's sequence number (unchanged by the skip), the next-send time of the skipped turn and its reason (0 late, 1 muted, and muted where both hold), and tells the core to drop every fragment of that flow up to and including the tag. A COMMIT carries the active bank in ``bank`` and marks the place in the decision stream where a commit was taken (reason 0, new bank) or refused (reason 1, bank unchanged). A RESTART names a flow, the active bank and, in the frame bits of its tag, the frame at which the flow resumes after a scheduler reset. A SEND carries the lateness bin of its turn in ``bin`` (see Lateness histogram). Fields a record does not use are zero.

The core sends each packet to the egress as a descriptor word followed by the body words. An egress word has ``ctl`` in bits 71:64. In a descriptor (ctl[5] set) data[31:0] is the start column and data[47:32] the body length in bytes (header, payload and CRC), and ctl[6] marks an empty slot, for which no body follows. In a body word, ctl[3:0] is the count of valid bytes and ctl[4] marks the last word, and the first body byte is in data[7:0].

Scheduling
----------

Scheduling time is a 64-bit count of nanoseconds with a 32-bit fraction. It does not wrap in service, and every comparison uses serial-number arithmetic on the integer nanoseconds. The scheduler advances its own copy by the slot increment every slot. The increment is 128 ns scaled by the steering ratio, so scheduling time follows the reference while the slot grid follows the oscillator. Every increment record also carries a trim, a signed correction of scheduling time of less than one slot. A record received in slot ``k`` takes effect at the first slot ``m`` at or after ``k + 2`` whose count is a multiple of 256, and there ``T(m) = T(m - 1) + increment + trim``. The record must be in the scheduler by the last phase of slot ``m - 2``, because the step into slot ``m`` is formed at the start of slot ``m - 1``. The time base sends the records, once a second while it steers (see Time base and steering).

The scheduler runs one slot every 12 cycles, 128 ns of oscillator time. Slot ``k`` counts from the release of the scheduler's reset. Link columns also count oscillator time, and slot ``k`` starts at raw column ``rawcol(k) = floor(192 k / 25)`` (7.68 columns a slot), which is accumulated at 7 or 8 columns a slot and never computed from a wrapped slot count. Link time is raw columns less every column spent paused. Every column value is 32 bits wide and compared by serial-number arithmetic.

Flow state
~~~~~~~~~~

Each flow table entry holds the fields below. All timing fields carry a 32-bit fraction of a nanosecond.

====================  ========================================================
Field                 Use
====================  ========================================================
enable, epoch         a flow restarts when it is enabled or its epoch changes
card, slot            where its line frames come from
first start           scheduling time of the first packet of its first frame
first frame           frame number of that frame
frame period          32.32 ns
packet spacing        32.32 ns, evenly spaced through the active lines
lines, K, F, L        active lines per frame, fragments per line, full fragment and line payload bytes
receiver mask         96 bits, receivers 0 to 95
destination, format   header fields
ring base, ring size  its ring in the store
====================  ========================================================

The scheduler keeps for each flow its next-send time, frame start, frame number, line and fragment counters, sequence number and the tag of its newest ready fragment. Advancing a flow moves it to its next packet. If the fragment was the last of the last line, the frame number goes up by one, the line and fragment counters return to 0 and frame start and next-send time both become frame start plus frame period. Otherwise the fragment counter (and the line counter when it wraps at K) goes up and next-send time grows by the packet spacing. Sums carry their fraction, so the error after 24 hours stays below 1 ns for every supported rate (see the format tables).

Every receiver ``r`` has an increment ``I`` and a tolerance ``tau`` in link columns (16 bits each) and a theoretical arrival time ``TAT`` (32 bits of link time).

Slot rule
~~~~~~~~~

In every slot the scheduler takes the following steps, in this order. ``T`` is the scheduling time of the slot and ``ns()`` takes the integer nanoseconds.

#. Apply the events sampled for the slot: a due commit, mute changes, pause changes, ready tags, and an increment change when ``k`` is a multiple of 256. Raise ``link free`` to ``rawcol(k)`` if it is behind.
#. The start column is ``start = max(rawcol(k) + 64, link free)``, and a send is allowed when the link is not paused, the egress is in step and ``link free <= rawcol(k) + 64 + 188``.
#. A flow is **due** when it is enabled and ``ns(T)`` is at or after ``ns(next send)``. It is **late** when ``ns(T) - ns(next send) + 17 (start - rawcol(k))`` exceeds 50,000 ns, which is its lateness at the start column rounded up (a column is 16.67 ns).
#. A due flow is **eligible** when it is not late, not muted, its newest ready tag is at or after its current tag, a send is allowed, and every receiver in its mask **conforms**, meaning that ``start - pause total`` is at or after ``TAT - tau``.
#. The **send pick** is the eligible flow with the smallest ``ns(next send)``. Ties go to the first flow at or after the rotating index, counting upward modulo 32.
#. The **skip pick** is, among due flows that are late or muted and are not the send pick, the one with the smallest ``ns(next send)``, ties broken the same way.
#. For the send pick the scheduler emits a SEND record with ``start``, sets ``link free = start + columns(P)``, charges every receiver in the mask with ``TAT = max(TAT, start - pause total) + I``, advances the flow, increments its sequence number and sets the rotating index to the flow after it.
#. For the skip pick it emits a SKIP record and advances the flow. Its sequence number does not change.

Due flows are found through a timing wheel of 1,024 buckets of 128 ns of scheduling time. A flow is filed in the bucket of its next-send time, and the wheel cursor follows scheduling time, so in one slot it crosses zero, one or two buckets and every bucket it crosses joins the due set. A flow whose advanced next-send time is at or before the current bucket stays in the due set, and a flow past the 131 us horizon is filed again on each revolution. The wheel only narrows the search, and the outcome is exactly the rule above.

Once in every slot that is not paused, receiver ``k mod R`` (``R`` = 96 receivers) has its TAT raised to the current link time ``rawcol(k) - pause total`` if it has fallen behind it. Every later start is after that link time, so this never changes a conformance result, and it keeps every TAT within 2^31 columns of link time. The sweep stops while paused, because link time is then frozen.

Pause and link step
~~~~~~~~~~~~~~~~~~~

``bridge_pause`` is synchronized into the scheduler domain and sampled once per slot. From the first slot that sees it asserted no send is made. At the first slot ``kr`` that sees it released after a pause that began at slot ``kp``, ``pause total`` grows by ``rawcol(kr) - rawcol(kp)``, so no receiver gains credit while the link is paused.

The egress keeps a raw column counter. Once both the scheduler and the egress have left reset, the scheduler sends a link sync record holding ``rawcol(k) + 32`` for its current slot ``k``, and the egress loads its counter so that the column named arrives 32 columns after the record. The egress is in step from then on and starts every packet at exactly the column in its descriptor. The two counters then differ by a constant of at most two columns, fixed at each link sync, because the record crosses asynchronously.

The egress counts as paused while it is not in step (after an egress or scheduler reset and during a link test pattern). The ``pause total`` grows over that time and the TAT sweep stops, as for ``bridge_pause``.

Bounds
~~~~~~

No packet leaves before its next-send time, because it is decided only when due and its start column is at least 64 columns after the decision slot. A send is made only when the packet's lateness at its start column, rounded up, is at most 50,000 ns. The egress offset of two columns (33 ns), the steering error over 50 us (below 10 ns at 200 ppm) and at most one trim of up to 63 ns keep every packet under the 32 packet times (50,133 ns) of the requirements, with 27 ns to spare. A turn that would exceed that is skipped as late, and its fragment is dropped.

With all 32 flows due in one slot and maximum packets, the last starts 31 x 94 + 64 columns after the slot, plus at most one column of ``rawcol`` rounding, so it is at most 2,979 columns (49,650 ns) plus the 128 ns slot late. Its rounded-up lateness is at most 49,862 ns, so no turn is skipped. These bounds hold whatever the load. The statement that packets are not skipped needs the load to fit the port and, for every receiver, a tolerance that covers its flows' own schedule plus the delay that the link adds, as derived below.

A receiver with increment ``I`` no longer than the spacing of its flows' merged schedule, and a tolerance ``tau`` at least ``tau0 + D``, never delays a packet beyond the delay ``D`` that the other flows put on it. ``tau0`` is the tolerance that the undisturbed schedule itself needs. With ``n`` flows due together and the link's two-packet lead, ``D`` is ``(n - 1) x 94 + 252`` columns. With a smaller tolerance, a receiver's packets can fall behind by ``D`` at every blocking, and the delay grows until the turn is skipped. Because ``I`` counts oscillator columns while the spacing is in steered time, ``I`` must also be at most the spacing less 200 ppm, divided by 16.67 ns, or a receiver slowly runs out of tolerance. A commit is refused when an enabled receiver's tolerance is below ``tau_min``, a register that the host sets to ``D`` for its largest group of flows due together. The host's register map computes ``tau0`` and ``D`` for each table.

Time base and steering
----------------------

The time base keeps the time of day and steers it, and scheduling time with it, to the timing module's 10 MHz reference and 1PPS. One steering value does both jobs. It is the slot increment ``I``, the scheduling time that one 128 ns slot of the oscillator is worth, in 32.32 ns. The time of day adds ``5 I / 64`` every 100 MHz cycle, so both clocks run at the same steered rate, and the scheduler receives every new ``I`` in an increment record. With the oscillator off by ``e`` the ideal increment is ``128 / (1 + e)`` ns. The lateness bound assumes that ``I`` stays within 200 ppm of 128 ns, so the servo never leaves the band ``128 ns +- 109,951,162 x 2^-32 ns``.

The servo updates once at every 1PPS edge while both references are present. An update measures, computes a new ``I`` with whole-number arithmetic only, switches the time of day to it and sends the record. Between updates nothing changes, so the model can follow every update from the figures that the time base measured.

Measurements
~~~~~~~~~~~~

Both inputs pass the three-stage synchronizer, and every capture is the time of day in the cycle after the synchronized edge, 20 to 30 ns after the pin edge. Only integer nanoseconds are used.

- Against the 1PPS we measure phase. The time base keeps ``E``, the time of day (low 32 bits of integer ns) at which the nearest 1PPS edge is expected. ``E`` moves on by ``P`` (PPS_PERIOD, reset 1,000,000,000 ns) whenever the time of day passes ``E + P/2``, so it runs on through an outage. At an edge the phase error is ``e = (capture - E) - 25`` as a signed 32-bit value, within ``+-P/2``. The 25 ns is the mean synchronizer delay. ``P`` must be a multiple of 100 ns and at least 250 us.
- Against the 10 MHz we measure frequency. The time base counts synchronized reference edges and captures the time of day at each. An update takes the capture and count of the last reference edge before the 1PPS edge, and over the interval since the last update ``f = (capture difference) - 100 x (edge count difference)`` ns. Edges are counted, so ``f`` has no wrap and no lock range of its own. The interval is a frequency sample only if it began at the last update, nothing has ended it since (a time reset, holdover, the servo switched on or off, TIME_CTRL.set), it did not begin at the edge of a TIME_CTRL.set_at_pps, and its edge count is ``P/100`` within one. A short gap of the 10 MHz that presence does not see therefore costs one sample and no more.
- Against scheduling time we measure the offset that the trim removes, as described below.

Both ``e`` and ``f`` become increment changes through one scale, ``scale(x) = sign(x) floor(|x| 2^39 / P)``, the change of ``I`` in 2^-32 ns that would remove ``x`` ns in one period ``P``, with the magnitude limited to 2^40 - 1. A serial divider forms it in 71 cycles. Using ``P`` in place of the counted interval changes the scale by the reference's own error only.

Control law
~~~~~~~~~~~

The servo keeps the integral ``F``, its estimate of the ideal increment, the average ``A`` and the increment ``I`` in use, all in 32.32 ns. An update in ACQUIRE or LOCKED takes these steps in order. Every shift is arithmetic (it rounds toward minus infinity), and ``clamp`` limits a value to the band around 128 ns.

#. If the phase origin is set, ``e`` is the measured error, otherwise ``e = 0``. If ``|e| > P/4`` the servo goes to holdover and waits (see Holdover and return), and the update ends there.
#. If the interval is a frequency sample, ``S = clamp(I - scale(f))``. If ``F`` is not yet valid, ``F = S``, the frequency step of acquisition. That sample was taken at 128 ns, the worst the servo ever takes, so it sets ``F`` only. Each later sample is the ``n``-th of the average and moves ``A`` by ``(S - A) >> w`` with ``w = min(ceil(log2 n), a)``, so the first sets ``A`` and the weight falls to ``2^-a``.
#. If ``F`` is valid, ``u = -scale(e)`` and the proportional part is ``p = u >> kp``. While ``|p| <= SLEW/2``, ``F`` moves by ``u >> ki``. Otherwise it moves toward this update's sample by ``(S - F) >> ki``, or stays if there is none, so a slew neither winds up the integral nor holds it off the frequency. Then ``F = clamp(F)``, ``p`` is limited to ``+-SLEW`` and ``I = clamp(F + p)``.
#. The edge of this update becomes the origin if there was none (``E`` set to its capture less 25 ns, so the origin edge itself has no error), and the origin counts as set from the next update once ``F`` is valid.
#. Lock: an update with a measured ``e`` within ``+-SERVO_LOCK.window`` counts one good update, any other update clears the count, and the servo is LOCKED while the count is at least ``SERVO_LOCK.count``, ACQUIRE otherwise.
#. If ``F`` is valid, the record ``(I, trim)`` is sent.

A record leaves at once unless another left less than 4,096 cycles (41 us) before, in which case it waits. The time of day takes the new ``I`` in the cycle the record leaves, so the two clocks switch at most 258 slots apart, and two records never meet in the scheduler before the first has taken effect.

The defaults are ``kp = 1``, ``ki = 3``, ``a = 4``, SLEW = 54,975,581 (100 ppm of 128 ns), a lock window of 100 ns and a count of 4.

Holdover and return
~~~~~~~~~~~~~~~~~~~

Holdover is set while either reference is missing, with its flag and interrupt as before. The reference is present after eight edges each within 40 cycles of the last. The 1PPS is present from its first edge until ``3 P`` pass without one, and while the servo steers (ACQUIRE or LOCKED with an origin) it is absent at once when ``E`` moves on with no edge since it last moved, half a period after the edge was due. That stops the proportional part of the last update within ``1.5 P`` of the last edge. When holdover starts in ACQUIRE or LOCKED, the servo sets ``F = I = A`` and sends ``(A, 0)``, so both clocks run on the average of the last frequency samples. Without an average yet it sends ``(F, 0)``, which drops the proportional part. Nothing else is sent in holdover, and ``E`` keeps running.

When both references are back the servo enters ACQUIRE and keeps its origin and ``F``. The error built up in holdover is removed by the proportional part, which is limited to SLEW, so the time of day slews back and never steps. The first edge after the return starts a new frequency interval.

A return that finds ``|e| > P/4`` does not steer, because the error may be a whole period (``e`` is only known within ``+-P/2``). The servo stays in holdover with SERVO_STATUS.far set, the holdover flag is raised again with its interrupt, and ``I = F`` stays. A TIME_CTRL.set or set_at_pps from the host, which knows the time of day, clears it, and the servo acquires from the new origin.

At power-up, and after a time reset, the servo is in holdover with ``F = I = 128 ns`` and no valid ``F``, ``A`` or origin, and it sends nothing. The first update with both references present starts a frequency interval, the second sets ``F`` from the sample and takes the origin, and lock follows from the phase errors after that. The host is not needed.

Trim
~~~~

The trim keeps scheduling time at a fixed offset from the time of day. Both clocks get the same increments, but the scheduler takes each one up to 258 slots later than the time of day, so every change ``dI`` moves them apart by ``dI`` times that delay, and nothing else would bring them back. The time base measures the offset and the next record removes what has built up.

- In the scheduler clock, every slot whose scheduling time has changed is sampled, when the crossing is free, and its scheduling time (low 32 ns bits and fraction) crosses to the time domain in a ``cdc_handshake``. The time domain forms ``d = time of day - sample`` in 32.32 ns, modulo 2^64, when the record arrives. Each sample is about one slot apart.
- Samples are taken in batches of 256. The first whole batch after an anchor event sets the anchor ``D0`` to its mean, and later batches give ``m = mean(d - D0)``, the amount by which scheduling time has fallen behind since the anchor.
- A batch counts only if it starts at least 4,096 cycles (41 us) after the last record or time load left, which is after the scheduler has applied it. A batch takes about 33 us, so it is ready within 74 us, inside the shortest 1PPS period.
- An update sends ``trim = m`` limited to ``+-SERVO_LOCK.trim`` ns (reset 32 ns, at most 63 ns) from the newest batch that counts, and 0 if there is none or the anchor is not set. Each batch is used once.
- Anchor events are the release of a scheduler reset (with its time load), a time reset, TIME_CTRL.set and TIME_CTRL.set_at_pps, and the anchor also waits while the servo has no measured frequency. After a time reset the time of day runs on 128 ns while the scheduler keeps its steered increment, so the anchor is taken only from the first batch after the frequency step's record, when both run on the same increment, and every record before it carries a zero trim. After a time load the offset is the load's latency, less than 200 ns, and the trim holds it there. After a time reset or a set, the time of day no longer relates to scheduling time, so the trim holds whatever offset there is and never chases it.

Time-domain reset
~~~~~~~~~~~~~~~~~

A reset of the time domain alone restarts the time of day at 0 and the servo in holdover without a valid frequency. The time base sends no record and no time load, so the scheduler keeps its time and its last increment, the steered one, through the reset and through any later holdover. The first record after the reset comes from the frequency step, a frequency measured against the reference, and it carries a zero trim because the anchor is new. Scheduling time is therefore never sent back to 128 ns, which with the oscillator 100 ppm off would leave scheduling time 100 ppm off the reference. The unit testbench checks this with the oscillator 120 ppm off and ``P`` = 500 us: after a time reset in LOCKED no record and no time load leaves until the frequency step, and the first record has a zero trim and is within 24 ppm (12 ns over ``P``) of the ideal increment, not at 128 ns. With ``P`` = 1 s the same bound is 0.012 ppm. The top-level ``resets`` scenario resets the time domain alone in mid-traffic and must match the model.

Host writes and the servo
~~~~~~~~~~~~~~~~~~~~~~~~~

The servo owns the increment while SERVO_CTRL.enable is set (the reset value). STEER_INC is then only stored. With enable clear the servo is OFF and the time base behaves as before: a STEER_INC_FRAC write sends ``(STEER_INC, 0)`` and the time of day takes it. Setting enable again restarts the servo as after a reset but from the increment in use. The ``drift`` scenario, which runs the scheduler 800 ppm off on purpose, clears enable before it writes STEER_INC.

TIME_CTRL.set loads the time of day at once, as before, and the next update takes a new origin. TIME_CTRL.set_at_pps loads the time of day at the next synchronized 1PPS edge so that it reads TIME_SET at the pin edge (TIME_SET plus 45 ns, two cycles after the capture, as the control block notes explain under Time base) and makes TIME_SET the origin, so the host can put whole seconds on the 1PPS without a phase step of the servo. Either set takes the servo from LOCKED to ACQUIRE until SERVO_LOCK.count good updates have passed again. Neither moves scheduling time, which follows only through a scheduler reset.

Figures
~~~~~~~

The figures are for the defaults, with ``P`` the 1PPS period (1 s in service).

- Lock range. The frequency step takes any sample within the band, so an oscillator error up to +-200 ppm is acquired, and the required +-100 ppm leaves at least 100 ppm of the band for slewing on either side.
- Time to lock. Presence takes the first 1PPS edge and eight reference edges. The first update starts the interval, the second makes the frequency step and takes the origin, and the next four must each be within 100 ns, so LOCKED follows the sixth update, ``5 P`` after the first edge (5 s). The step leaves at most 12 ns over ``P`` from its captures (two of +-5 ns around the 25 ns, and the 1 ns floors) and ``128 ns x osc^2`` from scaling a sample taken at 128 ns (10 ns over 1 s at +-100 ppm), 22 ns in all, and the loop poles (``z^2 - 1.375 z + 0.5``, modulus 0.71) keep the errors after it well inside the window.
- Steady-state phase error against the 1PPS. Each capture is within +-5 ns of its 25 ns mean, and the sum of the magnitudes of the loop's response to a unit capture error is 1.49, so the time of day at the 1PPS pin stays within +-7.5 ns of ``E``, with 1 ns more from the integer parts.
- Holdover drift. Consecutive samples share their end captures, so the capture errors telescope in the average. After its ``n``-th sample, whose weight is ``2^-w``, the average is within ``2 x 6 ns x 2^-w / P`` of the oscillator's frequency, 3 ns/s at lock (four samples), 1.5 ns/s after eight and 0.75 ns/s from the sixteenth on. Holdover drifts that much per second (0.75 ns/s is 2.7 us an hour) plus whatever the oscillator itself does after the last update. Rounding the increment to 2^-32 ns adds at most 78.6 ns a day and is then removed by the loop.
- Slew rate. The proportional part is limited to SLEW, and the integral moves with the phase only while ``|p| <= SLEW/2`` (by at most ``SLEW/8``), so after a return ``I`` stays within SLEW (100 ppm) of the frequency and the time of day slews at most 100 us/s. An error above ``2 x SLEW x P`` (200 us at 1 s) first slews linearly, a smaller one decays by about 0.71 each update. The type-2 loop overshoots, by at most 15 % of the error for the returns of the model tests (24 us after a 199 us return). Together with the oscillator's 100 ppm the increment stays inside the 200 ppm band.
- Trim. A record changes ``I`` by at most 2 x 200 ppm of 128 ns (0.051 ns a slot), so the offset grows by at most 13.2 ns between updates and is removed by the next trim. In lock a change is below 0.01 ns a slot and the offset stays within the batch's error of a few ns. A trim is at most 63 ns, which the bounds above include, and it never reverses scheduling time or moves the wheel cursor by more than two buckets a slot.

Registers
~~~~~~~~~

All are in the time domain.

================  ======  ============================================================================
Register          Access  Fields
================  ======  ============================================================================
SERVO_CTRL        rw      enable (reset 1)
SERVO_GAIN        rw      kp, ki, average shifts (reset 1, 3, 4)
SERVO_SLEW        rw      slew limit in 2^-32 ns a slot (reset 54,975,581, 100 ppm)
SERVO_LOCK        rw      window ns (reset 100), count (reset 4), trim limit ns (reset 32, at most 63)
PPS_PERIOD        rw      nominal 1PPS period ns (reset 1,000,000,000, a multiple of 100, at least 250,000)
SERVO_STATUS      ro      state (0 off, 1 holdover, 2 acquire, 3 locked), frequency, origin and anchor valid, far, update count
PHASE_ERROR       ro      ``e`` of the last update, signed ns
FREQ_OFFSET       ro      ``I - 128 ns``, signed 2^-32 ns
HOLD_OFFSET       ro      ``A - 128 ns``, signed 2^-32 ns
SCHED_PHASE       ro      ``m`` of the newest batch, signed 2^-16 ns
TRIM              ro      last trim sent, signed 2^-16 ns
================  ======  ============================================================================

Verification
~~~~~~~~~~~~

The testbench can shorten the second, so PPS_PERIOD is written to match the 1PPS period of the run. CI runs keep the real second, no 1PPS edge comes within them, and the servo stays in holdover without sending anything.

The model's servo does the arithmetic of the control law from the measured figures. The figures depend on where asynchronous edges were sampled, so the checker takes them from the design and checks each against a window before the model uses it:

=================  ==============================================  ===================================================================
Figure             Probe                                           Window
=================  ==============================================  ===================================================================
update instant     ``servo`` record at the end of each update      0 to 3 us after a 1PPS pin edge of the plan
``f``              same record                                     within 30 ns of ``P ((1 + osc) I / 128 - 1)``, ``I`` the increment
                                                                   in use over the interval and ``osc`` the oscillator offset of the run
``e``              same record                                     within 30 ns of the last ``e`` plus ``f`` (the run's references are
                                                                   coherent)
``m``              same record                                     within 12 ns of the last ``m`` less the trim sent after it, widened
                                                                   by 0 to 258 slots of the increment change of each record since
holdover, return,  ``servo_event`` record, one per event, with     taken in the order logged
set, enable        the record it sent
settings           ``servo`` record, the values latched at the     taken as logged
                   update's start
=================  ==============================================  ===================================================================

The ``servo`` record is ``servo t state e f f_valid m m_valid P kp ki a SLEW window count trim sent I trim state_after``, with ``m``, ``I`` and the trim in two's complement hex. The ``servo_event`` record is ``servo_event t kind sent I trim``, and a ``time_reset t level`` record marks the time domain's reset. The scheduler's ``increment`` record also carries the trim it received.

The model then must produce exactly the increment and trim of every record, and the scheduler's ``increment`` probe must show each record in the slot window that the crossing allows. The model tests drive the servo from a small time base with sampled captures and cover the scale, the frequency step, the average's weights, the slew limit and the integral rule, holdover and return, a return beyond ``P/4``, lock counting, the trim limit, the shortest second and the reset behaviour. The unit testbench of the time base (Control block, Time base) runs the RTL with the oscillator 120 ppm off and ``P`` = 500 us, checks each behaviour above on the pins and registers, and replays its servo log through the model.

Commits
-------

The host writes flow and receiver entries into the shadow bank and then writes the commit time. The shadow bank holds the table that was active before the last commit, so the host writes every entry of the next table, and the register map's table writer does exactly that. Both banks hold disabled entries after configuration, so no flow runs before the first commit. The scheduler takes the commit at the first slot whose scheduling time is at or after that time. A commit whose new receiver table gives an enabled flow's receiver a tolerance below ``tau_min`` is refused, and a COMMIT record with the refusal still goes down the decision stream. At a taken commit the scheduler swaps banks before its search, and then:

- a flow that becomes enabled, or whose epoch changes, restarts at its first start and first frame, with sequence 0 and no ready tag,
- a flow that becomes disabled stops at once,
- an enabled flow whose epoch is unchanged keeps its state and uses the new entry from its next advance, and receivers use their new entries from this slot.

The scheduler then emits a COMMIT record. When the core reaches it in the decision stream, every decision made under the old bank has been read from the store. The core then switches its own bank, empties the rings of flows that were removed or restarted, and its unpackers drop each restarted flow's lines until a first line whose frame is at or after the flow's first frame. Lines of earlier frames would otherwise fill the ring before the first turn. A commit is outstanding from the accepted COMMIT_TIME_LO write until the core has passed its COMMIT record, taken or refused. STATUS.commit_busy shows it, and shadow writes are refused with a flag while it is set. It is held in the core decoder on the host reset, so a core reset does not end it. The scheduler shows a commit pending from the cycle after the write reaches it until the slot end at which it takes or refuses the commit. After a core reset the core takes its bank from the scheduler together with the scheduler's own pending state, from one sample made once the scheduler's side of the decision stream is up again, 16 core cycles after the core's table leaves reset. A commit that the scheduler took or refused before that sample had its record flushed by the reset. It ends the outstanding state once the core has taken its bank and the taken or refused event has arrived, provided that the scheduler has shown no commit pending since the sample. A commit pending at the sample, or one whose write reaches the scheduler only after it, ends with its record, because every record made after the sample reaches the core. A refusal event alone does not end a commit, because its COMMIT record follows. A scheduler reset while a commit is outstanding ends it and raises a commit-lost flag (IRQ_FLAGS.commit_lost), whatever core resets came before, so the host repeats the commit. A host reset comes with a scheduler reset (both follow the core PLL lock), so a commit outstanding at a host reset is lost, and the host learns of it from ACCESS_STATUS.in_reset, because IRQ_FLAGS is cleared with the decoder. A format, ring or card change takes effect only with a new epoch, so header, schedule and payload always change together.

The unpackers look up each line's flow in the core's copy of the table, which switches banks between two lookups. Every lookup that the copy takes up to the cycle after the COMMIT record reaches it is answered from the old bank, and every later one from the new bank. An answer leaves the copy 5 cycles after its lookup is taken, so the flush of the removed and restarted flows leaves it 7 cycles after the record, in the same cycle as the first answer from the new bank, and both reach each unpacker together. The flush cuts the unpacker's line in progress when its flow is removed or restarted, a line whose answer came in the cycle before included, and it never cuts the line answered in its own cycle, which was looked up in the new bank. The rings' flush follows 8 cycles after the unpackers'. The copy holds one flush mask, which the rings read 14 cycles after the record, so two records must reach it at least 14 cycles apart. The core keeps them further apart, because it applies a record only after the rings' flush of the one before has come back to it. A core reset drops a flush that has not yet reached the unpackers or the rings, which are reset with it, and after the reset the copy answers from the scheduler's bank.

Table rules
~~~~~~~~~~~

Every enabled flow entry of a table must keep the rules below. Disabled entries are not checked.

#. ``K`` fragments hold the line: the last fragment ``L - (K-1) F`` carries 1 to ``F`` bytes.
#. ``F`` is at most 1,440 bytes.
#. ``F`` and the last fragment each carry at least 75 bytes.
#. ``F`` is a whole number of pixel groups.
#. The packing code is one of the codes of the format tables, and the pixel group size is that code's group size.
#. The flow has at least one active line.
#. Its ring has 1 to 32 slots and ends within the partition, ``B + N ceil(F/8) <= 6,144``.
#. No other enabled flow takes the same card and slot.
#. No other enabled flow of the same card has a ring that shares a word with its ring.

The design does not check these rules in hardware. The register map's table writer checks the whole table before it forms any write. It takes the enabled flows in index order and checks each against rules 1 to 7 in that order. It then checks each enabled flow against every enabled flow of a lower index, rule 8 before rule 9. The first broken rule stops the writer with ``FlowEntryError``, which names the flow, the rule and, for rules 8 and 9, the lower flow, and nothing is written. The checks run on the host, so they add nothing to the time from the commit write to the commit.

Fragments and turns
-------------------

The unpacker tags every fragment with the line header's frame and line numbers and its fragment index, and sends a ready record when its last byte is in the store. This is at least two card columns after the byte arrives, because the receiver holds back the last two data columns (Card word). A fragment whose bytes are not all in DATA words, as after a line that is short or aborted, is never made ready, and its turn goes out as an empty slot. A line whose CRC fails is sent as received and only counted. For a SEND the builder first drops every fragment of the flow whose tag is before the decision's tag, counting them as stale. If the head fragment then has the decision's tag, it is sent. Otherwise the slot is sent empty: the descriptor marks it and the egress sends idle columns for it, and the monitor counts a missing fragment. A late line therefore never shifts later packets, and a lost line costs exactly its own turns.

Lateness histogram
------------------

The core counts every turn that the builder takes as a packet in one of 16 bins of its flow. A turn's lateness is the figure that the late test of the slot rule compares with 50,000 ns, for the slot ``k`` that decided it:

``F = ns(T) - ns(next send) + 17 (start - rawcol(k))`` ns

A send is due and not late, so ``1,088 <= F <= 50,000``. The bins are thresholds on F in steps of 17 ns, the column of the late test. Bin ``b`` takes the turns with ``17 E_b <= F < 17 E_(b+1)``, that is ``E_b <= floor(F / 17) < E_(b+1)``, and the last bin has no upper edge. Note that ``floor(F / 17)`` is not a count of link columns, because F counts the age in nanoseconds and only the lead in columns.

===  ======  =======  ===  ======  =======
Bin  E_b     17 E_b   Bin  E_b     17 E_b
===  ======  =======  ===  ======  =======
0    0       0        8    664     11,288
1    128     2,176    9    738     12,546
2    192     3,264    10   1,106   18,802
3    256     4,352    11   1,475   25,075
4    336     5,712    12   1,844   31,348
5    416     7,072    13   2,213   37,621
6    496     8,432    14   2,489   42,313
7    576     9,792    15   2,766   47,022
===  ======  =======  ===  ======  =======

No send starts within 64 columns of its slot, so bin 0 in effect begins at 1,088 ns. With a packet time of 1,567 ns, every bin below 8 packet times (12,536 ns) is narrower than one packet time, bin 9 begins at 8 packet times and bin 15 at 30 (47,010 ns). The case of all 32 flows due in one slot with fragments near the largest reaches bin 15 (its worst send is about 49,862 ns), and with short fragments it stays in the lower bins.

The scheduler puts the bin in the SEND record. The core bins the turn when the builder takes it as a packet, the event that adds to FLOW.PACKETS. A packet that the egress later cuts as an underrun or loses in an egress or scheduler reset (EGRESS.LOST) is therefore binned, and a SEND that goes out as an empty slot (MISSING), a SKIP and a stale fragment are not. Over the turns between two flips a flow's bins sum to what its FLOW.PACKETS counter adds over them, never to EGRESS.PACKETS. The sum holds unless a MON_CLEAR of the flow or a full monitor queue (MON_STATUS.overflow) comes in between, or a bin of the flow saturates.

The counters are 32 bits and saturate at 0xFFFFFFFF, while FLOW.PACKETS wraps, and an update that leaves a bin at 0xFFFFFFFF sets HIST_FLAGS.saturated. The counters are held in two banks of 32 flows x 16 bins. The live bank counts, and the frozen bank holds the last interval, which the host reads in the HIST array. HIST_CTRL.snapshot flips the banks between two turns: every turn binned before the flip is in the frozen bank and every turn after it in the live bank, which restarts from zero. Each word carries the epoch of its bank in its spare bits, and a word whose epoch is not the bank's current one counts as zero. The live bank takes a new epoch at the flip, so its restart takes effect at once, and a clear then walks its 512 words and rewrites every stale word as zero. HIST_STATUS.busy is set until the walk is done, which takes 512 core cycles (4.1 us) plus about one for each turn and HIST read in the meantime. A snapshot is refused while busy is set and sets HIST_FLAGS.refused.

HIST_STATUS.valid is set by a flip only when no core reset came since the previous flip, so it reads 1 exactly when the frozen bank holds the whole interval between the last two flips. The first snapshot after configuration or after a core reset gives valid 0.

A core reset restarts the live bank in the same way and clears HIST_STATUS.valid, without changing the frozen bank's words. The histogram takes no other reset, because its block RAM keeps its words through every reset, so a host or board reset acts on it as a core reset does. The snapshot count is kept through every reset and is zero only after configuration. HIST_CTRL, HIST_STATUS, HIST_FLAGS and the HIST array are refused with ACCESS_STATUS.in_reset while the core is in reset. The outcomes of every request that can meet a snapshot are in the interface document (Histogram).

Faults and resets
-----------------

Every domain has its own reset, asserted asynchronously and released synchronously, and every crossing carries either side's reset to the other, flushes both sides and releases both only when both have left reset. No port accepts a transfer while the logic behind it is in reset, and a register access to a domain in reset is refused with a flag.

============  =====================================================================================
Reset         Effect
============  =====================================================================================
card c        Also on loss of card clock (seen from the core), PLL unlock, lane alignment or a change of CARD_PHASE (cards 1 and 3). Its FIFO is flushed, the partial line dropped, its partition emptied and its flows muted. Muted flows keep advancing with SKIP records. After the receiver is aligned again, each flow of the card stays muted until its schedule reaches a frame start, and the unpacker takes lines from the next first line on.
core          Rings, descriptors, builder, monitors and the core's bank choice are cleared. The live histogram bank restarts from zero and the frozen bank is marked invalid. The scheduler treats every card as muted while the core is in reset and afterwards as for a card return. The core takes its bank from the scheduler after release.
scheduler     The link restarts: the egress is held in reset with it and its items in flight count as lost, the core's builder, decision stream and rings are flushed, and the unpackers drop every line. After release the scheduler reloads time from the time base, takes its bank from the core, sets every TAT to link time and restarts each enabled flow at its next frame start (first start plus a whole number of periods), with sequence 0, and sends a RESTART record for it. The unpacker then takes that flow's lines from the first line of a frame at or after the record's frame.
egress        All-zero code groups on every lane, so the bridge loses alignment. After the reset, idle columns until the egress is in step. Items in flight are lost and counted in EGRESS.LOST (see Egress counters). The scheduler treats the egress as paused until it is in step again after a new link sync.
time          The time base restarts and reports holdover. The scheduler keeps its time and its steered increment, and no record is sent until the servo has measured the frequency again (see Time base and steering).
host          Also on loss of the core PLL lock. The core decoder, the register bridges and the interrupt restart, and the access flags and CARD_PHASE are kept. A request is dropped when it is launched during the host reset, or launched before it and not yet answered when it begins. One launched in the first three core cycles (24 ns) after the reset ends can be dropped as well, while the core side refills its synchronizer. Once the reset has ended, the dropped requests are answered as refused and set ACCESS_STATUS.in_reset, whatever their number. A dropped read returns 0xFFFFFFFF and also sets read_timeout, because it is not answered by its turnaround byte. A dropped write has no effect.
spi           The SPI front end is held in reset while CS_n is high. A request that has been launched survives it, because the request count, address and data are cleared only by the board reset.
============  =====================================================================================

Loss of the 10 MHz reference or 1PPS puts the time base in holdover at its averaged frequency, raises a flag and the interrupt, and on return the steering slews rather than steps.

Bridge back-pressure is a pause, as above. The store's 196,608 bytes hold 273 us of the aggregate 720 MB/s input, but the rings are sized for the schedule and not for the whole store. During a pause the first turns become late after about 48.9 us (50,000 ns less the 64-column lead), and from then on turns are skipped, their fragments dropped, and a full ring drops further lines, counted per flow, so the store never overflows.
