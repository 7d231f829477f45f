02 First synthesis and placement of both levels
===============================================

Commit 275dcd5 was the first at which the partition's RTL elaborated with
every unit. Both levels were synthesized and placed at full size, the top
against the abstract of this placed partition.

Synthesis
---------

::

   [FLOW-040] 58685 cells, 16300 of them registers, area 17833.2; the clock
   of 1111 ps is met with 2 ps to spare, by an estimate of the layout

The partition holds 9,500 um2 of standard cells against the 4,500 um2 that
the plan estimated, and 58,700 cells against 25,000 (the locked limit is
50,000). Of the 16,300 flops, the slot demultiplexer holds 6,900 (its read
schedule 3,200 and the flag arrays 2,600), the channel reorder 2,400, the
trace unit 2,200, the multiframe unit 1,300 and the context pipeline 1,300.
SLVT cells are 2% of the netlist and 3.4% after placement. The top's own
logic is 4,480 cells with 1,542 flops, against an estimate of 12,000 cells.

The outline was grown to a 224.2 x 186.0 um core for it (``floorplan.rst``
beside the flow scripts).

Partition placement
-------------------

Design area 19,734 um2, 47% utilization against the 45.6% expected at
placement; global placement ended at an overflow of 0.099. Eight chains of
2,037 and 2,038 flops, and 1,365 buffers in the ``scan_en`` tree for 19,206
sinks. The flow's checks passed, and the globally placed netlist was proved
equal to the RTL with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
   * - func
     - -46.4
     - -3,494
   * - mbist
     - -3.0
     - -3.0
   * - shift
     - 0
     - 0

Every path over 25 ps starts at the ``bist_en`` input, which has 650 ps of
its 1,111 ps used outside and then fans out to the read schedule's state and
to most branch clock gates::

   -46.4  bist_en -> u_sdm.u_sched.state[0]
   -28.0  bist_en -> clockgate$_2076 (ENA)

A register on ``bist_en`` at the partition edge, as the other partition
inputs have, removes this; it is an RTL change.

Top placement
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
   * - func
     - -775.1
     - -23,205
   * - mbist
     - -775.1
     - -22,681
   * - shift
     - 0
     - 0

::

   -775.1  scan_in[0] -> u_part0 (func mode)
   -438.3  u_part0 -> scan_out[0] (func mode)
   -303.0  slot0_valid -> u_part0
   -243.2  u_bist_sync.stage2 -> u_part0
   -175.7  core_rst_n -> u_part0

The scan ports are timed at the core clock in the functional mode, where
the chains are idle. The other misses are long buses. The placed estimate
took every signal wire at the platform's average of 32 ohm/um, while the
top routes these buses on M6 and M7 at 12 to 13 ohm/um, so the next run
estimates the top's wires from those two layers (run 03).

Not checked: hold (no clock tree yet), routing, the floorplan check on the
top.
