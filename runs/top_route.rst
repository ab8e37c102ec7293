Top clock tree and routing with the routed lane's views
=======================================================

This run took the top from synthesis into detailed routing around the
lane's own views (``build/senna_lane/views``, written from the routed lane),
with the RTL and synthesis of commit cf030f2 and the flow as it stands in
the work tree. Each openroad stage ran at 4 threads.

Clock tree and the lanes' branch
--------------------------------

The lanes' clock pins come off the core clock's net before the tree is
built. Each pin gets a BUFx8 driver in the free rows beside it, fed from one
BUFx12f in the middle of the spine. The lane's model puts 256.7 ps between
its clock pin and its flops at the slow corner, so with the branch alone the
lanes' flops saw the clock 140.2 ps after the top's registers. Four BUFx4
then went ahead of the register trees, one at a time while each brought the
two closer::

    lane_clock: lanes' flops 140.2 ps after the registers (256.7 ps inside the lane)
    lane_clock: 4 buffers on the registers' feed, -8.1 ps left
    lane_clock: u_lane0 clock pin at 169.4 ps, its flops at 426.1 ps
    lane_clock: u_lane1 clock pin at 156.0 ps, its flops at 412.7 ps
    lane_clock: u_lane2 clock pin at 160.6 ps, its flops at 417.3 ps
    lane_clock: u_lane3 clock pin at 174.0 ps, its flops at 430.7 ps
    lane_clock: top registers on clk at 432.0 ps mean, on apb_pclk at 86.5 ps mean
    lane_clock: cross-lane skew 18.0 ps

These figures are from placement parasitics at the slow corner. The early
abstract of the placed lane has no clock arcs, and a tree balanced to it put
the lanes 128 ps ahead of where the real views want them, so the tree must
be built again whenever the lane's views change.

The first tree around the real views missed setup by 107 ps. The worst
paths were the lanes' own scan outputs, which functional mode gives half a
period: the lane's clock-to-output is 512 ps, and the wire from lane 3 to the
middle of the south edge took another 437 ps through four buffers. The
lanes' scan ports now stand on the south edge beside their lane, below the
channels for lanes 0 and 3 and at the ends of the spine for lanes 1 and 2.

.. list-table:: After the tree and its repair, slow and fast corners, placement parasitics
   :header-rows: 1

   * - Tree
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - balanced to the placed lane's abstract
     - -7.3
     - -13.7
     - +6.6
   * - lane views, scan ports in the middle of the south edge
     - -107.3
     - -591.6
     - +4.7
   * - lane views, scan ports beside their lanes
     - -29.2
     - -68.1
     - +7.1

Repair no longer unbuffers. At the tree it had taken out port buffers and
channel repeaters, and left a coefficient port driving 150 um of wire. The
clock gate enables of the dispatcher's load registers still miss by up to
40 ps at the tree: each gate sits near the root (150 ps against a mean of
288 ps in that run), and its enable comes from the coefficient port through
a net of fanout 51. A buffer of its own on the enable made them worse by
30 ps.

Global and detailed route
-------------------------

The global route with two extra rounds left 2,417 of overflow, 2,012 of it
on M6 over lanes 1 and 2, where the router counts half of M6's tracks
(``top_route_congestion.rst``). Timing at the global route fell well below
that of the tree, with the clocks still balanced::

    M4   590305 resources  121965 demand      26 overflow
    M6  1413219            512310           2012
    worst slack max -170.3
    worst slack min -2.2
    tns max -73035.9
    lane_clock: cross-lane skew 34.9 ps   (scratch copy, slow corner alone)

In a scratch copy at the slow corner alone, 289 of the 300 worst endpoints
are the dispatcher's ``load_data`` registers (up to -160.6 ps), then the
pass-through's stage gate enable (-161.8 ps) and the dispatcher's load gate
enables. The worst ``load_data`` path shows why. The load enable decoded
from ``coef_desc`` fans out to all 512 ``load_data`` gates, and one of its
nets reaches 174 of them with 153 fF of wire at global route, so the gate
behind it takes 219 ps::

    174  152.7   84.0   46.1 1148.6 ^ place4349/Y (BUFx24_ASAP7_75t_SL)
      4   25.0   83.0  219.4 1368.0 ^ _15075_/Y (AND2x6_ASAP7_75t_R)
             112.7   27.0 1395.0 ^ load_data[254]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The ``load_data`` registers sit behind the dispatcher's clock gates, and
their clock arrives at 356 ps against the launching register's 429 ps, so
they lose another 73 ps. Placement parasitics hid both. The repair at global
route would have split that net, but it was taken out of the stage: with the
overflow still counted over the lanes, ``repair_design`` had not finished its
first pass after 15 minutes. The net wants a buffer tree before routing (a
fanout limit at the tree's repair), and the gated branches want a later
clock.

The detailed router reached 30% of its first round in about ten minutes,
with 9,179 markers at that point, and was stopped there, because its 20
rounds could not end within the session. So there is no routed top yet.

GDS merge
---------

The GDS stage was tried on the tree's database written as a DEF, in a
scratch folder. KLayout finds a relative LEF path from the DEF's folder, so
in the first try the lane became a dummy macro, and the make rule now names
the lane's abstract by its full path. The second try placed the four lane
instances where the DEF has them, lanes 2 and 3 mirrored, with the lane's
own GDS (137 cells below it) in place of its abstract::

    r0 *1 0,8.64 (0,8.64;92.016,205.2)
    m90 *1 331.236,8.64 (239.22,8.64;331.236,205.2)
    stream: build/senna_re/scratch/4_cts.gds written, 193 cells, 0 errors

Not run
-------

Detailed routing to the end, the final database, parasitics and netlist, the
GDS with the lane's GDS merged, the top's hand-off views, the final timing
reports at three corners, the drop analysis of the routed top, the layout
picture of the routed top and every sign-off check of the top. The stages
for all of them exist (``make top-final top-gds top-handoff
top-final-report top-signoff``); only the route stage has run on this
database. The early sign-off run of the ``ir`` check on the placed top
stopped, as it should, for want of routed nets.
