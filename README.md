# DMVD: bilateral-matching decoder-side motion derivation

The DMVD block refines the motion of bi-predicted coding units in an automotive video
decoder. For each coding unit of 16x16 or larger it mirrors up to six merge candidates
into the second reference, ranks them by bilateral SAD, runs an integer diamond search
for each 16x16 unit and each 8x8 subblock, and adds a sub-sample offset from a
parametric error surface. One flat level, `dmvd`, on ASAP7 at 800 MHz, with twelve
`fakeram_256x64` window banks and two `fakeram7_64x256` candidate lists.

![Routed dmvd](runs/final.png)

The picture is the routed and filled layout of the release 1.7 run, with the flops
coloured by unit: window banks at the north corners, candidate lists on the south edge,
the search datapath between them. `runs/congestion.png` is its global-route congestion
map.

**Release 1.7 is signed off.** One `make signoff THREADS=10 SIGNOFF_ARGS=--record` run on
a clean clone of commit `ade0da1` with an empty build folder built the block from
synthesis to GDS and its views, gave SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels, record), and passed all
eleven own checks. The views that it rebuilt equal those committed in `views/`. The
whole clock trunk lies on M6 and M7 (our `trunk_layers`: 0.00 um elsewhere).

Release 1.7 changes the candidate unit so that sets without a CU no longer delay the
next CU. `cand_in` keeps a map of the sets that carry a CU, and `cand_unit` reads only
those (plan, section Cycle budget; record `runs/r8_release.rst`). Before, each such set
ahead of a CU that no search hid cost two cycles, and the longest 16x16 search behind 61
of them ended 466 cycles after the 768th window beat. The global route stage now also
repeats its first route where a trunk leg comes out below M6, and the CI floorplan
check allows the 1.5 points of utilization drift that the outline target allows (54.2%
with this netlist against 53% at RTL freeze). The RTL last changed at
commit `a4c2247`, and the outline stays the one fixed at RTL freeze. No ECO script or
metal patch of an earlier layout is kept in the tree.

## Targets and results

Figures come from the release 1.7 run (record `runs/r8_release.rst`), the `make signoff`
run at commit `ade0da1`. Timing is sign-off's, on extracted parasitics with
propagated clocks.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 9% late derate, 40 ps uncertainty | 1.25 ns | setup WNS +207.1 ps (TT +333.7 ps, FF +399.6 ps) | release 1.7 sign-off | met |
| Hold, all modes | 0 | +25.2 ps SS, +15.0 ps TT, +8.7 ps FF | release 1.7 sign-off | met |
| Hold between `clk_core` and `clk_reg` in shift and capture | 0 | timed by sign-off in both modes; the 129 endpoints from `clk_reg` keep +50.0 ps at FF and +213.4 ps at SS in OpenSTA on sign-off's parasitics | release 1.7 sign-off, our `sdc_readback`, record | met |
| Register clock and test modes | 5.0 ns, 10 ns | met; shift and capture setup +7,073 ps at SS | release 1.7 sign-off | met |
| 16x16 CU with the window resident | 350 cycles | 344 (first CU of a CTU, longest search, also behind 8 or 61 sets without a CU), 321 for a later CU (after an unrefined CU) | bench `test=workload` | met |
| Worst-case 64x64 CTU, window load included | 6,400 cycles | 5,596 | bench `test=workload` | met |
| Decision loop, last row read to next pass's first read | 11 cycles | 11 | `tests/loop/run.sh` | met |
| Outline | 3:2 at 53% | die 251.910 x 167.940 um (42,305.8 um2), core 247.590 x 163.620 um (40,510.7 um2), 54.2% at the floorplan (53% at RTL freeze, 1.5 points of drift allowed) | release 1.7 `outline` | met, fixed at freeze |
| SLVT share | 28% of cells | 5.12% of 94,884 | release 1.7 `slvt_share` | met |
| Size | 96,000 cells | 94,884 placed cells (77,820 synthesized) | release 1.7 sign-off | met |
| Insertion delay, all sinks | 350 ps | 337.2 ps SS, 231.5 ps FF | release 1.7 `clock_skew` | met |
| Skew, all sinks | 80 ps | 66.7 ps SS, 49.4 ps FF | release 1.7 `clock_skew` | met |
| Trunk on M6-M7 apart from pin access | all | 601.6 um M6, 628.7 um M7, 0.00 um on other layers | release 1.7 `trunk_layers` (`make views`) | met |
| 9% late derate and 60 ps clock transition as sign-off reads them | every mode and corner | 1.09, 60 ps and 90 ps in all nine | release 1.7 `sdc_readback` | met |
| Max transition 90 ps data, 60 ps clock | sign-off | 0 pins over; worst 80.3 ps data at SS, 47.9 ps clock | release 1.7 sign-off | met |
| Gate-level bench on the final netlist | every run | all pass | release 1.7 sign-off | met |
| Static IR drop | 2% per rail | 1.08% VDD, 1.32% VSS | release 1.7 sign-off | met |
| Power on the workload at TT | estimate | 106.4 mW, 84.1 mW of it in the macros | release 1.7 sign-off | |
| LVS, routing | 0 | 0 shorts, 0 opens, 0 router markers, memories as black boxes drawn as their LEF pins | release 1.7 sign-off | met |
| DRC | 0 beyond a stock block | 0 on 89 of 442 windows | release 1.7 sign-off | met |
| Scan chains | 8 chains flushed | all pass on `final.v` | release 1.7 `tests/scan` | met |
| Four-state reset | no unknown control output | pass on the RTL and `final.v` | release 1.7 `tests/reset_x` | met |
| Bench, coverage, mutants | sign-off bars | pass; lines 99.6%, branches 98.7%; mutant 93 caught only by `tests/whitebox` | release 1.7 sign-off | met |
| Faults of the own checks | each turns its check to fail | 11 of 11 | release 1.7 sign-off | met |
| Hand-off views | build and read back | all read back, 14 phantom memories at their DEF places; LEF and Liberty committed in `views/`, equal to the rebuilt ones | release 1.7 `make views`, sign-off's `rebuilt` | met |

## What is open

- Hold at FF is +8.7 ps, the smallest margin of the block, on the register port input `reg_addr[2]` into `u_reg_file.address[2]_reg`. The worst
  data transition is 80.3 ps against 90 ps, and the latest clock sink at SS is
  337.2 ps against 350 ps.
- The `cu16_cycles` goal binds only the largest figure of the workload run (344). The
  321 cycles of a 16x16 CU after an unrefined one are printed by the run but held by no
  check of their own. No bench run has sets without a CU between two searched CUs, or
  such sets in a list that closes after its load.
- The post-route stage mends its last slew and hold misses by swapping cells for their
  twins of another threshold voltage (none were left in release 1.7). Its hold repair
  puts weak hold buffers in front of the list write data where it crosses the east list
  macro on M6.
- No `--release` run was made on the release 1.7 build. Its `make signoff` run recorded
  `runs/signoff.csv` (`--record`), so the record check compared nothing.
- DRC ran on the 89 of 442 windows that sign-off draws, with the memories as black boxes
  drawn as their LEF pins, not on the whole die.
- Mutant 93 (`rtl/search_ctrl.sv`, `first_any` stuck at 0) changes no behaviour at the
  ports, so sign-off's mutant run counts it as a survivor. `tests/whitebox` binds a
  checker inside `search_ctrl` and fails all twelve runs on it.
- The snapshot's retake after a register reset is not exercised by any bench run, since
  at 800 and 200 MHz the synchronized acknowledge never falls inside the three settle
  cycles. The whitebox checker of the retake was seen to fail on a mutant only in a
  simulation at other clock ratios, outside the project's runs.
- The post-route stage clears, before its single detailed route, every net whose wire is
  split on a routing-window line over a pin part without an access track, which is what
  stopped the router with DRT-1231 before.
- The standalone SDC of mode shift, read back in OpenSTA, gives more setup than sign-off,
  because OpenSTA passes no clock through a gate whose enable is held at 1 and so takes
  another reference register for the port budgets (445 ps at SS in release 1.7).
  Func and capture agree.
- The abstract of release 1.7 equals that of release 1.6, whose supply straps (26 `VDD`
  and 30 `VSS` on M9) the SoC grid must contact (Integration notes, section Supply). The
  clock latency of the new models is about 20 ps longer than release 1.6's (Integration
  notes, section Clocks), so the SoC spine must be balanced against these views. Release
  1.6 (commit `243114d`) is the last signed-off release before this one.
- Releases 1.0 and 1.1 streamed the memories' LEF abstracts into their GDS as drawn
  metal; their GDS files must not be merged at chip level (Integration notes, section
  Memories in the GDS).

## Using it

Tools the project needs: Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module, Python 3, GNU make, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the
project's sign-off. Only its SIGNOFF PASS signs the block off.

    make ci          # the test command: bench, coverage, mutants, reset and whitebox tests, flow to placement, early checks
    make place       # synthesis, floorplan, scan flops, power grid, placement and scan stitching
    make gds         # clock trees, global and detailed routing, post-route repair and cell swaps, trunk stage, fill and the GDS
    make views       # hand-off views into build/dmvd/views, each read back
    make signoff     # everything above, then signoff and the project's own checks (SIGNOFF_ARGS=--record to record)
    make check-clock-skew, check-trunk, check-paths, ...   # one own check on the built database
    python3 -m unittest discover model  # reference model self-test

The project's own target checks are in `scripts/targets`, whose README says what each
counts. They measure targets that sign-off does not judge, and sign nothing off.
`build/` holds every result. CI runs `.ci/run`, which calls `make ci`.

## Deliverables

| Deliverable | Where | Built by |
|---|---|---|
| RTL and SRAM models | `rtl/`, `rtl/models/` | |
| Testbench, reference model and cases | `tb/`, `model/`, `tests/cases/` | `make ci` runs them through sign-off |
| Unit and own tests | `tests/loop`, `tests/reset_x`, `tests/scan`, `tests/whitebox`, `tests/faults` | `make check-loop`, `check-reset`, `check-scan`, `check-whitebox`; faults by sign-off |
| Constraints by mode | `constraints/` (func, shift, capture) | |
| Flow scripts, one per stage | `flow/` | `make place`, `make gds` |
| Automotive scripts | `scripts/automotive/liberty_slew.py`, derates in `constraints/common.sdc`, clock layer rule and kept trunk guides in `flow/groute.tcl`, trunk stage `flow/trunk.tcl` | `make libs`, each stage |
| GDS, netlists, SPEF, standalone SDC | `build/dmvd/views/` | `make views` |
| LEF abstract and Liberty models at SS, TT, FF | `views/` (generated, held to the build by sign-off's `rebuilt`) | `make views` |
| Clock trunk length by layer | `build/dmvd/views/trunk_layers.txt`, release lines in `runs/r8_release.rst` | `make trunk-report` |
| Documents | `doc/` (plan, interface, integration notes, design review) | |
| Sign-off configuration and open items | `signoff/` | `make signoff` |
| Run table, records, pictures | `runs/` | `make signoff` draws the pictures |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ the SRAM behavioural models |
| tb/ | self-checking top-level testbench |
| model/ | reference model and the generator of tests/cases |
| tests/ | generated cases, the decision-loop unit test, the reset and scan tests |
| constraints/ | SDC for the modes func, shift and capture |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | automotive Liberty copies, the target checks and small helpers |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | plan, interface specification, integration notes and design review |
| runs/ | run table, run records and the layout picture |
| views/ | LEF abstract and Liberty models of the release 1.7 run, generated by `make views` |
