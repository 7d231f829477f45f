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

![oht_part routed, run 66](runs/images/oht_part_route.png)

![oht_top routed, its own wires with the partitions as frames, run 67](runs/images/oht_top_route.png)

![oht_part VDD drop, run 68 on run 66's layout](runs/images/oht_part_ir_vdd.png)

![oht_top VDD drop with the partitions' power, run 69 on run 67's layout](runs/images/oht_top_ir_vdd.png)

Both levels are **signed off**: the partition's whole sign-off run 68
and the top's whole run 69 end **SIGNOFF PASS**. The project's own flat
timing check across the hierarchy still misses setup at SS (below).

The figures of the head are those of the layouts of runs 66 and 67,
built from the files of 93055f4 and 80b5140 and unchanged at the head,
and of the whole runs 68 and 69; see
`runs/66-input-hold-and-clock-pins.rst`:

- `oht_part`, layout of run 66 (DEF sha256 0e9d7066...): whole sign-off
  run 68 (at 93055f4) ends **SIGNOFF PASS** with 27 checks: setup +18.6
  ps at SS, hold +18.7 ps, mutants 29 of 30 (control 20 of 20), power
  68.06 mW at TT on the full load of 3824-byte rows, IR drop 0.661%
  against 0.8%, DRC with no marker beyond the stock rules in 88 of 437
  windows, LVS, gatesim and coverage.
- `oht_top`, layout of run 67 (DEF sha256 d83429c3...): whole sign-off
  run 69 (at d70253a, after run 68 in the same build) ends **SIGNOFF
  PASS** with 29 checks: setup +7.6 ps at SS, hold +12.4 ps, mutants 27
  of 30 (control 19 of 20), power 547.09 mW at TT with the eight
  partitions (544.48 mW), IR drop 1.028% against 1.6%, DRC with no
  marker beyond the stock rules in 757 of 3,783 windows, LVS, levels,
  gatesim and coverage.

Figures name their runs in `runs/runs.rst`; what is open is listed below
and, with its figure, in `signoff/pending`. CI (`.ci/run` from a fresh
clone with an empty HOME) passed at 2ec0ae4 in 34 min 28 s, with the
same bench, coverage and mutant figures as run 70. Since the whole runs
only the bench has changed (74a0795: run events also serves a channel's
STATE word in the cycle of its clear, `runs/70-event-clear-and-serve.rst`);
sign-off's bench, coverage and mutant checks of both levels pass on it
(run 70 and CI), while the whole runs 68 and 69, and their `gatesim`, are
of the bench before it.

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

The top's setup was closed without an RTL change: the partition's slot
inputs had carried hold buffers that the routed wires did not need, and
their hold is now repaired on extracted wires (run 66), and the top sets
the partitions' clock pins on extracted wires (run 67).

| outline | width (um) | height (um) | area (um2) | basis |
|---|---|---|---|---|
| `oht_part` die | 228.096 | 188.192 | 42,926 | core 225.936 x 186.03 um; routed utilization 53.0% (run 66) |
| `oht_top` die | 962.982 | 389.952 | 375,517 | four partition columns with 8.64 um channels and the east strip |

## Targets and results

Each figure names the run (`runs/runs.rst`) it was measured on. Runs 66
to 69 judge the head's RTL and layouts at the full load of 3824-byte rows. Power
figures are estimates: the SRAM views are abstracts with typical-only
timing, and SRAM power is the specified budget per access.

| target | goal | measured | source | status |
|---|---|---|---|---|
| bench, RTL | 12 runs pass | 12 of 12, one bench for both levels (259,668 cycles, 30.9 s) | `tests/bench/run.sh` at 74a0795; sign-off `bench`, run 70 (runs 68 and 69 on the bench before it) | closed |
| throughput | `slot_words_per_kcycle` >= 916 | 916 | workload run, runs 68 and 69 | closed |
| coverage | 90% of lines and branches | partition 99.78% and 99.02%, top 99.81% and 99.23% (run 70); runs 68 and 69: 99.78% and 98.88%, 99.81% and 99.12% | sign-off `coverage`, runs 70, 68 and 69 | closed |
| mutants, partition draw | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 on the bench of 74a0795 (run 70); 29 of 30, 20 of 20 on the bench of 93055f4 (run 68) | sign-off `mutants`, runs 70 and 68 | closed |
| mutants, top draw | the same bars | 27 of 30, 19 of 20 in control logic, with the four survivors listed below (runs 69 and 70; a draw on the bench of 2c044a9 left eight) | sign-off `mutants`, runs 69 and 70 | closed |
| partition cells | plan 25,000 (limit 50,000, synthesis up to 75,000) | 63,840 cells, 18,025 flops | synthesis, run 68 | plan corrected |
| top's own cells | plan 12,000 | 4,640 cells, 1,579 flops | synthesis, run 19 | plan corrected |
| FWD_DEPTH | 3 to 6 | 4 | | chosen |
| routed timing, `oht_part` | setup and hold met, every mode at SS, TT, FF | setup +18.6 ps at SS, hold +18.7 ps | sign-off `slack`, run 68 | closed |
| routed timing, `oht_top` | the same | setup +7.6 ps at SS, hold +12.4 ps (runs 67 and 69). Run 66: -2.0 ps on one endpoint; run 63: -46.5 ps (65) | sign-off `slack`, runs 67 and 69 | closed |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met at both levels | sign-off `electrical`, runs 66 to 69 | closed |
| flat timing | met across the hierarchy | runs 68 and 69: setup -43.0 ps at SS in func and mbist (TNS -14.1 ns, `slot5_sof` and the other partitions' `slot_sof` into their slot input registers), met at FF; hold met (+12.4 ps at FF). Run 59: setup -72.8 ps, hold -24.1 ps | `make check-flat CHECKS_FLAT_SIGNOFF=build/signoff` on sign-off's extraction of both levels (runs 68 and 69) | open |
| partition utilization | 52% routed, within 3 points | 53.0% | `make check-ratios`, run 66 | closed |
| flops behind clock gates | >= 90% | 99.3% (partition 99.9%, the top's own flops 44.9%) | `make check-ratios`, runs 66 and 67 | closed |
| SLVT share | <= 25% of cells | 2.4% (partition 2.4%, the top's own cells 2.2%) | `make check-ratios`, runs 66 and 67 | closed |
| clock trees | insertion and skew recorded | partition 476.7 ps, mean 444.9 ps, spread 69.9 ps; top `core_clk` 1,030.7 ps, mean 991.5 ps, spread 432.2 ps (between the partitions' pins and the top's flops); `ahb_hclk` 215.3 and 42.5 ps; `jtag_tck` 233.0 and 9.4 ps; sign-off `clocks` passes at both levels (runs 68 and 69; top latency 0.963 ns, skew 95.1 ps, port skew 24.9 ps) | `make check-clock`, runs 66 and 67 | reported |
| idle power | <= 15% of full load | 3.19% (4.00 of 125.35 mW of cells, at the full load of 3824-byte rows) | `make check-power`, runs 66 and 67 | closed (estimate) |
| partial power (20 of 80) | <= 40% of full load | 35.44% (partitions 41.63 of 122.43 mW, the top's own cells 2.79 of 2.92 mW) | `make check-power`, runs 66 and 67 | closed (estimate) |
| SRAM access on idle cycles | none | 0 | `make check-power`, runs 66 and 67 | closed |
| IR drop | 0.8% partition, 1.6% top | partition 0.661% (map: VDD 0.62%, VSS 0.66% at the worst pins, run 68); top 1.028% with the partitions' power from run 68 (maps: VDD 1.03%, VSS 0.89% at the worst pins, run 69) | sign-off `ir`, runs 68 and 69 | closed |
| power, workload at TT | estimate | partition 68.06 mW (SRAMs 53.17 mW), run 68; top 547.09 mW with the eight partitions (544.48 mW), run 69 | sign-off `power`, runs 68 and 69 | reported (estimate) |
| DRC | no class beyond a stock block's | partition: no marker beyond the stock rules in 88 of 437 windows (run 68); top: no marker beyond the stock rules in 757 of 3,783 windows (run 69) | sign-off `drc`, runs 68 and 69 | closed (sampled windows) |
| LVS | clean | partition passes (run 68); top passes (run 69) | sign-off `lvs`, runs 68 and 69 | closed |
| four-state reset | no control output X | none X, as RTL, synthesis and final netlists | `make check-xreset`, runs 66 and 67 | closed |
| scan shift | every chain | 68 chains, longest 2,254 flops, 24,981 output bits; all 18,025 and 1,567 scan flops on chains | `make check-scan`, runs 66 and 67 | closed |
| MBIST on netlist | all pass, fault on its own bit | pass, 3 faults on their bits | `make check-mbist`, runs 66 and 67 | closed |

## What is closed and what is open

Closed: the specification and interfaces (`doc/`), the RTL of both levels
with the six mends, the bench with its reference model (twelve runs pass
at both levels, 259,668 cycles, the full-load and partial windows at
3824-byte rows of random payload), the constraints of three modes at both
levels, the partition's layout to GDS with SIGNOFF PASS in its whole run
68 (run 66's layout, every check, mode and corner), the top's layout to a merged GDS with SIGNOFF PASS in its whole run 69
(run 67's layout, every check, mode and corner, and the partition's run
read by `levels`), and the
project's power, reset, scan, MBIST, ratio and clock checks on both
layouts. The top's static crossing names only the tied event bits 7 to
15, and passes.

Open, each with its figure in `signoff/pending`:

- Flat timing across the hierarchy (`make check-flat`, the project's own
  check, on sign-off's extraction of runs 68 and 69): setup -43.0 ps at
  SS in func and mbist (TNS -14.1 ns), on the partitions' `slot_sof`
  into their slot input registers; met at FF, and hold met in every mode.
  Sign-off times the top through the partition's timing views, where the
  same paths meet by 7.6 ps or more; flat timing counts the input budget
  from a mean over both levels' registers, which we take to be the
  cause; the two readings were not reconciled.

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
- The bench's twelve runs took 30.9 s at 74a0795 on an idle machine
  (259,668 cycles; 28.1 s and 245,516 cycles at 35caac1 beside a sign-off
  run), against an aim of 40 s; before the mends they took 41 s on a
  loaded machine. Several bench checks rest on cycle counts (the ring
  latency allowance, the test-mode windows after BIST start, the
  2,793-cycle multiframe constant, the trace latency spread of run trace,
  and the clear-and-serve sweep's 35-word fill and release delays in run
  events) that an RTL change could move; the sweep fails, rather than
  passes, when its delays no longer straddle the clear.
- Deleting the event queue's `serve_cleared` line (`rtl/part/oht_evq.v`),
  so that a STATE word served in the cycle of its channel's clear carries
  the old state, passed every test at 75913b6. Run events now ends with a
  sweep on P0 that serves a lost channel's STATE word from 2 cycles before
  to 2 after the map write's clear, and wants the cleared state last; it
  was seen to fail on a copy of the RTL without the line and to pass on
  the RTL (`runs/70-event-clear-and-serve.rst`). The sweep has run on the
  RTL only: sign-off's `gatesim` was not run on this bench.
- Runs 64 and 68's partition draw on the mended RTL left one survivor, bit 2 of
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
- The top's draw left five more survivors outside the trace unit (the
  stand-alone draw of the mutant check on 2c044a9). Two have tests that
  were seen to fail on a copy of the RTL with the mutation in the named
  partition alone, from zero and from all-ones register states:
  - the schedule builder's empty test (`u_part2`, `hits_empty` stuck at 0
    in `oht_sdm_sched.v`): run partial now reads PERF_WORDS of every
    partition after the window and wants 11 x 20 / 80 words a period
    within 40 (the mutant read 4,895 where 1,223 were due);
  - the MSI tracker's first flag (`u_part5`, `msi_first` stuck at 1 in
    `oht_mfu.v`): run msi sends MSI B to P0 and P5 in multiframes that
    lose MFAS 40, so none completes and MSI A must stay accepted;
  - the ring node's input valid in its hold term (`u_part5`,
    `oht_ring_node.v`) and the SEC-DED decoder's compare for data column 8
    with syndrome bit 4 stuck at 1 (`u_part4`, `oht_secded_dec.v`) were
    shown equivalent by miter proofs run outside the repository (the
    decoder's with the clock gate taken as a wire); those proof scripts
    are not committed, so the claim can't be rerun from here;
  - the slot input's valid stuck at 1 in the data registers' enable
    (`u_part1`, `oht_slot_in.v`): no test, since we believe nothing reads
    a word that the mutant loads and the RTL doesn't; a scratch assertion
    on that was never hit in the twelve runs. This is reasoning, not a
    proof.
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
- The top's mutant survivors were not tried for equivalence in runs 58
  and 69: the proof's process was killed in run 58 and in a stand-alone
  draw on 2c044a9, and run 69 found the design too large for it.
- The top's setup margin is small (+7.6 ps at SS in run 67's sign-off)
  and rests on the partition clock pins' last step (`flow/oht_top/eco.tcl`),
  which sizes the pin's driver from the flow's extraction; sign-off read
  the slot inputs about 8 ps worse than that extraction on run 66.
- The flow's own timing of the partition reads -6.7 ps at SS on its ring
  and `bist_fail` outputs (run 66), where sign-off reads setup met by 18.6
  ps.
- The partition's hold repair on extracted wires first takes out every
  hold buffer behind the slot, ring and `evt_ready` inputs (587) and puts
  back 2,513 buffers; the figure of 90 ps too much hold in front of the
  input registers is of run 62's layout.
- In run 68 the partition's GDS was merged again (same shapes, a new date
  in its header) 41 minutes into the run, after LVS had passed on the
  earlier file; DRC and the run's record read the new one.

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
proofs takes up to 14 GB). The partition's whole run took 1 h 48 min
and the top's 1 h 31 min with `-j 7` and `-j 8` (runs 68 and 69). The layouts
of runs 66 and 67 were built with `make oht_part-views NUM_CORES=8` and
`make build/oht_top/final/timing.txt NUM_CORES=8`; on earlier runs with the same count a rebuild gave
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
