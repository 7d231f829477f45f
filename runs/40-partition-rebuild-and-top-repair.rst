40 to 49 The partition's whole sign-off on a rebuild, the top's routed repair, a slot stage and the abstract's M6
=================================================================================================================

The machine that ran run 38 was shut down before that run gave a verdict,
and its build folders went with it. Both layouts were rebuilt from the
committed files with the thread count of runs 35 and 37 (``make
oht_part-views NUM_CORES=4``, then ``make build/oht_top/final/timing.txt
NUM_CORES=4``): the partition in 7.5 minutes and the top in 8, each with
the same DEF as before (sha256 31d5da21... and 8d6da211...). Run 40 is the
partition's whole sign-off on that rebuild, and run 49 repeats it. Runs
41 to 44 change the top's routed repair and port buffers, run 45 tried a
register stage for the slot inputs in the top's RTL, and runs 46 to 48
mend the partition's abstract, through which the top's wires had shorted
to the partition's own.

Run 40, the partition's whole sign-off of run 35
------------------------------------------------

Run 40 (``signoff run --record -j 8 signoff/oht_part.toml`` at a698964,
whose partition files are those of 2bd7a29) gave no verdict. It shared the
machine with the top's layout runs and partial sign-off runs, and a second
whole run of the partition (run 49) was started beside it in another
build; eleven minutes later the kernel killed run 40's main process for
memory (15.1 GB) while it read the VDD solution of its IR check, after
2 h 43 min. By then::

   PASS  placement    4 of 4 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 713 s
   PASS  lvs          7 of 7 items passed, 754 s
   PASS  electrical   19 of 19 items passed, 1148 s
   PASS  slack        51 of 51 items passed, 1158 s
   PASS  bench        15 of 15 items passed, 1269 s
   PASS  coverage     4 of 4 items passed, 1506 s
   PASS  routing      6 of 6 items passed, 3652 s
   PASS  drc          3 of 3 items passed, 8155 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 66924 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 8689 s
   FAIL  gatesim      14 of 24 items passed, 9140 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes; see .../gatesim/final/run.test=workload.seed1.log
           fail final/test=multislot: fails from ones: not run, since test=workload.seed1 had timed out
   PASS  mutants      2 of 2 items passed, 9215 s
           note: survivor 13 (all): rtl/part/oht_ttu_queue.v:51: u_ttu.g_bank[3].u_bank.u_queue.close_entry[2] inverted
           note: survivor 17 (all): rtl/part/oht_cro.v:223: u_cro.cw_data[20] stuck at 0 in 'end else if (due_now & ring_valid[out_entry]) begin', ...
           note: survivor 97 (control): rtl/part/oht_mfu.v:99: bit 1 of 'good_run + 2'd1' inverted in '(good_run == 2'd2) ? 2'd2 : good_run + 2'd1', ...

The other passed checks were lock, size, structure, design, grid,
crossings, parasitics, corners, exceptions, constrained, clocks, sdc, rtl
and macros (25 in all); antenna, rebuilt and frozen had nothing to judge.
The IR check had solved VDD (the solver's own worst case, 27.7 mV or 3.96%
at one node, is not the figure that sign-off judges; run 32 judged 0.871%
on run 25's layout) and not VSS, and the record was not written.

The gate-level runs of the synthesized netlist passed, and those of the
final netlist gave no verdict: the workload run on it did not end within
the 20 minutes allowed, on a machine that ran the top's layout and up to
eight gate-level simulations at once. Run 32 had passed the same check on
run 25's layout. f4224d5 doubles every time-out (``patience = 2``) at
both levels, and run 49 repeats the whole run with it (and shows that the
workload run needs the longer time-out even on a quieter machine); the killing of run
40 shows that two whole runs of the partition can't share this machine's
47 GB.

Runs 41 to 43, the top's routed repair
--------------------------------------

Run 39 had found two electrical misses on run 37's layout that run 31's
had not: 8 pins of the ``scan_en`` tree over the 0.32 ns slew limit, and
``core_rst_n`` driving the reset synchronizer's flops and bypass gate as
well as its buffer. Reading the stages' databases of the rebuild showed
where both came from:

- The slew pins hang on cells that first appear after detailed routing,
  where the routed repair runs (``flow/oht_top/eco.tcl``). The routing
  stage sets none of the flow's excluded cells, so that repair used
  ``HB1xp67`` delay cells and ``BUFx2`` and ``BUFx3`` repeaters: one delay
  cell on the ``scan_en`` branch to ``u_part2`` drove a ``BUFx3`` at 0.433
  ns, and on the event routes it had turned ``BUFx8`` repeaters of the
  tree step into ``BUFx2_ASAP7_75t_SL`` and added ``BUFx2`` and ``BUFx3``
  length buffers, with 170 ps slews and 100 to 155 ps a stage
  (``u_part0/evt_data[20]`` to the event merge, -40.9 ps). Hold did not
  call for them: that path had 321 ps of hold slack at FF.
- ``core_rst_n`` already met the synchronizer beside its buffer after the
  tree step's repair.

Run 41 gives the routed repair the flow's cell list and keeps the weak
buffers from it, as the tree step's setup repair does, and ends the tree
step by giving each input port that meets more than one cell, or a cell
other than a buffer or delay cell, one ``BUFx8`` in front of all its loads
(``core_rst_n``, ``test_mode`` and, by mistake, the unused
``ahb_htrans[0]``, whose buffer drove nothing; run 44 skips a port with no
load). Sign-off
(``--only slack,electrical``) then read one slew pin left, 4.1 ps over:
``u_part7/bist_fail[0]`` reaches its repeater over 46.8 um of wire for 15
um of distance. Run 42 gave the routed repair's slew and capacitance step
a 10% margin; that step runs only where the router's own extraction finds
a limit broken, so nothing changed there (one pin, 5.7 ps over) and it was
not kept. Run 43 sets a 290 ps slew limit for the routed repair alone, and
sign-off's electrical check passes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup at SS (ps)
     - sign-off setup at SS (ps)
     - sign-off hold (ps)
     - electrical
   * - 37 (run 39)
     -
     - -207.2 (TNS -131.3 ns)
     - -172.6 (1,176 endpoints, TNS -85.6 ns)
     - +7.6
     - 8 slew pins, worst 0.433 ns; ``core_rst_n`` unbuffered
   * - 41
     - cell list in the routed repair, port buffers
     - -165.6 (TNS -91.3 ns)
     - -146.5 (1,202, TNS -61.3 ns)
     - +14.1
     - 1 slew pin, 0.3241 ns
   * - 42
     - and a 10% slew and capacitance margin there
     - -173.3 (TNS -87.8 ns)
     - -145.5 (1,185, TNS -59.3 ns)
     - +6.6
     - 1 slew pin, 0.3257 ns
   * - 43
     - run 41 and a 290 ps slew aim there
     - -163.2 (TNS -87.6 ns)
     - -145.2 (1,181, TNS -59.0 ns)
     - +6.1
     - pass

Excerpt of run 43's sign-off run (commit a698964, DEF sha256
3b878e6d...)::

   FAIL  electrical   19 of 20 items passed, 383 s
           fail pending/*: nothing fails under the pending row oht_top:electrical: remove the row
   OPEN  slack        61 of 63 items passed, 384 s
           fail setup/func/SS: -0.14522 ns (at least 0), slot0_sof to u_part0/slot_sof; 1181 of 5116 endpoints miss, by 59.01 ns in all
           fail setup/mbist/SS: -0.14522 ns (at least 0), slot0_sof to u_part0/slot_sof; 1181 of 5108 endpoints miss, by 59.01 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.14522 hold_slack_ns=0.00607

The only failing electrical item was the pending row itself, which went
(9d337df).

Run 44, no buffer on an unused port
-----------------------------------

Run 44 (4fca718) skips an input port with no load in the tree step's port
buffers. Only the dangling buffer on ``ahb_htrans[0]`` changed, yet the
placement and routes that follow moved with it, and the flow's setup at SS
went to -211.4 ps (TNS -132.4 ns) and sign-off's to -177.8 ps, against run
43's -163.2 and -145.2 ps. So the top's worst slack moves by about 30 ps
between layouts that differ in nothing that bears on these paths; the
figures below are of run 44, the layout kept. Global routing ended with
647 tracks of overflow and no edge short of tracks, and the router left no
marker. Sign-off (``--only slack,electrical``)::

   FAIL  electrical   19 of 20 items passed, 332 s
           fail pending/*: nothing fails under the pending row oht_top:electrical: remove the row
   OPEN  slack        61 of 63 items passed, 332 s
           fail setup/func/SS: -0.17782 ns (at least 0), slot0_sof to u_part0/slot_sof; 1190 of 5116 endpoints miss, by 87.9 ns in all
           fail setup/mbist/SS: -0.17782 ns (at least 0), slot0_sof to u_part0/slot_sof; 1190 of 5108 endpoints miss, by 87.9 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.17782 hold_slack_ns=0.009508

The worst path of each partition's ports, read with the timer on run 44's
SS parasitics from sign-off (func):

.. list-table::
   :header-rows: 1

   * - partition
     - slot inputs (ps)
     - event outputs (ps)
     - ``evt_ready`` (ps)
     - ring outputs (ps)
   * - ``u_part0``
     - -177.8
     - +15.4
     - +40.0
     - +484.1
   * - ``u_part1``
     - -165.7
     - +29.6
     - +41.7
     - +168.7
   * - ``u_part2``
     - -141.2
     - +53.7
     - +137.4
     - +78.9
   * - ``u_part3``
     - -64.0
     - +68.8
     - +369.4
     - +45.6
   * - ``u_part4``
     - -165.8
     - -39.1
     - +28.8
     - +228.6
   * - ``u_part5``
     - -168.3
     - +111.2
     - +49.5
     - +169.2
   * - ``u_part6``
     - -142.9
     - +39.7
     - +211.8
     - +139.7
   * - ``u_part7``
     - -67.1
     - +77.2
     - +420.9
     - +285.0

The slot budget counts from the top's mean clock arrival, 1.207 ns at SS
in the worst path, where the tree reaches ``u_part0``'s clock pin at 0.536
ns: 0.67 ns apart, of which the view's internal clock latency covers
0.425 ns. The top's own registers come late because their branch ends in a
chain of fourteen small buffers (``clkbuf_11`` to ``clkbuf_24``, BUFx2 to
BUFx6f, from 0.61 to 1.16 ns) that the tree step built to meet the
partitions' latency and that slows more on routed wires than its
estimate. At FF the same paths are 0.634 and 0.514 ns, only 0.12 ns apart,
and the slot inputs' hold there is the top's worst hold, +9.5 ps
(``slot3_data[102]`` in shift, whose 0 ps input bound hold repair meets).
So a later clock pin, which the slot inputs would need at SS, breaks
their hold at FF and takes from the event outputs, whose sum with the
slot inputs is negative for every partition but ``u_part3`` and
``u_part7``.

Run 45, a register stage for the slot inputs
--------------------------------------------

Run 45 (3a64871) tried the change that this calls for in the top's RTL: a
register stage for each partition's deframer word in the central channel
in front of its slot pins, loaded on valid cycles, and an input register
in front of each event buffer with three entries behind it. The flow
placed each stage in a band in front of its pins. The top bench and the
unit benches passed, with the unit bench's backpressure count raised to
the new capacity. Synthesis gave 7,942 cells and 3,475 registers (4,641
and 1,579 before), the stage alone 1,360 flops, their inverters and 232
clock gates.

.. list-table::
   :header-rows: 1

   * - run
     - clock buffers
     - hold buffers (tree step)
     - overflow, first routes
     - overflow, last round
   * - 44
     - 249
     - 460
     - 192,346 tracks
     - 647 tracks (round 24)
   * - 45
     - 897
     - 4,691
     - 768,387 tracks
     - 138,118 tracks (round 40, stopped)

The tree step hung 735 leaf buffers on the stage's clock gates and gave
the stage up to 1.10 ns of insertion against 0.43 ns at the partition
pins, so the stage's inputs, with their 0 ps bound in shift, missed hold at
1,230 endpoints and took 4,691 hold buffers into the channel, which then
could not be routed. The run was stopped in global routing and the RTL
change taken out (406d8de). We read the cause as the stage's clock gates
and their place on the tree; a stage without gates, or clocked from the
partition's own branch, was not tried, and the latter would move the slot
budget's reference off the top's mean. What stays open is listed in
``signoff/pending``; the other change on record is inside the partition,
a shorter path behind its slot inputs, whose input registers load through
the provisioned-slot mask and ``slot_sof``.

Runs 46 to 48, shorts through the partition's M6
------------------------------------------------

A partial sign-off of run 44's layout (all checks but drc, ir, levels,
mutants, gatesim, bench, coverage and record; ``goals`` was in the list and
errs without the bench's figure) passed 19 checks and failed LVS::

   FAIL  lvs          6 of 7 items passed, 1381 s
           fail shorts: 7 shorts: _01575_ to _01597_ to _01602_ to _03422_, _01573_ to scan_out[40], net10329 to net7050 to scan_en_net_4_31 to scan_out[51], _02311_ to _02317_ to _02330_ to _02332_, _01653_ to net8369 and 2 more

Sign-off's routing check, which traces the database with the partitions'
abstracts, passed on the same layout, so the shorts lie in the merged GDS
only. The nets' M6 segments run over ``u_part7`` at local y 20 to 60 um and
x 129 to 228 um. There the corner turn's extra strap pairs of 2bd7a29 end
at the register files (x 1.08 to 129.28 um), but the partition's abstract
left every track pair that holds a strap open across the whole width, and
the partition routes its own M6 wires on the rest of those tracks: 558 of
its M6 wire and via shapes lay on tracks that the abstract left open. Run
31's partition had no partial straps, which is why run 34's LVS passed.

.. list-table::
   :header-rows: 1

   * - run
     - abstract
     - flow setup at SS (ps)
     - sign-off setup at SS (ps)
     - slew pins at SS
     - LVS
     - wire length (um)
   * - 44
     - strap track pairs open across the width
     - -211.4
     - -177.8
     - 0
     - 7 shorts
     - 841,070
   * - 46
     - strap tracks closed outside the straps
     - -612.7
     - -538.7
     - 78 (worst 1.032 ns)
     - pass
     - 1,080,700
   * - 47
     - the same, but gaps under 2 um at the ends left open
     - -580.4
     - not run
     -
     -
     -
   * - 48
     - each M6 wire and via of the partition closed where it lies
     - -365.6
     - -215.3
     - 278 (worst 0.4815 ns)
     - pass
     - 880,960

Closing the tracks outside the straps took a 28 um band of M6 over 100 um
of every partition from the top, whose horizontal routes over the
partitions run on M6: the wire length rose by 28% and slot inputs of
``u_part6`` ran out along the north edge and down the channel east of
column 2. Run 48 closes only the partition's own shapes, which keeps the
band open between them.

Run 48 (f9b7b81) is the top's layout from here on. Its LVS and routing
checks pass, and it keeps the slot inputs' misses of run 44, but its
routes differ in more than the band: the routed repair began with 682
pins over their slew or load limit, undid rounds 1 and 3, and left the
event buffers' entry inputs over the limit (0.4815 ns at SS), and the
event buffers' ready now misses into four partitions. Per partition, on
run 48's SS parasitics from sign-off:

.. list-table::
   :header-rows: 1

   * - partition
     - slot inputs (ps)
     - event outputs (ps)
     - ``evt_ready`` (ps)
     - ring outputs (ps)
   * - ``u_part0``
     - -189.3
     - +35.7
     - -83.5
     - +452.1
   * - ``u_part1``
     - -194.4
     - +25.5
     - -140.3
     - +157.5
   * - ``u_part2``
     - -143.7
     - -102.8
     - +142.9
     - +46.1
   * - ``u_part3``
     - -88.4
     - -29.9
     - +409.6
     - -82.6
   * - ``u_part4``
     - -197.8
     - +127.6
     - -92.2
     - +197.4
   * - ``u_part5``
     - -196.8
     - +115.5
     - -215.3
     - +217.3
   * - ``u_part6``
     - -153.0
     - +53.5
     - +76.2
     - +114.6
   * - ``u_part7``
     - -78.3
     - +49.3
     - +423.8
     - +353.4

Flat timing on run 48 with the partition's extraction of run 40 (``make
check-flat CHECKS_FLAT_SIGNOFF=`` a folder holding both): setup -216.9 ps
at SS in func and mbist (``u_evt_merge.g_input[5].u_buffer.in_ready`` into
``u_part5``'s event queue), met at FF; hold -63.3 ps at FF in func and
mbist (``scan_in[65]`` into an event buffer entry's scan input), and in
shift -49.2 ps at SS and -84.0 ps at FF (``evt_ready`` into the merger's
count). Runs 37 and 35 had read -130.6 ps of setup.

Not run on run 48: DRC, IR drop and levels (no whole partition run has
ended since run 32, and the top's IR and levels checks read that run),
nor the checks that its layout does not touch, which passed on run 44.

Run 49, the partition's whole sign-off again
--------------------------------------------

Run 49 (``signoff run --record -j 10 signoff/oht_part.toml`` at
f4224d5, with every time-out doubled and the new bench of 46e9ac8) was
started on the same layout in another build, with the top's work stopped.
When this record was written, 2 h 21 min in, it had passed 23 checks,
lock, placement, size, structure, design, grid, equiv, crossings, LVS,
macros, parasitics, electrical, slack, corners, coverage, bench, rtl,
exceptions, constrained, clocks, sdc, routing and DRC (88 windows, no
marker beyond the stock rules), and was in gatesim; power, mutants, the
IR drop and the record had not run. The final netlist's workload run had
passed from every seed, in 1,255 to 1,512 s each, so the time-out of run
40 was not only the shared machine: that run now needs more than the 20
minutes that were allowed. Run 49 was stopped there, before its verdict,
so that this work could land.
