26 to 31 Top: clock pins, grid stacks, the event relay and repair on routed wires
================================================================================

Runs 26 to 31 took the top from run 24's flow to the layout that the whole
sign-off of run 33 judges. Each ran the top from synthesis to GDS, or was
stopped at global routing, against the partition's views of run 25 (run
26: of run 15), on four threads. Times are at SS; "flow" is the flow's own
timing on its extracted wires, "sign-off" is ``signoff run --only
slack,electrical`` on the same layout.

Run 26: the partitions' clock pins and the grid stacks
-------------------------------------------------------

Run 26 added the chains of clock buffers in front of each partition's
clock pin (``flow/oht_top/cts.tcl``), the M5-to-M7 stacks and the M7 straps
drawn on to the core edges (``flow/oht_top/stacks.tcl``), on the partition
of run 15. Its tree was not committed before the machine that held it was
replaced, so it is marked lost; what it taught stands in the commits that
followed (c811147, 19ba374, 8131965).

- Flow: setup -310.2 ps, hold met in func, global-route overflow 1,465
  tracks (2,140 in run 24), 593 pins over the slew limit (993).
- Sign-off: setup -323 ps, the worst path ``slot0_data[108]`` into
  ``u_part0``, whose clock pin then sat 0.445 ns early against a reference
  register at 1.132 ns; -114.5 ps at TT; hold -22 ps at FF in func
  (``part_bist_en[1]`` to ``part_reset_n[2]``/SI); in shift, 55 endpoints
  from the AHB clock into the core's D pins at -898 ps, the AHB request
  payload into the ring master's output register. Those got the shift
  false path of c811147.
- Sign-off's IR check alone, with the M7 straps as the grid generator
  left them: 29.5% of VDD and 13.9% of VSS at the north end of the channel
  at x = 231 um, where the M7 straps stopped at the last M8 crossing and
  the channel's end hung on M5 alone. That gave the extension to the core
  edges.

Run 27: the event relay, placed free
------------------------------------

The RTL then had an event relay (3188260): a skid stage in front of each
partition's event pins, so that only registered words cross to the east
strip. The first layout left the relays and the buffers behind them free,
with and without the slot input buffers of 99a9ebf. Both runs were stopped
in detailed routing, on what global routing showed:

.. list-table::
   :header-rows: 1

   * - variant
     - setup WNS / TNS at global route
     - worst hold at global route
     - overflow, first and last round
   * - slot input buffers
     - -627.8 ps / -533.6 ns
     -
     - 66,545 / 3,892 tracks
   * - none
     - -932.4 ps / -1,002.8 ns
     - -518.5 ps at SS
     - 91,128 / 692 tracks

The placer spread each relay's registers from x = 761 to 915 um along the
central channel, between its partition's pins (x = 665 to 682 um for
``u_part6``) and the east strip, and put the relay's clock gate in the
strip (x = 945.6 um). The gated branches then ran up to 600 um, and a
relay register was clocked 1.3 ns after the partition that feeds it (the
-518.5 ps hold). The worst setup path ran from an event buffer entry,
whose gated branch came 500 ps after the merger's, through weak repeaters
with 300 to 600 ps slews.

Run 28: the relay in front of its partition
-------------------------------------------

Each relay, its clock gates and the gates serving it alone (82 to 84
cells) were set on a grid in the rows in front of the partition's event
pins after global placement, and the event buffers held in the east strip.
Global routing began at 470,307 tracks of overflow with the slot input
buffers and 556,746 without, nearly all horizontal in the central channel
(capacity 22 a gcell, usage 29 to 30 around x = 754 and 907 to 922 um),
and ended at 12,560 and 22,545. The tree step's setup repair had added
6,950 buffers there for the slot inputs, which missed by 276 ps after the
tree. Setup at global route: -826.0 ps and -1,267.8 ps. Both runs were
stopped there.

With the relay both ways worse than without it, the relay was taken out
again (b0e39bd).

Runs 29 and 30: no relay, with and without the slot input buffers
-----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - slot input buffers
     - flow setup WNS / TNS
     - flow hold at FF
     - sign-off setup at SS, TT
     - sign-off hold at FF
     - sign-off slew pins at SS
     - overflow, last round
   * - 29
     - at the partition pins
     - -342.9 ps / -29.5 ns
     - -25.2 ps
     - -119.0 ps (509 endpoints, -15.5 ns), met
     - -7.6 ps (one SI path)
     - 52
     - 761 tracks
   * - 30
     - none
     - -252.4 ps / -141.5 ns
     - -45.1 ps
     - -250.7 ps (1,313 endpoints, -113.9 ns), -55.3 ps
     - -39.5 ps
     - 117
     - 1,463 tracks

Both routed with no marker. The slot input buffers stay (99a9ebf). Run
29's worst paths, by the timer's breakdown on sign-off's parasitics:

- ``u_part6``'s events into its buffer entries, -119 ps: 590 ps from the
  partition's clock pin to its event pins (its view), then 560 to 640 um
  of wire through six or seven repeaters with 370 to 410 ps of buffer
  delay and 240 to 360 ps of wire; the same for ``u_part1`` (-70 ps),
  ``u_part5`` and ``u_part7`` (-25 ps).
- Slot inputs of every partition, worst at ``u_part0`` and ``u_part4``
  (-94 ps, 121 and 123 endpoints): the port's 0.50 ns budget, one buffer and
  190 to 200 um of straight wire (80 ps), against a partition clock pin
  that the routed tree puts 504 to 591 ps before the top's mean arrival,
  where the chains of run 26 aimed at the view's 428 ps. The tree step
  balances on placement estimates, which put the mean 120 ps early.

Run 31: repair on the routed wires
----------------------------------

After detailed routing the router's repair on extracted wires (4bc191b)
ran three rounds, each routing and extracting again; its own reading went
from setup -342.7 ps, hold -25.2 ps and 1,041 pins at a slew or load limit
to -363.6 ps, +14.7 ps and 62 pins. Routing stayed clean.

- Flow: setup -363.7 ps / -26.2 ns at SS, hold met at both corners.
- Sign-off: setup -78.3 ps at SS (484 endpoints, -14.2 ns), worst
  ``slot0_data[68]`` into ``u_part0``; met at TT and FF; hold met in every
  mode and corner; electrical passes, so its pending row goes.
- Design area 345,257 um2 (93%).

What is left of the top's setup is the partitions' input and output
budgets: each slot input spends its 0.50 ns budget and 0.1 ns of the
top's route, and the partition needs the rest inside; each event leaves
the partition 590 ps after its clock pin and must cross up to 640 um. The
router's timer, on run 31's layout with sign-off's SS parasitics, reads the
slack on both sides of each partition (slot inputs, its outputs) as -95 / +12 ps for ``u_part0``, -94 / +59 for ``u_part4``, -75 / 0 for
``u_part1``, -69 / -71 for ``u_part5`` and -20 / -70 for ``u_part6``, so
moving a partition's clock trades one side against the other and closes
neither. The next step is in the partition: a registered event output at
its pins with a tighter output budget, and fewer hold cells on the slot
inputs, whose window the 0.05 ns minimum input delay sets.
