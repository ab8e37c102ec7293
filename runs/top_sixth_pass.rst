Top: sixth pass (run I)
=======================

Run H of the fifth pass left one thing open at the top besides sign-off's
'tool:' row for the drop: the project's own drop check, which stands in for
that row, read 1.82% against the 1.5% share. This pass also ran ``make
signoff`` end to end for the first time. Timing is at the slow corner with
5% derates and 28 ps of setup uncertainty unless a corner is named.

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=4`` ran on a fresh clone of commit aa885ec (run H's
flows) with an empty build folder of its own, beside run I. It rebuilt the
lane from synthesis and the top to GDS, ran sign-off of both levels and
then the own checks. Its summary::

    sign-off of aa885ec, started 2026-12-21 19:00 UTC
    lane build: done in 2806 s
    top build: done in 3874 s
    senna_lane: SIGNOFF PASS senna_lane: 28 passed; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults (exit 0, 841 s)
    senna_re: SIGNOFF OPEN senna_re (not signed off): 29 passed; open: ir;
      not applicable: frozen, antenna, rebuilt, faults (exit 0, 1341 s)
    own checks: 13 passed, 3 failed, 0 not run (exit 2, 631 s)
        check-rules-lane: FAIL in 4 s
        check-rules-top: FAIL in 21 s
        check-ir-top: FAIL in 126 s
            ir: worst drop 1.82% against 1.5%: FAIL
    1 of 3 steps failed

The whole run took 2 hours 38 minutes. The top's record check passed 19 of
19 figures against run H's row in ``runs/signoff.csv`` (setup +2.4 ps,
325.53 mW), so the committed files rebuild run H exactly. The three own
checks that fail are run H's (trunk layers on both levels, and the drop).

The drop beside the stack RAMs
------------------------------

Run H took the spine's M2-to-M5 via stacks out of a 7 um band beside each
stack RAM's pin edge, where run E's router had left its markers, and kept
the cells there. Those cells' rails were then fed from the far end only,
and the registers next to the RAMs' pins dropped 1.82%.

Run I (commit a6f266d) keeps both cells and stacks out of a band instead:
the floorplan cuts the rows 4.32 um short of each RAM's pin edge along the
RAM's height, so no cell stands there and, since the rails follow the rows,
no stack either. Every other stack of the spine comes back. The first
placement then showed two more weak spots, both at the south pair:

* The RAMs' own grid had a halo of 1.08 um at their ends, the same as the
  rows' cut, so the rail on the cut lost its stacks, and the last row under
  the pair was fed only from beyond it (2.10% on VDD). The RAMs' grid now
  ends 0.54 um short of the cut.
* The first VSS strap on M8 above the rows under the south pair crosses the
  RAMs, so VSS reached those rows over the thin M5 straps (1.67%). A 0.5 um
  VSS strap now runs along the south edge. pdngen dropped it without a
  message while it touched the core's edge or came within about 1.2 um of
  the first VDD strap.

The flow's analysis also gave scan_en the default input activity, although
the case analysis holds it, and that net reaches every scan flop: its port
buffer alone drew 143 uW and dropped 1.42% where the rows beside it read
1.1%, and the scan flops' muxes took half of the top's own power (36.4 mW
against 21.0 mW). Sign-off's workload gives that net no switching. The
analysis now gives inputs the lane's activity of 0.2 and scan_en none.

.. list-table:: Flow drop analysis at placement, worst cell or lane tap
   :header-rows: 1

   * - Step
     - VDD
     - VSS
   * - run H
     - 1.45%
     - 1.72%
   * - rows cut beside the pin edges, all stacks back
     - 2.10%
     - 1.67%
   * - RAMs' grid halo 0.54 um short of the cut
     - 1.24%
     - 1.67%
   * - VSS strap along the south edge
     - 1.24%
     - 1.42%
   * - activity 0.2, none on scan_en
     - 0.89% (lane tap 1.28%)
     - 0.97% (lane tap 1.32%)

Run I's stages
--------------

Run I was placed, clocked and globally routed at 4 threads and routed at
10, beside the ``make signoff`` run above.

.. list-table:: Run I against run H, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - Run H
     - Run I (commits a6f266d, d742dbf)
   * - placement
     - +0.9 ps
     - -3.7 ps (one endpoint), spine rows 44.6% full
   * - global-route stage, after repair
     - -20.4 ps, hold +5.4 ps, overflow 0
     - +0.3 ps, hold +5.3 ps, overflow 0
   * - route stage's global route
     - -6.9 ps, hold +5.0 ps, overflow 0
     - -1.1 ps, hold +5.2 ps, overflow 0
   * - markers after each routing round
     - 7,510, 1,638, 1,208, 104, 1, 1
     - 8,281, 1,893, 1,569, 211, 63, 3
   * - swap ECO (extracted)
     - +2.4 ps, hold +0.1 ps, no slew pin
     - +2.0 ps (119 cells to SLVT), hold -1.7 ps (21 cells one flavour
       slower), 43 slew pins up to 416 ps

Run I's three markers after routing were M3 spacings to VSS stacks, two
beside ``net5801`` at (200.8, 117.0) um and one beside a port buffer's net
at (229.6, 1.9) um. The 43 slew pins were the scan enable's SE pins behind
one BUFx24 (``load_slew5770``), 81 flops packed into 11 um by 12 um, with
34 ps at the buffer's output and 416 ps at the far flops: the wire's own
resistance. The routed ECO's slew mending split a buffer's loads only at a
gap of 4 um along x, found none, and left the strongest buffer as it was.
It now splits a buffer of 16 loads or more at the median along the longer
side of their box (commit d742dbf).

I1. With that split the routed ECO put a delay cell ahead of 57 register
data pins and one buffer beside 41 of the 81 flops; its rounds left 94, 91,
9, 7 and 0 markers, and the final swap ECO found no slew pin: setup +1.9 ps,
hold +2.0 ps. The flow's drop analysis of the final database reads 1.32%,
at a lane tap at lane 0's west edge (the cells' worst is 1.00%).

Sign-off of I1 (``build/signoff/top_I``, 10 cores, both modes, recorded,
then replaced by I2's record)::

    SIGNOFF FAIL senna_re (not signed off): 27 passed; failed: clocks;
    open: ir; not applicable: frozen, antenna, rebuilt, faults, record

slack (setup +1.5 ps, hold +1.5 ps), electrical, routing, lvs, drc,
mutants and the rest passed. clocks failed on clock slew at the typical
corner in both modes::

    fail slew/func/TT: 70.978 ps (at most 60),
      u_passthrough.g_stage[8].words[8]$_DFF_P_/CLK; 27 of 4346 pins over

The pass-through's input stage 8 has its ICGx4 clock gate drive its 32
registers without a buffer, as every input stage does, and the placer had
put 27 of them 13 to 17 um west of the gate and 5 of them 15 um east. The
other fifteen stages read at most 46 ps at the typical corner. In one
session on I1's database, ICGx5 gave 63.7 ps, ICGx6p67DC 54.6 ps and
ICGx8DC 51.2 ps, with the gate's enable setup slack going from 40.5 ps to
24.3 ps and the worst slack unchanged.

The own checks on I1 (``make own-checks``, 2 threads) passed 13 of 16. The
drop check passed at 1.32%. Flat timing missed setup by 2.2 ps at the slow
corner, from ``rst_n`` through ``hold6759``, an HB4xp67 of 198 ps that the
global-route stage's hold repair had put in, into
``u_passthrough.stage_valid``; the top's own timing reads that path at
+2.3 ps, since the input delay refers to the lanes' registers, which flat
timing reaches 4.5 ps later. The trunk layer rules failed on both levels
as before; the new trunk spacing rule passed on both.

The routed ECO now also takes a clock gate whose registers read more than
72 ps at the slow corner to the gate of at least twice its drive. That
floor is 57 ps at the typical corner by stage 8's ratio of the two
corners; stage 8 read 90.2 ps at the slow corner and no other gate's
registers more than 63.8 ps. It also takes a delay cell on a path within
10 ps of missing setup, where it has 40 ps of hold slack or more, one size
down (``hold6759`` had 110.8 ps).

I2. Run I's final stages again with that routed ECO (commit 8816ce9). It
took the stage 8 gate to ICGx8DC and ``hold6759`` to HB3xp67 beside the
same 57 delay cells and load split; its rounds left 118, 99, 10, 8 and 0
markers, and the final swap ECO read setup +1.9 ps, hold +2.0 ps and no
slew pin. Its log counts the two cells under "take twice their drive for
slew", a line that predates them.

A first sign-off run of I2 (10 cores) was stopped once clocks had
failed. The whole run, in a second checkout whose build folder held I2's
database (6 cores, both modes, with ``--record``; its figures replace
I1's in ``runs/signoff.csv``)::

    SIGNOFF FAIL senna_re (not signed off): 27 passed; failed: clocks;
    open: ir; not applicable: frozen, antenna, rebuilt, faults, record

    fail slew/func/TT: 60.24 ps (at most 60),
      u_passthrough.g_stage[8].words[2]$_DFF_P_/CLK; 6 of 4346 pins over

Setup +1.9 ps and hold +1.5 ps at every corner in both modes; slack,
electrical, routing, lvs, drc, mutants, macros, grid and power
(325.6 mW) pass. Rerouted, the larger gate's net read 9 ps more than the
session that chose it. The own checks on I2 (3 threads) passed 14 of 16: flat timing now
passes at every corner and mode (setup +1.9 ps at the slow corner, hold
+5.8 ps at the fast), cross-lane skew 49.2 ps (slow), 42.1 ps (typical)
and 38.3 ps (fast), the drop check 1.32%, the SLVT share 0.21%, and the
trunk spacing rule on both levels. The trunk layer rule fails on 35 lane
segments and 40 top segments.

The routed ECO now also moves such a gate to the larger of its registers'
two groups, where they fall in two groups 4 um or more apart, and gives the
other group a copy of the gate's old cell at its centre (commit c7da68d).

I3. Run I's final stages again with that routed ECO (commits c7da68d and
1055074). The gate moved to its 27 registers at (201.9, 116.8) um in
ICGx8DC, and ``gate_copy_1``, an ICGx4, took the other 5 at (231.7,
123.6) um. The routing rounds left 2 markers beside the load split's buffer
(an M3 short between ``_00444_`` and ``_12513_`` and a V4 cut spacing
between ``_10296_`` and ``slew_split_net_17087``, at 221.7 to 222.0,
163.8 um); I2, with the same split and without the copy, had routed clean
there. The stage now takes the nets at such markers off and routes them
again, twice at most (commit 1055074): the rounds went 80, 19, 8, 2, 2 and
then 82, 15, 6, 5, 3, and left 3 markers, the third an M3 spacing between
the split's net and VSS. I3 was stopped there, before its swap ECO, and
was not signed off.

Where the pass stands
---------------------

I2 is the best database: no router marker, flat timing met at every
corner and mode, the own drop check at 1.32%, and sign-off failing only
its clocks check on 6 registers at 60.24 ps against 60 ps (ir stays on its
'tool:' row). Three attempts on that clock gate have missed: a stronger
gate (71.0 ps to 60.24 ps), and the gate split in two, whose routing did
not close. The cause is the placement: the stage's 32 registers, which one
gate drives without a buffer by design (see the flow's tree stage), stand
27 um apart in two groups. Keeping each stage's registers together at
placement, or giving the copy room before detailed routing, is the next
step.
