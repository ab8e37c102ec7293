Runs
====

One row for each run that decided something. Timing is at the slow corner
with 5% derates and 28 ps of setup uncertainty; before the clock tree the
clocks are ideal and hold is not judged. Overflow is global routing's, where a
run reached it. Area is the standard-cell area with the utilization outside
the macros. The commit is the one that holds the run's scripts and RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - lane first placement
     - 89ee2df
     - lane
     - placement
     - -3.6
     - -9.7
     - not judged
     - 0 (trial global route)
     - not run
     - 5,264 um2, 55.1%
     - lane_outline.rst
   * - lane outline for 52% after placement
     - a951f42
     - lane
     - placement
     - -5.0
     - not recorded
     - not judged
     - not run
     - not run
     - 5,277 um2, 51.6%
     - lane_outline.rst
   * - lane first clock tree
     - a951f42
     - lane
     - clock tree
     - +0.4
     - 0
     - repaired, 3,584 buffers
     - not run
     - not run
     - not recorded
     - lane_cts_first.rst, lane_cts_macros.rst
   * - lane global route
     - a951f42
     - lane
     - global route
     - not recorded
     - not recorded
     - repaired at the tree, 898 hold cells
     - 0 (was 4,805)
     - not run
     - not recorded
     - lane_route_congestion.rst
   * - top first placement
     - 4b82fb5
     - top
     - placement
     - -0.7
     - -1.3
     - -7.4 (ideal clocks)
     - not run
     - not run
     - spine 2,693 um2, 42.1%
     - top_place.rst
   * - lane global route, 0.15 on every layer
     - e01dc81
     - lane
     - detailed route, stopped in round 2
     - -25.2 (global route)
     - not recorded
     - +6.7 (global route)
     - 0
     - 23,334 after round 1
     - not recorded
     - lane_route_congestion.rst
   * - lane global route, M2 0.5 and M3 0.3
     - 59a4d51
     - lane
     - detailed route, lost in filler placement
     - -11.2 (global route)
     - not recorded
     - +5.5 (global route)
     - 0
     - 8 after round 30
     - not recorded
     - lane_route_congestion.rst
   * - lane with gaps between the level RAMs
     - 59a4d51 and a floorplan change
     - lane
     - detailed route, stopped in round 2
     - -78.3 (global route)
     - not recorded
     - +5.3 (global route)
     - 0
     - 3,937 after round 2
     - not recorded
     - lane_route_congestion.rst
   * - lane routed, final
     - a20a132
     - lane
     - GDS, views, sign-off
     - -88.3 (extracted)
     - -953.7
     - +5.7 (fast corner, extracted)
     - 0
     - 8 markers, 1 LVS short
     - 5,608 um2, 54.8%
     - lane_route_congestion.rst, lane_signoff_first.rst
   * - lane ECO on the routed database
     - f752ea1
     - lane
     - ECO, dropped
     - -88.3, not repaired
     - -953.7
     - +5.7
     - 0
     - 13 markers
     - not recorded
     - lane_route_congestion.rst
   * - top power grid at the stack RAMs' row ends
     - 4781d89
     - top
     - placement
     - -5.9
     - -35.3
     - not judged
     - not run
     - not run
     - not recorded
     - top_power_grid.rst
   * - top global route, crossings over lanes 1 and 2
     - 4781d89
     - top
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 17,039, then 8,639 (2 rounds)
     - not run
     - not recorded
     - top_route_congestion.rst
   * - top tree and route around the routed lane's views
     - 7075878 with the top flow of the next commit
     - top
     - detailed route, stopped in its first round
     - -170.3 at global route (-29.2 after the tree)
     - -73,036 at global route
     - -2.2 at global route (+7.1 after the tree)
     - 2,417 (2 rounds)
     - 9,179 markers at 30% of the first round
     - not recorded
     - top_route.rst
   * - lane build 1 from the split readout and reset RTL
     - b70440f RTL, 220e122 flow
     - lane
     - global route (stopped in detailed route)
     - -118.2 at global route
     - not recorded
     - +5.2 at global route
     - 0
     - not run
     - not recorded
     - lane_rebuild.rst
   * - lane build 2, a read context copy for each slot
     - d7a8b21
     - lane
     - sign-off, both modes
     - -113.2
     - -2,713
     - +5.8
     - 0
     - 0 router markers, sign-off drc passes
     - 5,726 um2, 55.5%
     - lane_rebuild.rst
   * - lane build 3, walker start copies and one-hot readout slot
     - 4036a78
     - lane
     - sign-off, both modes, recorded
     - -44.6
     - -204.9
     - +2.3
     - 0
     - 0 router markers, sign-off drc passes
     - 5,713 um2, 55.4%
     - lane_rebuild.rst
   * - top first full route around the lane of build 2
     - 95aca41
     - top
     - detailed route, two rounds; lost at filler placement
     - -67.8 at global route after repair; -128.3 when routed again
     - -570.1 at global route after repair
     - -3.7 at global route
     - not recorded
     - 15,036 router markers after two rounds
     - not recorded
     - top_first_pass.rst
   * - top first full pass, one round of detailed routing
     - 0b77b00
     - top
     - GDS, views, own checks, sign-off of part of its checks
     - -145.9 (sign-off), -154.2 (flat)
     - -14,580 (sign-off)
     - -1.7 (sign-off), -8.1 (flat)
     - not recorded
     - 28,047 router markers
     - not recorded
     - top_first_pass.rst
   * - lane build 4, a read context copy for each quarter of a slot's dirty bits
     - 3fa797b
     - lane
     - sign-off, both modes, not recorded
     - -28.4 (one endpoint)
     - -28.4
     - -11.1
     - 0
     - 0 router markers, sign-off drc passes
     - 5,749 um2, 55.3%
     - lane_rebuild.rst
   * - top trial A around lane build 3 (hold buffers at their loads, spine density 0.5)
     - 09578d9
     - top
     - detailed route, stopped in its second round
     - -51.4 at global route after repair; -105.0 when routed again
     - -472.3 at global route after repair
     - +5.0 at global route after repair
     - M2 175, M4 21, M6 1,819 (over the lanes)
     - 20,098 router markers after one round
     - not recorded
     - top_second_pass.rst
   * - top run B around lane build 4, first route (twenty rounds asked)
     - 9049efc
     - top
     - detailed route, stopped in its sixth round
     - -34.3 at the route stage's global route
     - -203.5
     - -11.4
     - M2 346, M4 32, M6 3,169 (over the lanes)
     - 3,148 router markers after five rounds
     - not recorded
     - top_second_pass.rst
   * - lane build 5, readout address copies, delay cells at hold misses, ECO flavour swaps
     - d78bf17
     - lane
     - sign-off, both modes, recorded: SIGNOFF PASS
     - +4.9
     - 0
     - +8.5
     - 0
     - 0 router markers, sign-off drc passes
     - 5,726 um2, 55.1%
     - lane_rebuild.rst
   * - top run B around lane build 4, four rounds of detailed routing
     - 8cde8dd
     - top
     - GDS, views, own checks, sign-off of most checks
     - -32.1 (sign-off)
     - -913.1 (sign-off)
     - -44.2 (sign-off, slow corner)
     - M2 346, M4 32, M6 3,169 (over the lanes)
     - 3,345 router markers, all in the spine
     - 3,408 um2 of top cells
     - top_second_pass.rst
   * - top trial of run C's floorplan (lane M5 obstruction moved to the top), run B's flow less the gate buffers
     - 3ba51a1 with the floorplan of cf14469
     - top
     - global route
     - -77.4 at global route after repair (the gates' enable)
     - -604.7
     - +5.1
     - M2 3, M4 5, M6 29
     - not run
     - not recorded
     - top_third_pass.rst
   * - top run C around lane build 5, four rounds of detailed routing, ECO flavour swaps
     - 7f7fc73
     - top
     - GDS, views, own checks, whole sign-off in both modes
     - setup met (sign-off); -15.9 at the route stage's global route
     - 0 (sign-off)
     - met (sign-off); -9.9 in flat timing at FF
     - 111 in all (M6 106)
     - 322 router markers, in the spine's middle
     - not recorded
     - top_third_pass.rst
   * - top run D around lane build 5, six routing rounds, M5 obstruction restored, port repeaters, clock-gate balance
     - 9e989d0
     - top
     - GDS, views, flat timing, sign-off stopped after 26 checks
     - setup met (sign-off); -11.2 at the route stage's global route
     - 0 (sign-off)
     - met (sign-off); -1.6 in flat timing at SS
     - 146 in all (M6 126)
     - 194 router markers, in the spine's middle
     - not recorded
     - top_fourth_pass.rst
   * - top run E, stack RAMs as two pairs at the spine's ends, otherwise run D's flow
     - 11f3acc
     - top
     - GDS, views, sign-off stopped after 27 checks; its final database with the routed hold ECO was not finished (the machine was replaced)
     - setup met (sign-off); -9.5 at the route stage's global route
     - 0 (sign-off)
     - -3.5 at FF before the routed hold ECO (sign-off)
     - 0 at the global-route stage, 1 at the route stage
     - 7 router markers, beside the RAM pairs
     - not recorded
     - top_fourth_pass.rst
   * - lane build 5 again, from a clean build folder on a new machine
     - c3630b8 (RTL), d78bf17 (flow)
     - lane
     - GDS, views, whole sign-off in both modes (not recorded again)
     - +4.9 (sign-off), as build 5
     - 0
     - +8.5 (sign-off)
     - 0
     - 0 router violations; SIGNOFF PASS
     - as build 5
     - top_fifth_pass.rst
   * - top run F, M2-to-M5 stacks 7 um clear of the stack RAMs, routed ECO for hold and slew (F1, F2)
     - 9e069b1, f5380cc
     - top
     - GDS, two whole sign-off runs in both modes (F2's recorded, since replaced by run H's)
     - setup met (sign-off, +1.9); -18.9 at the route stage's global route
     - 0 (sign-off)
     - met at every corner (sign-off, +2.3 on F1)
     - 2 at the global-route stage, 0 at the route stage
     - 1 router marker after routing, 0 after the routed ECO; lvs, routing and drc pass; slew: 5 pins up to 415.4 ps (F1), 29 up to 341.4 ps (F2); own drop check 5.23%
     - 3,302 um2 of top cells (sign-off)
     - top_fifth_pass.rst
   * - top run G, the stacks kept clear only along the RAMs' pin edges and 7 um beyond their ends
     - ffae2f4
     - top
     - placement (stopped in the tree stage)
     - not judged
     - not judged
     - not judged
     - not reached
     - not reached; own drop check at placement 3.59%
     - not recorded
     - top_fifth_pass.rst
   * - top run H, the stacks kept clear only beside the RAMs' pin edges, routed ECO with padding
     - 317d447, c1a9f27
     - top
     - GDS, views, whole sign-off in both modes, recorded (SIGNOFF OPEN, 28 passed, open: ir), own checks
     - +2.4 (sign-off); -6.9 at the route stage's global route
     - 0 (sign-off)
     - +3.3 (sign-off); +4.4 in flat timing at FF
     - 0 at the global-route stage and at the route stage
     - 1 router marker after routing, 0 after the routed ECO; lvs, routing, drc and electrical pass; own drop check 1.82%
     - 3,300 um2 of top cells (sign-off)
     - top_fifth_pass.rst
   * - make signoff on a clean clone of commit aa885ec (lane build 5 and top run H again)
     - aa885ec
     - lane and top
     - both levels from synthesis to GDS, both sign-off runs, own checks (2 h 38 min)
     - +2.4 (top sign-off, record check 19 of 19 against run H)
     - 0
     - not recorded separately (record check passes)
     - as run H
     - lane SIGNOFF PASS; top SIGNOFF OPEN (29 passed, open: ir); own checks 13 of 16 (rules on both levels, drop 1.82%)
     - as run H
     - top_sixth_pass.rst
   * - top run I1, rows cut beside the RAMs' pin edges, every stack back, south VSS strap, load split in the routed ECO
     - a6f266d, d742dbf
     - top
     - GDS, views, whole sign-off in both modes (SIGNOFF FAIL on clocks, 27 passed; recorded, then replaced by I2's), own checks
     - +1.5 (sign-off); -1.1 at the route stage's global route; -2.2 in flat timing
     - 0 (sign-off)
     - +1.5 (sign-off)
     - 0 at the global-route stage and at the route stage
     - 3 router markers after routing, 0 after the routed ECO; clock slew 71.0 ps at TT on 27 pins; own drop check 1.32% (pass)
     - 3,283 um2 of top cells (sign-off)
     - top_sixth_pass.rst
   * - top run I2, clock gate twice as strong and a delay cell one size down in the routed ECO
     - 8816ce9
     - top
     - GDS, whole sign-off in both modes, recorded (SIGNOFF FAIL on clocks, 27 passed), own checks
     - +1.9 (sign-off); +1.9 in flat timing
     - 0 (sign-off)
     - +1.5 (sign-off); +5.8 in flat timing at FF
     - as run I1
     - 0 after the routed ECO; lvs, routing, drc and electrical pass; clock slew 60.24 ps at TT on 6 pins; own drop check 1.32% (pass)
     - 3,284 um2 of top cells (sign-off)
     - top_sixth_pass.rst
   * - top run I3, the stage 8 clock gate split in two in the routed ECO
     - c7da68d, 1055074
     - top
     - routed ECO, stopped before its swap ECO
     - not reached
     - not reached
     - not reached
     - as run I1
     - 3 router markers after three routing passes over the nets at them
     - not recorded
     - top_sixth_pass.rst
   * - top run J1, each pass-through input stage's registers kept together at placement
     - dbb6927
     - top
     - routed ECO; sign-off of clocks, slack and electrical
     - +0.6 (sign-off); -21.1 at the route stage's global route
     - 0 (sign-off)
     - +1.7 (sign-off)
     - 0 at the global-route stage and at the route stage
     - 22 router markers after routing, 2 after the routed ECO; clock slew 49.47 ps at TT (pass)
     - not recorded
     - top_seventh_pass.rst
   * - top run J2, neighbouring nets of the markers routed again
     - working tree after dbb6927
     - top
     - routed ECO, stopped in its rounds
     - not reached
     - not reached
     - not reached
     - as run J1
     - 65 router markers after rerouting 158 nets in five iterations
     - not recorded
     - top_seventh_pass.rst
   * - top run J3, rounds at markers with 30 router iterations
     - 8714f8e
     - top
     - GDS, whole sign-off in both modes, recorded (SIGNOFF FAIL on a stale pending row of clocks, 27 passed), own checks
     - +0.6 (sign-off); +1.0 in flat timing
     - 0 (sign-off)
     - +1.7 (sign-off); +2.1 in flat timing
     - as run J1
     - 2 router markers (not reported by sign-off's routing or drc); clocks pass once the row is removed; own drop check 1.32% (pass)
     - 3,293 um2 of top cells (sign-off)
     - top_seventh_pass.rst
   * - top run J4, combinational cells beside the markers moved in the routed ECO
     - 1788a84
     - top
     - routed ECO, stopped before its last swap ECO
     - not reached
     - not reached
     - not reached
     - as run J1
     - 2 router markers, the same as J3's, after 30 iterations in each of two rounds
     - not recorded
     - top_seventh_pass.rst
   * - make signoff from a clean clone (lane build 5 and top run J3 rebuilt)
     - bd2d48c
     - lane and top
     - GDS and views of both levels, whole sign-off of each in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row), own checks 14 of 16
     - lane +4.9, top +0.6 (sign-off); +1.0 in flat timing
     - 0 (sign-off)
     - lane +8.5, top +1.7 (sign-off); +2.1 in flat timing
     - as run J1
     - sign-off's routing check: 0 router markers on both levels; the routed ECO's own end report 2, as J3's
     - 3,293 um2 of top cells (sign-off), equal to J3's
     - top_seventh_pass.rst, make_signoff_bd2d48c.txt
   * - make signoff from a clean clone on an empty build cache (lane build 5 and top run J3 rebuilt)
     - 26181dc
     - lane and top
     - GDS and views of both levels, whole sign-off of each in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row, tried again with signoff 1.6d: 9.26% and 9.90%), own checks 14 of 16, 2 hours 25 minutes
     - lane +4.9, top +0.6 (sign-off); +1.0 in flat timing
     - 0 (sign-off)
     - lane +8.5, top +1.7 (sign-off); +2.1 in flat timing
     - as run J1
     - sign-off's routing check: 0 router markers on both levels
     - 3,293 um2 of top cells (sign-off), equal to J3's
     - top_seventh_pass.rst, make_signoff_26181dc.txt
   * - make signoff from a clean clone on a new machine (lane build 5 and top run J3 rebuilt)
     - 508aece
     - lane and top
     - GDS and views of both levels, whole sign-off of each in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row, tried again with signoff 1.6d: 9.26% and 9.90%), own checks 14 of 16, 2 hours 40 minutes beside two probes
     - lane +4.9, top +0.6 (sign-off); +1.0 in flat timing
     - 0 (sign-off)
     - lane +8.5, top +1.7 (sign-off); +2.1 in flat timing
     - as run J1
     - sign-off's routing check: 0 router markers on both levels
     - 3,293 um2 of top cells (sign-off), equal to J3's
     - trunk_layers.rst, make_signoff_508aece.txt
   * - make signoff from a clean clone on an empty build cache, with the directed case every_walker (lane build 5 and top run J3 rebuilt)
     - 28ef92f
     - lane and top
     - GDS and views of both levels, whole sign-off of each in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row, tried again with signoff 1.6d: 9.26% and 9.90%; gatesim 22 of 22 and mutants at both levels, top survivors 8, 14, 23 and 90), own checks 14 of 16, 3 hours 4 minutes beside probes
     - lane +4.9, top +0.6 (sign-off); +1.0 in flat timing
     - 0 (sign-off)
     - lane +8.5, top +1.7 (sign-off); +2.1 in flat timing
     - as run J1
     - sign-off's routing check: 0 router markers on both levels
     - 3,293 um2 of top cells (sign-off), equal to J3's
     - trunk_rounds.rst, make_signoff_28ef92f.txt
   * - trunks routed first in groups (probe, not in the flow), from build 5's and run J3's global routes
     - scripts of the commit after 28ef92f (scripts/probes/trunk_rounds.py)
     - lane and top
     - detailed routing of every net; the lane then through finish, ECO, GDS, views and sign-off in a scratch build (SIGNOFF FAIL, 26 passed; failed: slack, routing with 3 M2 markers)
     - lane -2.2 (sign-off of the scratch build, 2 endpoints); top not timed
     - not read
     - lane +7.6 (sign-off); top not timed
     - as the routes they start from
     - the rest step's router: 0 markers on both levels; trunk rule: lane passes, top 1 segment (apb_pclk at its M5 port pin)
     - as build 5 and run J3
     - trunk_rounds.rst
   * - rebuild of both levels from synthesis on a new machine, trunks routed first at both levels (stages' own make targets, not one make signoff)
     - c724195
     - lane and top
     - GDS and views of both levels, whole sign-off of each in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row, tried again with signoff 1.6d: 9.26% and 9.90%), own checks 15 of 16 (the top's trunk rule fails on 3 segments of apb_pclk at its port)
     - lane +11.1 (sign-off), top +1.1 (sign-off); +1.1 in flat timing
     - 0 (flat timing, both levels)
     - lane +7.4 (sign-off), top +2.7 (sign-off); +1.9 in flat timing
     - not read
     - the last router pass: 0 markers at both levels, the top's routed ECO 0; trunk rule: lane passes, top 3 segments
     - lane 5,726 um2, top 3,283 um2 (sign-off)
     - trunk_route.rst, rebuild_c724195.txt
   * - run A: both levels rebuilt from synthesis after the RTL change for five defects (stages' own make targets)
     - 5201317
     - lane and top
     - GDS and views of both levels, whole sign-off of each in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF FAIL, 28 passed, failed: record with 216 excepted endpoints against 208 recorded, open: ir on its 'tool:' row), own checks 15 of 17 (the top's trunk rule on 2 segments of clknet_4_6__leaf_clk_regs, flat hold at 206 pass-through input registers)
     - lane +11.1 (sign-off), top +3.5 (sign-off); -58.2 before the swap ECO; +3.5 in flat timing
     - 0 (flat timing, both levels)
     - lane +7.4 (sign-off), top +0.3 (sign-off); -16.0 in flat timing (TNS -805.4)
     - 0 (the top's global route)
     - the last router pass: 0 markers at both levels, the top's on its first try, the routed ECO 0; trunk rule: lane passes, top 2 segments
     - lane 5,726 um2, top 3,316 um2 (sign-off)
     - rtl_defects.rst
   * - run B: the top's final stage again, registers that miss hold in the flat timing take a delay cell
     - 105b2fb
     - top
     - final stage, GDS and views, whole sign-off in both modes (SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row), own checks 15 of 17 (the same two)
     - +3.5 (sign-off and flat timing)
     - 0 (flat timing)
     - +1.2 (sign-off); -11.3 in flat timing (TNS -63.7)
     - as run A
     - the routed ECO: 1,059 markers in its first iteration, 0 at its end
     - 3,329 um2 (sign-off)
     - rtl_defects.rst
   * - run C: the top's final stage again, a second routed ECO pass on the flat timing of the first
     - 4be18fc
     - top
     - final stage, GDS and views, whole sign-off in both modes (SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row), own checks 16 of 17 (the top's trunk rule on 2 segments)
     - +3.2 (sign-off and flat timing)
     - 0 (flat timing)
     - +3.6 (sign-off); +2.6 in flat timing
     - as run A
     - the second routed ECO pass: 295 markers in its first iteration, 0 at its end
     - 3,330 um2 (sign-off)
     - rtl_defects.rst, rebuild_4be18fc.txt
   * - rebuild of the top from synthesis after the stale flag (stages' own make targets; sign-off on commit 097bf85)
     - 2f89e79
     - top
     - synthesis to GDS and views, whole sign-off of both levels in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row, 9.26% and 9.90%), own checks 17 of 17
     - +0.8 (sign-off and flat timing); -14.1 before the swap ECO
     - 0 (flat timing)
     - +3.1 (sign-off); +3.3 in flat timing, after two routed ECO passes (162 and 9 pins listed)
     - not read
     - the last router pass: 0 markers on its second try, both routed ECO passes 0; trunk rule passes
     - 3,308 um2 (sign-off)
     - counter_stale.rst, rebuild_2f89e79.txt
   * - rebuild of the top from synthesis after the APB reset repair (stages' own make targets; lane sign-off on a783879, top sign-off and own checks on d5e74e5)
     - a783879
     - top
     - synthesis to GDS and views, whole sign-off of both levels in both modes (lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 29 passed, open: ir on its 'tool:' row, 9.26% and 9.90%), own checks 17 of 17
     - +4.3 (sign-off and flat timing); -32.8 before the swap ECO
     - 0 (flat timing)
     - +6.1 (sign-off); +3.5 in flat timing, after two routed ECO passes (178 and 8 pins listed)
     - not read
     - the last router pass: 0 markers on its second try, both routed ECO passes 0; trunk rule passes
     - 3,312 um2 (sign-off)
     - apb_reset_snapshot.rst, rebuild_a783879.txt
