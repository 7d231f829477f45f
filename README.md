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

![oht_top routed, its own wires with the partitions as frames, run 19](runs/images/oht_top_route.png)

![oht_part VDD drop, fed as run 24's grid meets it](runs/images/oht_part_ir_vdd.png)

![oht_top VDD drop, run 24's grid](runs/images/oht_top_ir_vdd.png)

The design is **not signed off**. Both levels are routed to GDS, the top
with the eight partitions merged, and each has had a whole sign-off run in
every mode (run 22, `runs/22-whole-signoff.rst`):

- `oht_part` (layout of run 15, commit 73fcd8c): SIGNOFF FAIL. Its only
  real miss is the IR drop (2.24% of VDD and 2.45% of VSS against 0.8%);
  slack, electrical, DRC, LVS, gatesim, mutants, power and the rest pass,
  and six checks failed only on pending rows left by run 17, since removed.
- `oht_top` (layout of run 19, a commit lost with its machine; see `runs/runs.rst`): SIGNOFF FAIL. 23 checks
  pass, gatesim, mutants, LVS, clocks and power among them; exceptions
  failed on one shift false path that matched no path (removed since);
  slack, electrical, IR, DRC and levels are open.

The repository's head differs from what run 22 judged in four ways, all
recorded: its top constraints keep one exception out of the synthesized
netlist's early run, which changes synthesis by one cell; its top grid puts
one strap of each net in every channel (run 24, judged for IR only: 14.6%
of VDD and 21.6% of VSS, from 211% and 153%); its bench checks two more
trace channels (passing with unchanged coverage on RTL at both levels, not
run on the netlists); and the partition's grid has twice the M5 and M6
straps and no supply via beside an SRAM pin (run 25, judged by sign-off
for DRC only, `runs/25-partition-grid.rst`). The figures below come from run 22 unless they name another run; what is open is listed below and,
with its figure, in `signoff/pending`.

## RTL freeze

The RTL of both levels is frozen at commit a2bce5d. After the freeze an RTL
change needs a reason from a report, a review or a failing test. The
changes already called for by this pass's reports are listed under open
items: a register stage for the slot buses in the top (top slack,
`check-power`), and an event buffer whose head word alone crosses to the
east strip, so that the buffers can stand beside their partitions (top
slack, runs 19 to 21).

| outline | width (um) | height (um) | area (um2) | basis |
|---|---|---|---|---|
| `oht_part` die | 228.096 | 188.192 | 42,926 | core 225.936 x 186.03 um; routed utilization 51.8% (run 15) |
| `oht_top` die | 962.982 | 389.952 | 375,517 | four partition columns with 8.64 um channels and the east strip |

## Targets and results

Each figure names the run (`runs/runs.rst`) it was measured on. Power
figures are estimates: the SRAM views are abstracts with typical-only
timing, and SRAM power is the specified budget per access.

| target | goal | measured | source | status |
|---|---|---|---|---|
| bench, RTL | 12 runs pass | 12 of 12 at both levels, 37.6 and 38.6 s | sign-off `bench`, run 22 | closed |
| throughput | `slot_words_per_kcycle` >= 916 | 916 | workload run, run 22 | closed |
| coverage | 90% of lines and branches | partition 99.3% and 98.5%; top 99.4% and 98.8% | sign-off `coverage`, run 22 | closed |
| mutants, partition draw | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 (run 22); 28 of 30, 20 of 20 with the bench of 7290d0e | sign-off `mutants`, run 22 and CI with that bench | closed |
| mutants, top draw | the same bars | 26 of 30, 16 of 20 | sign-off `mutants`, run 22 | closed |
| partition cells | plan 25,000 (limit 50,000, synthesis up to 75,000) | 62,299 cells, 17,610 flops | synthesis, run 15 | plan corrected |
| top's own cells | plan 12,000 | 4,640 cells, 1,579 flops | synthesis, run 19 | plan corrected |
| FWD_DEPTH | 3 to 6 | 4 | | chosen |
| routed timing, `oht_part` | setup and hold met, every mode at SS, TT, FF | setup +27.5 ps at SS, +140.5 at TT, +176.6 at FF; hold +17.0 ps at FF | sign-off `slack`, run 22 | closed |
| routed timing, `oht_top` | the same | setup -394.8 ps at SS (1,217 endpoints, TNS -95.4 ns), -62.6 ps at TT, met at FF; hold met | sign-off `slack`, run 22 | open |
| slew, capacitance | Liberty and SDC limits | partition met; top 774 pins over 0.32 ns at SS, one gate over its capacitance | sign-off `electrical`, run 22 | open (top) |
| flat timing | met across the hierarchy | setup -652.7 ps at SS in func and mbist, hold -13.9 ps at FF in func and -20.3 ps in shift, on the flow's extracted wires | `make check-flat`, runs 15 and 19 | open |
| partition utilization | 52% routed | 51.8% | `make check-ratios`, run 15 | closed |
| flops behind clock gates | >= 90% | 99.3% (partition 99.9%) | `make check-ratios`, runs 15 and 19 | closed |
| SLVT share | <= 25% of cells | 2.5% (partition 2.2%, top's own cells 20.2%) | `make check-ratios`, runs 15 and 19 | closed |
| clock trees | insertion and skew recorded | partition 504 ps, spread 49 ps (sign-off: 437 ps latency, 48 ps skew at SS); top `core_clk` 1,223 ps, mean 1,176 ps, spread 660 ps; `ahb_hclk` 218 and 39 ps; `jtag_tck` 206 and 11 ps; sign-off `clocks` passes at both levels | `make check-clock`, runs 15 and 19 | reported |
| idle power | <= 15% of full load | 3.7% | `make check-power`, runs 15 and 19 | closed (estimate) |
| partial power (20 of 80) | <= 40% of full load | 42.5% (partitions 37.2 of 107.7 mW, the top's own cells 12.0 of 8.0 mW) | `make check-power`, runs 15 and 19 | open |
| SRAM access on idle cycles | none | 0 | `make check-power`, runs 15 and 19 | closed |
| IR drop | 0.8% partition, 1.6% top | partition 2.24% VDD, 2.45% VSS (2.31% and 2.36% with run 24's feed points); run 25's partition grid 0.61% and 0.50% in the flow's drop analysis, from 0.96% and 0.96%, not judged by sign-off; top 211.3% VDD and 153.4% VSS on run 19's grid, 14.6% and 21.6% on run 24's | sign-off `ir`, runs 22 and 24; flow, run 25 | open |
| DRC | no class beyond a stock block's | partition: no marker beyond the stock rules in its 88 of 437 windows (44,569 in 11 stock rules), but the top's windows find M4.S.2 inside the partition copies; run 25's partition passes on 88 windows (66,517 stock markers) and has no M4.S.2 on the whole die; top 279 markers beyond the stock rules (M6.W.2 177, M4.S.2 92, V5.S 10) on 757 of 3,783 windows, none of run 17's V6.S | sign-off `drc`, runs 22 and 25 | open |
| LVS | clean | both levels pass | sign-off `lvs`, run 22 | closed |
| four-state reset | no control output X | none X, as RTL, synthesis and final netlists | `make check-xreset`, runs 15 and 19 | closed |
| scan shift | every chain | 68 chains, longest 2,202 flops, 24,765 output bits | `make check-scan`, runs 15 and 19 | closed |
| MBIST on netlist | all pass, fault on its own bit | pass, 3 faults on their bits | `make check-mbist`, runs 15 and 19 | closed |

## What is closed and what is open

Closed: the specification and interfaces (`doc/`), the RTL of both levels
(frozen), the bench with its reference model and 99% coverage, the
constraints of three modes at both levels, the partition's layout to GDS at
52% with sign-off timing and LVS met and its sampled DRC windows clean, the top's layout to a merged GDS
with no router marker and hold met, the floorplan check, and the project's
own checks.

Open, each with its figure in `signoff/pending`:

- Timing at the top: setup misses by 395 ps at SS. Every partition's
  event buffer stands at the east end of the central channel, so the far
  partitions' events cross the die in one cycle; moving the buffers beside
  their partitions failed global routing (runs 20 and 21), because both
  buffer entries then cross into the east strip. The deframer inputs miss
  by 101 to 269 ps: the partitions' registers are clocked earlier than the
  top's mean arrival, from which the locked 0.50 ns budget counts, and the
  partitions' own inputs take 0.62 ns. The next pass needs the event
  buffer's head word alone to cross, and a register stage or a budget split
  for the slot buses.
- Slew at the top: 774 pins at SS on the long event and slot routes, with
  no repair after global routing.
- IR drop: the partition's corner-turn register files reach 2.24% and
  2.45% (2.31% and 2.36% as run 24's grid feeds them), fed only where the
  top's M7 straps cross its single-track M6 straps. Run 25's grid (M5
  straps every 2.7 um, M6 strap pairs every 0.96 um) reads 0.61% and 0.50%
  in the flow's drop analysis, from 0.96% and 0.96%, and awaits sign-off's
  IR check, which takes over two hours. The top's channels lost
  a net on the 10 um strap pitch (run 22); the 9.864 um pitch of run 24
  fixes that and leaves 14.6% and 21.6%, rising along the central channel
  and peaking at the partitions.
- Partial-load power: 42.5% of full load against 40%. The partitions meet
  it alone (34.5%); the top's slot-bus buffers toggle more at partial than
  at full load on the bench's random payload in unprovisioned slots.
- Flat timing misses at both corners (the top's setup, and up to 20 ps of
  hold at top input ports in func and shift).
- The top's `levels` check, while the partition's IR is open.
- DRC at the top: the M6 piece of each M5-to-M7 grid stack in the central
  channel is one shape 8.6 um tall (M6.W.2), ten V5 cuts at those stacks'
  ends are too close (V5.S), and M4.S.2 markers sit at the same few places
  inside every partition copy, where the partition's own sampled windows
  did not look. Their cause, supply vias beside the pins of two SRAMs, is
  removed in the partition by run 25, and the top is not rebuilt since.
- The head's top layout (run 24) is judged for IR only. Its flow timing
  reads setup -338.7 ps at SS and hold -101.5 ps at FF, and the shift
  exception that failed run 22's `exceptions` check is removed, but no
  whole run has judged either.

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
- Mutant survivors left in the partition's draw (run 22, 28 of 30): the
  trace queue's close hold, which loses a TIM event only when index-63
  updates from all four trace SRAMs reach the trace unit within about seven
  cycles, as only 1-slot channels give (the trace unit's own bench kills it,
  the top bench would need about 67,000 more cycles), and the reorder
  stage's held output word, which reaches only register-operation data with
  no flagged bytes and is probably equivalent (not proved). The trace run
  now also provisions channels 48 and 53, which kills the two fresh-bit
  survivors of run 22 (CI's draw with that bench: 28 of 30, 20 of 20).
- The top's draw (run 22, 26 of 30 and 16 of 20) left survivors that no
  test kills yet, all in partition logic seen through the top: the ring
  node's input valid (`u_part5`), the slot input's valid stuck at 1
  (`u_part1`), one SEC-DED syndrome bit (`u_part4`), one FAS count bit
  (`u_part7`), and in control logic the trace bank's issue (`u_part3`), the
  MSI tracker's first flag (`u_part5`) and the trace queue's pick
  (`u_part2`).
- The partition's equivalence proof rests 631 of its 55,112 compare points
  (the context counters) on 20,000 random cycles rather than a full proof;
  sign-off passes it with that note.
- The kit's register-file abstracts leave M4 open between the pin column and
  the obstruction; the flow closes it in the design's copy of the abstract,
  and the files on disk are unchanged.
- The fast library has no A-to-Y arcs for XOR and XNOR cells, so those arcs
  are untimed at FF.
- The top's chain 67 ends on the TAP's registers, and its output is timed
  against TCK in shift by name; another stitch order would need that line
  changed.
- The flow's own timing of the top reads 250 ps worse setup than sign-off's
  on the same layout (its extraction of the long routes), and shows
  AHB-to-core hold paths into deselected D pins in shift that sign-off's
  timer finds no path for.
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
