66 to 69 Input hold on extracted wires, partition clock pins, both whole runs
===============================================================================

The machine was replaced before these runs. Both layouts were rebuilt from
the committed files at 2c044a9 with ``make oht_part-views NUM_CORES=8`` (8
minutes, DEF sha256 66a108a1..., run 62's) and ``make
build/oht_top/final/timing.txt NUM_CORES=8`` (11 minutes, DEF sha256
ae64b347..., run 63's), and the top's flow read run 63's -65.2 ps at SS.

Reading run 63's misses
-----------------------

On run 63 the 65 failing endpoints were all slot inputs, worst
``slot4_sof`` and ``slot6_sof`` (-65.2 and -59.2 ps in the flow). At the top
the path is the port, 200 um of M7 and one buffer (about 105 ps), so the
time went inside the partition: its view gave ``slot_sof`` a setup time
set by about 350 ps of logic from the pin to the input registers, of which
about 200 ps were hold buffers (``slot_data[65]``: eight buffers, 170 ps at
SS). In the partition's own sign-off those inputs held by 47 to 95 ps at
FF in shift, so most of the buffers were not needed on the routed wires.
The tree step and the global routes read the input registers' hold some
90 ps worse than the routed layout, and their repair put them in.

The event outputs were no way out. A partition's ``evt_valid`` and its
event buffer's ready run 720 um between ``u_part4`` and the east strip,
and the two paths together had 1.1 ps of slack, so a clock pin delay
could not move time from them to the slot inputs.

Run 66, input hold repaired on extracted wires
----------------------------------------------

Deferring the slot inputs' hold from the tree step to the global routes
was tried first and not kept: the global routes' repair inserted 1,017 more
hold buffers than before, eight on ``slot_data[65]``.

``flow/oht_part/eco.tcl`` now runs after detailed routing. It takes out the
587 hold buffers behind the slot, ring and ``evt_ready`` inputs, routes
their nets again and repairs hold once more on the extracted wires,
against the shift mode's 0 ps bound with 15 ps in hand. The routed repair
first read hold at -58.3 ps on 224 endpoints, so taking every buffer out
was more than the wires allow. With the delay cells allowed, it put back
2,587 cells, mostly HB delay cells, and ``slot_sof`` gained only 6.5 ps,
because those cells take two to three times as long at SS as at FF. With
buffers alone (2,513 inserted), the partition (DEF sha256 0e9d7066...)
reads:

.. list-table::
   :header-rows: 1

   * - figure
     - run 62
     - run 66
   * - ``slot_sof`` to its input registers, setup at SS (ps)
     - +8.5
     - +20.2
   * - ``slot_data[65]``, setup at SS (ps)
     - +28.6
     - +141.9
   * - sign-off setup and hold (``--only slack,electrical``)
     - +7.3 and +11.9 ps
     - +18.6 and +18.7 ps
   * - utilization after routing
     - 51.8%
     - 53.1%

Sign-off's electrical check passes. The flow's own timing of the partition
reads -6.7 ps at SS (TNS -37 ps) on the ring and ``bist_fail`` outputs,
which sign-off reads as met.

On the new views the top (DEF sha256 1a9e79e3...) read +5.5 ps at SS in the
flow, and sign-off read -2.0 ps on one endpoint (``slot6_sof`` into
``u_part6``), with the other slot inputs at +2.2 to +8.9 ps and every
event output at 9 ps or more.

Run 67, partition clock pins on extracted wires
-----------------------------------------------

A routed repair that saw 10 ps more setup uncertainty on ``core_clk``, to
make up for the gap between the flow's extraction and sign-off's, was tried
and not kept: it ended at -7.0 ps in the flow.

After the routed repair, ``flow/oht_top/eco.tcl`` reads the budgets again,
so that they count from the mean arrival on the routed wires, and where a
partition's slot inputs have less than 15 ps and its outputs more, it makes
the buffer that drives the partition's clock pin one size smaller (about
10 ps a step) and routes its nets again::

   u_part2: slot inputs -1.0 ps and outputs 16.4 ps with BUFx6f_ASAP7_75t_R, then 9.0 and 7.7 ps with BUFx5_ASAP7_75t_R.
   u_part3: slot inputs 3.8 ps and outputs 81.8 ps with BUFx16f_ASAP7_75t_R, then 19.3 and 66.5 ps with BUFx8_ASAP7_75t_R.
   u_part6: slot inputs -0.4 ps and outputs 17.2 ps with BUFx6f_ASAP7_75t_R, then 9.6 and 8.5 ps with BUFx5_ASAP7_75t_R.

The top (DEF sha256 d83429c3...) reads +7.3 ps at SS in the flow, and in
sign-off (``--only slack,electrical``)::

   FAIL  slack        63 of 64 items passed
         fail pending/*: nothing fails under the pending row oht_top:slack: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.007644 hold_slack_ns=0.01241

so the pending row for the top's slack was removed. Electrical passes.

.. list-table::
   :header-rows: 1

   * - sign-off at SS
     - run 63
     - run 66
     - run 67
   * - worst setup (ps)
     - -46.5
     - -2.0
     - +7.6
   * - failing endpoints
     - 65
     - 1
     - 0
   * - hold (ps)
     - +11.8
     - +12.4
     - +12.4

Run 68, the partition's whole sign-off
--------------------------------------

``signoff run --record -j 7 signoff/oht_part.toml`` at 93055f4 on run 66's
partition ends **SIGNOFF PASS** in 1 h 48 min with 27 checks passing::

   PASS  slack        51 of 51 items passed, 639 s
   PASS  drc          3 of 3 items passed, 4283 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4588 s
           note: survivor 12 (all): rtl/part/oht_ttu_bank.v:277: bit 2 of a constant inverted in '4*k + chan_pointer'
   PASS  ir           2 of 2 items passed, 6228 s
   figures: ... power_mw=68.06 period_ns=1.111 setup_slack_ns=0.018617 hold_slack_ns=0.01867
   SIGNOFF PASS oht_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its IR drop is 0.661% (4.63 mV); the maps read 0.62% of VDD and 0.66% of
VSS at the worst pins. Its ``--record`` wrote the figures to
``runs/signoff.csv``. The bench it judged is that of 93055f4; the tests
added later for the mutant survivors (35caac1) kill survivor 12.

A whole run on run 62's partition was started first and stopped after 25
checks had passed, when run 66's layout replaced it. Forty-one minutes
into run 68 a make target merged the partition's GDS again (same shapes,
a new date in its header), after LVS had passed on the earlier file; DRC
and the run's record of its inputs read the new file.

The project's checks on runs 66 and 67 (``make -k checks CHECKS_STAGE=final
CHECKS_PART_LEF=build/oht_part/final/oht_part.lef
CHECKS_PART_LIB=build/oht_part/final/oht_part_typical.lib``, with the bench
of 35caac1) pass but for flat timing: no control output unknown after
reset; 68 chains, longest 2,254 flops, with every one of the 18,025 and
1,567 scan flops on a chain; every macro passes MBIST and each of three
faults shows in its own bit; 99.3% of flops behind clock gates, 2.4% SLVT,
53.0% utilization; and at the full load of 3824-byte rows::

   run         window_ns  partitions_mw       top_mw     cells_mw    sram_accesses    sram_mw_est
   idle           5555.0          2.186        1.814        4.000                0          0.000
   partial        1790.0         41.633        2.786       44.419            52686         21.796
   workload       3952.0        122.427        2.921      125.348           469835         88.068
   idle / full      3.19%  (limit 15%)
   partial / full  35.44%  (limit 40%)

Flat timing on the flow's extraction read setup -38.5 ps at SS in func and
mbist (TNS -13.3 ns), met at FF, and hold met.

Run 69, the top's whole sign-off
--------------------------------

``signoff run --record -j 8 signoff/oht_top.toml`` at d70253a (the bench
with the tests of 35caac1) on run 67's layout, after run 68 in the same
build, ends **SIGNOFF PASS** in 1 h 31 min with 29 checks passing::

   PASS  slack        63 of 63 items passed, 589 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  lvs          7 of 7 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 2921 s
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 7 (all): rtl/part/oht_ring_node.v:103: u_part5.u_ring_node.in_valid inverted in 'end else if (capture) begin'
           note: survivor 9 (all): rtl/part/oht_slot_in.v:69: u_part1.u_slot_in.slot_valid stuck at 1 in 'slot_valid & wanted'
           note: survivor 16 (all): rtl/part/oht_secded_dec.v:53: u_part4.u_ctx.g_decode[0].u_dec.syndrome[4] stuck at 1
           note: survivor 98 (control): rtl/part/oht_ttu_bank.v:206: u_part3.u_ttu.g_bank[0].u_bank.issue stuck at 1
   PASS  drc          3 of 3 items passed, 5392 s
           note: the deck ran on 757 of the die's 3783 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS oht_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 60 (RTL of a2bce5d, 16-byte rows)
     - run 69
   * - setup at SS, hold (ps)
     - -62.2, +10.1
     - +7.6, +12.4
   * - mutants, control
     - 27 of 30, 16 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.38% and 98.79%
     - 99.81% and 99.12%
   * - power at TT on the workload (mW)
     - 543.1
     - 547.09 (partitions 544.48)
   * - IR drop (limit 1.6%)
     - 1.021%
     - 1.028% (maps: VDD 1.03%, VSS 0.89%)
   * - clock latency, skew, port skew
     -
     - 0.963 ns, 95.1 ps, 24.9 ps

The top draw's eight survivors of the stand-alone draw on 2c044a9 came
down to four: the tests of 35caac1 kill the schedule builder's empty test,
the MSI tracker's first flag, the trace state's changed bit and the trace
queue's head lap. The four left are listed in the README with the reasons
we believe they can't be seen. CI (``.ci/run`` from a fresh clone at
d70253a, empty HOME) passed in 34 min 50 s; its partition draw on the new
bench killed all 30 mutants, survivor 12 among them.

Flat timing on sign-off's extraction of runs 68 and 69 (``make check-flat
CHECKS_FLAT_SIGNOFF=build/signoff``)::

   check-flat: func   SS    setup WNS    -43.0 ps TNS   -14070.0 ps, hold WNS     34.4 ps TNS        0.0 ps
   check-flat: func   FF    setup WNS    203.0 ps TNS        0.0 ps, hold WNS     12.4 ps TNS        0.0 ps
   check-flat: shift  SS    setup WNS   1023.6 ps TNS        0.0 ps, hold WNS     33.3 ps TNS        0.0 ps
   check-flat: shift  FF    setup WNS   1824.5 ps TNS        0.0 ps, hold WNS     12.4 ps TNS        0.0 ps
   check-flat: mbist  SS    setup WNS    -43.0 ps TNS   -13872.5 ps, hold WNS     34.4 ps TNS        0.0 ps

The worst flat paths are the partitions' ``slot_sof`` into their slot
input registers (``slot5_sof`` into ``u_part5/u_slot_in.in_data[10]``,
-43.0 ps), which sign-off, through the partition's views, reads as met by
7.6 ps or more. Flat timing stays open in the pending list.
