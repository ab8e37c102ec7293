Trunks routed first, in the flow: the trunk layer rule at both levels
=====================================================================

The fifth attempt at the clock trunk layer rule (``runs/trunk_rounds.rst``)
was a probe. Commit c724195 puts it in the flow of both levels, and this
record is of the rebuild of both levels from synthesis on that commit, on a
new machine with an empty build folder, and of the sign-off runs that
followed.

What the flow does now
----------------------

The probe's two scripts became ``flow/common/trunk_route.py`` and its driver
``flow/common/trunk_route.sh``; ``scripts/probes/trunk_rounds.py`` and
``scripts/probes/trunk_rounds_run.sh``, named in the earlier record, are
gone. The routed-wire walk and the trunk segment list that the rule check
and the probes share moved to ``flow/common/wire_boxes.tcl`` and
``flow/common/trunk_segments.tcl``.

- Lane (``flow/lane.mk``): stage ``5_2_trunks`` runs the trunk route on the
  global-routed database (8 threads for the group steps and for the rest
  step); stage ``5_route`` (``flow/lane/route.tcl``) runs a last router
  pass of up to 30 iterations on that route, then the filler and the global
  connection.
- Top (``flow/top.mk``): stage ``5_2_groute`` routes globally again and puts
  the lane's M5 obstruction back on its master, as the route stage did
  before; stage ``5_3_trunks`` runs the trunk route (10 threads); stage
  ``5_route`` (``flow/top/route_finish.tcl``) runs the last router pass,
  the antenna repair, the filler and the supply connections.
- The steps differ from the probe's in one way: pin access is found once, on
  the global-routed database with no obstruction in place (step
  ``access``), and every router step then runs with ``-no_pin_access``. The
  probe had cleared the stored pin access in every step.
- ``flow/common/route_retry.sh`` runs a router stage (the last pass at both
  levels and the top's routed ECO) again when its router stops with
  DRT-1231 ("Pin ... does not have access point"): the nets of the pins it
  names lose their wires (``flow/common/unwire_pins.py``) and the stage
  starts again from that database, at most 8 times. Any other failure
  fails the stage. ``unwire_pins.py`` was seen to refuse a pin name that
  the design lacks (exit 1, no database written).
- The lane's ECO (``flow/lane/eco.tcl``) gains a first step: cells on paths
  with less than 5 ps of setup slack move to their SLVT flavour, and each
  swap is taken back if hold then fails where it had passed. This answers
  the probe lane's setup miss of -2.2 ps after its later stages. The swap
  rules are shared with the top's ECO (``flow/common/swaps.tcl``).
- The top's ``apb_pclk`` port moved from an M5 pin on the south edge to an
  M7 pin on a free track 2.5 um to 3 um west of the spine's middle, beside
  ``clk`` (``flow/top/pins.tcl``), so that the tree starts on a trunk layer
  at its port, as the rule asks. The probe's one top segment was the wire
  from the old M5 pin to the first via up.

DRT-1231 on the trunk route
---------------------------

A new router session on a database routed by the trunk method stops on the
SE pins of scan flops with DRT-1231. These pins have a long M2 shape, and
the wire that the rest step made meets it far from its access point. The
following was tried in scratch builds while the stage was put together (no
record other than this one):

- the probe's rest database, a fresh ``detailed_route`` with and without
  ``pin_access`` before it: DRT-1231 in both;
- the same with ``-no_pin_access``: DRT-0218, pins with no stored access
  point;
- the standard flow's route stage database (build 5's route), a fresh
  ``detailed_route``: no error; the probe's rest database with every wire
  removed: no error; build 5's route with the nets' flags set and cleared
  as the probe does: no error;
- pin access found once (the flow's ``access`` step) and ``-no_pin_access``
  in every step: the lane's last pass still stops (on ``net2630`` and then
  ``net2662``); the top's last pass, in a scratch rebuild of the top from
  the grt stage of commit 28ef92f, did not.

The cause inside the router was not found, so the retry stands in for it.
On the lane it unroutes two nets, and the last pass routes them again.

Results of the rebuild of commit c724195
----------------------------------------

Every stage ran from an empty build folder, from synthesis, at the flow's
fixed thread counts, with the lane's stages at 8 threads from 05:14 UTC on
2026-12-23. The lane's stages up to global routing give the same figures as
build 5 (setup +2.6 ps and hold +10.0 ps after the grt stage's repair), as
a scratch build on 2026-12-23 had also given.

.. list-table:: Lane trunk route (``build/senna_lane/logs/5_2_trunks.log``)
   :header-rows: 1

   * - Step
     - Result
   * - plan
     - 136 trunk nets in 7 groups of 30, 38, 32, 21, 10, 2 and 3
   * - groups 1 to 7
     - segments off M4 and M5 on the nets routed so far: 0, 1, 3, 3, 3, 3,
       3; 0 router markers after each step
   * - fix, 0.45 um holes
     - 3 nets (``clk_regs``, ``clknet_1_1_0_accum.clk``,
       ``clknet_6_16__leaf_accum.clk``), 0 segments left
   * - rest
     - 0 router markers after 23 iterations (18,537, 3,878 and 3,214 after
       the first three); wire 325,848 um (M2 54,104, M3 120,218, M4 93,277,
       M5 58,247) and 490,041 vias; 29 min 52 s beside a CI run
   * - last pass (``5_route``)
     - try 1 stopped on DRT-1231 at the SE pin of
       ``walkers[2].walker.level_choice[50]`` (net ``net2630``), try 2 at
       that of ``store.dirty[813]`` (``net2662``); try 3 ran to the end
       with 49, 9, 3 and 0 markers after its four iterations, 9 min 58 s;
       wire 329,798 um and 494,162 vias (build 5: 329,400 um and 490,756)
   * - stages 5_2_trunks and 5_route
     - 48 minutes (05:32 to 06:20 UTC) and 21 minutes with its three tries

The lane's ECO then read setup -3.1 ps (TNS -5.9 ps) and hold +7.5 ps at
the slow corner, moved 42 cells on the paths under 5 ps of slack to SLVT
(no swap taken back for hold), and read setup +11.1 ps and hold +7.5 ps
after them; its slew step moved one tie cell (``res_data[46]``) to SLVT, as
on build 5 (``build/senna_lane/logs/6_eco.log``).

.. list-table:: Top trunk route (``build/senna_re/logs/5_3_trunks.log``)
   :header-rows: 1

   * - Step
     - Result
   * - plan
     - 128 trunk nets in 7 groups of 23, 19, 27, 32, 18, 6 and 3
   * - groups 1 to 7
     - segments off M6 and M7 on the nets routed so far: 2, 3, 3, 10, 11,
       12, 12; 0 router markers after each step
   * - fix, 0.45 um holes
     - 9 nets, 4 segments left, all of ``apb_pclk``; 1 marker
   * - fix, 0.3 um holes
     - ``apb_pclk`` alone, 4 segments left; 1 marker
   * - rest
     - 0 router markers after 13 iterations (8,520, 1,658 and 1,344 after
       the first three); wire 623,916 um and 259,142 vias; 27 min 18 s
   * - stage 5_3_trunks
     - 55 minutes (07:07 to 08:02 UTC)

The four ``apb_pclk`` segments (on M3, M4 and M5, at x 216.62 um to
216.79 um, y 0.07 um to 0.60 um) lie within 0.6 um of the port, which is
now an M7 pin at x 216.768 um to 216.800 um on the south edge, but the rule
check measures from the net's cell pins only, and the nearest of those is
farther than 1 um. The route leaves the port's own M7 track, drops through
M5 to M3 in the hole round the port, and comes back up to M6 and to the
next M7 track west (x 216.576 um), which it follows north. The clock
``clk`` runs an M6 wire along the south edge from x 216.572 um to
219.424 um at y 0.19 um to 0.22 um, across that spot.

Two probes on the trunk step's databases, outside the flow and after it:

- ``apb_pclk`` routed again alone from the last fix step's database with
  no hole round its port (ports on a trunk layer given none): 0 segments
  off the trunk layers, but 7 router markers on M6 and M7 at x 216.78 um
  to 216.89 um, y 0.46 um to 0.51 um, between ``apb_pclk`` and held
  obstructions, left after 30 iterations.
- ``apb_pclk`` routed again with ``clk`` unrouted and held back, then
  ``clk`` routed around it (the flow's holes): ``apb_pclk`` kept 3
  segments of the same drop (M4 at y 0.34 um, M3 to y 0.50 um, M5 to
  y 0.60 um), so ``clk``'s M6 wire is not what forces it.

What keeps the route from running north on the port's own M7 track was
not found. The flow was not changed after these probes, since any change
to the trunk route means both levels' routes and sign-offs again.

The top's last router pass (``5_route``) stopped once on DRT-1231 at the SE
pin of ``u_dispatch.g_load[1].data[208]`` (net ``net5780``); its second try
ended with 0 markers (199, 179, 176 and 0 after its iterations). The top's
ECO read setup -23.1 ps (TNS -359.6 ps) and hold -3.0 ps before its swaps,
moved 112 cells on paths under 5 ps of slack to SLVT and read +1.2 ps and
+0.4 ps after them. The routed ECO gave 15 pins under 3 ps of hold a delay
cell and enlarged one channel repeater for slew, and its router ended with
0 markers without a retry (48, 3, 1 and 0). The top build took 2 hours
39 minutes (06:47 to 09:26 UTC), beside the lane's sign-off.

Sign-off and own checks
-----------------------

``signoff run`` on both levels, in both modes, 8 threads, on the rebuild's
databases; the excerpt is ``runs/rebuild_c724195.txt``, written by
``scripts/signoff_excerpt.sh`` from the rebuild driver's summary (copied to
``build/signoff/summary.txt``, the name the script reads), the two sign-off
logs and the own checks' logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Lane build, synthesis to GDS and views
     - the lane above
     - 5,558 s
   * - Lane sign-off, both modes
     - **SIGNOFF PASS**, 28 passed; setup +11.1 ps, hold +7.4 ps, power
       74.75 mW, drop 0.31%, clock slew 18.98 ps, 0 router markers
     - 1,537 s
   * - Top build, floorplan to GDS
     - the top above
     - 9,567 s
   * - Top sign-off, both modes
     - **SIGNOFF OPEN**, 29 passed; open: ir, on its 'tool:' row (9.2596%
       VDD at ``u_lane3``, 9.9041% VSS at ``u_lane0``, sign-off 1.6d);
       setup +1.1 ps, hold +2.7 ps, power 325.65 mW, cell area
       3,282.8 um2, wire 627,995 um, clock slew 44.33 ps, port skew
       32.2 ps, 0 router markers, lvs, drc, gatesim 22 of 22; mutants
       pass with survivors 8, 14, 23 and 90 at the top and 0, 4, 7 and 18
       in the lane, as before; record 19 of 19
     - 2,590 s
   * - Own checks (``make own-checks OWN_PARTIAL=0``)
     - 15 of 16 pass; ``check-rules-top`` fails on the 3 ``apb_pclk``
       segments; flat timing of both levels passes at every corner and
       mode (setup +1.1 ps and hold +1.9 ps at SS), cross-lane skew
       39.4 ps at SS, 32.9 ps at TT and 29.9 ps at FF; the top's own drop
       check 1.32%; SLVT 0.20% of the lane's cells and 0.29% of the top's
     - 1,440 s

Against lane build 5 and top run J3 (the flow before the trunk route): the
lane's setup slack rose from +4.9 ps to +11.1 ps with the ECO's setup
swaps, and its hold fell from +8.5 ps to +7.4 ps; the top's setup rose
from +0.6 ps to +1.1 ps and its hold from +1.7 ps to +2.7 ps; the trunk
layer rule's segments fell from 35 to 0 in the lane and from 30 to 3 at the
top. ``runs/signoff.csv`` keeps build 5's and J3's figures; the record
check passes on both levels with the rebuild's figures within its
tolerance, and the file was not written again.

What this leaves
----------------

- The three ``apb_pclk`` segments at the top's port (above), open on the
  pending list.
- DRT-1231 on new router sessions, worked round by the retry.
- ``make signoff`` as one command on this flow.

