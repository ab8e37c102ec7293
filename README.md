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

![The routed top (rebuild of commit a783879, drawn by flow/common/picture.py from its final DEF): four lanes in a row, the channels, and the spine with its two pairs of stack RAMs at the ends](runs/senna_re_route_a783879.png)

**Status: the top's RTL change for the APB reset (commit a783879, an APB
reset alone no longer copies the counters) is laid out. The top was rebuilt
from synthesis; the lane, whose RTL did not change, reads SIGNOFF PASS and
the top SIGNOFF OPEN, with only sign-off's drop check open on its 'tool:'
row, and the own checks pass 17 of 17.** Figures below come from that
rebuild (`runs/apb_reset_snapshot.rst`, excerpt in
`runs/rebuild_a783879.txt`): the top built with the stages' own make
targets on commit a783879, the lane as built on commit 5201317, the lane's
sign-off run on commit a783879, and the top's sign-off run and the own
checks on commit d5e74e5, whose only change is the bench. Rows that name an
earlier run say so. The lane gives **SIGNOFF PASS**, 28 passed, setup +11.1
ps and hold +7.4 ps. The top gives **SIGNOFF OPEN**, 29 passed, with setup
+4.3 ps, hold +6.1 ps, clock slew 48.57 ps, port skew 33.1 ps, routing (0
router markers), lvs, drc, gatesim and mutants among them; open: ir, where
sign-off feeds each lane's whole current into one node of the grid (9.26%
and 9.90%) and the project's own drop check, which spreads it over the
lane's via stacks, passes at 1.32%. The top's clock trunk rule passes on
this layout. `make signoff` last ran on commit 4067b35 (layout of the
rebuild of 2f89e79, `runs/make_signoff_4067b35.txt`), not on this one.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
"rebuild of a783879" is the top's rebuild after the APB reset repair
(`runs/apb_reset_snapshot.rst`), with the lane as on the rebuild of 4be18fc.
"rebuild of 2f89e79" is the top's rebuild after the stale flag
(`runs/counter_stale.rst`), with the lane as on the rebuild of 4be18fc.
"rebuild of 4be18fc" is the rebuild after the RTL change for five defects
(`runs/rtl_defects.rst`): both levels from synthesis on commit 5201317, then
the top's final stage again on commit 4be18fc. "rebuild of c724195" is the
rebuild of both levels on commit c724195 (`runs/trunk_route.rst`). Lane
figures marked "build 5" come from `runs/lane_rebuild.rst`. Top figures
marked "run J3" come from `runs/top_seventh_pass.rst`, "run I2" from
`runs/top_sixth_pass.rst`. Earlier runs are in `runs/runs.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | rebuild of a783879 (the lane of the rebuild of 4be18fc): met, setup +11.1 ps, hold +7.4 ps (sign-off, both modes; the same layout as the rebuild of c724195); build 5: setup +4.9 ps, hold +8.5 ps | `runs/apb_reset_snapshot.rst`, `runs/rtl_defects.rst`, `runs/lane_rebuild.rst` |
| Core clock, top | 943 ps | rebuild of a783879: sign-off met at every corner in both modes (setup +4.3 ps at `stall_cycles[30]`, hold +6.1 ps); flat timing of both levels met at every corner and mode (setup +4.3 ps and hold +3.5 ps at SS) after two routed ECO passes on the flat timing (before them: hold -13.4 ps in flat timing); the swap ECO started from -32.8 ps; rebuild of 2f89e79: setup +0.8 ps, hold +3.1 ps | `runs/apb_reset_snapshot.rst`, `runs/counter_stale.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (runs C to J) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | rebuild of a783879: 0.20% of the routed lane's cells, 0.40% of the top's; rebuild of 2f89e79 0.20% and 0.25% | `make check-vt-lane`, `make check-vt-top` |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | rebuild of a783879: lane 0.31% (sign-off); top: sign-off puts each lane's current into one node and reads 9.26% and 9.90% there (a 'tool:' row, tried again with signoff 1.6d on this rebuild, as on every run since C); the flow's analysis with each lane's current spread over its via stacks reads 1.32% (pass) | `runs/apb_reset_snapshot.rst`, `runs/top_sixth_pass.rst` |
| Cross-lane skew | 100 ps | rebuild of a783879: 40.6 ps at SS, 34.0 TT, 30.9 FF (flat timing); rebuild of 2f89e79: 39.0 ps at SS | `runs/apb_reset_snapshot.rst` |
| Port skew | 5% of the period (47.2 ps) | rebuild of a783879: 33.1 ps at SS (sign-off, pass); passes on runs D to J and every rebuild (rebuild of 2f89e79: 24.1 ps; run C: 52.2 ps) | `runs/apb_reset_snapshot.rst`, `runs/top_sixth_pass.rst` |
| Slew | 320 ps | rebuild of a783879: no pin over (sign-off's electrical check passes) | `runs/apb_reset_snapshot.rst` |
| Clock slew | 60 ps at TT | rebuild of a783879: 48.57 ps at `recon_out_data[176]` (sign-off, pass); rebuild of 2f89e79: 47.37 ps; rebuild of 4be18fc: 50.93 ps; run I2: 60.24 ps (fails) | `runs/apb_reset_snapshot.rst`, `runs/counter_stale.rst` |
| Lane sign-off | SIGNOFF PASS | rebuild of a783879: **SIGNOFF PASS**, both modes, 28 passed; the rebuilds of 2f89e79, 4be18fc and c724195, build 5 and its rebuilds by `make signoff`: SIGNOFF PASS | `runs/apb_reset_snapshot.rst`, `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | not yet: rebuild of a783879, both modes: **SIGNOFF OPEN**, 29 passed (slack, clocks, electrical, routing with 0 router markers, lvs, drc, gatesim, mutants, record among them), open: ir ('tool:'); the record check passes, with 212 excepted endpoints as recorded before | `runs/apb_reset_snapshot.rst`, `runs/rebuild_a783879.txt` |
| Manufacturability rule check | no violation | rebuilds of a783879 and 2f89e79: both levels pass (the top's 128 trunk nets on M6 and M7, the lane's 136 on M4 and M5, trunk spacing, padding, the reserved M7 tracks); the hand-off LEF keeps every reserved M7 track free (`make check-lef-top`); rebuild of 4be18fc: top 2 segments of `clknet_4_6__leaf_clk_regs`, left by that run's routed ECO; rebuild of c724195: top 3 segments of `apb_pclk` | `make check-rules-lane`, `make check-rules-top`, `runs/apb_reset_snapshot.rst` |

## RTL freeze

RTL freeze was declared at commit c3630b8. Commit 31d63b1 changes the top's
RTL for five defects found against the requirements and the specification,
each shown by a failing test: a first beat behind two SELECTs rated from the
wrong snapshot, a COMMIT passing an INIT or COPY, a SELECT released by an APB
reset, a counter read that could tear across a core reset, and (in the view
script, commit 5201317) a hand-off LEF that closed the reserved M7 tracks
(`runs/rtl_defects.rst`). Commits 2fa9c60 and 2f89e79 change the top's RTL
again for two defects of that counter repair, each shown by a failing
sweep in `test=counter_reset`: a second core reset soon after a first was
not seen by the APB side, and a snapshot requested right after a core
reset was hidden (`runs/counter_stale.rst`). Commit a783879 changes it
once more, shown by the failing case `snapshot_reset`: an APB reset alone
copied the counters again after an odd number of snapshots
(`runs/apb_reset_snapshot.rst`). The lane's RTL is unchanged. The outlines are those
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
  commit 31d63b1 for four defects of the top, at commits 2fa9c60 and
  2f89e79 for two defects of its counter repair and at commit a783879 for
  the APB reset's extra copy, and the self-checking top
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
- The two defects of the counter repair (`runs/counter_stale.rst`): the
  core now keeps a stale flag, set by its reset and cleared by a copy made
  out of reset, which crosses to the APB side through a synchronizer in
  place of the reset notice. Two sweeps in `test=counter_reset` (252
  placements of a write across two resets, 140 of a write right after one)
  fail on the RTL before (18 and 13 placements) and pass after; the held
  checker also watches the APB side's cleared flag and fails on a copy of
  the RTL whose reads do not wait for it. The specification and the
  interface description state the counter rule after `rst_n` once.
- The APB reset's extra copy (`runs/apb_reset_snapshot.rst`): the core
  now follows the snapshot request without a copy while the APB side is in
  reset, and the APB side clears the request only from its reset's second
  cycle, so `apb_presetn` keeps the last snapshot however many were taken
  before it. The case `snapshot_reset` (at the end of `test=apb_reset`)
  takes one to three snapshots before an APB reset, alone and after a core
  reset, and fails on the RTL before (20 errors, with one and three
  snapshots) and passes after. The specification and the interface
  description state once what either reset does to the last snapshot and
  to one in progress, and that `apb_presetn` lasts at least two cycles.
- Constraints for the functional and scan shift modes (`constraints/`).
- Detailed routing of both levels routes the clock trunks first, in
  groups, with the layers below the trunk layers blocked outside holes
  round the group's pins, and then every other net around them
  (`flow/common/trunk_route.py`, commit c724195). On the rebuilds of
  c724195 and 4be18fc the lane meets the clock trunk layer rule (136 nets,
  no segment off M4 and M5 beyond 1 um of a pin) and reads SIGNOFF PASS;
  on the rebuild of 4be18fc 128 of the top's 129 trunk nets meet it, and
  on the rebuilds of 2f89e79 and a783879 all 128 do.
- The top's routed ECO gives a delay cell to every register that misses
  hold in the flat timing of both levels, in two passes
  (`flow/top/flat_hold.sh`, commits 105b2fb and 4be18fc): flat hold went
  from -16.0 ps at SS (206 registers) to +2.6 ps.
- The lane: its flow from synthesis to GDS, ECO and views (`flow/lane/`),
  and its whole sign-off run in both modes, SIGNOFF PASS (build 5).
- `make signoff` at commit 4067b35 on a clean clone whose empty build
  folder commit 3bca31d had filled (see Open): lane SIGNOFF PASS, top
  SIGNOFF OPEN (29 passed, only ir open), own checks 17 of 17, every step
  passing; its figures equal the rebuild of 2f89e79's.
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
- Own checks on the rebuild of a783879 (`make own-checks`, 17 of 17
  pass: flat timing setup +4.3 ps and hold +3.5 ps at SS, cross-lane skew
  40.6 ps, the top's drop 1.32%, the rule checks of both levels, the
  hand-off LEF's reserved tracks); on the rebuild of 2f89e79 also 17 of 17
  (flat setup +0.8 ps, hold +3.3 ps). On the rebuild of 4be18fc (16 of 17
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
  runs I and J3 and on the rebuilds of c724195, 2f89e79 and a783879.
- The clock trunk layer rule at the top passes on the rebuild of a783879's
  final database, and on the rebuild of 2f89e79 at every stage from the trunk route to the final database. The routed
  ECO does not hold the trunk nets, though, and on the rebuild of 4be18fc
  it left 2 segments of `clknet_4_6__leaf_clk_regs` below M6 (1.032 um on
  M4, 2.001 um on M3, between two leaf buffers' inputs), which its trunk
  route had not. Whether a later run's ECO keeps the rule is not
  guaranteed by the flow. Before the trunk route came into the flow, four
  attempts missed and a fifth (the probe that became the flow) left one
  top segment (`runs/trunk_layers.rst`, `runs/trunk_rounds.rst`).
- A new router session on a database routed by the trunk method stops
  with DRT-1231 at the SE pins of some scan flops; the flow unroutes the
  nets named and runs again (`flow/common/route_retry.sh`: the lane's
  last pass needed three tries, the top's two on the rebuild of c724195 and one on that of 4be18fc, its routed ECO one). The
  cause inside the router was not found.
- `make signoff` has not run from an empty build folder to its end in one
  go on this flow, nor at all on commit a783879 or later. A clean clone of commit 3bca31d built both levels from
  an empty folder (lane 3,214 s, top 7,531 s, the same DEFs as the rebuild
  of 2f89e79), and its sign-off steps were stopped as they began because
  that commit's bench fails sign-off's mutant check under sign-off's time
  unit. `make signoff` then ran again on the same folder at commit 4067b35,
  with both levels up to date: lane SIGNOFF PASS, top SIGNOFF OPEN (29
  passed, only ir open on its 'tool:' row), own checks 17 of 17, every
  step passing, in 3,766 s (`runs/make_signoff_4067b35.txt`).
  `runs/signoff.csv` holds build 5's and run J3's figures with the top's
  excepted endpoints recorded again (212, from 216, with the notice's
  synchronizer bit gone); the rebuild's other figures lie within its record
  check's tolerance.
- The top's mutant run leaves survivors 7, 13, 23 and 90 on the rebuild
  of a783879, and 7, 13, 17, 23 and 90 on the rebuilds of 4be18fc and
  2f89e79 (it passes). Survivor 17 makes the COPY
  arm of the second queue entry's command decode match opcode 0, so a COPY
  waiting there is judged malformed and passes the older entry. The last
  order of `command_order` (commit 001d844) now catches it: with sign-off's
  mutant netlist and that bench, `test=commands` fails with `REFUSED 1,
  expected 0`, and passes with no mutant on, and CI's mutant run of the
  top on that commit catches 27 of 30 (survivors 7, 13, 23 and 90), as
  does the top's sign-off run on the rebuild of a783879. Survivors 7, 13,
  23 and 90 are as before. A change that clears the snapshot request in
  the APB reset's first cycle passes every port-level bench check, since the
  simulation passes both synchronizer bits in the same cycle. The held
  checker of `make bench` catches it inside the design (nine errors on
  such a copy of the RTL), but sign-off's bench leaves that checker out.
- The top's swap ECO started from setup -58.2 ps on run A, -23.1 ps on the
  rebuild of c724195, -14.1 ps on the rebuild of 2f89e79 and -32.8 ps on
  that of a783879, so the miss before it varies from run to run; its cause
  on run A was not traced. The swap ECO stops once setup is met, and the
  top's setup margin on the rebuild of a783879 is +4.3 ps (sign-off and
  flat timing, at `stall_cycles[30]`; +0.8 ps on the rebuild of 2f89e79).
- On the rebuild of a783879 the lane's final stage ran again by date on
  the new checkout, and the lane's SPEF, rewritten with a new `*DATE`
  line, changed the content stamp of the top's final stage, so `make
  top-final-report` ran the top's final stage with both routed ECO passes
  a second time (36 minutes) on otherwise equal inputs. Commit 5136be4
  stamps the lane's final stage by content, so a new checkout no longer
  reruns it; on a build folder made before that commit, the first `make`
  runs the lane's final stage once more, and with it the top's. The routed ECO's passes leave a second unused lane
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
  probes; 3 hours 4 minutes on commit 28ef92f beside probes); on this flow
  its build steps alone took 2 hours 59 minutes (commit 3bca31d, beside
  the rebuild's sign-off runs and CI), so it stays outside CI.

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
