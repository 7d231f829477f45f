25 Partition grid: M4 spacing at the SRAM pins and IR drop
==========================================================

The partition was taken to GDS and views twice from the synthesis of run
15, once with the flow as it stood and once with the two grid changes
below (commits bba14e2 and 39119e7). Both changes are in ``pdn.tcl`` and ``grid.tcl`` alone.

M4.S.2 inside the partition
---------------------------

The top's sign-off DRC of run 22 found M4.S.2 at the same places in every
partition copy, where the partition's own sampled windows had not looked.
The flow's KLayout deck, cut down to its M4 rules, ran on the whole
partition GDS and gave 96 M4.S.2 edges, in 48 pairs, all on the pin edge
of two mirrored SRAMs whose pin edge lies under an M5 strap: 33 at trace
SRAM 0 (x = 17.77 to 17.81 um) and 15 at context SRAM 0 (x = 103.98 to
104.02 um).
At each, the M4 of a VIA45 ends 0.037 um from the router's wire on a
signal pin::

   40/0 oht_part   (17.808,104.304;19.704,104.328)   router wire on the pin
   40/0 VIA_VIA45  (17.725,104.292;17.771,104.316)   M4 of the supply via
   50/0 oht_part   (17.712,1.327;17.832,186.528)     VSS M5 strap

The SRAM abstracts start their M4 supply strips 0.048 um in from the pin
edge, level with some signal pins. The grid generator joins every M5 strap
to every strip it crosses, so the strap that lies over the pin edge got a
via at each strip end, and M4 needs 0.040 um end to end. The router cannot
move a wire that starts on a fixed pin, and its own check reported nothing
there.

``grid.tcl`` now removes every supply via whose M4 comes within 0.040 um
of a macro's signal pin that it overlaps in y. It removed 48 vias, one
at each marker. Each of those strips keeps the vias of its other straps.

.. list-table::
   :header-rows: 1

   * - M4 rules of the deck, whole die
     - before
     - after
   * - M4.S.2
     - 96
     - 0
   * - M4.S.3, M4.S.4, M4.S.5 (stock)
     - 254, 52, 5,502
     - 211, 101, 6,112
   * - other M4 rules
     - 0
     - 0

Where the drop builds up
------------------------

The flow's drop analysis (``analyze_power_grid`` with the sign-off feed
points as voltage sources, at TT and 0.7 V, vectorless activity, the SRAMs
at their mean power of the sign-off configuration) reads 0.96% on both
nets where sign-off read 2.24% and 2.45%. It counts 48.8 mW where sign-off's
workload gives 67.6 mW, and it gives the register files about a quarter
of sign-off's drop, so its figures serve only to compare grids. Its worst
points sit at single adder cells that the vectorless activity puts at up
to 52 uW, and the register files come next. The grid was rebuilt on the
routed layout of run 15 for each choice, and analysed:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD / VSS (mV)
     - worst register file VDD / VSS (mV)
   * - as run 15: M5 every 5.4 um, M6 pairs every 1.92 um, one V5 cut
     - 6.71 / 6.73
     - 4.00 / 3.96
   * - two V5 cuts at each M5 to M6 crossing
     - 6.34 / 6.33
     - 3.58 / 3.56
   * - M6 pairs every 0.96 um
     - 5.73 / 5.91
     - 2.44 / 2.44
   * - M5 every 2.7 um
     - 5.08 / 4.99
     - 2.04 / 1.63
   * - M5 every 1.8 um
     - 4.26 / 4.15
     - 1.48 / 1.58
   * - M5 every 2.7 um and M6 pairs every 0.96 um
     - 4.34 / 4.08
     - 1.25 / 0.99
   * - the same with two V5 cuts
     - 4.23 / 3.95
     - 1.16 / 0.91

With the whole length of every M6 strap as a source, as the flow's final
report feeds it, run 15 still read 0.92% and 0.85% at SS, so most of the
drop builds up below M6. A 64x64 register file is 8.36 um wide and lay
under one or two M5 straps of each net, so its current came through few
VIA45 and VIA56 cuts. Three straps of each net halve its drop.
Doubling the M6 straps halves the current along each strap and doubles
the top's feed points. A second V5 cut gains little and doubles the cuts.

Change
------

- M5 straps every 2.7 um, from 5.4 um (``pdn.tcl``).
- One-track M6 strap pairs every 0.96 um, from 1.92 um, still on tracks
  3k + 1 and 3k + 2 (``grid.tcl``). The reserved tracks 3k are untouched
  (981 blockages), and the straps take 4 of every 20 unreserved tracks.
- Feed points regenerated: 4,439 a net, from 2,231.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15's grid
     - new grid
   * - flow drop analysis at the feed points, VDD / VSS
     - 0.96% / 0.96% (6.71 / 6.73 mV)
     - 0.61% / 0.50% (4.25 / 3.50 mV)
   * - worst register file, VDD / VSS
     - 4.00 / 3.96 mV
     - 1.25 / 0.99 mV
   * - flow final report (sources on the whole M6 straps, SS)
     - 0.92% / 0.85%
     - 0.60% / 0.51%
   * - global routing overflow
     - 208 tracks (M2 39, M4 85, M6 83)
     - 324 tracks (M2 66, M4 167, M6 89)
   * - router markers after detailed routing
     - 0
     - 0
   * - setup at SS, func (extracted)
     - +5.7 ps (flow final report)
     - +6.7 ps (+4.1 ps in the final report)
   * - hold at FF, func
     -
     - +14.1 ps
   * - shift and mbist at SS and FF
     -
     - met
   * - design area
     - 21,788 um2 (52%)
     - 21,825 um2 (52%)

The overflow at global routing grew by half, mostly on M4 and M2, the
layers that the added straps' via stacks to the rails pass through.
Detailed routing still ends with no marker.

Sign-off
--------

``signoff run signoff/oht_part.toml --only drc -j 4`` passes on the new
layout::

   PASS  drc          3 of 3 items passed, 2125 s
     note: the deck ran on 88 of the die's 437 windows; --seed draws others
     note: 66517 markers lie in 11 rules that stock blocks break too, and are not judged

It ran on its default draw of 88 windows. None of them covers the pin
edge of trace SRAM 0 or context SRAM 0, so for M4.S.2 there the whole-die
run of the deck's M4 rules above is the evidence. The stock markers rose
from run 22's 44,569 to 66,517, the most in V4.M5.AUX.2 (22,436) and
V5.M6.AUX.2 (15,750). The deck's V4, M5, V5 and M6 rules, run on the whole
die, give markers only in stock rules (M5.S.5 1,366, V4.M5.AUX.2 125,
V5.M6.AUX.2 1).

Sign-off's IR check was not run, because it takes over two hours on the
partition. The drop of 0.61% and 0.50% is the flow's figure. Scaled by the
ratio of the two analyses at the register files in run 22 (3.9 on VDD, 4.4
on VSS), sign-off would read about 0.70% and 0.62% there. This is an
estimate only, and it holds only if the worst point stays at the register
files. The top was not rebuilt on the new abstract, so its M4.S.2 markers
and its drop with twice the V6 feeds are not yet judged.
