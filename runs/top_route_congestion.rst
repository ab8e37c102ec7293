Top global routing: the crossings over lanes 1 and 2
=====================================================

The first global route of the top, from the tree built around the placed
lane's abstract, did not converge. The router went into its extra rounds at
about 100 s a round and was stopped after six. Every net that crosses a lane
east-west has only M6, since the lanes block M1 to M5 and M7 runs north-south.
Lanes 1 and 2 each carry about 1,030 such nets: the 513 pass-through bits and
the 515 nets of the outer lane beside them.

Three causes, three fixes
-------------------------

The nets were bunched at mid-height. The channel repeaters stood at the
height of their far terminal, and a lane's pins sit in its 40 um interface
window, so up to 188 repeaters shared 10 um of channel height (80 to 110 um).
The pass-through pins used every second free M6 track from the middle of each
edge, about 100 um of it. The repeaters of lane pins now spread, in the
order of their pins, over the lanes' whole height, and the pass-through pins
spread over the whole edge.

The second route still overflowed M6 by 16,569 after two rounds, all of it
over lanes 1 and 2. The power grid's stacks from the M8 straps down to the
lanes' M5 straps filled the strap's whole width with cuts, and their M6
patches (1.8 um tall) took every M6 track under every M8 strap, a third of
M6 over a lane. The lanes' stacks are now six cuts long, so a patch is
0.44 um tall. A lane still has 378 stacks a net, so its feed loses about
0.1% of drop.

That took the overflow to 7,903, still over the lanes. The router counts only
half of M6's tracks over a macro. With the lanes taken out of a scratch copy,
M6's resources rose from 1.42 to 2.50 million, although the lane's abstract
has no shape on M6. Over lane 1 the 1,030 crossing nets take about a third of
M6's 3,071 tracks. So M6 now has no capacity held back (the other layers
keep 0.15), and the stage goes on with what the router still counts as
overflow. The detailed router sees every track. The global route runs two extra rounds only: in a
run with 15, each round took longer than the last, and the eleventh had not
ended after 17 minutes.

::

    first diagnosis (2 rounds)   M6  1053486 resources  478690 demand  16569 overflow
    six-cut lane stacks          M6  1074949            483185          7903
    no M6 adjustment (0 rounds)  M6  1415166            526606          8316

.. list-table:: Global route of the top (placed-lane abstract but for the last row)
   :header-rows: 1

   * - Change
     - M6 overflow
     - Total overflow
   * - repeaters and pins at mid-height
     - not measured, stopped after 6 slow rounds
     -
   * - spread repeaters and pass-through pins, 2 rounds
     - 16,569
     - 17,039
   * - and six-cut lane stacks, 2 rounds
     - 7,903
     - 8,639
   * - and no adjustment on M6, 0 rounds
     - 8,316
     - 12,322
   * - final run: routed lane's views, lanes' scan ports beside their lanes, 2 rounds
     - 2,012
     - 2,417

The spine's own crossing counts too. The stack RAMs stand in one column
through most of the spine's height and block M1 to M4, so traffic between
the spine's halves has only M6 there as well. A trial with the alternative
global router (``-use_cugr``) named M4 at (231, 90) um, in the spine's east
half, as its bottleneck.
