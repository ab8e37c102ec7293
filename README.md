# Senna-RE

Senna-RE is the CABAC rate estimator behind the mode decision of an HEVC/VVC
encoder core. The mode decision streams quantized residual candidates into it,
and it returns each candidate's rate in fractions of a bit, counted with
adaptive context states that follow the encoder's committed decisions. Four
lanes of four candidate slots each retire up to four context-coded bins per
cycle. The block is implemented hierarchically on ASAP7 at 943 ps: one lane
partition, hardened once and placed four times, and a top with the dispatcher,
the snapshot stack, the APB registers and a 512-bit reconstruction
pass-through.

![The routed top (rebuild of commit 4be18fc, drawn by flow/common/picture.py from its final DEF): four lanes in a row, the channels, and the spine with its two pairs of stack RAMs at the ends](runs/senna_re_route_4be18fc.png)

**Status: the RTL change for five defects (commit 31d63b1) and the hand-off
LEF fix (commit 5201317) are laid out. Both levels were rebuilt from
synthesis; the lane reads SIGNOFF PASS and the top SIGNOFF OPEN, with only
sign-off's drop check open on its 'tool:' row.** Figures below come from
that rebuild (`runs/rtl_defects.rst`, excerpt in `runs/rebuild_4be18fc.txt`),
run with the stages' own make targets and not as one `make signoff`, unless
a row names an earlier run: the lane as built on commit 5201317 (its layout
matches the rebuild of c724195 line for line), and the top as built on
commit 4be18fc, whose routed ECO also gives a delay cell to registers that
miss hold in the flat timing of both levels. The lane gives **SIGNOFF
PASS**, 28 passed, setup +11.1 ps and hold +7.4 ps, and meets the clock
trunk layer rule. The top gives **SIGNOFF OPEN**, 29 passed, with setup
+3.2 ps, hold +3.6 ps, clock slew 50.9 ps, routing (0 router markers), lvs,
drc, gatesim and mutants among them; open: ir, where sign-off feeds each
lane's whole current into one node of the grid (9.26% and 9.90%) and the
project's own drop check, which spreads it over the lane's via stacks,
passes at 1.32%. The own checks pass 16 of 17: 16 of 17FAIL

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
"rebuild of 4be18fc" is the rebuild after the RTL change for five defects
(`runs/rtl_defects.rst`): both levels from synthesis on commit 5201317, then
the top's final stage again on commit 4be18fc. "rebuild of c724195" is the
rebuild of both levels on commit c724195 (`runs/trunk_route.rst`). Lane
figures marked "build 5" come from `runs/lane_rebuild.rst`. Top figures
marked "run J3" come from `runs/top_seventh_pass.rst`, "run I2" from
`runs/top_sixth_pass.rst`. Earlier runs are in `runs/runs.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | rebuild of 4be18fc: met, setup +11.1 ps, hold +7.4 ps (sign-off, both modes; the same layout as the rebuild of c724195); build 5: setup +4.9 ps, hold +8.5 ps | `runs/rtl_defects.rst`, `runs/lane_rebuild.rst` |
| Core clock, top | 943 ps | rebuild of 4be18fc: sign-off met at every corner in both modes (setup +3.2 ps, hold +3.6 ps); flat timing of both levels met at every corner and mode (setup +3.2 ps and hold +2.6 ps at SS, hold +3.6 ps at FF) after two routed ECO passes on the flat timing (before them: hold -16.0 ps at SS in flat timing); the swap ECO moved 312 cells to SLVT, from -58.2 ps; rebuild of c724195: setup +1.1 ps, hold +2.7 ps | `runs/rtl_defects.rst`, `runs/trunk_route.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (runs C to J) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | rebuild of 4be18fc: 0.20% of the routed lane's cells, 0.45% of the top's; rebuild of c724195 0.20% and 0.29% | `make check-vt-lane`, `make check-vt-top` |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | rebuild of 4be18fc: lane 0.31% (sign-off); top: sign-off puts each lane's current into one node and reads 9.26% and 9.90% there (a 'tool:' row, tried again with signoff 1.6d, as on every run since C); the flow's analysis with each lane's current spread over its via stacks reads 1.32% (pass) | `runs/rtl_defects.rst`, `runs/top_sixth_pass.rst` |
| Cross-lane skew | 100 ps | rebuild of 4be18fc: 41.9 ps at SS, 35.2 TT, 32.0 FF (flat timing); rebuild of c724195: 39.4 ps at SS | `runs/rtl_defects.rst` |
| Port skew | 5% of the period (47.2 ps) | rebuild of 4be18fc: 31.2 ps (sign-off, pass); passes on runs D to J and both rebuilds (run C: 52.2 ps) | `runs/rtl_defects.rst`, `runs/top_sixth_pass.rst` |
| Slew | 320 ps | rebuild of 4be18fc: no pin over (sign-off's electrical check passes) | `runs/rtl_defects.rst` |
| Clock slew | 60 ps at TT | rebuild of 4be18fc: 50.93 ps at pass-through stage 3 (sign-off, pass); rebuild of c724195: 44.33 ps; run I2: 60.24 ps (fails) | `runs/rtl_defects.rst`, `runs/trunk_route.rst` |
| Lane sign-off | SIGNOFF PASS | rebuild of 4be18fc: **SIGNOFF PASS**, both modes, 28 passed; rebuild of c724195, build 5 and its rebuilds by `make signoff`: SIGNOFF PASS | `runs/rtl_defects.rst`, `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | not yet: rebuild of 4be18fc, both modes: **SIGNOFF OPEN**, 29 passed (slack, clocks, electrical, routing with 0 router markers, lvs, drc, gatesim, mutants, record among them), open: ir ('tool:'); run A of that rebuild (5201317) read SIGNOFF FAIL on its record check until the excepted endpoints (216, from 208) were recorded again | `runs/rtl_defects.rst`, `runs/rebuild_4be18fc.txt` |
| Manufacturability rule check | no violation | rebuild of 4be18fc: lane passes (136 trunk nets, trunk spacing, padding); top fails on 2 segments of `clknet_4_6__leaf_clk_regs` (1.032 um on M4, 2.001 um on M3), while `apb_pclk` and the other 127 trunk nets pass, as do trunk spacing, padding and the reserved M7 tracks; the hand-off LEF keeps every reserved M7 track free (`make check-lef-top`); rebuild of c724195: top 3 segments of `apb_pclk`; build 5 and run J3: 35 and 30 | `make check-rules-lane`, `make check-rules-top`, `runs/rtl_defects.rst` |

## RTL freeze

RTL freeze was declared at commit c3630b8. Commit 31d63b1 changes the top's
RTL for five defects found against the requirements and the specification,
each shown by a failing test: a first beat behind two SELECTs rated from the
wrong snapshot, a COMMIT passing an INIT or COPY, a SELECT released by an APB
reset, a counter read that could tear across a core reset, and (in the view
script, commit 5201317) a hand-off LEF that closed the reserved M7 tracks
(`runs/rtl_defects.rst`). The lane's RTL is unchanged. The outlines are those
of the freeze (specification, section "Outlines at RTL freeze"): lane 92.88
um by 196.56 um, die 439.02 um by 219.51 um. A later RTL change needs a
reason from a report, a review or a failing test.

## What is closed and what is open

Closed:

- Specification, interface description, integration notes, verification
  notes and the design review table (`doc/`), with DR-17, the move of the
  stack RAMs to the spine's ends, reviewed as an architecture change.
- Bit-exact reference model, cycle model, directed cases and two Rumur
  protocol models (`model/`, `tests/cases/`). The reference model marks a
  slot stale when it starts after a write into the loaded depth, and the
  Rumur message model keeps a refused COMMIT or RELEASE in its queue place
  and checks that it changes nothing (this pass).
- RTL of both levels (`rtl/`), frozen at commit c3630b8 and changed at
  commit 31d63b1 for four defects of the top, and the self-checking top
  testbench (`tb/`). `signoff run --only
  lock,design,bench,mutants,coverage` passes at both levels, with 100% of
  lines and branches, and runs in CI. The directed case `every_walker`
  reaches every walker of every lane, so the top's mutant run no longer
  has a survivor that a test could catch (`runs/trunk_layers.rst`). `make prove` (in CI) proves the
  dispatcher's widened load enable. `make top-unit` passes on its three
  seeds now that its program follows the specification's stale rule.
- The five defects found after the freeze, each with a test that fails
  before the repair and passes after it (`runs/rtl_defects.rst`): a first
  beat presented behind two SELECTs waits for the epoch its bit names
  (`two_selects` in `test=commands`); a COMMIT no longer passes an INIT or
  COPY (`command_order`); an APB reset no longer releases a SELECT held by a
  waiting first beat (`apb_reset_hold` in `test=apb_reset`); the held
  counters change only by the snapshot handshake, so a counter read across
  `rst_n` returns the last snapshot or 0, whole (`test=counter_reset`, with
  a bound checker in `make bench`); and the top's hand-off LEF keeps the
  reserved M7 tracks and the M8 and M9 space between the straps open
  (`make check-lef-top` passes on the rebuilt abstract and fails on a
  bloated one of the same database). The reference model, the Rumur
  message model (two new planted faults) and `make top-unit` follow the
  same rules. The specification, interface description and integration
  notes state the repaired rules and the six points they had left open
  (least width of `rst_n`, the ports and ERROR during an APB reset,
  following beats, counters after either reset, a COMMIT behind a queued
  SELECT).
- Constraints for the functional and scan shift modes (`constraints/`).
- Detailed routing of both levels routes the clock trunks first, in
  groups, with the layers below the trunk layers blocked outside holes
  round the group's pins, and then every other net around them
  (`flow/common/trunk_route.py`, commit c724195). On the rebuilds of
  c724195 and 4be18fc the lane meets the clock trunk layer rule (136 nets,
  no segment off M4 and M5 beyond 1 um of a pin) and reads SIGNOFF PASS;
  on the rebuild of 4be18fc 128 of the top's 129 trunk nets meet it.
- The top's routed ECO gives a delay cell to every register that misses
  hold in the flat timing of both levels, in two passes
  (`flow/top/flat_hold.sh`, commits 105b2fb and 4be18fc): flat hold went
  from -16.0 ps at SS (206 registers) to +2.6 ps.
- The lane: its flow from synthesis to GDS, ECO and views (`flow/lane/`),
  and its whole sign-off run in both modes, SIGNOFF PASS (build 5).
- `make signoff` from a clean clone of commit 28ef92f on an empty build
  cache, the first whole sign-off runs with the directed case
  `every_walker`: lane SIGNOFF PASS, top SIGNOFF OPEN (run J3 rebuilt,
  record check 19 of 19, only ir open on its 'tool:' row, tried again with
  signoff 1.6d; gatesim 22 of 22 and mutants passing at both levels, top
  mutant 95 caught), own checks 14 of 16, in 3 hours 4 minutes.
- `make signoff` from a clean clone of commit 508aece on a new machine
  with an empty build cache: lane SIGNOFF PASS, top SIGNOFF OPEN (run J3
  rebuilt, record check 19 of 19, only ir open on its 'tool:' row, tried
  again with signoff 1.6d), own checks 14 of 16, in 2 hours 40 minutes.
- `make signoff` from a clean clone of commit 26181dc on an empty build
  cache: lane SIGNOFF PASS, top SIGNOFF OPEN (run J3 rebuilt, record
  check 19 of 19, only ir open on its 'tool:' row, tried again with
  signoff 1.6d), own checks 14 of 16, in 2 hours 25 minutes.
- `make signoff` from a clean clone of commit bd2d48c: lane SIGNOFF PASS,
  top SIGNOFF OPEN (run J3 rebuilt, record check 19 of 19, only ir open
  on its 'tool:' row), own checks 14 of 16, in 3 hours 6 minutes beside
  other runs. Earlier, from a clean clone of commit aa885ec: lane SIGNOFF
  PASS, top SIGNOFF OPEN (run H), own checks 13 of 16.
- Routing at the top: sign-off's routing check, which runs the router's
  checker afresh on the final database, reads 0 markers on J3, its
  rebuilds and the rebuild of c724195; lvs and drc pass.
- The top's flow from synthesis to GDS, ECO and views (`flow/top/`), run to
  the end on each of runs C to J. The own drop check passes on runs I and J
  (1.32%). The top's clock slew: placement keeps each pass-through input
  stage's registers together, and run J reads 49.47 ps against 60 ps (run
  I2: 60.24 ps). Run J3's whole sign-off run in both modes is recorded: 27
  checks pass, among them slack, clocks' slew and skew, electrical,
  routing, lvs, drc, mutants, macros and grid; clocks failed only on the
  stale pending row, now removed.
- Own checks on the rebuild of 4be18fc (`make own-checks`, 16 of 17
  pass; flat timing setup +3.2 ps and hold +2.6 ps at SS, cross-lane skew
  41.9 ps, the top's drop 1.32%, the hand-off LEF's reserved tracks, the
  top's trunk rule failing on 2 segments). On the rebuild of c724195 (15 of 16
  pass): four-state simulations, scan shift through all 20 chains, SLVT
  shares, pin edges, floorplans, the lane's manufacturability rules, the
  top's drop (1.32%), flat timing of both levels at every corner and mode
  (setup +1.1 ps, hold +1.9 ps at SS) and cross-lane skew (39.4 ps at SS);
  the top's rule check fails on `apb_pclk` (below). On run J3 and lane
  build 5 they passed 14 of 16, the trunk layer rule failing on both
  levels. `make own-checks-bad` ran whole on run I2's databases: each of
  its 31 entries refused its bad input.

Open:

- The top is not signed off: SIGNOFF OPEN, with ir on its 'tool:' row
  (below). On the rebuilds of c724195 and 4be18fc the routed ECO's router ends with 0
  markers. On run J3 its last `detailed_route` listed two markers
  in its own end report (an M3 spacing to a VSS via stack and a V3 cut
  spacing in the APB read logic at the spine's south end); sign-off's
  fresh run of the router's checker on the final database does not find
  them, nor does its drc check. A bare `drt::check_drc` of the final
  database lists 168 other markers, none of them those two; sign-off's
  help says such a bare check reports false markers at its tiles' edges,
  and whether all 168 are such was not traced (`runs/top_seventh_pass.rst`).
  The rows under the south stack RAM pair, where the route stage's
  markers gather, are 79 to 95% full in 5 um tiles; one or two sites of
  padding there did not spread them (a probe, not in the flow).
- The top's drop on sign-off's own row: sign-off feeds a lane's whole
  current into one node (9.26% and 9.90% there, the same on runs C, F, H,
  I and J3 with signoff 1.6d, tried again on I2, on J3's rebuilds and on
  the rebuild of c724195), a 'tool:' row; the flow's analysis with the
  current spread stands in (`make check-ir-top`) and passes at 1.32% on
  runs I and J3 and on the rebuild of c724195.
- The clock trunk layer rule at the top: on the rebuild of 4be18fc,
  `clknet_4_6__leaf_clk_regs` keeps 2 segments below M6 (1.032 um on M4,
  2.001 um on M3) and `apb_pclk` meets the rule; where the two segments lie
  and why was not traced. On the rebuild of c724195,
  `apb_pclk` kept 3 segments (0.402 um on M3, 0.153 um on M4, 0.124 um
  on M5) within 0.6 um of its M7 port, where the route drops from the
  port's track and comes back up on the next M7 track west; the rule
  check measures from cell pins only. Routed again alone with no hole
  round the port, it kept no segment but left 7 router markers there;
  routed with `clk` held back, it kept the drop (probes, not in the
  flow). What blocks the port's own track was not found. Before the
  trunk route came into the flow, four attempts missed and a fifth (the
  probe that became the flow) left one top segment
  (`runs/trunk_layers.rst`, `runs/trunk_rounds.rst`).
- A new router session on a database routed by the trunk method stops
  with DRT-1231 at the SE pins of some scan flops; the flow unroutes the
  nets named and runs again (`flow/common/route_retry.sh`: the lane's
  last pass needed three tries, the top's two on the rebuild of c724195 and one on that of 4be18fc, its routed ECO one). The
  cause inside the router was not found.
- The rebuilds of c724195 and 4be18fc ran with the stages' own make
  targets; `make signoff` as one command has not run on this flow (last on
  commit 28ef92f, before the trunk route; a run on commit e701ae0 was
  stopped in the lane's trunk route to free the machine for the ECO
  passes). `runs/signoff.csv` holds build 5's and run J3's figures with the
  top's excepted endpoints recorded again (216, the new synchronizer bits);
  the rebuild's other figures lie within its record check's tolerance.
- The top's mutant run leaves survivors 7, 13, 17, 23 and 90 on the
  rebuild of 4be18fc (it passes). Survivor 17 (the COPY case of the
  command decode) and survivor 109 are new with the RTL change; 109 now
  fails `test=counter_reset` on a copy of the RTL, and 17 was not
  reproduced by hand, since Verilator refuses the overlapping case.
- The top's swap ECO started from setup -58.2 ps on run A (-23.1 ps on the
  rebuild of c724195) and moved 312 cells to SLVT; the cause of the larger
  miss was not traced. The routed ECO's passes leave a second unused lane
  master (`senna_lane_eco_grt_2`) in the final database.
- Three shape walks over routed wires share the same path-iterator lines
  (`flow/common/wire_boxes.tcl`, `flow/common/trunk_segments.tcl`,
  `flow/top/check_tracks.tcl`), as `duplicates` reports; folding them into
  one changes the trunk route's inputs and so both levels' routes. The new
  testbench cases and the top unit program repeat some setup lines between
  variants (also reported).
- The routed ECO's rules for clock gates (a slow-corner floor of 72 ps
  taken from one net's ratio to the typical corner) and for setup-critical
  delay cells were each tried on run I alone. The stage leaves the lane
  master that its global route used (`senna_lane_eco_grt`, no instance) in
  the final database; sign-off's macros and lvs checks pass with it.
- 133 north ports over the north RAM pair have no port buffer after
  repair, with up to 140 um of wire (found by the review of DR-17).
- CI places the top around an abstract of the placed lane, not of the
  routed one (whose views need the lane's route), so its floorplan, pin
  edge and early sign-off checks in CI see that placement, not the
  design of record's.
- The lane has about 38,700 cells against the estimate of 25,000. `SLOTS` is
  at 4, the smallest value that requirement 5 allows, so the count stands.
- `make signoff` takes between 2 hours 25 minutes (commit 26181dc, beside
  a CI run) and 3 hours 6 minutes (commit bd2d48c, beside a CI run and two
  probes; 3 hours 4 minutes on commit 28ef92f beside probes), so it stays
  outside CI.

## Using the repository

The tools are the machine's: `signoff` (the project's sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and, for `make model` only, Rumur.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make bench` | every testbench run, with a summary in `build/bench/` |
| `make lane` | the lane from synthesis through placement, with reports and picture |
| `make lane-gds lane-views` | the routed lane's GDS, LEF, Liberty for each corner and netlist |
| `make top-place` | the top through placement |
| `make own-checks` | the project's own checks on the routed databases; a missing input fails (`OWN_PARTIAL=1` runs what exists) |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the own checks (hours, outside CI) |
| `make cases` | regenerates and verifies the directed cases |
| `make cycle-model` | the workload's cycle model |
| `make model` | the Rumur protocol models (outside CI) |

`build/` holds every result and may be a link to a cache folder.
