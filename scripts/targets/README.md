# Target checks

These scripts measure a layout database of dmvd against the floorplan and clock targets of
the Design plan (sections Floorplan and Clocking). Each one prints its figures, writes the
same lines to the report path and ends with `PASS name` or `FAIL name: reason`. A failure
exits with 1, and so does a check that can't read its inputs or runs into an error.

The Tcl checks take their inputs from the environment, because `openroad` passes no
arguments to a script. Run them from the repository root.

| Check | Command | Passes when |
|---|---|---|
| slvt_share | `ODB=build/dmvd/5_place.odb REPORT=R openroad -no_init -no_splash -threads 4 -exit scripts/targets/slvt_share.tcl` | SLVT cells are at most 28% of the counted cells |
| outline | `ODB=build/dmvd/2_floorplan.odb PLACED_ODB=build/dmvd/5_place.odb REPORT=R openroad -no_init -no_splash -threads 4 -exit scripts/targets/outline.tcl` | die and core are 3:2 within 2%, and the starting utilization is 53% within 1.5 points |
| clock_skew | `python3 scripts/targets/clock_skew.py build/dmvd/6_cts.odb R` | insertion delay at most 350 ps and skew at most 80 ps on each clock, at SS and at FF |
| worst_paths | `python3 scripts/targets/worst_paths.py build/dmvd/final.odb R --spef-ss FILE --spef-ff FILE` | the ten worst setup paths of mode func at SS and the ten worst hold paths of func, shift and capture at FF are listed, one per end point (slack is not judged) |
| sdc_readback | `python3 scripts/targets/sdc_readback.py build/signoff/dmvd/timing R` | every mode and corner that sign-off read carries the 9% late cell derate, 60 ps on clock paths and 90 ps on the design |
| trunk_layers | `ODB=build/dmvd/8_route.odb REPORT=R openroad -no_init -no_splash -threads 4 -exit scripts/targets/trunk_layers.tcl` | every trunk wire outside pin access is on M6 or M7 |

`PLACED_ODB` is optional and adds the placed utilization. `clock_skew.py` takes
`--spef-ss FILE` and `--spef-ff FILE` to use extracted parasitics instead of the placement
estimate, and it leaves the sink table and log of each corner beside the report.
`worst_paths.py` reads the same two SPEF files, or estimates the parasitics of an earlier database with
`--estimate placement` or `--estimate global_routing`, and leaves the timer's report and log of each mode
and corner beside its report.
`TRUNK_SOURCE=guides` makes `trunk_layers` measure the global-routing guides of a
`7_groute.odb` instead of the wires.

## What is counted

The SLVT share counts the logic cells and the ties. Taps, fill, decaps and the SRAM macros
are left out. The threshold is read from the master's suffix (`_ASAP7_75t_SL`, `_L`, `_R`).

The starting utilization is measured on the floorplan database, where the cells of the
synthesized netlist are still unplaced. It counts the logic cells, the ties and the macros
over the core. The placed utilization counts the taps as well.

For the clocks we read `constraints/func.sdc` with `clock_tree_built` set, so the derates
and the mode are those of sign-off, and every clock is propagated. One `openroad` session
reads the Liberty copies of one corner. The sinks are the flop clock pins and the 14 SRAM
clock pins. The clock gates are not sinks. The insertion delay of a sink is the late
arrival of its active edge after the clock edge at the port. The skew of a clock is the
latest late arrival less the earliest early arrival, less the late-early spread at the last
pin that every sink shares, which is the part of the derates that the timer removes on the
common path. Taking that pin for all sinks makes the figure an upper bound of the skew
between any two of them.

The trunk is the net of the `clk_core` port and every net driven by a `clk_trunk_*`
buffer. Pin access is the wire on M1 to M5 within 1.5 um of a pin of the same net, with
the vias there. Guides come in whole gcells, so with guides the distance is at least one
gcell. A database without trunk buffers or without wires on a trunk net fails.
