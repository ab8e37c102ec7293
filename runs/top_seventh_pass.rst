Top: seventh pass (run J)
=========================

Run I2 of the sixth pass failed sign-off on one item besides the 'tool:'
row for the drop: clock slew at the typical corner, 60.24 ps against 60 ps
at 6 registers of the pass-through's input stage 8. Its clock gate drives
its 32 registers without a buffer, and the placer had put 27 of them at x
200 to 204 um and 5 at x 231.5 um. Timing is at the slow corner with 5%
derates and 28 ps of setup uncertainty unless a corner is named.

Why stage 8 split
-----------------

On run I2's database each of stage 8's registers takes its data from a
channel repeater at x 98 um (the west channel) and drives an inverter at
x 233 to 236 um, east of the spine's middle; scan then chains it to its
neighbours. The placer may therefore put such a register anywhere on that
line at no cost in wire, and it put words 27 to 31 at the east end. The
other fifteen stages stood within 12 um across (stage 12 9.4 um, stage 15
11.7 um).

Run J (commit dbb6927) moves, right after global placement and before
scan stitching, any input register more than 8 um across or 10 um along
the spine from its stage's median onto the median in that direction; the
legalizer then gives it a free site beside the others. Only stage 8's
words 27 to 31 moved (from x 231.4 to 231.8 um to x 202.2 um).

Run J's stages
--------------

Run J was placed, clocked and globally routed at 4 threads and routed at
10.

.. list-table:: Run J against run I2, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Run I2
     - Run J (commit dbb6927)
   * - clock tree: stage 8's registers against the registers' mean
     - +22.4 ps
     - +13.2 ps
   * - global-route stage, after repair
     - +0.3 ps, hold +5.3 ps
     - +0.3 ps, hold +5.0 ps
   * - route stage's global route
     - -1.1 ps, hold +5.2 ps
     - -21.1 ps, hold +8.4 ps
   * - markers after each routing round
     - 8,281, 1,893, 1,569, 211, 63, 3
     - 8,413, 2,000, 1,847, 274, 55, 22
   * - swap ECO (extracted)
     - +2.0 ps (119 cells to SLVT)
     - +2.7 ps (220 cells to SLVT, 26 one flavour slower for hold)
   * - routed ECO
     - stage 8's gate to ICGx8DC, 0 markers
     - no gate over the slow-corner floor, 57 delay cells, 2 markers

The routed ECO found no clock gate over its slow-corner floor of 72 ps, so
stage 8 keeps its ICGx4. Its rounds left two markers, both in the APB read
logic packed into the spine's south end between the via stacks of its
grid::

    Metal Spacing         M3 (227.610, 2.953)  net _11408_ and VSS
    Lef58CutSpacingTable  V3 (228.006, 3.048)  nets _01543_ and _11473_

J1. The routed ECO of commit dbb6927 routed the nets at the markers again
twice, five router iterations each, and left the same two markers. A
sign-off run of part of the checks on J1's database (``--only
clocks,slack,electrical``, 2 cores)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.943 setup_slack_ns=0.000614 hold_slack_ns=0.001688

    pass slew/func/TT: 49.467 ps (at most 60),
      u_passthrough.g_stage[8].words[5]$_DFF_P_/CLK; 0 of 4346 pins over

Stage 8's clock slew fell from 60.24 ps (I2, ICGx8DC) and 70.98 ps (I1,
ICGx4) to 49.47 ps with its ICGx4, and no clock pin of the top is over
60 ps. Setup (+0.6 ps) and hold (+1.7 ps) pass at every corner in both
modes.

The two markers
---------------

Attempts at the two markers, each from J's routed database (J4, the
fourth, is below):

* J2 (working tree after commit dbb6927): a second round also took the
  wires of the 155 other signal nets with a shape within 1 um of a marker
  and routed the 158 nets again in five iterations: 65 markers were left.
  Stopped.
* J3 (commit 8714f8e): the rounds run 30 router iterations. The nets at
  the markers alone: 2 markers after 30 iterations; with the 155
  neighbours as well: 2 again. J3 is the top's database of record, and its
  sign-off run is below.
* Moving cells, on a copy of J1's database outside the flow (not in any
  commit): the combinational cells within 1 um of a marker take two empty
  sites on each side, every other cell held, and their nets are routed
  again in 30 iterations. With all 52 such cells (47 moved, 128 nets), the
  router's count fell from 1,329 to 98 in the first iterations; with only
  the 3 cells on the marker nets (10 nets), 51 after the first iteration,
  16 and 10 after the next two; that copy was stopped. With all 52 cells
  the router ended with no marker. Run J4 below took that into the
  flow.

Sign-off of J3
--------------

The whole sign-off run of J3 (``build/signoff/top_J3``, 7 cores, both
modes, with ``--record``; its figures replace I2's in
``runs/signoff.csv``)::

    SIGNOFF FAIL senna_re (not signed off): 27 passed; failed: clocks;
    open: ir; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  clocks       16 of 17 items passed
      fail pending/slew/*: nothing fails under the pending row
        senna_re:clocks:slew/*: remove the row

clocks failed only on the pending row for I2's clock slew, which nothing
fails under any more; the row is gone from the pending list. A run of that
check alone after its removal (``--only clocks``, 2 cores) gives ``PASS
clocks 16 of 16 items passed``. Setup +0.6 ps and hold
+1.7 ps at every corner in both modes; slack, electrical, routing, lvs,
drc (1,646 s), mutants, macros, grid, power (325.6 mW), gatesim and the
rest pass; ir stays open on its 'tool:' row (9.26% and 9.90%, as on every
run since C).

The router's own check still reports J3's two markers (an M3 spacing of
a 9 nm by 34 nm box to VSS and a V3 cut spacing), and neither sign-off's
routing check nor its drc check reports them. This record lists them as
open on J3, whatever sign-off reads.

The own checks on J3 (``make own-checks``, 2 threads) passed 14 of 16:
flat timing at every corner and mode (setup +1.0 ps at the slow corner,
hold +2.1 ps at the slow and +6.7 ps at the fast), cross-lane skew 48.6 ps
(slow), 41.6 ps (typical) and 37.7 ps (fast), the drop check 1.32%, the
SLVT share 0.25%, scan shift through all 20 chains, four-state
simulations, pins, floorplans, and trunk spacing. The trunk layer rule
fails on 35 lane segments (lane build 5, as before) and 30 top segments
(run I2: 40).

``make own-checks-bad`` ran whole on run I2's databases (2 threads): each
of its 31 entries was refused as expected, the trunk spacing entries
among them.

Sign-off's ir row was tried again on run I2 (signoff 1.6d, ``--only ir``):
9.2583% (VDD, at lane 3) and 9.9027% (VSS, at lane 0), as before.

J4
--

J4 (commit 1788a84) took run J's routed database through the final stages
again with the routed ECO's first round at left-over markers moving the
combinational cells within 1 um of them: 47 of 52 cells moved, among them
the three on the marker nets (``_22882_`` 0.9 um east, ``rebuffer7182``
1.3 um east, ``_22980_`` one row down), and 128 nets were routed again in
30 iterations (2,970 markers after the first, 2 from the eighteenth on).
The second round routed the three marker nets again in 30 iterations: 2.
Both markers stayed at the same coordinates with the same nets. That
suggests (inferred from the coordinates, not traced) that they follow the
wires' tracks past the VSS via stack at x 227.6 um on M3 and V3 rather
than the cells' places; the copy above had ended with none by another
route of the same nets. J4 was stopped before its last swap ECO, and the
routed ECO went back to commit 8714f8e's, so that the head rebuilds J3.

That is the fourth attempt at the two markers (J1's reroute of their nets,
J2's and J3's with their neighbours and 30 iterations, J4's cell moves).
They stay open on J3: a next step is to keep the router's M3 and V3 off
the tracks beside the spine's via stacks in those rows, or to take that
one stack out of the grid at the marker, with the drop check run again.

After J3's sign-off run, a ``make`` of J3's picture found the routed ECO's
inputs changed and started the final stages again; it was stopped, and
make deleted J3's final database in the build folder. Sign-off's export of
it (``build/signoff/top_J3/layout``: final.odb, final.def) remains, and
the picture ``runs/senna_re_route.png`` is drawn from that DEF with the
flow's picture script.


make signoff from a clean clone of commit bd2d48c
-------------------------------------------------

``make signoff`` ran on a clean clone of commit bd2d48c with an empty
build folder (8 threads for sign-off, the stages at their fixed counts,
beside a CI run and the probes below), from 06:23 to 09:29 UTC on
2026-12-22; ``runs/make_signoff_bd2d48c.txt`` holds the excerpt.

- Lane build 5 again, GDS and views in 2,484 s: sign-off SIGNOFF PASS,
  28 passed (setup +4.9 ps, hold +8.5 ps, drop 0.31%).
- Top, in 5,260 s: the route stage's rounds left 8,413, 2,000, 1,847, 274, 55 and 22 markers,
  as run J; the swap ECO +2.7 ps; the routed ECO 57 delay cells and the
  same two markers in its end report. Sign-off: **SIGNOFF OPEN**, 29
  passed, open: ir (9.26% and 9.90% on its 'tool:' row, signoff 1.6d).
  Setup +0.615 ps, hold +1.688 ps, clock slew 49.467 ps, power
  325.56 mW, top cell area 3,293.27 um2 and ``router_violations`` 0: each
  equal to J3's, and the record check passes 19 of 19 against
  ``runs/signoff.csv``. So the head's flow rebuilds J3, and this run's
  database stands for the J3 database that make had deleted.
- Own checks 14 of 16 in 818 s: flat timing setup +1.0 ps and hold
  +2.1 ps (slow), cross-lane skew 48.6, 41.6 and 37.7 ps, the drop check
  1.32%, SLVT 0.25%; the trunk layer rule fails on both levels as before.

The flow files of commit 6a19e92 and later are those of bd2d48c; 6a19e92
changes CI alone.

make signoff from a clean clone of commit 26181dc
-------------------------------------------------

The build cache was empty at the start of this pass, so nothing of the earlier
builds was left. ``make signoff`` ran on a clean clone of commit 26181dc
with an empty build folder (8 threads for sign-off, beside a CI run of the
same commit and a routing probe), from 12:07 to 14:32 UTC on 2026-12-22;
``runs/make_signoff_26181dc.txt`` holds the excerpt.

- Lane build 5 again in 1,961 s: SIGNOFF PASS, 28 passed.
- Top in 4,102 s: SIGNOFF OPEN, 29 passed, open: ir. The drop check,
  tried again with signoff 1.6d as its 'tool:' row asks, read 9.2583%
  (VDD, at u_lane3) and 9.9026% (VSS, at u_lane0), as before. The record
  check passes 19 of 19, and the figures line equals that of the run on
  bd2d48c (setup +0.615 ps, hold +1.688 ps, power 325.56 mW, cell area
  3,293.3 um2).
- Own checks 14 of 16 in 682 s, with the same flat timing, skew, drop and
  SLVT figures; the trunk layer rule fails on both levels as before (35
  lane and 30 top segments).

The two markers and sign-off's routing check
--------------------------------------------

Sign-off's routing check runs the router's checker afresh on the final
database with the technology LEF's rules and leaves out the false markers
that a bare ``drt::check_drc`` reports at its tiles' edges (``signoff help
layout``, section "routing"); it read ``router_violations`` 0 on J3. A
bare ``drt::check_drc`` over the whole of J3's final database (sign-off's
export, 4 threads) listed 168 markers (105 LEF58 end-of-line keep-out, 22
metal spacing, 20 LEF58 end-of-line spacing, 14 corner spacing, 6 minimum
width and one 7 nm overlap of ``net5039`` into a stack RAM's M4
obstruction), in the spine and the two inner channels. On J1's final
database it listed the same 168, and on the route stage's database
(``5_route.odb`` of the head's rebuild) 190, where the router's own end
report had listed 22. Neither of the two markers that the routed ECO's
last ``detailed_route`` listed in its end report is among the 168. So the
two are a figure of that router session, not of the final database, and
sign-off's check, which is the project's, reads none; the run table keeps
them as the routed ECO's report gave them. Whether every one of the 168
lies on a tile edge was not traced.

The rows under the south stack RAMs
-----------------------------------

All but one of the route stage's 22 markers lay between x 215 and 228 um
and y 0.8 and 3.3 um: the 6.48 um of rows between the die's south edge
and the south RAM pair (x 210.06 to 229.00 um), where the APB pins stand
(x 217.4 to 224.3 um) and the APB read logic and registers gather. In
5 um by 2.16 um tiles the cells fill 79 to 95% of those rows between x 210
and 230 um (3_place.odb and every later stage), while the spine's rows
beside them are 0 to 30% full. A probe on a copy of the placed database
gave every cell in those rows one or two sites of padding and legalized
again: the fullest tile fell only from 95% to 92% and 88%, since the
rows' area is mostly the APB's scan flops, which a site or two does not
spread. This was not taken into the flow.

The trunk layer rule: a probe
-----------------------------

A probe on a copy of lane build 5's final database (4 threads) took the
31 trunk nets that have a segment below M4 farther than 1 um from their
pins (48 segments; the rule check reports the longest a net and layer,
35), put an obstruction on each such segment's own footprint, and routed
the nets again (incremental global route, 10 router iterations): 0
markers, but 23 nets then had 61 segments off M4 and M5. The router moves
the jogs to the next free track rather than onto M5, so this was stopped
after its second round and not taken into the flow.

A second probe (2026-12-22, on a copy of lane build 5's global-routed
database from the make signoff on commit 26181dc, 8 and 4 threads, not in
the flow) asked whether the jogs come from the other nets:

- The 136 trunk nets were routed first and alone (every other net held
  back as special, its guides set aside): 0 markers after 10 iterations,
  but the rule check on that database still reports 29 segments below M4
  farther than 1 um from a pin (the longest of a net on a layer; 35 on
  the build), most of them jogs of 0.1
  to 0.35 um on M3 between two M4 tracks (up to 3.5 um on one leaf
  net). So the router takes M3 for such jogs even with no other signal
  routed; the other nets' congestion is not their cause.
- The same first routing with the layers set to M4 and M5 alone failed:
  the router found no path to the buffers' M1 pins (DRT-0255).
- Routing the other nets afterwards, with the trunks held as special nets
  and the guides put back, failed in the same session: the router
  reported the restored guides as not connected to the design (DRT-0218).
  A rerun from a saved database was not tried.

The rule therefore still needs a way to keep the router off M3 between
trunk-layer tracks (a routing blockage of M2 and M3 along the trunks'
paths, or a non-default rule the router honours by layer); neither was
tried in this pass.
