Lane outline for 52% after placement
=====================================

The floorplan sized the lane's core for 52% utilization outside the macros,
counted on the cell area that synthesis left after the removal of ABC's
buffers and the swap to scan flops. Repair after placement buffers the long
nets and sizes cells up, so the placed lane came out well above the target.
The run records the placed lane as the report showed it::

    utilization: core 17360 um2, macros 7709 um2, cells 5264 um2, taps 55 um2
    utilization: 55.1% of the core outside the macros, 75.1% with the macros

Diagnosis
---------

Placement grew the cell area from 4857 um2 at the floorplan to 5264 um2, or by
8.4%. The growth comes from ``repair_design`` (1,991 buffers on 623 nets, 451
cells resized), and it is close to the same from one netlist to the next,
since it follows the long nets between the level RAMs and the pin window.

Fix
---

The floorplan script now derives the width from the synthesized cell area
times a repair growth of 1.084, still at 52% and with the same rounding. The
height stays set by the east column of RAMs and the pin window.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cells placed (um2)
     - Utilization outside the macros
     - WNS, ideal clocks
   * - before
     - 88.560 x 196.560
     - 5264
     - 55.1%
     - -3.6 ps
   * - derived with the growth, same netlist
     - 92.448 x 196.560
     - 5258
     - 51.0%
     - -2.2 ps
   * - the same after the context store change and port buffers
     - 92.016 x 196.560
     - 5277
     - 51.6%
     - -5.0 ps

The tap estimate of the floorplan counts about twice the taps that
``tapcell`` places (121 um2 against 55 um2), which keeps the placed figure a
little under 52%.
