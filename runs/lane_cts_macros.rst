RAM clocks on the register tree
===============================

The lane has nine RAMs with thirteen clock pins, each of 25 fF, on the free
(ungated) clock. The tree stage takes them off the clock net before the tree
is built and hangs them on the register tree afterwards, so that they are
clocked with the registers rather than on a macro tree of their own. The runs
below decided how they are hung. Latencies are at the slow corner, the mean of
early and late, with placement parasitics.

Tree builder's own macro tree
-----------------------------

For comparison, one run left the RAMs on the net. The builder made a macro
tree and balanced it with 44 delay buffers::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 44 delay buffers

The registers came out at 294 to 364 ps (mean 306 ps) and the RAMs at 258 to
327 ps, with every register 50 ps later than in the runs below.

A buffer at each RAM, fed from the nearest leaf's input
-------------------------------------------------------

Each clock pin got a buffer of the nearest leaf buffer's kind 2.5 um from the
RAM's edge, fed from that leaf's input net. The free tree covers only the
middle of the lane, so the feed nets grew wires of up to 70 um to the RAMs,
and seven buffers hung on one of them. The RAMs came out 23 to 78 ps after
the register mean::

    slow registers 5912 latency min 242.6 max 329.5 mean 252.3
    slow macro clock pins: 286.5 275.0 304.9 329.5 284.4 284.5 281.0 281.2 295.1 ...

Hold repair then needed 3,584 buffers, most of them on the RAMs' inputs.

A strong buffer beside the leaf
-------------------------------

A BUFx12f beside the leaf buffer, driving the long wire to the RAM, moved the
delay into the wire: with the 25 fF pin at its end the RAMs were still 15 to
63 ps late.

A copy of the branch
--------------------

The stage now copies the branch that ends in the nearest leaf: a buffer like
the leaf's driver, placed beside that driver, and for each clock pin a buffer
like the leaf next to the RAM. The long wire then ends on a buffer input. Fed
from the driver's own input, the RAMs came out at 271 to 303 ps against a
gated register mean of 252 ps and a free register mean of 261 ps, and hold
repair took 3,128 buffers (1,265 endpoints), then 2,893 on the netlist after
the context store change.

The RAMs were still 20 to 30 ps late, since the wire and the pin cost about
one level of the tree. The copy is now fed from the net above the driver's
input.

.. list-table::
   :header-rows: 1

   * - Hanging
     - RAM latency, slow (ps)
     - Register mean, slow (ps)
     - Hold endpoints
     - Hold buffers
   * - buffer at the RAM, leaf's input
     - 275 to 330
     - 252
     - 1491
     - 3584
   * - buffer beside the leaf
     - 267 to 315
     - 252
     - not run
     - not run
   * - copy of the branch, driver's input
     - 271 to 303
     - 252 gated, 261 free
     - 1265
     - 3128
