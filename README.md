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

![The routed top (run C of the third pass, commit 7f7fc73, M2 to M5 drawn): four lanes in a row, the channels and the spine with its stack RAMs between lanes 1 and 2](runs/senna_re_route.png)

**Status: the lane is signed off; the top is not, but it now meets setup
and hold at sign-off.** The lane built from the RTL of commit c3630b8 and
the flow of commit d78bf17 (build 5 of `runs/lane_rebuild.rst`) gives
**SIGNOFF PASS** in both modes, recorded in `runs/signoff.csv`. The top was
built a third time (run C of `runs/top_third_pass.rst`, flow of commit
7f7fc73) around lane build 5, to GDS and views, and went through a whole
sign-off run in both modes: setup and hold pass at every corner, the
levels check passes, and 20 more checks pass; what fails is listed below
(router markers and shorts in the spine's middle, 11 slew pins, port skew
52.2 ps, the lane abstract's M5 obstruction, the top's record not yet
written, and drop as a 'tool:' row). RTL freeze is not declared: the top
still has to close.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Lane figures come from build 5 and its recorded sign-off run. Top figures
marked "run C" come from run C of `runs/top_third_pass.rst` (flow of commit
7f7fc73, around lane build 5, whole sign-off run in both modes); those marked
"second pass" from run B of `runs/top_second_pass.rst` (commit 8cde8dd,
around lane build 4) and "first pass" from the top of commit 0b77b00
(`runs/top_first_pass.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, lane | 943 ps | met: setup +4.9 ps, hold +8.5 ps (sign-off, both modes) | `runs/lane_rebuild.rst`, build 5 |
| Core clock, top | 943 ps | **run C, sign-off: setup and hold met at every corner in both modes**; flat timing of both levels: setup met (+4.2 ps at SS), hold -9.9 ps at FF on a lane output into `u_core_regs.running_sample[4]`; second pass: setup -32.1 ps, hold -44.2 ps | `runs/top_third_pass.rst` |
| Context-coded bins per cycle | at least 3.5 | 3.647 (RTL bench), 3.669 (cycle model) | `test=workload` |
| Pass-through latency | exactly 2 cycles | 2 in every bench run | bench |
| Outline | 2:1 | die 439.02 x 219.51 um, lane 92.88 x 196.56 um (from the synthesized cells of commit c3630b8; the first pass had 437.4 x 218.7 and 92.448) | `runs/top_second_pass.rst` |
| Channels between lanes | at most 12 um | 11.448 um (run C) | `make check-floorplan-top` |
| Lane utilization | 52% | 55.1% of the core outside the macros after routing (52% sets the outline) | `runs/lane_rebuild.rst` |
| SLVT share | at most 25% | 0.10% of the routed lane's cells; 0.30% of the top's (run C) | `make check-vt-lane`, `make check-vt-top` |
| Lane instances | about 25,000 | 38,738 routed cells with 6,053 flops at `SLOTS` = 4, the smallest value allowed | `runs/lane_rebuild.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.31% (sign-off); top: sign-off reads 9.26% (VDD) and 9.90% (VSS) on run C at the one node where it puts each lane's current (a 'tool:' row); the flow's analysis with each lane's current spread over its via stacks (`make check-ir-top`) reads **1.44% on run C's routed top, which passes** (second pass 1.33%, first pass 1.98%) | `runs/lane_rebuild.rst`, `runs/top_third_pass.rst` |
| Cross-lane skew | 100 ps | run C: 48.1 ps at SS, 41.5 TT, 37.7 FF (flat timing); second pass 47.1, 43.9, 42.4 | `runs/top_third_pass.rst` |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, both modes, 27 checks, recorded | `runs/lane_rebuild.rst` |
| Top sign-off | SIGNOFF PASS | run C, whole run in both modes: 20 checks pass (lock, size, design, structure, parasitics, corners, equiv, grid, placement, crossings, exceptions, constrained, sdc, bench, coverage, power, rtl, gatesim, mutants, goals) and setup, hold and levels pass as well; fail: routing (322 router markers and 76 shorts in the spine's middle), drc (the same places), lvs (45 shorts: those, and one through the M5 window at lane 3's clock pin), macros (the lane abstract's M5 obstruction), record (not yet recorded); open: clocks (port skew 52.2 ps against 47.2), electrical (11 slew pins), ir ('tool:') | `runs/top_third_pass.rst` |
| Manufacturability rule check | no violation | lane build 5: padding and reserved tracks pass, 35 trunk segments off M4 and M5 beyond 1 um of a pin; top run C: padding and reserved M7 tracks pass, 58 trunk segments off M6 and M7 beyond 1 um of a pin (second pass 108) | `make check-rules-lane`, `make check-rules-top` |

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
- The top's flow from synthesis to GDS, ECO and views (`flow/top/`), run to
  the end three times; the third (run C, `runs/top_third_pass.rst`, around
  lane build 5) meets setup and hold at sign-off in both modes, with the
  structure and crossings entries in the top's sign-off file, and went
  through a whole sign-off run (drc, lvs, gatesim, equiv and rtl included).
- Own checks (`make own-checks`) on run C's routed top and lane build 5:
  the four-state simulations, the scan shift through all 20 chains, the
  SLVT shares, pin edges, floorplan, cross-lane skew (48.1 ps) and the
  top's drop with the lanes' current spread (`make check-ir-top`, 1.44%)
  pass; the rule checks fail on trunk segments and flat timing fails
  (below).

Open:

- The top's routing: run C's router left 322 markers after four rounds
  (9,283, 2,440, 1,612, 322; run B left 3,345), in the spine's middle
  beside the stack memories' pins, mostly on M6; sign-off's routing, drc
  and lvs checks fail there (76 shorts in routing, 45 in lvs). Taking the
  199 nets of the markers out and routing them again was tried on a copy and
  stopped at 1,519 markers in its first round.
- The lane's M5 obstruction: the top reads the lane's abstract less it, so
  that the global router keeps M6 whole over the lanes (overflow 111 in all,
  from 3,169 on M6), and blocks M5 itself with a window at each lane's clock
  pin. One signal jogged through lane 3's window into the lane's own M5
  wiring (an lvs short), and sign-off's macros check finds the layout's LEF
  differs from the lane's view. The next run puts the obstruction back on
  the lane before detailed routing, or keeps the window to the pin.
- Port skew 52.2 ps against 47.2 ps: the dispatcher's load registers behind
  their clock gates sit 52 ps before the registers' mean, while the
  pass-through's input registers sit 20 to 38 ps after it.
- 11 pins over the slew limit: registers of the dispatcher fed by a BUFx4
  port buffer at the north edge over 100 to 125 um; a flavour swap cannot
  mend them.
- Flat timing of run C (both levels, every corner): setup met, hold -9.9 ps
  at FF on a lane output into `u_core_regs.running_sample[4]` (sign-off,
  which times the lanes by their Liberty views, meets hold). The 44 drivers
  without parasitics of the first flat run drive nothing (28 unread
  `apb_pwdata` ports, 16 unused snapshot-memory output bits in the lanes);
  the check now leaves such drivers out and still refuses a SPEF that lacks
  a loaded net's parasitics.
- The top's drop: sign-off feeds a lane's whole current into one node
  (9.26% and 9.90% there on run C), which is how the tool treats a hardened
  block, so its ir row is a 'tool:' row; the flow's analysis with the
  current spread stands in (`make check-ir-top`, 1.44%).
- The clock trunks: 35 segments of the lane's on M2 and M3 and 58 of the
  top's below M6 lie farther than 1 um from a pin of their net.
- The top's figures are not yet recorded in `runs/signoff.csv`.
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
  top to close.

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
