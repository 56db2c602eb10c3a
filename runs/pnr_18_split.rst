Eighteenth place and route: card pairs unlocked, card resets in logic
=====================================================================

Runs 25 and 26 place and route the RTL of 56acc1b, which takes three fixes from the misses of runs 23 and 24:

- The egress lane reset copies take their reset from five group copies (run 24, seed 1 missed on one 6.2 ns net from ``rst``'s register to a lane copy at the pins).
- The card receivers keep Yosys's inferred synchronous resets in the LUT (``scripts/synth.sh``). A register with a reset net of its own needs a tile of its own, and in run 24, seed 1 the registers of one- or two-register control sets were 8.6 tiles from their D input's driver on average against 3.8 for the rest. The card 3 misses of runs 23 and 24 were decoder registers with such a reset, 56 to 78 columns from their lane. The change costs 354 LUT4 and removes 64 small control sets.
- ``constraints/sync_place.py`` leaves the 32 synchronizer pairs on card clocks to the placer and locks the other 235.

Run 25 is the flow of ``scripts/pnr.sh`` with the locks. Run 26 places the same netlist without the lock hook (a local edit of the run's clone). Eight seeds ran side by side. The netlist packs into 66,601 logic cells (79.6%), 49,663 flip-flops, 1,225 DPR16X4 and 187 block RAMs.

===========  ======  =======  =======  =======  =======  =======  =======  =======  =======
Clock        Target  25 s1    25 s2    25 s3    25 s4    26 s1    26 s2    26 s3    26 s4
===========  ======  =======  =======  =======  =======  =======  =======  =======  =======
card0_sclk   150     190.9    \-       182.7    184.8    184.2    178.6    176.0    193.2
card1_sclk   150     192.2    \-       164.6    195.3    191.5    184.5    169.4    194.1
card2_sclk   150     180.8    \-       177.5    163.6    180.1    178.0    166.6    172.9
card3_sclk   150     179.3    \-       196.9    173.1    168.1    190.0    186.7    181.3
clk_core     125     124.3*   \-       131.2    124.8*   120.5*   128.9    135.4    123.9*
clk_egress   150     198.8    \-       150.5    210.5    173.6    177.8    143.4*   201.0
clk_sched    93.75   112.0    \-       110.4    111.6    104.9    103.7    107.1    116.4
clk_time     100     140.1    \-       152.2    107.8    135.7    134.0    127.3    114.5
===========  ======  =======  =======  =======  =======  =======  =======  =======  =======

Run 25, seed 2 was still routing after 4,400 s of router1 with 154,000 arcs left and was stopped. Hold is met on every seed that routed. Every card clock met on all seven, so the card fixes and the unlocked card pairs did what they were meant to. Run 25 seed 3 and run 26 seed 2 meet every clock. The committed seed 1 misses the core in both runs.

``scripts/cdc_check.py`` on run 25's seeds 1, 3 and 4 reports 82 table rows, no listed miss and no fault, so the 32 unlocked card pairs also met their first-stage bound.

Worst paths
-----------

- Core, run 25 seed 1 and run 26 seed 4: the core table's lowest-match encode, ``b_match`` into ``c_flow``, 11 LUT levels in stage c (2.0 ns of logic and 5.9 ns of route on seed 1). The encode is now split over stages a to c: stage a registers the match, stage b each group's lowest match, stage c the group, and the unpackers' flush comes a cycle later to stay in step with the answers (34e006a).
- Core, run 26 seed 1: a core reset copy's flush bit at x 51, y 31 into the egress link's held logic at x 120, y 61, 4.5 ns of route.
- Core, run 25 seed 4: the histogram's ``p3_bank`` through its epoch compare into the result, 5.1 ns of route across 26 columns. Not changed.
- Egress, run 26 seed 3: the egress item count's taken event at x 102, y 74 into the Gray count's next value at x 34, y 12 (5.6 ns of route). The count registers sit beside the core-side synchronizer instead of beside the event. Run 25 seed 3 met the egress by 0.3%, on the packet FIFO's locked alive synchronizer at x 102, y 89 into the egress logic at x 118, y 36. Neither is changed.

Router1 took 1,119 to 3,186 s a seed (30 to 53 minutes with the locks), against 494 to 756 s in runs 20 and 21 at 76% of the cells.
