Top: fifth pass (run F)
=======================

The machine that held the earlier builds was replaced, and every result of
this pass was made again from the committed files on a new one: the lane
from synthesis to its views and sign-off, then the top from its floorplan.
Timing is at the slow corner with 5% derates and 28 ps of setup
uncertainty unless named otherwise.

The lane, rebuilt
-----------------

``make lane-gds lane-views lane-final-report`` on a clean build folder
(RTL of commit c3630b8 and the lane flow of commit d78bf17, unchanged since,
8 threads) took 48 minutes from synthesis to the views, and gave lane build
5's figures again: -23.4 ps before the global-route stage's repair and
+2.6 ps after it, hold +10.0 ps, no router violation after detailed
routing. ``make lane-signoff`` (not recorded again; build 5's record
stands) gives::

    SIGNOFF PASS senna_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

with setup +4.9 ps, hold +8.5 ps and 74.7 mW, as build 5.

Changes and their reasons
-------------------------

- The spine's M2-to-M5 via stacks stay 7 um clear of each stack memory
  (``ram_stack_keepout`` in ``flow/top/settings.tcl``, used by
  ``flow/top/pdn.tcl``). Run E's router left six of its seven markers at
  the M3 landing of such stacks within 6.4 um of a memory, where the
  router reaches the memories' M4 pins on M3 and M4. 3,053 stacks go; each
  row segment keeps stacks farther out, and the grid's supply check passes.
- The tree and global-route stages give the nets of their clock-gate delay
  buffers a stem apart from the buffers' (``_net``): insert_buffer numbers
  instances and nets from separate counts, which gave run E a buffer and
  its net one name. The final stage's renaming stays, as a guard (it
  renamed none on run F).
- The routed ECO stage (``flow/top/eco_route.tcl``) also gives a buffer
  that still leaves a pin over the slew limit after the swap ECO the buffer
  of at least twice its drive, in the same flavour, and legalizes it with
  the new delay cells (run F's swap ECO left 13 pins over 320 ps, below).

- The routed ECO stage (``flow/top/eco_route.tcl``) also mends slew: a
  buffer that still leaves a pin over the limit after the swap ECO either
  drives the farther of two groups of its loads (4 um or more apart along
  x) through a new buffer of its own cell at that group's centre, or takes
  the buffer of twice its drive (below, for why both).
- For the routed ECO's incremental global route the lanes stand on a master
  of their view less its M5 obstruction (with the lane's timing views
  under its name, since the timer compares the two cells' arcs on a swap),
  and take their own master back before detailed routing (below).

Stages
------

Placement and the tree are run E's again (the grid's stacks do not enter
them): setup -21.8 ps and hold +8.5 ps after the tree stage.

.. list-table:: Run F against run E, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Run E (commit 11f3acc)
     - Run F (commit 9e069b1)
   * - global-route stage, after repair
     - -5.5 ps, hold +5.2 ps, overflow 0
     - -9.7 ps (TNS -38.5 ps), hold +5.0 ps, overflow 2 (one on M4, one on M6)
   * - route stage's global route
     - -9.5 ps, hold -4.1 ps, overflow 1
     - -18.9 ps, hold +4.0 ps, overflow 0
   * - markers after each routing round
     - 6,858, 1,414, 986, 42, 7, 7
     - 6,837, 1,103, 920, 20, 1, 1
   * - detailed routing time, 10 threads
     - 51 minutes (old machine)
     - 26 minutes (new machine)
   * - swap ECO (extracted)
     - +0.1 ps, hold -3.3 ps, no slew pin
     - +2.0 ps, hold -2.5 ps, 13 slew pins up to 322.2 ps

Run F's one marker is an M3 spacing between ``res_data[139]`` and VDD at
(238.27, 103.66) um, in the spine's east half beside lane 2, far from the
memories. The swap ECO left 13 pins over the 320 ps slew limit at the slow
corner: the loads of two spine buffers, ``place4229`` and ``place4327``,
BUFx6f already in SLVT, with 63 and 58 loads, most of them 14 to 22 um east
of the driver.

The routed ECO, three times
~~~~~~~~~~~~~~~~~~~~~~~~~~~

F1. The routed ECO put a delay cell ahead of 26 register data pins within
3 ps of hold and gave the two spine buffers BUFx12f. Its router rounds left
1,121, 41, 30, 6, 6 and 0 markers (run F's marker went too). (A first try
of this stage stopped at its filler step: its script was edited while it
ran. It was run again from the final stage.) The swaps then gave setup
+1.9 ps and hold +2.9 ps, and five pins over the slew limit, up to
415.4 ps, at the new delay cells' inputs: the incremental global route had
taken five pass-through input nets, which cross lane 1 on M6 from a channel
repeater at x 98 um, 60 um south round the lane through the strip between
the lanes and the die's edge (``net447``: 40 fF, against 13 to 19 fF for its
untouched neighbours). With the lane view's M5 obstruction, which the route
stage gives the lane's master back for detailed routing, the global router
halves M6 over the lanes (``flow/top/floorplan.tcl``).

Sign-off of F1 (``build/signoff/top_F1``, 10 cores, not recorded)::

    SIGNOFF FAIL senna_re (not signed off): 23 passed; failed: routing, drc,
    lvs, slack, electrical; open: ir, record

routing, drc, lvs and slack failed only on pending rows under which nothing
failed any longer: no router marker, no short, no deck marker in the
windows that the deck ran, hold and setup met at every corner in both
modes (setup +1.9 ps, hold +2.3 ps). electrical failed on the five delay
cells' inputs (415.4 ps at SS, 386.5 ps at FF). ir stayed open on its
'tool:' row (9.26% and 9.90% at the single nodes again).

F2. The lanes stood on a master less the M5 obstruction for the
incremental global route. The router rounds left 140, 8, 2, 1, 1 and 0
markers, and the pass-through nets kept their M6 routes (no delay cell's
input over the limit). But the BUFx12f that replaced ``place4327`` left 29
of its loads 14 to 22 um east of it at up to 341.5 ps once its net was
routed again, with 27.5 ps at its own output: the wire's delay, which a
stronger driver does not mend. Setup +1.9 ps, hold +3.5 ps. Sign-off of F2
(``build/signoff/top_F2``, 8 cores, both modes, with ``--record``)::

    SIGNOFF FAIL senna_re (not signed off): 27 passed; failed: electrical,
    record; open: ir

electrical failed on those 29 pins (341.4 ps at FF, 321.8 ps at TT), and
record on the pending row that the run's own record made stale. drc ran on
194 of the die's 968 windows and passed. Own checks on F2: 13 of 16 pass;
flat timing: setup +1.9 ps, hold +0.7 ps at SS and +4.9 ps at FF,
cross-lane skew 48.9 ps (SS), 41.9 ps (TT) and 38.1 ps (FF); check-rules-top
failed on 32 clock trunk segments and on 15 registers that the delay cells
abutted (the ECO's placement had not kept the padding; commit c1a9f27 keeps
it).

F3 is the stage of commit 5282d7f: such a buffer drives the farther group
of its loads through a new buffer at that group's centre. On F2's database
the stage, stopped before its routing, took 34 of ``place4327``'s loads to
a buffer at (232.96, 110.80) um. Run H had no pin over the limit after its
swap ECO, so no run has routed the split yet.

The grid's drop
~~~~~~~~~~~~~~~

The flow's drop analysis (``make check-ir-top``, each lane's current spread
over its via stacks, 74.7 mW a lane from the lane's sign-off) read 5.23% on
run F's final database, against 1.33% on run E: the worst cells are the
snapshot registers between the north pair's south end and the spine's
middle (``u_stack.changed[94]`` at 217.5, 168.5 um). Over a memory and its
halo the grid has no M5 strap, so the rows at a pair's ends are fed only
from stacks beside the pair, and run F had taken those away for 16 um.

Run G kept the band to the memories' pin edges, 7 um out and 2 um in, and
7 um beyond their ends (2,389 stacks): 2.39% (VDD) and 3.59% (VSS) at
placement, still at the pairs' ends. It was stopped in its tree stage.

Run H
-----

Run H (commit 317d447 for the grid, 5282d7f for the routed ECO) takes the
stacks away only beside the pin edges, along the memories' height (1,560
stacks); the rows beyond the ends keep theirs. At placement the flow's
analysis reads 1.72% (VSS) at ``held_context_bins[26]`` (232.0, 14.3 um),
beside the south pair's east pin edge, against the 1.5% share.

Run H was placed, clocked and globally routed at 4 threads and routed at
10, beside run F's sign-off run, its own checks and CI, in a second
checkout with its own build folder.

.. list-table:: Run H against run F, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Run F
     - Run H (commits 317d447 and c1a9f27)
   * - global-route stage, after repair
     - -9.7 ps (TNS -38.5 ps), hold +5.0 ps, overflow 2
     - -20.4 ps (TNS -163.8 ps), hold +5.4 ps, overflow 0
   * - route stage's global route
     - -18.9 ps, hold +4.0 ps, overflow 0
     - -6.9 ps, hold +5.0 ps, overflow 0
   * - markers after each routing round
     - 6,837, 1,103, 920, 20, 1, 1
     - 7,510, 1,638, 1,208, 104, 1, 1
   * - swap ECO (extracted)
     - +2.0 ps, hold -2.5 ps, 13 slew pins
     - +2.4 ps (98 cells to SLVT), hold +0.1 ps (13 cells one flavour
       slower), no slew pin
   * - routed ECO
     - F2: 26 delay cells, two buffers made twice as strong; rounds 140,
       8, 2, 1, 1, 0
     - 13 delay cells, no slew mending; rounds 60, 1, 1, 0
   * - final database (extracted)
     - +1.9 ps, hold +3.5 ps, 29 slew pins up to 341.4 ps
     - +2.4 ps, hold +3.6 ps, no slew pin
   * - own drop check (worst cell, VDD and VSS)
     - 5.23%
     - 1.60% and 1.82%

Run H's one marker after routing was an M3 spacing between ``_12540_`` and
VDD at (218.97, 163.60) um, 7 um south of the north pair, at a stack of the
rows beyond the pair's end; the routed ECO's rounds cleared it. Run H's
worst drop lies at the snapshot read registers beside the north pair's east
pin edge (``u_stack.read_data[13]`` at 232.0, 176.3 um, 1.82% on VSS), in
the band whose stacks went: 0.3 points over the share. The band's width
(7 um, from run E's markers up to 6.3 um out) is what sets it; a narrower
band, or cells kept out of it, is the next step.

Sign-off of run H (``build/signoff/top_H``, 12 cores, both modes, with
``--record``)::

    SIGNOFF OPEN senna_re (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

Setup +2.4 ps and hold +3.3 ps at every corner in both modes; no pin over
the slew limit; routing finds no marker, no short and no open; lvs, drc
(194 of the die's 968 windows, as sign-off draws them), macros, clocks
(port skew), grid, power (325.5 mW) and the rest pass. ir reads 9.26% and
9.90% at the single nodes where it feeds each lane's current, the row that
stays 'tool:'. Its figures replaced run F's in ``runs/signoff.csv``.

Own checks on run H (``make own-checks``, 2 threads): 13 of 16 pass. Flat
timing of both levels at every corner and mode: setup +2.4 ps at SS, hold
+5.0 ps at SS and +4.4 ps at FF; cross-lane skew 43.9 ps (SS), 37.4 ps (TT)
and 33.9 ps (FF); SLVT share 0.18%; scan shift through all 20 chains and
the four-state simulations pass. check-ir-top fails at 1.82%, check-rules-top
on 30 clock trunk segments off M6 and M7 (padding passes now), and
check-rules-lane on the lane's 35, as before. ``make own-checks-bad`` (on
run F's database) saw every check refuse its bad input.
