06 The flow's checks on bad inputs
==================================

Each check that the partition flow makes was run once on an input made
wrong on purpose, on the bring-up netlist of run 01, to see it fail.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - constraints that match nothing (``checks.tcl``)
     - the functional constraints plus
       ``set_false_path -to [get_ports no_such_port]``
     - ``[ERROR FLW-0912] 2 constraints match nothing.``
   * - unconstrained endpoints (``checks.tcl``)
     - the functional constraints without the output delays of
       ``evt_valid`` and ``evt_data``
     - ``[ERROR FLW-0913] 33 unconstrained endpoints or unclocked
       registers.``
   * - macro legality (``macros.tcl``)
     - ``BANK_CHANNEL=40``, which pushes bank 7 past the core
     - ``[ERROR MPL-0034] Cannot place g_bank\[7\].u_bank.u_macro at
       (219.552, 23.04) (227.912, 51.04), outside of the core``
   * - unconnected supply (``pdn_check.tcl``)
     - one cell's VDD pin taken off its net after the grid
     - ``[ERROR FLW-0915] 1 supply pins are unconnected.``

The macro placement command refused the position before the script's own
inside-the-core test was reached; the overlap and grid tests of
``macros.tcl`` were not made to fail. Each failing stage stopped the flow
with a non-zero exit.

The flat timing check's choice of sign-off's extraction
(``CHECKS_FLAT_SIGNOFF``) was given a folder that holds no sign-off run
(``make check-flat CHECKS_FLAT_SIGNOFF=/var/cache/oht/no-such-run``, on
run 31's layouts): each mode and corner printed ``flat timing: input
missing: .../oht_top/parasitics/SS.spef`` (or ``FF.spef``) and the target
ended with ``Error 1``.
