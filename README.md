# Treherne-OHT

Treherne-OHT is the low-order ODU overhead terminator of an 800G OTN
multiplexing switch, in ASAP7 at 900 MHz. One hardened partition,
`oht_part`, monitors up to 80 low-order channels (ODU0 to eight-slot
ODUflex) in the 80 tributary slots of one ODU4: corner turn through eight
64x64 register files, channel reorder, a context pipeline with SEC-DED over
three 128x64 register files, overhead processing (FAS, BIP-8, BEI, BDI,
STAT, MSI) and trace identifiers in four 256x128 RAMs. The top, `oht_top`,
places the partition eight times and holds the AHB-Lite register port, the
provisioning ring, the defect event output and the IEEE 1149.1 TAP with
memory BIST.

![oht_part routed, run 25](runs/images/oht_part_route.png)

![oht_top routed, its own wires with the partitions as frames, run 31](runs/images/oht_top_route.png)

![oht_part VDD drop, run 32](runs/images/oht_part_ir_vdd.png)

![oht_top VDD drop, run 33](runs/images/oht_top_ir_vdd.png)

The design is **not signed off**. Both levels are routed to GDS, the top
with the eight partitions merged. The partition has had a whole sign-off
run in every mode (run 32), and the top one that was stopped in its DRC
check to land (run 33); see `runs/32-whole-signoff.rst`:

- `oht_part` (layout of run 25, commit 39119e7): **SIGNOFF OPEN**. 26
  checks pass, DRC, LVS, gatesim, mutants, power, clocks and slack (setup
  +15.1 ps at SS, hold +16.8 ps at FF) among them; only the IR drop is
  open, 0.871% of VDD against 0.8% (VSS 0.763%), from 2.24% and 2.45% in
  run 22.
- `oht_top` (layout of run 31, commit 4bc191b): stopped in its DRC check to
  land, with 363 of 757 windows done. 22 checks pass, electrical,
  power, clocks, gatesim, mutants and LVS among them; slack is open (setup
  -78.3 ps at SS, met at TT and FF, hold met); crossings, exceptions and IR
  failed on items mended since (a pattern for the TAP register that ends
  scan chain 67, a shift exception that matched no path, and a pending row
  under an IR drop that now passes at 0.63% and 0.74% against 1.6%), and
  crossings and exceptions pass in a run of their own. DRC, levels and
  record were not reported.

The figures below come from runs 31 to 33 unless they name another run;
what is open is listed below and, with its figure, in `signoff/pending`.
CI (`.ci/run` from a fresh clone with an empty HOME) passed at 99a9ebf in
54 minutes. The later commits change the top's layout flow (which CI does
not run), the top's shift constraints and one crossing entry of its
sign-off configuration, the flat timing and power checks, records and
documents; CI has not run on them.

## RTL freeze

The RTL of both levels is frozen at commit a2bce5d. After the freeze an RTL
change needs a reason from a report, a review or a failing test. One such
change was tried and taken out again: an event relay in front of each
partition's event pins (3188260, called for by the top's slack in runs 19
to 21) made the top's timing and routing worse however it was placed (runs
27 and 28), and b0e39bd removed it, so the RTL at the head is that of
a2bce5d. The top's slack now calls for changes inside the partition rather
than the top: a registered event output at its pins with a tighter output
budget, and a shorter path behind its slot inputs (runs 29 to 31,
`runs/26-top-relay-and-routed-repair.rst`).

| outline | width (um) | height (um) | area (um2) | basis |
|---|---|---|---|---|
| `oht_part` die | 228.096 | 188.192 | 42,926 | core 225.936 x 186.03 um; routed utilization 51.9% (run 25) |
| `oht_top` die | 962.982 | 389.952 | 375,517 | four partition columns with 8.64 um channels and the east strip |

## Targets and results

Each figure names the run (`runs/runs.rst`) it was measured on. Power
figures are estimates: the SRAM views are abstracts with typical-only
timing, and SRAM power is the specified budget per access.

| target | goal | measured | source | status |
|---|---|---|---|---|
| bench, RTL | 12 runs pass | 12 of 12 at both levels | sign-off `bench`, runs 32 and 33 | closed |
| throughput | `slot_words_per_kcycle` >= 916 | 916 | workload run, run 32 | closed |
| coverage | 90% of lines and branches | partition 99.25% and 98.46% | sign-off `coverage`, run 32 (the top's passes in run 33) | closed |
| mutants, partition draw | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 (2 others proved equivalent) | sign-off `mutants`, run 32 | closed |
| mutants, top draw | the same bars | 26 of 30, 16 of 20 | sign-off `mutants`, run 33 | closed |
| partition cells | plan 25,000 (limit 50,000, synthesis up to 75,000) | 62,299 cells, 17,610 flops | synthesis, run 15 | plan corrected |
| top's own cells | plan 12,000 | 4,640 cells, 1,579 flops | synthesis, run 19 | plan corrected |
| FWD_DEPTH | 3 to 6 | 4 | | chosen |
| routed timing, `oht_part` | setup and hold met, every mode at SS, TT, FF | setup +15.1 ps at SS, +208.8 ps at FF; hold +16.8 ps at FF | sign-off `slack`, run 32 | closed |
| routed timing, `oht_top` | the same | setup -78.3 ps at SS in func and mbist (484 endpoints, TNS -14.2 ns), met at TT and FF; hold met | sign-off `slack`, run 33 | open |
| slew, capacitance | Liberty and SDC limits | both levels met | sign-off `electrical`, runs 32 and 33 | closed |
| flat timing | met across the hierarchy | setup -98.5 ps at SS in func and mbist (TNS -38.0 ns, slot inputs of `u_part4` and `u_part0`), met at FF; hold met in every mode, worst +2.8 ps at FF in shift; on the flow's own extraction -359.3 ps and -2.6 ps of hold at FF | `make check-flat CHECKS_FLAT_SIGNOFF=...` on sign-off's extraction of runs 31 and 32 | open |
| partition utilization | 52% routed | 51.9% | `make check-ratios`, run 25 | closed |
| flops behind clock gates | >= 90% | 99.3% (partition 99.9%, the top's own flops 44.9%) | `make check-ratios`, runs 25 and 31 | closed |
| SLVT share | <= 25% of cells | 3.0% (partition 2.7%, the top's own cells 16.1%) | `make check-ratios`, runs 25 and 31 | closed |
| clock trees | insertion and skew recorded | partition 510.5 ps, mean 479.3 ps, spread 58.6 ps; top `core_clk` 1,032.4 ps, mean 945.0 ps, spread 557.7 ps (between the partitions' pins and the top's flops); `ahb_hclk` 217.0 and 46.1 ps; `jtag_tck` 220.3 and 6.5 ps; sign-off `clocks` passes at both levels (partition port skew 23.1 ps at SS, clock slew 25.5 ps) | `make check-clock`, runs 25 and 31 | reported |
| idle power | <= 15% of full load | 3.50% (3.98 of 113.50 mW) | `check-power`, runs 25 and 31 (power step run by hand, `runs/32-whole-signoff.rst`) | closed (estimate) |
| partial power (20 of 80) | <= 40% of full load | 36.38% (partitions 38.46 of 110.97 mW, the top's own cells 2.84 of 2.54 mW) | `check-power`, runs 25 and 31 (power step run by hand, `runs/32-whole-signoff.rst`) | closed (estimate) |
| SRAM access on idle cycles | none | 0 | `check-power`, runs 25 and 31 (power step run by hand, `runs/32-whole-signoff.rst`) | closed |
| IR drop | 0.8% partition, 1.6% top | partition 0.871% VDD, 0.763% VSS; top 0.63% VDD, 0.74% VSS | sign-off `ir`, runs 32 and 33 | open (partition VDD) |
| DRC | no class beyond a stock block's | partition: none beyond the 11 stock rules on 88 of 437 windows (66,517 markers in those); top: not judged: run 33 stopped with 363 of 757 windows done, whose reports hold no M6.W.2 or M4.S.2 marker and 6 V5.S.1-2-3 markers (run 22: 279 beyond the stock rules) | sign-off `drc`, runs 32 and 33 | open (top not judged) |
| LVS | clean | both levels pass | sign-off `lvs`, runs 32 and 33 | closed |
| four-state reset | no control output X | none X, as RTL, synthesis and final netlists | `make check-xreset`, runs 25 and 31 | closed |
| scan shift | every chain | 68 chains, longest 2,202 flops, 24,765 output bits; all 17,610 and 1,567 scan flops on chains | `make check-scan`, runs 25 and 31 | closed |
| MBIST on netlist | all pass, fault on its own bit | pass, 3 faults on their bits | `make check-mbist`, runs 25 and 31 | closed |

## What is closed and what is open

Closed: the specification and interfaces (`doc/`), the RTL of both levels
(frozen), the bench with its reference model and 99% coverage, the
constraints of three modes at both levels, the partition's layout to GDS at
52% with every sign-off check of run 32 but the IR drop passed, the top's
layout to a merged GDS with no router marker, hold met in every mode and
corner, no pin over a slew or load limit and the IR drop within its share
(0.63% of VDD and 0.74% of VSS against 1.6%), the floorplan check, and the
project's own checks but flat timing: power at idle and partial load,
clock gating, SLVT share, utilization, reset from X, scan and MBIST on the
final netlists.

Open, each with its figure in `signoff/pending`:

- Setup at the top: -78.3 ps at SS in func and mbist (484 endpoints, TNS
  -14.2 ns), met at TT and FF; flat timing across the hierarchy reads
  -98.5 ps at SS. Every partition's slot inputs spend the locked 0.50 ns
  budget and 0.1 ns of the top's route, and the partition needs the rest
  behind its pins; its events leave 590 ps after its clock pin and cross
  up to 640 um to their buffers. Moving a partition's clock trades one side
  against the other (`runs/26-top-relay-and-routed-repair.rst`). The next
  step is in the partition: a registered event output at its pins and a
  shorter path behind its slot inputs.
- DRC at the top: run 33's deck had finished 363 of its 757 windows when
  the run was stopped to land; read from the reports of
  the finished windows (not a verdict), they hold no M6.W.2 or M4.S.2
  marker, the classes beyond the stock rules that run 22 found (177 and 92
  there), and 6 V5.S.1-2-3 markers at the partitions' edges near x = 685
  um (10 in run 22). Which of the other rules in those windows count as
  stock only the finished check says.
- The top's `levels` check, which needs a passing partition run.
- IR drop in the partition: 0.871% of VDD against 0.8% at the corner
  turn's register files, at y = 41 um near the die's south edge; VSS passes
  at 0.763%. Run 25's grid took the drop from 2.24% and 2.45%.
- Three checks of run 33 failed on items fixed since and judged again on
  their own: the `crossings` entry for scan chain 67 named the TAP register
  that the old stitch order ended on (`u_tap.result_shift[52]`, now
  `[56]`); it names the register's bits by pattern now and passes. The
  shift false path from the AHB clock into the core matched no path on
  this layout and is removed; `exceptions` then passes. The top's IR row
  in `signoff/pending` had nothing left under it and is removed.

## Known weaknesses

- The channel reorder stage drops a channel's words for a block when its
  slot words span more than 16 cycles, which the deframer contract rules
  out; nothing counts such a drop.
- `CH_STATUS` reads dTIM as 0; dTIM is reported in event values only.
- Reading the context of a channel that was never provisioned since power-up
  or BIST can raise an ECC event.
- The bench's twelve runs take 35 s on a quiet machine and 41 s on a loaded
  one, against an aim of 40 s. Several bench checks rest on cycle counts
  (the ring latency allowance, the test-mode windows after BIST start, the
  2,793-cycle multiframe constant) that an RTL change could move.
- Mutant survivors left in the partition's draw (run 32, 28 of 30; two
  other mutants were proved equivalent and not counted): the trace queue's
  close entry in bank 3 (`close_entry[2]` inverted), which loses a TIM
  event only when index-63 updates from all four trace SRAMs reach the
  trace unit within about seven cycles, and the reorder stage's held
  output word (`cw_data[20]` stuck at 0), which reaches only
  register-operation data with no flagged bytes. No test kills either
  yet.
- The top's draw (run 33, 26 of 30 and 16 of 20) left survivors that no
  test kills yet, all in partition logic seen through the top: the ring
  node's input valid (`u_part5`), the slot input's valid stuck at 1
  (`u_part1`), one SEC-DED syndrome bit (`u_part4`), one FAS count bit
  (`u_part7`), and in control logic the trace bank's issue (`u_part3`), the
  MSI tracker's first flag (`u_part5`), the trace queue's pick (`u_part2`)
  and a trace state update hit (`u_part5`, bank 3, bit 15). Their proofs of
  equivalence ran out of time in run 33 and were not judged.
- The partition's equivalence proof rests 628 of its 55,112 compare points
  (the context counters) on 20,000 random cycles rather than a full proof;
  sign-off passes it with that note (run 32).
- The kit's register-file abstracts leave M4 open between the pin column and
  the obstruction; the flow closes it in the design's copy of the abstract,
  and the files on disk are unchanged.
- The fast library has no A-to-Y arcs for XOR and XNOR cells, so those arcs
  are untimed at FF.
- The top's chain 67 ends on the TAP's registers, and its output is timed
  against TCK in shift by port; the sign-off entry for that crossing names
  the register's bits by pattern, since the stitch order decides which bit
  is last.
- The router's extraction reads 25% more wire capacitance on the top than
  sign-off's (142.8 against 114.0 pF over the nets of run 31), so the
  flow's own timing of the top reads setup -363.7 ps where sign-off reads
  -78.3 ps on the same layout, and the repair on routed wires works
  against that reading. The router's older extraction versions read 125.0
  pF.
- The top's clock tree step balances the partitions' clock pins on
  placement estimates; on the routed wires the pins come 76 to 163 ps
  earlier than the balance aimed at (run 29), which the slot inputs pay.
- Each call of the layout's make target merges the GDS again, which
  rewrites the partition's final GDS with a new date in its header; the
  shapes are unchanged, but sign-off's record of the file then differs.
- The top's setup depends strongly on small changes: one cell of difference
  in synthesis moved the flow's worst setup from -651 ps (run 19) to -321 ps
  (run 23).

## Building and testing

The test command is

    make ci

which runs the sign-off bench, coverage and mutant checks on both levels,
synthesis and the partition's flow through placement with an equivalence
proof of its netlist, the early sign-off run on each level, and the
floorplan check. `.ci/run` calls it. `make` builds both levels through
placement, the `oht_part-*` and `oht_top-*` targets take them on to GDS
(`make oht_part-views` writes the routed partition's LEF and timing views,
one corner a session), and `make checks` runs the project's own checks
(on the final layouts with `CHECKS_STAGE=final
CHECKS_PART_LEF=build/oht_part/final/oht_part.lef
CHECKS_PART_LIB=build/oht_part/final/oht_part_typical.lib`; flat timing
reads sign-off's extraction with `CHECKS_FLAT_SIGNOFF=` a folder of whole
sign-off runs).
Whole sign-off runs are `signoff run signoff/oht_part.toml` and then
`signoff run signoff/oht_top.toml`, one at a time, since each takes most of
the machine's memory: the partition's run holds 14 GB, and each of the
top's two mutant proofs up to 14 GB.

Needed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, NumPy for the IR maps, and
the four tools for synthesis, layout, simulation and equivalence that
`tools/README.rst` names with their versions. Everything that names those
tools stays in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interfaces, unit boundaries, integration notes, design review |
| `rtl/` | `lib` (clock gate, synchronizer, reset wrappers), `sram`, `part`, `top` |
| `tb/` | top bench, reference model, macro models |
| `tests/` | unit benches and the benches of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree and repair scripts of both levels |
| `signoff/` | sign-off configurations, locked limits, pending list, feed points |
| `checks/` | the project's own checks |
| `scripts/` | floorplan check, partition feed points, IR maps |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | tool settings and recipes |
