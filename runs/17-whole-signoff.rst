17 Whole sign-off runs of both levels
=====================================

``signoff run`` judged the partition of run 15 and the top of run 16, one
run a level, from commit a2bce5d (the partition at ``signoff/oht_part.toml``
in full; the top without ``mutants``, which CI runs on every landing and
which passed at 27 of 30 and 16 of 20 on the bench's branch). Two earlier
attempts at the partition were ended by the machine running out of memory
with both levels' runs side by side, so the partition's run shares the
machine only with the top's, and the top's run yields to it.

The top's layout in this run is run 16's. Its grid had M5 straps on a
5.4 um pitch under M7 straps on a 10 um pitch, both running north-south,
and the top has no M6 of its own, so the channels and the east strip
reached the M7 straps only where the two happened to meet. Commit a2bce5d
puts each M5 strap under an M7 strap of its net; the top built with it
(run 17's layout, ``build/oht_top``) is not yet judged by sign-off. Its
flow timing on extracted wires reads setup -607.6 ps at SS (TNS
-189,058 ps) and hold -41.4 ps at FF.

Verdicts
--------

Neither run finished before the session's end, so neither has a verdict.
Each check's result as it reported, in its run (a "fail" whose only failed
item was a stale pending row is counted as passed, and the row is gone):

.. list-table::
   :header-rows: 1

   * - check
     - ``oht_part`` (run 15)
     - ``oht_top`` (run 16)
   * - lock, size, design, structure, placement, equiv, lvs, crossings
     - pass
     - pass
   * - grid, macros, routing, parasitics, corners, coverage, bench, rtl,
       power, clocks, sdc
     - not reported (grid passed on run 14's layout, timing on run 12's)
     - pass
   * - slack
     - not reported
     - open: setup -322.7 ps at SS, -178.8 at TT, -86.4 at FF; recovery
       -66.1 ps
   * - electrical
     - not reported
     - open: 542 pins over the slew limit at SS, 222 at TT, 111 at FF
   * - ir
     - not reported
     - open: 144.4% VDD, 114.3% VSS
   * - constrained, exceptions
     - not reported
     - open: one unbounded scan crossing; three unmatched false paths
   * - gatesim
     - not reported
     - pass
   * - drc, mutants, record, levels
     - not reported
     - not reported


Excerpts
--------

The top's slack, from its run::

   OPEN  slack        55 of 63 items passed
     fail setup/func/SS: -0.3227 ns (at least 0), u_core_reset.u_stage2.g_clear.u_flop/QN
          to part_reset_n[0]$_DFF_P_/D; 1417 of 5115 endpoints miss, by 122.9 ns in all
     fail recovery/func/SS: -0.066062 ns (at least 0), core_rst_n to
          u_core_reset.u_stage2.g_clear.u_flop/RESETN; 2 of 12 endpoints miss
     fail setup/func/FF: -0.086445 ns (at least 0); 4 of 5115 endpoints miss

   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 144.44 % (at most 1.6), 1.01e+03 mV at rebuffer10910 (237.492, 386.91)
     fail drop/VSS: 114.26 % (at most 1.6), 800 mV at rebuffer7206 (705.132, 387.18)

   OPEN  constrained  24 of 26 items passed
     fail crossings/func: core_clk to ahb_hclk: no bound on the paths to
          u_ahb_slave.addr_word[2]$_DFFE_PP_/SI

   PASS  clocks       33 of 33 items passed
   PASS  power        (its only failed item was a stale pending row)

The partition's, as far as it went::

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
         cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed


Project checks
--------------

On the final netlists (partition of run 15, top of run 16):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-xreset``
     - no control output unknown after reset, as RTL, synthesis and
       final netlists
   * - ``check-scan``
     - 68 chains, longest 2,202 flops, 24,765 output bits checked; the
       top's 1,567 scan flops all on chains
   * - ``check-mbist``
     - every macro passes, and each of 3 injected faults shows in its own
       result bit alone
   * - ``check-ratios``
     - 99.3% of flops behind clock gates, SLVT 2.7% of cells, partition
       utilization 51.8%
   * - ``check-clock``
     - partition 504 ps insertion, 49 ps spread; top ``core_clk`` 1,197 ps
       at its own flops, 618 ps spread between the partitions' pins and the
       top's flops; ``ahb_hclk`` 203 and 35 ps; ``jtag_tck`` 193 and 9.5 ps
   * - ``check-flat``
     - func and mbist: setup -386.1 ps at SS (TNS -251 ns), -128.9 ps at FF;
       hold -4.3 ps at FF on a scan path from a partition into the top's
       event buffer; shift meets setup, hold -4.3 ps at FF
   * - ``check-power``
     - idle 3.7%, partial 41.7% of full load (limit 40%), no SRAM access in the
       idle window; partitions 2.3, 37.2 and 107.7 mW, the top's own cells
       1.9, 10.7 and 7.1 mW

IR maps
-------

The top's maps are drawn by ``scripts/ir_map.py`` from the run's voltage
tables, the worst drop in each pixel, blue at none and red at the worst.
They showed the upper row's channels cut off from the M7 straps, fed only
along their rails from the central channel. The files in ``images/`` now
show run 24's grid.

The partition's maps wait for its IR check, which did not report. A
narrower partition run (timing, electrical, clocks, IR, power and DRC) was
started when the whole run was stopped, and had reported nothing when it
was stopped in turn.

DRC
---

The top's deck had finished 77 windows when its run was stopped. Read from
their reports (not a verdict), the markers beyond the rules that stock
blocks break are V6.S.1-2-3 (11,055, at the grid's via stacks from M5 to
M7, whose connection has no cut pitch of its own), V0.AUX.1-2 (202) and
GCUT.AUX.1 (120).

