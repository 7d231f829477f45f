61 to 64 RTL mends, the full load at 3824-byte rows, and both levels laid out again
==================================================================================

Simulation of the partition found six defects in the reorder stage, the
trace queue and the event queue, each on input that the interface allows.
They were mended in the RTL, each with a bench test that fails on the RTL
of 7c5ca0a (the unit's old file in today's tree) and passes after the mend, and both levels were laid out again
from the new RTL. The full-load and partial windows of the bench now carry
the in-service row length, and the top's static crossing names only the
tied event bits.

RTL mends
---------

.. list-table::
   :header-rows: 1

   * - unit
     - defect
     - mend
     - test, result on 7c5ca0a
   * - reorder stage
     - a word leaving by the bypass left its ring entry full, so a stale
       word left 16 places later in a dropped or flushed place
     - the bypass no longer marks the entry full
     - run multislot, P7: ``CH_POS: expected 64, got 24``; the front-end
       unit bench's slip after a 16-cycle channel
   * - reorder stage
     - a channel spread over more than 16 cycles by a deframer stall was
       dropped
     - the head place holds while its channel is incomplete, a 3-bit
       backlog counts the places due meanwhile, and the 16-entry ring
       still suffices (3,625 to 3,628 flops)
     - run defects, P4, stalls of 10 to 40 cycles: ``dLOF 1, but the
       channel is in alignment state 2``
   * - trace queue
     - one entry per channel, so a second TTI byte replaced a queued one
     - an in-order queue of 20 entries per trace SRAM, whose depth bounds
       every legal arrival pattern (412 flops more)
     - run trace, channel 76 on P7: ``TTI_ACC[3] ... expected
       0xa2978c81, got 0xa2978c00``
   * - event queue
     - a channel's queued words left after a clear, so its stream ended on
       the old state
     - a clear that changes the channel's state sets its pending bit, so a
       STATE word with the cleared state follows
     - run events, P2: ``ch0: last event 0x40010000 after the clear,
       expected the cleared state``
   * - event queue
     - a TIM event merged into its channel's word also set the pending
       bit, and a redundant STATE word followed
     - a merged TIM event sets no pending bit and is still counted as
       coalesced
     - run events, P4: ``ch12: 3 STATE words after 3 merged words``
   * - event queue
     - the state table and ECC bits had no reset
     - core reset gives every channel the cleared state
     - run core_reset: ``ch3: event 0x00c50061 after the reset, expected
       an ECC event with value 0x0041``

The partition's synthesis grew from 62,314 cells and 17,610 registers to
63,855 and 18,025. The twelve bench runs take 242,420 cycles (232,967
before) and 36.3 s on a machine that ran a layout beside them.

Full load
---------

The workload and partial runs frame their channels in 16-byte rows, hold
the sources, write ROW_LEN 3824 and go on. A channel keeps its row and
column across the write, so it stays in frame, and every byte of the
windows is random OPU payload (3,621 and 1,638 cycles, every channel in
frame). The checks that need frames (BIP counts, the STAT burst, the
coalesce count) moved ahead of the windows. At this load the trace SRAMs
take 0.0008 accesses a cycle, and their power in the partition's sign-off
falls from 0.08 to 0.0012 mW each.

Runs 61 and 62, both levels on the new RTL
-------------------------------------------

Run 61 laid out both levels at a25a927, before the event-queue mends: the
partition met timing in the flow, and the top read setup -77.9 ps at SS
in the flow. Run 62 at dd544f9 has every mend. The partition met setup and
hold in every mode in the flow (DEF sha256 66a108a1...). The top read
-370.5 ps at SS in the flow, and sign-off's slack and electrical checks
(``--only slack,electrical``) read::

   fail setup/func/SS: -0.21138 ns, slot6_data[28] to u_part6/slot_data[28];
        620 of 5116 endpoints miss
   fail hold/shift/SS: -0.062543 ns, slot6_dflag[12] to u_part6/slot_dflag[12]
   fail slew/func/SS: 83 pins over; worst rebuffer4669/A 0.7936 ns at TT

The cause was the legalization after placement. The flow puts each slot
input buffer in the partition's halo in front of its pin, and lets
legalization take it to the first row. In run 62 legalization displaced
cells by 353,530 um in all (average 16.3 um, most 395.6 um), against about
6,400 um in runs 59 and 61, and 1,223 of the 1,360 slot input buffers
ended more than 20 um from their pins. The buffer of ``slot6_data[24]``
stood 290 um away in the channel beside ``u_part6``, and the kept route
from its port ran there and back (525 ps).

Run 63, slot input buffers on channel rows
------------------------------------------

``flow/oht_top/place.tcl`` now gives each slot input buffer a legal site in
one of the four channel rows nearest its partition, in turn along the
edge. Legalization then moved cells by 6,225 um in all (most 57.4 um). On
the same partition (run 62) the top reads, in the flow and in sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - run 62
     - run 63
   * - flow setup at SS (ps)
     - -370.5
     - -65.2
   * - sign-off setup at SS (ps), endpoints
     - -211.4, 620
     - -46.5, 65 (TNS -0.81 ns, ``slot6_sof`` to ``u_part6``)
   * - sign-off setup at TT and FF
     - -100.5 and -41.0 ps
     - met
   * - sign-off hold
     - -62.5 ps in shift at SS
     - met
   * - sign-off electrical
     - 83 slew pins at SS
     - pass

The top's layout of run 63 (DEF sha256 ae64b347...) is that at the head.
A rebuild in the main build from the committed files gave the same DEF.
Its whole sign-off run 65 follows.

Run 64, the partition's whole sign-off
--------------------------------------

``signoff run --record -j 7 signoff/oht_part.toml`` at dd544f9 on run 62's
partition, beside the top's layout runs 62 and 63, ends **SIGNOFF PASS**
in 2 h 16 min with 27 checks passing::

   PASS  slack        51 of 51 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 12 (all): rtl/part/oht_ttu_bank.v:277: bit 2 of a
         constant inverted in '4*k + chan_pointer'
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS oht_part: 27 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 55 (RTL of a2bce5d, 16-byte rows)
     - run 64
   * - setup at SS, hold (ps)
     - +7.4, +14.1
     - +7.3, +11.9
   * - synthesized cells
     - 62,299
     - 63,840
   * - mutants, control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - power at TT on the workload (mW)
     - 67.58
     - 67.90 (macros 53.17)
   * - IR drop (limit 0.8%)
     - 0.614% VDD, 0.661% VSS
     - 0.661%
   * - DRC
     - no marker beyond the stock rules, 88 windows
     - no marker beyond the stock rules, 88 of 437 windows

The survivor is a constant bit of the trace bank's row address (``4 k +
chan_pointer``); no test was written for it in this session. The top's
whole run on run 63 was started after this record; its ``levels`` and
``ir`` checks read run 64's report in the same build.

Run 65, the top's whole sign-off
--------------------------------

``signoff run --record -j 12 signoff/oht_top.toml`` at 5f50374 on run
63's layout, after run 64 in the same build. When this record was written,
after 85 minutes, it had reported 25 passing checks (lock, placement,
size, structure, design, equiv, rtl, crossings, grid, parasitics,
electrical, corners, macros, bench, gatesim, power, clocks, constrained,
exceptions, sdc, coverage, ir, lvs, routing and mutants) and slack open
with run 63's figure::

   fail setup/func/SS: -0.046477 ns, slot6_sof to u_part6/slot_sof;
        65 of 5116 endpoints miss, by 0.8062 ns in all

DRC and levels had not reported, so the run has no verdict here. The
mutant draw passed the bars with survivors in the partition's RTL, among
them the ring node's input valid (``u_part5``), the slot input's valid
(``u_part1``), the trace state's update hit (``u_part5``), the trace
queue's head lap (``u_part2``) and the schedule builder's empty test
(``u_part2``); no test was written for them in this session.
