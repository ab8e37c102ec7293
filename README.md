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

![The routed top (run H of the fifth pass, commits 317d447 and c1a9f27, after its routed ECO, M2 to M5 drawn): four lanes in a row, the channels, and the spine with its two pairs of stack RAMs at the ends](runs/senna_re_route.png)

**Status: the lane is signed off; the top is not yet.** The lane built from
the RTL of commit c3630b8 and the flow of commit d78bf17 (build 5 of
`runs/lane_rebuild.rst`) gives **SIGNOFF PASS** in both modes, recorded in
`runs/signoff.csv`, and gave the same figures again when it was rebuilt
from a clean build folder on a new machine (`runs/top_fifth_pass.rst`).
RTL freeze is declared at commit c3630b8 (below). The top's fifth pass
(`runs/top_fifth_pass.rst`) keeps the spine's power-grid via stacks out of
a band beside each stack RAM's pin edge and adds a routed ECO for hold and
slew. Its run H (grid of commit 317d447, routed ECO of commit c1a9f27)
routes with no marker, and its whole sign-off run in both modes (its
figures recorded in `runs/signoff.csv`) gives **SIGNOFF OPEN** (28 passed; open: ir): every check passes but ir, which
stays open on its 'tool:' row (sign-off feeds each lane's whole current
into one node). The project's own drop check, which stands in for that
row, reads 1.82% on run H against the 1.5% share, in the band beside a RAM
pair's pin edge whose stacks went, so the top is not signed off.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Lane figures come from build 5 and its recorded sign-off run. Top figures
marked "run H" and "run F" come from `runs/top_fifth_pass.rst` (flows of
commits c1a9f27 and f5380cc; `runs/signoff.csv` holds run H's sign-off
figures, which replaced run F's), "run E" and "run D" from
`runs/top_fourth_pass.rst` (flows of commits 11f3acc and 9e989d0), "run C"
from `runs/top_third_pass.rst` (commit 7f7fc73).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | met: setup +4.9 ps, hold +8.5 ps (sign-off, both modes) | `runs/lane_rebuild.rst`, build 5 |
| Core clock, top | 943 ps | run H, sign-off: setup and hold met at every corner in both modes (setup +2.4 ps, hold +3.3 ps); flat timing of both levels on run H: setup +2.4 ps, hold +5.0 ps at SS and +4.4 ps at FF (run F: hold +0.7 ps at SS; run D: -1.6 ps) | `runs/top_fifth_pass.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (runs C to H) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | 0.10% of the routed lane's cells; 0.18% of the top's (run H) | `make check-vt-lane`, `make check-vt-top` |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (sign-off); top: sign-off puts each lane's current into one node and reads 9.26% and 9.90% there (a 'tool:' row, the same with signoff 1.6d and again on runs F and H); the flow's analysis with each lane's current spread over its via stacks reads 1.33% on run E (pass), 5.23% on run F and 1.82% on run H (fail: rows beside the RAM pairs without via stacks) | `runs/lane_rebuild.rst`, `runs/top_fifth_pass.rst` |
| Cross-lane skew | 100 ps | run H: 43.9 ps at SS, 37.4 TT, 33.9 FF (flat timing); run F: 48.9 ps at SS | `runs/top_fifth_pass.rst` |
| Port skew | 5% of the period (47.2 ps) | passes on runs D, E, F and H at every corner (run C: 52.2 ps) | `runs/top_fifth_pass.rst` |
| Slew | 320 ps | run H: no pin over (sign-off); run F: 29 pins up to 341.4 ps behind one spine buffer (its first routed ECO: 5 pins up to 415.4 ps) | `runs/top_fifth_pass.rst` |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, 27 checks, recorded | `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | not yet: run H, both modes, recorded: SIGNOFF OPEN, 28 checks pass, every one but ir (slack, electrical, routing with no marker, lvs, drc, macros, clocks among them); ir open ('tool:'), and the own drop check that stands in for it fails (1.82%); run F failed on slew | `runs/top_fifth_pass.rst` |
| Manufacturability rule check | no violation | lane build 5: 35 trunk segments off M4 and M5 beyond 1 um of a pin; top run H: 30 off M6 and M7; padding and reserved tracks pass on both (run F: 15 registers abutted by the routed ECO's delay cells, since mended) | `make check-rules-lane`, `make check-rules-top` |

## RTL freeze

RTL freeze is declared at commit c3630b8, whose RTL lane build 5 and the
top's runs C to H are built from. No run since has called for an RTL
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
  protocol models (`model/`, `tests/cases/`).
- RTL of both levels (`rtl/`), frozen at commit c3630b8, and the
  self-checking top testbench (`tb/`). `signoff run --only
  lock,design,bench,mutants,coverage` passes at both levels, with 100% of
  lines and branches, and runs in CI. `make prove` (in CI) proves the
  dispatcher's widened load enable.
- Constraints for the functional and scan shift modes (`constraints/`).
- The lane: its flow from synthesis to GDS, ECO and views (`flow/lane/`),
  and its whole sign-off run in both modes, SIGNOFF PASS (build 5).
- The top's flow from synthesis to GDS, ECO and views (`flow/top/`), run to
  the end seven times. Run H's whole sign-off run in both modes is
  recorded: every check but ir passes, among them slack, electrical,
  routing (no marker), lvs, drc, macros, clocks (port skew), placement,
  grid, power and parasitics. Run F's whole run failed on slew alone.
- Own checks on runs H and F and lane build 5 (`make own-checks`, 13 of 16
  pass on each):
  four-state simulations, scan shift through all 20 chains, SLVT shares,
  pin edges, floorplans (with the stack RAM pairs' places and
  orientations), flat timing of both levels at every corner and mode
  (run H: setup +2.4 ps, hold +4.4 ps) and cross-lane skew. `make own-checks-bad`
  shows each check refusing a bad input.

Open:

- The top's drop: sign-off feeds a lane's whole current into one node
  (9.26% and 9.90% there, the same on runs C, F and H and with signoff
  1.6d), so its ir row is a 'tool:' row; the flow's analysis with the
  current spread stands in (`make check-ir-top`) and fails on run H at
  1.82% (1.60% on VDD) against the 1.5% share, at the snapshot read
  registers beside the north pair's east pin edge, in the 7 um band whose
  via stacks went (run E, with every stack, read 1.33% but left 7 router
  markers there; run F, with the stacks gone all round the RAMs, 5.23%).
  A narrower band, or no cells in it, is the next step.
- The clock trunks: 35 segments of the lane's on M2 and M3 and 30 of the
  top's (run H) below M6 lie farther than 1 um from a pin of their net; no
  script checks that routed trunks keep their double spacing (the global
  router dropped it on `clknet_0_clk_regs` in runs D and E, GRT-0273).
- The routed ECO's load split for slew (commit 5282d7f) has run only up to
  its routing, on run F's database; run H had no pin to mend, so no run
  has routed it. The stage leaves the lane master that its global route
  used (`senna_lane_eco_grt`, no instance) in the final database;
  sign-off's macros and lvs checks pass with it on run H.
- 133 north ports over the north RAM pair have no port buffer after
  repair, with up to 140 um of wire (found by the review of DR-17).
- CI does not place the top, so the top's floorplan check (RAM pairs,
  channels) runs only in `make own-checks`.
- `make top-unit` (the top's transaction-level unit bench, outside CI) fails
  on three seeds, from faults in its transaction model that the
  specification contradicts.
- The Rumur message model lets commands that a slot's state refuses pass;
  only the RTL refuses them.
- The lane has about 38,700 cells against the estimate of 25,000. `SLOTS` is
  at 4, the smallest value that requirement 5 allows, so the count stands.
- `make signoff` has not been run end to end as one command. This pass
  rebuilt every level from a clean build folder on a new machine with its
  stages' own targets (lane, lane sign-off, top, top sign-off, own checks).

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
