Lane: first whole sign-off run
==============================

The routed lane of commit a20a132 (route stage, no ECO) went through the
final stage, GDS, the three timing views and a whole ``signoff run`` in both
modes (``make lane-signoff``). The run took 29 minutes at ``-j 8``::

    SIGNOFF FAIL senna_lane (not signed off): 21 passed; failed: rtl, structure,
    routing, lvs, slack, electrical, record

What passed: lock, placement, size, grid, design, equiv, parasitics, corners,
crossings, exceptions, constrained, clocks, sdc, macros, power (74.1 mW),
coverage, ir, gatesim, drc, mutants and bench. Hold is met at every corner
(+5.7 ps), and shift mode meets setup.

What failed, and what follows:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and next step
   * - slack
     - setup -88.3 ps, 33 endpoints, -953.7 ps in all (func, slow corner)
     - Two registers fan out over the whole lane: the readout address into
       the 128-to-1 select of the dirty bits, and the lane's one reset
       register. The RTL now splits the select over the spare cycle before the
       readout port and gives each unit its own reset register; the lane must
       be rebuilt from it.
   * - electrical
     - 187 pins over the 320 ps slew limit at the slow corner, worst 364 ps
     - Repair at global route judged the long nets by the kit's wire
       estimates, which the extraction exceeds. The next run repairs with a
       slew margin.
   * - routing
     - 8 markers, all on M4 at the RAMs' pin edges
     - See ``lane_route_congestion.rst``. Three are between a level RAM's
       lowest pin and the RAM abutted below it, which only a gap in the
       floorplan removes.
   * - lvs
     - 1 short, VDD to a context RAM's read data bit 35
     - One of the routing markers: the wire runs in the 0.1 um band that
       the RAM leaves unobstructed along its pin edge and touches the RAM's
       own supply pin.
   * - structure
     - ``res_data[46]`` is a constant output
     - The top bit of the 3-bit slot field, always 0 at ``SLOTS`` = 4. It is
       now listed under ``[[allow]]`` with that reason.
   * - rtl
     - 218 of 2,358 registers, 1 output (``res_valid``) and 133 macro inputs
       differ from the RTL in the check's random runs
     - ``equiv`` (final against synthesized netlist) and ``gatesim`` pass, so
       the check paired registers wrongly. Synthesis named flops by a
       counter, not by their bit (``rdo_read_dirty_$_DFF_P__Q`` holds bit 1),
       and folded table index registers into ROMs. The counterexample file
       holds none. A resynthesis with flops named by their RTL bit and
       register arrays mapped first passed the check 6 of 6 on the
       synthesized lane, and failed it again with two D pins swapped, so the
       pass is not vacuous.
   * - record
     - no row in ``runs/signoff.csv``
     - A second run with ``--record`` writes it.

Figures from the run: 37,921 synthesized cells, core 18,037 um2, cell area
5,608 um2 (54.8% of the core outside the macros after routing, against 52%
at placement), wire length 334,400 um, 74.1 mW at the workload's activity.

A second whole run of the same build with ``--record`` wrote
``runs/signoff.csv`` and read the pending list, with ``res_data[46]`` now
allowed::

    SIGNOFF FAIL senna_lane (not signed off): 22 passed; failed: routing;
    open: rtl, lvs, slack, electrical

The routing check also reports the RAM read data short as an item of its
own (``shorts``), which the pending list now names too.
