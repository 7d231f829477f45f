Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. Each row is a
case that failed on the plan as it stood, the fix that the specification
now carries, and the test or run that must show the fix. A second reading
of the plan and the requirements (cases S1 to S5) was taken into the
specification before the RTL was written. A covering run that does not
pass yet stands in the pending list of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A channel of n slots left the demultiplexer slot word after slot
       word, so an 8-slot ODUflex saw its FAS bytes 16 positions apart and
       never framed.
     - serious
     - Read schedule in channel order and the channel reorder stage, which
       emits n words of consecutive channel bytes.
     - bench run ``multislot`` (8-slot, 2-slot, 3-slot on slots that are
       not adjacent)
   * - R2
     - Forwarding reached only the update stage, so back-to-back words of
       one channel lost BIP-8, BEI, BDI, STAT and FAS updates, and a
       read-clear behind a word erased new errors.
     - serious
     - Every context field is written by one stage with its own forwarding
       point, in two one-cycle loops (update and decode).
     - bench run ``multislot``, context pipeline unit bench
   * - R3
     - A fixed stage list made FWD_DEPTH 3 lose updates and 5 or 6 add
       compare logic with no work. A same-cycle read and write depended on
       the macro model.
     - serious
     - FWD_DEPTH sets the stage list, the window is exactly the stages in
       flight, and a same-cycle read and write is forwarded.
     - context pipeline unit bench at FWD_DEPTH 3, 4, 5 and 6
   * - R4
     - Three channels in one trace SRAM with frames in phase needed more
       port cycles than one port gives, and a ring read could land on a
       write.
     - moderate
     - One update queue per trace SRAM, one update per two cycles, ring
       accesses in the free cycles.
     - bench run ``trace`` (channels 0, 4 and 8 in phase with ring reads)
   * - R5
     - The throughput figure could not reach 916 at the ODU4 rate and had
       no margin at 11 valid words in 12.
     - moderate
     - The workload's deframer is valid in exactly 11 of 12 cycles, and
       words are counted over whole 12-cycle periods.
     - bench run ``workload`` prints ``FIGURE slot_words_per_kcycle``
   * - R6
     - Stacked macro bands were taller than the core.
     - serious
     - Context SRAMs moved into the north band beside the trace SRAMs, and
       core sized from the routed area.
     - floorplan check in CI
   * - R7
     - With 20 of 80 slots provisioned the corner turn still ran at full
       rate, so partial load was over half of full load.
     - serious
     - Quad write enables and byte masks from the map, only provisioned
       slots read, only provisioned words loaded. The schedule, the flag
       arrays, the rotators and the reorder ring have gates of their own,
       so that their clock trees stop between provisioned words.
     - power ratio of the ``partial`` and ``workload`` runs
   * - R8
     - The drop along the narrow partition M6 straps was counted by
       neither level.
     - serious
     - M7 straps every 10 um over the partitions, and the partition's IR check
       is fed only at those crossings.
     - IR check of both levels
   * - R9
     - Hold cells at about 2,100 SRAM inputs were in neither the cell nor
       the area budget.
     - moderate
     - Hold cells budgeted, and the core sized for 52% routed.
     - routed utilization and fast-corner hold
   * - R10
     - The logic budget left out the 5% derate.
     - minor
     - 0.88 ns flop to flop and 0.75 ns from an SRAM.
     - placed timing at SS
   * - R11
     - Gate enables had no reset term, so gated flops kept random values
       after reset and BIST could not clock gated SRAMs.
     - serious
     - Every gate enable includes the reset, and SRAM branch gates include
       ``bist_en``.
     - four-state reset run, bench run ``mbist`` with nothing provisioned
   * - R12
     - An AHB reset during a write let the next access take the old
       acknowledge.
     - serious
     - Synchronized busy level, and a new request only while busy is low.
     - bench run ``port_resets``
   * - R13
     - A synchronized AHB reset left the slave in reset after HRESETn rose,
       so the first access was lost.
     - serious
     - ``ahb_hresetn`` used directly as a synchronous reset.
     - bench run ``port_resets``
   * - R14
     - With synchronous-reset TAP flops and TCK parked, TRST* could not
       stop BIST.
     - serious
     - TAP controller, IR and the BIST request flop on asynchronous-reset
       flops.
     - bench run ``port_resets``, four-state run with TCK parked
   * - R15
     - A full event queue dropped events, so a defect reported only on
       change stood wrong.
     - serious
     - Per-channel pending bits and STATE events, and a coalesce counter.
     - bench run ``events``
   * - R16
     - After BIST every context row read uncorrectable and gave false
       defects.
     - moderate
     - ``bist_en`` clears the slot map.
     - bench run ``mbist`` under traffic
   * - R17
     - A core reset released in mid-frame shifted every slot for good, and
       a slip left stale flags.
     - moderate
     - Nothing written before the first ``slot_sof``, a slip check at
       ``k mod 5``, and slip handling as S5.
     - bench runs ``core_reset`` (release in mid-frame) and ``defects``
       (slip)
   * - R18
     - A double error was re-encoded clean, and an address fault could be
       miscorrected.
     - moderate
     - Cleared context and an ECC event on an uncorrectable error, and address
       columns of even weight.
     - bench run ``ecc``
   * - R19
     - Ring writes had no byte enables, so a byte write to expected TTI
       corrupted its neighbours.
     - moderate
     - Four byte enables in a 57-bit ring word.
     - bench run ``trace``
   * - R20
     - The kit's macro models have the wrong ports and OR their writes.
     - minor
     - Own models with the LEF's pins and a stated read-during-write
       result.
     - MBIST on the final netlist, and with a faulty model
   * - S1
     - Channel c on slot 37c mod 80 needs a data read and a flag read of
       every bank for each slot word, twice the read bandwidth.
     - serious
     - Flags kept in two 1,280-bit clock-gated flop arrays, read beside
       the data.
     - bench run ``multislot`` (scrambled slots at full rate)
   * - S2
     - After a two-cycle AHB reset the busy synchronizer read 0, so a new
       read took the old response, and a cleared payload could be written.
     - serious
     - Busy synchronizer resets to 1, payload flops have no reset, and no
       request or payload load until an old request must show as busy.
     - bench run ``port_resets`` (short AHB reset while busy)
   * - S3
     - A FAS hit in a middle word of an 8-slot group was overwritten by the
       next word's position add.
     - serious
     - FAS search ahead of the update loop, and the hit an input of the
       update loop, which alone writes the position.
     - bench run ``multislot``, context pipeline unit bench
   * - S4
     - An uncorrectable error or a slip was lost when the event queue was
       full, since the later STATE event no longer showed it.
     - serious
     - Sticky ECC and SLIP bits in the state value, cleared only when an
       event carrying them enters the FIFO.
     - bench run ``events``
   * - S5
     - A slip let the writer overwrite a block that was still being read.
     - serious
     - On a slip the reader stops, the reorder stage is flushed, both
       buffers are discarded and the block counter restarts.
     - bench run ``defects`` (slip in mid-block)
