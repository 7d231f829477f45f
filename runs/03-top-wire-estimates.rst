03 Top wire estimates from M6 and M7
====================================

Commit e50a5cd. Run 02 read the top's long buses with the platform's
average signal wire (32.3 ohm/um), while the top routes them on M6 and M7
(11.9 and 12.5 ohm/um). The top now estimates its signal wires from those
two layers, in placement, repair and placed timing. The partition was
synthesized again from newer RTL (60,300 cells) and its abstract renewed.

.. list-table::
   :header-rows: 1

   * - path (func)
     - run 02 (ps)
     - run 03 (ps)
   * - ``slot0_valid`` to ``u_part0``
     - -303.0
     - met
   * - ``core_rst_n`` to ``u_part0``
     - -175.7
     - met
   * - ``u_bist_sync.stage2`` to ``u_part0``
     - -243.2
     - -40.9
   * - worst scan port path
     - -775.1
     - -179.1
   * - top WNS / TNS
     - -775.1 / -23,205
     - -179.1 / -911

A new miss came out from under the old ones::

   -147.9  u_evt_merge.g_input[4].u_buffer.in_ready -> u_part4

The event merger's input buffer for each partition sat in the east strip
with the rest of the top's logic, so its ready went 900 um back to
``u_part4`` and ``u_part0`` within the cycle. Run 04 frees these buffers
from the strip.
