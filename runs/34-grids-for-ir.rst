34 to 39 The top's whole sign-off of run 31, and grids for the IR drop of both levels
=====================================================================================

Run 34 is ``signoff run --record -j 12 signoff/oht_top.toml`` on run 31's
layout (commit eabd9ea, the layout rebuilt by ``make
build/oht_top/final/timing.txt NUM_CORES=4`` with the flow timing of run
31), alone on the machine for its first half hour. Its IR check read the
partitions' real power for the first time and failed, and its slack check
found a hold miss in shift that 3ab388d had let in. Runs 35 to 37 change
both levels' grids for the drop and rebuild both layouts; run 38 is the
partition's whole sign-off of run 35's layout and run 39 a set of the top's
checks on run 37's. Reports of run 34 are in ``build/signoff/oht_top``,
those of run 38 in the partition's sign-off folder of its build.

Run 34, the top's whole sign-off of run 31
------------------------------------------

**SIGNOFF FAIL** ``oht_top``: 25 checks passed; failed: IR; open: DRC,
slack and levels; 3 hours 5 minutes on 12 cores (the partition's trials
of runs 35 to 37 ran beside it from its second half hour). This is the
top's first whole run to finish: DRC judged 757 of the die's 3,783
windows, and the record check wrote the top's figures to
``runs/signoff.csv``. The hold miss in shift was let in by 3ab388d and is
mended by f048ad4; the IR drop is the grid's, mended by 85e9bb7 (runs 37
and 39 below). The DRC markers beyond the stock rules are four V5 spacing
markers where the top's central channel meets the partitions' edges.

Excerpts::

   OPEN  slack        58 of 63 items passed, 239 s
           fail setup/func/SS: -0.078261 ns (at least 0), slot0_data[68] to u_part0/slot_data[68]; 484 of 5116 endpoints miss, by 14.16 ns in all
           fail hold/shift/SS: -0.75207 ns (at least 0), u_ahb_slave.req_wdata[28]$_DFFE_PP_/QN to u_ring_master.ring_out_data[28]$_DFFE_PP_/D; 55 of 5167 endpoints miss, by 40.3 ns in all
           fail hold/shift/TT: -0.58061 ns (at least 0), u_ahb_slave.req_wdata[16]$_DFFE_PP_/QN to u_ring_master.ring_out_data[16]$_DFFE_PP_/D; 55 of 5167 endpoints miss, by 31.29 ns in all
           fail hold/shift/FF: -0.47904 ns (at least 0), u_ahb_slave.req_addr[9]$_DFFE_PP_/QN to u_ring_master.ring_out_addr[9]$_DFFE_PP_/D; 55 of 5167 endpoints miss, by 25.84 ns in all
           fail setup/mbist/SS: -0.078261 ns (at least 0), slot0_data[68] to u_part0/slot_data[68]; 484 of 5108 endpoints miss, by 14.16 ns in all
   PASS  exceptions   3 of 3 items passed, 1341 s
   FAIL  ir           0 of 2 items passed, 1585 s
           fail drop/VDD: 10.485 % (at most 1.6), 73.4 mV at u_part0 (116.208, 293.456)
           fail drop/VSS: 17.347 % (at most 1.6), 121 mV at u_part6 (589.68, 96.272)
   PASS  mutants      2 of 2 items passed, 4777 s
           note: survivors were not tried for equivalence: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
   OPEN  drc          3 of 4 items passed, 11093 s
           fail rule/V5.S.1-2-3: 4 of 'Min. spacing between V5 : 33nm' at (858.92, 190.26) in oht_top, (685.16, 199.54) in oht_top, (685.69, 190.32) in oht_top and 1 more; stock blocks have none
           note: the deck ran on 757 of the die's 3783 windows; --seed draws others
           note: 446056 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail oht_part: build/signoff/oht_part/report.json says OPEN
   SIGNOFF FAIL oht_top (not signed off): 25 passed; failed: ir; open: drc, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The 25 checks that passed: lock, size, placement, structure, design,
equiv, grid, parasitics, electrical, corners, rtl, crossings, macros,
gatesim, bench, clocks, constrained, exceptions, power, sdc, coverage,
LVS, routing, mutants (bars met, with the same eight survivors as run 33,
none tried for equivalence: both proofs ran past their 15 minutes) and
goals.

Hold in shift. 3ab388d had taken out the shift mode's hold exception from
the AHB clock into the core, since sign-off's exceptions check found it
matching no path (runs 22 and 33). Without it the slack check reads the
AHB side's request payload into the ring master's output register, a
functional crossing whose D input the scan mux deselects in shift, at
-752 ps (the core's tree comes 0.75 ns after the AHB tree in this mode).
So the exception held those paths in the slack check and the exceptions
check did not see it, written with ``-through`` the scan flops' D pins. A
trial on run 31's layout with both forms side by side (``--only
exceptions,slack``, stopped after the shift audit) counted 0 paths under
the ``-through`` form and 211 under ``-to`` every scan flop's D pin (the
AHB side's own among them); f048ad4 writes it with ``-to`` the D pins of
the core's scan flops alone (1,229 pins, from
``all_registers -clock core_clk``), and timing run 31's layout with that
file in OpenROAD, as sign-off's timing script does, meets hold in shift
at SS (worst +8.1 ps, ``u_part7/slot_sof``).

IR drop of the top. Run 33 read 0.63% of VDD and 0.74% of VSS, but ran
beside the partition's run 32 before that had its power figure, and took
the partitions at the abstract's placeholder power: its total was a few
mW. Run 34 read run 32's 68.0 mW for each partition (546 mW in all), and
the grid could not carry it. From its voltage table (worst and mean drop
of the cells in each region):

.. list-table::
   :header-rows: 1

   * - region
     - VDD worst / mean (mV)
     - VSS worst / mean (mV)
   * - channels between the partitions
     - 3.3 / 2.4
     - 50.8 / 28.4
   * - east strip
     - 5.4 / 2.2
     - 51.4 / 34.2
   * - central channel
     - 43.4 / 14.0
     - 96.0 / 50.8
   * - partitions (their supply pins)
     - 73.4 at ``u_part0``
     - 121 at ``u_part6``

The grid had one 1.6 um M8 strap and one 1.6 um M9 strap of each net
every 50 um, so each strap fed a 50 x 50 um square from one bump over up
to 25 um of 0.4 ohm/square metal. The central channel had a VDD M8 strap
(y = 189.66 um) and no VSS strap within 20 um, and the east strip's
nearest VSS M9 strap stood 26 um away (VDD 1.4 um): hence the VSS side's
larger drop. Sign-off's model draws a partition's current from the middle
of each of its M6 supply pins, and the nearest M7 straps stood 2.466 um
either side of a partition's middle: 0.52 mA ran over that one-track M6
to each pin's middle, 15 mV of the 73 mV.

Runs 35 to 37, the grids
------------------------

Partition (run 35, 2bd7a29). Run 32's worst point, bank 0 of the corner
turn at 0.871% of VDD, has its only VDD feed column 2.7 um east of its
middle, and banks 1 and 4, worst for VSS, have no VSS feed column over
them: the register files' 4.3 mW each reach the top's M7 crossings over
one-track M6 straps. Trials on run 25's routed layout, with sign-off's
generated IR script of run 32 and shapes added by a script before the
analysis (not committed):

.. list-table::
   :header-rows: 1

   * - trial
     - VDD
     - VSS
   * - run 32 as it stood
     - 0.871%
     - 0.763%
   * - one more M6 pair in each 0.96 um, y = 20 to 62 um, whole width
     - 0.75%
     -
   * - the same, x = 1 to 20 um only
     - 0.75%
     -
   * - two more pairs, x = 1 to 20 um
     - 0.71% (bank 7 worst)
     - 0.76%
   * - M5 straps over each register file's middle, joined to its M4 strips
       only, then also to the M6 straps
     - 0.88%, then 1.23% at bank 1
     - 0.76%, then 0.69%
   * - two more pairs over each 64x64 file and 5 um to each side (committed)
     - 0.70% (bank 0)
     - 0.66% (a context file)

The M5 trial made bank 1 worse once its new strap was joined to M6; the
model then drew the file's current at the new vias. It was not pursued.
The committed grid (``flow/oht_part/grid.tcl``) draws two more VDD and VSS
pairs in every 0.96 um on unreserved tracks 3k + 4, 3k + 5, 3k + 7 and 3k +
8 over each corner-turn file and 5 um to each side: 590 straps, which
leave 4 of the 10 unreserved M6 tracks in each 0.96 um to signals there.
Every strap is a supply pin, so the top feeds each where its M7 crosses.
Built with ``make oht_part-views NUM_CORES=4``: no router marker, the
flow's worst slack +10.5 ps; sign-off (``--only slack,electrical``):
setup +7.4 ps at SS, hold +14.1 ps at FF (from +15.1 and +16.8), electrical
met. The views' slot input setup times fell (worst -3.6 ps, from +45.7 ps)
and the clock-to-output rose by about 25 ps (``scan_out[1]`` 1,037 ps, from
1,010); the clock pin's load is 2.4 fF, from 11.6 fF.

Top (run 37, 85e9bb7 with 2bd7a29's partition). ``flow/oht_top/pdn.tcl``
fills M8, which carries no signal, with 1.6 um straps of both nets in turn,
1 um apart, every 5.2 um; groups M9 into three 1.6 um straps of each net,
5.2 um apart, under each 50 um column of bumps (asked for five straps 2.6
um apart, the grid generator kept every other one); and adds one 0.16 um
M7 strap of each net near each partition column's middle, in the gaps that
the slot buses' M7 wires leave there (VSS 0.032 um west of the middle, VDD
0.32 um east). ``flow/oht_top/bumps.tcl`` feeds every strap of a group at
five points under its bump's 16 um pad (152 VDD and 160 VSS bumps), and the
partition's feed list (``scripts/partition_feeds.tcl``, ``make
signoff/oht_part_feeds.toml``) gains the two middle straps. The top routes
with no marker, the M5 to M7 stacks go from 1,236 and 1,328 to 1,231 and
1,358, and the layout rebuilt from the committed files (``make
build/oht_top/final/timing.txt NUM_CORES=4``) has the same DEF as the trial
(sha256 8d6da211...).

IR drop of run 37 with the partitions' power. Sign-off's IR check of the
top takes each partition's power from the partition's whole sign-off
report in its build; a trial of the check on run 37 with no such report
beside it read 2.15 mW in all (0.66% and 0.36%), which says nothing. Run
38's report was not there in time for a top run, so the figure is from
sign-off's generated IR script of that trial with each partition set to
run 32's 68.0 mW (546 mW in all), run in OpenROAD as the check runs it:
**1.03% of VDD** (7.2 mV, at ``u_part4``'s supply pins) and **0.89% of
VSS** (6.2 mV, ``u_part6``), against 1.6%. This is the project's reading,
not sign-off's verdict; the top's next whole run judges it.

Run 36, the top's timing on the new partition
---------------------------------------------

The top's setup moved with the new partition. Run 36 is the top on run 35's
partition with run 31's grid (a diagnostic, not committed):

.. list-table::
   :header-rows: 1

   * - run
     - partition
     - top grid
     - flow setup at SS (ps)
     - flow TNS (ns)
   * - 31
     - run 25
     - old
     - -363.7
     - -26.2
   * - 36
     - run 35
     - old
     - -224.5
     - -117.8
   * - 37
     - run 35
     - new
     - -207.2
     - -131.3

So the change comes with the partition's views, not the grid. In the
flow's reports the top's mean clock arrival, the reference of the slot
inputs' budget, rose from 0.952 ns to 1.24 to 1.27 ns, while the
partitions' clock pins stayed near 0.5 ns: the tree step balanced the
pins to a target of 505 ps (479 ps in run 31) on placement estimates, and
the routed tree of the top's own registers came out later.

Run 39, the top's checks on run 37
----------------------------------

``signoff run --only slack,electrical,exceptions,constrained,sdc,clocks,crossings``
on run 37's layout at f048ad4 (3 cores, beside other runs), and ``--only
ir,slack,electrical,grid`` on the same layout before f048ad4 (the trial
that read no partition power):

- crossings 17 of 17, clocks 33 of 33, constrained 26 of 26, sdc 31 of 31,
  grid 7 of 7: pass;
- exceptions: pass, 3 of 3; the shift exception of f048ad4 matches its
  paths (43 exceptions, 1,645 excepted endpoints);
- slack: open; hold met in every mode and corner (worst +7.6 ps), setup
  met at TT and FF, and setup at SS in func and mbist -172.6 ps (1,176 of
  5,116 endpoints, TNS -85.6 ns), ``slot0_sof`` into ``u_part0``, from
  -78.3 ps on run 31;
- electrical: fail, both new on this layout: 8 pins of the ``scan_en``
  tree over the 0.32 ns slew limit at SS (worst ``load_slew8795/A`` 0.433
  ns, ``part_reset_n[2]$_DFF_P_/SE`` 0.430 ns), and ``core_rst_n`` drives a
  gate and a reset flop as well as its buffer, so the port meets logic with
  no buffer between. Run 31's repair had left neither.

::

   FAIL  electrical   15 of 19 items passed, 768 s
           fail slew/func/SS: 8 pins over; worst load_slew8795/A 0.433 ns (at most 0.32), part_reset_n[2]$_DFF_P_/SE 0.4301 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   OPEN  slack        61 of 63 items passed, 769 s
           fail setup/func/SS: -0.17257 ns (at least 0), slot0_sof to u_part0/slot_sof; 1176 of 5116 endpoints miss, by 85.55 ns in all
   PASS  exceptions   3 of 3 items passed, 4497 s
   figures: period_ns=1.111 setup_slack_ns=-0.17257 hold_slack_ns=0.007566 timed_endpoints=15717 exceptions=43 excepted_endpoints=1645 max_delays_ns=11.333

Per partition, from sign-off's extraction of run 37 at SS (OpenROAD with
sign-off's timing script's inputs): the worst slot input and the worst
event output.

.. list-table::
   :header-rows: 1

   * - partition
     - slot inputs (ps)
     - event outputs (ps)
   * - ``u_part0``
     - -172.6
     - +17.2
   * - ``u_part1``
     - -153.9
     - +3.2
   * - ``u_part2``
     - -142.2
     - +30.6
   * - ``u_part3``
     - -57.7
     - +61.0
   * - ``u_part4``
     - -167.2
     - -31.5
   * - ``u_part5``
     - -164.5
     - -13.3
   * - ``u_part6``
     - -143.8
     - +46.7
   * - ``u_part7``
     - -62.4
     - +23.2

Only ``u_part3`` has slot and event slack that sum to more than zero, so
no shift of a partition's clock pin closes both sides of the others: the
slot inputs need a shorter path (a register stage near the partition pins,
or a shorter path behind the pins inside the partition).

Flat timing on runs 35 and 37
-----------------------------

``make check-flat CHECKS_FLAT_SIGNOFF=...`` on a folder that held the
partition's sign-off folder of run 38 (its extraction, written before the
run ended) and run 39's folder, with the final netlists of runs 35 and 37
(each corner in its own session):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - -130.6 (TNS -87.9 ns) / +16.7
     - +156.9 / -14.1
   * - shift
     - +982.6 / -33.3
     - +1,752.7 / -33.6
   * - mbist
     - -130.6 / +16.7
     - +156.9 / -14.1

The setup miss is ``slot0_sof`` into ``u_part0``'s slot input registers,
as in sign-off's top run. The FF hold misses are ``scan_in[66]`` and its
neighbours into the event merge's registers, and in shift the slot inputs
into the partitions' slot input registers (``slot3_sof`` into
``u_part3``), whose D pins the scan mux deselects in shift; the top's
shift constraints have no exception for them. On runs 31 and 32 the
check had read setup -98.5 ps and hold met in every mode. The other
project checks (reset from X, scan, MBIST, ratios, clock trees, power)
were not run on the layouts of runs 35 and 37.

Run 38, the partition's whole sign-off of run 35
------------------------------------------------

``signoff run --record -j 10 signoff/oht_part.toml`` on run 35's layout,
from commit 5577133 (which drops the partition's IR row from the pending
list; the list is read when a run starts). A first start at 2bd7a29 was
stopped to drop that row, and a second was ended by the machine running
out of memory after 25 minutes (its python process held 15.4 GB while the
top's pictures were drawn beside it), with lock, placement, size,
structure, grid, design, crossings, LVS and equivalence passed. The third
had passed those and coverage, bench, macros, parasitics, electrical,
slack, corners, rtl, exceptions, constrained, clocks and sdc, and its DRC
had judged 82 of 88 windows, when the machine it ran on was shut down. It
gave no verdict; run 40 repeats it on a rebuild of the same layout
(``runs/40-partition-rebuild-and-top-repair.rst``).
