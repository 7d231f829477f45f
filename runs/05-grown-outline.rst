05 Both levels on the grown outline
===================================

Commit f197049 (RTL of 37f5d59). The partition synthesized to 62,880 cells
and 17,527 flops and was placed on the 243.2 x 186.0 um core; the top was
placed against its abstract on the 1,032 x 390 um die.

.. image:: images/oht_part_place.png

Partition
---------

::

   cells 12187 um2, macros 8333 um2, utilization 45.4%
   planned utilization at place 45.3%, tolerance 3.0 points
   scan chain lengths: 2191 2191 2191 2191 2191 2191 2191 2190
   FLOORPLAN CHECK PASS

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
   * - func
     - -114.7
     - -22,872
   * - mbist
     - -19.3
     - -22.4
   * - shift
     - 0
     - 0

Every failing path in func starts at the ``bist_en`` input, which arrives
650 ps into the cycle and then passes a dozen gates to the enables of the
inferred clock gates and the read schedule's state::

   -114.7  bist_en -> clockgate$_1638/ENA  (ICGx1 setup 69 ps)
   -113.2  bist_en -> u_sdm.u_sched.state[1]

This is the same path as in run 02 (-46.4 ps then), now longer. A register
on ``bist_en`` at the partition edge removes it. It is an RTL change, asked
of the partition's owners; without it the partition misses the -55 ps goal
in func.

Top
---

.. image:: images/oht_top_place.png

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
   * - func
     - -642.1
     - -11,603
   * - mbist
     - -386.1
     - -10,288
   * - shift
     - 0
     - 0

::

   -642.1  u_bist_sync.stage2 -> u_part4 (bist_en)
   -386.1  u_core_reset.u_stage2 -> u_part4 (core_rst_n)

Both start at one register in the east strip and reach all eight partitions
within a cycle, the farthest 1,000 um away, while the partitions take 650 ps
of the cycle for these inputs. The scan port paths of the functional mode
are as in run 04. The fix is a stage of flops for each partition beside it,
or a bound that the constraints can prove for these level signals; both are
outside the layout.

Not checked: hold, routing, the floorplan check on the top.
