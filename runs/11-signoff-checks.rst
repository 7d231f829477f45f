11 Sign-off checks on the routed partition, and mutants
=======================================================

The routed partition of run 10 was given to the sign-off command for the
layout, timing and structure checks (``--only placement, macros, grid,
routing, antenna, clocks, slack, electrical, corners, parasitics, sdc,
constrained, exceptions, size, structure``), and the mutant check ran on
both levels' draws. The run was made at commit 2745552; its verdicts
decided the pending list of commit a629947.

Layout and timing
-----------------

The report's lines, with the pending rows of that time still in force::

   PASS  size         2 of 2 items passed
   OPEN  structure    5 of 6 items passed
           fail constant_output: 9 constant outputs not listed under [[allow]]
           (evt_data[7] to evt_data[15])
   FAIL  placement    4 of 5 items passed   (only the pending row)
   FAIL  grid         7 of 8 items passed   (only the pending row)
   FAIL  macros       15 of 16 items passed (only the pending row)
   FAIL  parasitics   3 of 4 items passed   (only the pending row)
   FAIL  corners      14 of 15 items passed (only the pending row)
   FAIL  routing      6 of 7 items passed   (only the pending row)
   FAIL  antenna      0 of 1 items passed   (only the pending row; the kit has no antenna rules)
   OPEN  slack        50 of 51 items passed
           fail hold/shift/SS: -0.000792 ns, bist_en to bist_en_q$_DFF_P_/D
   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 44 pins over; worst clockgate$_960/SE 0.4376 ns (at most 0.32)

Every "only the pending row" failure means the partition passes that check,
so those rows now name the top alone. The event value's bits 15 to 7 are
reserved and tied low, which the structure check now allows with that
reason. What remains on the partition is one hold endpoint in shift at SS
(0.8 ps, on the edge register of ``bist_en``, whose shift input bound is
0 ps) and slew on the clock gates' test-enable pins, where the flow's own
``scan_en`` tree is too weak. Both are for the next layout pass. The
checks clocks, sdc, constrained and exceptions had not finished when the
pending list was written, so their rows were left as they were.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - commit
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - oht_top, first
     - f68a6aa
     - 18
     - 9
   * - oht_top, bench with every feature on every partition
     - 797fbc8
     - 27
     - 15
   * - oht_part
     - 2745552
     - 22
     - passes

The first draw over the top found most survivors in partitions other than
the one a feature was tested on, so the bench now runs the trace, MSI,
defect, ECC and event scenarios on every partition. The partition's own
draw still leaves survivors in the SEC-DED decoder's column compare, the
SRAM wrapper's test-mode hold, the activity counter, the FAS search and
the trace state; they stand in ``signoff/pending`` until better tests
catch them. The mutant check's equivalence proofs ran out of memory on the
first top draw (yosys exited -9) while other jobs shared the machine, and
finished at about 14 GB on the second.
