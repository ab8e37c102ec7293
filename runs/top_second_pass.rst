Top: second pass
================

The top was built again from placement with the flow changes below, first
as a trial around the views of lane build 3 (trial A, in a second work
tree, stopped in its second round of detailed routing), then around the
views of lane build 4 (run B, ``runs/lane_rebuild.rst``). Placement, the
tree and global routing ran at 6 threads, detailed routing at 7 (trial A)
and 10 (run B). Timing is at the slow corner with 5% derates and 28 ps of
setup uncertainty.

Changes and their reasons
-------------------------

Each change is named by the report that called for it.

- Hold buffers move beside their loads (commit 09578d9). On the first
  routed top, hold repair had put an HB4xp67 at a pass-through input port,
  where it drove a lane's width of wire in 242 ps: setup -145.9 ps at
  sign-off and most of the 193 slew misses. After each hold round, a new
  hold buffer whose loads lie within 20 um of each other moves to them, and
  the legalizer finds it a site.
- Slew and load repair with the lane's 20% margins at the grt stage
  (same commit); the stage had repaired timing only.
- The spine is placed at a target density of 0.5 in place of 0.6 (same
  commit): nine of ten of the first route's markers lay in the spine where
  the logic had gathered at mid-height, its rows about 43% full.
- The pass-through's 16 input clock gates each get three buffers ahead of
  their clock pin (commit 2268dec). On trial A's global route the gates were
  clocked 135 ps before the registers' mean, and their enable, straight from
  ``recon_in_valid`` across lane 1, missed setup by up to 51.4 ps; their
  data had about 100 ps to spare.
- Repair at global route runs in two rounds, each on a whole global route,
  with setup repaired again after hold (same commit). Trial A's second hold
  round at the placement's estimates left -51.4 ps, which the route stage's
  own global route read as -105.0 ps.
- No scan chain ends on a synchronizer's first stage (commits 2268dec and
  the next): chain 19 of the first routed top ended on
  ``u_apb.u_sync.first_stage[5]``, which sign-off's crossings check fails.
  The nearest flop ahead of the end that is no such stage becomes the last.
- Global routing holds back M2 to M5 (0.5, 0.35, 0.25, 0.2; M7 0.15, M6
  whole) in place of 0.15 everywhere (commit 9049efc): in the spine M2 and
  M3 took three of five of the first route's markers (7,944 and 7,684 of
  about 26,000) while M7 carried 4% of its capacity. The lane's own flow
  holds M2 back by half for the same reason.
- The drop analysis spreads each lane's current over taps on its M5 to M8
  via stacks (commit d850bfd, ``flow/top/ir_taps.tcl``), and the bump array
  is centred (M9 offset 8.7 um). See "Drop" below.

Stages
------

.. list-table:: Timing by stage, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - First pass (0b77b00)
     - Trial A
     - Run B
   * - after the tree and its repair (placement parasitics)
     - -80.4 ps, hold +6.1 ps
     - -72.4 ps, hold +9.2 ps
     - -16.7 ps, hold +9.1 ps
   * - global route before repair
     - -72.9 ps
     - -54.3 ps
     - -81.6 ps (round 1), -116.3 ps (round 2)
   * - global route after repair
     - -67.8 ps
     - -51.4 ps (second hold round at placement estimates)
     - -33.8 ps (round 1), +0.005 ps (round 2)
   * - route stage, global route of the repaired netlist
     - -128.3 ps, hold -3.7 ps
     - -105.0 ps, hold -11.6 ps
     - -34.3 ps, hold -11.4 ps, TNS -203.5 ps

Global routing overflow at the route stage (M2 / M4 / M6): first pass
207 / 519 / 1,256, trial A 175 / 21 / 1,819, run B 346 / 32 / 3,169. The
M6 figure lies over the lanes and is the router's own count (below).

Detailed routing markers after each round:

.. list-table::
   :header-rows: 1

   * - Round
     - First pass
     - Trial A (7 threads)
     - Run B (10 threads)
   * - 1
     - 24,960 (27 min)
     - 20,098 (27 min)
     - 15,173 (19 min)
   * - 2
     - 15,036 (35 min)
     - stopped at 80% (11,344 so far)
     - 6,048 (23 min)

Global router's capacity over a lane
------------------------------------

Over a lane the global router gives M6 half the capacity that its tracks
give, which made the overflow over lanes 1 and 2 its own count and made it
drop the trunks' double-spacing rule on some clock nets (GRT-0273). A
small experiment (one lane in a 110 x 210 um die, one net across it) read
M6's resources as 350,712 with the lane's abstract, 626,671 without the
lane, and 626,671 with the abstract less its M5 obstruction. The cause is
the abstract's full-area obstruction on M5, the lane's top layer: the
router halves the layer above it. Taking the obstruction out of the
abstract would let the top route M5 over the lane's own M5 wiring, so a fix
needs a top-level M5 blockage in its place, with a hole at the lane's clock
pin; that has not been tried.

Drop
----

Sign-off's drop analysis feeds each lane's whole current into one node of
the grid: on the first routed top it read 8.88% (VDD) and 10.38% (VSS) at
that node inside lane 0, and top cells beside the node's height up to 1.8%,
against at most 0.55% at top cells more than 40 um away. This is how the
tool treats a hardened block, so sign-off's ir row at the top is a 'tool:'
row. The flow's own analysis (``make check-ir-top``, on the routed top)
stands in: it puts a tap on each of the 378 via stacks of each net over
each lane and spreads the lane's power (74.8 mW from its sign-off run)
evenly over them. On the first routed top it read 1.07% (VDD) and 1.98%
(VSS), the VSS worst at the die's west edge, 37 um from the nearest VSS
bump column, since VSS bumps began at x = 40 um with ten columns. With the
array centred (eleven columns of each net, VDD from 8.7 um, VSS to 8.7 um
from the east edge) the same analysis at the floorplan read 1.24% (VDD)
and 1.37% (VSS). A fourfold lane power makes the check fail, as it must.
