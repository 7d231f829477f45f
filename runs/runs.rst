Runs
====

One row for each level of each run that decided something. Times are at
the slow corner, with estimated wires and ideal clocks up to placement and
with the tree and extracted wires after routing. The overflow is that of
global placement up to placement, and of global routing after it. Area is
the design area and its utilization at the stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS func (ps)
     - TNS func (ps)
     - hold
     - placement overflow
     - DRC
     - area (um2)
   * - 01
     - bring-up netlist
     - oht_part
     - grid
     - not timed
     -
     -
     -
     -
     -
   * - 02
     - 275dcd5
     - oht_part
     - detailed placement
     - -46.4
     - -3,494
     - not timed
     - 0.099
     - not routed
     - 19,734 (47%)
   * - 02
     - 275dcd5
     - oht_top
     - detailed placement
     - -775.1
     - -23,205
     - not timed
     - 0.096
     - not routed
     - 342,817 (93%)
   * - 03
     - e50a5cd
     - oht_top
     - detailed placement
     - -179.1
     - -911
     - not timed
     - 0.096
     - not routed
     - 342,616 (93%)
   * - 04
     - 586b8de
     - oht_top
     - detailed placement
     - -439.6
     - -4,177
     - not timed
     - 0.099
     - not routed
     - 342,678 (93%)
   * - 04
     - 586b8de
     - oht_part
     - detailed placement
     - not timed
     -
     -
     -
     -
     - 20,484 (49.1%)
   * - 05
     - f197049
     - oht_part
     - detailed placement
     - -114.7
     - -22,872
     - not timed
     - 0.099
     - not routed
     - 20,520 (45.4%)
   * - 05
     - f197049
     - oht_top
     - detailed placement
     - -642.1
     - -11,603
     - not timed
     - 0.097
     - not routed
     - 371,337 (94%)
   * - 07
     - 19dbf3a
     - oht_top
     - detailed placement
     - met
     - 0
     - not timed
     - 0.084
     - not routed
     - 371,270 (94%)
   * - 07
     - 6b6a51e
     - oht_part
     - detailed placement
     - -26.2
     - -384
     - not timed
     - 0.100
     - not routed
     - 20,454 (45.2%)
   * - 08
     - 4d8551c
     - oht_part
     - GDS
     - -163.1
     - -21,768
     - met at SS and FF
     - 34 gcell edges
     - 0 (router)
     - 21,934 (48.5%)
   * - 09
     - 486e335
     - oht_part
     - GDS
     - -91.1
     - -91
     - met at SS and FF
     - 42 gcell edges
     - 0 (router)
     - 21,941 (48.5%)
   * - 09
     - cc5bc57
     - oht_top
     - detailed placement
     - met
     - 0
     - not timed
     - 0.072
     - not routed
     - 371,143 (94%)
   * - 10
     - d42197f
     - oht_part
     - GDS
     - +5.4
     - 0
     - -0.2 in shift at SS, else met
     - 31 gcell edges
     - 0 (router)
     - 21,865 (48.3%)
   * - 10
     - d42197f
     - oht_top
     - detailed placement
     - +36.1
     - 0
     - not timed
     - 0.070
     - not routed
     - 371,130 (94%)
   * - 12
     - eaff2fd
     - oht_top
     - GDS
     - -344.1 (sign-off -257.3)
     - -145,816
     - met in func and mbist; -642.5 in shift at SS (one endpoint)
     - 2,288 tracks
     - 0 (router)
     - 345,561 (93.5%)
   * - 12
     - not committed
     - oht_part
     - GDS
     - +22.2
     - 0
     - met (+14.1 at FF)
     - not read
     - 0 (router)
     - 22,157 (52.7%)
   * - 13
     - not committed
     - oht_part
     - GDS
     - -251.6 (HB cells in setup repair)
     - -5,761
     - -1.3 at FF (``scan_in``)
     - not read
     - 0 (router)
     - 21,657 (51.4%)
   * - 14
     - 861cd03
     - oht_part
     - GDS
     - +17.3
     - 0
     - met (+17.3 at FF)
     - 82 tracks
     - 0 (router)
     - 21,672 (51.6%)
   * - 15
     - 73fcd8c
     - oht_part
     - GDS
     - +1.1
     - 0
     - met (+16.8 at FF)
     - 961 tracks
     - 0 (router)
     - 21,788 (51.8%)
   * - 16
     - 94219ce
     - oht_top
     - GDS
     - -387.8
     - -166,164
     - met
     - 3,252 tracks
     - 0 (router)
     - 345,397 (93%)
   * - 17
     - a2bce5d
     - oht_top
     - GDS
     - -607.6 (flow)
     - -189,058
     - -41.4 at FF
     - 708 tracks
     - 0 (router)
     - 345,439 (93%)
   * - 18
     - 5c19983 (lost)
     - oht_top
     - GDS
     - -612.1 (flow)
     - -170,032
     - -47.6 at FF
     - 1,178 tracks
     - 0 (router)
     - 345,715 (94%)
   * - 19
     - 648a8d1 (lost)
     - oht_top
     - GDS
     - -651.0 (flow)
     - -179,371
     - met
     - 659 tracks
     - 0 (router)
     - 345,648 (94%)
   * - 20
     - not committed
     - oht_top
     - global route, failed
     - not timed
     -
     -
     - 97,572 tracks
     - not routed
     - 345,778 (94%)
   * - 21
     - not committed
     - oht_top
     - global route, stopped
     - not timed
     -
     -
     - 840,566 tracks
     - not routed
     -
   * - 22
     - c8c7094 (lost)
     - oht_part
     - whole sign-off of run 15
     - +27.5 (sign-off)
     - 0
     - +17.0 at FF
     -
     - 0 beyond stock rules
     - 21,788 (51.8%)
   * - 22
     - c8c7094 (lost)
     - oht_top
     - whole sign-off of run 19
     - -394.8 (sign-off)
     - -95,440
     - met
     -
     - see record
     - 345,648 (94%)
   * - 23
     - fee67d0 (lost)
     - oht_top
     - GDS
     - -321.3 (flow)
     - -35,436
     - -44.0 at FF
     - 977 tracks
     - 0 (router)
     - 345,285 (93%)
   * - 24
     - 3c816b4 (lost)
     - oht_top
     - GDS, IR judged
     - -338.7 (flow)
     - -255,184
     - -101.5 at FF
     - 2,140 tracks
     - 0 (router)
     - 345,355 (93%)
   * - 25
     - 39119e7
     - oht_part
     - GDS
     - +6.7
     - 0
     - met (+14.1 at FF)
     - 324 tracks
     - 0 (router)
     - 21,825 (52%)
   * - 26
     - not committed (lost)
     - oht_top
     - GDS, sign-off slack and IR
     - -310.2 (flow), -323 (sign-off)
     -
     - -22 at FF (sign-off)
     - 1,465 tracks
     - 0 (router)
     -
   * - 27
     - not committed
     - oht_top
     - global route, stopped
     - -627.8 / -932.4 (global route)
     - -533,581 / -1,002,770
     - -518.5 at SS (global route)
     - 3,892 / 692 tracks
     - not routed
     -
   * - 28
     - not committed
     - oht_top
     - global route, stopped
     - -826.0 / -1,267.8 (global route)
     - -305,775 / -633,648
     -
     - 12,560 / 22,545 tracks
     - not routed
     -
   * - 29
     - 99a9ebf
     - oht_top
     - GDS
     - -342.9 (flow), -119.0 (sign-off)
     - -29,517 (flow)
     - -25.2 at FF (flow), -7.6 (sign-off)
     - 761 tracks
     - 0 (router)
     - 345,174 (93%)
   * - 30
     - 99a9ebf without the slot input buffers
     - oht_top
     - GDS
     - -252.4 (flow), -250.7 (sign-off)
     - -141,477 (flow)
     - -45.1 at FF (flow), -39.5 (sign-off)
     - 1,463 tracks
     - 0 (router)
     - 345,724 (94%)
   * - 31
     - 4bc191b
     - oht_top
     - GDS
     - -363.7 (flow), -78.3 (sign-off)
     - -26,249 (flow), -14,160 (sign-off)
     - met
     - 761 tracks
     - 0 (router)
     - 345,257 (93%)
   * - 32
     - a7a4003
     - oht_part
     - whole sign-off of run 25
     - +15.1 (sign-off)
     - 0
     - +16.8 at FF
     -
     - 0 beyond stock rules (88 windows)
     - 21,825 (52%)
   * - 33
     - a76fb90
     - oht_top
     - whole sign-off of run 31, stopped in DRC
     - -78.3 (sign-off)
     - -14,160
     - met
     -
     - not reported
     - 345,257 (93%)
   * - 34
     - eabd9ea
     - oht_top
     - whole sign-off of run 31: FAIL (IR), open DRC, slack, levels
     - -78.3 (sign-off)
     - -14,160
     - -752 in shift at SS (55 endpoints)
     -
     - 4 V5.S.1-2-3 beyond stock rules (757 windows)
     - 345,257 (93%)
   * - 35
     - 2bd7a29
     - oht_part
     - GDS and views (corner-turn M6 straps)
     - +10.5 (flow), +7.4 (sign-off)
     - 0
     - +14.1 at FF (sign-off)
     -
     - 0 (router)
     - 21,825 (52%)
   * - 36
     - 2bd7a29's partition with eabd9ea's top grid (not committed)
     - oht_top
     - GDS on run 35's partition
     - -224.5 (flow)
     - -117,763 (flow)
     - not judged
     -
     - 0 (router)
     -
   * - 37
     - 2bd7a29
     - oht_top
     - GDS on run 35's partition, new grid
     - -207.2 (flow), -172.6 (sign-off, run 39)
     - -131,277 (flow), -85,550 (sign-off)
     - +7.6 (sign-off, f048ad4)
     -
     - 0 (router)
     -
   * - 38
     - 5577133
     - oht_part
     - whole sign-off of run 35: stopped in DRC (82 of 88 windows) by a machine shutdown, no verdict
     -
     -
     -
     -
     -
     -
   * - 39
     - f048ad4
     - oht_top
     - sign-off checks of run 37 (slack, electrical, exceptions and others)
     - -172.6 (sign-off)
     - -85,550
     - +7.6
     -
     - not run
     -
   * - 40
     - a698964 (partition as 2bd7a29)
     - oht_part
     - whole sign-off of run 35: killed for memory in IR after 25 passed checks; gatesim failed on a time-out
     - +7.4 (sign-off slack passed)
     - 0
     - met (sign-off)
     -
     - 0 beyond stock rules (88 of 437 windows)
     - 21,825 (52%)
   * - 41
     - a698964 without the 290 ps slew aim (not committed)
     - oht_top
     - GDS on run 35's partition, cell list in the routed repair, port buffers
     - -165.6 (flow), -146.5 (sign-off)
     - -91,300 (flow), -61,300 (sign-off)
     - +14.1 (sign-off)
     -
     - 0 (router)
     -
   * - 42
     - run 41 with a 10% slew and capacitance margin (not committed)
     - oht_top
     - GDS on run 35's partition
     - -173.3 (flow), -145.5 (sign-off)
     - -87,800 (flow), -59,300 (sign-off)
     - +6.6 (sign-off)
     -
     - 0 (router)
     -
   * - 43
     - a698964
     - oht_top
     - GDS on run 35's partition, 290 ps slew aim in the routed repair
     - -163.2 (flow), -145.2 (sign-off)
     - -87,600 (flow), -59,010 (sign-off)
     - +6.1 (sign-off)
     -
     - 0 (router)
     -
   * - 44
     - 4fca718
     - oht_top
     - GDS on run 35's partition, no buffer on unused ports
     - -211.4 (flow), -177.8 (sign-off)
     - -132,375 (flow), -87,900 (sign-off)
     - +9.5 (sign-off)
     - 647 tracks (global route)
     - 0 (router)
     - 345,452 (93%)
   * - 45
     - 3a64871
     - oht_top
     - stopped in global routing: slot input stage in the channel
     -
     -
     -
     - 138,118 tracks after 40 rounds
     -
     -
   * - 46
     - abstract closing strap tracks outside the straps (not committed)
     - oht_top
     - GDS on run 35's partition
     - -612.7 (flow), -538.7 (sign-off)
     - -144,235 (flow), -102,100 (sign-off)
     - +13.3 (sign-off)
     -
     - 0 (router); LVS passes
     -
   * - 47
     - the same with the strap ends open (not committed)
     - oht_top
     - GDS on run 35's partition
     - -580.4 (flow)
     - -171,495 (flow)
     -
     -
     - 0 (router)
     -
   * - 48
     - f9b7b81
     - oht_top
     - GDS on run 35's partition, each partition M6 wire closed in the abstract
     - -365.6 (flow), -215.3 (sign-off)
     - -193,908 (flow), -115,100 (sign-off)
     - +2.8 (sign-off)
     - 2,487 tracks (global route)
     - 0 (router); LVS passes
     -
   * - 49
     - f4224d5
     - oht_part
     - whole sign-off of run 35 with doubled time-outs: stopped in gatesim after 23 passed checks (DRC, LVS, slack among them); no verdict
     -
     -
     -
     -
     -
     -
   * - 50
     - 7e59295
     - oht_part
     - whole sign-off of run 35's layout, rebuilt: SIGNOFF PASS, 27 checks
     - +7.4 (sign-off)
     - 0
     - +14.1 (sign-off)
     -
     - no marker beyond the stock rules (88 windows)
     - 42,926 (die)
   * - 51
     - a6e9cc1 (its legalization hook alone)
     - oht_top
     - GDS; legalization's repair with the flow's excluded cells
     - -105.5 (flow)
     - -14,423 (flow)
     - met (flow)
     - not recorded
     - 0 (router)
     -
   * - 52
     - a6e9cc1, without the balance
     - oht_top
     - GDS; partition pins delayed on global routes to a slot slack of -60 ps
     - -130.3 (flow)
     - -5,410 (flow)
     - met (flow)
     - not recorded
     - 0 (router)
     -
   * - 53
     - a6e9cc1
     - oht_top
     - GDS; partition pins balanced between slot inputs and outputs on global routes
     - -138.9 (flow), -94.7 (sign-off)
     - -7,736 (flow), -4,056 (sign-off)
     - +5.2 (sign-off)
     - 833 tracks (global route)
     - 0 (router)
     -
   * - 54
     - not committed (event part of 3a64871 on run 53's flow)
     - oht_top
     - stopped in detailed routing (8,784 violations after 7 passes)
     -
     -
     -
     - 11,607 tracks (global route)
     - not finished
     -
   * - 55
     - 30c89af
     - oht_part
     - whole sign-off of run 35's layout, rebuilt: SIGNOFF PASS, 27 checks, figures as run 50
     - +7.4 (sign-off)
     - 0
     - +14.1 (sign-off)
     -
     - no marker beyond the stock rules (88 windows)
     - 42,926 (die)
   * - 56
     - 2d4cfaf
     - oht_top
     - whole sign-off of run 53: SIGNOFF OPEN, 27 checks pass (levels and IR among them); open DRC and slack
     - -94.7 (sign-off)
     - -4,056 (sign-off)
     - +5.2 (sign-off)
     -
     - 3 V5.S.1-2-3 markers beyond the stock rules (757 windows)
     - 375,517 (die), 93.5%
   * - 57
     - 6a3834b
     - oht_top
     - GDS; routed repair keeping any gain, up to 8 rounds
     - -33.9 (flow), -66.7 (sign-off)
     - -528 (flow), -634 (sign-off)
     - +10.0 (sign-off)
     - 833 tracks (global route)
     - 0 (router)
     -
   * - 58
     - 8eb141f
     - oht_top
     - whole sign-off of run 57: SIGNOFF OPEN, 27 checks pass; open DRC and slack
     - -66.7 (sign-off)
     - -634 (sign-off)
     - +10.0 (sign-off)
     -
     - 3 V5.S.1-2-3 markers beyond the stock rules (757 windows)
     - 375,517 (die), 93.5%
   * - 59
     - 7d5c5f6
     - oht_top
     - GDS; V5 closed over the partitions in the abstract's copy
     - -32.0 (flow), -62.2 (sign-off)
     - -768 (flow), -2,082 (sign-off)
     - +10.1 (sign-off)
     - 833 tracks (global route)
     - 0 (router); LVS passes
     -
   * - 60
     - 7d5c5f6
     - oht_top
     - whole sign-off of run 59: SIGNOFF OPEN, 28 checks pass (DRC among them); open slack
     - -62.2 (sign-off)
     - -2,082 (sign-off)
     - +10.1 (sign-off)
     -
     - no marker beyond the stock rules (757 windows)
     - 375,517 (die), 93.5%
   * - 61
     - a25a927
     - both
     - GDS with the reorder and trace mends, not judged: partition met in the flow, top -77.9 in the flow
     - -77.9 (top, flow)
     -
     - met
     -
     -
     -
   * - 62
     - dd544f9
     - both
     - GDS with every RTL mend; top's legalization displaced 353,530 um; sign-off slack and electrical of the top
     - -211.4 (top, sign-off)
     - -19,250 (top, sign-off)
     - -62.5 at SS in shift (top)
     -
     -
     - 375,517 (die), 93.5%
   * - 63
     - 44d6771
     - oht_top
     - GDS on run 62's partition, slot input buffers on channel rows; sign-off slack and electrical
     - -46.5 (sign-off)
     - -806 (sign-off)
     - met
     -
     -
     - 375,517 (die), 93.5%
   * - 64
     - dd544f9
     - oht_part
     - whole sign-off of run 62's partition: SIGNOFF PASS, 27 checks
     - +7.3 (sign-off)
     - 0
     - +11.9 (sign-off)
     -
     -
     - 42,926 (die)
   * - 65
     - 5f50374
     - oht_top
     - whole sign-off of run 63: 25 checks passed and slack open when recorded; DRC and levels not reported
     - -46.5 (sign-off)
     - -806 (sign-off)
     - met
     -
     - not reported
     - 375,517 (die), 93.5%
   * - 66
     - 93055f4
     - oht_part, oht_top
     - GDS of both levels; the partition's input hold repaired on extracted wires; sign-off slack and electrical of both
     - +18.6 (partition), -2.0 (top, sign-off)
     - 0, -2 (sign-off)
     - +18.7, +12.4 (sign-off)
     -
     -
     - 42,926 and 375,517 (die)
   * - 67
     - 80b5140
     - oht_top
     - GDS; partition clock pins set on extracted wires; sign-off slack and electrical
     - +7.6 (sign-off)
     - 0
     - +12.4 (sign-off)
     -
     -
     - 375,517 (die)
   * - 68
     - 93055f4
     - oht_part
     - whole sign-off of run 66's partition: SIGNOFF PASS, 27 checks
     - +18.6 (sign-off)
     - 0
     - +18.7 (sign-off)
     -
     - clean beyond stock, 88 of 437 windows
     - 42,926 (die)
   * - 69
     - d70253a
     - oht_top
     - whole sign-off of run 67: SIGNOFF PASS, 29 checks
     - +7.6 (sign-off)
     - 0
     - +12.4 (sign-off)
     -
     - clean beyond stock, 757 of 3,783 windows
     - 375,517 (die)
   * - 70
     - 74a0795
     - oht_part, oht_top
     - bench, coverage and mutants of both levels with run events' clear-and-serve sweep (no layout)
     - not timed
     -
     -
     -
     -
     -

Runs 27 and 28 give two figures each, with the slot input buffers and
without; their trees held the event relay of 3188260, taken out since, and
flow changes that were not committed in that form. Run 26's tree is lost
as runs 18 to 24 are.

Runs 18 to 24 were made from commits that did not reach this history:
the machine that held them was replaced before they were pushed, and
the ids marked "lost" do not resolve here. Their changes, as they stood
after run 24, were committed again as 7290d0e (the bench's two extra
trace channels), 3fe21b5 (the top's constraints), b24f306 (the top's
setup repair after the tree) and ca72471 (run 24's grid and feed
points); ca72471 is thus run 24's tree. The trees of runs 18 to 23 are
not in this history, and their build folders were lost with the
machine: what stands of them are the records and excerpts here.

``signoff.csv`` holds the figures that ``signoff run --record`` writes
from a whole run (the partition's of runs 50, 55, 64 and 68, the top's of
runs 60 and 69); it is generated, not edited.

Records: ``01-partition-grid.rst``, ``02-first-placement.rst``,
``03-top-wire-estimates.rst``, ``04-event-buffers-and-outline.rst``,
``05-grown-outline.rst``, ``07-broadcast-stage.rst``,
``08-partition-route.rst``, ``09-edge-registers.rst``,
``10-routed-closure.rst``, ``11-signoff-checks.rst`` (sign-off checks of
the routed partition and the mutant draws), ``12-top-route.rst``,
``14-partition-narrowed.rst`` (runs 12 to 14 of the partition),
``15-partition-gated.rst``, ``16-top-on-gated-partition.rst``,
``17-whole-signoff.rst`` (the whole sign-off runs of both levels),
``18-top-exceptions-and-event-buffers.rst`` (top runs 18 to 21),
``22-whole-signoff.rst`` (the whole sign-off runs of both levels, and runs
23 and 24 of the top), ``25-partition-grid.rst`` (the partition's M4.S.2
markers and its grid for IR drop), ``26-top-relay-and-routed-repair.rst``
(runs 26 to 31 of the top: its clock pins and grid stacks, the event relay
tried and taken out, the slot input buffers and the repair on routed
wires), ``32-whole-signoff.rst`` (the whole sign-off runs 32 and 33 and the
project's checks on the final layouts), ``34-grids-for-ir.rst`` (the top's
whole run 34, the grids of both levels for the IR drop in runs 35 to 37,
and sign-off runs 38 and 39), ``40-partition-rebuild-and-top-repair.rst``
(the partition's whole runs 40 and 49 on a rebuild, the top's routed
repair in runs 41 to 44, the slot stage tried in run 45 and the
partition abstract's M6 in runs 46 to 48), ``50-partition-whole-signoff.rst``
(the partition's whole run 50, SIGNOFF PASS),
``51-top-clock-pins-and-routed-repair.rst`` (runs 51 to 60: the top's
repair cells, the partition clock pins on global routes, the event input
register tried again, the routed repair's rounds, V5 closed over the
partitions, the partition's whole run 55 and the top's whole runs 56, 58
and 60), ``61-rtl-mends-and-new-layouts.rst`` (runs 61 to 65: the RTL
mends of the reorder stage, trace queue and event queue, the full load at
3824-byte rows, both levels laid out again, the slot input buffers on
channel rows, and the whole runs 64 and 65),
``66-input-hold-and-clock-pins.rst`` (runs 66 to 69: the partition's input
hold repaired on extracted wires, the top's partition clock pins set on
extracted wires, and the whole runs 68 and 69, both SIGNOFF PASS),
``70-event-clear-and-serve.rst`` (run 70: the bench run that serves a
channel's STATE word in the cycle of its clear, and the bench, coverage
and mutant checks of both levels on it), and
``06-flow-checks-on-bad-inputs.rst`` for the flow's own checks. The
placement pictures in ``images/`` are those of run 10, written by ``make
images``; the routed ones are of runs 66 (partition) and 67 (top), written
by ``make images-route`` and the top's rule in ``flow/oht_top/layout.mk``,
and the IR maps of runs 68 (partition) and 69 (top) by ``make ir-maps``. Runs 12 and
13 of the partition tried flow settings that were not committed (groups of
16 in the ``scan_en`` tree, delay cells free in every repair); the record of
run 14 gives them.
