Rebuild on a new machine and the trunk layer rule
==================================================

make signoff on a new machine
-----------------------------

The machine had been replaced, so the build cache was empty. ``make
signoff`` ran on a clean clone of commit 508aece from 17:05 to 19:46 UTC on
2026-12-22 (8 threads for sign-off, beside the routing probes below);
``runs/make_signoff_508aece.txt`` holds the excerpt.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Lane build
     - build 5 again, GDS and views
     - 2,160 s
   * - Top build
     - run J3 again, GDS and views
     - 4,550 s
   * - Lane sign-off, both modes
     - SIGNOFF PASS, 28 passed
     - 845 s
   * - Top sign-off, both modes
     - SIGNOFF OPEN, 29 passed, open: ir
     - 1,398 s
   * - Own checks
     - 14 of 16 pass, the trunk layer rule fails on both levels
     - 671 s

The top's figures line equals that of the runs on commits bd2d48c and
26181dc (setup +0.615 ps, hold +1.688 ps, power 325.56 mW, cell area
3,293.3 um2), and its record check passes 19 of 19. The drop check, tried
again as its 'tool:' row asks, reads 9.2583% (VDD, at u_lane3) and 9.9026%
(VSS, at u_lane0) as before; the own drop check reads 1.32%. Flat timing,
cross-lane skew (48.6, 41.6 and 37.7 ps) and the SLVT shares (0.10% and
0.25%) are unchanged. The trunk layer rule reports 35 lane and 30 top
segments, the same nets as before.

The trunk layer rule: a fourth attempt
--------------------------------------

The rule check counts the longest segment of a net on each layer. The
segments themselves, as ``scripts/probes/trunk_windows.tcl`` lists them, are
48 on the lane (31 nets, 41 on M3 and 7 on M2) and 40 at the top (22 nets,
23 on M5, 8 on M3, 5 on M4 and 4 on M2). Most lane segments are M3 jogs of
0.1 to 0.4 um between two M4 tracks; a few are M3 runs of 1 to 3.4 um.

The earlier probes had obstructed each segment's own footprint (the router
moved the jog to the next M3 track), routed the trunks first and alone (29
segments left), and held the layers to M4 and M5 (no path to the M1 pins).
This probe (``scripts/probes/trunk_windows.tcl``, not in the flow) puts an
obstruction on the layer just below the trunk layers (M3 in the lane, M5 at
the top) over a window 0.5 um round each segment, cut back to keep 0.5 um
clear of the net's pins. The trunk nets and every other signal net with a
shape in a window are routed again, and the windows are removed afterwards.
Both levels ran on copies of this section's databases at 4 threads.

.. list-table::
   :header-rows: 1

   * - Level, variant
     - Nets routed again
     - Router markers
     - Segments off the trunk layers
   * - lane, M2 and M3 windows 1.5 um, trunks only
     - 31
     - 10,780 after the first iteration (stopped in the second)
     - not read
   * - lane, M3 windows 1 um, trunks only
     - 31
     - 5,864 after one iteration, all but 147 shorts of other nets' wires
       with the windows
     - 31 (15 nets)
   * - lane, M3 windows 0.5 um, other nets too
     - 31 and 1,061
     - 6,571, then 1,015, 195, 131, 87 and 64 after 22 iterations (stopped
       after 2 hours 10 minutes)
     - not read
   * - top, M5 windows 0.5 um, other nets too
     - 22 and 382
     - 0 after 6 iterations
     - 41 (23 nets)

The windows do keep a jog from coming back at its place, but the router
then puts it on the next free track outside the window, or on a lower layer
(at the top, 12 segments on M4 and 10 on M3 after the round, against 5 and
8 before). In the lane the router also could not settle the nets that the
windows pushed aside. Many of the top's segments belong to short nets
between the clock gates' delay buffers in the spine (``delaynet_*``,
``passthrough_delay_*``), whose whole length is a few um and where a
route up to M6 and back is longer than the net. Nothing of this probe went
into the flow.

That makes four attempts with different means (footprint obstructions,
trunks first, layer limits, windows with their neighbours routed again),
and the rule stays open: 35 lane and 30 top segments by the rule check.
The router offers no way to keep one net off a layer outside its pins'
reach. What is left to try is to draw the trunks' wires outside the router
(each trunk a fixed wire from buffer to buffer on the two layers, with the
router only reaching the pins), which is a larger change to both clock
tree stages.

Mutation survivors
------------------

Sign-off's mutants check passes on both levels, and its notes list the
survivors: lane mutants 0, 4, 7 and 18, top mutants 8, 14, 23, 90 and 95.
Top mutant 95 holds ``fetch_inferable`` in ``u_lane0.walkers[3]`` alone.
The directed case ``zero_subblock`` was written for that register held in
every walker, but its six candidates take slots 0 and 1 only, and it
catches the register held at 0 only, while the mutant run starts from ones.
The new directed case ``every_walker`` (32 candidates, one walker each for
the first 16) is caught by both starts. ``signoff run --only mutants`` on a
scratch clone with the case gives these survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Before ``every_walker``
     - After
   * - lane
     - 0, 4, 7, 18
     - 0, 4, 7, 18
   * - top
     - 8, 14, 23, 90, 95
     - 8, 14, 23, 90

Lane mutant 18 sets walker 0's ``sub_flag_coded`` to 1 at a start instead of
holding it. The first subblock decision after a start writes the flag
before anything reads it, so no port can show it. The verification notes
had listed another lane survivor in its place and now give this one. The
whole sign-off runs were not repeated with the new case in this pass (they
were, in ``make signoff`` on commit 28ef92f: ``runs/trunk_rounds.rst``). Sign-off's gatesim
check alone (``--only gatesim``, on a scratch clone with the case and the
databases of the ``make signoff`` above) passed 22 of 22 at each level, and
the top's directed run reads "case every_walker: 32 candidates, 0 differ
from the case file" on the final netlist. CI runs the bench, coverage and
mutants at both levels.
