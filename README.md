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

![The routed top (run E of the fourth pass, commit 11f3acc, M2 to M5 drawn): four lanes in a row, the channels, and the spine with its two pairs of stack RAMs at the ends](runs/senna_re_route.png)

**Status: the lane is signed off; the top is not yet.** The lane built from
the RTL of commit c3630b8 and the flow of commit d78bf17 (build 5 of
`runs/lane_rebuild.rst`) gives **SIGNOFF PASS** in both modes, recorded in
`runs/signoff.csv`. RTL freeze is declared at commit c3630b8 (below). The
top was built twice more this pass (`runs/top_fourth_pass.rst`). Run D
(flow of commit 9e989d0) fixed port skew, slew, the lane's M5 obstruction
and most of the flat hold miss, but left 194 router markers over the single
column of stack RAMs in the spine's middle. Run E (flow of commit 11f3acc)
moves the RAMs to two pairs at the spine's ends: global routing has no
overflow, the router leaves 7 markers (2 shorts), and port skew, slew,
macros and placement pass at sign-off. Run E's first final database missed
hold by 3.5 ps at FF and had a delay buffer and its net of one name, which
sign-off's Verilog reader refused; a routed hold ECO and a renaming step
were added, and run E's final database is being made again with them.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Lane figures come from build 5 and its recorded sign-off run. Top figures
marked "run E" and "run D" come from `runs/top_fourth_pass.rst` (flows of
commits 11f3acc and 9e989d0, around lane build 5), "run C" from
`runs/top_third_pass.rst` (commit 7f7fc73).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | met: setup +4.9 ps, hold +8.5 ps (sign-off, both modes) | `runs/lane_rebuild.rst`, build 5 |
| Core clock, top | 943 ps | run D, sign-off: setup and hold met at every corner in both modes; flat timing of both levels: setup met, hold -1.6 ps at SS on a pass-through input register (run C -5.1 ps; -9.9 ps at FF, now +3.2 ps). Run E, sign-off before the routed hold ECO: setup met, hold -3.5 ps at FF on 9 pass-through input registers | `runs/top_fourth_pass.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (runs C, D, E) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | 0.10% of the routed lane's cells; 0.30% of the top's (run C) | `make check-vt-lane`, `make check-vt-top` |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (sign-off); top: sign-off puts each lane's current into one node and reads 9.26% and 9.90% there (a 'tool:' row, the same with signoff 1.6d); the flow's analysis with each lane's current spread over its via stacks reads 1.43% on run D and 1.33% on run E, which pass | `runs/lane_rebuild.rst`, `runs/top_fourth_pass.rst` |
| Cross-lane skew | 100 ps | run D: 48.7 ps at SS, 41.8 TT, 37.9 FF (flat timing) | `runs/top_fourth_pass.rst` |
| Port skew | 5% of the period (47.2 ps) | passes on runs D and E at every corner (run C: 52.2 ps) | `runs/top_fourth_pass.rst` |
| Slew | 320 ps | run E: no pin over; run D: 2 pins at 321.8 ps (run C: 11, 398 ps) | `runs/top_fourth_pass.rst` |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, 27 checks, recorded | `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | not yet: run E's router leaves 7 markers (2 shorts); run E's rebuilt final database has not been through sign-off | `runs/top_fourth_pass.rst` |
| Manufacturability rule check | no violation | lane build 5: 35 trunk segments off M4 and M5 beyond 1 um of a pin; top run C: 58 off M6 and M7; padding and reserved tracks pass on both | `make check-rules-lane`, `make check-rules-top` |

## RTL freeze

RTL freeze is declared at commit c3630b8, whose RTL lane build 5 and the
top's runs C, D and E are built from. No run since has called for an RTL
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
  the end five times. In run D's sign-off run (stopped after 26 checks)
  slack, macros and 17 more checks passed, and port skew passed at every
  corner; run E passes port skew, slew, macros and placement and routes to
  7 markers.
- Own checks on run C's routed top and lane build 5 (`make own-checks`):
  four-state simulations, scan shift through all 20 chains, SLVT shares,
  pin edges, floorplan, cross-lane skew and the top's spread drop pass; the
  top's floorplan check now also holds the stack RAM pairs' places and
  orientations, and refuses a flipped RAM.

Open:

- The top's routing: run E's 7 markers (2 shorts) lie beside the stack RAM
  pairs, six at the M3 landing of the spine straps' M2-to-M5 via stacks; the
  last two routing rounds did not reduce them. The next floorplan leaves
  those stacks out near a RAM's pin edge.
- Run E's final database is being made again with the routed hold ECO and
  the renaming step; it has not been through sign-off, so hold at FF, the
  Verilog-reading checks (rtl, structure, crossings, equiv, power, ir) and
  parasitics are open on run E until it has. Run D passed all of them but
  ir.
- Flat timing: run D missed hold by 1.6 ps at SS on
  `u_passthrough.g_stage[3].words[24]`; not yet run on run E.
- The top's drop: sign-off feeds a lane's whole current into one node
  (9.26% and 9.90% there on run C, unchanged with signoff 1.6d), so its ir
  row is a 'tool:' row; the flow's analysis with the current spread stands
  in (`make check-ir-top`, 1.33% on run E).
- The clock trunks: 35 segments of the lane's on M2 and M3 and 58 of the
  top's (run C) below M6 lie farther than 1 um from a pin of their net; no
  script checks that routed trunks keep their double spacing (the global
  router dropped it on `clknet_0_clk_regs` in runs D and E, GRT-0273).
- 133 north ports over the north RAM pair have no port buffer after
  repair, with up to 140 um of wire (found by the review of DR-17).
- CI does not place the top, so the top's floorplan check (RAM pairs,
  channels) runs only in `make own-checks`.
- The top's figures are not yet recorded in `runs/signoff.csv`.
- `make top-unit` (the top's transaction-level unit bench, outside CI) fails
  on three seeds, from faults in its transaction model that the
  specification contradicts.
- The Rumur message model lets commands that a slot's state refuses pass;
  only the RTL refuses them.
- The lane has about 38,700 cells against the estimate of 25,000. `SLOTS` is
  at 4, the smallest value that requirement 5 allows, so the count stands.
- `make signoff` (every level from a clean checkout) has not been run end
  to end; its stages have each been run on their own.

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
