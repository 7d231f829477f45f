01 Partition grid bring-up
==========================

The first floorplan of the partition (then 183.2 x 158.6 um) ran with a
bring-up netlist of the partition's ports, SRAM wrappers and a few thousand
flops, before the partition's RTL elaborated. It decided how the grid and
the scan enables are built.

Failure
-------

The stock grid generator drew the one-track M6 straps and then removed all
of them::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (1.3200, 1.2640) - (1.4400, 1.2960) on VSS
   [WARNING PDN-0200] Removing floating shape: VSS (1.0800, 56.9440) - (182.0880, 56.9760) on M6
   [ERROR PSM-0025] VDD does not contain any terminals

Its failed-via report gave ``Build - core - M5 -> M6`` for all 5,576
crossings. Naming the technology via (``-fixed_vias VIA56``) and narrowing
the M5 straps to one track changed nothing, and with the blockages on the
reserved M6 tracks already in place it drew no M6 strap at all. The
generator wants each via inside the crossing, and a 0.032 um strap leaves no
room for the via's M5 enclosure.

Fix
---

``grid.tcl`` now draws the M6 straps itself after the generator has built
the rails and M5 straps, puts one VIA56 cut at every crossing with an M5
strap of the same net, makes the straps the supply pins, and only then
blocks the reserved tracks::

   [INFO FLW-0916] M6 straps: 82 VDD and 82 VSS, 5277 vias.
   [INFO FLW-0902] Reserved 827 M6 tracks for the top.
   [INFO PSM-0040] All shapes on net VDD are connected.

Scan enables
------------

The same run showed that the 198 clock gates that synthesis inferred had
their test enable tied low, so in shift their flops would see no clock. The
scan swap now moves them to ``scan_en``, and the ``scan_en`` tree collects
all 1,836 sinks (1,611 flops and 225 gates) under one port buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M6 straps
     - 0
     - 164
   * - M5 to M6 vias
     - 0
     - 5,277
   * - clock gates on ``scan_en``
     - 27 of 225
     - 225 of 225

Not checked here: timing, which meant nothing on this netlist.
