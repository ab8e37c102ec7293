First placement of the top
==========================

The top was taken through its floorplan, power grid and placement around an
abstract of the placed lane (92.448 x 196.56 um). The die came out at
436.32 x 218.16 um, exactly 2:1, with 11.394 um channels and a 43.6 um spine.

Unconstrained endpoints
-----------------------

The placement stage stopped at its own constraint check::

    Warning: There are 4 unconstrained endpoints.
      u_collect.data_sample_$_DFF_P__Q/D
      ...
    Error: place.tcl, 257 check_constraints: check_setup found issues

Each of the four registers sampled bit 46 of a lane's ``res_data``, the third
bit of the slot number. With four slots that bit is a constant in the lane,
so the lane's timing model has no arc to it. The top's slot table holds four
slots per lane, so the collector now leaves that bit out and returns 0 in the
top bit of the result's slot field. The check passes after the change.

Timing
------

Setup repair after global placement took the worst path from -62.8 ps to
-0.7 ps, at the slow corner with 5% derates, 28 ps of uncertainty and ideal
clocks. The two paths that needed it were a 19-stage ripple chain in the
32-bit refused-command counter and ``coef_desc[31]`` to ``coef_ready`` in the
518 ps that the port budget leaves. From the report::

    u_core_regs.bypass_sum_$_DFF_P__Q/D (SDFHx1_ASAP7_75t_L)  885.4  886.0   -0.7 (VIOLATED)
    u_core_regs.bypass_sum_$_DFF_P__Q_17/D (SDFHx1_ASAP7_75t_L)  875.8  876.4   -0.6 (VIOLATED)
    coef_ready_$_SDFF_PN0__Q/D (SDFHx1_ASAP7_75t_L)  886.1  881.4    4.7 (MET)

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Worst setup, counter accumulators
     - -0.7
   * - Lane to spine (``res_valid``)
     - +622
   * - Spine to lane (``cfg_enable``)
     - +452
   * - Pass-through in
     - +199
   * - Pass-through out
     - +82
   * - Coefficient port
     - +20
   * - Worst hold, ideal clocks, before the tree
     - -7.4

Utilization and drop
--------------------

The spine holds 2,693 um2 of cells on 6,389 um2 of rows (42.1%). Each channel
holds only its repeaters and taps (149 um2 on 1,621 um2 of rows). The static
drop at the typical corner, with each lane taken at 40 mW until the lane's own
power is measured, is over the top's share of 1.5%::

    Net   average  worst at a top cell  worst anywhere
    VDD   0.39%    1.98%                4.35%
    VSS   0.46%    2.03%                5.17%

The worst node is where the solver puts a whole lane's current on one point.
The M8 and M9 straps need to be denser or wider, and the lane's real power is
needed, before the figure means much. This stays open.

Not run: the clock tree, routing and the drop analysis with a measured lane
power.
