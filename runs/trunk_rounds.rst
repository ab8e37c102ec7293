Trunks routed first, in groups: a fifth attempt at the trunk layer rule
=======================================================================

make signoff on commit 28ef92f
------------------------------

``make signoff`` ran on a clean clone of commit 28ef92f with an empty build
cache from 22:50 on 2026-12-22 to 01:55 UTC on 2026-12-23 (3 hours 4
minutes, beside the routing probes below). The excerpt is
``runs/make_signoff_28ef92f.txt``, written by ``scripts/signoff_excerpt.sh``.
This is the first whole sign-off run of both levels with the directed case
``every_walker`` in the bench. The excerpt script stops with an error when a log or a
section is missing; it was seen to do so on a build folder without the
sign-off logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Lane build
     - build 5 again, GDS and views
     - 2,187 s
   * - Top build
     - run J3 again, GDS and views
     - 5,502 s
   * - Lane sign-off, both modes
     - SIGNOFF PASS, 28 passed
     - 854 s
   * - Top sign-off, both modes
     - SIGNOFF OPEN, 29 passed, open: ir
     - 1,646 s
   * - Own checks
     - 14 of 16 pass, the trunk layer rule fails on both levels
     - 865 s

The figures equal those of the runs on commits bd2d48c, 26181dc and 508aece:
top setup +0.615 ps, hold +1.688 ps, power 325.56 mW, cell area 3,293.3 um2;
lane setup +4.893 ps, hold +8.539 ps. The record check passes 19 of 19 at
the top. Gatesim passes 22 of 22 at each level. The mutants check passes at
both levels with the survivors lane 0, 4, 7 and 18 and top 8, 14, 23 and 90;
top mutant 95 is caught, as ``--only mutants`` had shown. The drop check,
tried again as its 'tool:' row asks, reads 9.2583% (VDD, at u_lane3) and
9.9026% (VSS, at u_lane0); the own drop check reads 1.32%. Flat timing and
cross-lane skew (48.6, 41.6 and 37.7 ps) are the same as before. The trunk
layer rule reports 35 lane and 30 top segments, as before.

The trunk layer rule: what the router does
-------------------------------------------

Four earlier attempts are in ``runs/trunk_layers.rst`` and
``runs/top_seventh_pass.rst``. On build 5's lane, all 48 segments that
``scripts/probes/trunk_windows.tcl`` lists (the rule check counts the
longest segment of each net on each layer, 35) lie outside the net's own
route guides. The global router keeps the trunks on M4 and M5 and gives
M2 and M3 guides only in the pins' cells, so the detailed router leaves its
guides to change M4 tracks over M3.

A first probe (scratch scripts outside the repository, not kept) blocked
M2 and M3 over the whole lane except for a hole 0.85 um round each trunk
pin. It routed the 136 trunk nets alone, with every other net held back as
special and its guides set aside, and left 15 segments. Of those, 12 lay in
the hole of another trunk net's pin, most often the output pin of the
buffer that the net itself feeds. The other three ran between two pins of
their own net whose holes joined. Obstruction windows added over the
segments and routed again in the same session (with 0.45 um holes: 8
segments before and 8 after) left most segments where they had been, as if
the router kept what it had read in its first run. In a session of their
own, the windows moved the jogs into the next hole (15 segments, then 10,
with 13 markers where windows covered other nets' pins). So every step now
runs in an OpenROAD session of its own, and nets whose holes are near each
other are routed in different steps.

The method
----------

``scripts/probes/trunk_rounds.py``, with ``scripts/probes/trunk_rounds_run.sh``
as its driver, was a probe and not in the flow; commit c724195 moved both
into the flow as ``flow/common/trunk_route.py`` and
``flow/common/trunk_route.sh`` (``runs/trunk_route.rst``). It starts from a level's
global-routed database (``5_1_grt.odb``):

1. plan: the trunk nets are coloured into groups. Two nets share a group
   only if neither one's guides cross a hole round a pin of the other.
2. one step a group: the group is routed alone. The layers below the trunk
   layers (M2 and M3 in the lane, M2 to M5 at the top) are blocked except
   in the holes round the group's own pins. Nets routed in earlier groups
   are held as obstructions of their own shapes, with their trunk-layer
   wires widened by the layer's spacing, which keeps the double-spacing
   rule. Their wires are detached and the nets marked special. Every other
   net is held back.
3. fix: nets still with a segment off the layers are routed again with
   holes of 0.45 um (then 0.3 um), so that two pins of one net no longer
   share a hole.
4. rest: every other net gets its guides back and is routed around the
   trunks, which are held as obstructions. At the end the trunk wires are
   attached again, so every net is an ordinary routed net.

The lane and top runs below used these two scripts as committed, except
that the driver's filter for what it prints was narrowed afterwards to the
step lines and the segments.

The router's stored pin access is cleared on every pin first. With nets
held back as special, the router crashed (signal 11) while writing it
(``drt::io::Writer::updateDbAccessPoints``) and, when only the held nets'
pins were cleared, while reading it (``drt::io::Parser::setAccessPoints``).

Results
-------

The lane ran from build 5's global-routed database (``make signoff`` of
commit 508aece) and the top from run J3's. The top's route stage
(``flow/top/route.tcl``) routes globally again and puts the lane's M5
obstruction back on its master. The top probe starts from the grt stage's
guides and does neither, so its result says how the method works, not
what the top's route stage would give. Group steps ran at 4 threads, the
rest step at 8, with up to 30 router iterations.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane: nets, segments left
     - Top: nets, segments left
   * - plan
     - 136 nets in 7 groups (30, 38, 32, 21, 10, 2, 3)
     - 127 nets in 7 groups (21, 22, 24, 28, 19, 12, 1)
   * - groups 1 to 7
     - 0, 1, 3, 3, 3, 3, 3 (router markers 0 after each step)
     - 2, 6, 7, 10, 11, 11, 12 (router markers 0 after each step)
   * - fix, 0.45 um holes
     - 3 nets, 0 segments
     - 11 nets, 1 segment
   * - fix, 0.3 um holes
     - not needed
     - 1 net, 1 segment
   * - rest
     - 0 router markers after 23 iterations (13,536, 3,537 and 2,929
       markers after the first three; build 5's route stage read 13,687,
       3,225 and 2,557), 19 min 49 s; wire 325,873 um and 490,166 vias
       (build 5's route stage: 329,400 um and 490,756)
     - 0 router markers after 9 iterations (6,799, 1,793, 1,396, 296,
       116, 56, 54, 54, 0), 22 min 10 s; wire 623,627 um
   * - ``scripts/check_rules.tcl`` on the rest step's database
     - trunks PASS (136 nets, 906 segments below M4 within 1 um of a pin),
       trunk spacing PASS (1,106 segments at twice the minimum spacing),
       padding PASS
     - trunks FAIL on one segment: ``apb_pclk`` has a 0.140 um segment on
       M5, its own port's pin layer; trunk spacing PASS (794 segments),
       padding PASS, reserved M7 tracks PASS (18,145 shapes clear)

At the top, the ``apb_pclk`` port is an M5 pin at the south edge, while
``clk`` is an M7 pin. The router's wire from that pin to the first via up
is the last segment. The rule check counts only cell pins as pins of a net,
not ports. With the port on M6 or M7, as the plan's trunk rule from the
clock port asks, the segment would be gone. That is a change to the top's
pin placement for the next pass.

The routed lane through the flow's later stages
-----------------------------------------------

The lane probe's database took the route stage's filler and global
connection, as ``flow/lane/route.tcl`` does after its router, and became
``5_route.odb`` in a scratch build (stages up to global routing copied from
the ``make signoff`` of commit 508aece). ``make lane-final lane-gds
lane-views`` then ran the lane's finish, ECO, GDS and views stages. The ECO
stage moved one tie cell to SLVT for ``res_data[46]``. The lane's whole
sign-off run in both modes on that scratch build (``signoff run
signoff/senna_lane.toml``, 8 threads, on a clone of commit 28ef92f
with the scratch build) read **SIGNOFF FAIL**, 26 passed, against build 5's
28:

- slack: setup at the slow corner in the functional mode -2.2 ps, two of
  13,796 endpoints, 3.0 ps in all (``load_slot[1]`` to
  ``walkers[2].walker.start_pipe``); build 5 meets it by 4.9 ps. Hold
  passes at +7.6 ps (build 5: +8.5 ps). The lane's flow has no timing
  repair after detailed routing, so a route that differs from the one its
  global-route repair planned for can cost a few ps.
- routing: three end-of-line keep-out markers on M2 at (54.765, 181.93) um
  between net ``_06246_`` and the leaf clock net
  ``clknet_6_46__leaf_accum.clk``, neither of them a trunk. They are
  already in the rest step's database: ``drt::check_drc`` over a 10 um box
  round them finds the same three there and on the final database. The
  rest step's router had counted 0 at its end; why it missed them was not
  traced.
- Every other check passed, among them lvs, drc, equiv, gatesim, mutants,
  clocks, electrical and power (74.75 mW, build 5 74.75 mW). Wire length
  329,830 um (build 5: 329,400 um).

The scratch build's sign-off was not recorded in ``runs/signoff.csv``; it
is a probe.

What this leaves
----------------

The method kept every trunk segment on the trunk layers in the probe lane,
with the rule check passing there. Through the lane's later stages the probe
route missed setup by 2.2 ps and left three M2 markers, so the flow stage
also needs the timing repair and the router's last pass after it. At the top it left one segment, at a port
drawn on M5. It is not in the flow yet. Putting it in means a stage between
global routing and detailed routing at both levels, the top's ``apb_pclk``
port on a trunk layer, and then rebuilding both levels and running sign-off
again (about three hours with ``make signoff``). That could not end within
this pass. The rule therefore stays open with the build's figures (35 lane
and 30 top segments).
