Senna-RE verification
=====================

The block is checked against two independent models. The reference model
(``model/senna_model.py``) implements the specification's rates and the top's
transaction behaviour, and writes the directed cases in ``tests/cases`` with
their expected rates. The top testbench (``tb/``) was written from the
specification alone and carries its own model of the rates, the slot table,
the stack and the epochs. It checks every field of every result against that
model, and the directed cases against the reference model's expectations, so
the two models are also checked against each other.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - The specification's workload, 24 sets of 64 candidates with their
       winners and commits. Prints ``FIGURE ctx_bins_per_cycle`` and
       ``FIGURE passthrough_cycles``.
   * - ``test=directed``
     - Every case in ``tests/cases``, DR-5's two cases among them.
   * - ``test=random`` (seeds 1 to 4)
     - Random candidates of every size, luma and chroma, sparse to dense,
       with back-pressure on ``rate_ready``, pass-through traffic, commits
       and releases.
   * - ``test=commands``
     - Hold, commit into the start depth and another, release, stale slots,
       every refusal, ``SELECT`` with all 16 slots running, DR-2 and DR-3's
       cases, and the protocol models' counterexamples.
   * - ``test=core_reset``, ``test=apb_reset``
     - Each reset alone in mid-traffic, with a candidate and an APB access in
       the first cycle after the reset ends.
   * - ``test=config_in_reset``
     - A ``LANE_ENABLE`` write while ``rst_n`` is low (DR-4).
   * - ``test=apb``
     - Every register, every ``apb_pslverr`` case, lane enables steering
       candidates, the counters, and a disabled lane taking snapshot writes
       and readouts.

All eleven runs take about 15 s together. ``make bench-faults`` plants 15
faults in the bench's view of the design (a wrong rate bit, a one-cycle
pass-through, a transfer during reset and so on) and each one fails its run.

The lane, the walker and the top each have a unit bench of their own in
``tests/unit``, which replays vectors from the reference model.

Mutants and coverage
--------------------

``signoff run --only mutants`` and ``--only coverage`` were run at both
levels on the RTL of this commit's parent series. Both pass their bars. The
mutants that survive are listed here with the reason no port can show them.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test can catch it
   * - lane
     - A readout bit of state bits 31:30 stuck at 0
     - Bits 31:30 of every context state are written as 0 and no reader
       uses them.
   * - lane
     - Bit 31 of a slot's rate stuck at 0
     - The largest rate a candidate can have is below 2^31 units.
   * - lane
     - ``reset || cfg_enable_q`` stuck at 0 in the lane's clock gate enable
     - The gate is only closed when the lane is idle, and every reset still
       sees a clock edge through the other terms, so no port differs.
   * - lane
     - The walker's staging-valid flag not cleared on reset or start
     - No neighbour read is in flight at a start, and the template edges are
       cleared before they are used after a reset.

At the top the survivors were these.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test can catch it
   * - top
     - A bit of the stack's step counter inverted in the INIT value of
       context 250
     - Contexts 162 to 255 are initialized and copied but no bin reads them.
   * - top
     - A level RAM's chip enable stuck at 1
     - It only adds reads whose data nothing uses.
   * - top
     - A stack RAM's enable stuck at 1
     - It only matters in a ``COMMIT`` into the start depth, which writes
       back the word it has just read.
   * - top
     - The walker's ``words_loaded`` inverted in the enable of its position
       select
     - It only matters when a subblock has nothing to read, and then every
       level and template value is already 0.

A fifth top survivor, the walker's register of whether a fetched neighbour's
position 0 was inferred, held at its first value, showed that no case sent an
all-zero subblock next to levels whose template reaches it. The directed case
``zero_subblock`` does so, and a copy of the RTL with that register held fails
``test=directed`` on five candidates.

One walker branch is excluded from coverage: ``start`` is decoded from the
same load as ``beat_valid``, so ``beat_valid`` is always high with ``start``
and the other arm cannot be taken.

Protocol models
---------------

``make model`` runs the two Rumur models (see the specification, section
*Protocol models*). They run outside CI, in about nine minutes.
