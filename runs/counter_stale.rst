Counter reads after a core reset: the stale flag and the new top layout
=======================================================================

The counter repair of commit 31d63b1 (``runs/rtl_defects.rst``) removed the
torn read across a core reset, but its reset notice broke two cases that had
worked before it. Both lay in the top's RTL (``senna_core_regs``,
``senna_apb``). The RTL was changed again, each case now has a sweep in
``test=counter_reset`` that fails before the change and passes after it, and
the top was laid out again from synthesis. The lane's RTL did not change.

Defects and repair
------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
   * - A second core reset soon after a first was not seen by the APB side.
       With a snapshot copied between the two resets, ``STALL_CYCLES`` read
       the copy (10 to 18) after the second reset and the other counters 0.
     - The core dropped its notice in every cycle out of reset in which the
       synchronized acknowledge was high. The acknowledge of the first
       notice was still high when the second reset ended, so the second
       notice lasted only the four cycles of the reset, less than one cycle
       of ``apb_pclk``, and the APB side's synchronizer missed it.
   * - A snapshot requested right after a core reset was hidden, and every
       counter read 0 until yet another snapshot.
     - The APB side set its cleared flag when the notice arrived, two to
       three ``apb_pclk`` cycles after the reset began. A write that ended
       before that cleared the flag first, the core copied after its reset,
       and the late notice then set the flag over that copy.

The APB side cannot order the notice against the core's copies, so the core
now decides (commits 2fa9c60 and 2f89e79). It keeps a stale flag that its
reset sets and that a copy made out of reset clears. The flag is a level, so
every reset shows until the next copy, however short or close together the
resets are, and a copy made after a reset clears it whenever its write was
sent. The flag crosses through the APB side's two-flop synchronizer in place
of the notice, and the acknowledge and its synchronizer bit go. The core now
sends its snapshot acknowledge two cycles after the copy, so the flag's
synchronizer never shows the acknowledge first. The APB side's cleared flag
follows the synchronizer's output a cycle late, and a counter read waits
while the two differ, so the flag is steady on the edge that takes the read's
data. The held counters still change only by the snapshot handshake.

Tests, before and after
-----------------------

Both sweeps are part of ``test=counter_reset``. After each core reset an
``INIT``, a ``SELECT`` and a first beat wait on the closed ports, so
``STALL_CYCLES`` counts. The expected outcome of each placement comes from
the rule, with the bench's own counts at every ``clk`` edge: a write whose
request toggles four or more edges before the last reset must read 0, one
that toggles after ``rst_n`` has risen must return its copy, and one in
between may return either. The RTL before the change is commit 6bf371c's.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Commit 6bf371c
     - Commit 2f89e79
   * - Write 0 to 27 cycles after the first fall, second reset 6 to 41
       cycles after it (252 placements)
     - 18 failed: 6 copies taken between the resets read back (for example
       ``STALL_CYCLES 12, expected 0 since the copy was made before the
       reset``), 12 copies made after a reset read 0
     - 0 failed (87 returned the copy, 165 read 0)
   * - Write 0 to 27 cycles after a reset of four to eight cycles, then
       reads of ``STALL_CYCLES`` and ``CANDIDATES`` (140 placements)
     - 13 failed, all copies made after the reset that read 0 (for example
       ``STALL_CYCLES 0, expected the copy made after the reset
       (STALL_CYCLES 5 to 9)``); 6 of the 24 writes set up in the first
       ``apb_pclk`` cycle after ``rst_n`` rose
     - 0 failed (139 returned the copy, 1 read 0)

On the old RTL a write that ends on the same edge as the notice arrives
still wins, so only 6 of the 24 writes set up in the first ``apb_pclk``
cycle after the rise failed. The sweep fails on the old RTL with every seed
tried (1 to 8).

The held-counter checker that ``make bench`` binds in now also watches the
APB side's cleared flag, which must not change on the edge that ends a read's
setup phase. On a copy of the RTL whose counter reads do not wait for the
flag it fails at the first step of the run (``cleared flag changed on the
edge that ended the setup phase of a read of 020``). All twelve bench runs
pass on commit 3bca31d in about 21 s, ``test=counter_reset`` taking about
10 s of it, and ``make bench-faults`` still catches all 21 faults. The
reference model gains a second core reset after a snapshot.

The new layout
--------------

The top was built again from synthesis with the stages' own make targets on
the content of commit 2f89e79 (6,927 s, of which about 14 minutes went to a
first start on commit 2fa9c60 that was stopped when the APB side's cleared
flag lost its redundant guard). The lane's RTL and flow did not change, so
its database is the one built for ``runs/rtl_defects.rst``; only its finish,
GDS and view steps ran again on the new checkout. Both sign-off runs and the
own checks then ran on commit 097bf85, which changes only the bench (below).

The trunk route planned 128 trunk nets in 6 groups. Nine nets kept segments
off the trunk layers after the groups, and its fix step at 0.45 um holes
left none. The last router pass needed a second try (DRT-1231 at the SE pin
of ``snap_addr[4]``) and ended with 0 violations. The swap ECO found setup
at -14.1 ps (TNS -49.4 ps) and hold at -7.7 ps, moved 67 cells one flavour
slower for hold and 66 to SLVT for setup, and ended at setup +0.8 ps and
hold -2.9 ps. The flat timing after it listed 162 register pins under the
3 ps margin (worst -10.1 ps at stage 10 of the pass-through), and the first
routed ECO pass gave 182 pins a delay cell (0 markers at its end). The
second pass listed 9 pins (worst -6.1 ps), gave 12 a delay cell and also
ended with 0 markers. The top's rule check passes on every stage's
database from the trunk route to the final one, so the two segments of
``clknet_4_6__leaf_clk_regs`` on the rebuild of 4be18fc came from that run's
routed ECO, whose routing differs from run to run.

The first lane sign-off on commit 3bca31d stopped the mutant check at its
run with no mutant on: sign-off compiles the bench with ``--timescale
1ns/1ps``, so ``$time`` counted ns while the new sweeps took it as ps.
Commit 097bf85 gives the bench module ``timeunit 1ps``, and commit 510c77b
gives ``make bench`` the same default. The older counter sweep had run
under sign-off with the same wrong unit, which changed only the times it
reports.

The top's excepted endpoints fell from 216 to 212 with the notice's
acknowledge and its synchronizer bit, and ``signoff run --record --only
exceptions`` wrote the new figure to ``runs/signoff.csv`` (commit 4067b35)
before the top's sign-off run began.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild of 4be18fc
     - Rebuild of 2f89e79
   * - Lane sign-off
     - SIGNOFF PASS, 28 passed, setup +11.1 ps, hold +7.4 ps
     - the same (SIGNOFF PASS, 28 passed, setup +11.1 ps, hold +7.4 ps)
   * - Top sign-off
     - SIGNOFF OPEN, 29 passed, open: ir
     - SIGNOFF OPEN, 29 passed, open: ir ('tool:', 9.26% and 9.90%)
   * - Top setup, hold (sign-off)
     - +3.2 ps, +3.6 ps
     - +0.8 ps, +3.1 ps
   * - Flat timing at SS, setup and hold
     - +3.2 ps, +2.6 ps
     - +0.8 ps, +3.3 ps
   * - Port skew, clock slew (sign-off)
     - 31.2 ps, 50.93 ps
     - 24.1 ps, 47.37 ps
   * - Cross-lane skew at SS (flat timing)
     - 41.9 ps
     - 39.0 ps
   * - Power, wire, cell area (sign-off)
     - 325.67 mW, 622,320 um, 3,329.5 um2
     - 325.66 mW, 629,186 um, 3,308.0 um2
   * - SLVT share of the top
     - 0.45%
     - 0.25%
   * - Own checks
     - 16 of 17 (the top's trunk rule)
     - 17 of 17, the own drop check at 1.32%
   * - Top mutant survivors
     - 7, 13, 17, 23, 90
     - 7, 13, 17, 23, 90

Survivor 17 makes the COPY arm of the second queue entry's command decode
match opcode 0, so that a COPY waiting there is judged malformed and passes
the older entry. No run had put a COPY in that entry. The last order of
``command_order`` now does (commit 001d844): with sign-off's mutant netlist
of this run, compiled again with that bench, ``test=commands`` fails with
``REFUSED 1, expected 0`` under mutant 17 and passes with no mutant on.
CI's mutant run of the top on that commit catches 27 of 30, survivors 7, 13,
23 and 90. Both sign-off runs above predate that commit.

``make signoff`` from a clean clone of commit 3bca31d built both levels from
an empty build folder to final DEFs equal byte for byte to the ones above.
Its sign-off steps were stopped as they began, since that commit's bench
fails the mutant check, and ``make signoff`` ran again on the same folder at
commit 4067b35, with both levels up to date: every step passed, with the
verdicts and figures above (``runs/make_signoff_4067b35.txt``).

The top's setup margin is thin: +0.8 ps at the slow corner in sign-off and
in the flat timing, at ``slot_stale[14]``. The swap ECO stops once setup is
met and does not build margin. The excerpt of both sign-off runs and the own
checks is ``runs/rebuild_2f89e79.txt``, and the picture
``runs/senna_re_route_2f89e79.png``.
