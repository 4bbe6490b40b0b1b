# DMVD: bilateral-matching decoder-side motion derivation

The DMVD block refines the motion of bi-predicted coding units in an automotive video
decoder. For each coding unit of 16x16 or larger it mirrors up to six merge candidates
into the second reference, ranks them by bilateral SAD, runs an integer diamond search
for each 16x16 unit and each 8x8 subblock, and adds a sub-sample offset from a
parametric error surface. One flat level, `dmvd`, on ASAP7 at 800 MHz, with twelve
`fakeram_256x64` window banks and two `fakeram7_64x256` candidate lists.

![Placed dmvd](runs/place.png)

The picture is the detailed placement of run P3 in the Runs table: window banks at
the north corners, candidate lists on the south edge, the search datapath between them.

**Status: not signed off.** The block is placed, not yet routed. Clock trees, scan
stitching, routing, GDS and the full sign-off run are still open.

## Targets and results

Figures come from commit `ec9066a` unless a row says otherwise. Timing before
the clock tree is with ideal clocks and placement parasitics, so it is an estimate.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 9% late derate, 40 ps uncertainty | 1.25 ns, WNS >= 0 | placed WNS +251.7 ps, TNS 0 | P3 | estimate |
| Register clock | 5.0 ns | met within the same report | P3 | estimate |
| 16x16 CU with the window resident | 350 cycles | 348 | bench `test=workload` | met |
| Worst-case 64x64 CTU, window load included | 6,400 cycles | 5,607 | bench `test=workload` | met |
| Decision loop, last row read to next pass's first read | 11 cycles | 11 | `tests/loop/run.sh` | met |
| Outline | 3:2 at 53% | die 251.91 x 167.94 um, core 247.59 x 163.62 um, 53.1% | P3 floorplan | met |
| SLVT share | 28% of cells | 12.1% at synthesis | P3 synthesis | open (final netlist) |
| Planned size | about 48,000 cells | 74,721 at first synthesis (P1), 74,313 now, 86,597 placed | P3 | corrected in the plan |
| Bench, coverage, mutants | sign-off bars | pass, 1 surviving mutant (see below) | `signoff --only lock,design,bench,coverage,mutants` | met |
| Max transition 90 ps data, 60 ps clock | SDC | set in every mode | | open (sign-off) |
| Skew 80 ps, insertion 350 ps, trunks on M6-M7 | | no clock tree yet | | open |
| Static IR drop | 2% per rail | not run | | open |
| DRC, LVS, routing, antennas | sign-off | not routed | | open |

## What is open

- Clock tree (LVT trunk on M6-M7, leaf trees, SRAM leaf buffers), scan stitching and
  the shift simulation, routing, fill, GDS and hand-off views.
- The full `signoff run signoff/dmvd.toml`; the pending list will be written from it.
- The project's own target scripts for skew and insertion, trunk length by layer, SLVT
  share on the final netlist, the four-state reset simulation and the SDC read-back.
- Mutant 94 (`rtl/search_ctrl.sv`, `first_any` stuck at 0) survives. It changes no
  behaviour at the ports: the state it alters never occurs, because subblock first
  passes are issued back to back while their decisions are pending. No port-level test
  can catch it, and the sign-off proof did not decide it in its time.
- The synchronizer `sync_bit` has its reset gate in front of the first stage, which
  the sign-off crossing check may not accept. Not yet judged.

## Using it

Tools the project needs: Yosys with `read_slang`, OpenROAD, Verilator, Python 3, GNU
make, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the installed `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS signs the block off.

    make ci          # the test command: bench, coverage, mutants, flow to global placement, early checks
    make place       # synthesis, floorplan, scan flops, power grid, placement
    tests/loop/run.sh                 # decision-loop unit test
    python3 -m unittest discover model  # reference model self-test

`build/` holds every result. CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ the SRAM behavioural models |
| tb/ | self-checking top-level testbench |
| model/ | reference model and the generator of tests/cases |
| tests/ | generated cases and the decision-loop unit test |
| constraints/ | SDC for the modes func, shift and capture |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | automotive Liberty copies and small helpers |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan, interface specification and design review |
| runs/ | run table, run records and the layout picture |
