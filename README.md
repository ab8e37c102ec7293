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

![The routed top (rebuild of commit c724195, drawn by flow/common/picture.py from its final DEF): four lanes in a row, the channels, and the spine with its two pairs of stack RAMs at the ends](runs/senna_re_route_c724195.png)

**Status: commit c724195 routes the clock trunks first at both levels.
Rebuilt from synthesis on a new machine, the lane reads SIGNOFF PASS and
meets the clock trunk layer rule; the top reads SIGNOFF OPEN, with only sign-off's drop check
open on its 'tool:' row.** Figures below come from that rebuild (`runs/trunk_route.rst`, excerpt in
`runs/rebuild_c724195.txt`), run with the stages' own make targets and not
as one `make signoff`, unless a row names an earlier run. The lane (RTL of
commit c3630b8, flow of commit c724195) gives **SIGNOFF PASS**, 28 passed,
setup +11.1 ps and hold +7.4 ps; the rule check finds no trunk segment off
M4 and M5 beyond 1 um of a pin (136 nets), and trunk spacing and padding
pass. The top gives **SIGNOFF OPEN**, 29 passed, with setup +1.1 ps,
hold +2.7 ps, clock slew 44.3 ps, routing (0 router markers), lvs, drc,
gatesim and mutants among them; open: ir, where sign-off feeds each lane's
whole current into one node of the grid (9.26% and 9.90%) and the
project's own drop check, which spreads it over the lane's via stacks,
passes at 1.32%. The own checks pass 15 of 16: 127 of the top's 128 trunk
nets meet the trunk layer rule, and `apb_pclk` keeps 3 short segments
below M6 beside its port. RTL freeze is declared at commit c3630b8 (below).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
"rebuild of c724195" is the rebuild of both levels from synthesis on commit
c724195 (`runs/trunk_route.rst`). Lane figures marked "build 5" come from
`runs/lane_rebuild.rst`. Top figures marked "run J1" and "run J3" come from
`runs/top_seventh_pass.rst` (commits dbb6927 and 8714f8e; `make signoff` on
commits bd2d48c, 26181dc, 508aece and 28ef92f rebuilt J3 with the same
figures), "run I1" and "run I2" from `runs/top_sixth_pass.rst`, "run H"
from `runs/top_fifth_pass.rst`. Earlier runs are in `runs/runs.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | rebuild of c724195: met, setup +11.1 ps, hold +7.4 ps (sign-off, both modes; the ECO moved 42 cells on paths under 5 ps of slack to SLVT, from -3.1 ps); build 5: setup +4.9 ps, hold +8.5 ps | `runs/trunk_route.rst`, `runs/lane_rebuild.rst` |
| Core clock, top | 943 ps | rebuild of c724195: sign-off met at every corner in both modes (setup +1.1 ps, hold +2.7 ps); flat timing of both levels met at every corner and mode (setup +1.1 ps and hold +1.9 ps at SS, hold +5.3 ps at FF); the ECO moved 112 cells to SLVT, from -23.1 ps; run J3: sign-off setup +0.6 ps, hold +1.7 ps | `runs/trunk_route.rst`, `runs/top_seventh_pass.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (runs C to J) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | rebuild of c724195: 0.20% of the routed lane's cells, 0.29% of the top's; build 5 0.10%, run J3 0.25% | `make check-vt-lane`, `make check-vt-top` |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | rebuild of c724195: lane 0.31% (sign-off); top: sign-off puts each lane's current into one node and reads 9.26% and 9.90% there (a 'tool:' row, tried again on this rebuild with signoff 1.6d, as on runs C, F, H, I and J3); the flow's analysis with each lane's current spread over its via stacks reads 1.32% (pass; 1.32% on runs I1, I2 and J3) | `runs/trunk_route.rst`, `runs/top_sixth_pass.rst` |
| Cross-lane skew | 100 ps | rebuild of c724195: 39.4 ps at SS, 32.9 TT, 29.9 FF (flat timing); run J3: 48.6 ps at SS | `runs/trunk_route.rst`, `runs/top_seventh_pass.rst` |
| Port skew | 5% of the period (47.2 ps) | rebuild of c724195: 32.2 ps (sign-off, pass); passes on runs D to J at every corner (run C: 52.2 ps) | `runs/trunk_route.rst`, `runs/top_sixth_pass.rst` |
| Slew | 320 ps | rebuild of c724195: no pin over after the routed ECO enlarged one channel repeater (sign-off's electrical check passes); runs I1, I2 and J3: no pin over | `runs/trunk_route.rst`, `runs/top_sixth_pass.rst` |
| Clock slew | 60 ps at TT | rebuild of c724195: 44.33 ps (sign-off, pass); runs J1 and J3: 49.47 ps, worst at pass-through stage 8; run I2: 60.24 ps (fails) | `runs/trunk_route.rst`, `runs/top_seventh_pass.rst` |
| Lane sign-off | SIGNOFF PASS | rebuild of c724195: **SIGNOFF PASS**, both modes, 28 passed; build 5 and its rebuilds by `make signoff`: SIGNOFF PASS | `runs/trunk_route.rst`, `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | not yet: rebuild of c724195, both modes: **SIGNOFF OPEN**, 29 passed (slack, clocks with clock slew 44.3 ps, electrical, routing with 0 router markers, lvs, drc, gatesim, mutants among them), open: ir ('tool:'); run J3 and its rebuilds by `make signoff` on commits bd2d48c to 28ef92f: SIGNOFF OPEN, 29 passed, open: ir | `runs/trunk_route.rst`, `runs/top_seventh_pass.rst` |
| Manufacturability rule check | no violation | rebuild of c724195 (trunks routed first, in groups): lane passes (no trunk segment off M4 and M5 beyond 1 um of a pin, 136 nets; trunk spacing, padding); top fails on 3 segments, all of `apb_pclk` within 0.6 um of its M7 port (127 of 128 trunk nets pass; trunk spacing, padding and reserved M7 tracks pass); before: 35 lane segments (build 5) and 30 top (run J3) | `make check-rules-lane`, `make check-rules-top`, `runs/trunk_route.rst` |

## RTL freeze

RTL freeze is declared at commit c3630b8, whose RTL lane build 5 and the
top's runs C to I are built from. No run since has called for an RTL
change: what is open at the top is in its layout. The outlines at freeze
are in the specification (section "Outlines at RTL freeze"): lane 92.88 um
by 196.56 um, die 439.02 um by 219.51 um. A later RTL change needs a reason
from a report, a review or a failing test.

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
- RTL of both levels (`rtl/`), frozen at commit c3630b8, and the
  self-checking top testbench (`tb/`). `signoff run --only
  lock,design,bench,mutants,coverage` passes at both levels, with 100% of
  lines and branches, and runs in CI. The directed case `every_walker`
  reaches every walker of every lane, so the top's mutant run no longer
  has a survivor that a test could catch (`runs/trunk_layers.rst`). `make prove` (in CI) proves the
  dispatcher's widened load enable. `make top-unit` passes on its three
  seeds now that its program follows the specification's stale rule.
- Constraints for the functional and scan shift modes (`constraints/`).
- Detailed routing of both levels routes the clock trunks first, in
  groups, with the layers below the trunk layers blocked outside holes
  round the group's pins, and then every other net around them
  (`flow/common/trunk_route.py`, commit c724195). On the rebuild of
  c724195 the lane meets the clock trunk layer rule (136 nets, no segment
  off M4 and M5 beyond 1 um of a pin) and reads SIGNOFF PASS, and 127 of
  the top's 128 trunk nets meet it (`runs/trunk_route.rst`).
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
- Own checks on the rebuild of c724195 (`make own-checks`, 15 of 16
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
  (below). On the rebuild of c724195 the routed ECO's router ends with 0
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
- The clock trunk layer rule at the top: on the rebuild of c724195,
  `apb_pclk` keeps 3 segments (0.402 um on M3, 0.153 um on M4, 0.124 um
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
  last pass needed three tries, the top's two, its routed ECO one). The
  cause inside the router was not found.
- The rebuild of c724195 ran with the stages' own make targets, the lane's
  sign-off beside the top's build; `make signoff` as one command has not
  run on this flow (last on commit 28ef92f, before the trunk route).
  `runs/signoff.csv` still holds build 5's and run J3's figures; the
  rebuild's figures lie within its record check's tolerance.
- Three shape walks over routed wires share the same path-iterator lines
  (`flow/common/wire_boxes.tcl`, `flow/common/trunk_segments.tcl`,
  `flow/top/check_tracks.tcl`), as `duplicates` reports; folding them into
  one changes the trunk route's inputs and so both levels' routes.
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
- The header comment of `rtl/senna_command.sv` says a refused command may
  pass the queue entry ahead of it; the code, like the specification, lets
  only a malformed one pass. The RTL is frozen, so the comment stands.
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
