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

![oht_part routed, run 10](runs/images/oht_part_route.png)

The design is **not signed off**. Both levels are placed at full size, the
partition is routed to GDS, and the bench passes all twelve runs. What is
open is listed below and in `signoff/pending`.

## Targets and results

Each figure names the run (`runs/runs.rst`) or the commit it was measured
at. Power figures are estimates: the SRAM views are abstracts with
typical-only timing, and SRAM power is the specified budget per access.

| target | goal | measured | source | status |
|---|---|---|---|---|
| bench, RTL | 12 runs pass | 12 of 12, 33 s | `signoff --only bench`, both levels | closed |
| throughput | `slot_words_per_kcycle` >= 916 | 916 | workload run | closed |
| mutants, top draw | 26 of 30, and 14 of 20 in control logic | 27 of 30, 15 of 20 | `signoff --only mutants` at 797fbc8 | closed |
| mutants, partition draw | the same bars | 22 of 30 (control passes) | `signoff --only mutants` at 2745552 | open |
| partition cells | plan 25,000 (limit 50,000, synthesis up to 75,000) | 62,120 cells, 17,610 flops | synthesis, run 10 | plan corrected, see below |
| top's own cells | plan 12,000 | about 4,600 cells, 1,579 flops | synthesis, run 09 | plan corrected |
| FWD_DEPTH | 3 to 6 | 4 | | chosen |
| placed timing, oht_part | WNS >= -55 ps every mode | func +35.7, mbist +35.7, shift met | run 10 | closed |
| placed timing, oht_top | WNS >= -55 ps every mode | func +36.1, mbist +36.1, shift met | run 10 | closed |
| routed timing, oht_part | setup and hold met | setup +5.4 ps at SS; one shift hold endpoint -0.8 ps at SS | run 10, signoff `slack` | open (hold) |
| slew, oht_part routed | Liberty and SDC limits | 44 clock-gate SE pins of the scan_en tree, 0.438 ns against 0.32 | signoff `electrical` | open |
| clock tree, oht_part | built | 518 ps insertion, 63 ps spread | `make check-clock` | reported |
| routed oht_part | no router marker | 0 markers, 31 gcell edges over capacity | run 10 | closed |
| partition utilization | 52% routed | 48.3% | run 10 | open |
| equivalence, placed partition | proved | EQUIVALENT | CI, `make ci-flow` | closed |
| flops behind clock gates | >= 90% | 99.3% | `make check-ratios`, f74efaf | closed |
| SLVT share | <= 25% of cells | 2.2% | `make check-ratios`, f74efaf | closed |
| idle power | <= 15% of full load | 2.4% (3.0 of 123.4 mW) | `make check-power`, f74efaf | closed (estimate) |
| partial power (20 of 80) | <= 40% of full load | 55.2% | `make check-power`, f74efaf | open |
| SRAM access on idle cycles | none | 1,216 (trace reset sweep inside the idle window) | `make check-power` | open |
| four-state reset | no control output X | none X | `make check-xreset` | closed |
| scan shift | every chain | 8 chains of 2,201 or 2,202 (routed partition), 4 top chains of 392 | `make check-scan`, f74efaf | closed |
| MBIST on netlist | all pass, fault on its own bit | pass, 3 faults on their bits | `make check-mbist`, f74efaf | closed on the routed partition, placed top |
| static IR drop | 0.8% partition, 1.6% top | not run | | open |
| oht_top routing, GDS | routed and merged | not reached | | open |

## What is closed and what is open

Closed: the specification and interfaces (`doc/`), the RTL of both levels,
the bench with its reference model, the constraints of three modes at both
levels, placement of both levels at full size within 5% of the period in
every mode, the partition's route to GDS without router markers, the
floorplan check, and the project's own checks at placement.

Open, each with its figure in `signoff/pending`:

- Mutants drawn over the partition's own modules: 22 of 30 caught against
  26. The draw over the whole design passes.
- The partition's cell count is about 2.5 times the plan. The front end
  (flag arrays, two schedule copies, MSI tables, the reorder transpose)
  accounts for 39,000 cells. The planned size is corrected rather than
  the logic padded or cut.
- Partial load costs 53% of full load against 40%. The partition's clock
  power at 20 of 80 slots stays high, and the top's slot buses toggle on
  unprovisioned slots.
- Routed hold in shift at SS (-0.2 ps), routed utilization 48.3% against
  52%, and the top's clock tree, route and GDS.
- Power, IR drop, DRC and LVS have not run through `signoff` on any level.

## Known weaknesses

- The channel reorder stage drops a channel's words for a block when its
  slot words span more than 16 cycles, which the deframer contract rules
  out; nothing counts such a drop.
- `CH_STATUS` reads dTIM as 0; dTIM is reported in event values only.
- Reading the context of a channel that was never provisioned since power-up
  or BIST can raise an ECC event.
- The bench's twelve runs take 33 s on a quiet machine and up to 48 s on a
  loaded one, against an aim of 40 s.
- The kit's register-file abstracts leave M4 open between the pin column and
  the obstruction; the flow closes it in the design's copy of the abstract,
  and the files on disk are unchanged.
- Equivalence in CI covers the globally placed netlist only; the netlists
  after repair are left to the sign-off equivalence check, which has not run.
- The fast library has no A-to-Y arcs for XOR and XNOR cells, so those arcs
  are untimed at FF.

## Building and testing

The test command is

    make ci

which runs the sign-off bench check on both levels, synthesis and the
partition's flow through placement with an equivalence proof of its
netlist, the early sign-off run on each level, and the floorplan check.
`.ci/run` calls it. `make` builds both levels through placement, `make
signoff` and the `oht_part-*` targets take the partition on to GDS, and
`make checks` runs the project's own checks.

Needed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout, and the four tools for
synthesis, layout, simulation and equivalence that `tools/README.rst`
names with their versions. Everything that names those tools stays in
`tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interfaces, unit boundaries, integration notes, design review |
| `rtl/` | `lib` (clock gate, synchronizer, reset wrappers), `sram`, `part`, `top` |
| `tb/` | top bench, reference model, macro models |
| `tests/` | unit benches and the benches of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree and repair scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `checks/` | the project's own checks |
| `runs/` | run table, run records and pictures |
| `tools/` | tool settings and recipes |
