04 Event input buffers, and the partition outgrown
==================================================

Commit 586b8de, with newer RTL again: the partition synthesized to 62,880
cells and 17,527 flops (the channel reorder gained a 16-entry output ring).

Top
---

The event merger's input buffers now stand outside the east strip's group,
and the placer puts each beside its partition. The ready path that missed by
148 ps in run 03 is gone. What is left in func:

::

   -439.6  scan_in[0] -> u_part0
    -57.9  core_rst_n -> u_part4

The scan ports are timed at the core clock in the functional mode, where
the chains are idle; the figure moves from run to run with the place of the
port buffers. The reset path is the assertion of ``core_rst_n`` through the
asynchronous clear of the reset synchronizer, which the constraints bound by
``set_max_delay 1111`` from the port to every endpoint. Both are for the
constraints; no layout change is made for them.

Partition
---------

The floorplan check failed on the grown partition::

   cells 12151 um2, macros 8333 um2, utilization 49.1%
   planned utilization at place 45.6%, tolerance 3.0 points
   FAIL utilization 49.1% is more than 3.0 points from the planned 45.6%

Solving for the core that puts these placed cells at the planned share
gives 45,230 um2, so the core grows from 224.2 to 243.2 um wide at the same
height, and the top's die from 956 to 1,032 um wide (run 05).

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - top func WNS (ps), scan ports included
     - -179.1
     - -439.6
   * - top func WNS (ps), scan ports left out
     - -147.9
     - -57.9
   * - partition utilization at placement
     - 47.0% (smaller RTL)
     - 49.1%

Not run: the partition's placed timing in this run, which run 05 repeats on
the new outline.
