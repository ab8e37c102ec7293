Design review
=============

The plan was reviewed before any design work against the Senna-RE
requirements, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the two levels and the corners,
the clock and power plans, and the design's own hazards. Each row below is a
fault that was shown with a failing case, the fix now in the specification
(or the reason for none), and the test or run that covers it. DR-11 came later,
from the throughput analysis made while the specification was written, and
went through the same review. DR-12 to DR-16 come from a second review of the
plan, which worked command sequences through the top; each was then run as a
directed step of the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every finished slot stayed held until a ``RELEASE`` or ``COMMIT``,
       stack commands took 256 cycles each and ``RELEASE`` queued behind them.
       Eight candidates of 64 bins with one ``COMMIT`` and seven ``RELEASE``
       commands allowed at most 512 / 263 = 1.95 bins per cycle.
     - serious
     - Candidates free their slot when their result leaves unless sent with
       the hold flag. ``RELEASE`` runs beside stack commands. Depths are
       striped over the four stack RAMs. A ``COMMIT`` into the start depth
       writes only dirty contexts, and a ``SELECT`` loads only changed words.
       Next-epoch beats load during the broadcast. The workload counts every
       cycle.
     - ``test=workload`` (``FIGURE ctx_bins_per_cycle`` at least 3.5), the
       cycle model, the quadtree figure in the specification.
   * - DR-2
     - (a) ``SELECT`` waited for held slots while the ``RELEASE`` commands
       that would free them sat behind it, and the block hung. (b) A first
       beat of the next sub-CU took a freed slot and started from the old
       snapshot. (c) Slot state learned late from the lanes put two one-beat
       candidates in one slot. (d) A duplicate ``RELEASE`` freed a slot in
       use.
     - serious
     - The dispatcher owns slot state and tags from the first beat.
       ``SELECT`` waits only for running slots, and ``RELEASE`` and a
       ``COMMIT`` into another depth pass a pending ``SELECT``. First beats
       carry an epoch bit.
       Slot commands carry the tag and are refused on a mismatch, which sets a
       sticky error bit.
     - Rumur message model (no deadlock, no slot reuse); ``test=commands``
       (``SELECT`` with 16 running slots, next-epoch beats ahead of the
       releases, duplicate ``RELEASE``, ``COMMIT`` of a free slot, 16
       back-to-back one-beat candidates on 16 distinct slots, and the model's
       counterexamples: a ``RELEASE`` during a running ``COMMIT``, a start
       after a write into the loaded depth, an open candidate before a
       ``SELECT``); ``test=apb`` (a disabled lane still takes snapshot
       writes and readouts).
   * - DR-3
     - After ``SELECT 0``, ``COMMIT A 0`` and then ``COMMIT B 1``, the clean
       contexts of B were read from depth 0, which then held A's values. A
       ``COMMIT`` into the loaded depth also needed a read and a write per
       context on a single-port RAM.
     - serious
     - A final state is the dirty contexts plus the start depth. A
       ``COMMIT`` into the start depth writes only dirty contexts. A write to
       a depth makes the other slots that started from it stale, and a stale
       slot can only be released.
     - ``test=commands`` runs the case in both orders against the bench's
       model; the Rumur message model.
   * - DR-4
     - Lane enables written as 0111 while ``rst_n`` was low were lost, since
       the update strobe reached flops in reset. The core then used 1111
       while APB read 0111. ``apb_presetn`` alone gave the mirror case.
     - serious
     - After either reset the APB side sends the configuration again, and
       the core holds ``coef_ready`` and ``cmd_ready`` low until it has it.
       The counter handshake recovers from a reset of either side.
     - ``test=config_in_reset``, ``test=core_reset`` and ``test=apb_reset``,
       each with a candidate and an APB read in the first cycle after the
       reset ends.
   * - DR-5
     - In an 8x8 block with levels at (4,4) and (3,3), the ``sig`` context
       at (3,3) needs (4,4) from the lower-right subblock, which the walker
       did not hold. A 32x32 candidate after a dense one read the earlier
       candidate's levels in subblocks that it did not send.
     - serious
     - The walker holds the parts of the right, lower and lower-right
       subblocks that the template reaches, and reads as zero any neighbour
       outside the block or in a subblock that was not sent.
     - Directed cases ``dr5_lower_right`` and ``dr5_unsent`` in tests/cases,
       run by ``test=directed`` against the reference model's rates.
   * - DR-6
     - A lane edge pin can only be on M2 or M4, so the top had to leave M6
       for an M4 stub to each lane's clock pin, which breaks the trunk rule in
       all four placements.
     - serious
     - The lane's clock pin is an M5 shape inside its outline, reached from
       M6 by one via. The top's ``clk`` port is an M7 pin on a free track.
     - The floorplan check in CI (pin layers); the manufacturability rule
       check on the routed lane (``make check-rules-lane`` on lane build 5,
       commit d78bf17, ``runs/lane_rebuild.rst``: the clock pin is on M5
       inside the outline and the trunks on M4 and M5, apart from 35
       segments on M2 and M3 farther than 1 um from a pin, listed as open)
       and on the routed top (``runs/top_first_pass.rst``: ``clk`` on M7,
       66 trunk segments off M6 and M7, open; run C of
       ``runs/top_third_pass.rst``, commit 7f7fc73: ``clk`` on M7, 58
       segments, open; run J3 and its rebuilds: 30, open). Since commit
       c724195 the flow routes the trunks first, in groups
       (``runs/trunk_route.rst``): on its rebuild the lane's rule check
       passes (no segment off M4 and M5 beyond 1 um of a pin, 136 nets,
       trunk spacing passing) with the lane SIGNOFF PASS, and the top's
       rule check finds 3 segments, all of ``apb_pclk`` within 0.6 um of
       its M7 port (127 of 128 trunk nets pass), open.
   * - DR-7
     - The plan's own state needs at least 4,551 flops, and the macros' 50 ps
       of hold adds about 2,000 buffers, so the cells come to about
       4,200 um2 and a 76 um by 196 um lane would sit at 58% to 60%.
     - serious
     - The estimate is about 15,800 um2 of lane core (81 um by 196 um) with
       a 44 um spine. The outline is derived from the first synthesis.
     - Cell and flop counts of the first synthesis in the specification; the
       utilization at placement in the CI floorplan check; the lane's whole
       sign-off runs (``runs/lane_signoff_first.rst``: 37,921 synthesized
       cells, 54.8% after routing; ``runs/lane_rebuild.rst``, build 5:
       38,556 synthesized and 38,738 routed cells, 6,053 flops, 55.1% after
       routing, SIGNOFF PASS).
   * - DR-8
     - The layer table gave the top's M1 to M5 to signals only, so the
       spine's cells had no rails and the stack RAMs' M4 supply pins met no
       strap.
     - serious
     - The spine and channels have M1 and M2 rails and vertical M5 straps,
       over the stack RAMs too, joined to the M8 and M9 mesh by via stacks.
     - The grid check of ``signoff run --early`` at the top; the flow's
       unconnected-supply check; the grid and ir checks of the lane's whole
       sign-off runs (``runs/lane_signoff_first.rst`` and
       ``runs/lane_rebuild.rst``, both pass, 0.31% of drop on build 5). The
       top's grid and drop on its routed database are in
       ``runs/top_first_pass.rst`` (grid passes) and
       ``runs/top_second_pass.rst`` (drop with each lane's current spread
       over its via stacks, ``make check-ir-top``). On run C's routed top
       (``runs/top_third_pass.rst``, commit 7f7fc73) the whole sign-off
       run's grid check passes, and ``make check-ir-top`` reads 1.44%
       against 1.5% (pass). Run I (``runs/top_sixth_pass.rst``) adds a VSS
       strap along the south edge and keeps the rows' last rails on their
       stacks at the RAMs' ends; its grid check passes and ``make
       check-ir-top`` reads 1.32%, as it does on run J3
       (``runs/top_seventh_pass.rst``), whose grid check passes too.
   * - DR-9
     - The plan gave the context loop about 3.6 ns, but each stage holds
       another slot's bin, so every stage has one cycle. The stage after a
       RAM has about 600 ps, not 650 ps.
     - minor
     - Each stage is budgeted at one cycle, and the loop has no multicycle
       path.
     - Slow-corner timing of the lane with no exception inside the context
       store or the update unit.
   * - DR-10
     - Setting ``SLOTS`` from the instance count could give 48 macros
       instead of 40 and a 234 um level RAM column.
     - not accepted
     - Requirement 5 makes slots per lane the sizing parameter (4 to 6, same
       throughput). The macro count and outline follow ``SLOTS``, and the
       first synthesis keeps it at 4.
     - The CI floorplan check holds ``2 SLOTS + 1`` macros in every lane; the
       specification records the count that set ``SLOTS``.
   * - DR-11
     - The winner of a set is sent again alone after the set's results. With
       the plan's ``SELECT``, which always waits for running slots, the next
       set cannot start until that run ends. For a set of 64 candidates of
       ``B`` bins the block retires at most 65 B bins in 16 B + 4 B cycles,
       3.25 bins per cycle, below the 3.5 of exit criterion 3.
     - serious
     - A ``SELECT`` of the loaded depth with no changed word finishes at once
       without waiting. The workload's sets start from the parent depth,
       which only the ``COMMIT`` of a dependent set changes, so the winner's
       run overlaps the next set.
     - ``test=workload``; the cycle model; the Rumur message model covers
       the immediate ``SELECT``.
   * - DR-12
     - A set's winner, sent again alone, runs at one bin in four cycles. If
       the next set's ``SELECT`` waits for it, 64 candidates of ``N`` bins
       give 65 ``N`` bins in 20 ``N`` cycles, 3.25 bins per cycle.
     - serious
     - Already handled by DR-11: the ``SELECT`` of the loaded, unchanged
       depth finishes at once, so the next set runs beside the winner.
     - ``protocol_winner_overlap`` in ``test=commands``; ``test=workload``
       (3.647 bins per cycle).
   * - DR-13
     - Slot B runs from depth 0 while a ``COMMIT`` of slot A writes depth 0.
       B leaves a context clean that A changed, so a later ``COMMIT`` of B
       would copy A's state into B's destination. The same holds for a slot
       that starts after the write and before the next ``SELECT``.
     - serious
     - Already handled: a write into the loaded depth marks running slots
       stale, and every slot that starts after it until the next ``SELECT``.
       A stale slot's ``COMMIT`` is refused with the error bit.
     - ``protocol_running_during_write`` and ``protocol_start_after_write``
       in ``test=commands``; the Rumur message model.
   * - DR-14
     - A first beat of the current epoch waits on the port when a ``SELECT``
       arrives. The ``SELECT`` toggles the epoch, the beat's bit now names
       the next epoch, and it waits for good, so the mode decision hangs.
     - serious
     - Fixed: until a pending ``SELECT`` starts its load, first beats of the
       epoch it ends are still placed, and the ``SELECT`` waits for them like
       for any running slot. ``coef_ready`` stays a flop output.
     - ``protocol_current_epoch_select`` in ``test=commands`` (it hung on the
       RTL before the fix); the Rumur message model.
   * - DR-15
     - A ``RELEASE`` of a slot whose ``COMMIT`` is reading it frees the slot,
       a new candidate overwrites the private RAM during the readout, and the
       ``COMMIT`` frees the slot a second time.
     - serious
     - Already handled: a committing slot refuses slot commands, and only
       the ``COMMIT`` frees it.
     - ``protocol_release_during_commit`` in ``test=commands``, extended so
       that the committing slot is the only one a new candidate could take.
   * - DR-16
     - ``SELECT 0`` and then ``COMMIT`` into depth 0 while a slot runs: the
       ``COMMIT`` passed the waiting ``SELECT``, so the loaded snapshot
       depended on how long the running slot took.
     - serious
     - Fixed: a ``COMMIT`` into the depth of an earlier pending ``SELECT``
       waits until that ``SELECT`` has finished. ``RELEASE`` and a
       ``COMMIT`` into another depth may still pass it.
     - ``protocol_commit_behind_select`` in ``test=commands``, with a short
       and a long running slot (the long one failed before the fix); the
       Rumur message model.
   * - DR-17
     - With the plan's single column of four stack RAMs in the spine's
       middle, M6 is the only layer that runs east to west over 168 um of
       the spine's height. Runs C and D of the top overflowed global routing
       by 111 and 146, mostly on M6 there, and the router left 322 and 194
       markers over and beside the column; 142 of the 196 nets at run C's
       markers had pins on both sides of it.
     - serious
     - Changed: the RAMs stand as two back-to-back pairs at the spine's
       ends, pins facing outwards (specification, "Stack RAMs in the
       spine"). A review of the change found no fault that makes it
       unworkable, and three minor ones: seven markers remain beside the
       pairs at the M2-to-M5 via stacks of the spine straps (open; the fix
       is to leave those stacks out near a RAM's pin edge), nothing checked
       the RAMs' orientation at the top (now ``make check-floorplan-top``,
       seen to refuse a flipped RAM), and the records had to follow. The
       review also found 133 north ports over the north pair left without a
       port buffer after repair, with up to 140 um of wire (open).
     - Run E of ``runs/top_fourth_pass.rst``: no global-route overflow at
       the global-route stage, 1 at the route stage, 7 markers; the RAM
       paths met setup by at least 514 ps and input hold by 11.5 ps at the
       fast corner (estimates: the RAM views are typical only);
       ``make check-floorplan-top``. Run F of ``runs/top_fifth_pass.rst``
       (the spine's via stacks kept 7 um clear of the RAMs): 1 marker after
       routing, none after the routed ECO, and sign-off's routing, lvs and
       drc pass; its grid starved the rows at the pairs' ends (own drop
       check 5.23%). Run H keeps the stacks out only beside the pin
       edges: no marker after the routed ECO, sign-off's routing, lvs and
       drc pass, and the band's rows drop 1.82% at the flow's analysis
       (over the 1.5% share). Run I of ``runs/top_sixth_pass.rst`` keeps
       both cells and stacks out of a 4.32 um band beside each pin edge:
       no marker after the routed ECO, sign-off's routing, lvs and drc
       pass, and the flow's analysis reads 1.32% (cells 1.00%).
