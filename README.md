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

![The routed top (run B of the second pass, commit 8cde8dd, M2 to M5 drawn): four lanes in a row, the channels and the spine with its stack RAMs between lanes 1 and 2](runs/senna_re_route.png)

**Status: the lane is signed off; the top is not.** The lane built from the
RTL of commit c3630b8 and the flow of commit d78bf17 (build 5 of
`runs/lane_rebuild.rst`) gives **SIGNOFF PASS** in both modes, recorded in
`runs/signoff.csv`. The top was built a second time with the flow changes of
`runs/top_second_pass.rst`, around the views of lane build 4 (ready first;
build 5 differs inside the lane only), through routing (four rounds, 3,345
markers left in the spine), GDS and views, its own checks and a sign-off run
of all but its functional, drc, lvs, gatesim, equiv and rtl checks: setup
-32.1 ps and hold -44.2 ps, with the causes named. RTL freeze is not
declared: the top still has to close.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Lane figures come from build 5 and its recorded sign-off run. Top figures
marked "first pass" come from the top of commit 0b77b00 around lane build 2
(`runs/top_first_pass.rst`); those marked "second pass" from run B of
`runs/top_second_pass.rst` (flow of commit 8cde8dd, around lane build 4).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | met: setup +4.9 ps, hold +8.5 ps (sign-off, both modes) | `runs/lane_rebuild.rst`, build 5 |
| Core clock, top | 943 ps | second pass, sign-off (part): setup -32.1 ps on 116 endpoints, hold -44.2 ps on 300 (the pass-through's input registers); first pass: -145.9 ps setup, -1.7 ps hold | `runs/top_second_pass.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8; the first pass had 437.4 x 218.7 and 92.448) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (second pass) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | 0.10% of the routed lane's cells | `make check-vt-lane`, build 5 |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (sign-off); top: sign-off reads 9.05% (VDD) and 9.90% (VSS) on the second pass at the one node where it puts each lane's current (a 'tool:' row); the flow's analysis with each lane's current spread over its via stacks (`make check-ir-top`) reads 1.98% on the first pass and **1.33% on the second pass's routed top, which passes** | `runs/lane_rebuild.rst`, `runs/top_second_pass.rst` |
| Cross-lane skew | 100 ps | second pass: 47.1 ps at SS, 43.9 TT, 42.4 FF (flat timing); first pass 76.0, 69.4, 65.2 | `runs/top_second_pass.rst` |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, 27 checks, recorded | `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | second pass, part run: 12 checks pass (placement, grid, size, design, parasitics, corners, power, macros, exceptions, constrained, sdc, lock); fail: structure and crossings (entries not yet written), routing (router markers), clocks (port skew 80.9 ps), levels; open: slack, electrical (49 slew pins), ir ('tool:'); drc, lvs, gatesim, equiv and rtl not run; lock, design, bench, mutants and coverage pass in CI | `runs/top_second_pass.rst` |
| Manufacturability rule check | no violation | lane build 5: padding and reserved tracks pass, 35 trunk segments off M4 and M5 beyond 1 um of a pin; top second pass: padding and reserved M7 tracks pass, 108 trunk segments off M6 and M7 beyond 1 um of a pin | `make check-rules-lane`, `make check-rules-top` |

## What is closed and what is open

Closed:

- Specification, interface description, integration notes, verification
  notes and the design review table with both reviews (`doc/`).
- Bit-exact reference model, cycle model, directed cases and two Rumur
  protocol models (`model/`, `tests/cases/`).
- RTL of both levels (`rtl/`) and the self-checking top testbench (`tb/`).
  `signoff run --only lock,design,bench,mutants,coverage` passes at both
  levels, with 100% of lines and branches, and runs in CI. `make prove` (in
  CI) proves the dispatcher's widened load enable.
- Constraints for the functional and scan shift modes (`constraints/`).
- The lane: its flow from synthesis to GDS, ECO and views (`flow/lane/`),
  and its whole sign-off run in both modes, SIGNOFF PASS (build 5). Its
  own checks pass but the trunk rule (below).
- The top's flow from synthesis to GDS and views (`flow/top/`), run to the
  end once (first pass) and a second time with the fixes that the first
  pass's reports called for (`runs/top_second_pass.rst`).
- Own checks (`make own-checks`): on the routed lane the four-state
  simulation, the scan shift through its four chains, the SLVT share, the
  pin edges and the floorplan check pass. On the first pass's routed top
  the SLVT share, pin edges, floorplan, four-state simulation, cross-lane
  skew and the scan shift through all 20 chains pass; the rule check fails
  on trunk segments. `make check-ir-top` (drop with the lanes' current
  spread, against 1.5%) is new and is seen to fail at four times the lane
  power.

Open:

- The top's detailed routing. Run B's router left 15,173, 6,048, 5,180,
  3,345 and 3,148 markers after its first five rounds (about 12 minutes a
  round after the second), so the count levels off; the route stage stops
  after four rounds. The markers lie in the spine, mostly on M6 and M5 beside
  the power via stacks at every spine M5 strap; fewer stacks there is the
  next step.
- The top's timing: setup -32.1 ps, hold -44.2 ps and port skew 80.9 ps on
  the pass-through's input stage. The buffers ahead of its clock gates
  (this round) fixed their enable's setup but clock the registers 80 ps
  late; they are to be taken back, with a faster enable path from
  `recon_in_valid`. Slew: 49 pins, mostly channel repeaters.
- The top's sign-off file lacks its [[crossing]] entries (180 crossings:
  synchronizers, the reset, cfg_value) and [[allow]] entries for a constant
  result bit and 28 unread APB write bits; drc, lvs, gatesim, equiv and rtl
  have not run at the top; levels needs the top rebuilt around lane build 5.
  Flat timing of the second pass fails: hold -63.8 ps at SS on the
  pass-through's inputs, build 4's own setup miss inside the lane (-28.4
  ps), and 44 drivers without parasitics in the top's SPEF, not yet looked
  into; the cross-lane skew passes (47.1 ps), and so do the scan shift
  through its 20 chains and the four-state simulation of its netlists.
- The top's drop: sign-off feeds a lane's whole current into one node
  (8.88% at that node on the first pass), which is how the tool treats a
  hardened block, so its ir row is a 'tool:' row; the flow's analysis with
  the current spread stands in (`make check-ir-top`).
- The lane's clock trunks: 35 segments on M2 and M3 farther than 1 um from
  a pin of their net (the rule check lets a drop to a buffer's M1 pin pass).
  The top's: 108 such segments on the second pass.
- The global router halves M6 over a lane: the lane abstract's full-area
  M5 obstruction makes it halve the layer above (a one-lane experiment read
  350,712 M6 resources with the abstract, 626,671 without the M5
  obstruction). Its overflow over lanes 1 and 2 is therefore its own count,
  and it drops the double-spacing rule on some top clock nets (GRT-0273); a
  top-level M5 blockage in place of the obstruction has not been tried.
- `make top-unit` (the top's transaction-level unit bench, outside CI) fails
  on three seeds, from faults in its transaction model that the
  specification contradicts.
- The Rumur message model lets commands that a slot's state refuses pass;
  only the RTL refuses them.
- The lane has about 38,700 cells against the estimate of 25,000. `SLOTS` is
  at 4, the smallest value that requirement 5 allows, so the count stands.
- `make signoff` (every level from a clean checkout) has not been run end to
  end; its stages have each been run on their own.
- RTL freeze, with the outline figures in the specification, waits for the
  top to close timing.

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
