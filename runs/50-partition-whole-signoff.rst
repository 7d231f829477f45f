50 The partition's whole sign-off on run 35's layout
===================================================

The machine was replaced before this run, so the partition was rebuilt
from the committed files with ``make oht_part-views NUM_CORES=4``, to the
same DEF as runs 35, 40 and 49 (sha256 31d5da21...). Run 50 is
``signoff run --record -j 12 signoff/oht_part.toml`` at 7e59295 (doubled
time-outs, the bench of 46e9ac8), alone on the machine; it took 2 h 8 min
and its main process held up to 13.8 GB. It ends SIGNOFF PASS. Excerpt of
its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  crossings    4 of 4 items passed, 276 s
   PASS  bench        15 of 15 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  coverage     4 of 4 items passed, 845 s
   PASS  lvs          7 of 7 items passed, 878 s
   PASS  parasitics   3 of 3 items passed, 931 s
   PASS  electrical   19 of 19 items passed, 933 s
   PASS  slack        51 of 51 items passed, 944 s
   PASS  corners      14 of 14 items passed, 947 s
   PASS  macros       15 of 15 items passed, 1122 s
   PASS  rtl          7 of 7 items passed, 1995 s
           note: not a full proof: 633 of 55112 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 2531 s
   PASS  constrained  26 of 26 items passed, 2533 s
   PASS  clocks       15 of 15 items passed, 2533 s
   PASS  sdc          29 of 29 items passed, 2534 s
   PASS  drc          3 of 3 items passed, 3550 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 3832 s
   PASS  gatesim      24 of 24 items passed, 4530 s
   PASS  mutants      2 of 2 items passed, 4761 s
           note: survivor 17 (all): rtl/part/oht_cro.v:223: u_cro.cw_data[20] stuck at 0
   PASS  power        3 of 3 items passed, 5495 s
   PASS  ir           2 of 2 items passed, 7681 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS oht_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures from its items: setup +7.357 ps at SS (``slot_sof`` into the slot
input stage), hold +14.1 ps; mutants 29 of 30 (96.7%, at least 85) and
20 of 20 in control logic, 2 others proved equivalent; power 67.58 mW at
TT on the workload (macros 54.50 mW); IR drop 0.614% of VDD (4.30 mV) and
0.661% of VSS (4.62 mV) against 0.8%, static, fed at the 5,281 and 5,458
points of ``signoff/oht_part_feeds.toml``. The IR maps in ``images/``
(``oht_part_ir_vdd.png``, ``oht_part_ir_vss.png``) are of this run, by
``scripts/ir_map.py``. ``signoff.csv`` holds its recorded figures. The
top's whole run was not started in this build, so the top's ``levels``
check has not read this report.
