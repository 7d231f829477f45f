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

![oht_part routed, run 35](runs/images/oht_part_route.png)

![oht_top routed, its own wires with the partitions as frames, run 48](runs/images/oht_top_route.png)

![oht_part VDD drop, run 32 (run 25's layout, before the corner turn's extra supply pairs)](runs/images/oht_part_ir_vdd.png)

![oht_top VDD drop with the partitions' power, run 34 (the grid of run 31, since replaced)](runs/images/oht_top_ir_vdd.png)

The design is **not signed off**. Both levels are routed to GDS, the top
with the eight partitions merged, and each level has had a whole sign-off
run in every mode (func, shift and mbist at SS, TT and FF); see
`runs/32-whole-signoff.rst`, `runs/34-grids-for-ir.rst` and
`runs/40-partition-rebuild-and-top-repair.rst`:

- `oht_part`, layout of run 35 (commit 2bd7a29, the corner turn's
  register files under two more M6 supply pairs), rebuilt from the
  committed files to the same DEF (sha256 31d5da21...): whole run 50
  (`signoff run --record -j 12 signoff/oht_part.toml` at 7e59295, alone on
  the machine, 2 h 8 min) ends **SIGNOFF PASS**: 27 checks pass, among
  them DRC (88 windows), LVS, slack (setup +7.4 ps at SS, hold +14.1 ps),
  electrical, gatesim, mutants (29 of 30, control 20 of 20), power
  (67.58 mW at TT on the workload) and the IR drop (0.614% of VDD, 0.661%
  of VSS against 0.8%); levels, goals, faults, frozen, antenna, rebuilt
  and record do not apply. Runs 40 and 49 on the same layout gave no
  verdict (a time-out since doubled, a kill for memory, a stop at landing).
- `oht_top`, layout of run 31 (commit 4bc191b): whole run 34 (eabd9ea)
  ends **SIGNOFF FAIL**: 25 checks pass; the IR drop fails (10.5% of VDD
  and 17.3% of VSS against 1.6%, with the partitions' 68 mW each); DRC is
  open on 4 V5 spacing markers where the central channel meets the
  partitions' edges (757 of 3,783 windows judged); slack is open (setup
  -78.3 ps at SS, and -752 ps of hold in shift from a constraint removed
  in 3ab388d); levels is open, as the partition's run 32 was.
- `oht_top`, layout of run 48 (commit f9b7b81: run 37's grid over run
  35's partition, the routed repair of a698964 and 4fca718, and the
  partition abstract that closes each of the partition's M6 wires): not
  through a whole run. Its LVS and routing checks pass; setup at SS
  misses by 215.3 ps (slot inputs, and the event buffers' ready into four
  partitions) and at TT by 17.4 ps; hold is met in every mode (+2.8 ps);
  electrical fails on 278 slew pins at SS. Run 44 (4fca718), one abstract
  earlier, passed 19 checks in a partial run (all but drc, ir, levels,
  mutants, gatesim, bench, coverage and record) with electrical met and
  setup -177.8 ps, but its LVS found 7 shorts between top nets through
  the partition's own M6 wires, which f9b7b81 mends. The project's own IR
  reading of run 37's grid, with sign-off's generated script and the
  partitions' 68 mW each, is 1.03% of VDD and 0.89% of VSS against 1.6%.

Figures name their runs in `runs/runs.rst`; what is open is listed below
and, with its figure, in `signoff/pending`. CI (`.ci/run` from a fresh
clone with an empty HOME) last passed at eabd9ea, in 56 minutes. It has
not been run from a fresh clone on the later commits, which change both
levels' grids, the partition's feed list and abstract, the top's flow and
shift constraints, the sign-off time-outs, the bench (46e9ac8) and the
records; of CI's steps, the early sign-off of both levels and the
floorplan check passed on f048ad4, and the bench and coverage checks of
both levels passed on the new bench.

## RTL freeze

The RTL of both levels is frozen at commit a2bce5d. After the freeze an RTL
change needs a reason from a report, a review or a failing test. Two such
changes were tried and taken out again, so the RTL at the head is that of
a2bce5d:

- An event relay in front of each partition's event pins (3188260, called
  for by the top's slack in runs 19 to 21) made the top's timing and
  routing worse however it was placed (runs 27 and 28); b0e39bd removed it.
- A register stage for each partition's slot inputs in the central
  channel, with an input register in front of each event buffer (3a64871,
  called for by the top's slack in runs 39 and 44), could not be routed:
  its clock gates and hold buffers filled the channel (run 45); 406d8de
  removed it.

The top's slack now calls for a change inside the partition, a shorter
path behind its slot inputs, whose input registers load through the
provisioned-slot mask and `slot_sof` (`runs/40-partition-rebuild-and-top-repair.rst`).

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
| bench, RTL | 12 runs pass | 12 of 12 at both levels | sign-off `bench`, runs 32 and 34 | closed |
| throughput | `slot_words_per_kcycle` >= 916 | 916 | workload run, run 32 | closed |
| coverage | 90% of lines and branches | partition 99.25% and 98.46% | sign-off `coverage`, run 32 (the top's passes in run 33) | closed |
| mutants, partition draw | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (2 others proved equivalent) on run 50; 28 of 30 on run 32 | sign-off `mutants`, runs 50 and 32 | closed |
| mutants, top draw | the same bars | bars met, with the same eight survivors | sign-off `mutants`, runs 33 and 34 | closed |
| partition cells | plan 25,000 (limit 50,000, synthesis up to 75,000) | 62,299 cells, 17,610 flops | synthesis, run 15 | plan corrected |
| top's own cells | plan 12,000 | 4,640 cells, 1,579 flops | synthesis, run 19 | plan corrected |
| FWD_DEPTH | 3 to 6 | 4 | | chosen |
| routed timing, `oht_part` | setup and hold met, every mode at SS, TT, FF | setup +7.4 ps at SS, +191.2 ps at FF; hold +14.1 ps at FF (run 35); +15.1 and +16.8 ps on run 25 (run 32) | sign-off `slack`, runs 35 and 32 | closed |
| routed timing, `oht_top` | the same | run 48: setup -215.3 ps at SS in func and mbist (1,302 endpoints, TNS -115.1 ns) and -17.4 ps at TT, met at FF; hold met in every mode (+2.8 ps). Run 44: -177.8 ps, met at TT. Run 31: -78.3 ps | sign-off `slack`, runs 48, 44 and 34 | open |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | partition met (runs 35 and 40); top met on runs 43 and 44, and on run 48 278 pins over the slew limit at SS (worst 0.4815 ns on an event buffer's entry input) and one output at 23.2 fF against 23.04 fF | sign-off `electrical`, runs 40, 44 and 48 | open (top, run 48) |
| flat timing | met across the hierarchy | run 48 on run 35: setup -216.9 ps at SS in func and mbist (TNS -60.6 ns, an event buffer's ready into `u_part5`'s event queue), met at FF; hold -63.3 ps at FF in func and mbist (`scan_in[65]` into an event buffer entry's scan input) and -84.0 ps at FF in shift (`evt_ready` into the merger's count); on runs 37 and 35: setup -130.6 ps | `make check-flat CHECKS_FLAT_SIGNOFF=...` on sign-off's extraction of runs 48 and 40 | open |
| partition utilization | 52% routed | 51.9% | `make check-ratios`, run 25 | closed |
| flops behind clock gates | >= 90% | 99.3% (partition 99.9%, the top's own flops 44.9%) | `make check-ratios`, runs 25 and 31 | closed |
| SLVT share | <= 25% of cells | 3.0% (partition 2.7%, the top's own cells 16.1%) | `make check-ratios`, runs 25 and 31 | closed |
| clock trees | insertion and skew recorded | partition 510.5 ps, mean 479.3 ps, spread 58.6 ps; top `core_clk` 1,032.4 ps, mean 945.0 ps, spread 557.7 ps (between the partitions' pins and the top's flops); `ahb_hclk` 217.0 and 46.1 ps; `jtag_tck` 220.3 and 6.5 ps; sign-off `clocks` passes at both levels (partition port skew 23.1 ps at SS, clock slew 25.5 ps) | `make check-clock`, runs 25 and 31 | reported |
| idle power | <= 15% of full load | 3.50% (3.98 of 113.50 mW) | `check-power`, runs 25 and 31 (power step run by hand, `runs/32-whole-signoff.rst`) | closed (estimate) |
| partial power (20 of 80) | <= 40% of full load | 36.38% (partitions 38.46 of 110.97 mW, the top's own cells 2.84 of 2.54 mW) | `check-power`, runs 25 and 31 (power step run by hand, `runs/32-whole-signoff.rst`) | closed (estimate) |
| SRAM access on idle cycles | none | 0 | `check-power`, runs 25 and 31 (power step run by hand, `runs/32-whole-signoff.rst`) | closed |
| IR drop | 0.8% partition, 1.6% top | partition on run 35's layout 0.614% VDD, 0.661% VSS (run 50; run 32 on run 25's layout read 0.871% VDD); top on run 31's grid 10.5% VDD, 17.3% VSS (run 34); top on run 37's grid 1.03% VDD, 0.89% VSS by the project's own run of sign-off's IR script with the partitions' 68 mW | sign-off `ir`, runs 50 and 34; own reading, run 37 | partition closed (run 50), top open |
| DRC | no class beyond a stock block's | partition on run 35: no marker beyond the stock rules in 88 of 437 windows (runs 40 and 50); top on run 31: 4 V5.S.1-2-3 markers beyond the stock rules, where the central channel meets the partitions' edges, in 757 of 3,783 windows (run 34); top on runs 37 to 48: not judged | sign-off `drc`, runs 40 and 34 | open (top) |
| LVS | clean | partition passes (run 40); top passes on run 48, and on run 44 found 7 shorts between top nets through the partition's M6 wires, which the abstract then let the top cross (mended in f9b7b81) | sign-off `lvs`, runs 40, 48 and 44 | closed |
| four-state reset | no control output X | none X, as RTL, synthesis and final netlists | `make check-xreset`, runs 25 and 31 | closed |
| scan shift | every chain | 68 chains, longest 2,202 flops, 24,765 output bits; all 17,610 and 1,567 scan flops on chains | `make check-scan`, runs 25 and 31 | closed |
| MBIST on netlist | all pass, fault on its own bit | pass, 3 faults on their bits | `make check-mbist`, runs 25 and 31 | closed |

## What is closed and what is open

Closed: the specification and interfaces (`doc/`), the RTL of both levels
(frozen), the bench with its reference model and 99% coverage, the
constraints of three modes at both levels, the partition's layout to GDS at
52% with SIGNOFF PASS in its whole run 50 (every check, mode and corner), the
top's layout to a merged GDS with no router marker, LVS clean and hold met
in every mode and corner, a whole sign-off run of each level in every mode
(run 50 for the partition, 34 for the top), the floorplan check, and the project's own checks but flat timing
(on the layouts of runs 25 and 31): power at idle and partial load, clock
gating, SLVT share, utilization, reset from X, scan and MBIST on the final
netlists.

Open, each with its figure in `signoff/pending`:

- Setup at the top: -215.3 ps at SS in func and mbist on run 48 (1,302
  endpoints) and -17.4 ps at TT, met at FF. The slot inputs of every
  partition miss: their 0.50 ns budget counts from the top's mean clock
  arrival, which on the routed tree lies 0.67 ns after the partitions'
  clock pins at SS but 0.12 ns at FF, where the same inputs' hold has
  about 10 ps (run 44). The event outputs leave no room to move the pins,
  and a register stage in the channel did not route (run 45). On run 48
  the event buffers' ready into four partitions misses as well (-83.5 to
  -215.3 ps). The change on record is a shorter path behind the
  partition's slot inputs.
- Electrical at the top on run 48: 278 pins over the slew limit at SS,
  worst on the event buffers' entry inputs, where the routed repair undid
  two of its three rounds; run 44's layout passed.
- DRC at the top: 4 V5.S.1-2-3 markers on run 31 where the central channel
  meets the partitions' edges (run 34); the layouts since run 37 are not
  judged.
- The top's IR drop and `levels` check: both read the partition's whole
  run in the same build, and none has ended since run 32. The project's
  own IR reading of run 37's grid is 1.03% of VDD and 0.89% of VSS.
- Flat timing across the hierarchy on runs 48 and 35: setup -216.9 ps at
  SS, hold -63.3 ps at FF in func (a scan input into an event buffer
  entry) and -84.0 ps in shift (`evt_ready` into the merger's count).
- CI from a fresh clone has not run since eabd9ea.

## Known weaknesses

- The channel reorder stage drops a channel's words for a block when its
  slot words span more than 16 cycles, which the deframer contract rules
  out; nothing counts such a drop.
- `CH_STATUS` reads dTIM as 0; dTIM is reported in event values only.
- Reading the context of a channel that was never provisioned since power-up
  or BIST can raise an ECC event.
- The bench's twelve runs took 35 s on a quiet machine and 41 s on a loaded
  one before 46e9ac8, which adds 3.8% of cycles (232,967 against 224,537);
  on a loaded machine the partition's sign-off bench then took 43.1 s and
  the top's 36.4 s, against an aim of 40 s. Several bench checks rest on cycle counts
  (the ring latency allowance, the test-mode windows after BIST start, the
  2,793-cycle multiframe constant) that an RTL change could move.
- Mutant survivors of the draws of runs 32 to 34, and the bench runs added
  for them in 46e9ac8 (each test was seen to fail on a mutated copy of the
  RTL and to pass on the RTL; sign-off's `mutants` check itself has not
  been run on the new bench at this commit):
  - partition draw, the trace queue's close entry in bank 3 (`close_entry[2]`
    inverted): killed by TIM clusters of two-frame trace multiframes in
    run multislot;
  - partition draw, the reorder stage's held output word (`cw_data[20]`
    stuck at 0): not killed, and we believe no test can kill it, since the
    held word reaches the pipeline only for register operations, whose
    flag count of 0 gates every use of the word;
  - top draw, the SEC-DED syndrome bit (`u_part4`), the FAS count bit
    (`u_part7`), the MSI tracker's first flag (`u_part5`) and the trace
    queue's pick (`u_part2`): every form of the mutation found at the
    named signal is killed (runs ecc, defects, msi and multislot);
  - top draw, the trace bank's issue (`u_part3`): killed but for its term
    in the data-stage register enable, which only `d_valid` reads;
  - top draw, the ring node's input valid (`u_part5`) in the enable of its
    data registers, and the slot input's valid stuck at 1 (`u_part1`) in
    the enables of `in_sof`, the HO overhead and the data registers: these
    forms survive, and we believe they can't be seen, since the ring holds
    one request at a time and every use of the slot registers is gated by
    `in_valid`. This is reasoning, not a proof;
  - top draw, the trace state update hit (`u_part5`, bank 3, bit 15): every
    form we could make is killed by the bench as it stood, so the draw's
    survivor was not reproduced.
  - partition draw of run 40 (on the bench before 46e9ac8), in control
    logic: bit 1 of `good_run + 2'd1` inverted in the multiframe unit
    (`rtl/part/oht_mfu.v`). No test was written, since we believe none can
    kill it: the run of good frames counts 0, 1, 2 and stays at 2, and the
    mutant counts 0, 3, 2 and stays at 2; a bad frame sets both to 0, and
    the count's only reader is the test `good_run != 2'd0` that clears
    dLOOMFI, which is false at 0 and true at 1, 2 and 3 in both. The count
    is not an output, and on the RTL it is on no scan chain. This is
    reasoning over the four values, not a proof by a tool.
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
  On run 35's partition the top's own registers came out later still:
  their mean arrival in the flow's reports rose from 0.95 ns (run 31) to
  1.24 to 1.27 ns (runs 36 and 37) with the pins near 0.5 ns.
- Sign-off's IR check of the top takes each partition's power from the
  partition's whole run in the same build. Run 33 ran before run 32 had
  its figure and read the abstracts' placeholder power, which is how the
  top's grid passed there and failed in run 34.
- The top's M7 straps near each partition's middle stand in the gaps that
  the slot buses' M7 wires leave (their ports sit above the partition
  pins); moving the partition's slot pins would move those gaps.
- Each call of the layout's make target merges the GDS again, which
  rewrites the partition's final GDS with a new date in its header; the
  shapes are unchanged, but sign-off's record of the file then differs.
- The top's setup depends strongly on small changes: one cell of difference
  in synthesis moved the flow's worst setup from -651 ps (run 19) to -321 ps
  (run 23), one buffer on an unused port moved sign-off's from -145.2 to
  -177.8 ps (runs 43 and 44), and 558 small obstructions in the partition's
  abstract moved it to -215.3 ps with 278 slew pins (run 48).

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
`signoff run signoff/oht_top.toml` in the same build, one at a time and
with little else on the machine: the top's IR and levels checks read the
partition's run, and each run takes most of the machine's memory (the
partition's main process held 15.8 GB, and two whole partition runs side
by side had one killed for memory, run 40; each of the top's two mutant
proofs takes up to 14 GB). The layouts of runs 35 and 48 were built with
`make oht_part-views NUM_CORES=4` and `make
build/oht_top/final/timing.txt NUM_CORES=4`; with the same count a
rebuild gave the same DEF (runs 35 and 37, twice), and other counts were
not compared.
`signoff/oht_part_feeds.toml` and `signoff/oht_top_bumps.toml` are
generated from the layouts (`make signoff/oht_part_feeds.toml
signoff/oht_top_bumps.toml`) and committed.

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
