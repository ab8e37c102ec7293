APB reset and the last counter snapshot: the repair and the new top layout
=========================================================================

An APB reset alone, with no snapshot in flight, made the core copy its
counters once more whenever an odd number of snapshots had been written since
the APB side last left reset. The reads after it then returned the counts at
the APB reset instead of the last snapshot, and after a core reset with no
snapshot since they returned the counts since that reset instead of 0. The
fault lay in the top's RTL (``senna_apb``, ``senna_core_regs``). The RTL was
changed, a new bench case fails before the change and passes after it, and
the top was laid out again from synthesis. The lane's RTL did not change.

Cause and repair
----------------

``senna_apb`` reset the snapshot request toggle to 0 on ``apb_presetn``.
After an odd number of writes the toggle was 1, so the reset itself toggled
it, the core's synchronized request then differed from its ``copied`` flag,
and the core copied its counters and cleared its stale flag exactly as for a
write.

Commit a783879 changes two lines. The core now lets ``copied`` follow the
request without a copy while its synchronized ``apb_active`` is low, as the
configuration acknowledge already did. The APB side clears the request only
from the second cycle of its reset, once ``apb_active`` is low, so the core
sees the APB side leave a full ``apb_pclk`` cycle (5 ns, more than five
``clk`` cycles) before the request changes, and the two bits cannot arrive
in the wrong order through the synchronizer. An APB reset therefore never
copies, and a snapshot whose write has ended before the reset is still copied,
because the core sees its request at least a cycle of ``apb_pclk`` before the
reset. ``apb_presetn`` must now stay low for at least two cycles of
``apb_pclk``, so that it clears the request after power-up. The specification
(*APB registers and crossings*, *Resets*) and the interface description state
this once each.

Tests, before and after
-----------------------

The new case ``snapshot_reset`` runs at the end of ``test=apb_reset``, since
sign-off allows a bench twelve runs, and can be run alone with ``make
bench-one TEST=snapshot_reset``. It takes one, two or three snapshots, makes
new counts (20 candidates past the 16 slots and a refused command), and then
holds ``apb_presetn`` low for two to five cycles, alone (case 1) or after
``rst_n`` low for four to eleven cycles and an ``INIT``, a ``SELECT`` and new
counts (case 2). Four more steps end a snapshot write zero to three cycles
before ``apb_presetn`` falls and read its copy after the reset.

.. list-table::
   :header-rows: 1

   * - Step
     - RTL of commit 9f1f940
     - RTL of commit a783879
   * - Case 1, one snapshot
     - 5 errors, the counts at the APB reset (``CANDIDATES reads 40,
       expected 20``)
     - pass
   * - Case 1, two snapshots
     - pass
     - pass
   * - Case 1, three snapshots
     - 5 errors (``CANDIDATES reads 180, expected 160``)
     - pass
   * - Case 2, one and three snapshots
     - 5 errors each, the counts since the core reset (``CANDIDATES reads 20,
       expected 0``)
     - pass
   * - Case 2, two snapshots; a write 0 to 3 cycles before the APB reset
     - pass
     - pass

``test=apb_reset`` fails with 20 errors on the old RTL and passes on the new
one, under the bench's own time unit and under sign-off's ``--timescale
1ns/1ps``. All twelve runs of ``make bench`` pass on commit d5e74e5.

The ordering guard (the request cleared only once ``apb_active`` is low)
cannot be seen through the ports in a simulation without delays, where both
bits cross in the same cycle. The held-counter checker that ``make bench``
binds in now checks it inside the design (commit f025296): on a copy
of the RTL that clears the request in the reset's first cycle,
``test=apb_reset`` fails with nine errors of that check while the bench's
own checks pass. Sign-off's bench leaves the checker out, so a sign-off
mutant of that kind would still survive there.

The new layout
--------------

The top was built again from synthesis with the stages' own make targets on
commit a783879 (6,409 s). The lane's RTL and flow did not change, so its
database is the one built for ``runs/rtl_defects.rst``. Its finish and view
steps ran again by date on the new checkout, and the lane's SPEF, rewritten
with a new ``*DATE`` line, changed the content stamp of the top's final
stage, so ``make top-final-report`` ran the top's final stage with both ECO
passes a second time (36 minutes) on the same inputs. The figures below come
from that second pass. The lane sign-off ran on commit a783879, the top
sign-off and the own checks on commit d5e74e5, whose only change is the bench.
``signoff run --record --only exceptions`` left ``runs/signoff.csv`` as it
was (212 excepted endpoints).

The trunk route planned 128 trunk nets in 7 groups. Six segments lay off the
trunk layers after the groups, and its fix step left none. The last router
pass needed a second try (DRT-1231 at the SE pin of ``snap_addr[4]``, as on
the rebuild of 2f89e79) and ended with 0 violations. The swap ECO found
setup at -32.8 ps (TNS -316.3 ps) and hold at -5.0 ps, moved 14 cells one
flavour slower for hold and 219 to SLVT for setup, and ended at setup +4.3
ps. The flat timing after it listed 178 register pins under the 3 ps margin
(worst -13.4 ps at stage 2 of the pass-through), and the first routed ECO
pass gave each a delay cell. The second pass listed 8 pins (worst -13.9 ps)
and gave each a delay cell. Both passes ended with 0 markers. The top's
trunk rule passes on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild of 2f89e79
     - Rebuild of a783879
   * - Lane sign-off
     - SIGNOFF PASS, 28 passed, setup +11.1 ps, hold +7.4 ps
     - the same
   * - Top sign-off
     - SIGNOFF OPEN, 29 passed, open: ir ('tool:', 9.26% and 9.90%)
     - SIGNOFF OPEN, 29 passed, open: ir ('tool:', 9.26% and 9.90%)
   * - Top setup, hold (sign-off)
     - +0.8 ps, +3.1 ps
     - +4.3 ps, +6.1 ps
   * - Flat timing at SS, setup and hold
     - +0.8 ps, +3.3 ps
     - +4.3 ps, +3.5 ps
   * - Port skew, clock slew (sign-off)
     - 24.1 ps, 47.37 ps
     - 33.1 ps, 48.57 ps
   * - Cross-lane skew at SS (flat timing)
     - 39.0 ps
     - 40.6 ps
   * - Power, wire, cell area (sign-off)
     - 325.66 mW, 629,186 um, 3,308.0 um2
     - 325.61 mW, 6.305e5 um, 3,311.7 um2
   * - SLVT share of the top
     - 0.25%
     - 0.40%
   * - Own checks
     - 17 of 17, the own drop check at 1.32%
     - 17 of 17, the own drop check at 1.32%
   * - Top mutant survivors
     - 7, 13, 17, 23, 90
     - 7, 13, 23, 90

The swap ECO starts further from the target on every rebuild (-14.1 ps on
the rebuild of 2f89e79, -32.8 ps here), and the routed ECO's flat-timing pass
still leaves hold at +3.5 ps against the flow's 3 ps margin. Every ECO stage
of the final stage still did work on this layout, so none became unneeded.
The excerpt of both sign-off runs and the own checks is
``runs/rebuild_a783879.txt``, and the picture
``runs/senna_re_route_a783879.png``.
