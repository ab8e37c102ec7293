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
