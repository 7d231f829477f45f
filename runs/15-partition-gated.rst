15 Partition gated by provisioned slot
======================================

The partition RTL now loads its slot input registers only for words whose
group holds a provisioned slot, zeroes the bytes of unprovisioned slots
(with their GMP flags set) ahead of those registers, and gives the
demultiplexer's schedule, flag buffers, write rotator and read side and the
reorder stage's ring gates of their own (merge 73fcd8c, the branch's
commits 622e9ee to 0f61700). The bench gained the tests of merge 58b1831.
The partition was synthesized again and taken to GDS with the flow of
run 14.

Cause
-----

``make check-power`` read the partial run at 55.2% of full load. Per
instance, on the routed partition with the partial and full activity, the
demultiplexer's branch gate opened on every input word, so its tree drew
1.9 mW of a partition's 7.37 mW at partial, as much as at full load, and
6,728 flops sat below it. With the new gates the check reads, on a routed
partition inside the placed top:

.. list-table::
   :header-rows: 1

   * - standard cells at TT
     - before
     - after
   * - idle / partial / full (mW)
     - 3.01 / 68.04 / 123.35
     - 3.30 / 53.16 / 116.46
   * - partial / full
     - 55.2%
     - 45.6%
   * - one partition, partial / full
     - 49.9%
     - 39.2%
   * - top's own cells, partial / full (mW)
     - 9.20 / 5.49
     - 9.81 / 5.80

The rest of the miss is the top's slot buses. The bench drives random
payload on the 60 unprovisioned slots, so at partial the eight buses toggle
580 bits a cycle against 313 at full load, and their input buffers and
repeaters draw more than at full load.

Layout
------

Synthesis gave 62,314 cells (17,610 flops). The routed partition meets
timing on the flow's extracted wires, with little to spare at SS:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func, mbist
     - +1.1
     - +143.1
     - +45.3
     - +16.8
   * - shift
     - met
     - met
     - +45.3
     - +16.8

The worst setup paths are the ring outputs against their 0.80 ns output
budget (``ring_out_addr[10]``, +1.1 ps), then flop-to-flop paths from
+4.5 ps. Global routing ended with 961 tracks over capacity on 939 gcell
edges, against 82 in run 14, and detailed routing left no marker. Routed
utilization is 51.8% (21,788 um2), hold took 10,712 cells after the tree and
2,068 after global routing, and the tree has 458 to 493 ps of latency and
35 ps of skew.
