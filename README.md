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

![The routed top (run J3 of the seventh pass, routed ECO of commit 8714f8e, M2 to M5 drawn from sign-off's export of its database): four lanes in a row, the channels, and the spine with its two pairs of stack RAMs at the ends](runs/senna_re_route.png)

**Status: the lane is signed off; the top reads SIGNOFF OPEN, with only
sign-off's drop check open on a 'tool:' row.** Figures below come from
commit 28ef92f unless a run says otherwise; its flow and RTL are those of
commit bd2d48c, and the commits after bd2d48c change the records, tests,
probes and documents only. `make signoff` on a clean clone of commit
28ef92f with an empty build cache (`runs/trunk_rounds.rst`, excerpt in
`runs/make_signoff_28ef92f.txt`) rebuilt both levels to GDS and signed
them in 3 hours 4 minutes, with the directed case `every_walker` in the
bench and the same figures as on bd2d48c, 26181dc and 508aece: the lane
(build 5, RTL of commit c3630b8, flow of commit d78bf17) gives **SIGNOFF
PASS**, 28 passed, and the top (run J3 rebuilt) **SIGNOFF OPEN**, 29
passed, with setup +0.6 ps, hold +1.7 ps, clocks, electrical, routing (0
router markers in sign-off's own run of the router's checker), lvs, drc,
gatesim and mutants among them; open: ir, where sign-off feeds each lane's
whole current into one node of the grid (9.26% and 9.90%) and the
project's own drop check, which spreads it over the lane's via stacks,
passes at 1.32%. Its figures equal run J3's, recorded in
`runs/signoff.csv`. The own checks pass 14 of 16: the clock trunk layer
rule fails on both levels (35 lane and 30 top segments below the trunk
layers). A probe outside the flow that routes the trunks first, in groups,
meets that rule on a routed lane and leaves one segment at the top
(`runs/trunk_rounds.rst`); it is not in the flow yet. RTL freeze is
declared at commit c3630b8 (below).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Lane figures come from build 5 and its recorded sign-off run. Top figures
marked "run J1" and "run J3" come from `runs/top_seventh_pass.rst` (commits
dbb6927 and 8714f8e; `make signoff` on commits bd2d48c, 26181dc, 508aece and 28ef92f rebuilt J3 with the
same figures), "run I1" and "run I2" from `runs/top_sixth_pass.rst` (grid of
commit a6f266d, routed ECOs of commits d742dbf and 8816ce9), "run H" and
"run F" from `runs/top_fifth_pass.rst` (flows of commits c1a9f27 and
f5380cc), "run E" and "run D" from `runs/top_fourth_pass.rst`, "run C" from
`runs/top_third_pass.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | met: setup +4.9 ps, hold +8.5 ps (sign-off, both modes) | `runs/lane_rebuild.rst`, build 5 |
| Core clock, top | 943 ps | run J3: sign-off met at every corner in both modes (setup +0.6 ps, hold +1.7 ps), flat timing met at every corner and mode (setup +1.0 ps at SS, hold +2.1 ps at SS, +6.7 ps at FF); run I2: sign-off met at every corner in both modes (setup +1.9 ps, hold +1.5 ps), flat timing of both levels met at every corner and mode (setup +1.9 ps at SS, hold +5.8 ps at FF); run I1, sign-off: setup +1.5 ps, hold +1.5 ps (its flat timing missed by 2.2 ps from `rst_n`, mended in I2); run H, sign-off: +2.4 ps, hold +3.3 ps | `runs/top_sixth_pass.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (runs C to J) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | 0.10% of the routed lane's cells; 0.25% of the top's (run J3; run I2 0.21%) | `make check-vt-lane`, `make check-vt-top` |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (sign-off); top: sign-off puts each lane's current into one node and reads 9.26% and 9.90% there (a 'tool:' row, the same with signoff 1.6d on runs C, F, H, I and J3, and on J3's rebuilds by `make signoff` on commits bd2d48c, 26181dc, 508aece and 28ef92f); the flow's analysis with each lane's current spread over its via stacks reads 1.32% on runs I1, I2 and J3 (pass; cells 1.00%, the rest at a lane tap), against 1.82% on run H | `runs/lane_rebuild.rst`, `runs/top_sixth_pass.rst` |
| Cross-lane skew | 100 ps | run J3: 48.6 ps at SS, 41.6 TT, 37.7 FF (flat timing); run I2: 49.2 ps at SS, 42.1 TT, 38.3 FF (flat timing); run H: 43.9 ps at SS | `runs/top_seventh_pass.rst`, `runs/top_sixth_pass.rst` |
| Port skew | 5% of the period (47.2 ps) | passes on runs D to J at every corner (run C: 52.2 ps) | `runs/top_sixth_pass.rst` |
| Slew | 320 ps | runs I1, I2 and J3: no pin over (the scan enable's 43 pins at up to 416 ps before the routed ECO split their buffer's loads) | `runs/top_sixth_pass.rst` |
| Clock slew | 60 ps at TT | runs J1 and J3: 49.47 ps, worst at pass-through stage 8 (pass); run I2: 60.24 ps at 6 registers of stage 8 (fails); run I1: 70.98 ps at 27 | `runs/top_seventh_pass.rst`, `runs/top_sixth_pass.rst` |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, 27 checks, recorded; again from a clean clone by `make signoff` (28 checks) | `runs/lane_rebuild.rst`, `runs/top_sixth_pass.rst` |
| Top sign-off | SIGNOFF PASS | not yet: run J3 rebuilt by `make signoff` on commits bd2d48c, 26181dc and 508aece, both modes: **SIGNOFF OPEN**, 29 passed, open: ir ('tool:'); run J3, both modes, recorded: SIGNOFF FAIL, 27 passed (slack with setup +0.6 ps and hold +1.7 ps, clocks' slew and skew, electrical, routing, lvs, drc, mutants among them), failed: clocks on a pending row that nothing failed under any more (removed), open: ir ('tool:'); run I2, both modes, recorded: SIGNOFF FAIL, 27 passed (slack with setup +1.9 ps and hold +1.5 ps, electrical, routing, lvs, drc, mutants among them), failed: clocks (clock slew, above), open: ir ('tool:'); run I1: the same with clock slew at 70.98 ps; run H: SIGNOFF OPEN, open: ir, with its own drop check failing at 1.82% | `runs/top_seventh_pass.rst`, `runs/top_sixth_pass.rst` |
| Manufacturability rule check | no violation | trunk spacing (twice the minimum on the trunk layers) passes on both levels; lane build 5: 35 trunk segments off M4 and M5 beyond 1 um of a pin; top run J3: 30 off M6 and M7 (run I2: 40); padding and reserved tracks pass on both. Probe outside the flow, trunks routed first in groups: the rule passes on the probe's routed lane, and the top keeps one segment, at the `apb_pclk` port's M5 pin | `make check-rules-lane`, `make check-rules-top`, `runs/trunk_rounds.rst` |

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
  checker afresh on the final database, reads 0 markers on J3 and its
  rebuild; lvs and drc pass.
- The top's flow from synthesis to GDS, ECO and views (`flow/top/`), run to
  the end on each of runs C to J. The own drop check passes on runs I and J
  (1.32%). The top's clock slew: placement keeps each pass-through input
  stage's registers together, and run J reads 49.47 ps against 60 ps (run
  I2: 60.24 ps). Run J3's whole sign-off run in both modes is recorded: 27
  checks pass, among them slack, clocks' slew and skew, electrical,
  routing, lvs, drc, mutants, macros and grid; clocks failed only on the
  stale pending row, now removed.
- Own checks on run J3 and lane build 5 (`make own-checks`, 14 of 16
  pass, the same again in `make signoff` on commits bd2d48c, 26181dc, 508aece and 28ef92f): four-state simulations, scan shift through all 20 chains, SLVT
  shares, pin edges, floorplans (with the stack RAM pairs' places and
  orientations), the top's drop, flat timing of both levels at every
  corner and mode (setup +1.0 ps, hold +2.1 ps), cross-lane skew, and the
  trunk spacing rule on both levels. `make own-checks-bad` ran whole on
  run I2's databases: each of its 31 entries refused its bad input.

Open:

- The top is not signed off: SIGNOFF OPEN, with ir on its 'tool:' row
  (below). The routed ECO's last `detailed_route` still lists two markers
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
  I and J3 with signoff 1.6d, tried again on I2 and on J3's rebuild this
  pass), a 'tool:' row; the flow's analysis with the current spread stands
  in (`make check-ir-top`) and passes at 1.32% on runs I and J3.
- The clock trunks' layers: 35 segments of the lane's on M2 and M3 and 30
  of the top's (run J3 and its rebuilds; 40 on run I2) below the trunk
  layers lie farther than 1 um from a pin of their net. Four attempts,
  each a probe outside the flow, missed: obstructions on the segments'
  footprints (the jogs moved to the next track), the lane's trunks routed
  first and alone (29 segments left), the layers held to M4 and M5 (no
  path to the pins), and obstruction windows round the segments with the
  nets in them routed again (`runs/trunk_layers.rst`,
  `runs/top_seventh_pass.rst`). A fifth, also a probe
  (`scripts/probes/trunk_rounds.py`, `runs/trunk_rounds.rst`), routes the
  trunks first, in groups whose pins' holes do not meet, with the layers
  below the trunk layers blocked outside the holes, and then every other
  net around them. The lane's trunk rule passes on its routed database
  (0 router markers), and the top keeps one segment, at the `apb_pclk`
  port, whose pin is on M5. Taken through the lane's later stages in a
  scratch build, the probe lane read SIGNOFF FAIL: setup -2.2 ps on two
  endpoints and three M2 end-of-line markers between two other nets. It
  is not in the flow: that needs a stage between global and detailed
  routing at both levels with timing repair after it, the `apb_pclk` port
  moved to a trunk layer, and both levels rebuilt and signed again.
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
