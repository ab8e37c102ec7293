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
   * - 3
     -
     -
     - 5,180 (11 min)
   * - 4
     -
     -
     - 3,345 (13 min)
   * - 5
     -
     -
     - 3,148 (12 min; first route of run B only)

Run B's first route asked for twenty rounds. After the fifth the count had
levelled off at about 3,100, so the stage was stopped and now runs four
rounds (commit 8cde8dd). The second route of run B, from the same global
route at the same 10 threads, gave the same counts round by round (15,173,
6,048, 5,180, 3,345): the router repeats exactly at a fixed thread count.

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

Run B to the end
----------------

After the four rounds, the final database, GDS (the lane's GDS of build 4
merged) and views (LEF, netlist, SPEF, SDC, Liberty a corner a session)
were written. The flow's final timing report stopped on a call that Tcl
refuses (``dbWire getShape``); it now reads the shapes through the wire path
iterator, and has not been run again on this top. The picture is
``senna_re_route.png`` (M2 to M5 drawn).

The 3,345 markers left all lie in the spine: 1,983 on M6, 497 on M5 and 368
on M4, with M2 and M3 down to 63 and 79; VSS or VDD is one of the two
shapes in 832 of them. The spine's M5 straps stand 0.96 um apart, each
with a via stack to M8 at every M8 strap, and the stacks' M6 pads lie
across the M6 tracks that carry the lanes' and pass-through's wires into
the spine. Fewer stacks in the spine is the next step; it has not been
tried.

Own checks on run B's routed top::

    check_vt: PASS SLVT share 0.22% of senna_re, at most 25%
    check_pins: PASS pins of 1549 ports on their edges (513 west, 513 east, 324 north, 199 south), clk on M7
    PASS channels: 11.448 and 11.448 um between the outer lanes and their neighbours, at most 12.0 um
    ir: worst drop 1.33% against 1.5%: PASS            (make check-ir-top)
    FAIL trunks: 108 clock trunk segments off M6 and M7 farther than 1 um from a pin of their net
    PASS padding, PASS reserved tracks (42,883 shapes on M7 clear of 1,372 reserved tracks)

A sign-off run of all checks but the functional ones (bench, coverage and
mutants pass in CI), drc, lvs, gatesim, equiv and rtl (``--only lock,
placement,grid,size,structure,design,electrical,parasitics,corners,slack,
crossings,exceptions,constrained,clocks,sdc,power,routing,macros,ir,
levels``), at commit 8cde8dd::

    SIGNOFF FAIL senna_re (not signed off): 12 passed; failed: structure,
    crossings, routing, clocks, levels; open: ir, slack, electrical
    setup/func/SS: -32.1 ps, recon_in_data[131] to u_passthrough.g_stage[4].words[3]; 116 of 10365 endpoints miss
    hold/func/SS: -44.2 ps, recon_in_data[303] to u_passthrough.g_stage[9].words[15]; 300 endpoints miss (-27.2 ps at FF)
    slew: 49 pins over at SS (worst 355 ps at a channel repeater), 53 at FF
    port_skew/func/SS/clk: 80.9 ps (at most 47.2), u_passthrough.g_stage[11].words[7] at 482 ps, mean 401 ps
    drop: 9.05% (VDD) at u_lane3, 9.90% (VSS) at u_lane0, at the node that takes each lane's current
    routing: the router's markers (above)
    structure: rate_data[49] is constant and 28 inputs are unread (apb_pwdata[10] and up) with no [[allow]] entry
    crossings: 180 crossings with no [[crossing]] entry (synchronizers, the reset and cfg_value)
    levels: the lane's sign-off report in this build is build 4's, which fails

Against the first pass: setup from -145.9 to -32.1 ps and slew from 193 to
49 pins, but hold from -1.7 to -44.2 ps and a new port-skew miss. Both come
from the three buffers ahead of the pass-through's input clock gates: they
clock the input registers 80 ps after the registers' mean, so the ports'
hold needs that much more delay, and sign-off's port-skew check allows
47 ps. That change is to be taken back; the gates' enable needs a faster
path from ``recon_in_valid`` instead. The structure and crossings entries
are configuration that the top's sign-off file still lacks; the lane's
passes. Power is 326 mW in all (four lanes of 74.7 mW and the top).

Flat timing of run B's top with lane build 4 (``make flat-timing
cross-lane-skew``; both netlists and SPEFs in one session, a corner at a
time)::

    corner   mode   check     WNS ps      TNS ps  worst endpoint
    slow     func   setup      -28.4      -456.2  u_lane1/store.rdo_read_dirty[63]$_DFF_P_/D
    slow     func   hold       -63.8    -12988.3  u_passthrough.g_stage[9].words[15]$_DFF_P_/D
    slow     shift  hold       -11.9       -84.9  snap_addr[4]$_DFFE_PP_/SI
    typical  func   hold       -37.2     -5279.8  u_passthrough.g_stage[9].words[15]$_DFF_P_/D
    fast     func   hold       -28.3     -3126.2  u_passthrough.g_stage[9].words[15]$_DFF_P_/D
    fast     shift  hold       -13.0      -197.0  u_stack.data_sample[166]$_DFF_P_/D
    setup met at typical and fast; the shift mode meets setup everywhere
    FAIL at every corner and mode also because 44 drivers carry no parasitics
    cross-lane skew: PASS at all 3 corners (47.1 ps slow, 43.9 typical, 42.4 fast)

The worst setup path is build 4's own miss inside the lane (build 5 mends
it); hold is the pass-through's input stage again. The 44 drivers without
parasitics in the top's SPEF have not been looked into; the check fails on
them, as it must.

The scan shift through the 20 chains of run B's netlist with lane build 4's
(``make scan-shift-top``) passes, chains of at most 1,512 flops, and chain 19
now ends on ``u_apb.status_sync[2]``, no synchronizer's first stage. The
four-state simulation of the netlists (``make fourstate-top-netlist``)
passes: no control output is unknown after reset.

Not run on run B: drc, lvs, gatesim, equiv and rtl at the top.
