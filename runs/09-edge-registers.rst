09 Partition edge registers, routed again
=========================================

Commit dc3b088 registers ``bist_en`` and ``core_rst_n`` at the partition
edge on the ungated clock, and c29fdce passes ``FWD_DEPTH`` (default 4) to
the context pipeline. The partition synthesized to 62,279 cells and 17,610
flops and was taken to GDS on the flow of run 08 (commit 486e335); the top
was placed against its new abstract (commit cc5bc57).

.. image:: images/oht_part_route.png

Partition
---------

Placed, the partition now meets every mode with 78 ps to spare in func and
mbist. After the tree and routing (latency 408 to 450 ps, skew 42 ps,
12,313 and 1,280 hold cells, 42 gcell edges over capacity, no router
marker), one endpoint is left::

   -91.1  slot_valid -> u_root_gate.u_icg/ENA   (func and mbist, SS)
          input at 1,054.3 ps (620 after the reference register's clock
          at 431.6), required at 1,031.7 ps (root gate clocked at 25.3,
          setup 69.7)

``slot_valid`` is the last port term of the root gate's enable. Its budget
counts from the mean clock arrival at the registers, about 430 ps behind
the root gate, so the tree below the gate takes that time out of the path.
At placement, with ideal clocks, the same path had 361 ps to spare. The
path can only be cut in the RTL, for instance by clocking the slot input
registers ahead of the root gate and opening the root gate from a
registered ``slot_valid``.

.. list-table::
   :header-rows: 1

   * - mode
     - placed SS
     - routed SS setup
     - routed FF setup
     - routed hold SS / FF
   * - func
     - +78.0
     - -91.1 / -91 (one endpoint)
     - met
     - met / met
   * - shift
     - met
     - met
     - met
     - met / met
   * - mbist
     - +78.0
     - -91.1 / -91 (one endpoint)
     - met
     - met / met

The routed cells take 13,608 um2, so the utilization is 48.5% against the
planned 52%, as in run 08.

Top
---

.. image:: images/oht_top_place.png

The first top placement on the new abstract missed by 261 ps on a reset leg::

   -261.2  u_core_reset.u_stage2 -> part_reset_n[4]
           rebuffer6491  107.0 fF  229.7 ps
           rebuffer9557   25.1 fF  475.5 ps

Repair had met the path (+115 ps), but it put repeaters where the route
crosses a partition, and legalization moved them out into the channels,
leaving long stretches of unrepeated wire. Timing is now repaired once more
after legalization, and the new cells legalized again. The top then meets
func and mbist with 81.6 ps to spare, and shift. The long legs read::

   part_reset_n[0]/D   598.2 ps of 1,044.0   slack 445.8
   part_bist_en[0]/D   779.8 ps of 1,015.4   slack 235.7

Not checked: sign-off's routing check on this layout (it passed on run 08's
with nothing but its pending row to remove), and the top after placement.
