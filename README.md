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

![The placed top: four lanes in a row, the spine with its stack RAMs between lanes 1 and 2](runs/senna_re_place.png)

**Status: not signed off.** The lane has been through every stage to GDS,
its timing views and a whole sign-off run, which fails on setup timing, slew,
8 routing markers with one short, and the RTL comparison (listed with their
figures in `signoff/pending`). The top has its clock tree and a global route, and
its detailed routing is open. RTL freeze is not declared: the lane's timing calls for the
RTL change described below, and the lane must be rebuilt from it.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The lane figures come from its layout at commit a20a132 (route stage) and the
sign-off run at commit 012ec7f, whose lane RTL is that of commit 89d7656.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | routed lane -88.3 ps setup (33 endpoints), hold +5.7 ps; shift mode met | `runs/lane_signoff_first.rst` |
| Core clock, top | 943 ps | after the tree -29.2 ps, at global route -170.3 ps (the dispatcher's 512-bit load data enable); not routed | `runs/top_route.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | 436.32 x 218.16 um at placement | `runs/top_place.rst` |
| Channels between lanes | at most 12 um | 11.394 um | `runs/top_place.rst` |
| Lane utilization | 52% | 51.6% after placement, 54.8% after routing | `runs/lane_signoff_first.rst` |
| SLVT share | at most 25% | 0.4% of the routed lane's cells | `make check-vt-lane` |
| Lane instances | about 25,000 | 37,921 synthesized cells, 38,062 routed with 5,903 flops at `SLOTS` = 4, the smallest value allowed | lane sign-off run |
| Static IR drop | 0.5% lane, 1.5% top | lane passes sign-off's `ir`; top at placement 1.70% VDD with the lane's measured 74.1 mW (flow's own analysis), open | `runs/top_power_grid.rst` |
| Cross-lane skew | 100 ps | 34.9 ps at global route, slow corner (flow estimate, not flat timing) | `runs/top_route.rst` |
| Lane sign-off | SIGNOFF PASS | FAIL: 21 checks pass; slack, electrical, routing, lvs, rtl and record fail | `runs/lane_signoff_first.rst` |
| Top sign-off | SIGNOFF PASS | not run; lock, design, bench, mutants and coverage pass in CI | `make test` |
| Manufacturability rule check, lane | no violation | padding and reserved tracks pass; 240 trunk segments below M4 | `make check-rules-lane` |

## What is closed and what is open

Closed:

- Specification, interface description, integration notes, verification
  notes and the design review table with both reviews (`doc/`).
- Bit-exact reference model, cycle model, directed cases and two Rumur
  protocol models (`model/`, `tests/cases/`).
- RTL of both levels (`rtl/`) and the self-checking top testbench (`tb/`),
  with the directed protocol steps of the second review. `signoff run --only
  lock,design,bench,mutants,coverage` passes at both levels, with 100% of
  lines and branches, and runs in CI.
- Constraints for the functional and scan shift modes (`constraints/`).
- The lane's flow from synthesis to GDS and views (`flow/lane/`), with
  global routing and detailed routing as stages of their own.
- Own checks (`make own-checks`): on the routed lane the four-state
  simulation, the scan shift through its four chains, the SLVT share, the
  pin edges and the floorplan check pass.

Open:

- Lane timing: setup misses by 88.3 ps on two registers that fan out over
  the whole lane (the readout address into the dirty-bit select, and the
  lane's one reset register). The RTL at the head of the branch splits the
  select over the spare cycle before the readout port and gives each unit its
  own reset register (bench, unit bench, mutants and coverage pass on it);
  the lane has not yet been rebuilt from it. 187 pins also break the slew
  limit, because repair at global route trusts the kit's wire estimates.
- Lane routing: 8 markers at the RAMs' pin edges and one short to VDD; three
  of them need a gap between the abutted level RAMs.
- The RTL comparison of sign-off (`rtl`) failed on the routed lane because
  synthesis named flops by a counter rather than by their bit, and folded
  table index registers into ROMs, so registers were paired wrongly; no
  counterexample exists. The synthesis script now names flops by their RTL
  bit and maps register arrays first, which passes the check on the
  synthesized lane; the routed lane predates it.
- The lane's clock trunks have short segments on M2 and M3 where the router
  reaches the tree buffers' pins, which the rule check counts.
- The top: global routing keeps 2,417 of overflow after two rounds, most of
  it on M6 over lanes 1 and 2, where every east-west net has only M6; the
  detailed route was stopped in its first round. Setup at global route is
  -170.3 ps on the dispatcher's load data registers, whose enable fans out to
  512 gates. Its GDS, views, drop with the lane's real power (1.70% against
  1.5%), flat timing and sign-off run are open.
- `make top-unit` (the top's transaction-level unit bench, outside CI) fails
  on three seeds, from faults in its transaction model that the
  specification contradicts.
- The lane has about 38,000 cells against the estimate of 25,000. `SLOTS` is
  at 4, the smallest value that requirement 5 allows, so the count stands.
- RTL freeze, with the outline figures in the specification, waits for a
  lane that closes timing.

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
