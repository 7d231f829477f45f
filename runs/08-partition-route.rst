08 Partition clock tree, routing and GDS
========================================

The partition of run 07 was taken on through the clock tree, global and
detailed routing, fill and the GDS merge, in three passes. Repair after the
tree works at the slow and fast corners at once, reads the constraints
again once the tree exists, so that port budgets count from the mean clock
arrival, and keeps 20 ps of hold in hand.

.. image:: images/oht_part_route.png

First pass: markers at the register files
-----------------------------------------

The tree came out with 452 to 486 ps of latency, 34 ps of skew and 39 ps of
slew at the registers. Repair added 12,392 hold cells after the tree and
1,249 after global routing. The detailed router stopped after seven rounds::

   [WARNING DRT-9910] 1209 violations are left after 7 rounds
   Violations left: 627 Metal Spacing on M4, 155 Lef58EolKeepOut on M4,
   154 Short on M4, 108 Lef58SpacingEndOfLine on M4, 58 Corner Spacing on M4,
   58 Lef58EolKeepOut on M5, 29 Lef58SpacingEndOfLine on M5, 7 Short on M6.

All but nine sat on the pin columns of the three context SRAMs (229 nets).
The register files' abstracts close M4 only from 0.1 um in from the pin
edge, while their supply strips start 0.048 um in. The router used the gap
between pins and obstruction for pin access and min-area patches, and every
wire there broke the 0.072 um spacing to wide metal. The other nine were
8 nm gaps between the M1 to M3 obstructions of neighbouring bank pairs. The
final report refused to extract the shorts (``RCX-0577``).

The fix closes M4 over the gap in the design's copy of the two register
file abstracts, as the 256x128 abstract already is, sets the bank pairs
0.1 um apart and the stacked context SRAMs 0.192 um apart. The same route
on the old global routes then left 12 markers, and the full pass left none.

Second pass: hold in shift
--------------------------

With a clean route the timing per mode and corner showed hold misses in
shift only, at input registers::

   -20.4  ring_in_data[22] -> u_ring_node.in_data[22]   (shift, SS)
   -19.9  slot_data[121]   -> u_slot_in.in_data[121]    (shift, SS)

Shift lets the data inputs change 0 ps after the clock, func 50 ps, and
hold was repaired in func only. Hold repair now takes the 0 ps bound for
those inputs.

Third pass
----------

Tree latency 403 to 448 ps, skew 45 ps, slew 40 ps at the registers;
12,780 and 1,313 hold cells; 34 gcell edges over capacity after global
routing (23% of the tracks used); no marker after detailed routing. The
routed cells take 13,601 um2 and the utilization is 48.5%, against the
planned 52%: the tree, hold cells and repair grew the placed cells by 12%,
where the outline allowed 25%. At 52% these cells and the macros need a core
of 42,180 um2, 226.7 um wide at the present height, which the floorplan
check flags (48.5% is 3.5 points off).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS WNS / TNS (ps)
     - setup FF
     - hold SS
     - hold FF
   * - func
     - -163.1 / -21,768
     - met
     - met
     - met
   * - shift
     - met
     - met
     - met (-22.7 in the second pass)
     - met (-8.9)
   * - mbist
     - -96.6 / -2,649
     - met
     - met
     - met

Of the 389 failing endpoints in func at SS, 346 start at an input:
``bist_en`` (324) and ``core_rst_n`` (22). Both feed clock gate enables, the
root gate's among them. Their 650 ps budget counts from the mean clock
arrival at the registers (about 430 ps), while the root gate is clocked
25 ps after the clock pin::

   -154.8  bist_en -> u_root_gate.u_icg/ENA
           input at 1,071.9 ps (650 after the reference register's clock),
           required at 1,028.5 ps (root gate clock 1,132.0, setup 68.5)

The partition-edge registers for both inputs remove these paths. The other
43 endpoints are register paths, worst -61.6 ps, most in the corner-turn
read schedule and the context update. In mbist the worst are ``part_id``
to the clock gates of the ring node (-89.9), a tied input that the
constraints time with a 650 ps budget, and the context update (-102.6 in
the second pass).

Not checked here: sign-off's own timing, power, IR and DRC and LVS runs on
this layout, and the top, which still reads the placed views.
