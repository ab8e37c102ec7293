Top: fourth pass (run D)
========================

Run D builds the top again from its floorplan around lane build 5, the lane
that passes sign-off (``runs/lane_rebuild.rst``), with the flow changes
below, each made for a finding of run C (``runs/top_third_pass.rst``).
Placement, the tree and global routing ran at 6 threads, detailed routing
at 10. Timing is at the slow corner with 5% derates and 28 ps of setup
uncertainty unless named otherwise.

Changes and their reasons
-------------------------

- The lane's master takes the M5 obstruction of the lane's view back at the
  route stage, after the global route and before detailed routing
  (``flow/top/route.tcl``). The floorplan still reads the abstract less it
  and blocks M5 over the lanes itself, so that the global router keeps M6's
  capacity there. On run C the detailed router had run a signal's M5 jog
  through the opening left at lane 3's clock pin, onto the lane's own M5
  clock wiring (an lvs short), and sign-off's macros check found the
  layout's lane unlike its view. Run B, whose lane kept the obstruction
  throughout, had no router marker at any lane's clock pin.
- Detailed routing runs six rounds in place of four: run C's rounds left
  9,283, 2,440, 1,612 and 322 markers, still falling by four fifths in the
  last.
- A port buffer whose farthest load lies more than 80 um away takes a
  repeater halfway to its loads' centre at placement
  (``flow/top/place.tcl``). On run C eleven register data pins broke the
  320 ps slew limit by much the same at every corner (398 ps at the slow,
  370 ps at the fast), so the wire made it, not the driver: coefficient
  ports at the north edge whose BUFx4 port buffer drove 100 to 125 um down
  the spine to four registers on both sides of the stack memories. 80 nets
  took a repeater on run D's placement.
- A clock gate whose registers sit on average more than 12 ps before the
  registers' mean (``mean_clock_arrival``, as sign-off's port budgets use)
  takes a delay buffer ahead of its clock pin for each 20 ps short, at the
  tree stage with placement parasitics and again at the global-route stage
  with the first global route's (``balance_clock_gates`` in
  ``flow/top/settings.tcl``). On run C's final database with its extracted
  parasitics, ``u_dispatch.g_load[1]``'s 257 registers sat 23.6 ps before
  the mean on average (the worst 52 ps, which failed port skew), where the
  tree stage's estimate had put them 7.0 ps after it.
- The flow's hold repair (tree and global-route stages) times the lanes'
  arcs on early paths at a derate of 0.88 in place of the kit's 0.95
  (``lane_hold_margin`` in ``flow/top/settings.tcl``), about 12 ps of a
  lane's clock-to-output at the fast corner. Sign-off met hold on run C by
  2.0 ps with the lanes' timing views, while flat timing of both levels
  missed it by 9.9 ps at the fast corner on a lane output into
  ``u_core_regs.running_sample[4]``. Sign-off's constraints keep the kit's
  derates, and the last ECO stage times hold as sign-off does.

Stages
------

.. list-table:: Timing by stage, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Run C
     - Run D
   * - after the tree and its repair (placement parasitics)
     - +0.6 ps, hold +6.4 ps, TNS 0
     - +0.2 ps, hold +6.4 ps, TNS 0
   * - global route, round 1 before repair
     - -45.3 ps
     - -78.9 ps, hold -26.8 ps
   * - global route, round 2 before repair
     - -25.9 ps, hold -25.1 ps
     - -18.7 ps, hold -25.8 ps
   * - global-route stage after repair
     - +0.2 ps, hold +5.1 ps, TNS 0
     - +0.3 ps, hold +5.0 ps, TNS 0
   * - route stage, global route of the repaired netlist
     - -15.9 ps, hold -5.9 ps, TNS -43.0 ps
     - -11.2 ps, hold 0.0 ps, TNS -159.4 ps
   * - final database before the ECO stage (extracted)
     - -36.0 ps, hold +2.3 ps
     - -35.1 ps, hold +3.2 ps
   * - after the ECO stage (extracted)
     - -1.8 ps, hold +2.3 ps
     - -0.3 ps, hold +3.2 ps

The clock-gate balance found no gate more than 12 ps early at the tree
stage (``u_dispatch.g_load[1]`` at -2.2 ps with placement parasitics), and
at the global-route stage put one buffer ahead of ``u_dispatch.g_load[1]``'s
data clock gate (6.2 ps early with the first global route's parasitics).
The first two tries of that stage stopped: insert_buffer crashed in the
detailed placer (SIGFPE in legalCellPos) before the placer had run in the
session, and buffers put in by odb left the estimator inconsistent for the
repairs (EST-0104), even after a new global route; the stage now runs the
detailed placer first and uses insert_buffer.

Global routing overflow at the route stage: 146 in all (126 on M6), against
run C's 111.

Routing
-------

Six rounds left 9,091, 2,269, 1,774, 421, 233 and 194 markers (61 minutes
at 10 threads in all; run C's four rounds: 9,283, 2,440, 1,612, 322). All
194 lie in the spine's middle at x 210 to 230 um and y 80 to 145 um, over
and beside the column of stack memories: 110 on M6 (50 spacing, 40 shorts),
40 on M4, 26 on M5.

Of the 196 signal nets at run C's 322 markers, 142 have pins on both sides
of the memory column (x 215.35 to 223.71 um), over which M6 is the only
layer that runs east-west: coefficient port nets to the dispatcher's load
registers of both lane pairs, snapshot and readout data between lanes 1 and
2, and memory outputs read east of the column.

A trial on a copy of run C's routed database ran detailed_route again on
the routed wires (4 threads): its first two rounds kept the wires and left
319 markers of the 322, so a second router run does not mend them by
itself.

ECO stage
---------

272 cells of failing paths went to SLVT (setup -35.1 to -3.6 ps), then the
one register at the end of the path left (-0.3 ps), and five drivers near
the slew limit; two hold cells' inputs stay over it (hold8245/A 321.8 ps,
hold8298/A 321.5 ps, against 320 ps). Run C left 11 pins, the worst at
398 ps.

The static drop with each lane's current spread over its via stacks
(``make check-ir-top``'s analysis on the final database) is 1.43% (VSS) and
1.30% (VDD), against 1.5%.


Sign-off of run D
-----------------

A whole sign-off run of run D's top (``signoff run signoff/senna_re.toml``,
6 cores, commit 9e989d0, with the macros row taken off the pending list)
was stopped after 26 of its checks, once run E's routing had shown the
better floorplan; drc, ir, gatesim, mutants, levels, goals and record did
not run. Of those that ran:

- slack passed: setup and hold at every corner in both modes.
- clocks: port skew passed at every corner (run C: 52.2 ps against
  47.2 ps); the check failed only on its pending row, which nothing failed
  under any more.
- macros passed: the layout's lane matches the lane's view.
- electrical: two pins over the slew limit, ``hold8245/A`` at 321.8 ps and
  ``hold8298/A`` at 321.5 ps (run C: 11 pins, 398 ps).
- lvs: 30 shorts, at the router's markers (run C: 45, one of them through
  the clock-pin window).
- routing: the 194 markers.
- lock, size, structure, design, equiv, parasitics, corners, placement,
  grid, crossings, bench, rtl, coverage, exceptions, constrained, sdc and
  power passed.

Flat timing of run D (``make flat-timing``, both netlists and SPEFs, 2
threads): setup met at every corner; hold +3.2 ps at the fast corner (run C
-9.9 ps) and -1.6 ps at the slow corner in functional mode, at
``u_passthrough.g_stage[3].words[24]`` (run C -5.1 ps); cross-lane skew
48.7 ps (slow), 41.8 ps (typical), 37.9 ps (fast).

Run E: the stack memories at the spine's ends
---------------------------------------------

Run D's markers confirmed what run C's had shown: the single column of four
stack memories in the spine's middle leaves M6 as the only layer running
east to west over 168 um of the spine's height, and most nets at the
markers cross it. Run E places the memories as two back-to-back pairs, one
at each end of the spine, with their pins facing outwards (west memory R0,
east memory MY), and is otherwise run D's flow. The specification's section
"Stack RAMs in the spine" gives the placement; the change was reviewed as
an architecture change (DR-17 of the design review).

Run E was placed, clocked and globally routed at 4 threads beside run D's
route (the flow now pins the top's stages at 4 threads), and routed at 10.

.. list-table:: Run E against run D, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Run D
     - Run E
   * - after the tree and its repair
     - +0.2 ps, hold +6.4 ps, TNS 0
     - -21.8 ps, hold +8.5 ps, TNS -59.9 ps
   * - global-route stage after repair
     - +0.3 ps, hold +5.0 ps, TNS 0
     - -5.5 ps, hold +5.2 ps, TNS -12.4 ps
   * - global-route stage overflow (two rounds)
     - 62, 95
     - 0, 0
   * - route stage's global route
     - -11.2 ps, hold 0.0 ps, overflow 146
     - -9.5 ps, hold -4.1 ps, overflow 1
   * - markers after each routing round
     - 9,091, 2,269, 1,774, 421, 233, 194
     - 6,858, 1,414, 986, 42, 7, 7
   * - detailed routing time
     - 61 minutes
     - 51 minutes
   * - final database after the swap ECO (extracted)
     - -0.3 ps, hold +3.2 ps, 2 slew pins
     - +0.1 ps, hold -3.3 ps, no slew pin

Run E's one overflow lies in the 5.1 um strip between the die's south edge
and the south pair, on APB and port-buffer nets. The seven markers all lie
within 6.4 um of a stack memory, six of them at the M3 landing of the power
grid's M2-to-M5 via stacks on the spine straps at x 211.284, 231.444 and
235.284 um (two shorts: ``clknet_leaf_176_clk_regs`` to ``net5772`` on M2,
``_12565_`` to VDD on M3).

Hold at the fast corner missed by 3.5 ps on pass-through input registers of
stage 13 (``recon_in_data[428]`` into ``u_passthrough.g_stage[13].words[12]``),
whose only driver is a channel repeater already in RVT, so no flavour swap
could reach them::

    Startpoint: recon_in_data[428] (input port clocked by clk)
    Endpoint: u_passthrough.g_stage[13].words[12]$_DFF_P_
       12.0  208.1 v recon_in_data[428] (in)
       28.9  237.0 v channel_repeater_744744/Y (BUFx4_ASAP7_75t_R)
        8.7  245.6 v u_passthrough.g_stage[13].words[12]$_DFF_P_/D
              249.1   data required time
               -3.5   slack (VIOLATED)

A first sign-off run of run E's final database (8 cores, stopped once its
results were known) found, besides that hold miss (9 endpoints at the fast
corner) and the two shorts, that sign-off's Verilog reader refused the
netlist: insert_buffer had given a pass-through delay buffer and its own
net the same name (``passthrough_delay_0_05689``), since it numbers
instances and nets from separate counts. rtl, structure, crossings, equiv,
power and ir stopped on it, and parasitics missed 19 of those nets. Port
skew (clocks), slew (electrical), macros and placement passed.

Two changes to the final stage followed, and run E's final database was
made again from its routed database: a net that shares its name with an
instance takes a suffix (``flow/top/finish.tcl``), and a routed ECO
(``flow/top/eco_route.tcl``) puts an HB1xp67 delay cell ahead of each
register data pin within 3 ps of missing hold where its setup slack is at
least 60 ps, routes the touched nets incrementally, and extracts the
parasitics again; the swap ECO then runs once more.
