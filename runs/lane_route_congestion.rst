Global routing of the lane
==========================

The first global routes of the lane did not finish. Three changes brought the
overflow to zero: hold repair with the kit's delay cells, a lower cell
density at the pin window, and a smaller layer adjustment.

Hold buffers at the window
--------------------------

The first run routed a tree stage that had put in 2,893 plain hold buffers.
At the kit's adjustment of 0.25 on M2 to M5 the router spent about 30 s on
each extra round and was still at it after 100 rounds, and it gave up the
double spacing of the clock trunks on the way::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_1__leaf_clk_regs

A separate run of three rounds on the same database showed where::

    M2              251622        149743           59.51%             7 /  1 / 1613
    M3              351577        235496           66.98%             1 /  7 / 1217
    M4              274106        121075           44.17%             8 /  1 / 1414
    M5              257872        110739           42.94%             1 /  6 / 561
    Total          1135177        617053           54.36%            17 / 15 / 4805

Most of the overflow lay within 12 um of the east edge beside the pin window
(3,700 of 4,805) and the rest at the pins of the level RAMs. Without the tree
and the hold buffers, the placed lane had only 93 overflow, all of it at the
level RAMs. The hold buffers sat on the input ports, whose free registers are
clocked after the gated ones that set the port budgets' reference, and on the
RAMs' inputs.

Three changes followed. Hold repair may use the kit's delay cells (``HB*``),
which took the hold cells from 2,893 to 898. The tree stage takes a delay
buffer off the free branch where the tree builder overshot (see *RAM clocks
on the register tree*), which brings the free registers to within 8 ps of the
gated ones at the slow corner. Global placement holds the cells within 16 um
of the east edge beside the window to 40% while it runs. Three rounds on the
placed lane then gave 55 overflow instead of 93.

Layer adjustment
----------------

With those changes the router still needed extra rounds at 0.25, 12 to 18 s
each, and had not finished after 89. Three rounds on the same database left
67 overflow, all of it on M2 to M4 within a few um of the level RAMs' pins
at y = 60 to 80 um, where the write data of four RAMs leaves ``load.data_q``::

    M2              251661        143771           57.13%             2 /  0 / 26
    M4              274106        114673           41.84%             2 /  0 / 35
    Total          1135216        577830           50.90%             4 /  2 / 67

At an adjustment of 0.15 on every layer the router finished in six extra
rounds::

    Total          1264478        564445           44.64%             0 /  0 /  0

Detailed routing stalled
------------------------

The detailed router took the global route at 0.15 from 26,853 markers after
its first round to 2,666 after its fifth, and then hardly moved, at about
9 minutes a round on 8 threads::

    [INFO DRT-0199]   Number of violations = 2372.
    [INFO DRT-0195] Start 6th optimization iteration.
    [INFO DRT-0199]   Number of violations = 2341.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    104      0     67      0
    EOL                  0     90      0     59      0     56      0      7
    Metal Spacing        1     69      0     91      0     58      0      8
    Recheck              0      2      0      7      0      2      0      0
    Short                0    308     18    184      8    182      5     16
    eolKeepOut           0    357      0    213      0    381      0     48

The run was stopped in its eighth round. The router writes no places before it
ends, so we take the markers to lie where global routing was fullest: beside
the level RAMs, whose 523 pins each sit on every M4 track of a 46.8 um edge.
Global placement now also holds the cells within 14 um of each level RAM to
40%, the detailed router keeps a marker report every fifth round, and it stops
after 30 rounds.

Lower density beside the level RAMs
-----------------------------------

With the second pair of density limits, placement and the tree were as
before (1,184 hold cells, +0.8 ps of setup and +10.0 ps of hold on placement
parasitics), and global routing finished in four extra rounds. Repair at
global route took the setup slack from -196.6 ps to -4.0 ps. The detailed
router started from fewer markers and fell faster:

.. list-table::
   :header-rows: 1

   * - Round
     - Markers, density at the window only
     - Markers, density at the window and the level RAMs
   * - 0
     - 26,853
     - 23,004
   * - 1
     - 8,585
     - 5,239
   * - 2
     - 7,975
     - about 4,500 when stopped
   * - 3 to 7
     - 3,276, 2,666, 2,372, 2,341, stopped
     - not run

A round took 9 to 17 minutes, and the run was stopped in its third round
at the end of the session, so it left no routed database. The next run splits
global routing and detailed routing into stages of their own, so that the
router can be restarted from the saved global route.

Less of M2 for the global router
--------------------------------

The rerun from the new placement (commit e01dc81) gave the same picture at
0.15 on every layer: zero overflow at global route, -25.2 ps of setup after
repair, and 23,334 markers after the detailed router's first round, most of
them on M2, where the cells' pins are reached::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   1526      0    387      0    167      0      9
    Metal Spacing      145      0    545      0   1384      0    365      0    125
    Short                0      1   2186     96    763     17    398     30    129
    eolKeepOut           0      0   7518      0   1264      0    816      0     39

Global routing had put 54% of M2's derated capacity to use, against 30% of
M5. Holding back half of M2 and 0.3 of M3 (commit 59a4d51) moved wire up to
M4 and M5 and still left no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand at 0.15 everywhere
     - Demand at 0.5, 0.3, 0.15, 0.15
   * - M2
     - 153,001
     - 109,160
   * - M3
     - 225,586
     - 204,407
   * - M4
     - 103,094
     - 148,075
   * - M5
     - 84,046
     - 112,882
   * - Setup after repair at global route
     - -25.2 ps
     - -11.2 ps
   * - Hold after repair at global route
     - +6.7 ps
     - +5.5 ps

The detailed router of the first run was stopped in its second round, and
the detailed route was started again from the new global route.

First complete detailed route
-----------------------------

From the global route at 0.5, 0.3, 0.15 and 0.15 (commit 59a4d51) the
detailed router fell fast after its third round and ended its 30 rounds with
8 markers, in 36 minutes on 8 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 7
     - 10
     - 30
   * - Markers
     - 18,354
     - 3,627
     - 2,972
     - 159
     - 26
     - 16
     - 15
     - 8

The markers of the twentieth round lay at the RAMs' pin edges, all on M4.
Three were spacing faults between the lowest pin of a level RAM (its read data
bit 0, 0.048 um above its edge) and the level RAM below it, which it abutted.
Six were one net from a slew buffer to a level RAM's write data, whose wire ran
into the pins of the neighbouring level RAM, and two were a context RAM's read
data wire that touched the RAM's own VSS pin in the 0.1 um band that the RAM
leaves free of obstruction along its pin edge.

The stage then stopped in filler placement (``DPL-0050 No fillers found for
LVTN``) before it wrote its database, so the route was lost. The stage now
writes the routed database before the fillers and gives the placer fillers of
all three threshold voltages.

Gaps between the level RAMs, tried
----------------------------------

A second run placed the level RAMs with 2.16 um gaps (the column's spare
height in four shares, one left at the north end), to clear the spacing
markers between abutted RAMs. A first try with the spare height in three
gaps put the top RAM against the core's north edge, and pdngen then left
every rail of the core unconnected (``PSM-0069``). With four shares the grid
was whole, but the placement came out slower: -78.3 ps after repair at global
route against -11.2 ps, with the walker's context stage and the bypass bit
sum of the accumulator as the worst paths, and 3,937 markers after the
detailed router's second round against 3,627. It was stopped there, and the
abutted column stays.

ECO stage on the routed lane, tried
-----------------------------------

The routed lane (route stage of commit a20a132) reads -88.3 ps of setup and
+5.7 ps of hold at the slow and fast corners on its extracted parasitics, far
from the -11.2 ps that repair left at global route. The worst paths start at
two registers that fan out over the whole lane, and their buffer trees take
most of the period::

    store.rdo_addr_q_$_DFF_P__Q_3/QN  ->  store.rdo_read_dirty_$_DFF_P__Q/D   -88.3
      (the readout's 128-to-1 select of the dirty bits, 470 ps of buffering)
    reset_n_q_$_DFF_P__Q/QN  ->  walkers[3] context stage                     -45.5
      (the lane's one reset register, 400 ps of buffering)

A scripted ECO stage on the routed database was tried twice. Setup repair
stopped on a net that the global routes, even made again with the routing
stage's settings, did not reach (``RSZ-0074 Failed to build tree from global
routes ... found route to 1 pins, expected 7``). Routing the five nets that
the router's markers named again from scratch ended with 13 markers, against
the 8 it started from. The stage was dropped, the routed database goes to the
final stage as it is, and both paths are taken back to the RTL: the dirty bit
select is split over the spare cycle before the readout port, and each unit
gets its own reset register.
