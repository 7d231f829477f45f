14 Partition narrowed to 52% routed utilization
==================================================

Run 10 routed the partition at 48.3% of a 243.216 um wide core, left one
shift hold endpoint 0.8 ps short at SS (``bist_en`` into its edge register)
and 44 clock-gate SE pins of the ``scan_en`` tree at 0.438 ns against the
0.32 ns limit. Runs 12 to 14 took the same netlist (commit 861cd03 and the
two before it) from the floorplan to GDS again.

Outline
-------

The core was narrowed at the same height to 225.936 um, the width at which
run 10's routed area gives 52%. The macro bands, pins and grid follow the
core edges, so only ``DIE_AREA`` and ``CORE_AREA`` changed.

scan_en tree
------------

The functional mode holds ``scan_en`` constant, so repair never looks at
its slew. Run 12 cut the groups to 16 sinks on a BUFx4, which split the tree
one level further, into 5,461 buffers for groups of about five. Run 13 and
14 use groups of at most 24 on a BUFx4 (1,365 buffers), and sign-off's
``electrical`` check passes.

Hold
----

The data inputs are now repaired against a change 20 ps before the clock.
Run 13 also freed the HB delay cells for the whole flow. Hold repair then
needed fewer cells, but the port buffers and setup repair took them too::

   part_id[0] (in)
   input3406/Y (BUFx6f_ASAP7_75t_SL)        22.3
   rebuffer9665/Y (HB1xp67_ASAP7_75t_R)    205.8
   ...
   -251.6   slack (VIOLATED)

Run 14 frees them for the hold repair after the tree alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - hold cells
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - scan_en buffers
   * - 10
     - 48.3%
     - 12,326
     - +5.4
     - -0.8 (shift)
     - +8.8
     - 1,365 (BUFx2 leaves)
   * - 12
     - 52.7%
     - 12,665
     - +22.2
     - +21.7
     - +14.1
     - 5,461
   * - 13
     - 51.4%
     - 10,489
     - +13.4
     - +14.1
     - -1.3 (``scan_in``)
     - 1,365
   * - 14
     - 51.6%
     - 10,836 + 1,387 after routing
     - +17.3
     - +38.7
     - +17.3
     - 1,365

Run 14 has 82 gcell edges over capacity after global routing and no
marker after detailed routing. Its tree has 440 to 487 ps of latency and
47 ps of skew. The figures are the flow's own timing on extracted wires
(``build/oht_part/final/timing.txt``); run 12's ``slack`` and
``electrical`` passed in sign-off.
