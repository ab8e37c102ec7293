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

![The routed top (commit 0b77b00, M2 to M5 drawn): four lanes in a row, the channels and the spine with its stack RAMs between lanes 1 and 2](runs/senna_re_route.png)

**Status: not signed off.** The lane has been through every stage to GDS,
its timing views and whole sign-off runs in both modes. Its routing, DRC, LVS,
drop, slew and RTL comparison now pass; setup misses by 44.6 ps on 11
endpoints (listed in `signoff/pending`). The top has been through floorplan,
grid, placement, clock tree, global routing with repair and one round of
detailed routing (28,047 markers left), final database, GDS and views, own checks and a sign-off run of part of its checks; its whole sign-off run is open. RTL freeze is not declared: the lane and the top
still miss setup, and the paths named below call for RTL and flow changes.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The lane figures come from the lane built from the RTL and flow of commit
4036a78 (build 3 of `runs/lane_rebuild.rst`) and its recorded sign-off run
(`runs/signoff.csv`). The top figures come from the top of commit 0b77b00 (its GDS and views with the fixes of the next commit),
built around the lane of commit d7a8b21 (build 2), whose views were ready
first; its lane RTL differs from the head only inside the lane.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | -44.6 ps setup on 11 endpoints (sign-off), hold +2.3 ps; shift mode met | `runs/lane_rebuild.rst` |
| Core clock, top | 943 ps | sign-off (part): setup -145.9 ps at SS on 440 endpoints, hold -1.7 ps at FF; flat timing: setup -154.2 ps, hold -8.1 ps at FF | `runs/top_first_pass.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 437.4 x 218.7 um, lane 92.448 x 196.56 um | `runs/top_first_pass.rst` |
| Channels between lanes | at most 12 um | 11.394 um | `runs/top_first_pass.rst` |
| Lane utilization | 52% | 55.4% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | 0.2% of the routed lane's cells | lane final report |
| Lane instances | about 25,000 | 38,776 routed cells with 5,975 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.315% (sign-off `ir` passes); top 8.88% VDD, 10.38% VSS at a point inside lane 0 (sign-off, routed top) | `runs/lane_rebuild.rst`, `runs/top_first_pass.rst` |
| Cross-lane skew | 100 ps | 76.0 ps at SS, 69.4 TT, 65.2 FF (flat timing of the routed top) | `runs/top_first_pass.rst` |
| Lane sign-off | SIGNOFF PASS | FAIL: 25 checks pass; slack open (-44.6 ps); electrical failed only on a pending row with nothing left under it, since removed | `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | part run: FAIL on slack, electrical (193 pins over the slew limit) and ir; placement, grid, parasitics, corners, power and clocks pass; whole run not yet made; lock, design, bench, mutants and coverage pass in CI | `runs/top_first_pass.rst` |
| Manufacturability rule check | no violation | lane: padding and reserved tracks pass, 36 trunk segments off M4 and M5 beyond 1 um of a pin; top: padding and reserved M7 tracks pass, 66 trunk segments off M6 and M7 beyond 1 um of a pin | `make check-rules-lane`, `make check-rules-top` |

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
- The lane's flow from synthesis to GDS and views (`flow/lane/`). The lane
  routes with no marker, and sign-off's routing, DRC, LVS, drop, slew, RTL
  comparison, equivalence, gate simulation and mutants pass on it.
- The top's flow from synthesis to GDS and views (`flow/top/`), run once to
  the end with one round of detailed routing (`runs/top_first_pass.rst`).
- Own checks (`make own-checks`): on the routed lane the four-state
  simulation, the scan shift through its four chains, the SLVT share, the
  pin edges and the floorplan check pass. On the routed top the SLVT share, pin edges, floorplan, four-state simulation and cross-lane skew pass; the rule check fails on trunk segments; the scan shift through the top's chains has not run.

Open:

- Lane timing: 11 endpoints miss by up to 44.6 ps. Each slot's copy of the
  read context still reaches its 256 dirty bits through five buffer stages,
  and the register after the pick is clocked 45 ps before the copy. Two RTL
  changes of this round (a copy of the read context for each slot, four
  copies of each walker's start flop, and a registered one-hot readout
  slot) took the lane from -118.2 ps at global route and -113.2 ps at
  sign-off to -44.6 ps.
- The lane's clock trunks: 36 segments on M2 and M3 farther than 1 um from
  a pin of their net (the rule check lets a drop to a buffer's M1 pin pass).
- The top: setup misses at global route on the pass-through's input stage
  (hold repair put weak delay cells at its input ports, ahead of the
  channel's wire, and its clock gates are clocked about 110 ps before the
  registers), on the dispatcher's slot table and on the stack memories'
  input registers. Detailed routing left 15,036 markers after two rounds,
  which took an hour; the route stage now runs one round (28,047 markers)
  so that the final stages can run, and the routing itself is open. Slew is
  over its limit on 193 pins, mostly channel repeaters. Sign-off reads 8.88%
  of drop at a point inside lane 0, where it puts the lane's current; how it
  spreads a hardened block's current has not been looked into. The whole
  sign-off run and the scan shift through the top's chains are open.
- The global router gives M6 over a lane half the capacity that it gives
  M6 in the spine, although the lane's abstract has nothing on M6; its
  overflow over lanes 1 and 2 is therefore its own count.
- Global routing drops the double-spacing rule on some top clock nets to
  ease congestion (GRT-0273); the rule check tests trunk layers, not their
  spacing.
- `make top-unit` (the top's transaction-level unit bench, outside CI) fails
  on three seeds, from faults in its transaction model that the
  specification contradicts.
- The Rumur message model lets commands that a slot's state refuses pass;
  only the RTL refuses them.
- The lane has about 38,800 cells against the estimate of 25,000. `SLOTS` is
  at 4, the smallest value that requirement 5 allows, so the count stands.
- `make signoff` (every level from a clean checkout) has not been run end to
  end; its stages have each been run on their own.
- RTL freeze, with the outline figures in the specification, waits for both
  levels to close timing.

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
