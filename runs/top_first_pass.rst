Top: first full pass
====================

The top was built from synthesis to GDS and views with the RTL and flow of
commit 95aca41, around the views of the lane of commit d7a8b21 (build 2 of
``lane_rebuild.rst``; the lane RTL at the head differs only inside the
lane, and the top's netlist from both is the same file). Each openroad stage
ran at 6 threads. Timing is at the slow corner with 5% derates and 28 ps of
setup uncertainty.

RTL and flow changes of this round
----------------------------------

Three trial runs around the previous lane's views, each to global route,
named the top's worst paths. Each change below has its reason from them.

- The dispatcher's closing beat decode fanned out to all 1,024 load data
  bits ahead of their registers (-170.3 ps at global route in the last
  round). The zero is now applied behind the registers from a flag.
- The exact lane decode reached the load registers' enables and the four
  data clock gates from the coefficient port and missed by up to 168 ps. A
  lane's load registers and gate now open whenever a beat may go to the
  lane (two gates from the port); ``load_valid`` stays exact, and ``make
  prove`` proves that the wider enable covers every beat to its lane.
- The pass-through's single input-stage clock gate stood at the root of its
  512 flops' tree, so its enable, the input port, missed its setup by 80 ps.
  There is now one gate for each 32 bits.
- Placement and the tree estimated signal wires with M6's resistance, and
  the placed top read about 150 ps better than at global route, where the
  spine's nets run low. They now take the kit's figures.
- Global routing has a stage of its own with setup and hold repair on the
  global route's parasitics; the route stage routes the repaired netlist
  again. On a trial this took setup from -76.7 to -75.5 ps and TNS from
  -3,326 to -85 ps.
- Two of the four stack memories sat half an M4 track off the grid, and the
  detailed router could not reach their pins (DRT-0255 after an hour in its
  first round, on two trial runs). The memories now stand on a 2.16 um grid.

Stages
------

::

    floorplan: lane 92.448 x 196.560 um, die 437.400 x 218.700 um
    floorplan: spine 196.344 to 241.110 um (44.766 um), channels 11.394 and 11.394 um
    floorplan: 1367 M7 tracks reserved
    pdn: 5178 M5 to M8 stacks, 66 VDD and 50 VSS bumps
    place: 2036 channel repeaters, 4346 flops on four chains
    lane_clock: u_lane0 clock pin at 171.1 ps, its flops at 431.5 ps
    lane_clock: u_lane1 clock pin at 157.3 ps, its flops at 417.7 ps
    lane_clock: u_lane2 clock pin at 161.0 ps, its flops at 421.4 ps
    lane_clock: u_lane3 clock pin at 174.8 ps, its flops at 435.2 ps
    lane_clock: top registers on clk at 424.9 ps mean
    lane_clock: cross-lane skew 17.5 ps

.. list-table:: Timing by stage, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - after the tree and its repair (placement parasitics)
     - -80.4
     - -654.5
     - +6.1
   * - global route, before repair
     - -72.9
     - -3,009.0
     - -17.5
   * - global route, after repair
     - -67.8
     - -570.1
     - -3.7
   * - route stage, global route of the repaired netlist
     - -128.3
     -
     - -3.7

At the route stage's global route the worst paths were the pass-through's
input stage, for two reasons. Hold repair put a delay cell at each of its
input ports, ahead of the channel's wire, so that the weak cell drives the
wire (250 ps for one HB4xp67 on 15 fF)::

    1    6.4   34.0   15.2  937.9 ^ recon_in_data[416] (in)
    1   10.0   40.5   44.2  982.2 ^ port_buffer_833/Y (BUFx4_ASAP7_75t_L)
    1   15.3  364.4  250.0 1232.1 ^ hold7512/Y (HB4xp67_ASAP7_75t_R)
    1   20.2   81.5  130.5 1362.7 ^ channel_repeater_731731/Y (BUFx4_ASAP7_75t_L)

and the input stage's clock gates are still clocked about 110 ps before the
registers' mean, so their enables, straight from ``recon_in_valid``, miss by
up to 70 ps. The delay cells belong beside the flops, and the gated branch
wants a later clock (inserted delay ahead of the gates); neither has been
done.

Detailed routing
----------------

The first route ran the router's first two rounds (``-droute_end_iter 1``
counts from 0): the first took 27 minutes and left 24,960 markers, the
second 35 minutes and left 15,036. The stage then stopped at filler
placement (DPL-0050: no filler for the LVT rows, since the stage listed
only the RVT filler) before it wrote its database, so the route was lost.
The stage now writes the routed database before the filler, and lists the
filler of each threshold voltage.

Ten rounds at that pace would take about five hours, so the route stage
now runs the first round only, to let the final stages, the GDS, the views
and sign-off run on the top for the first time; the markers stay in the
database for sign-off's routing check. Most of the markers of the first
round's report were not read in this round.

Second route, final stages and checks
-------------------------------------

The route stage ran again with the first round only and the filler of
every threshold voltage (commit 0b77b00): 28,047 markers stay in the routed
database, 469,643 filler cells were placed, and both supplies are connected.
The final database, netlist and SPEF, the GDS (the lane's GDS of build 2
merged, the stack memories as black boxes) and the views (LEF, netlist,
SPEF, SDC, Liberty for each corner in a session of its own) were written,
after two fixes found on the way (commit of this record: the GDS's part
file needs a .gds name, and the view script used return at the top level).

Own checks on the routed top (``make check-rules-top check-vt-top
check-pins-top check-floorplan-top fourstate-top-netlist flat-timing
cross-lane-skew``)::

    check_rules: 1570 segments below M6 lie within 1 um of their nets' pins
    FAIL trunks: 133 clock trunk nets of clk apb_pclk on M6-M7 (66 segments off M6 and M7)
    PASS padding: 5431 cells with five or more signal pins have an empty site on each side
    PASS reserved tracks: 43377 shapes on M7 clear of 1367 reserved tracks
    check_vt: PASS SLVT share 0.21% of senna_re, at most 25%
    check_pins: PASS pins of 1549 ports on their edges, clk on M7
    PASS channels: 11.394 and 11.394 um between the outer lanes and their neighbours
    fourstate top: PASS in 168 s
    cross-lane skew: PASS at all 3 corners (76.0 ps slow, 69.4 typical, 65.2 fast)

Flat timing (both netlists and SPEFs in one session, one corner at a time)::

    corner   mode   check     WNS ps      TNS ps  worst endpoint
    slow     func   setup     -154.2    -27990.8  u_passthrough.g_stage[13].words[17]$_DFF_P_/D
    slow     func   hold        -4.2        -4.2  u_stack.data_sample[84]$_DFF_P_/D
    typical  func   setup      -26.4      -163.7  u_passthrough.g_stage[9].u_stage_gate.gate/ENA
    fast     func   setup       26.3         0.0  u_passthrough.g_stage[9].u_stage_gate.gate/ENA
    fast     func   hold        -8.1       -29.2  u_stack.data_sample[84]$_DFF_P_/D
    shift mode: setup met at every corner, hold as in func

A sign-off run of part of the checks (``--only placement,grid,parasitics,
corners,slack,electrical,clocks,power,ir``) gives::

    SIGNOFF FAIL senna_re (not signed off): 6 passed; failed: ir, slack, electrical
    setup/func/SS: -145.9 ps, recon_in_data[433] to u_passthrough.g_stage[13].words[17]; 440 of 10365 endpoints miss, by 14.58 ns in all
    setup/func/TT: -12.4 ps, recon_in_valid to u_passthrough.g_stage[9].u_stage_gate.gate/ENA
    hold/func/FF: -1.7 ps, 2 endpoints (a scan shift path between stack memory input registers)
    slew/func/SS: 193 pins over the 320 ps limit, worst 426 ps at a channel repeater
    drop/VDD: 8.88% (62.1 mV) at u_lane0 (79.1, 108.5); drop/VSS: 10.38% at u_lane0

Placement, grid, parasitics, corners, power and clocks pass. The drop is
read at a point inside lane 0, where sign-off puts the lane's current; the
top's own cells were at 1.70% at placement in the last round. How sign-off
spreads a hardened block's current over its supply pins has not been
looked into yet.

The picture of the routed top is ``senna_re_route.png`` (M2 to M5 drawn).

The scan shift through the top's 20 chains ran in the next round on this
top's netlist (``make scan-shift-top``)::

    scan shift top: PASS, 20 chains of at most 1491 flops, in 228 s

It also showed chain 19 ending on ``u_apb.u_sync.first_stage[5]``, a
synchronizer's first stage, which the next round's placement avoids.

Not run
-------

The whole sign-off run of the top (its drc, lvs, routing, rtl, gatesim and
the other checks) and more rounds of detailed routing. The top's routing,
timing, slew and drop are open.
