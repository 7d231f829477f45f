70 A STATE word served in the cycle of its channel's clear
=========================================================

The event queue (``rtl/part/oht_evq.v``) gives a STATE word the cleared
state when its channel is cleared in the cycle the word is served
(``serve_cleared``). With that line taken out the term reads 0, the word
carries the old state, and since the serve clears the pending bit no
later word corrects it. Until 74a0795 no bench run served a channel in
the cycle of its clear, so that fault passed every test at both levels.

The test
--------

Run ``events`` now ends with a sweep on P0 (P0, so that the partition's
own bench instance, ``dut.u_part0``, sees it as well as the top's):

- every source is stopped, and channels 0 to 39 of P0 are provisioned
  again as ODU0 without stuffing, so that their frames start together,
  with STAT 1 and BDI clear;
- with ``evt_ready`` low, channels 0 to 34 change STAT, and their 35
  STAT events fill P0's path to ``evt_data`` (the queue's 16 entries and
  output register, the top's two-entry buffer and 16-entry FIFO). Channel
  35 + a (attempt a) changes STAT in the same frame; its event comes after
  theirs in slot order and is lost, so that channel alone is pending;
- P0's source is stopped, so that no context word delays the clear, and
  the map write that provisions channel 35 + a again clears it. A second
  process waits for the write's address phase, one more AHB edge (where
  the request level rises), the next core edge, and then 13 + a core
  cycles, and raises ``evt_ready``.

Each attempt must leave every filling channel's STAT word, no STAT word
of the channel and one or two STATE words, and the channel's last word
must be the cleared state 0x0001. The five outcomes must pass from two
STATE words (served before the clear, then the clear's own STATE word) to
one, so that one attempt served the channel in the cycle of its clear.

On the RTL (``tests/bench/run.sh`` at 74a0795):

.. code-block:: text

   P0 clear and serve, attempt 0: release 13 cycles after the request, ch35 left 2 STATE words
   P0 clear and serve, attempt 1: release 14 cycles after the request, ch36 left 2 STATE words
   P0 clear and serve, attempt 2: release 15 cycles after the request, ch37 left 1 STATE words
   P0 clear and serve, attempt 3: release 16 cycles after the request, ch38 left 1 STATE words
   P0 clear and serve, attempt 4: release 17 cycles after the request, ch39 left 1 STATE words
   events       PASS   4863 ms    41151 cycles

In a scratch copy of the bench with probes on ``u_part0.u_evq``, attempt
2 had ``in_clear`` and ``write_serve`` of channel 37 in the same cycle;
attempts 0 and 1 served two and one cycles before the clear, attempts 3
and 4 one and two cycles after it. The probes are not committed, since
the bench also runs on netlists, where those names do not exist.

On a copy of the RTL with line 245 of ``rtl/part/oht_evq.v`` (``assign
serve_cleared = ...``) deleted, same bench:

.. code-block:: text

   41158106 ns ERROR P0 clear and serve, attempt 2: ch37 last event 0x0946000c after the clear, expected the cleared state
   events       FAIL   3923 ms    41511 cycles

The sweep rests on cycle counts: the fill of 35 words, one AHB edge to
the request level, and the release that meets the clear, 15 core cycles
after the request's first sample on P0 (9 on P3, where the sweep was
first tried). An RTL change that moves
them fails the sweep's own check rather than passing it silently.

Run 70, bench, coverage and mutants of both levels
--------------------------------------------------

``make ci-bench NUM_CORES=8`` at 74a0795 (sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` of each level):

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
   * - oht_part
     - 12 runs pass (15 items), 25.1 s of RTL simulation
     - 99.78%, 99.02%
     - 30 of 30, 20 of 20 (caught 49, equivalent 3, hung 1 of 53 drawn)
   * - oht_top
     - 12 runs pass (17 items), 29.0 s of RTL simulation
     - 99.81%, 99.23%
     - 27 of 30, 19 of 20 (caught 44, hung 2, survived 4 of 50 drawn)

The top's four survivors are those of run 69 (``oht_ring_node.v:103``,
``oht_slot_in.v:69``, ``oht_secded_dec.v:53`` and ``oht_ttu_bank.v:206``);
sign-off did not try them for equivalence, the design being too large for
that step. Neither draw held the fault that the sweep was written for,
which is a deleted line rather than one of the draw's changes.

Not run on this bench: sign-off's ``gatesim`` (the synthesized and final
netlists of both levels were not rebuilt in this session), so the new
sweep has been simulated on the RTL only. The RTL, constraints and
layouts are those of runs 66 to 69, unchanged.
