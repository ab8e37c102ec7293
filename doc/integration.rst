Senna-RE integration notes
==========================

Senna-RE sits beside the mode decision of one encoder core. The mode decision
sends it candidates and commands on ``clk`` and reads rates back, software
reaches its registers over APB on ``apb_pclk``, and the reconstruction bus of
the video pipeline crosses it from west to east. These notes cover what the
chip needs to know to place, connect and drive the block. The ports, fields
and registers are in the interface description.

Placement and connection
------------------------

The block is a hard macro, a 2:1 rectangle with its long side east-west. Its
pins are on the edges that the chip's data flow expects:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``recon_in_valid``, ``recon_in_data``
   * - East
     - ``recon_out_valid``, ``recon_out_data``
   * - North
     - coefficient and command ports
   * - South
     - rate port, APB, ``clk``, ``apb_pclk``, resets, scan

The block uses M1 to M7 for signals. Every fifth M7 track across the block is
left free for the chip's own routing. M8 and M9 carry the block's power mesh
only, and the block expects VDD and VSS bumps on M9 about 40 um apart for each
rail. Chip routing may cross the block on M8 and M9 only where it leaves the
mesh and the bumps in place, and on the free M7 tracks.

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``apb_pclk`` at 5 ns; the two are asynchronous, and
in scan shift both run at 10 ns. The ``clk`` pin is an M7 pin, and the block
balances its own tree, so the chip delivers a plain clock to it. Both resets
are synchronous and active low, and each may be asserted alone. ``rst_n`` must
stay low for at least four cycles of ``clk``. The port budgets count from the
mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - Pass-through in and out
     - 515 ps
   * - Coefficients
     - 425 ps
   * - Commands
     - 470 ps
   * - Rate results
     - 380 ps
   * - APB
     - 2.5 ns
   * - Reset and scan in functional mode
     - half the clock period
   * - Every port in scan shift
     - 4 ns

Bring-up sequence
-----------------

After ``rst_n`` rises the block waits for its configuration from the APB side,
which sends it by itself after either reset, and only then raises
``coef_ready`` and ``cmd_ready``. The mode decision then sends ``INIT qp`` to
fill the four depths, and ``SELECT 0`` to load depth 0 into the lanes. The
first ``SELECT`` after reset moves the epoch from 0 to 1, so the first
candidates carry epoch 1. Software may write ``LANE_ENABLE`` at any time. A
lane that is disabled takes no new candidates and, once its slots are idle,
stops the clock of its walkers and context loop. Its load, readout and
snapshot ports and its result queue keep running, so ``SELECT`` and
``COMMIT`` reach it as usual.

Driving candidates and commands
-------------------------------

A candidate is one beat per sent subblock, starting with the subblock that
holds the last significant level and going backwards in scan order. A set of
candidates for one decision starts with a ``SELECT`` of the depth it is
evaluated from. Leave one cycle without ``coef_valid`` before the first beat
of a new epoch. Present no first beat of a set once the command port has taken
the ``SELECT`` of the set after next, because the one-bit epoch would then
name that later set. Results come back in any order, tagged with the
candidate's tag, lane and slot.

To keep a winner's contexts, send the winner again with the hold flag, and
when its result comes back send ``COMMIT`` with the lane, slot and tag from
that result. Release held slots that are not committed, or the block runs out
of slots. A refused command is counted and sets the sticky error bit, which
software reads and clears in ``ERROR``.

The block reaches its throughput when the mode decision keeps the coefficient
port busy. Independent sets evaluated from the same depth follow each other
without a pause, because a ``SELECT`` of the loaded, unchanged depth finishes
at once. A chain of dependent sets, each starting from the previous set's
committed winner, waits for each ``SELECT`` to drain the lanes and load the
new depth.

Test
----

Scan has 20 chains. Chains 0 to 15 run through the four lanes, 16 to 18 are
the top's ``clk`` chains and 19 is the ``apb_pclk`` chain. Hold ``scan_en``
low in functional mode. The clock gates take ``scan_en`` as their test enable,
so every gated register shifts.
