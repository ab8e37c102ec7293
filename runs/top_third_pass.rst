Top: third pass (run C)
=======================

Run C builds the top again from its floorplan around lane build 5, the lane
that passes sign-off (``runs/lane_rebuild.rst``), with the flow changes
below. Each change was judged at the tree or at global route before the
route. Placement, the tree and global routing ran at 6 threads, detailed
routing at 10. Timing is at the slow corner with 5% derates and 28 ps of
setup uncertainty.

Changes and their reasons
-------------------------

- The three buffers ahead of each pass-through input clock gate (run B) are
  gone. They clocked the input registers 80 ps after the registers' mean,
  which failed hold (-44.2 ps) and sign-off's port skew (80.9 ps against
  47.2 ps) on run B.
- The lane's abstract is read less its full-area M5 obstruction, and the
  floorplan blocks M5 over each lane with obstructions of the top's own,
  open at the lane's clock pin. With the abstract's obstruction, the global
  router gave M6 half its capacity over the lanes (1,503,213 resources on a
  trial without the change, 2,596,440 with it; M6 overflow 1,481 and 1,093
  against 47 and 29 in the global-route stage's two rounds). pdngen honours
  the top's obstructions too: no M5 strap is drawn over a lane.
- The spine's M5 to M8 via stacks are six cuts long, as the lanes' are. On
  run B the full-width stacks took the M6 tracks under every M8 strap, and
  most of the 3,345 markers left lay on M6 beside them; sign-off's drc run
  on run B's GDS (below) also found 1,075 M6 shapes over the layer's 640 nm
  maximum width at those stacks.
- The pass-through's 16 input clock gates become ICGx4 in SLVT (setup
  38.7 ps against 58.7 ps for ICGx1 in RVT), the tree builder's two levels of
  buffers under each go, so that each gate drives its 32 registers (45 ps
  from gate to register), and measured delay buffers ahead of each gate's
  clock pin put its registers about 25 ps after the registers' mean. On the
  trial of this floorplan with run B's flow less its gate buffers, the
  gates' enable from ``recon_in_valid`` missed setup by 65.1 ps at the tree;
  with the change it met by 1.1 ps at the tree and by 1.3 ps at the route
  stage's global route.
- Each net between a pin of lane 0 or 3 and a scan port below the channel
  beside it gets a repeater midway down the channel (16 nets). On the trial,
  placement's repair had sent 117 um of such a net through two buffers in
  the spine, 100 um away, and the port missed setup by 130 ps at the tree.
- No buffer goes on an unread input (``apb_pwdata[31:4]``): run B's 28
  buffers there drove nets without wires.
- Hold repair at the global-route stage uses the two smaller delay cells
  (HB1xp67, HB2xp67) only, and leaves the input ports' own nets alone. In run
  C's first global-route stage the hold round put 152 delay cells, mostly
  HB4xp67, on pass-through inputs that had 3 to 10 ps of hold to spare; each
  moved beside its channel repeater at the far end of the port's wire, where
  an input slew of 256 ps gave it 185 ps at the slow corner, and the route
  stage's global route read setup -82.6 ps on those inputs (hold +183 ps
  there). That global-route stage was run again with the change.
- A last ECO stage after the final database (``flow/top/eco.tcl``) moves the
  cells on paths that miss setup, and the drivers of pins within 5% of the
  slew limit, to their SLVT flavour, which keeps every cell and wire. On run
  B's final database it took setup from -31.4 to -15.3 ps (401 cells) with
  the final parasitics; 19 slew swaps there left 63 pins over the limit.

Stages
------

.. list-table:: Timing by stage, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Run B
     - Run C
   * - after the tree and its repair (placement parasitics)
     - -16.7 ps, hold +9.1 ps
     - +0.6 ps, hold +6.4 ps, TNS 0
   * - global route, round 1 before repair
     - -81.6 ps
     - -45.3 ps
   * - global route, round 2 before repair
     - -116.3 ps
     - -25.9 ps, hold -25.1 ps
   * - global-route stage after repair
     - +0.005 ps
     - +0.2 ps, hold +5.1 ps, TNS 0
   * - route stage, global route of the repaired netlist
     - -34.3 ps, hold -11.4 ps, TNS -203.5 ps
     - -15.9 ps, hold -5.9 ps, TNS -43.0 ps

Global routing overflow at the route stage: run B 3,169 on M6 (over the
lanes) and 346 on M2; run C 111 in all (106 on M6).

Routing
-------

The first route of run C (before the second change to hold repair) was
stopped in its second round. The route of the final global route left
9,283, 2,440, 1,612 and 322 markers after its four rounds (19, 23, 9 and
10 minutes at 10 threads), against run B's 15,173, 6,048, 5,180 and 3,345.
The 322 markers lie in the spine's middle, at x 210 to 235 um and y 80 to
150 um, beside the stack memories' pins: 180 on M6 (56 spacing to a supply
shape, 64 shorts), 44 on M3 and 30 on M4.

A trial on a copy of the routed database took the wires of the 199 signal
nets named in the markers out and routed them again (detailed_route, five
rounds asked for, 4 threads): its first round had counted 1,519 markers at
70% of the die when it was stopped, so it was not carried on.

Final database and ECO
----------------------

With the final database's extracted parasitics, the flow's timing at the
slow corner read setup -36.0 ps (TNS -792.9 ps) and hold +2.3 ps before the
ECO stage. The ECO moved 218 cells of failing paths to SLVT (setup -5.3 ps),
then the register and the clock gate at the ends of the two paths left
(``slot_state[8]`` and ``u_dispatch.g_load[1].u_data_gate``; setup -1.8 ps,
TNS -1.8 ps, hold unchanged at +2.3 ps), and 10 drivers near the slew limit;
11 pins stayed over it, the worst the data pins of
``u_dispatch.g_load[*].data[186]`` at 398 ps, on nets that a BUFx4 port
buffer at the north edge drives 100 to 125 um down the spine to four
registers. A flavour swap cannot mend those; a stronger port buffer or a
repeater can, which needs placement and routing.

The picture is ``senna_re_route.png`` (M2 to M5 drawn).

Sign-off
--------

A whole sign-off run of run C's top in both modes (``signoff run
signoff/senna_re.toml``, 8 cores, commit 7f7fc73 with the pending list of
this record)::

    SIGNOFF FAIL senna_re (not signed off): 20 passed; failed: macros,
    routing, drc, lvs, slack, levels, record; open: ir, clocks, electrical
    passed: lock, size, design, structure, parasitics, corners, equiv, grid,
    placement, crossings, exceptions, constrained, sdc, bench, coverage,
    power, rtl, gatesim, mutants, goals
    setup_slack_ns=0.001186 hold_slack_ns=0.001984 (worst of both modes and
    all corners), power 325.47 mW, wire 631,180 um, 21,996 timed endpoints
    slack and levels failed only on pending rows that nothing failed under
    any more (the setup, hold and levels rows, now removed)
    record: runs/signoff.csv has no row for the top yet
    drc: 10 rules, all at the router's markers (M4.S.1, M4.AUX.3, M5.S.1,
    M5.S.2, M6.S.1, M6.S.2, M6.AUX.3, V3.S.2, V5.S.1-2-3, V6.S.1-2-3) on 194
    of the die's 968 windows; run B's 1,075 M6.W.2 (maximum width) at the
    spine's via stacks are gone

- Setup and hold pass at every corner in both modes: the pass-through's
  input stage, which failed on runs A and B, now meets both.
- routing: the router's 322 markers (rules) and 76 shorts at them, in the
  spine's middle beside the stack memories' pins; lvs finds 45 shorts, those
  and one more: ``recon_out_data[227]`` has an M5 jog inside the window that
  the floorplan leaves open in its M5 obstruction at lane 3's clock pin,
  where it meets the lane's own M5 wiring, which the top's copy of the
  abstract no longer shows. The window must be kept to the clock net: the
  next run puts the abstract's M5 obstruction back on the lane before
  detailed routing, or narrows the window to the pin.
- macros: the layout was made with the lane's abstract less its M5
  obstruction, which differs from the lane's view (same cause).
- clocks: port skew 52.2 ps against 47.2 ps at the slow corner; 235 of
  2,635 port registers lie outside, the worst the dispatcher's load
  registers behind their clock gates, 52 ps before the mean, while the
  pass-through's input registers sit 20 to 38 ps after it and raise the
  mean.
- electrical: 11 pins over the slew limit at the slow corner (above).
- ir: 9.26% (VDD) and 9.90% (VSS) at the node that takes a lane's whole
  current, a 'tool:' row as before; ``make check-ir-top`` stands in.

Own checks
----------

``make own-checks`` on run C's routed top and lane build 5 (2 threads)::

    fourstate, fourstate-lane-netlist, fourstate-top-netlist: pass
    scan-shift-lane: pass; scan-shift-top: PASS, 20 chains of at most 1514 flops
    check-vt-top: PASS SLVT share 0.30% of senna_re (177,489 cells), at most 25%
    check-pins-top: PASS, 1549 ports on their edges, clk on M7
    check-floorplan-top: PASS channels 11.448 and 11.448 um
    check-ir-top: worst drop 1.44% against 1.5%: PASS
    check-rules-top: FAIL trunks, 58 clock trunk segments off M6 and M7 beyond 1 um of a pin
                     (run B: 108); padding and reserved M7 tracks pass
    check-rules-lane: FAIL trunks, 35 segments (build 5, unchanged)
    flat-timing: FAIL; cross-lane-skew: PASS (48.1 ps slow, 41.5 typical, 37.7 fast)

Flat timing (both netlists and SPEFs in one session, a corner at a time)::

    corner   mode   check     WNS ps      TNS ps  worst endpoint
    slow     func   setup        4.2         0.0  slot_state[8]$_SDFFE_PN0P_/D
    slow     func   hold        -5.1        -5.4  u_passthrough.g_stage[3].words[24]$_DFF_P_/D
    slow     shift  hold         1.1         0.0  u_core_regs.running_sample[4]$_DFF_P_/D
    typical  func   hold        -4.5        -4.6  u_core_regs.running_sample[4]$_DFF_P_/D
    fast     func   hold        -9.9       -63.3  u_core_regs.running_sample[4]$_DFF_P_/D
    fast     shift  hold        -9.9       -63.3  u_core_regs.running_sample[4]$_DFF_P_/D
    setup met at every corner and mode

Flat hold is a few picoseconds worse than sign-off's, which times the lanes
by their Liberty views: the worst is a lane's event output into
``u_core_regs.running_sample[4]``.

The first flat run also failed on 44 drivers without parasitics, which a
session of its own listed: the 28 unread ``apb_pwdata[31:4]`` ports and 16
unused output bits of each lane's snapshot memory
(``store.snap_ram.ram/rd_out[30, 31, 62, 63]``), all of which drive nothing
and so have no wire. The check now leaves out a driver whose net has no
load, counts it apart (44 in every session of run C), and still fails on
any other (``own-checks-bad``: a copy of the top's SPEF less one net's
parasitics is refused, "1 drivers carry no parasitics"). Run again on run
C, flat timing fails on hold alone (the table above).
