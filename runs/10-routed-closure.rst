10 Partition routed with setup met at both corners
==================================================

Commit 13860b8 moves the slot input registers ahead of the root clock gate,
which now opens from their valid flag, and d42197f keeps the clock
inverters out of repair. The partition synthesized to 62,120 cells and
17,610 flops and was taken to GDS; the top was placed against its new
abstract.

.. image:: images/oht_part_route.png

Scan chain lost behind a clock inverter
---------------------------------------

The first pass on 13860b8 met timing everywhere but failed the floorplan
check at placement and after routing::

   FAIL scan chain 3: a break at net _001405_ after 1864 flops

Chain 3 leaves the registered reset ``rst``, whose output carries the
synchronous reset of the whole partition. Placement put the chain's next
scan input four levels down the reset's buffer tree, and repair sized one
of those inverters into a CKINVDCx20, a cell that the check does not take
for a repeater. The flow's repairs now leave the CKINVDC cells alone, and
the check passes again with eight chains of 2,201 or 2,202 flops.

Results
-------

Placed, the partition meets func and mbist with 35.7 ps to spare and the
top with 36.1 ps; both meet shift. After the tree (latency 457 to 504 ps,
skew 48 ps, 40 ps of slew at the registers), 12,326 hold cells after the
tree and 1,154 after global routing, 31 gcell edges over capacity and no
marker after detailed routing, the extracted timing reads:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - +5.4
     - +148.6
     - +23.8
     - +8.8
   * - shift
     - met
     - met
     - -0.2 (one endpoint)
     - +2.0
   * - mbist
     - +5.4
     - +148.6
     - +23.8
     - +8.8

The one miss is ``bist_en`` into its edge register in shift, where the
input may change 0 ps after the clock and that register's clock comes
60 ps after the reference register's::

   -0.2  bist_en -> bist_en_q/D   (shift, SS; clock at 472.0, reference 412.0)

Hold was repaired with 20 ps in hand on estimated wires, and the extracted
wires took that away on this path. The routed cells take 13,532 um2, a
utilization of 48.3% against the planned 52%.

Not checked on this layout: sign-off's own timing, power, IR, DRC and LVS.
Its placement, macro, grid, routing and clock checks passed on run 08's
layout, with nothing to report but the pending rows that they make
obsolete.
