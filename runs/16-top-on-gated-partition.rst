16 Top against the gated partition
==================================

The top was synthesized again with the partition of run 15 and taken to
GDS with the flow of run 12, against the routed partition's views written
one corner a session (commit 94219ce also closes each M6 signal track of
the abstract with its own shape). Picture: the top's own wires, with the
partitions as frames.

(``images/oht_top_route.png``, which now shows run 19).

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - TNS SS (ps)
     - setup FF (ps)
     - hold SS and FF
   * - func, mbist
     - -387.8
     - -166,164
     - -128.9
     - met
   * - shift
     - met
     - met
     - met
     - met

The misses are the deframer inputs. Their locked budget leaves the top
0.50 ns after the clock, and the partition's own slot inputs take them at
0.62 ns, which gives the route from the north edge to a partition pin
120 ps. The routes take 250 to 300 ps, and the partitions' registers are
clocked about 60 ps before the mean arrival that the budget counts from.
The partition's slot input path now also passes the byte mask of run 15.
Closing this needs a budget split that the partition can meet, or a
register stage for the slot buses in the top (which could also stop the
buses toggling on unprovisioned slots), and both belong to the next pass.

The ``core_clk`` tree reaches the partitions' pins at 471 ps and the top's
own flops up to 1,048 ps, since those are balanced to the partitions'
insertion in their views. The pins themselves are reached over a spread of
about 130 ps. ``ahb_hclk`` has 29 ps of skew and ``jtag_tck`` 5 ps. Hold
took 408 cells. Global routing ended with 3,252 tracks over capacity at the
east end of the central channel, and detailed routing left no marker. The
design area is 345,397 um2, 93% of the core, nearly all of it partitions.
