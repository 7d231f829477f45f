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

![oht_part routed, run 15](runs/images/oht_part_route.png)

![oht_top routed, its own wires with the partitions as frames, run 16](runs/images/oht_top_route.png)

![oht_top VDD drop, run 17 on run 16's grid](runs/images/oht_top_ir_vdd.png)

The design is **not signed off**. Both levels are routed to GDS, the top
with the eight partitions merged, and each has had a whole sign-off run
(run 17, `runs/17-whole-signoff.rst`): no verdict yet for `oht_part`, whose run had passed lock, size, design, structure, LVS, placement, equivalence and crossings when it ended unfinished for `oht_part` and
no verdict yet for `oht_top` either, whose run passed 20 checks and left slack, electrical, IR, constraints and exceptions open before the DRC deck had reported (its finished windows show via-spacing markers in the grid) for `oht_top`. The figures below are from commit a2bce5d
unless a row names another. What is open is listed below and, with its
figure, in `signoff/pending`.

## RTL freeze

The RTL of both levels is frozen at commit a2bce5d. After the freeze an RTL
change needs a reason from a report, a review or a failing test. The
changes already called for by this pass's reports are the top's slot-bus
stage (slack at the top, `check-power`) listed under open items.

| outline | width (um) | height (um) | area (um2) | basis |
|---|---|---|---|---|
| `oht_part` die | 228.096 | 188.192 | 42,926 | core 225.936 x 186.03 um; routed utilization 51.8% (run 15) |
| `oht_top` die | 962.982 | 389.952 | 375,517 | four partition columns with 8.64 um channels and the east strip |

## Targets and results

Each figure names the run (`runs/runs.rst`) or the commit it was measured
at. Power figures are estimates: the SRAM views are abstracts with
typical-only timing, and SRAM power is the specified budget per access.

| target | goal | measured | source | status |
|---|---|---|---|---|
| bench, RTL | 12 runs pass | 12 of 12, 35 to 41 s | sign-off `bench`, both levels | closed |
| throughput | `slot_words_per_kcycle` >= 916 | 916 | workload run | closed |
| coverage | 90% of lines and branches | partition 99.3% and 98.6%, top 99.4% and 98.9% | sign-off `coverage` | closed |
| mutants, partition draw | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20, at d9f9e3e before the gating of run 15 merged; not judged since | sign-off `mutants`, run 17 | open until judged on the gated RTL |
| mutants, top draw | the same bars | 27 of 30, 16 of 20 | sign-off `mutants` on the bench branch | closed |
| partition cells | plan 25,000 (limit 50,000, synthesis up to 75,000) | 62,314 cells, 17,610 flops | synthesis, run 15 | plan corrected |
| top's own cells | plan 12,000 | 4,640 cells, 1,579 flops | synthesis, run 16 | plan corrected |
| FWD_DEPTH | 3 to 6 | 4 | | chosen |
| routed timing, `oht_part` | setup and hold met, every mode at SS, TT, FF | setup +1.1 ps at SS (ring outputs), hold +16.8 ps at FF, on the flow's extracted wires; sign-off's own timing of run 14 passed, run 15's was not reached | sign-off `slack`, run 17 | open until judged |
| routed timing, `oht_top` | the same | setup -322.7 ps at SS, -86.4 ps at FF (core reset broadcast and deframer inputs), recovery -66.1 ps; hold met | sign-off `slack`, run 17 | open |
| flat timing | met across the hierarchy | func and mbist setup -386 ps at SS (deframer inputs), hold -4.3 ps at FF on one scan path into the top | `make check-flat`, run 16 | open |
| partition utilization | 52% routed | 51.8% | `make check-ratios`, run 15 | closed |
| flops behind clock gates | >= 90% | 99.3% | `make check-ratios`, run 15 | closed |
| SLVT share | <= 25% of cells | 2.7% | `make check-ratios`, run 15 | closed |
| clock trees | insertion and skew recorded | partition 504 ps, spread 49 ps; top `core_clk` 1,197 ps at its own flops (balanced to the partitions' insertion), spread 618 ps; `ahb_hclk` 203 and 35 ps; `jtag_tck` 193 and 9.5 ps; sign-off `clocks` passes at the top | `make check-clock`, run 16 | reported |
| idle power | <= 15% of full load | 3.7% | `make check-power`, runs 15 and 16 | closed (estimate) |
| partial power (20 of 80) | <= 40% of full load | 41.7% (partitions 37.2 of 107.7 mW, the top's own cells 10.7 of 7.1 mW) | `make check-power`, runs 15 and 16 | open |
| SRAM access on idle cycles | none | 0 | `make check-power`, runs 15 and 16 | closed |
| IR drop | 0.8% partition, 1.6% top | top 144% VDD and 114% VSS on run 16's grid (channels and east strip cut off from M7, fixed in a2bce5d and not yet judged); partition not judged | sign-off `ir`, run 17 | open |
| DRC, LVS | clean | LVS passes on both levels (partition run 15, top run 16); DRC not reached | sign-off `drc`, `lvs`, run 17 | open (DRC) |
| four-state reset | no control output X | none X, as RTL, synthesis and final netlists | `make check-xreset`, runs 15 and 17 | closed |
| scan shift | every chain | 68 chains, longest 2,202 flops, 24,765 output bits | `make check-scan`, runs 15 and 17 | closed |
| MBIST on netlist | all pass, fault on its own bit | pass, 3 faults on their bits | `make check-mbist`, runs 15 and 17 | closed |

## What is closed and what is open

Closed: the specification and interfaces (`doc/`), the RTL of both levels
(frozen), the bench with its reference model and 99% coverage, the
constraints of three modes at both levels, the partition's layout to GDS
at 52% with timing met on the flow's extracted wires, the top's layout to a
merged GDS with no router marker, the floorplan check, and the project's
own checks.

Open, each with its figure in `signoff/pending`:

- Timing at the top: setup misses by 323 ps at SS. The deframer inputs
  get 120 ps for routes of 250 to 300 ps between the locked 0.50 ns budget
  and the partitions' own 0.62 ns, and the synchronized core reset crosses
  the die from the east strip in one cycle. The next pass needs a budget
  split that the partition's slot inputs can meet, or a register stage for
  the slot buses in the top, which could also hold them on unprovisioned
  slots.
- Partial-load power: 41.7% of full load against 40%. The partitions meet
  it alone (34.5%); the top's slot-bus buffers toggle more at partial than
  at full load on the bench's random payload in unprovisioned slots.
- IR drop at the top: run 16's grid left the channels and the east strip
  without a path to the M7 straps. The fixed grid (run 17's layout) is not
  judged yet, and its flow timing reads setup -607.6 ps at SS.
- Slew at the top: 542 pins at SS on the long routes.
- The partition's whole sign-off run did not finish: gatesim, rtl, mutants
  on the gated RTL, DRC, IR, power, clocks and its own timing have not been
  judged on run 15, so the top's `levels` check is open.
- DRC has not reported on either level's GDS.
- Flat timing misses at both corners (the top's setup, and 4.3 ps of hold on
  one scan path from a partition into the top).
- Constraints at the top: one scan crossing from the core to the AHB domain
  without a bound in func and mbist. Three shift-mode false paths that
  matched no path in run 17 are removed since, unjudged by a whole run.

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
- Mutant survivors left in the partition's draw: the trace queue's close
  hold (two index-63 updates in one trace SRAM within a few cycles while a
  TIM event is pending), the reorder stage's held output word (reaches only
  register-operation data, which has no flagged bytes) and the trace fresh
  bit on channels 48 and 53, which the trace run does not provision.
- The partition's IR feed points follow the top's M7 straps as `u_part0`
  meets them; the other columns meet them 6.736 um further along the
  10 um strap pitch each.
- The kit's register-file abstracts leave M4 open between the pin column and
  the obstruction; the flow closes it in the design's copy of the abstract,
  and the files on disk are unchanged.
- The fast library has no A-to-Y arcs for XOR and XNOR cells, so those arcs
  are untimed at FF.
- The top's chain 67 ends on the TAP's registers, and its output is timed
  against TCK in shift by name; another stitch order would need that line
  changed.
- The top flow went on to detailed routing with global-route overflow left
  at the east end of the central channel; detailed routing cleared it.

## Building and testing

The test command is

    make ci

which runs the sign-off bench, coverage and mutant checks on both levels,
synthesis and the partition's flow through placement with an equivalence
proof of its netlist, the early sign-off run on each level, and the
floorplan check. `.ci/run` calls it. `make` builds both levels through
placement, the `oht_part-*` and `oht_top-*` targets take them on to GDS
(`make oht_part-views` writes the routed partition's LEF and timing views,
one corner a session), and `make checks` runs the project's own checks.
Whole sign-off runs are `signoff run signoff/oht_part.toml` and then
`signoff run signoff/oht_top.toml`, one at a time, since each takes most of
the machine's memory.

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
