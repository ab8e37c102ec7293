Lane rebuilt from the timing RTL changes
========================================

The lane was rebuilt five times, each from synthesis, with the flow at 8
threads (builds 1 to 3 in one round, builds 4 and 5 in the next). Figures are at the slow corner with 5% derates and 28 ps
of setup uncertainty; "global route" is after the grt stage's repair, on the
global route's parasitics.

.. list-table::
   :header-rows: 1

   * - Build
     - Lane RTL and flow
     - Global route
     - Routed
     - Outcome
   * - 1
     - RTL of b70440f (dirty-bit readout split, one reset register a unit),
       synthesis of 7075878, flow of 220e122 (0.96 um between the level
       RAMs, 20% slew and load margins in repair)
     - -144.5 ps before repair, -118.2 ps after, all in ``state_choice``
     - stopped in detailed routing
     - the read context fans out to all 1,024 dirty bits (below)
   * - 2
     - RTL of d7a8b21 (a read context copy for each slot), same flow
     - -29.3 ps, hold +5.6 ps
     - 0 router violations after detailed routing
     - sign-off: setup -113.2 ps, hold +5.8 ps (below)
   * - 3
     - RTL of 4036a78 (four start copies for each walker, a registered
       one-hot readout slot), same flow
     - +5.7 ps setup, hold -6.6 ps (one level RAM write enable)
     - 0 router violations after detailed routing
     - sign-off: setup -44.6 ps, hold +2.3 ps (below)
   * - 4
     - RTL of 3fa797b (a read context copy for each quarter of a slot's
       dirty bits), flow with a 10 ps hold margin at global route
     - -40.0 ps before repair, 0.0 ps after; hold -13.0 ps
       (``store.readout[1]``, RSZ-0064)
     - 0 router violations after detailed routing
     - sign-off: setup -28.4 ps on 1 endpoint, hold -11.1 ps on 3 (below)
   * - 5
     - RTL of c3630b8 (a readout address copy for each slot), flow of
       7e4f819 (a delay cell at a data pin that hold repair left under its
       margin), then the ECO stage of d78bf17
     - -23.4 ps before repair, +2.6 ps after; hold +10.0 ps, no register
       left for the delay cells
     - 0 router violations after detailed routing
     - sign-off: SIGNOFF PASS in both modes, recorded; setup +4.9 ps, hold
       +8.5 ps (below)

Build 1: the dirty-bit pick
---------------------------

With placement parasitics the path into ``store.state_choice`` met timing
by 27 ps; with the global route's, it missed by 121 ps. The read context
register drives the 256-to-1 dirty-bit multiplexers of all four slots, and
repair built it a chain of four 16x and 24x buffers with 68 to 84 loads
each, 70 to 113 ps a stage::

    35   34.7  106.6   82.7  381.3 ^ store.read_context[2]$_DFF_P_/QN
    41   48.1   40.9   42.0  423.3 ^ load_slew1565/Y (BUFx16f_ASAP7_75t_SL)
    56   52.7   63.7   60.4  483.6 v _42318_/Y (CKINVDCx20_ASAP7_75t_SL)
    83   70.6   32.3   69.1  552.7 v wire4019/Y (BUFx24_ASAP7_75t_SL)
    84   72.6   36.7  113.2  665.9 v wire2567/Y (BUFx24_ASAP7_75t_SL)
    68   58.9   47.0  103.7  769.6 v wire1145/Y (BUFx16f_ASAP7_75t_SL)
    71   60.4   27.2   70.2  839.7 v wire1144/Y (BUFx16f_ASAP7_75t_SL)

Each slot now has its own copy of the read context for its dirty bits
(commit d7a8b21); the run was stopped and the lane rebuilt.

Build 2: sign-off
-----------------

The level RAMs' gap cleared their spacing markers, and the detailed router
ended with no violation. The whole sign-off run (both modes) gives::

    SIGNOFF FAIL senna_lane (not signed off): 22 passed; failed: rtl, routing,
    lvs, record; open: slack, electrical

rtl, routing and lvs fail only because their pending rows had nothing left
under them (the rows are gone now), and record because the run was not
recorded. drc, ir (0.27%), gatesim, equiv and mutants pass. Setup misses by
113.2 ps on 60 endpoints; hold is met by 5.8 ps. Slew is over its 320 ps
limit on 5 pins at the slow corner and 15 at the fast corner (worst 341 ps),
against 187 before the repair margins. Power is 74.8 mW, 38,789 cells
(5,962 flops), 55.5% of the core outside the macros.

The worst paths all start at a walker's ``start`` flop, which feeds every
register of the walker through a chain of seven 16x buffers, about 600 ps
in all (global routing had estimated the chain 84 ps faster)::

    18   18.0   65.7   77.8  377.5 v walkers[3].walker.start$_SDFF_PN0_/QN
    38   42.5   23.9   55.0  432.5 v load_slew2455/Y (BUFx16f_ASAP7_75t_R)
    56   39.0   49.9  157.9  590.4 v load_slew2454/Y (BUFx16f_ASAP7_75t_R)
    46   42.2   47.1   98.7  689.1 v wire2453/Y (BUFx16f_ASAP7_75t_R)
    36   30.7   38.0   84.2  773.3 v load_slew2452/Y (BUFx16f_ASAP7_75t_R)
    41   38.8   39.1   54.7  828.0 v wire2451/Y (BUFx16f_ASAP7_75t_R)
    37   39.3   34.1   61.1  889.1 v load_slew2450/Y (BUFx16f_ASAP7_75t_R)
    39   38.1   25.7   89.0  978.1 v wire2448/Y (BUFx16f_ASAP7_75t_SL)

The next worst start at the readout port's slot register, whose decode feeds
every readout select (-90.6 ps into ``rdo_read_dirty``).

Build 3 gives each walker four copies of its start flop, one for each group
of its registers, and registers the readout slot already decoded.

Build 3: sign-off
-----------------

The whole sign-off run of build 3, in both modes and recorded
(``runs/signoff.csv``)::

    SIGNOFF FAIL senna_lane (not signed off): 25 passed; failed: electrical;
    open: slack

electrical fails only because its pending row (slew) had nothing left under
it; the row is gone. routing, drc, lvs, rtl, equiv, gatesim, ir (0.315%),
coverage and mutants pass. Setup misses by 44.6 ps on 11 endpoints, all in
the dirty-bit pick into ``state_choice`` and two short paths near it; hold
is met by 2.3 ps at the fast corner. Power is 74.8 mW; 38,776 cells (5,975
flops), 55.4% of the core outside the macros, 0.2% SLVT. The picture is
``senna_lane_route.png``.

The worst path now starts at slot 0's own copy of the read context. Its
256 loads still take five buffer stages (about 330 ps), and the clock
reaches ``state_choice`` 45 ps before the copy::

    36   42.3  128.9   86.7  363.9 ^ store.slots[0].dirty_context[2]$_DFF_P_/QN
    35   36.8   31.8   64.3  428.2 ^ load_slew1590/Y (BUFx16f_ASAP7_75t_SL)
    30   40.1   51.7   73.2  501.4 ^ load_slew1589/Y (BUFx16f_ASAP7_75t_R)
    37   35.7   56.1   59.5  560.9 v _65488_/Y (CKINVDCx16_ASAP7_75t_SL)
    42   42.3   46.0   52.1  613.1 v load_slew1083/Y (BUFx16f_ASAP7_75t_R)
    46   50.1   23.6   79.1  692.2 v wire1082/Y (BUFx16f_ASAP7_75t_SL)

The next step is either more copies (one for each half of a slot's dirty
bits) or a later clock at ``state_choice``; neither has been tried.

The rule check on build 3: padding and reserved tracks pass; 1,000 trunk
segments below M4 lie within 1 um of their nets' pins, 36 lie farther and
fail.

The rule check on build 2 (``make check-rules-lane``): padding and reserved
tracks pass; 1,016 trunk segments below M4 lie within 1 um of their nets'
pins and pass, 51 lie farther (the longest listed 1.440 um on M3) and fail.

Build 4: sign-off
-----------------

The quarter copies took the dirty-bit pick off the critical list: global
route read -40.0 ps before repair (-89.6 ps on build 3) and the flow's
extracted timing of the routed lane +0.8 ps on every ``state_choice`` and
``update_cost`` path. The whole sign-off run (both modes, not recorded)::

    SIGNOFF FAIL senna_lane (not signed off): 26 passed; failed: slack, record

record fails only because the run was not recorded (its wire length differs
from build 3's record). routing, drc, lvs, rtl, equiv, gatesim, ir,
electrical, coverage and mutants pass; power is 74.8 mW. Setup misses by
28.4 ps on one endpoint, ``rdo_read_dirty[63]``, where the registered readout
address fans out to the readout picks of all four slots. Hold misses by 11.1
ps at the fast corner on ``store.readout[1]`` (fed from ``rdo_valid`` and
``rdo_slot``, clocked 34 ps after the registers' mean) and by 3.2 and 1.6
ps on two level RAM write registers; hold repair had stopped on them with
RSZ-0064 although the readout register had 78.7 ps of setup to spare.

Build 5 gives each slot its own copy of the readout address's low bits, and
the grt stage puts a delay cell at the data pin of any register that hold
repair leaves under its margin while setup has 40 ps to spare.

Build 5: sign-off
-----------------

The flow's own extracted timing of the routed lane gave +4.9 ps of setup.
A first whole sign-off run (stopped once its timing checks had reported)
passed setup and hold but found one pin, ``_42095_/B2``, at 324.4 ps of slew
against the Liberty limit of 320 ps, and asked for the lane's setup row to
leave the pending list. The ECO stage (``flow/lane/eco.tcl``, after the
final database) moves the driver of each pin within 5% of the limit to the
SLVT flavour of its cell, which keeps the layout and every wire::

    eco: bin_context[12]$_DFFE_PP_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL for _42095_/B2
    eco: _70140_ TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_SL for res_data[46]
    eco: 2 drivers moved to SLVT

The GDS and views were written again from the changed database, and the
whole sign-off run, in both modes, recorded (``runs/signoff.csv``)::

    SIGNOFF PASS senna_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Setup +4.9 ps at the slow corner (``load_slot[1]`` to a walker's start
copy), hold +8.5 ps at the fast corner; the shift mode meets both. Drop
0.31% (VSS) and 0.26% (VDD); power 74.7 mW; 38,738 cells with 6,053 flops,
55.1% of the core outside the macros, 0.1% SLVT; 0 router violations and
0 DRC violations; lines and branches 100%, mutants 86.7% (all control
mutants caught). The picture is ``senna_lane_route.png``.

The project's own checks on build 5 (``make check-rules-lane check-vt-lane
check-pins-lane check-floorplan-lane``): SLVT share 0.10%, pins in the east
window on M2 and M4 with ``clk`` on M5 inside, floorplan 6 of 6 pass,
padding and reserved tracks pass; the trunk rule fails on 35 segments on M2
and M3 farther than 1 um from a pin of their net (998 shorter drops pass).

The top of this round (``top_second_pass.rst``) was built around build 4's
views, which were ready first; build 5 differs from it inside the lane
only (the readout address copies, the delay cells and the ECO's two
flavours).
