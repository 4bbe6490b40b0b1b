# DMVD: bilateral-matching decoder-side motion derivation

The DMVD block refines the motion of bi-predicted coding units in an automotive video
decoder. For each coding unit of 16x16 or larger it mirrors up to six merge candidates
into the second reference, ranks them by bilateral SAD, runs an integer diamond search
for each 16x16 unit and each 8x8 subblock, and adds a sub-sample offset from a
parametric error surface. One flat level, `dmvd`, on ASAP7 at 800 MHz, with twelve
`fakeram_256x64` window banks and two `fakeram7_64x256` candidate lists.

![Routed dmvd](runs/final.png)

The picture is the routed and filled layout of the release 1.1 run, with the flops
coloured by unit: window banks at the north corners, candidate lists on the south edge,
the search datapath between them. `runs/congestion.png` is its global-route congestion
map.

**Release 1.1 is commit `2acd083`. The block is not signed off.** The release 1.1 run
built the block from a clean checkout of commit `51f7c74` with an empty build folder and
ran the whole sign-off in the modes func, shift and capture at SS, TT and FF. With the
run's views and recorded figures committed (`2acd083`), `signoff run --release` on the
same build gave SIGNOFF FAIL with 30 checks passed and only `drc` failed, on the two M4
rules that `signoff/pending` lists as faults of the sign-off command, and `signoff run`
without `--release` gave SIGNOFF OPEN with the same 30 passed and `drc` open (record
`runs/r2_release.rst`). Every own check passed. The RTL is frozen at commit `e93f2b6`.
Later commits change only documents and run records.

## Targets and results

Figures come from the release 1.1 run (record `runs/r2_release.rst`), whose build inputs
are those of commit `2acd083`. Timing is sign-off's, on extracted parasitics with
propagated clocks.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 9% late derate, 40 ps uncertainty | 1.25 ns | setup WNS +191.8 ps (TT +342.3, FF +393.6) | release 1.1 sign-off | met |
| Hold, all modes | 0 | +31.8 ps SS, +13.8 ps TT, +4.4 ps FF | release 1.1 sign-off | met |
| Register clock and test modes | 5.0 ns, 10 ns | met; shift and capture setup +7,093 ps at SS | release 1.1 sign-off | met |
| 16x16 CU with the window resident | 350 cycles | 348 | bench `test=workload` | met |
| Worst-case 64x64 CTU, window load included | 6,400 cycles | 5,607 | bench `test=workload` | met |
| Decision loop, last row read to next pass's first read | 11 cycles | 11 | `tests/loop/run.sh` | met |
| Outline | 3:2 at 53% | die 251.910 x 167.940 um (42,305.8 um2), core 247.590 x 163.620 um (40,510.7 um2), 53.09% | release 1.1 `outline` | met, fixed at freeze |
| SLVT share | 28% of cells | 6.77% of 89,697 | release 1.1 `slvt_share` | met |
| Size | 96,000 cells | 89,697 placed cells (74,299 synthesized) | release 1.1 sign-off | met |
| Insertion delay, all sinks | 350 ps | 307.8 ps SS, 209.7 ps FF | release 1.1 `clock_skew` | met |
| Skew, all sinks | 80 ps | 62.7 ps SS, 42.4 ps FF | release 1.1 `clock_skew` | met |
| Trunk on M6-M7 apart from pin access | all | 605.2 um M6, 609.0 um M7, 0.00 um elsewhere | release 1.1 `trunk_layers` | met |
| 9% late derate and 60 ps clock transition as sign-off reads them | every mode and corner | 1.09, 60 ps and 90 ps in all nine | release 1.1 `sdc_readback` | met |
| Max transition 90 ps data, 60 ps clock | sign-off | 0 pins over; worst 81.8 ps data at SS, 48.8 ps clock | release 1.1 sign-off | met |
| Gate-level bench on the final netlist | every run | all pass | release 1.1 sign-off | met |
| Static IR drop | 2% per rail | 1.81% VDD (12.6 mV), 1.65% VSS | release 1.1 sign-off | met |
| Power on the workload at TT | estimate | 109.4 mW, 84.1 mW of it in the macros | release 1.1 sign-off | |
| LVS, routing | 0 | 0 shorts, 0 opens, 0 router markers | release 1.1 sign-off | met |
| DRC | 0 beyond a stock block | 72 markers: 66 M4.S.2, 6 M4.W.5, all inside the SRAM abstracts (89 of 442 windows) | release 1.1 sign-off, `macro_pin_edges` | open, sign-off fault |
| Scan chains | 8 chains flushed | all pass on `final.v` | release 1.1 `tests/scan` | met |
| Four-state reset | no unknown control output | pass on the RTL and `final.v` | release 1.1 `tests/reset_x` | met |
| Bench, coverage, mutants | sign-off bars | pass; lines 99.5%, branches 98.6%; mutant 94 caught only by `tests/whitebox` | sign-off, in CI | met |
| Faults of the own checks | each turns its check to fail | 11 of 11 | release 1.1 `--release` | met |
| Hand-off views | build and read back | all read back; LEF and Liberty committed in `views/` | release 1.1 `make views` | met |

## What is open

- DRC: sign-off draws the LEF pins and supply stripes of `fakeram_256x64` as M4 and marks
  M4.S.2 where a signal pin lies 24 nm from the end of the same macro's supply stripe
  (35 pins a bank), and M4.W.5 on the 24 nm squares of the unconnected outputs
  `rd_out[63:60]`. No shape of the block takes part in any marker. Both rules stand in
  `signoff/pending` as faults of the command (`tool:`), and `scripts/targets/macro_pin_edges.py`
  stands in for it: it holds the block's M4 to every pin edge of the 14 macros over the
  whole die and passed on the release 1.1 run. The deck ran on 89 of 442 windows. The
  command gave the same two rules again on the release 1.0 build and in the release 1.1
  run. Four more draws found only the macros' own markers: `--seed 2` and `3` on run P6,
  and `--seed 4` and `5` on the release 1.1 build (16 and 44 markers of M4.S.2, each one
  at a gap between a bank's own pin and supply stripe by `macro_pin_edges`). A release allows no open item, so the block cannot be released as signed off
  while these rows stand.
- Hold at FF is +4.4 ps, the smallest margin of the block. The post-route stage repairs
  to 10 ps on estimated parasitics of its new buffers and lands short of that (record
  `runs/r2_release.rst`).
- IR drop is 1.81% against 2%, so the SoC grid has about 0.2% per rail left.
- The post-route stage clears, before its single detailed route, every net whose wire is
  split on a routing-window line over a pin part without an access track, which is what
  stopped the router with DRT-1231 before. The fix is in the post-route stage and not at
  placement, since the condition depends on the router's window grid (47 nets in the
  release 1.1 run).
- Mutant 94 (`rtl/search_ctrl.sv`, `first_any` stuck at 0) changes no behaviour at the
  ports, so sign-off's mutant run, which simulates the flattened design, still counts it
  as a survivor. `tests/whitebox/run.sh` binds a checker inside `search_ctrl` and fails
  all twelve runs on it.
- The standalone SDC of mode shift, read back in OpenSTA, gives 483 ps more setup than
  sign-off, because OpenSTA passes no clock through a gate whose enable is held at 1 and
  so takes another reference register for the port budgets. Func and capture agree.

## Using it

Tools the project needs: Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module, Python 3, GNU make, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the
project's sign-off. Only its SIGNOFF PASS signs the block off.

    make ci          # the test command: bench, coverage, mutants, reset and whitebox tests, flow to placement, early checks
    make place       # synthesis, floorplan, scan flops, power grid, placement and scan stitching
    make gds         # clock trees, global and detailed routing, post-route repair, fill and the GDS
    make views       # hand-off views into build/dmvd/views, each read back
    make signoff     # everything above, then signoff and the project's own checks (SIGNOFF_ARGS=--record to record)
    make check-clock-skew, check-trunk, check-macro-pins, ...   # one own check on the built database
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
| Automotive scripts | `scripts/automotive/liberty_slew.py`, derates in `constraints/common.sdc`, clock layer rule in `flow/groute.tcl` | `make libs`, each stage |
| GDS, netlists, SPEF, standalone SDC | `build/dmvd/views/` | `make views` |
| LEF abstract and Liberty models at SS, TT, FF | `views/` (generated, held to the build by sign-off's `rebuilt`) | `make views` |
| Clock trunk length by layer | `build/dmvd/views/trunk_layers.txt`, release lines in `runs/r2_release.rst` | `make trunk-report` |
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
| views/ | LEF abstract and Liberty models of the release 1.1 run, generated by `make views` |
