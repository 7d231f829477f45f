Treherne-OHT integration notes
==============================

Treherne-OHT is handed to chip integration as one hard block, ``oht_top``,
which holds eight placed copies of the partition ``oht_part`` and a strip
of shared logic on its east edge. The block is 962.982 x 389.952 um, routes
signals up to M7 and takes its supply on M9. The functional rules are in
the Treherne-OHT specification and the ports and registers in the
Treherne-OHT interface.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - level
     - state
   * - GDS
     - ``oht_part``, and ``oht_top`` with the partitions merged
     - built from the routed layouts
   * - LEF abstract
     - ``oht_top``
     - built from the routed top by ``make oht_top-views``
   * - LEF abstract
     - ``oht_part``
     - built from the routed partition by ``make oht_part-views``
   * - Liberty timing view
     - ``oht_part``
     - built from the routed partition on its extracted wires by ``make
       oht_part-views``, at the slow, typical and fast corners, one corner
       a session. The top's sign-off reads all three.
   * - Liberty timing view
     - ``oht_top``
     - built from the routed top on its extracted wires by ``make
       oht_top-views``, with the partitions' views of the same corner, at
       the slow, typical and fast corners, one corner a session
   * - Verilog netlist, SPEF
     - both
     - written from the routed layouts
   * - SDC
     - both
     - one file for each of ``func``, ``shift`` and ``mbist``

The hand-off views are built by the repository's make flow, which has no
single hand-off target yet. The design is not signed off. Every open
sign-off item stands in the pending list of the sign-off configuration
with its figure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what the chip provides
   * - ``core_clk``
     - 900 MHz, asynchronous to the other two. It enters on the east edge
       at the central channel.
   * - ``ahb_hclk``
     - 500 MHz, the clock of the AHB-Lite fabric
   * - ``jtag_tck``
     - 50 MHz at most
   * - ``core_rst_n``
     - Asserted asynchronously. Release is synchronized inside the block,
       and the path from the pin to its synchronizers is bounded by
       3,000 ps.
   * - ``ahb_hresetn``
     - Released synchronously to ``ahb_hclk``, as AMBA requires. It is
       timed as an AHB input.
   * - ``jtag_trst_n``
     - Asserted asynchronously, released with TMS high. It is bounded by
       a quarter of the TCK period.

In ``shift`` every scan clock runs at 10 ns from one tester source, in
phase, and the three clocks are timed together. The AHB request hold-off
after ``ahb_hresetn`` is sized for the 2.0 ns and 1.111 ns periods, so a
slower ``core_clk`` in functional use would need a longer hold-off.

Port budgets
------------

The block meets the input and output delays of the Treherne-OHT
specification, section Budgets, with BUFx4_ASAP7_75t_R driving every input
and 5 fF on every output. The chip must keep its own paths to the block
within the rest of each period. The deframer buses of partition N enter
on the north edge above partition N's column. ``core_clk``,
``ahb_hclk``, their resets, ``scan_en`` and ``test_mode`` enter on the
east edge at the central channel, the other AHB ports and the event ports
above them, and the JTAG and scan ports below them.

Partition abstract
------------------

The partition abstract is 228.096 x 188.192 um with all 358 signal pins on
its south edge on M5. It blocks M1 to M6 except the M6 tracks that it
leaves to the top (track 3k, one in three) and its own one-track M6
supply straps, which are its VDD and VSS pins on a 0.96 um pitch, with
two more pairs in each 0.96 um over the corner turn's register files. Its die
height is 0.032 um over a multiple of 0.192 um, so a copy mirrored about x
keeps its reserved tracks on the top's M6 grid. The top places the lower
row mirrored and uses x positions on a 0.432 um grid.

Power
-----

VDD and VSS enter on groups of three M9 straps, 1.6 um wide and 5.2 um
apart, one group of each net under each column of bumps on the 50 um bump
pitch. M8 below is filled with 1.6 um straps of both nets in turn every
5.2 um. M8 and M9 carry no signals. M7 straps every 9.864 um, and one
narrow M7 strap of each net near each partition's middle, feed each
partition's M6 supply pins at every crossing; the partition's sign-off
takes its feed points from the same positions
(``signoff/oht_part_feeds.toml``). The
static IR drop at full load is shared as 0.8% of the supply in a partition
and 1.6% in the top, which is 3% at 1.25 times full-load power. The
SRAM power in the block's power and IR figures is the budget per access of
the specification, section SRAM power, and is an estimate.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - flops per chain
     - clock domains
   * - 0 to 63, chain ``c`` of partition ``p`` at ``8 p + c``
     - 2,201 or 2,202 (17,610 scan flops)
     - ``core_clk``
   * - 64 to 67, the top's own flops
     - 391 or 392 (1,567 scan flops)
     - ``core_clk``, ``ahb_hclk`` and ``jtag_tck``, with a lockup latch at
       each change

``scan_en`` selects shift and ``test_mode`` bypasses the reset
synchronizer and holds every SRAM access off, so a shift never writes a
memory. Both are static in functional use. The TAP controller, its
instruction register, the BIST request and TDO flops and the reset
synchronizers are asynchronous-reset flops and are not in any chain.
The top's chains are stitched in layout, so ``scan_out[67:64]`` is tied
low in the RTL.

Memory BIST through the TAP
---------------------------

IR and DR scans shift their least significant bit first.

#. Reset the TAP with TRST*, or with five TCK cycles with TMS high.
#. Load instruction 0x8 (MBIST_START), shift a 1 into its one-bit data
   register and pass Update-DR. ``bist_en`` rises at every partition's pin
   three core cycles later, which clears each partition's slot map.
#. Wait at least 2,570 core cycles (2.9 us) and two TCK cycles.
#. Load instruction 0x9 (MBIST_RESULT) and shift out 128 bits. Bit ``16 p +
   15`` is partition ``p``'s done and bits ``16 p + 14`` to ``16 p`` its
   fail bits, one per macro. A partition that is not done shows 0 in all
   16 bits.
#. Load MBIST_START again and shift a 0 to end the run, or use TRST*. The
   SRAMs return to the functional ports and every channel must be
   provisioned again.

IDCODE (0x1) reads ``32'h10A70001``. Its manufacturer field is zero and
must be assigned by integration.

Known limits
------------

- ``jtag_tdo`` has no output enable. It is driven low outside Shift-IR and
  Shift-DR, so it can't share a TDO line with another TAP.
- The cell counts differ from the plan (Treherne-OHT specification,
  section Cells).
