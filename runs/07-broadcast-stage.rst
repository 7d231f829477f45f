07 Broadcast stage and repair at placement
==========================================

Commits ba5bac0 to 6b6a51e on the partition RTL of abf54f0. The partition
synthesized to 62,106 cells and 17,608 flops, and was placed at 45.2% on the
unchanged 243.2 x 186.0 um core (floorplan check passes, eight chains of
2,201 flops). The top was placed against the abstract of that placement
before the partition's repair below, which moved no port timing that the top
reads by more than a few picoseconds.

.. image:: images/oht_part_place.png

Top
---

.. image:: images/oht_top_place.png

Run 05 missed by 642 ps on the two broadcasts. ``bist_en`` and the
synchronized core reset went from one register in the east strip to all
eight partitions within the cycle, and the partition's own budget left the
top 565 ps of route for up to 1,000 um.

A flop for each signal now stands in front of each partition's pin, in a
region 6 x 3 um in the central channel. With only that change the top
missed by 954 ps::

   -954.2  part_bist_en[4] -> u_part4 (bist_en)
   -297.8  u_evt_merge.g_input[0].u_buffer.in_ready -> u_part0 (evt_ready)

Both paths left a flop beside the partition, went to an inverter in the east
strip and came back. Synthesis gives the inverter behind a flop's QN no name
of the flop, so the strip's group had taken it. The floorplan now walks the
netlist and leaves out of the strip every gate whose inputs and loads are
all partitions or cells beside them (610 cells), and puts the inverter
behind each stage flop into that flop's region.

The long legs were then repeated with BUFx3 at slew limits, about 125 ps per
repeater. Repair at the top now uses BUFx8 and stronger, and a timing repair
follows the slew repair. Afterwards the legs read::

   part_reset_n[0]/D   774.7 ps of 1,032.8   slack 258.1
   part_bist_en[0]/D   702.0 ps of 1,032.6   slack 330.6
   u_part2/bist_en     166.9 ps of   479.1   slack 312.2

Partition
---------

Before repair the partition missed in func on the ``bist_en`` input
(-172.0 ps, a dozen gates to the clock gate enables) and in mbist on the
channel reorder (-64.4 ps), where slew repair had left the select of a
128-bit rotator as five pairs of inverters. A timing repair after slew
repair (16 s) rebuilt those trees::

   -62.9  bist_en -> clockgate$_1626/ENA  (ICGx1 setup 52.7 ps)

With the fast corner's libraries loaded as well, for the repairs after the
clock tree (commit 6b6a51e), placement came out differently and the same
path read -26.2 ps. The input still arrives 650 ps into the cycle and
passes twelve gates, so the margin is a matter of placement. Only a
register on ``bist_en`` at the partition edge removes the path.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - run 05 WNS / TNS (ps)
     - run 07 WNS / TNS (ps)
   * - oht_part
     - func
     - -114.7 / -22,872
     - -26.2 / -384
   * - oht_part
     - mbist
     - -19.3 / -22
     - met
   * - oht_part
     - shift
     - met
     - met
   * - oht_top
     - func
     - -642.1 / -11,603
     - met
   * - oht_top
     - mbist
     - -386.1 / -10,288
     - met
   * - oht_top
     - shift
     - met
     - met

Both levels are timed at SS with estimated wires and ideal clocks. The top
reads the partition as its placed abstract, so the partition's own
``bist_en`` miss shows only in the partition's figures.

Not checked: hold, which waits for the clock tree, and the floorplan check
on the top.
