Top power grid: drop at the row ends beside the stack RAMs
==========================================================

The placed top read 2.8% of static drop at its worst cell, against the top's
share of 1.5%. All figures here are the flow's own analysis (``flow/top/ir.tcl``)
at the typical corner, with each lane taken at 40 mW, the stack RAMs at 1 mW
and the top's cells at ``report_power``'s default activity. Sign-off's ``ir``
check has not been run on the top yet.

Where the drop comes from
-------------------------

The drop map of the spine showed one hot spot, just west of the RAM column at
about (210, 149) um, where the logic of the RAMs' pins sits. We measured how
much each part of the grid adds there by giving it almost no resistance in a
scratch copy of the analysis. The last three columns each add one part to
ideal M8 and M9::

    VDD, worst top cell   as built   M8, M9 ideal   + rails ideal   + vias ideal   + M5 ideal
                          2.60%      1.91%          0.90%           1.41%          1.57%

The mesh above M8 was worth only 0.7 points, so the 2% did not come from M9.
The largest part was the cell rails. Tapcell cuts the rows 2.16 um short of
the RAMs, and the nearest VDD strap on M5 (at x = 211.28 um) then lay past the
row ends, where pdngen draws no rail vias. The last 3.6 um of every row beside
the RAMs hung on the 18 nm rails from the strap at 207.44 um. Moving the M5
pattern by 0.72 um cured that spot and moved the worst cell to the spine's
east row ends beside lane 2, so a better offset alone would not do.

Fix
---

The M5 straps now stand 1.92 um apart (each net every 1.92 um, instead of
3.84), so every row end lies within 1.92 um of a strap of each net. The pitch
keeps the straps' phase to the reserved M7 tracks, which repeat every
0.32 um. M8 and M9 straps went from 1.2 and 1.6 um to 1.8 um, which gives the
M5 to M8 stacks 23 cuts a level instead of 15. Both stay inside the deck's
2 um limit and its 1 um spacing for wide metal. The M8 pitch stays at 10.8 um,
since the M8 stacks onto the lanes' straps block the M6 tracks under them,
and M6 is the only layer that runs east-west over a lane. The M9 pitch stays
at 8 um, the only pitch near 40 um bumps that puts every VDD and VSS bump on
a strap of its own net.

The flow's analysis now feeds each bump at the same points that sign-off
gets, five on the strap under the pad, rather than at every node of a 12 um
square. The power grid stage writes those points to
``signoff/senna_re.power.toml``, which the top's sign-off configuration
includes.

.. list-table:: Drop at the typical corner, lanes at 40 mW each
   :header-rows: 1

   * - Grid
     - VDD worst cell
     - VSS worst cell
     - VDD average
   * - M5 3.84, M8 1.2, M9 1.6, 12 um square sources (first placement)
     - 2.77%
     - 2.05%
     - 1.04%
   * - the same with point sources (scratch run)
     - 2.60%
     -
     - 0.92%
   * - M5 1.92 (scratch run)
     - 1.56%
     -
     - 0.71%
   * - M5 1.92, M8 2.0, M9 2.0 (scratch run)
     - 1.11%
     - 1.03%
     - 0.42%
   * - M5 1.92, M8 1.8, M9 1.8, placed again
     - 1.11%
     - 1.07%
     - 0.52%

Open
----

The solver puts each lane's whole current into one node, which reads 5.9% on
VDD and 4.1% on VSS at 40 mW. That node stands for the lane's own grid, whose
share is 0.5%, so the top's figure is taken at its cells. Whether sign-off
treats a hardened block's current the same way has not been checked.

The lane's own sign-off run has since measured 74.1 mW a lane. With that
figure, on the placement of the final run (with the lanes' stacks six cuts
long, see ``top_route_congestion.rst``), the top is over its share again on
VDD, and the worst cell now stands in the east channel beside lane 2's
centre, where the lanes' current crosses the mesh::

    lanes at 74.1 mW each, stack memories at 1.0 mW each, supply 0.70 V
    net    average      worst at a cell     worst at a macro
    VDD      0.69%                1.70%               10.86%
    VSS      0.58%                1.15%                7.62%

The top's cells still run at ``report_power``'s default activity. The mesh
needs another round once sign-off's view of the lanes' current is known:
in the scratch runs, widening M8 from 1.2 to 2 um (the deck's limit) gained
0.37 points, and the adopted 1.8 um leaves a little of that, so the M8 pitch
is the next lever.
