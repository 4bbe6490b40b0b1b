Integration
===========

DMVD refines the motion of bi-predicted coding units in the video decoder. It takes
candidate sets and reference windows from the prefetcher and sends one refined motion
beat for every 8x8 subblock to motion compensation. It is one flat hard block,
``dmvd``, on ASAP7, 251.910 x 167.940 um, with ``clk_core`` at 800 MHz and a register
port on ``clk_reg`` at 200 MHz. The Interface document specifies every port, and this
page gives what the SoC needs to place, clock, supply and test the block.

Figures name the run they come from. The committed views are built from the final
database of the release 1.1 run (record ``runs/r2_release.rst``). Runs P6, P7 and
release 1.0 (R1) are earlier passes, kept for comparison, and R2 is release 1.1.

Views
-----

``make views`` builds the views from the final database into ``build/dmvd/views`` and
then runs ``make views-check``, which reads each view back with the tool that
integration uses. OpenROAD reads the abstract with the three models as one instance in a
top, and the netlist with supplies on the kit's LEFs. OpenSTA reads the netlist, both
SPEF files and each mode's SDC. Any warning fails the target, apart from cells that have
no view of that kind (fillers and taps have no timing view). ``make trunk-report``
writes the clock trunk's length by layer, and ``make signoff`` builds all of these
before it runs sign-off.

================================================  =================================================  ==========
View                                              File in ``build/dmvd/views``                       Committed
================================================  =================================================  ==========
layout, with the SRAM masters as LEF abstracts    ``dmvd.gds``                                       no
abstract                                          ``dmvd.lef``                                       ``views/``
timing models of mode func at SS, TT and FF       ``dmvd_SS.lib``, ``dmvd_TT.lib``, ``dmvd_FF.lib``  ``views/``
netlist, and netlist with ``VDD`` and ``VSS``     ``dmvd.v``, ``dmvd_pg.v``                          no
parasitics at SS and FF                           ``dmvd_SS.spef``, ``dmvd_FF.spef``                 no
constraints of the modes func, shift and capture  ``dmvd_func.sdc``, ``dmvd_shift.sdc``,             no
                                                  ``dmvd_capture.sdc``
clock trunk by layer                              ``trunk_layers.txt``                               no
================================================  =================================================  ==========

The SPEF files are sign-off's own extraction of the same database. Sign-off uses one set
of RC rules for both corners, and the two files are equal. Each SDC file is written
from the constraints as read on the final database, and needs nothing from the sign-off
installation. The
Liberty models carry ``VDD`` and ``VSS`` as supply pins and have no input drivers. The
stages behind ``make views`` are ``libs``, ``synth``, ``floorplan``, ``scan``, ``pdn``,
``place``, ``cts``, ``groute``, ``route``, ``eco``, ``final`` and ``gds``, with logs in
``build/dmvd/logs``. ``make ci`` is the test command and stops at placement.

Clocks
------

Both clock pins are on the south edge at the south-west corner, where the SoC clock spine
ends (``clk_core`` at x = 2.99 um, ``clk_reg`` at 3.37 um, both on M5). A trunk on M6 and
M7 takes ``clk_core`` to the middle of the die, where the branches start. ``clk_reg``
has a short tree of its own.

The port budgets below count from the clock edge at the flop nearest the mean clock
arrival, so the SoC spine should balance its flops at the block's ports against that
mean. Sign-off takes the mean of the early and late arrival at every flop clock pin. Our
own clock check gives the earliest and the latest sink, the 14 SRAM clock pins included.

Clock arrival after the clock pin, on extracted parasitics with derates:

============  ======  =======  ===============  =============  ===========
Clock         Corner  Run      Mean (sign-off)  Earliest sink  Latest sink
============  ======  =======  ===============  =============  ===========
``clk_core``  SS      P6       324.4 ps         271.8 ps       390.9 ps
``clk_core``  SS      P7       258.7 ps         219.4 ps       319.6 ps
``clk_core``  SS      R1       263.7 ps         228.5 ps       307.7 ps
``clk_core``  SS      R2       263.8 ps         228.1 ps       307.8 ps
``clk_core``  FF      P6       203.6 ps         175.4 ps       247.0 ps
``clk_core``  FF      P7       177.9 ps         152.9 ps       220.5 ps
``clk_core``  FF      R1       179.3 ps         156.2 ps       209.6 ps
``clk_core``  FF      R2       179.4 ps         156.1 ps       209.7 ps
``clk_reg``   SS      P6       79.2 ps          63.8 ps        93.5 ps
``clk_reg``   SS      P7       68.0 ps          54.5 ps        80.2 ps
``clk_reg``   SS      R1       67.9 ps          54.5 ps        80.1 ps
``clk_reg``   SS      R2       68.1 ps          54.6 ps        80.3 ps
``clk_reg``   FF      P6       48.2 ps          36.6 ps        58.0 ps
``clk_reg``   FF      P7       44.8 ps          33.8 ps        53.7 ps
``clk_reg``   FF      R1       44.8 ps          33.8 ps        53.6 ps
``clk_reg``   FF      R2       44.9 ps          33.9 ps        53.7 ps
============  ======  =======  ===============  =============  ===========

The flops behind the ports lie within 22.1 ps (run P6), 19.4 ps (run P7), 10.5 ps (R1)
and 9.9 ps (R2) of the mean at SS, against a limit of 62.5 ps. The latest ``clk_core``
sink of both release runs is the clock pin of window bank 9, and the earliest that of
bank 1.

The Liberty models carry the latency as minimum and maximum clock-tree arcs on each clock
pin, so the SoC timer takes it from the model and needs no latency setting of its own.
The committed models of release 1.1 give 230.3 to 273.2 ps at SS and 159.8 to
189.2 ps at FF for a rising ``clk_core``, and 45.1 to 61.0 ps and 30.1 to 44.1 ps for
``clk_reg``. The spine must be balanced against the views that are integrated, since
each run's tree differs (run P6's models gave 275.6 to 348.7 ps at SS). The clock pins
load 3.18 fF (``clk_core``) and 4.32 fF (``clk_reg``) in the SS model.

The smallest hold margin inside the block is +4.4 ps at FF (R2), on scan shift paths
between neighbouring flops. Flat timing of the SoC can read hold inside a block a few ps
worse than the block's own sign-off, so a chip-level hold miss of that size inside
``dmvd`` should be read against this figure first.

Ports
-----

The constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and load every output
with 10 fF. The delays in the table count from the clock edge at the reference flop. An
input delay of 500 ps means that the SoC's launching flop and the wire up to the pin may
use 500 ps after that edge. An output delay of 500 ps means that the wire from the pin
and the SoC's capturing flop, setup included, may use 500 ps before the next edge. The
block keeps the rest of the period less 40 ps of uncertainty. Minimum delays are zero, so
the block meets hold for any SoC path that changes no earlier than the edge. Pins are
24 nm wide.

Pin sides and port budgets, abstract of release 1.1 (equal to run P6's):

==============  =========================  =====  =====  ====================  ==================
Interface       Ports                      Side   Layer  Position              SoC budget in func
==============  =========================  =====  =====  ====================  ==================
candidates      ``cand_*``                 east   M4     y = 5.2 to 57.9 um    500 ps of 1.25 ns
results         ``mv_*``                   east   M4     y = 58.1 to 78.0 um   560 ps of 1.25 ns
window writes   ``win_*``                  north  M5     x = 73.3 to 178.2 um  650 ps of 1.25 ns
registers       ``reg_*``                  west   M4     y = 3.0 to 29.9 um    2.0 ns of 5.0 ns
clocks, resets  ``clk_*``, ``rst_*``       south  M5     x = 3.0 to 4.1 um     resets one period
test            ``test_mode``, ``scan_*``  south  M5     x = 4.5 to 11.1 um    scan ports 100 ps
==============  =========================  =====  =====  ====================  ==================

In shift and capture every data port gets 2.0 ns of the 10 ns test period. The reset
ports are bounded to one ``clk_core`` period from the pin with the clock latency left
out, and their hold is not timed, because both resets assert asynchronously.
``test_mode`` and ``scan_en`` are constant in each mode.

Supply
------

The block's supply pins are its M9 straps. They are vertical, 0.608 um wide, with a
``VDD`` and a ``VSS`` strap every 10.8 um, 5.4 um apart, and run over the core from
y = 2.1 to 165.8 um. The abstract of release 1.1 has 23 ``VDD`` and 27 ``VSS`` shapes on M9.
Besides the regular straps they include an extra pair at x = 20.8 and 21.8 um and three
shorter ``VSS`` shapes in the upper half from y = 79.9 um. The abstract blocks M1 to M9
over the whole die, and the SoC grid reaches the straps from above, through V9. It must
contact every strap, at intervals along its length, because sign-off computes the
block's drop with an ideal supply on every shape.

Sign-off computes static IR drop from the workload's power at TT, against 2% of 0.7 V
per rail.

===  ============  ============  ===============
Run  ``VDD`` drop  ``VSS`` drop  Workload power
===  ============  ============  ===============
P6   1.46%         1.61%         108.7 mW
P7   1.80%         1.81%         109.4 mW
R1   1.81%         1.66%         109.3 mW
R2   1.81%         1.65%         109.4 mW
===  ============  ============  ===============

R1 and R2 are the release 1.0 and 1.1 runs.

The drop of the SoC grid down to the straps adds to these figures. If the SoC holds the
whole path to 2%, its own grid may drop about 0.19% on ``VDD`` and 0.35% on ``VSS`` at
the block with the release 1.1 layout.

Resets
------

Each reset asserts asynchronously and is released synchronously to its own clock. The
minimum lengths, from the Interface document (section Resets), are 16 ``clk_core``
cycles for ``rst_core_n`` and 4 ``clk_reg`` cycles for ``rst_reg_n``. That document
sets no order of release, and a reset of one domain leaves the other domain's state as
it is. While ``rst_reg_n`` is held, the core takes window loads and candidate lists but
starts no search. After release, ``cand_ready`` and ``win_ready`` rise from the seventh
``clk_core`` edge, and a register request is answered from the eighth ``clk_reg`` edge.
A normal bring-up releases both, writes ``SCALE[p]``, and then starts the first window
load, since a scale factor written before a load's first beat applies to that CTU.

Test
----

``test_mode`` is high in shift and capture, where both clocks run at 100 MHz and each
reset port bypasses its synchronizer. ``scan_en`` selects shift and opens every clock
gate. There are eight chains from ``scan_in[n]`` to ``scan_out[n]``, stitched by
location, with their order in ``build/dmvd/reports/scan_chains.tsv``.

======  ============  ==========  ==============
Chains  Clock         Flops each  At ``scan_out``
======  ============  ==========  ==============
0 to 5  ``clk_core``  1,564       as shifted in
6       ``clk_core``  1,563       inverted
7       ``clk_reg``   174         as shifted in
======  ============  ==========  ==============

The scan flops (``SDFH``) have only a QN output, so every stage inverts, and a chain
returns a bit inverted when its length is odd. The shift test flushed a random pattern
through all eight chains of the final netlists of runs P6, P7 and both release runs with
these lengths and
polarities. The four flops of the reset synchronizers are not in any chain.

Estimates from the SRAM models
------------------------------

The two SRAM masters (``fakeram_256x64``, ``fakeram7_64x256``) have a typical view only,
which the flow uses at every corner. Their arcs carry another 10% of derate each way
(1.19 late, 0.85 early), and sign-off reports every path through them as an estimate.
That covers the setup and hold margin of every path that starts or ends at a bank, and
the arrival at the SRAM clock pins, which are among the latest sinks above. Sign-off
adds 4 mW for each window bank and 2 mW for each list to the simulated power. The
84.1 mW of macro power (runs P6, P7, R1 and R2), and the power and IR drop figures above, are
therefore estimates too.

Automotive changes by script
----------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - What it changes
     - What shows it only tightens
   * - ``scripts/automotive/liberty_slew.py`` (``make libs``)
     - Build-time copies of the kit Liberty in ``build/dmvd/lib``. Every
       ``max_transition`` and ``default_max_transition`` above 90 ps is set to 90 ps
       (the kit has 320 ps on the cells and 227 ps on the SRAMs), a default is added
       where a library has none, and delays are left alone.
     - The script stops only when a library has no time unit it knows (1ps, 10ps,
       100ps or 1ns), and it prints how many limits it set. By construction it keeps a
       limit at or below 90 ps, but no check compares a copy with its source, so
       nothing shows that only limits changed or that none went up.
   * - ``constraints/common.sdc``, read by every mode
     - Late cell delays 1.09 (5% OCV and 4% aging), early 0.95, nets 1.05 and 0.95, the
       SRAM cells 1.19 and 0.85, 90 ps maximum transition on the design and 60 ps on
       clock paths.
     - Our ``sdc_readback`` check reads the constraints sign-off read in every mode and
       corner and requires 1.09, 90 ps and 60 ps (all nine pass in runs P6, P7, R1 and
       R2).
       These are tighter than the kit, which has no derate and allows 320 ps. No check
       reads back the early, net or SRAM derates.
   * - ``flow/groute.tcl``, ``set_routing_layers -clock M6-M7``, repeated in
       ``flow/route.tcl`` and ``flow/eco.tcl``
     - Holds the non-leaf clock nets, the trunk included, to M6 and M7 apart from pin
       access. ``flow/cts.tcl`` builds the tree on M4 to M7 estimates, and the rule
       takes effect at global route. No collateral changes.
     - Our ``trunk_layers`` check measures the trunk nets by layer, not the legs and
       upper tree levels. R2 passes it with 0.00 um outside M6 and M7 (R1 failed it with
       1.28 um on M5, run P6 with 1.92 um on M5, run P7 with 3.22 um on M4 and 3.32 um
       on M5).
   * - ``flow/groute.tcl`` and ``flow/eco.tcl``, M5 blockage under the trunk
     - Blocks M5 under the trunk's M6 guides, apart from 1.5 um around its pins, and
       routes again. The post-route stage does the same for every trunk leg that it
       routes anew.
     - ``trunk_layers``: together with the ``VIA56`` stack pads of ``flow/pdn.tcl`` it
       took the trunk from 6.54 um off M6-M7 (run P7) to 1.28 um on M5 (R1), and with
       the post-route blockage to 0.00 um (R2).

Open
----

The block is not signed off. ``signoff run --release`` on the release 1.1 build, with
the run's views committed, gave SIGNOFF FAIL with 30 checks passed and only ``drc``
failed, on the two rules that ``signoff/pending`` lists as faults of the sign-off
command. Without ``--release`` the same build gives SIGNOFF OPEN. Every own check passed
in that run.

- DRC: 66 markers of M4.S.2 and 6 of M4.W.5 in both release runs, on 89 of the 442
  windows. Every one lies between shapes of a ``fakeram_256x64`` abstract alone (a
  signal pin 24 nm from the end of the macro's own supply stripe, or an unconnected
  24 nm output pin), so ``signoff/pending`` lists both as faults of the sign-off command.
  ``make check-macro-pins`` stands in, over every pin of the 14 macros, and passed.
- Hold is +4.4 ps at FF (R2), the smallest margin of the block.
- IR drop is 1.81% on ``VDD`` against 2%, which leaves the SoC grid little.
- Sign-off counts mutant 94 as a survivor. It changes no behaviour at the ports, and
  the whitebox test in ``tests/whitebox`` catches it.
