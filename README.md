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

**Status: not signed off.** The RTL, the testbench, the constraints and the
flow through placement exist for both levels, and the lane's clock tree runs.
Routing, GDS, views and the full sign-off runs are the next work.

## Targets and results

Figures come from the commit that carries this README, from the runs named in
the last column (records in `runs/`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV | 943 ps | lane placed -5.0 ps, top placed -0.7 ps (ideal clocks) | `runs/runs.rst` |
| Lane after the clock tree | 943 ps | +0.4 ps setup, hold repaired | `runs/lane_cts_first.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | 436.32 x 218.16 um at placement | `runs/top_place.rst` |
| Channels between lanes | at most 12 um | 11.394 um | `runs/top_place.rst` |
| Lane utilization | 52% | 51.6% after placement | `runs/lane_outline.rst` |
| SLVT share | at most 25% | 0.17% lane, 0.15% top with lanes | `make check-vt` |
| Lane instances | about 25,000 | about 35,900 cells with 5,903 flops at `SLOTS` = 4, the smallest value allowed | `make lane` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.33% at placement; top 2.0% worst at a cell, open | `runs/top_place.rst` |
| Cross-lane skew | 100 ps | open (no top clock tree yet) | |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels; coverage passes; the rest is not run | `make test` |

## What is closed and what is open

Closed:

- Specification, interface description, integration notes, verification
  notes and the design review table (`doc/`).
- Bit-exact reference model, cycle model, directed cases and two Rumur
  protocol models (`model/`, `tests/cases/`).
- RTL of both levels (`rtl/`) and the self-checking top testbench (`tb/`).
  `signoff run --only lock,design,bench,mutants` passes at both levels, and
  coverage passes at both levels.
- Constraints for the functional and scan shift modes (`constraints/`).
- Synthesis, floorplan, power grid and placement of both levels (`flow/`),
  held to the floorplan by `scripts/check_floorplan.tcl`, with the own checks
  for pin edges, the SLVT share, a four-state simulation after reset and the
  scan shift through every chain (`scripts/`).

Open:

- The lane's routing: global routing now passes, and detailed routing has
  not yet finished a run.
- The scan stitching leaves the old tie net named ``scan_out[0]`` on the
  RAMs' constant inputs and the lane's constant slot bit, so a netlist
  written from the database drives ``scan_out[0]`` twice. The stitching must
  rename that net before the final netlist is written.
- The own checks in `scripts/` are not yet part of `make test`.
- The top's clock tree, routing and drop: the top's drop at placement is over
  its 1.5% share, with each lane taken at an estimated 40 mW.
- GDS, LEF and Liberty views of both levels, and every later sign-off check.
  There is no `signoff/pending` list yet, because no whole sign-off run has
  been made.
- The lane has about 35,900 cells against the estimate of 25,000. `SLOTS` is
  at 4, the smallest value that requirement 5 allows, so the count stands.

## Using the repository

The tools are the machine's: `signoff` (the project's sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and, for `make model` only, Rumur.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make bench` | every testbench run, with a summary in `build/bench/` |
| `make lane` | the lane from synthesis through placement, with reports and picture |
| `make top-place` | the top through placement |
| `make own-checks` | the project's own checks on whatever databases exist |
| `make cases` | regenerates and verifies the directed cases |
| `make cycle-model` | the workload's cycle model |
| `make model` | the Rumur protocol models (outside CI) |

`build/` holds every result and may be a link to a cache folder.
