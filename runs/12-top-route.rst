12 Top routed to GDS against the routed partition
==================================================

The top was taken from placement through the clock tree, global and
detailed routing, fill and the GDS merge, against the routed partition's
LEF, slow and fast views and GDS (partition 228.096 x 188.192 um). The die
follows the partition's LEF and is 962.982 x 389.952 um. The layout routes
without a marker, but it misses setup by 257 to 344 ps at SS and is not
passed by the sign-off command's slack and electrical checks.

The route picture, ``images/oht_top_route.png``, now shows run 19.

Reserved M6 tracks closed by the abstract
-----------------------------------------

The first global route, on the placed abstract of run 10, ended far from
closing. Its final congestion report read::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2         912912   385324      42.21%       6 /  0 / 114910
   M4         832038   392913      47.22%       5 /  0 / 108969
   M6         578973   332154      57.37%       6 /  0 / 114941

About 2,350 nets had to cross the last column (``u_part3`` and ``u_part7``)
into the east strip, where the router counted 1,361 tracks.
The overflow was horizontal, mostly in the central channel, and the
router's M6 resources were those of the channels alone: no M6 track over a
partition was counted. The abstract closes each pair of partition signal
tracks between two reserved tracks with one 0.096 um shape, and M6 asks for
0.072 um from a shape over 0.033 um wide, so each such shape also closed
the reserved tracks beside it. The top now gives the flow a copy of the
partition's LEF in which every closed track is a shape of its own, one wire
wide (``flow/oht_top/tracks.tcl``). M6 resources grew from 578,973 to
2,651,427 and the overflow fell from some 300,000 tracks to about 2,000.

Two smaller changes went with it. Each deframer bit now enters on the north
edge right above its own partition pin, where the lower row's bits used to
enter over the east half of the column and jogged up to 120 um west along
the central channel (339,083 to 315,429 tracks of overflow on their own).
Repair at global route is left out: with the routes over the partitions it
put 9,994 buffers on the long nets, which legalization could only place in
the channels, and the overflow rose from 1,871 to 182,050 tracks.

.. list-table::
   :header-rows: 1

   * - views
     - change
     - global route overflow (tracks)
     - router markers
   * - placed abstract, 245.376 um
     - none
     - 339,083
     - not routed
   * - placed abstract
     - bits above their pins
     - 315,429
     - not routed
   * - placed abstract
     - one-track M6 shapes
     - 1,871, then 182,050 after repair
     - not routed
   * - placed abstract
     - no repair at global route, 100 rounds
     - 1,582
     - 2 (Rect Only, VSS M7)
   * - routed, 228.096 um
     - the same
     - 2,288
     - 0

The last global route still leaves 2,288 tracks over, at the east end of
the central channel where the east-west buses enter the strip (114% at
914 um, 190 um). Detailed routing cleared them in 4 minutes.

Clock tree
----------

The tree builder reads each partition's insertion from its view
(``max_clock_tree_path``, 458 to 515 ps at SS) and clocks the top's own
flops that much after the partitions' pins.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - latency at SS (ps)
     - skew (ps)
   * - ``core_clk``
     - 1,240 (8 partitions)
     - 472.9 (partition pins) to 959.0
     - 486.0, of which about 480 is the partitions' own insertion
   * - ``ahb_hclk``
     - 157
     - 189.9 to 226.3
     - 36.4
   * - ``jtag_tck``
     - 192
     - 226.6 to 234.3
     - 7.7

The partitions' pins are not reached together: ``u_part1`` at 458.7 ps and
``u_part6`` at 592.0 ps. A tree built under a 40 ps skew limit kept that
spread and doubled the failing setup after the tree (TNS -33,314 to
-65,713 ps), so the limit was dropped. Hold repair after the tree
added 409 cells.

Results
-------

Extracted wires, each mode at SS and FF (``build/oht_top/final/timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - TNS SS (ps)
     - setup FF
     - hold SS
     - hold FF
   * - func
     - -344.1
     - -145,816
     - met
     - met
     - met
   * - shift
     - met
     - 0
     - met
     - -642.5 (one endpoint)
     - -428.1 (one endpoint)
   * - mbist
     - -344.1
     - -145,816
     - met
     - met
     - met

Setup fails on three groups of paths::

   -344.1  u_part6 -> u_evt_merge.g_input[6].u_buffer.entry1[14]/D
           evt_valid at 1,221 ps, AO32x1 slew 598 ps, capture clock 849 ps
   -250.6  slot1_mfas[2] -> u_part1   (reference 1,000.8 ps, pin 458.7 ps)
   -135.3  u_part0/bist_fail[4] -> u_tap.result_shift[4]   (max delay 1,111)

- The event input buffers, left free for the placer, stand near the strip
  and not beside their partitions (``u_part6``'s at x = 911 um, 235 um east
  of its pins), their write logic stands in the strip, and their flops are
  clocked at about 850 ps, some 220 ps before the partitions' own registers
  (pin plus insertion). The valid and data run out to the strip and back
  through weak cells (598 ps of slew on one AO32x1).
- The slot inputs' budget counts from the mean arrival at the top's
  registers, 1,000 ps, about 60 ps after the partitions' own, and the route
  from the north edge takes 250 to 300 ps where the partition's budget
  leaves the top 120 ps.
- The partitions' ``bist_fail`` and ``bist_done`` carry their 480 ps of
  insertion in the view's clock-to-output, which ``-ignore_clock_latency``
  cannot remove, and cross the die on up to five repeaters.

Repair on the extracted wires, with rerouting between rounds, was tried
for setup, hold and limits. Its first round added 1,401 buffers for slew and
took setup to -582 ps, and the later rounds undid and redid the same work,
so the run was stopped.

In shift the three clocks run in phase, and the functional crossings
between them end at D inputs that the scan flops' timing does not
deselect. With the core tree about 0.75 ns later than the other two, hold
failed there by up to 745 ps at SS (TNS -40,163 ps). The shift constraints
now leave the hold of those D inputs unchecked between clocks, with the
reason beside them, and one endpoint is left::

   -642.5  u_tap.result_shift[52] -> scan_out[67]   (shift, SS)

Chain 67 ends on the TAP's flops, on ``jtag_tck`` at about 230 ps, while
its output delay counts from the mean arrival of ``core_clk``, about
1,000 ps. The inputs' hold in shift (0 ps after the clock, against 50 ps in
func) is repaired in the tree stage.

The routed layout holds 101,224 instances, 23,545 of them standard cells
(2,154 um2); with the partitions the design area is 345,561 um2, 93.5% of
the core. Read back in KLayout, the merged GDS holds eight instances of
``oht_part`` at the placed origins (the lower row mirrored), each with the
partition's 1,147,201 cell and via instances. Only the register file and
SRAM cells are empty, as in the partition's own GDS.

Sign-off checks
---------------

The sign-off command then judged the layout (``--only placement, macros,
grid, routing, corners, parasitics, slack, electrical, clocks,
structure``)::

   FAIL  placement    4 of 5 items passed   (only the pending row)
   FAIL  grid         7 of 8 items passed   (only the pending row)
   FAIL  macros       7 of 8 items passed   (only the pending row)
   FAIL  routing      6 of 7 items passed   (only the pending row)
   FAIL  parasitics   3 of 4 items passed   (only the pending row)
   FAIL  corners      14 of 15 items passed (only the pending row)
   OPEN  structure    6 of 7 items passed
           fail latch: 2 latches not listed under [[allow]]: scan_lockup_0, scan_lockup_1
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 229 pins over; worst
           u_evt_merge.g_input[6].u_buffer.entry1[14]/D 0.5359 ns (at most 0.32)
   OPEN  slack        53 of 63 items passed
           fail setup/func/SS: -0.25734 ns, slot4_data[100] to u_part4/slot_data[100];
           1354 of 5115 endpoints miss, by 94.06 ns in all
           fail hold/func/FF: -0.00041 ns, u_evt_merge.entry[2][12]/QN to
           u_evt_merge.entry[1][14]/SI
           fail output_hold/shift/SS: -0.50609 ns, u_tap.result_shift[52]/QN to scan_out[67]
   FAIL  clocks       33 of 34 items passed (only the pending row)

So placement, the grid, the partitions as macros, routing, parasitics,
corners and the clock trees pass on this layout, and their pending rows can
go. Sign-off reads
the slot inputs as the worst paths (-257 ps) and the ``bist_fail``
crossings at -60 ps. The event buffer paths that the flow's own timing
reads at -344 ps pass there, with the flow's and sign-off's extractions
apart by that much on those long, weakly driven nets.

Not checked
-----------

Flat timing, power, IR at the bumps, antennas, DRC and LVS were not run on
this layout. The M7 straps stand on a 10 um pitch from the core's edge,
not from each partition's origin as the partition's IR feed points assume.
