51 to 60 The top's repair cells, partition clock pins on global routes, routed repair and V5
==========================================================================================

The machine was replaced again before these runs. Both layouts were
rebuilt from the committed files at 30c89af: the partition by ``make
oht_part-views NUM_CORES=4`` in 3 min 25 s, to the DEF of runs 35, 40, 49
and 50 (sha256 31d5da21...), and the top (run 48's flow) by ``make
build/oht_top/final/timing.txt NUM_CORES=4`` in 4 min 42 s, to the flow's
setup of run 48 at SS (-365.6 ps, TNS -193.9 ns). The layout steps ran far
faster on this machine than on the last (7.5 and 8 minutes there).

Run 55, the partition's whole sign-off
--------------------------------------

``signoff run --record -j 10 signoff/oht_part.toml`` at 30c89af on the
rebuilt layout, started first and run beside the top's layout runs 51 to
54 below, ends **SIGNOFF PASS** in 69 min 51 s with the 27 checks of run
50 and the same figures: setup +7.357 ps at SS, hold +14.1 ps, mutants 29
of 30 (control 20 of 20), power 67.58 mW, IR drop 0.614% of VDD and
0.661% of VSS. Its ``--record`` left ``signoff.csv`` unchanged. Its
report stood in the build (``build/signoff/oht_part``) for the top's
whole runs 56 and 58, whose ``levels`` checks read it.

Reading run 48's misses
-----------------------

On run 48's rebuild, with the flow's extraction, 1,414 endpoints missed
setup at SS. The place-and-route tool's report of failing paths splits
each worst path into launch, logic, buffers, wire and skew:

- the slot inputs of all eight partitions (about 1,300 endpoints, worst
  ``slot4_sof`` -265.0 ps): the path is the port, one buffer and 200 um
  of M7 (about 100 ps), but the input's reference register sat 751 to
  765 ps after the partition's clock pin, of which the partition's own
  latency covers about 425 ps;
- the event buffers' ready into ``u_part5`` (-365.6 ps), ``part_bist_en``
  (-288.9 ps), the ring between ``u_part3`` and ``u_part2`` (-271.0 ps)
  and a partition's ``evt_valid`` into its event buffer (-198.1 ps): 1,000
  to 2,800 ps a millimetre against about 335 for well repeated wire, most
  of it in the repeaters.

The stage databases show where those repeaters came from. On
``u_part2/evt_valid`` the resize step had put a BUFx10 and a BUFx8; the
repair at the end of detailed placement (``flow/oht_top/legalized.tcl``)
turned them into BUFx2 and BUFx3 of the SLVT library and one repeater
into an HB1xp67 delay cell, with slews up to 472 ps: 1,060 ps of top path
after the partition pin. The flow's detailed placement step sets no
excluded cells, and under ideal clocks those routes had slack, so the
repair sized them down for area. This is also where run 48's 278 slew
pins on the event buffers' entry inputs began.

The clock tree step estimated the mean arrival of the top's registers at
0.96 ns and the partition pins at 0.53 to 0.57 ns; routed, they read 1.33
ns and 0.70 to 0.93 ns. A global route of the tree step's database, timed
on its own estimates, read the mean less each pin 41 to 77 ps larger than
the routed layout, against 200 to 270 ps smaller at the tree step.

Tried and not kept, on the same databases: the tree builder with a skew
bound of 30 ps, without timing, and with no skew spent on data paths
(skew of 512 to 628 ps between the partition pins and the top's registers
in every case), and the tool's repair of a routed clock tree with 300 ps of
skew to spend (its one round changed only ``ahb_hclk`` and ``jtag_tck``
and was taken back; ``core_clk`` stayed at -365.3 ps). The commands and
options are named in ``tools/README.rst``.

Runs 51 to 53, the repair's cells and the partition pins
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup at SS (ps)
     - flow TNS (ns)
     - sign-off
   * - 48 (rebuilt)
     -
     - -365.6
     - -193.9
     - -215.3 ps, 1,302 endpoints, 278 slew pins (run 48)
   * - 51
     - legalization's repair with the flow's excluded cells and no weak buffers
     - -105.5
     - -14.4
     - not run
   * - 52
     - and the partition pins delayed on global routes to a slot slack of -60 ps
     - -130.3
     - -5.4
     - not run
   * - 53
     - the same, but a buffer goes in only while the partition's outputs
       keep two buffers' delay more slack than its inputs (a6e9cc1)
     - -138.9
     - -7.7
     - -94.7 ps, 120 endpoints, TNS -4.06 ns, hold +5.2 ps, electrical passes

Run 51 alone took the flow's setup from -365.6 to -105.5 ps: the event,
ring, reset and ``bist_en`` routes then read within 31 ps of met, and the
slot inputs (-105.5 ps, skew -602 ps) were left. Run 52 delays each
partition's clock pin on the global routes (``flow/oht_top/align.tcl``,
two to seven BUFx2 a partition) until the slot slack there reaches the
aim; the slot inputs then read -39 ps routed, but the event outputs took
the time (``evt_valid`` -130.3 ps). Run 53 balances the two on the global
routes. Sign-off (``--only slack,electrical -j 3``) on run 53: setup
-94.7 ps at SS (``u_part4/evt_valid`` into its event buffer), met at TT
and FF; electrical passes with no pin over a limit.

Run 54, an input register in front of each event buffer
-------------------------------------------------------

Run 54 took the event part of 3a64871 (an input register in front of each
event buffer and a third entry behind it; the top's unit benches and top
bench passed with it, ``tests/top/run.sh``) onto run 53's flow with the
slot aim at 0 ps. Its 528 more flops stood around the event buffers in the
channels and the strip: global routing ended at 11,607 tracks of overflow
(833 on run 53, 2,487 on run 48), and detailed routing had 8,784 violations after seven
passes, when the run was stopped. The RTL change was not committed.

Run 56, the top's whole sign-off of run 53
------------------------------------------

``signoff run --record -j 14 signoff/oht_top.toml`` at 2d4cfaf, in the
build of run 55, in 50 min 16 s::

   PASS  electrical   19 of 19 items passed, 153 s
   OPEN  slack        61 of 63 items passed, 153 s
           fail setup/func/SS: -0.094708 ns (at least 0), u_part4/evt_valid to u_evt_merge.g_input[4].u_buffer.entry1[9]$_DFFE_PP_/D; 120 of 5116 endpoints miss, by 4.056 ns in all
           fail setup/mbist/SS: -0.094708 ns (at least 0), the same path
   PASS  gatesim      24 of 24 items passed, 228 s
   PASS  power        4 of 4 items passed, 418 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  lvs          7 of 7 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1654 s
   PASS  mutants      2 of 2 items passed, 2048 s
   OPEN  drc          3 of 4 items passed, 3013 s
           fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm' at (924.01, 199.47) in oht_top, (696.73, 199.54) in oht_top, (687.28, 199.47) in oht_top; stock blocks have none
           note: the deck ran on 757 of the die's 3783 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN oht_top (not signed off): 27 passed; open: drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

The other passed checks: lock, placement, size, structure, design, equiv,
rtl, crossings, grid, parasitics, corners, macros, coverage, bench,
clocks, constrained, exceptions and sdc. Figures: power 543.0 mW at TT
(the partitions 540.6 mW), IR drop 1.021% (7.1 mV) against 1.6%, hold
+5.2 ps, mutants 27 of 30 (90%) and 16 of 20 in control logic, coverage
99.38% of lines and 98.79% of branches, clock latency 1.043 ns, port skew
24.3 ps. It is the first top run whose ``levels`` and IR checks read a
passing partition run, and both pass.

The three V5 markers lie 0.13 to 0.25 um inside the lower edges of
``u_part3`` and ``u_part2``, on their ``bist_fail`` and ``scan_out``
pins: the partition drops its own V5 onto each M5 pin within the pin's
first 0.384 um, and the top's router, which sees no cut layer in the
abstract, dropped its V5 onto the same pins 0.032 um away. Over all eight
partitions the top had 151 V5 cuts inside the partitions' outlines.

Flat timing on run 53 (``make check-flat CHECKS_FLAT_SIGNOFF=build/signoff``,
on run 56's extraction of the top and run 55's of the partition): setup
-87.9 ps at SS in func and mbist (``u_part4``'s event queue into its event
buffer), met at FF; hold -1.4 ps at SS and -6.7 ps at FF in every mode
(an event buffer entry into ``scan_out[65]``, the top's scan output,
whose budget flat timing counts from a mean that takes in the partitions'
registers).

Run 57, more rounds of the routed repair
----------------------------------------

The routed repair on run 53 stopped after its three rounds still gaining.
Set to keep a round for any gain, and at a narrow miss to move the clock
of a late register (``tools/routed_repair.tcl``), with three rounds the flow read -49.4 ps
and sign-off -62.3 ps on 80 endpoints (TNS -1.76 ns). With up to eight
rounds (6a3834b) the rounds read -93.9, -70.0, -49.3 and -42.8 ps and the
fifth was taken back for too little gain: flow -33.9 ps (TNS -0.53 ns),
sign-off -66.7 ps at SS on 41 endpoints (TNS -0.63 ns), hold +10.0 ps,
electrical passing. The eight-round layout came out the same with three
and eight threads, and the three-round one the same with the tool's
extra rounds as without (a try not kept). A try on run 59's flow with the place-and-route
tool's setting for wide late nets given in the environment came out with
run 59's flow figures, and was not kept.

Run 58, the top's whole sign-off of run 57
------------------------------------------

``signoff run --record -j 14 signoff/oht_top.toml`` at 8eb141f, in the
same build, in 53 min 26 s, ends **SIGNOFF OPEN** with the 27 checks of
run 56 passing and DRC and slack open::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        61 of 63 items passed
           fail setup/func/SS: -0.066728 ns (at least 0), u_part0/evt_valid to u_evt_merge.g_input[0].u_buffer.entry0[8]$_DFFE_PP_/D; 41 of 5116 endpoints miss, by 0.6335 ns in all
           fail setup/mbist/SS: -0.066728 ns (at least 0), the same path
   PASS  ir           2 of 2 items passed, 792 s
   PASS  lvs          7 of 7 items passed, 1091 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  routing      6 of 6 items passed, 1821 s
   OPEN  drc          3 of 4 items passed, 3196 s
           fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm' at (924.01, 199.47) in oht_top, (696.73, 199.54) in oht_top, (687.28, 199.47) in oht_top; stock blocks have none
           note: the deck ran on 757 of the die's 3783 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN oht_top (not signed off): 27 passed; open: drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup -66.7 ps at SS (41 endpoints, TNS -0.63 ns), +135.2 ps at
TT; hold +10.0 ps; power 543.1 mW at TT; IR drop 1.021% (7.1 mV) against
1.6%; mutants 27 of 30 and 16 of 20 in control logic, with the seven
survivors of the top's draw listed in the README (their equivalence was
not tried: the proof's process was killed); clock latency 1.041 ns, port
skew 25.4 ps. ``signoff.csv`` holds this run's recorded figures. Its IR
maps (1.02% and 0.88% at their worst pins) were redrawn from run 60.

Run 59, V5 closed over the partitions
-------------------------------------

The three V5 markers of runs 56 and 58 sit where the top's V5 meets a
partition's M5 pin 0.032 um from the partition's own V5 on that pin.
``flow/oht_top/tracks.tcl``, which writes the top's copy of the partition
abstract, now also closes V5 over the whole partition (7d5c5f6), so the
top reaches the pins on M5 from the channel; over the partitions it
routes on M6 and M7 only. It stops on an abstract with no SIZE or without
exactly one OBS section (both seen to fail on such copies). A KLayout
count of the top's own V5 cuts inside the partitions' outlines in the
merged GDS read 151 on run 57 and 0 on run 59.

Flow setup at SS -32.0 ps (TNS -768.2 ps), hold met. Sign-off
(``--only slack,electrical,routing,lvs -j 4``): setup -62.2 ps at SS on 79
endpoints (TNS -2.08 ns, ``u_part0/evt_valid`` into its event buffer),
hold +10.1 ps; electrical, routing and LVS pass. The rebuild in the main
build with 12 threads gave the same DEF as the trial with 4.

Flat timing on run 59 (``make check-flat CHECKS_FLAT_SIGNOFF=build/signoff``
on run 60's extraction of the top and run 55's of the partition): setup
-72.8 ps at SS in func and mbist (TNS -43.2 ns; ``slot0_sof`` into
``u_part0``'s slot input stage, and the event paths), met at FF; hold
-24.1 ps at SS and -16.6 ps at FF in every mode on three of the top's scan
outputs (``u_evt_merge.g_input[7].u_buffer.entry0[10]`` into
``scan_out[65]`` the worst), whose output budget flat timing counts from a
mean over both levels' registers.

Run 60, the top's whole sign-off of run 59
------------------------------------------

``signoff run --record -j 10 signoff/oht_top.toml`` at 7d5c5f6, in the
build of run 55, in 67 min 6 s beside a CI run from a fresh clone, ends
**SIGNOFF OPEN** with 28 checks passing and slack alone open::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        61 of 63 items passed, 522 s
           fail setup/func/SS: -0.062166 ns (at least 0), u_part0/evt_valid to u_evt_merge.g_input[0].u_buffer.entry0[14]$_DFFE_PP_/D; 79 of 5116 endpoints miss, by 2.082 ns in all
           fail setup/mbist/SS: -0.062166 ns (at least 0), the same path
   PASS  ir           2 of 2 items passed, 823 s
   PASS  lvs          7 of 7 items passed, 1117 s
   PASS  routing      6 of 6 items passed, 1709 s
   PASS  mutants      2 of 2 items passed, 2434 s
   PASS  drc          3 of 3 items passed, 4018 s
           note: the deck ran on 757 of the die's 3783 windows; --seed draws others
           note: 845625 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN oht_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The other passed checks: lock, placement, size, structure, design, equiv,
rtl, crossings, grid, parasitics, corners, macros, coverage, bench,
gatesim, power, clocks, constrained, exceptions and sdc. Figures: setup
-62.2 ps at SS (79 endpoints, TNS -2.08 ns), +136.2 ps at TT; hold +10.1
ps; power 543.1 mW at TT; IR drop 1.021% (7.1 mV); mutants 27 of 30 and 16
of 20 in control logic, with the seven survivors of runs 56 and 58; clock
latency 1.031 ns, port skew 23.1 ps; DRC with no marker beyond the stock
rules in the same 757 windows that held runs 56's and 58's three.
``signoff.csv`` holds this run's recorded figures, and the top's IR maps
in ``images/`` are redrawn from it (1.02% of VDD and 0.88% of VSS at their
worst pins).

CI from a fresh clone of 7d5c5f6 (``.ci/run`` with an empty HOME) passed
in 32 min 51 s beside run 60.

The project's own checks on the layouts at the head
---------------------------------------------------

``make check-xreset check-scan check-mbist check-ratios check-clock
check-power CHECKS_STAGE=final`` (with the routed partition's LEF and
typical view) on runs 35 and 59 passes every check: no control output
unknown after reset as RTL, synthesis and final netlists; 68 chains with
all 17,610 and 1,567 scan flops, 24,765 output bits; every macro passes
MBIST and each of three injected faults shows in its own result bit;
99.3% of flops behind clock gates, 2.4% SLVT cells, 51.7% partition
utilization; ``core_clk`` insertion 503.4 ps in the partition (spread
61.2 ps) and 1,173.0 ps at the top (spread 493.1 ps between the
partitions' pins and the top's registers); idle 3.69% and partial 36.44%
of the full load at TT (4.06, 40.13 and 110.11 mW of standard cells), no
SRAM access in the idle window. The power runs took 14.5 minutes.
