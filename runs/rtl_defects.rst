Five defects after the freeze: the RTL change and the new layout of the top
==========================================================================

Five defects were found against the requirements and the specification after
the RTL freeze at commit c3630b8. Four lie in the top's RTL and one in the
top's view script. Each now has a test that fails before the repair and
passes after it, and the top was laid out again from synthesis on the
repaired RTL. The lane's RTL did not change, so its layout is the same as on
the rebuild of commit c724195 (``runs/trunk_route.rst``).

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair (commit 31d63b1, 5201317 for the view)
   * - A first beat presented after the command port has taken a second
       ``SELECT`` (``SELECT 1`` waiting, ``SELECT 2`` queued) with the bit
       of ``SELECT 2``'s epoch was taken at once and rated from the depth
       loaded before both.
     - The epoch bit is one bit, and the dispatcher compared it with the
       current epoch alone (``current_epoch = epoch ^ select_waiting``).
     - When a first beat is first presented, the dispatcher counts the
       ``SELECT`` commands taken and not finished, and holds the beat until
       the latest epoch with its bit is current (``senna_dispatch``, with
       ``queue_selects`` from ``senna_command``).
   * - A ``COMMIT`` passed an ``INIT`` or ``COPY`` that a pending ``SELECT``
       held back, so depths took the wrong contexts and a ``COMMIT`` that an
       earlier ``INIT`` made stale was carried out.
     - The queue's ``deferred`` term counted an ``INIT`` or ``COPY`` in the
       older entry.
     - A ``COMMIT`` passes only a ``SELECT`` that waits for a pending
       ``SELECT`` and loads another depth.
   * - An APB reset released a ``SELECT`` that a waiting first beat of the
       current epoch held in the queue, so the beat was stranded in an old
       epoch and the coefficient port hung.
     - ``first_waiting`` included ``ports_open``, which falls as soon as the
       core sees the APB reset. The same term held a pending ``SELECT``'s
       load.
     - The hold no longer depends on the ports being open.
   * - A counter read across a core reset could return a torn value.
     - ``rst_n`` cleared the held counters with no handshake that the APB
       side saw, while the APB side sampled them straight into
       ``apb_prdata``.
     - The held counters change only by the snapshot handshake. The core's
       reset reaches the APB side as a notice held until acknowledged,
       after which counter reads return 0 until the next snapshot request.
       Two defects of that notice led to its replacement by a stale flag
       (``runs/counter_stale.rst``).
   * - The top's hand-off LEF obstructed M7, M8 and M9 over the whole die,
       closing the reserved M7 tracks.
     - ``write_abstract_lef -bloat_occupied_layers`` writes one obstruction
       per layer, the bounding box of all its shapes.
     - M7 to M9 take the shapes of a ``-bloat_factor 0`` abstract, and the
       new own check ``make check-lef-top`` fails when an M7 obstruction or
       pin reaches a reserved track.

Tests, before and after
-----------------------

The bench runs on the RTL before the repair (a copy of commit 7d90c92's
``rtl/``) and on commit 31d63b1. The counter case's checker
(``tb/senna_held_check.sv``) is bound in by ``make bench`` only, since
sign-off's bench may not reach inside the design. A simulation without
delays never shows a torn value, so on the old RTL only that checker fails.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Before the repair
     - After
   * - ``two_selects`` (``test=commands``)
     - ``first beat of SELECT 2's epoch while SELECT 1 waits: tag 9 was
       accepted``, ``tag 9 has rate 154820639, depth 2 gives 150230053,
       depth 0 gives 154820639``
     - pass
   * - ``command_order`` (``test=commands``)
     - ``COPY 3 to 2 ahead of COMMIT into 2: probe of depth 2 has rate
       39482858, 39641035 in the order received``; ``INIT ahead of COMMIT
       into 3: REFUSED 0, expected 1``
     - pass
   * - ``apb_reset_hold`` (``test=apb_reset``)
     - ``STATUS 000000e8 while X of epoch bit 1 waits, the SELECT has left
       the queue``, ``first beat of tag 17 not taken in 1000 cycles``
     - pass
   * - ``counter_reset`` (new run, 150 placements of ``rst_n`` 200 ps apart
       around a counter read)
     - ``BENCH FAIL held counters: 51 errors`` (for example ``changed in the
       last cycle of a read of 02c``)
     - pass (107 reads returned the snapshot, 43 read 0, none torn)
   * - ``make top-unit`` (new sections for the first three)
     - ``a beat that must wait was taken``, ``REFUSED 11, expected 12``,
       ``result of tag 145 never came``
     - pass on seeds 1 to 3
   * - ``make check-lef-top`` on the top's final database
     - bloated LEF: ``obstruction at 0.000 0.000 to 439.020 219.510 um``,
       ``FAIL 1 shapes on reserved M7 tracks``
     - ``7554 obstructions and 2 pin shapes on M7 against 1372 reserved
       tracks``, ``PASS``

The reference model's self tests and the Rumur message model follow the
same rules, each new self test failing on the old model; ``make
model-faults`` gains two planted faults (a ``COMMIT`` passing a ``COPY`` and
an epoch judged by its bit alone), and each fails with its named error.
``make bench`` runs twelve runs in 15 s.

The new layout
--------------

Both levels were built from an empty build folder with the stages' own make
targets on the content of commit 5201317 (the lane in 3,178 s, the top in
4,183 s). The lane's sign-off then ran alone and the top's beside the own
checks. Two later commits changed only the top's final stage, which ran
again on the same routed database (runs B and C below).

The lane matches the rebuild of c724195 line for line: its last router pass
needed three tries (DRT-1231 on ``net2630`` and ``net2662``), its ECO ended
at setup +11.1 ps and hold +7.5 ps, and its sign-off reads SIGNOFF PASS, 28
passed, setup +11.1 ps, hold +7.4 ps, power 74.75 mW (1,398 s).

At the top, the trunk route planned 129 trunk nets in 8 groups and ended
with no segment off the trunk layers after its fix step and 0 markers after
the rest step. The last router pass ended with 0 violations on its first
try. The swap ECO found setup at -58.2 ps (TNS -1,899.1 ps) against -23.1 ps
on the rebuild of c724195 and moved 312 cells to SLVT (112 there). The new
dispatcher logic is not among the worst paths after the ECO (the worst setup
path runs from ``u_core_regs.bypass_sample`` to ``bypass_sum``), and the cause
of the larger miss before it was not traced.

Run A (commit 5201317)
~~~~~~~~~~~~~~~~~~~~~~

Sign-off read SIGNOFF FAIL, 28 passed, failed: record, open: ir. The record
check found 216 excepted endpoints against the 208 recorded, since the reset
notice and its acknowledge cross through new synchronizer bits; ``signoff
run --record --only exceptions`` renewed that figure in
``runs/signoff.csv``.
Setup +3.5 ps, hold +0.3 ps, port skew 31.4 ps, clock slew 50.79 ps, power
325.64 mW, wire 620,780 um. ir stays on its 'tool:' row (each lane's current
into one node).

The own checks passed 15 of 17. The hand-off LEF check passed on the real
abstract. The trunk layer rule now passes on ``apb_pclk`` but fails on two
segments of ``clknet_4_6__leaf_clk_regs`` (1.032 um on M4 and 2.001 um on
M3). The flat timing of both levels missed hold at 206 pass-through input
registers, by up to 16.0 ps at the slow corner (TNS -805.4 ps), -5.2 ps
typical and -2.1 ps fast, although the top's own analysis passed them.

::

  Startpoint: recon_in_data[284] (input port clocked by clk)
  Endpoint: u_passthrough.g_stage[8].words[28]$_DFF_P_
   339.1 ^ u_lane3/store.dirty[538]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  339.1 v input external delay
   411.1 ^ u_passthrough.g_stage[8].u_stage_gate.gate/GCLK (ICGx4_ASAP7_75t_SL)
   -16.0   slack (VIOLATED)

The port budgets count from the mean clock arrival at the block's registers.
In the flat timing that mean includes the lanes' 24,212 flops, and its
register lies 50 to 80 ps before the clock at the pass-through's later
stages. The top's own analysis sees the lanes through their views and takes
the mean over its own registers (0.387 ns at SS in sign-off's port skew
item), so it passed these registers.

Run B (commit 105b2fb)
~~~~~~~~~~~~~~~~~~~~~~

The top's final stage now runs the flat timing after the swap ECO
(``flow/top/flat_hold.sh``) and gives each register pin under the routed
ECO's 3 ps margin a delay cell as well. It listed 263 pins (worst -18.9 ps),
which include the 52 of the top's own analysis. The router started at 1,059
markers and ended at 0. The flat hold improved to -11.3 ps at the slow
corner (TNS -63.7 ps), -3.2 ps typical and -1.3 ps fast, but at registers
that were not listed, such as stage 6 word 8, whose data path is the same as
before: the router moves neighbouring wires while it routes the new cells
in. The own checks passed 15 of 17 (the same two failing).

Sign-off read SIGNOFF OPEN, 29 passed, open: ir, with the record check
passing on the renewed figure: setup +3.5 ps, hold +1.2 ps, port skew 31.2
ps, clock slew 50.93 ps, power 325.66 mW, wire 622,280 um. The mutant run
passed with survivors 7, 13, 17, 23, 90 and 109. Survivor 109 holds the
snapshot condition of the held stall count at 1, so that it copies the live
count every cycle; no run read a counter after further counts without a new
snapshot. ``test=counter_reset`` now does (commit 3b94036), and fails on a
copy of the RTL whose held registers copy every cycle (``counter 02c reads
0000018c, expected 0000018b``).

Run C (commit 4be18fc)
~~~~~~~~~~~~~~~~~~~~~~

A second pass of the flat timing and the routed ECO follows the first.

It listed 16 pins (worst -11.3 ps), and its router went from 295 markers
to 0. Sign-off read SIGNOFF OPEN, 29 passed, open: ir (record passing):
setup +3.2 ps, hold +3.6 ps, port skew 31.2 ps, clock slew 50.93 ps, power
325.67 mW, wire 622,320 um, cell area 3,329.5 um2. Mutant survivors 7, 13,
17, 23 and 90 (109 is gone with the new read in ``test=counter_reset``).
The own checks passed 16 of 17. Flat timing met every corner and mode.

.. list-table::
   :header-rows: 1

   * - Flat timing, functional mode
     - Run A
     - Run B
     - Run C
   * - Hold at SS (TNS)
     - -16.0 ps (-805.4 ps)
     - -11.3 ps (-63.7 ps)
     - +2.6 ps (0)
   * - Hold at TT, FF
     - -5.2 ps, -2.1 ps
     - -3.2 ps, -1.3 ps
     - +8.2 ps, +3.6 ps
   * - Setup at SS
     - +3.5 ps
     - +3.5 ps
     - +3.2 ps
   * - Cross-lane skew at SS
     - 39.4 ps
     - 41.9 ps
     - 41.9 ps

What stays open: the top's trunk layer rule on two segments of
``clknet_4_6__leaf_clk_regs`` (not traced), sign-off's ir row ('tool:'), and
``make signoff`` as one command on this flow (a run on commit e701ae0 was
stopped in the lane's trunk route to free the machine for runs B and C).
The excerpt of run C's sign-off and own checks is in
``runs/rebuild_4be18fc.txt``.
