22 Whole sign-off runs of both levels
=====================================

``signoff run --record`` judged the partition of run 15 and then the top of
run 19, one run at a time, each with every check and every mode (func,
shift and mbist at SS, TT and FF). The partition's run took 2 hours 13
minutes on 8 cores, the top's 1 hour 59 minutes on 14, most of it in the DRC deck's
757 windows. Reports are in ``build/signoff/oht_part`` and
``build/signoff/oht_top``; the figures went to ``signoff.csv``.

Verdicts
--------

``oht_part``: SIGNOFF FAIL. 21 checks passed; IR was open; gatesim, rtl,
power, drc, clocks and record failed only because run 17 had left pending
rows for them, and those rows are gone since. Without them the verdict
would be open on the IR drop alone.

``oht_top``: SIGNOFF FAIL. 23 checks passed, gatesim and mutants among
them; exceptions failed on one shift false path that matched no path in
any mode, since removed; slack, electrical, IR, DRC and levels
were open on their pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - ``oht_part`` (run 15)
     - ``oht_top`` (run 19)
   * - lock, size, structure, design, placement, grid, equiv, rtl, lvs,
       routing, macros, parasitics, corners, coverage, bench, crossings,
       constrained, sdc, power, clocks, mutants
     - pass
     - pass
   * - slack
     - pass: setup +27.5 ps at SS, hold +17.0 ps at FF
     - open: setup -394.8 ps at SS, -62.6 at TT, met at FF; hold met
   * - electrical
     - pass
     - open: 774 slew pins at SS, 429 at TT, 275 at FF; one capacitance
   * - ir
     - open: 2.24% VDD, 2.45% VSS (limit 0.8%)
     - open: 211.3% VDD, 153.4% VSS (limit 1.6%)
   * - exceptions
     - pass
     - fail: the shift false path from the AHB and TAP clocks into the core
       matched no path (removed since)
   * - drc
     - pass: no marker beyond the 11 rules that stock blocks break
     - open: 279 markers beyond the stock rules, M6.W.2 (177), M4.S.2
       (92) and V5.S.1-2-3 (10); no V6.S marker; 757 of 3,783 windows
   * - gatesim
     - pass
     - pass
   * - levels
     - not applicable
     - open: the partition's report says FAIL

Excerpts
--------

The partition::

   PASS  slack        51 of 51 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 7649 s
   OPEN  ir           0 of 2 items passed, 7996 s
     fail drop/VDD: 2.2354 % (at most 0.8), 15.6 mV at u_sdm.g_bank[7].u_bank.u_macro (120.1, 40.992)
     fail drop/VSS: 2.4503 % (at most 0.8), 17.2 mV at u_sdm.g_bank[6].u_bank.u_macro (97.7, 40.992)
   FAIL  drc          3 of 4 items passed, 7010 s
     fail pending/*: nothing fails under the pending row oht_*:drc: remove the row
     note: the deck ran on 88 of the die's 437 windows; --seed draws others
     note: 44569 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL oht_part (not signed off): 21 passed; failed: gatesim, rtl, power, drc,
     clocks, record; open: ir

The top::

   OPEN  slack        59 of 63 items passed, 282 s
     fail setup/func/SS: -0.39479 ns (at least 0), u_part6/evt_valid to
          u_evt_merge.g_input[6].u_buffer.entry1[21]$_DFFE_PP_/D; 1217 of 5116 endpoints miss,
          by 95.44 ns in all
     fail setup/func/TT: -0.062646 ns (at least 0), slot0_sof to u_part0/slot_sof; 58 of
          5116 endpoints miss, by 1.086 ns in all
   OPEN  electrical   1 of 19 items passed, 282 s
     fail slew/func/SS: 774 pins over; worst u_evt_merge.g_input[2].u_buffer.entry0[29]$_DFFE_PP_/D
          0.7362 ns (at most 0.32)
   FAIL  exceptions   2 of 3 items passed, 1202 s
     fail paths: 1 of 43 exceptions match no path in any mode: set_false_path at
          constraints/oht_top_shift.sdc:35
   OPEN  ir           0 of 2 items passed, 1437 s
     fail drop/VDD: 211.32 % (at most 1.6), 1.48e+03 mV at rebuffer6378 (237.492, 387.45)
     fail drop/VSS: 153.38 % (at most 1.6), 1.07e+03 mV at rebuffer8056 (705.132, 387.18)
   OPEN  drc          3 of 6 items passed, 6839 s
     fail rule/M4.S.2: 92 of 'Min. horizontal spacing between M4 : 40nm' at (493.40, 335.86)
          in oht_top, (493.44, 335.86) in oht_top, (493.40, 338.17) in oht_top and 89 more;
          stock blocks have none
     fail rule/M6.W.2: 177 of 'Max. vertical width of M6 : 640nm' at (944.66, 194.94) in
          oht_top, (949.66, 194.94) in oht_top, (934.66, 194.90) in oht_top and 174 more;
          stock blocks have none
     fail rule/V5.S.1-2-3: 10 of 'Min. spacing between V5 : 33nm' at (921.90, 199.54) in
          oht_top, (921.90, 190.26) in oht_top, (827.10, 190.26) in oht_top and 7 more;
          stock blocks have none
     note: the deck ran on 757 of the die's 3783 windows; --seed draws others
     note: 399649 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
     fail oht_part: build/signoff/oht_part/report.json says FAIL
   SIGNOFF FAIL oht_top (not signed off): 23 passed; failed: exceptions; open: ir, drc,
     slack, electrical, levels

Where the top misses
--------------------

The setup misses at SS, by class (``timing/func/SS/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - events from ``u_part6``, ``u_part3``, ``u_part7`` into their buffers
     - 96
     - -394.8
   * - deframer inputs of ``u_part4``, ``u_part0``
     - 340
     - -268.8
   * - deframer inputs of the other six partitions
     - 729
     - -180.9 to -100.6
   * - events from ``u_part0`` to ``u_part2``, the buffers' ready back to
       the partitions, ``evt_ready`` into the merger, one ring word
     - 52
     - -248.3 to -6.7

Every event buffer stands at the east end of the central channel
(x = 814 to 943 um). The deframer inputs follow the clock: ``u_part6``'s
pin gets the clock latest and misses least (-101 ps), ``u_part0`` and
``u_part4`` earliest and miss most.

The DRC markers beyond the stock rules have three sources. The M6.W.2
markers sit in the central channel at every M5-to-M7 stack of the grid:
with the cut pitch of run 18 each stack's M6 piece is one shape as tall as
the channel (8.6 um), where M6 allows 0.64 um; the V6.S.1-2-3 markers that
the default via arrays gave in run 17 are gone. The ten V5.S.1-2-3 markers
sit at the same stacks' ends on the channel's edges. The M4.S.2 markers lie
inside the partitions, at the same few places of each copy, which the
partition's own run (88 of its 437 windows) did not sample; the partition
is therefore not known to be clean of them.

The IR drop of 211% and 153% comes from supply islands. With straps on a
10 um pitch, the channel between ``u_part0`` and ``u_part1`` held a VDD M5
strap with no VDD M7 strap above it, and the one between ``u_part2`` and
``u_part3`` held an extra VSS strap likewise; their rows floated. The
partition's own drop sits at the corner-turn register files, whose
0.6 mW per access reaches them through single-track M6 straps.

Runs 23 and 24
--------------

Run 23 is the top built again at fee67d0, whose constraints keep the scan
crossing bound out of the synthesized netlist's early run. Synthesis came
out one cell different (4,641), and the flow's timing moved from -651.0 ps
to -321.3 ps at SS (hold -44.0 ps at FF): the top's worst paths depend on
where the placer happens to put the event buffers.

Run 24 (commit ca72471; see the run table) sets the M5 and M7 strap pitch to 9.864 um, a
24th of the partition column, with VSS 3.078 um and VDD 8.01 um in, so
every channel holds one strap of each net and every partition meets the
straps at the same places (its feed points are regenerated to match).
Sign-off's IR check alone, on run 24's layout with the partition's run 22
power:

.. list-table::
   :header-rows: 1

   * - level
     - VDD drop
     - VSS drop
     - worst place
   * - ``oht_part``, feeds of run 19's grid (run 22)
     - 2.24%
     - 2.45%
     - corner-turn register files, banks 7 and 6
   * - ``oht_top``, run 19's grid
     - 211.3%
     - 153.4%
     - floating rows in two channels
   * - ``oht_top``, run 24's grid
     - 14.6%
     - 21.6%
     - ``u_part0`` and ``u_part6``
   * - ``oht_part``, feeds of run 24's grid
     - 2.31%
     - 2.36%
     - corner-turn register files, banks 7 and 6

Run 24's flow timing reads setup -338.7 ps at SS and hold -101.5 ps at FF,
which no whole run has judged yet.

The IR maps in ``images/`` are of run 24's grid (``make ir-maps`` with
``SIGNOFF_OUT`` on the two IR checks): ``oht_part_ir_vdd.png``,
``oht_part_ir_vss.png``, ``oht_top_ir_vdd.png`` and ``oht_top_ir_vss.png``.
The top's drop rises along the central channel between the vertical
channels and peaks at the partitions.
