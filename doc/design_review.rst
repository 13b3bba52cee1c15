Design review
=============

The plan was reviewed twice against the requirements, by reading. The first
review worked ordinary operation, limits and budgets. The second worked resets,
mode changes and the word orders. Each row gives the failing case, its severity,
what was changed (or why nothing was), and the test or run that covers it. Rows
R1 to R10 come from the first review and S1 to S5 from the second.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With G2's stationary chunks taken from the dY feature-major macro, the
       first tile's reads queue behind the 8 writes of the last dY block on the
       same port, and the first gradient word is offered in cycle 37, over the
       36 of requirement 7.
     - high
     - G passes take the broadcast word from the error tensor and the
       stationary chunk from the activation tensor, which is complete long
       before. The cycle table in the specification is counted from the RTL's
       own stages.
     - Workload run, figure ``error_to_gradient_cycles`` (goal at most 36).
       Cycle table in the specification.
   * - R2
     - An in-order weight port stalls F1 by about 1,000 cycles when the
       optimizer sends W1 column beats first, and deadlocks when it also stops
       taking gradients.
     - high
     - The interface fixes the beat order (W2 row, W2 column, W1 row, W1
       column, halves back to back) and requires gradients to be accepted
       whatever happens to the beats. Other orders are slower and finish.
     - Workload run in the documented order. Run ``optimizer_order`` with
       another order, bit-exact.
   * - R3
     - A core reset in EX after 100 feature words makes every later batch
       shifted. A synchronous reset accepts one word at its first edge.
     - high
     - Replaced by S1 to S3 below: tile-reset outputs tell the neighbours to
       restart their streams, every store is emptied, and ports are reset
       synchronously with the logic behind them.
     - Core reset runs during feature load, weight load and error return,
       with an access on every port in the first cycle after release.
   * - R4
     - The weight-hold bit is copied only on a write, a register reset reaches
       the core by no transfer, and a write during a core reset is never
       acknowledged.
     - medium
     - Each domain's reset crosses to the other as a level. The core takes a
       full copy of CONTROL when it leaves reset and before each batch. The
       register side completes accesses on its own.
     - Register port reset run, core reset runs reading CONTROL back.
   * - R5
     - A weight word read once carries two chunks, and the second chunk of
       each of the four words has no register to wait in.
     - medium
     - Each weight word is read twice, and each unit has a current and a next
       chunk register.
     - Bit-exact F1, F2, EH and EX in every run. Flip-flop count of the
       operand path in the synthesis record.
   * - R6
     - An 8-entry output queue leaves 1 to 2 cycles of credit slack, and each
       lost cycle costs 128 cycles a G pass.
     - low
     - Twelve entries (three G tiles), credits taken at issue.
     - Workload figures ``pass_cycles`` and ``batch_cycles``.
   * - R7
     - Passes of 4,220 cycles would pass the batch goal while missing the
       4,096 cycles of requirement 6.
     - low
     - Goal ``pass_unit_cycles`` on the pass-cycle register.
     - Workload figure ``pass_cycles``.
   * - R8
     - The cell ceiling of 100,000 with a ratio of 1.5 passes three times the
       estimate.
     - medium
     - None to the limit. ``DOT_UNITS`` is set from the first synthesis count.
     - Cell count by module at the first synthesis, in the run records.
   * - R9
     - The IR check adds the stated macro power to each macro's own Liberty
       power, 62 mW in all against the 38 mW of requirement 8.
     - medium
     - None to the limit. Every SRAM clock is gated while its macro is idle,
       and the specification states the macro power used.
     - The ``ir`` check and the macro rows of the power report.
   * - R10
     - The leakage ECO targets of requirement 9 are in no locked file.
     - low
     - None. The ECO gets its own sign-off configuration with the same limits
       and a frozen table, and its Vt mix is counted by a script of our own.
     - The leakage ECO's configuration (a later stage).
   * - S1
     - After a core reset the plan drops words up to the next ``_last``. The
       encoder is at a tensor boundary, so its next complete tensor is lost,
       and the loss unit's 256 error words of the next batch are all dropped.
       G2 then waits for ever.
     - high
     - The dropping rule is deleted. Three outputs (``enc_tile_reset``,
       ``loss_tile_reset``, ``opt_tile_reset``) are high while the core is in
       reset, and the neighbours restart every stream at its first word when
       they fall.
     - Core reset runs: the first complete batch after each reset is
       bit-exact.
   * - S2
     - A core reset in EH keeps the W2 column store valid while the W1 and W2
       row stores empty. The optimizer's W2 column beats then block the W1 row
       beats that F1 needs, and the tile hangs.
     - high
     - Every core reset empties all four weight stores and opens all four
       windows. The optimizer reloads all of them from the first beat.
     - Core reset runs with a reset during EH and during weight load.
   * - S3
     - An asynchronously asserted reset drops ``ready`` inside a neighbour's
       setup window, so one of its registers sees a transfer and another does
       not. Tile registers also sample the reset at any phase.
     - high
     - Both edges of each reset are synchronized, and nothing is forced
       asynchronously. Each port stops from a flop of its own one cycle
       before the logic behind it is reset. The synchronized reset is timed
       as ordinary logic.
     - Core and register resets in mid-traffic in the bench, which checks
       every ready and valid low in the cycle before the tile-reset outputs
       rise. The ``slack`` and ``crossings`` checks of sign-off (not run
       yet).
   * - S4
     - With the plan's copy before each batch, changing the weight-hold bit
       between batches either refuses W1 column beats (wrong input error) or
       makes F1 wait for W1 row beats that are never sent.
     - medium
     - The copy for batch ``n`` decides all four windows that open during or
       at the end of batch ``n``. An open window stays open until filled.
     - Hold run with the bit set and cleared between batches.
   * - S5
     - The order of blocks on the encoder and loss links and of gradient
       words was open, and the gradient order depends on ``DOT_UNITS``.
     - medium
     - The interface gives the word-number formulas, for both legal values of
       ``DOT_UNITS``.
     - Model tests of both formulas. Every bench run checks the order for the
       built ``DOT_UNITS`` only, since the bench cannot override it.

Revision 2
----------

Revision 2 (the non-finite flags in STATUS) was reviewed the same way, against
the released interface, specification and RTL, with the flag then in bit 11
alone and taken at the end of EX. Rows V1 to V5 are its findings, and the
minor ones follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - The host reads BATCH_COUNT (n), a new status copy lands between its two
       accesses, and STATUS gives batch n+1's flag. A clean batch is dropped
       and an overflowed one applied.
     - high
     - STATUS bits 31:16 carry the batch count's bits 15:0 from the same copy
       as the flags, and the host reads STATUS alone.
     - Every bench run checks bits 31:16 and both flags of every STATUS read
       against the model for that count and pass (``tb/status_flags.svh``),
       with a read during EX and after every batch. The ``flags`` run.
   * - V2
     - Features 2^-13, weights 2^-3 and output error 2^123 give finite dW2
       and dW1 (2^118) but dX of 2^129, which leaves as +Inf. The flag stays
       0 and the host raises the loss scale again.
     - high
     - Bit 12 flags an infinity or NaN in the BF16 input error words as the
       queue takes them, taken at the edge at which the batch count
       increments, with the last word of that edge included.
     - Batch 3 of the ``flags`` run is this case (bit 11 0, bit 12 1), and
       batch 0 has the last dX word as the only non-finite value, finite in
       FP32 (``0x7F7F8000``) and +Inf in BF16.
   * - V3
     - With the flag taken at the end of EX, batch n+1's F1 starts about 46
       cycles later on weights already updated by batch n. Holding the update
       back costs about 1,700 cycles a batch, which requirement 6 cannot give.
     - high
     - Bit 11 is taken when the last G1 result enters the queue, where the
       pass field turns to EX, and belongs to the batch in EX while the field
       reads 6.
     - The ``flags`` run requires EX reads in which bit 11 has changed
       before the count moves (8 seen), and batch 0 has the last G1 word as
       its only non-finite gradient.
   * - V4
     - The release's timing ECO stage found that the router rerouted every
       guide with the other wires in place, broke 10,814 nets and crashed. A
       full reroute moves slack by several ps against +4.8 ps of setup, +5.3 ps
       of hold and a slew 0.6 ps under its limit, and there is no free site.
     - high
     - The ECO stage tries the changed nets alone first, else reroutes as the
       release's stage does and tells the chip top that every net's
       parasitics may change. It then repairs on extracted parasitics with the
       release's margins. New cells replace fillers.
     - Run ``rev2-route-trial`` (the changed nets alone kept 31 violations)
       and run ``rev2-eco`` (full reroute, repair and the figures before and
       after). The ``slack``, ``electrical`` and ``frozen`` checks of
       ``signoff/mlp_tile_rev2.toml``.
   * - V5
     - The running flag near the output queue lands on an entry's gated leaf.
       It is clocked only when that entry is written and misses a NaN in the
       other eleven entries, and its clear in F1 never happens.
     - high
     - New flops hang on leaves of the ungated ``core_clk`` tree (of
       ``cfg_clk`` on the register side), traced back to the clock port
       through buffers only, and are stitched between chain flops of the same
       leaf. The new ``status_hold`` bits share the load enable of the others
       and keep the names of the crossing entries.
     - Run ``rev2-eco`` (the stage's leaf and chain lines), the ``crossings``,
       ``equiv`` and ``gatesim`` checks of ``signoff/mlp_tile_rev2.toml``, and
       the scan shift of the revision 2 netlist.

Minor findings:

- A register stage ahead of a check would have to carry the valid and the pass
  qualifier, or the last word of a G pass is checked after the pass field has
  moved on. The checks have no register stage.
- The gradient tensors hold 8,192 FP32 values a batch, not 4,096.
- The shared sign-off settings named the release's design file, which an
  included file cannot override, so the ``design`` key moved into each
  configuration.
- The crossing entries name ``status_hold`` and ``status_shadow`` as whole
  buses, so the new bits take those names and are covered.
