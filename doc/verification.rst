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
       cases, the protocol models' counterexamples and the protocol cases
       below. It ends with the cases of two ``SELECT`` commands in a row and
       of the command order (below).
   * - ``test=core_reset``, ``test=apb_reset``
     - Each reset alone in mid-traffic, with a candidate and an APB access in
       the first cycle after the reset ends. ``test=apb_reset`` ends with the
       cases of an APB reset under a waiting first beat and of snapshots
       kept across APB resets (below).
   * - ``test=config_in_reset``
     - A ``LANE_ENABLE`` write while ``rst_n`` is low (DR-4).
   * - ``test=apb``
     - Every register, every ``apb_pslverr`` case, lane enables steering
       candidates, the counters, and a disabled lane taking snapshot writes
       and readouts.
   * - ``test=counter_reset``
     - Counter reads across core resets (below).

All twelve runs take 20 to 27 s together, about 10 s of it in
``test=counter_reset``. Sign-off allows a bench twelve runs, so new cases join
an existing run where they fit. Each of the cases below can also be run alone
with ``make bench-one``, under the name given. ``make bench-faults`` plants 21
faults in the bench's view of the design (a wrong rate bit, a one-cycle
pass-through, a transfer during reset and so on) and each one fails its run.

The lane, the walker and the top each have a unit bench of their own in
``tests/unit``, which replays vectors from the reference model.

Epochs, command order and counters
----------------------------------

These cases check the rules of the specification's sections *Dispatcher*,
*Snapshot stack and commands* and *APB registers and crossings* where two
requests meet. Each starts from a core reset.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ``two_selects``
     - Six slots run with ``rate_ready`` low, so ``SELECT 1`` waits, and the
       command port takes ``SELECT 2`` behind it. A first beat X with the
       epoch bit of ``SELECT 2`` then waits until ``SELECT 2`` has finished
       and is rated from depth 2, although its bit is also that of the
       epoch before ``SELECT 1``. In a second variant a first beat Z with
       the other bit comes first. It belongs to the epoch of ``SELECT 1`` and
       is rated from depth 1. In a third, all 16 slots run and a first beat
       W of the current epoch is already waiting when ``SELECT 2`` is taken.
       W is taken in the current epoch from depth 0, and X still waits for
       ``SELECT 2``. Depths 0, 1 and 2 give X and Z different rates.
   * - ``command_order``
     - ``SELECT 1`` waits for eight running slots, and a ``COPY`` or an
       ``INIT`` waits behind it in the queue. A ``COMMIT`` of a held
       candidate H sent next stays behind that command. After a ``COPY`` of
       depth 3 into depth 2 and a ``COMMIT`` into depth 2, depth 2 holds H's
       final state. After a ``COPY`` of depth 2 into depth 3 and the same
       ``COMMIT``, depth 3 holds the old depth 2. After an ``INIT`` the
       ``COMMIT`` is refused, since the ``INIT`` made H stale, and
       ``REFUSED`` counts it. Last, a ``COPY`` of depth 1 into depth 3 waits
       in the queue's second entry behind an ``INIT``. It must not be
       refused, and ``REFUSED`` stays 0.
   * - ``apb_reset_hold``
     - Every slot is busy and a first beat X of the current epoch waits when
       a ``SELECT`` is sent, and then ``apb_presetn`` is low for a few
       cycles. A ``SELECT`` with nothing to load stays in the queue through
       the reset, as ``STATUS`` shows. A ``SELECT`` that loads does not start
       its load, although its last running slot frees while the ports are
       closed. In both, X is taken in its own epoch once the ports reopen,
       and the ``SELECT`` finishes after it.
   * - ``snapshot_reset``
     - One, two or three snapshots are taken since ``apb_presetn`` last
       rose, and the counts change again (20 candidates past the 16 slots
       and a refused command). Then ``apb_presetn`` is low for two to five
       cycles, alone or after ``rst_n`` low for four to eleven cycles and an
       ``INIT``, a ``SELECT`` and new counts. All five counters must then
       read the last snapshot, or 0 after the core reset, whatever the
       number of snapshots. Last, a snapshot write ends zero to three
       cycles before ``apb_presetn`` falls, and its copy must be read after
       the reset. On the RTL before commit a783879 the runs with one and
       three snapshots fail on every counter.
   * - ``counter_reset``
     - In each of 150 steps the bench makes counts, takes a snapshot and
       reads one counter, with ``rst_n`` falling 200 ps later than in the
       step before. The falls cover four ``apb_pclk`` periods before the
       read's setup and the whole read. The bench moves ``rst_n`` at once
       for this, instead of a quarter period after a ``clk`` edge. Each read
       returns the snapshot or 0. Every counter reads 0 after the reset and
       again after new counts, until the next snapshot. An APB reset alone
       then keeps the snapshot.

       Two sweeps of a ``COUNTER_SNAPSHOT`` write across core resets follow,
       with an ``INIT``, a ``SELECT`` and a first beat waiting on the closed
       ports after each reset so that ``STALL_CYCLES`` counts. The write is
       issued 0 to 27 cycles after ``rst_n`` falls. In 252 placements
       ``rst_n`` is low for four cycles and again for four cycles from 6 to
       41 cycles after the first fall. In 140 more a single reset lasts four
       to eight cycles, and ``STALL_CYCLES`` and ``CANDIDATES`` are read
       right after the write. All five counters are read once the
       configuration is back. A write whose request toggles four or more
       cycles before the last reset must read 0, and one whose request
       toggles after ``rst_n`` has risen must return its copy, within the
       model's counts around the copy. One in between may return either.
       Each sweep prints its outcomes. It fails if it never places a copy
       between two resets at most 25 cycles apart or a write's setup in the
       first ``apb_pclk`` cycle after ``rst_n`` rises, or if the first fall
       misses a tenth of the ``apb_pclk`` period.

Where a read returns 0 and where it returns the snapshot depends on when the
APB side sees the core's reset, so the bench only requires both outcomes in
the sweep. A torn value cannot appear in a simulation without delays. So a
separate checker, which ``make bench`` binds into the testbench, watches the
core's held counters. They must not change in the setup or access phase of a
counter read. A read that waits for a snapshot in flight is the one exception,
and they may then change in its setup or wait cycles but not in its last
cycle. The checker also watches the APB side's cleared flag, which selects 0
in place of the held counters. It must not change on the edge that ends a
read's setup phase. On a copy of the RTL whose counter reads do not wait for
that flag, this check fails in the first step of ``test=counter_reset``. The
checker reaches inside the design, which the sign-off bench must not do, so
sign-off runs ``test=counter_reset`` without it.

The same checker holds the snapshot handshake to its rule through APB
resets. The APB side's request must not change on the edge where
``apb_active`` falls, and the core must not copy while its synchronized
``apb_active`` is low. A simulation without delays passes both bits through
the synchronizer in the same cycle, so only this check sees a request cleared
in the reset's first cycle. On a copy of the RTL that does so it fails nine
times in ``test=apb_reset`` while the bench's own checks pass, and on a copy
whose core copies during an APB reset it fails nine times beside 20 counter
errors.

Protocol cases
--------------

Each protocol case is a list of steps in ``tests/cases`` that the bench runs
as part of ``test=commands``, and ``make bench-cases`` checks that the
bench's protocol steps match the files in that folder. The five below test
the specification's rules for slots, commands and epochs where the plan's
review found them at risk. Each starts from a core reset, apart from the
second part of ``protocol_release_during_commit``, and each has a fault that
shows its checks failing.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
     - Fault
   * - ``protocol_winner_overlap``
     - The winner of a set of four runs again alone with the hold flag, and
       a ``SELECT`` of the loaded, unchanged depth then finishes at once, so
       the next set's first beat is taken before the winner's result (DR-11).
       The winner's ``COMMIT`` into depth 1 is taken. The throughput itself is
       the figure of ``test=workload``.
     - 16, a ``SELECT`` of a depth that is not loaded
   * - ``protocol_running_during_write``
     - A held candidate that runs while a ``COMMIT`` writes its start depth
       finishes stale even though it codes none of the written contexts. Its
       ``COMMIT`` into depth 1 is refused and both luma and chroma probes see
       the old depth 1. A held candidate that starts after the write is
       ``protocol_start_after_write``.
     - 17, the bench takes the candidate as not stale
   * - ``protocol_current_epoch_select``
     - A first beat of the current epoch that reaches the port while a
       ``SELECT`` waits for a running slot is taken and computes from the old
       snapshot. The ``SELECT`` waits for its slot, and the next epoch's first
       beat then runs from the new depth. A limit of 2,000 cycles turns a
       beat that waits for good into an error.
     - 18, the beat carries the next epoch's bit; 19, the same with a
       ``SELECT`` that has nothing to load
   * - ``protocol_release_during_commit``, second part
     - Tag 7 in lane 0 slot 2 with every other slot held. After its
       ``COMMIT`` into depth 0 and a refused ``RELEASE``, the next first beat
       waits as long as ``STATUS`` shows the ``COMMIT`` and then takes that
       slot, a second one waits until a ``RELEASE``, and depth 0 holds tag 7's
       final state.
     - 20, one slot left free
   * - ``protocol_commit_behind_select``
     - ``SELECT 0`` and then a ``COMMIT`` into depth 0, with the running slot
       finished before the commands and with it still running. The next
       candidate's rate is the same in both and comes from depth 0 before
       the ``COMMIT``, which then takes effect for the following ``SELECT``.
     - 21, the ``COMMIT`` sent ahead of the ``SELECT``

Where a first beat of the current epoch is taken after the next ``SELECT``,
the bench accepts it until that ``SELECT`` has finished. It counts a
``SELECT`` as finished once the next epoch has started, or, for one with
nothing to load, when the beat reached the port only after the ``SELECT``
was taken (specification, section *Dispatcher*).

Proofs
------

``make prove`` (in CI) proves with Yosys' SAT solver, over every state of the
registers, that each lane's load enable in the dispatcher is set whenever a
beat goes to that lane (specification, section *Dispatcher*), which is what
lets the enable be wider than the exact placement. Its own test pairs each
lane's beats with the next lane's enable and must find a counterexample.

Mutants and coverage
--------------------

``signoff run --only mutants`` and ``--only coverage`` were run at both
levels on the RTL of this commit's parent series. Both pass their bars. The
mutants that survive are listed here with the reason no port can show them.
``--only mutants`` was run again at both levels on the current RTL, before
and after the directed case ``every_walker`` was added, and the lists below
are from the run after it.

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
     - Walker 0's coded-subblock flag set to 1 at a start instead of held
     - The flag is only read while the positions of a subblock enter the
       pipeline, and the first subblock decision after a start writes it
       before that.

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
``zero_subblock`` does so. A copy of the RTL with that register held in
every walker fails ``test=directed`` on five of its candidates from a start
of zeros, but passes from a start of ones, which is the start the mutant run
uses. The current mutant run draws the mutant in walker 3 of lane 0 alone,
where it survived, since the six candidates of ``zero_subblock`` take only
slots 0 and 1.

The case ``every_walker`` closes that gap. It starts with every slot free,
and its first 16 candidates take one walker each. Each has an origin whose
only level is at position 0, two sent subblocks of zeros beside it, and a
last subblock of zeros whose last position is past position 0. Its other 16
candidates are the same in chroma, with a level at the last position. A
register held at 1 takes that last subblock for an inferred one, and one held
at 0 misses the two beside the origin. With the case, the mutant run catches
that survivor in ``test=directed``, and the mutant run's own build of it
fails ``test=directed`` from a start of zeros as well as of ones. So does the
copy with the register held in every walker. The case adds about 700 cycles
to ``test=directed``.

The lane survivor is not the flag left unwritten after reset. That fault,
tried in walker 0 of each lane in a copy of the RTL, fails
``test=directed`` from a start of zeros and from a start of ones, both
before ``every_walker`` was added and after.

One walker branch is excluded from coverage: ``start`` is decoded from the
same load as ``beat_valid``, so ``beat_valid`` is always high with ``start``
and the other arm cannot be taken.

Protocol models
---------------

``make model`` runs the two Rumur models (see the specification, section
*Protocol models*). They run outside CI, in about nine minutes.
