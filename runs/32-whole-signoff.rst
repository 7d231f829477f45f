32 and 33 Whole sign-off runs of both levels, and the project's checks
=====================================================================

``signoff run --record`` judged the partition of run 25 (run 32) and the
top of run 31 (run 33), each with every check and every mode (func, shift
and mbist at SS, TT and FF), from commit a7a4003 for the partition and
a76fb90 for the top; both trees hold the RTL of a2bce5d. The top's
layout was rebuilt from the committed flow and matched run 31's DEF byte
for byte. The partition's run took 3 hours 21 minutes on 6 cores; the top's, on 9,
started two hours after it and ran beside it; a first partition run (on
the tree of b3b6a62, which still held the event relay) was ended at 1 hour
15 minutes by the machine running out of memory, while CI's mutant proofs
of the top (two processes of 13.7 GB) ran beside it, with 16 checks
passed. Reports are in ``build/signoff/oht_part`` and
``build/signoff/oht_top``; the figures went to ``signoff.csv``.

Verdicts
--------

``oht_part`` (run 32): **SIGNOFF OPEN**. 26 checks passed; the IR drop is
open on its pending row: VDD 0.871% (6.1 mV at corner-turn register file
``u_sdm`` bank 0, 5.3 / 40.992 um) against 0.8%, VSS 0.763%, from 2.24% and
2.45% in run 22. Levels, goals, faults, frozen, rebuilt, antenna and
record had nothing to judge (the record check wrote its 20 figures).

``oht_top`` (run 33): stopped to land in its DRC check, after 22 checks had
passed. Open: slack. Failed, each on an item mended since: crossings,
exceptions and IR. Not reported: drc, levels, record, goals, faults.

.. list-table::
   :header-rows: 1

   * - check
     - ``oht_part`` (run 32)
     - ``oht_top`` (run 33)
   * - lock, size, structure, design, placement, grid, equiv, rtl, lvs,
       routing, macros, parasitics, corners, coverage, bench, constrained,
       sdc, power, clocks, gatesim, electrical
     - pass
     - pass
   * - mutants
     - pass: 28 of 30, 20 of 20 in control logic (2 others proved
       equivalent)
     - pass: 26 of 30, 16 of 20; survivors not tried for equivalence, as
       both proofs ran past their 15 minutes (the second was held stopped
       for 10 minutes to keep the machine within memory)
   * - slack
     - pass: setup +15.1 ps at SS, hold +16.8 ps at FF
     - open: setup -78.3 ps at SS in func and mbist (484 endpoints, -14.2
       ns), met at TT and FF; hold met
   * - crossings
     - pass
     - fail: the entry for scan chain 67 named ``u_tap.result_shift[52]``,
       and the chain now ends on ``[56]``; with the register's bits named
       by pattern (cfe10aa) it passes, 17 of 17, in a run of its own
   * - exceptions
     - pass
     - fail: the shift hold exception from the AHB clock into the core
       matched no path; removed (3ab388d), then it passes in a run of its
       own
   * - ir
     - open: VDD 0.871%, VSS 0.763% (limit 0.8%)
     - fail on its pending row alone: both nets pass, 0.63% of VDD and 0.74%
       of VSS (limit 1.6%) in the voltage tables; the row is removed
       (3f4931b)
   * - drc
     - pass: no marker beyond the 11 rules that stock blocks break, on 88
       of 437 windows (66,517 markers in those rules)
     - not reported: 363 of 757 windows finished
   * - levels
     - not applicable
     - not reported; it would fail, since run 32 ends OPEN

Excerpts
--------

``oht_part``, run 32::

   PASS  drc          3 of 3 items passed, 10558 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 66517 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 11200 s
   OPEN  ir           1 of 2 items passed, 11960 s
           fail drop/VDD: 0.87129 % (at most 0.8), 6.1 mV at u_sdm.g_bank[0].u_bank.u_macro (5.3, 40.992)
           note: static, with ideal supplies: VDD at the 4439 points of power.sources; VSS at the 4439 points of power.sources
   figures: ... power_mw=68.008 period_ns=1.111 setup_slack_ns=0.015054 hold_slack_ns=0.016781 ...
   SIGNOFF OPEN oht_part (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``oht_top``, run 33::

   FAIL  crossings    14 of 17 items passed, 248 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tap.result_shift[56] (jtag_tck) to scan_out[67] (core_clk).
   OPEN  slack        61 of 63 items passed, 401 s
           fail setup/func/SS: -0.078261 ns (at least 0), slot0_data[68] to u_part0/slot_data[68]; 484 of 5116 endpoints miss, by 14.16 ns in all
   FAIL  ir           2 of 3 items passed, 1630 s
           fail pending/*: nothing fails under the pending row oht_top:ir: remove the row
   FAIL  exceptions   2 of 3 items passed, 1631 s
           fail paths: 1 of 43 exceptions match no path in any mode: set_false_path at constraints/oht_top_shift.sdc:35
   PASS  mutants      2 of 2 items passed, 4711 s

``oht_top``, the two mended checks in a run of their own at 3f4931b::

   PASS  crossings    17 of 17 items passed, 351 s
   PASS  exceptions   3 of 3 items passed, 3169 s
   SIGNOFF PARTIAL oht_top (not signed off): 2 passed; ...


Project checks
--------------

On the final netlists and layouts (partition of run 25, top of run 31),
from ``make checks CHECKS_STAGE=final
CHECKS_PART_LEF=build/oht_part/final/oht_part.lef
CHECKS_PART_LIB=build/oht_part/final/oht_part_typical.lib``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-xreset``
     - no control output unknown after reset, as RTL and as the netlists of
       synthesis and final
   * - ``check-scan``
     - 8 partition chains (longest 2,202 flops, 2,062 output bits) and 68
       chains of the whole design (longest 2,202, 24,765 output bits); all
       17,610 and 1,567 scan flops on chains
   * - ``check-mbist``
     - every macro passes, and each of 3 injected faults shows in its own
       result bit alone
   * - ``check-ratios``
     - 99.3% of flops behind clock gates (partition 99.9%, the top's own
       44.9%), SLVT 3.0% of 687,072 cells (partition 2.7%, the top's own
       16.1%), partition utilization 51.9%
   * - ``check-clock``
     - partition ``core_clk`` 17,625 sinks, insertion 510.5 ps, mean 479.3
       ps, spread 58.6 ps; top ``core_clk`` 1,240 sinks, insertion 1,032.4
       ps, mean 945.0 ps, spread 557.7 ps; ``ahb_hclk`` 217.0, 196.5 and
       46.1 ps; ``jtag_tck`` 220.3, 217.4 and 6.5 ps
   * - ``check-flat``, the flow's extraction
     - func and mbist setup -359.3 ps at SS (TNS -65.8 ns), met at FF
       (+184.9 ps); hold +6.2 ps at SS and -2.6 ps at FF in every mode;
       shift setup met
   * - ``check-flat``, sign-off's extraction (``CHECKS_FLAT_SIGNOFF``:
       the partition's SPEF of run 32, the top's of run 31's slack check)
     - func and mbist setup -98.5 ps at SS (TNS -38.0 ns), worst
       ``slot4_data[49]`` into ``u_part4/u_slot_in.in_data[49]`` and
       ``slot0_sof`` into ``u_part0``; met at FF (+179.1 ps); hold met in
       every mode, worst +2.8 ps at FF in shift; shift setup met
   * - ``check-power``
     - idle 3.50%, partial 36.38% of full load (limits 15% and 40%), no
       SRAM access in the idle window; partitions 2.14, 38.46 and 110.97
       mW, the top's own cells 1.83, 2.84 and 2.54 mW in the idle, partial
       and workload windows; SRAM estimate 0, 23.4 and 93.3 mW

``check-power`` ran its simulations under make; its power step then
stopped with ``power: input missing: build/checks/power/in/oht_part.lib``,
since the recipe copied the partition's view under its own name
(``oht_part_typical.lib``). The recipe copies it under the name the step
reads since (761e699). The power and judge steps ran once by hand with
the recipe's own commands on the activity that make had written; the
whole target was not run again, since its gate-level simulation of the
top takes 11.5 GB and 25 minutes and was twice stopped to keep the
sign-off runs within memory. The top's own cells draw 2.8 mW at partial
load, from 10.7 mW (run 16) and 12.0 mW (run 19): the slot input buffers
at the partition pins replace the chains of two to four repeaters that
repair had strung along each slot bit.

IR maps
-------

``make ir-maps`` draws both levels' maps from the voltage tables of runs
32 and 33 (``scripts/ir_map.py``, the worst drop in each pixel, blue at
none and red at the worst). The partition's worst points are the supply pins
of the corner turn's register files at y = 41 um, bank 0 first (0.87% of
VDD), then bank 7 (0.71%). The top's drop is worst in the east strip and
along the central channel towards it.

DRC of the top, unfinished
--------------------------

Run 33 was stopped with 363 of the deck's 757 windows done, at 5 windows a
minute beside the partition's run. Read from the finished windows' reports
(not a verdict; ``build/signoff/oht_top/drc/window*.lyrdb``):

- no M6.W.2 and no M4.S.2 marker, the two largest classes beyond the stock
  rules in run 22 (177 at the grid's tall M6 pieces, 92 at the VIA45 cuts
  beside SRAM pins inside the partition copies), which the stacks of run
  26 and the partition grid of run 25 removed;
- 6 V5.S.1-2-3 markers, at the partitions' edges near x = 685 um (y =
  190.30 and 199.52 um), 10 in run 22;
- in rules whose standing the check did not reach: M6.S.3 (36) and M6.S.4
  (30) at x = 889 and 928 um on the partitions' edges, NSELECT.W.1 and
  PSELECT.W.1 (38 each), V1.M2.EN.2 (28), V1.S.4 (26), LIG.SDT.S.8 (13),
  M2.A.1 (12), M5.W.5 (6), M2.S.2, M2.S.6, M3.A.1 and M6.W.5 (2 each),
  besides the AUX, spacing and gate rules with thousands of markers.

