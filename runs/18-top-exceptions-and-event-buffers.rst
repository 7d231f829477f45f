18 to 21 Top: grid cut pitch, crossing bounds and the event buffers
====================================================================

Four top runs against the partition of run 15, each from synthesis to GDS
on six threads (about 7 minutes a run). Runs 18 and 19 changed the grid,
the post-tree repair and the constraints; runs 20 and 21 tried to move the
event merger's input buffers next to their partitions and failed at global
routing. Run 19's layout is the one that went to sign-off.

Changes
-------

Run 18 (commit 5c19983):

- The M5-to-M7 grid connections get ``-cut_pitch {0.34 0.08}``. Their
  default via arrays put V6 cuts 34 nm apart where the deck wants 45, which
  gave 11,055 V6.S.1-2-3 markers in the DRC windows that run 17 finished.
- Setup repair after the tree may use only BUFx8 and stronger, as the
  repair at placement does; hold repair then gets every buffer and delay
  cell back. Run 17's final report showed BUFx2 chains with 300 to 530 ps
  slews on the event routes.
- In func and mbist the scan false paths cover ``core_clk`` only, so that
  the first SI of the AHB chain keeps the crossing bound that sign-off's
  ``constrained`` check asked for (run 17). The crossing from the core to
  the TAP is bounded at two core periods: only ``bist_done`` (into a
  two-flop synchronizer on TCK) and ``bist_fail`` (static once done, and
  masked by the synchronized done in the TAP's capture) cross there.

Run 19 (commit 648a8d1, constraints only):

- Run 18 showed that a ``set_max_delay -ignore_clock_latency`` from a port
  still counts the port's input delay, and that delay stands on the top's
  mean clock arrival (1.3 ns). The bounds from ``core_rst_n`` and from the
  scan inputs into the AHB and TAP domains are 3 ns, as in shift; run 18
  read -612 ps (``scan_in[64]`` to the AHB chain) and -293 ps
  (``core_rst_n`` to the AHB side's reset synchronizer) on them.
- Run 18's new synthesis has AHB-to-core paths straight into D pins (the
  request payload into the ring master's output register), whose hold in
  shift read -1,054 ps at SS, with the core tree 1.1 ns after the AHB tree.
  The shift constraints drop hold on those deselected D inputs again, as
  they do from the core into the other two clocks.

Runs 20 and 21 (not committed; the script is the event-buffer section
described here):

- Run 20 held each partition's event buffer (its 69 named cells) in a
  27 x 3 um region of the central channel in front of the partition's event
  pins. Global routing failed (GRT-0116): both buffer entries then ran to
  the merger, and 1,811 nets had to enter the east strip over 1,760 tracks.
- Run 21 added the gates whose inputs all come from one buffer (its output
  multiplexer, 1,103 cells in all) to the regions. Global routing read
  840,566 tracks over capacity at its eleventh extra round and was stopped.

Results
-------

Flow timing on extracted wires (``make build/oht_top/final/timing.txt``):

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - TNS SS (ps)
     - setup FF (ps)
     - hold SS / FF (ps)
     - shift hold SS (ps)
     - global-route overflow
   * - 18
     - -612.1
     - -170,032
     - -113.5
     - -23.5 / -47.6
     - -1,053.6
     - 1,178 tracks
   * - 19
     - -651.0
     - -179,371
     - met
     - met / met
     - met
     - 659 tracks
   * - 20
     - not reached
     -
     -
     -
     -
     - 97,572 tracks, failed
   * - 21
     - not reached
     -
     -
     -
     -
     - 840,566 tracks, stopped

Run 19 was built twice from the same commit and gave the same timing to
the tenth of a picosecond. Detailed routing left no marker in either run;
its last rounds worked on V6 cut spacing at the grid.

Run 19's worst paths run from ``u_part6``'s event outputs into its
buffer's entry registers, which the placer put at the east end of the
central channel with every other partition's buffer (x = 814 to 943 um),
so those events cross the die in one cycle. The deframer inputs stay near
-320 ps: the top's own registers are clocked at a mean of 1.3 ns, which is
where the port budget counts from, while the partitions' pins get the
clock at 0.63 to 0.86 ns and their registers about 0.5 ns later.
Closing the top needs the event buffers beside their partitions with only
the head word crossing to the strip (the tracks into the strip are the
limit), and a clock or budget split for the deframer inputs, as the record
of run 16 says.
