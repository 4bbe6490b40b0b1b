# DMVD: bilateral-matching decoder-side motion derivation

The DMVD block refines the motion of bi-predicted coding units in an automotive video
decoder. For each coding unit of 16x16 or larger it mirrors up to six merge candidates
into the second reference, ranks them by bilateral SAD, runs an integer diamond search
for each 16x16 unit and each 8x8 subblock, and adds a sub-sample offset from a
parametric error surface. One flat level, `dmvd`, on ASAP7 at 800 MHz, with twelve
`fakeram_256x64` window banks and two `fakeram7_64x256` candidate lists.

![Routed dmvd](runs/final.png)

The picture is the routed and filled layout of the release 1.4 run (equal to that of
release 1.3), with the flops coloured by unit: window banks at the north corners,
candidate lists on the south edge, the search datapath between them.
`runs/congestion.png` is its global-route congestion map.

**Release 1.4 is commit `ce398a8`. It is signed off: `make signoff SIGNOFF_ARGS=--release`
at that commit gave SIGNOFF PASS and passed all eleven own checks.** The release 1.4 run
built the block from a clean clone of commit `6f4d056` with an empty build folder at
`THREADS=8` (record `runs/r5_release.rst`). Its views are byte-identical to those of
release 1.3, and `ce398a8` adds the figures of the recording sign-off run. That run was
made on the release 1.3 build, whose every stage database, final DEF and netlist, GDS
(apart from its dates) and views equal this build's; the release run's `record` check
compared them and passed. The whole clock trunk lies on M6 and M7 (our `trunk_layers`:
0.00 um elsewhere), and the pending list is empty. The RTL is frozen at commit `e93f2b6`.

Two clean builds of release 1.2's commit `e5fc43b` at `THREADS=8` gave byte-identical
databases at every stage, the same final DEF and netlist, and the same LEF abstract and
Liberty models. The release 1.4 build repeated the release 1.3 build byte for byte at
every stage, and both repeated release 1.2's tree database. This was shown on one
machine, and nothing else is claimed.

## Targets and results

Figures come from the release 1.4 run (record `runs/r5_release.rst`), whose build inputs
are those of commit `ce398a8`. Timing is sign-off's, on extracted parasitics with
propagated clocks.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 9% late derate, 40 ps uncertainty | 1.25 ns | setup WNS +200.3 ps (TT +337.0, FF +388.9) | release 1.4 sign-off | met |
| Hold, all modes | 0 | +32.7 ps SS, +17.4 ps TT, +5.8 ps FF | release 1.4 sign-off | met |
| Register clock and test modes | 5.0 ns, 10 ns | met; shift and capture setup +7,078 ps at SS | release 1.4 sign-off | met |
| 16x16 CU with the window resident | 350 cycles | 348 | bench `test=workload` | met |
| Worst-case 64x64 CTU, window load included | 6,400 cycles | 5,607 | bench `test=workload` | met |
| Decision loop, last row read to next pass's first read | 11 cycles | 11 | `tests/loop/run.sh` | met |
| Outline | 3:2 at 53% | die 251.910 x 167.940 um (42,305.8 um2), core 247.590 x 163.620 um (40,510.7 um2), 53.09% | release 1.4 `outline` | met, fixed at freeze |
| SLVT share | 28% of cells | 6.77% of 89,696 | release 1.4 `slvt_share` | met |
| Size | 96,000 cells | 89,696 placed cells (74,299 synthesized) | release 1.4 sign-off | met |
| Insertion delay, all sinks | 350 ps | 315.3 ps SS, 211.7 ps FF | release 1.4 `clock_skew` | met |
| Skew, all sinks | 80 ps | 69.7 ps SS, 44.7 ps FF | release 1.4 `clock_skew` | met |
| Trunk on M6-M7 apart from pin access | all | 602.3 um M6, 607.8 um M7, 0.00 um on other layers | release 1.4 `trunk_layers` (`make views`) | met |
| 9% late derate and 60 ps clock transition as sign-off reads them | every mode and corner | 1.09, 60 ps and 90 ps in all nine | release 1.4 `sdc_readback` | met |
| Max transition 90 ps data, 60 ps clock | sign-off | 0 pins over; worst 83.0 ps data at SS, 50.7 ps clock | release 1.4 sign-off | met |
| Gate-level bench on the final netlist | every run | all pass | release 1.4 sign-off | met |
| Static IR drop | 2% per rail | 1.83% VDD (12.8 mV), 1.59% VSS | release 1.4 sign-off | met |
| Power on the workload at TT | estimate | 109.4 mW, 84.1 mW of it in the macros | release 1.4 sign-off | |
| LVS, routing | 0 | 0 shorts, 0 opens, 0 router markers, memories as black boxes drawn as their LEF pins | release 1.4 sign-off | met |
| DRC | 0 beyond a stock block | 0 on 89 of 442 windows (release 1.2 also on the draws `--seed 4` and `5`) | release 1.4 sign-off | met |
| Scan chains | 8 chains flushed | all pass on `final.v` | release 1.4 `tests/scan` | met |
| Four-state reset | no unknown control output | pass on the RTL and `final.v` | release 1.4 `tests/reset_x` | met |
| Bench, coverage, mutants | sign-off bars | pass; lines 99.5%, branches 98.6%; mutant 94 caught only by `tests/whitebox` | sign-off, in CI | met |
| Faults of the own checks | each turns its check to fail | 10 of 10 | release 1.4 `--release` | met |
| Hand-off views | build and read back | all read back, 14 phantom memories at their DEF places; LEF and Liberty committed in `views/` | release 1.4 `make views` | met |
| Repeatable build | two clean builds agree | every stage database, final DEF and views equal | release 1.2 and a second clean build; release 1.4 and the release 1.3 build | met |

## What is open

Nothing that the specification or sign-off requires. These are the weaknesses that
remain:

- Hold at FF is +5.8 ps, the smallest margin of the block. The post-route stage repairs
  to 10 ps on estimated parasitics of its new buffers and lands short of that.
- IR drop is 1.83% against 2%, so the SoC grid has little per rail left.
- The record in `runs/signoff.csv` was written by `signoff run --record` on the release
  1.3 build, which is byte-identical to the release 1.4 build, and not in the release
  1.4 build's own folder; the release run compared its figures with it and passed.
- DRC ran on the 89 of 442 windows that sign-off draws, with the memories as black boxes
  drawn as their LEF pins, not on the whole die.
- The post-route stage clears, before its single detailed route, every net whose wire is
  split on a routing-window line over a pin part without an access track, which is what
  stopped the router with DRT-1231 before. The fix is in the post-route stage and not at
  placement, since the condition depends on the router's window grid.
- Mutant 94 (`rtl/search_ctrl.sv`, `first_any` stuck at 0) changes no behaviour at the
  ports, so sign-off's mutant run, which simulates the flattened design, still counts it
  as a survivor. `tests/whitebox/run.sh` binds a checker inside `search_ctrl` and fails
  all twelve runs on it.
- The standalone SDC of mode shift, read back in OpenSTA, gives 483 ps more setup than
  sign-off, because OpenSTA passes no clock through a gate whose enable is held at 1 and
  so takes another reference register for the port budgets. Func and capture agree.
- Releases 1.0 and 1.1 streamed the memories' LEF abstracts into their GDS as drawn
  metal, which gave their M4.S.2 and M4.W.5 markers, and listed both rules as faults of
  the sign-off command. That claim was wrong, and their GDS files must not be merged at
  chip level. Releases 1.2 to 1.4 carry the memories as phantom cells (Integration notes,
  section Memories in the GDS).

## Using it

Tools the project needs: Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module, Python 3, GNU make, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the
project's sign-off. Only its SIGNOFF PASS signs the block off.

    make ci          # the test command: bench, coverage, mutants, reset and whitebox tests, flow to placement, early checks
    make place       # synthesis, floorplan, scan flops, power grid, placement and scan stitching
    make gds         # clock trees, global and detailed routing, post-route repair, trunk stage, fill and the GDS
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
| Clock trunk length by layer | `build/dmvd/views/trunk_layers.txt`, release lines in `runs/r5_release.rst` | `make trunk-report` |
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
| views/ | LEF abstract and Liberty models of the release 1.4 run (equal to release 1.3's), generated by `make views` |
