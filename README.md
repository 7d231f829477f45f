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

![oht_part routed, run 62](runs/images/oht_part_route.png)

![oht_top routed, its own wires with the partitions as frames, run 63](runs/images/oht_top_route.png)

![oht_part VDD drop, run 50 (run 35's layout, before the RTL mends and at the earlier load)](runs/images/oht_part_ir_vdd.png)

![oht_top VDD drop with the partitions' power, run 60 (run 59's layout, before the RTL mends and at the earlier load)](runs/images/oht_top_ir_vdd.png)

The design is **not signed off**. Six RTL defects found in simulation
(the reorder stage, the trace queue and the event queue) were mended after
the earlier sign-off runs, and both levels were laid out again from the
mended RTL; see `runs/61-rtl-mends-and-new-layouts.rst`. The figures of
the head (commit 44d6771 and the records after it) are:

- `oht_part`, layout of run 62 (commit dd544f9, DEF sha256 66a108a1...):
  whole sign-off run 64 (at dd544f9) ends **SIGNOFF PASS** with 27
  checks: setup +7.3 ps at SS, hold +11.9 ps, mutants 29 of 30 (control
  20 of 20), power 67.90 mW at TT on the full load of 3824-byte rows, IR
  drop 0.661% against 0.8%, DRC with no marker beyond the stock rules in
  88 of 437 windows, LVS, gatesim and coverage.
- `oht_top`, layout of run 63 (commit 44d6771, DEF sha256 ae64b347...),
  with the slot input buffers placed on channel rows: sign-off's slack and
  electrical checks (`--only slack,electrical`) read setup -46.5 ps at SS
  in func and mbist on 65 of 5,116 endpoints (TNS -0.81 ns, `slot6_sof`
  into `u_part6`), met at TT and FF, hold met, and electrical passes. Its
  whole sign-off run 65 had passed 25 checks (among them LVS, routing,
  gatesim, power, IR, coverage and mutants) with slack open when this file
  was written; DRC and levels had not reported, so the run has no verdict
  here.

The earlier whole runs judged the RTL of a2bce5d at the load of 16-byte
rows: the partition's runs 50 and 55 (layout of run 35) ended **SIGNOFF
PASS**, and the top's run 60 (layout of run 59) ended **SIGNOFF OPEN**
with slack alone open (setup -62.2 ps at SS). Those figures stand in the
table below where a row names those runs, and describe that RTL and load,
not the head.

Figures name their runs in `runs/runs.rst`; what is open is listed below
and, with its figure, in `signoff/pending`. CI (`.ci/run` from a fresh
clone with an empty HOME) last passed at 7d5c5f6, before the RTL mends; it
has not been run on the head.

## RTL freeze

The RTL of both levels was frozen at commit a2bce5d. After the freeze an
RTL change needs a reason from a report, a review or a failing test. The
six defect mends merged in a25a927 and dd544f9 are the only RTL changes
kept; each has a bench test that fails on the RTL before it. These were
tried and not kept:

- An event relay in front of each partition's event pins (3188260, called
  for by the top's slack in runs 19 to 21) made the top's timing and
  routing worse however it was placed (runs 27 and 28); b0e39bd removed it.
- A register stage for each partition's slot inputs in the central
  channel, with an input register in front of each event buffer (3a64871,
  called for by the top's slack in runs 39 and 44), could not be routed:
  its clock gates and hold buffers filled the channel (run 45); 406d8de
  removed it.
- The input register in front of each event buffer alone, with a third
  entry behind it (the event part of 3a64871, called for by the top's
  slack in run 53, where a partition's `evt_valid` into its event buffer
  was the worst path), raised the top's global-route overflow from 833 to
  11,607 tracks and was not routed (run 54); it was not committed.

The top's remaining setup miss lies on those event paths (run 58); the
changes on record are an event input stage that fits the channels, or a
shorter path behind the partition's slot inputs, whose budget the event
outputs now share through the partition's clock pin delay.

| outline | width (um) | height (um) | area (um2) | basis |
|---|---|---|---|---|
| `oht_part` die | 228.096 | 188.192 | 42,926 | core 225.936 x 186.03 um; routed utilization 51.9% (run 25) |
| `oht_top` die | 962.982 | 389.952 | 375,517 | four partition columns with 8.64 um channels and the east strip |

## Targets and results

Each figure names the run (`runs/runs.rst`) it was measured on. Runs 35
to 60 judged the RTL before the mends, and their power and IR figures the
load of 16-byte rows; runs 61 to 64 judge the head. Power
figures are estimates: the SRAM views are abstracts with typical-only
timing, and SRAM power is the specified budget per access.

| target | goal | measured | source | status |
|---|---|---|---|---|
| bench, RTL | 12 runs pass | 12 of 12, one bench for both levels (242,420 cycles) | sign-off `bench`, run 64; `tests/bench/run.sh` at dd544f9 | closed |
| throughput | `slot_words_per_kcycle` >= 916 | 916 | workload run, runs 55 and 58 | closed |
| coverage | 90% of lines and branches | partition 99.25% and 98.46%, top 99.38% and 98.79% | sign-off `coverage`, runs 55 and 58 | closed |
| mutants, partition draw | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (2 others proved equivalent) | sign-off `mutants`, runs 50 and 55 | closed |
| mutants, top draw | the same bars | 27 of 30, 16 of 20 in control logic, with the seven survivors listed below | sign-off `mutants`, runs 56, 58 and 60 | closed |
| partition cells | plan 25,000 (limit 50,000, synthesis up to 75,000) | 62,299 cells, 17,610 flops | synthesis, run 15 | plan corrected |
| top's own cells | plan 12,000 | 4,640 cells, 1,579 flops | synthesis, run 19 | plan corrected |
| FWD_DEPTH | 3 to 6 | 4 | | chosen |
| routed timing, `oht_part` | setup and hold met, every mode at SS, TT, FF | setup +7.4 ps at SS, +191.2 ps at FF; hold +14.1 ps at FF | sign-off `slack`, runs 50 and 55 | closed |
| routed timing, `oht_top` | the same | run 63: setup -46.5 ps at SS in func and mbist (65 endpoints, TNS -0.81 ns), met at TT and FF; hold met. Run 62: -211.4 ps (620). Before the mends, run 59: -62.2 ps (79) | sign-off `slack`, runs 63, 62 and 60 | open |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met at both levels: partition (runs 50 and 55), top on runs 53, 57 and 59 (278 slew pins on run 48 came from repeaters that the repair after legalization had sized down) | sign-off `electrical`, runs 55, 56, 58 and 59 | closed |
| flat timing | met across the hierarchy | run 59: setup -72.8 ps at SS in func and mbist (TNS -43.2 ns, `slot0_sof` into `u_part0`'s slot input stage, and the event paths), met at FF; hold -24.1 ps at SS and -16.6 ps at FF on three of the top's scan outputs, whose budget flat timing counts from a mean over both levels' registers. Run 53: setup -87.9 ps, hold -6.7 ps. Run 48: setup -216.9 ps, hold -84.0 ps | `make check-flat CHECKS_FLAT_SIGNOFF=build/signoff` on sign-off's extraction of both levels | open |
| partition utilization | 52% routed | 51.7% | `make check-ratios`, run 35 | closed |
| flops behind clock gates | >= 90% | 99.3% (partition 99.9%, the top's own flops 44.9%) | `make check-ratios`, runs 35 and 59 | closed |
| SLVT share | <= 25% of cells | 2.4% (partition 2.4%, the top's own cells 2.9%) | `make check-ratios`, runs 35 and 59 | closed |
| clock trees | insertion and skew recorded | partition 503.4 ps, mean 476.9 ps, spread 61.2 ps; top `core_clk` 1,173.0 ps, mean 1,120.7 ps, spread 493.1 ps (between the partitions' pins and the top's flops); `ahb_hclk` 214.6 and 16.3 ps; `jtag_tck` 196.5 and 8.0 ps; sign-off `clocks` passes at both levels (runs 55 and 60) | `make check-clock`, runs 35 and 59 | reported |
| idle power | <= 15% of full load | 3.69% (4.06 of 110.11 mW) | `make check-power`, runs 35 and 59 | closed (estimate) |
| partial power (20 of 80) | <= 40% of full load | 36.44% (partitions 37.04 of 107.39 mW, the top's own cells 3.09 of 2.72 mW) | `make check-power`, runs 35 and 59 | closed (estimate) |
| SRAM access on idle cycles | none | 0 | `make check-power`, runs 35 and 59 | closed |
| IR drop | 0.8% partition, 1.6% top | partition 0.614% VDD, 0.661% VSS (runs 50 and 55); top 1.021% with the partitions' power from run 55 (runs 56, 58 and 60; the VDD and VSS maps of run 60 read 1.02% and 0.88% at their worst pins) | sign-off `ir`, runs 55 and 60 | closed |
| power, workload at TT | estimate | partition 67.58 mW (SRAMs 54.50 mW); top 543.1 mW with the eight partitions (540.6 mW) | sign-off `power`, runs 55, 58 and 60 | reported (estimate) |
| DRC | no class beyond a stock block's | partition: no marker beyond the stock rules in 88 of 437 windows (runs 50 and 55); top on runs 53 and 57: 3 V5.S.1-2-3 markers at two partitions' pins in 757 of 3,783 windows (runs 56 and 58); top on run 59 (V5 closed over the partitions): no marker beyond the stock rules in the same 757 windows (run 60) | sign-off `drc`, runs 55, 58 and 60 | closed (sampled windows) |
| LVS | clean | partition passes (runs 50 and 55); top passes on runs 53, 57 and 59 | sign-off `lvs`, runs 55, 56, 58 and 60 | closed |
| four-state reset | no control output X | none X, as RTL, synthesis and final netlists | `make check-xreset`, runs 35 and 59 | closed |
| scan shift | every chain | 68 chains, longest 2,202 flops, 24,765 output bits; all 17,610 and 1,567 scan flops on chains | `make check-scan`, runs 35 and 59 | closed |
| MBIST on netlist | all pass, fault on its own bit | pass, 3 faults on their bits | `make check-mbist`, runs 35 and 59 | closed |

## What is closed and what is open

Closed: the specification and interfaces (`doc/`), the RTL of both levels
with the six mends, the bench with its reference model (twelve runs pass
at both levels, 242,420 cycles, the full-load and partial windows at
3824-byte rows of random payload), the constraints of three modes at both
levels, the partition's layout to GDS with SIGNOFF PASS in its whole run
64 (run 62's layout, every check, mode and corner),
and the top's layout to a merged GDS (run 63) with electrical passing and
hold met in sign-off. The top's static crossing names only the tied event
bits 7 to 15, and passes.

Open, each with its figure in `signoff/pending`:

- Setup at the top, at SS only: -46.5 ps in func and mbist on run 63 (65
  of 5,116 endpoints, TNS -0.81 ns), met at TT and FF. The worst paths
  are a partition's slot inputs (`slot6_sof` into `u_part6`), whose 0.50
  ns budget counts from the top's mean clock arrival, and a partition's
  event outputs into the top's event buffers. The flow delays each
  partition's clock pin on the global routes until the two miss alike.
- The top's whole sign-off run 65 on run 63: DRC and levels had not
  reported when this file was written. The top's power and IR checks pass
  there; their figures and the maps were not yet read.
- Power and IR at the full load of 3824-byte rows: the partition's power
  (67.90 mW) and IR drop (0.661%) pass in run 64, and the top's pass in
  run 65; the project's idle and partial ratios (`make check-power`) and
  the maps have not been measured on the new layouts and load. The IR maps
  above are of the earlier load.
- The project's own checks (`make checks`) and flat timing have not been
  run on the layouts of runs 62 and 63; their last figures (runs 35 and
  59) are of the RTL before the mends.

## Known weaknesses

- The project bench would not see the reorder stage's bypass defect come
  back in the held design: a stale entry then shows only when a slip
  follows a bypass by 16 places, which only the front-end unit bench
  (`tests/front`) drives.
- The trace queue's depth of 20 rests on a bound derived from the arrival
  rate; the check that the queue never overflows is in the trace unit's
  unit bench (peak 15 of 20), not in the RTL or the top bench, and the
  claim that no TTI byte arrives during the zero sweep after a core reset
  is reasoning, not simulation. The interface's wait of 40 cycles for a
  ring access behind a full queue does not count index-63 updates in a
  row.
- The full-load and partial windows are measured after a ROW_LEN write
  under traffic, so the frame in progress mixes 16-byte and 3824-byte
  rows, and no FAS, overhead or trace byte falls inside the windows.
- `CH_STATUS` reads dTIM as 0; dTIM is reported in event values only.
- Reading the context of a channel that was never provisioned since power-up
  or BIST can raise an ECC event.
- The bench's twelve runs took 36.3 s beside a layout run at dd544f9, and
  over 40 s on a more loaded machine. Before the mends they took 35 s on a
  quiet machine and 41 s on a loaded one before 46e9ac8, which adds 3.8% of cycles (232,967 against 224,537);
  on a loaded machine the partition's sign-off bench then took 43.1 s and
  the top's 36.4 s, against an aim of 40 s. Several bench checks rest on cycle counts
  (the ring latency allowance, the test-mode windows after BIST start, the
  2,793-cycle multiframe constant) that an RTL change could move.
- Run 64's partition draw on the mended RTL left one survivor, bit 2 of
  the constant in `4*k + chan_pointer` inverted in the trace bank's read
  row (`rtl/part/oht_ttu_bank.v`, `u_ttu.g_bank[1]`). Run trace now reads
  every accepted TTI word of P0's channels 1 and 2 (trace SRAMs 1 and 2)
  besides channels 0, 4 and 8, and fails on it.
- The top's draw also left three survivors in the trace unit. The tests
  for the first two were seen to fail on a mutated copy of the RTL and to
  pass on the RTL:
  - the changed bit of channel 63 (`u_part5`, bank 3, `update_hit[15]`
    stuck at 1 in its enable): run multislot adds channel 63 on P5 behind
    channels 3, 7 and 11 of its trace SRAM, with a trace whose byte 0
    changes in every multiframe. The mutant takes the neighbours' stable
    changed bit, accepts the trace and reports dTIM;
  - the trace queue's head lap (`u_part2`, bank 1, stuck at 1 on every
    pop): the head then runs round the empty entries and starts a lone
    update up to 19 cycles late. Run trace adds channel 77 alone in P2's
    trace SRAM 1, on two-frame trace multiframes, and fails when its twelve
    TIM events follow their index 63 bytes by latencies more than 3 cycles
    apart (103 to 104 cycles on the RTL, 103 to 123 on the mutant);
  - the data-stage enable of `d_expected` (`u_part3`, bank 0, `issue`
    stuck at 1): not killed, and we believe no test can kill it.
    `d_expected` is read only into `ring_rdata`, which is zero unless
    `d_valid` and `d_ring` are set, and `d_valid` is set only after an
    issue in the cycle before, where both forms load the same value. This
    is reasoning, not a proof by a tool.
- The survivors below are of the draws on the RTL before the mends; the
  trace queue's `close_entry` no longer exists.
- Mutant survivors of the draws of runs 32 to 34, and the bench runs added
  for them in 46e9ac8 (each test was seen to fail on a mutated copy of the
  RTL and to pass on the RTL). On the new bench sign-off's `mutants`
  check drew the partition's survivor 17 again (runs 50 and 55), and at the
  top the seven survivors below that sit in the partition's RTL (runs 56
  and 58), so the bench runs added for the top's draw kill other forms of
  those mutations but not the ones drawn:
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
    survivor was not reproduced (the later draw's form in the changed bit
    is killed, as above).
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
  placement estimates, which put the top's registers 200 to 270 ps too
  early against the routed layout (run 48 rebuilt). The pins are delayed
  again on the global routes, which read the slot inputs' slack within 10
  to 90 ps of the routed layout (runs 52 and 53); the figure depends on
  that reading, and the aim and balance in `flow/oht_top/align.tcl` are set
  from these two runs.
- The detailed placement step of the flow sets no excluded cells; any hook
  there that resizes or buffers must set them itself, as
  `flow/oht_top/legalized.tcl` now does (run 51).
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
  -177.8 ps (runs 43 and 44), 558 small obstructions in the partition's
  abstract moved it to -215.3 ps with 278 slew pins (run 48), and closing
  V5 over the partitions moved it from -66.7 to -62.2 ps but from 41 to 79
  endpoints (runs 57 and 59).
- The top's mutant survivors were not tried for equivalence in run 58: the
  proof's process was killed.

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
proofs takes up to 14 GB). The partition's whole run took 70 minutes
and the top's 50 to 54 on this machine (runs 55, 56 and 58). The layouts
of runs 35 and 59 were built with `make oht_part-views NUM_CORES=4` and
`make build/oht_top/final/timing.txt`; with the same count a rebuild gave
the same DEF (runs 35 and 37, twice, and run 55), and the top's layout
came out the same with 3 and 8 threads (run 57) and with 4 and 12 (run 59).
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
