Integration
===========

DMVD refines the motion of bi-predicted coding units in the video decoder. It takes
candidate sets and reference windows from the prefetcher and sends one refined motion
beat for every 8x8 subblock to motion compensation. It is one flat hard block,
``dmvd``, on ASAP7, 251.910 x 167.940 um, with ``clk_core`` at 800 MHz and a register
port on ``clk_reg`` at 200 MHz. The Interface document specifies every port, and this
page gives what the SoC needs to place, clock, supply and test the block.

Figures name the run they come from. The committed views are built from the final
database of the release 1.7 run (R8, record ``runs/r8_release.rst``). Runs P6, P7 and
releases 1.0 to 1.6 (R1 to R7) are earlier passes, kept for comparison. Release 1.7
changes the RTL of the candidate unit, so its layout and timing views differ from those
of R7. Its abstract equals that of release 1.6, and the outline, the macro places and
the signal pins stay those of releases 1.2 to 1.6.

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
layout, with the SRAM masters as phantom cells    ``dmvd.gds``                                       no
abstract                                          ``dmvd.lef``                                       ``views/``
timing models of mode func at SS, TT and FF       ``dmvd_SS.lib``, ``dmvd_TT.lib``, ``dmvd_FF.lib``  ``views/``
netlist, and netlist with ``VDD`` and ``VSS``     ``dmvd.v``, ``dmvd_pg.v``                          no
parasitics at SS and FF                           ``dmvd_SS.spef``, ``dmvd_FF.spef``                 no
constraints of the modes func, shift and capture  ``dmvd_func.sdc``, ``dmvd_shift.sdc``,             no
                                                  ``dmvd_capture.sdc``
clock trunk by layer                              ``trunk_layers.txt``                               no
SRAM instances in the GDS                         ``phantoms.txt``                                   no
================================================  =================================================  ==========

The SPEF files are sign-off's own extraction of the same database. Sign-off uses one set
of RC rules for both corners, and the two files are equal. Each SDC file is written
from the constraints as read on the final database, and needs nothing from the sign-off
installation. The
Liberty models carry ``VDD`` and ``VSS`` as supply pins and have no input drivers. The
stages behind ``make views`` are ``libs``, ``synth``, ``floorplan``, ``scan``, ``pdn``,
``place``, ``cts``, ``groute``, ``route``, ``eco``, ``trunk``, ``final`` and ``gds``, with logs in
``build/dmvd/logs``. ``make ci`` is the test command and stops at placement.

Memories in the GDS
-------------------

The kit ships no layout for its SRAMs, so ``dmvd.gds`` carries both masters,
``fakeram_256x64`` and ``fakeram7_64x256``, as phantom cells. Each is an empty structure
under the master's name, and its 14 instances are placed and oriented as in the DEF.
The chip-level merge must supply the memory's own layout under that name. The GDS holds
no shape of the memories' LEF abstracts, so nothing lies on top of that layout. Sign-off
ran DRC and LVS of the block with the memories as black boxes, drawn as their LEF pins,
and held the block's metal to spacing and shorts against them.

``make views-check`` reads the GDS back and finds each instance at its DEF place, and it
writes the list below to ``phantoms.txt``. The place is the lower-left corner of the
placed outline, as in DEF, and FN is mirrored about the vertical axis. The list is that
of the release 1.7 run, equal to that of releases 1.2 to 1.6.

=======================  ===================  ========  ========  ===========
Instance                 Master               x (um)    y (um)    Orientation
=======================  ===================  ========  ========  ===========
``u_win_bank_0.u_ram``   ``fakeram_256x64``   2.160     123.744   FN
``u_win_bank_1.u_ram``   ``fakeram_256x64``   24.880    123.744   FN
``u_win_bank_2.u_ram``   ``fakeram_256x64``   47.600    123.744   FN
``u_win_bank_3.u_ram``   ``fakeram_256x64``   2.160     81.168    FN
``u_win_bank_4.u_ram``   ``fakeram_256x64``   24.880    81.168    FN
``u_win_bank_5.u_ram``   ``fakeram_256x64``   47.600    81.168    FN
``u_win_bank_6.u_ram``   ``fakeram_256x64``   187.590   123.744   N
``u_win_bank_7.u_ram``   ``fakeram_256x64``   210.310   123.744   N
``u_win_bank_8.u_ram``   ``fakeram_256x64``   233.030   123.744   N
``u_win_bank_9.u_ram``   ``fakeram_256x64``   187.590   81.168    N
``u_win_bank_10.u_ram``  ``fakeram_256x64``   210.310   81.168    N
``u_win_bank_11.u_ram``  ``fakeram_256x64``   233.030   81.168    N
``u_cand_bank_0.u_ram``  ``fakeram7_64x256``  129.955   2.160     FN
``u_cand_bank_1.u_ram``  ``fakeram7_64x256``  183.205   2.160     N
=======================  ===================  ========  ========  ===========

Releases 1.0 and 1.1 streamed the memories' LEF abstracts (signal pins, M4 supply
stripes and obstructions) as drawn metal instead. Sign-off read that metal as the
memories' layout and marked M4.S.2 and M4.W.5 between a ``fakeram_256x64`` pin and the
end of its own supply stripe, and on its unconnected ``rd_out[63:60]`` pins. Those
releases listed both rules as faults of the sign-off command, which was wrong, since the
block's own stream drew the shapes. Their GDS files must not be merged at chip level.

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
``clk_core``  SS      R3       262.1 ps         227.8 ps       312.4 ps
``clk_core``  SS      R5       264.7 ps         228.4 ps       315.3 ps
``clk_core``  SS      R6       266.1 ps         232.7 ps       323.3 ps
``clk_core``  SS      R7       267.5 ps         232.4 ps       314.9 ps
``clk_core``  SS      R8       289.1 ps         252.9 ps       337.2 ps
``clk_core``  FF      P6       203.6 ps         175.4 ps       247.0 ps
``clk_core``  FF      P7       177.9 ps         152.9 ps       220.5 ps
``clk_core``  FF      R1       179.3 ps         156.2 ps       209.6 ps
``clk_core``  FF      R2       179.4 ps         156.1 ps       209.7 ps
``clk_core``  FF      R3       179.5 ps         155.2 ps       210.7 ps
``clk_core``  FF      R5       180.2 ps         155.8 ps       211.7 ps
``clk_core``  FF      R6       180.7 ps         154.7 ps       223.1 ps
``clk_core``  FF      R7       181.8 ps         154.8 ps       216.4 ps
``clk_core``  FF      R8       196.6 ps         170.5 ps       231.5 ps
``clk_reg``   SS      P6       79.2 ps          63.8 ps        93.5 ps
``clk_reg``   SS      P7       68.0 ps          54.5 ps        80.2 ps
``clk_reg``   SS      R1       67.9 ps          54.5 ps        80.1 ps
``clk_reg``   SS      R2       68.1 ps          54.6 ps        80.3 ps
``clk_reg``   SS      R3       66.4 ps          57.1 ps        77.7 ps
``clk_reg``   SS      R5       66.4 ps          57.1 ps        77.7 ps
``clk_reg``   SS      R6       66.5 ps          57.0 ps        77.4 ps
``clk_reg``   SS      R7       67.0 ps          57.1 ps        79.9 ps
``clk_reg``   SS      R8       66.0 ps          55.2 ps        75.9 ps
``clk_reg``   FF      P6       48.2 ps          36.6 ps        58.0 ps
``clk_reg``   FF      P7       44.8 ps          33.8 ps        53.7 ps
``clk_reg``   FF      R1       44.8 ps          33.8 ps        53.6 ps
``clk_reg``   FF      R2       44.9 ps          33.9 ps        53.7 ps
``clk_reg``   FF      R3       41.7 ps          35.6 ps        49.5 ps
``clk_reg``   FF      R5       41.7 ps          35.6 ps        49.5 ps
``clk_reg``   FF      R6       42.2 ps          36.0 ps        49.6 ps
``clk_reg``   FF      R7       42.7 ps          36.1 ps        52.1 ps
``clk_reg``   FF      R8       41.3 ps          33.4 ps        47.6 ps
============  ======  =======  ===============  =============  ===========

The flops behind the ports lie within 22.1 ps (run P6), 19.4 ps (run P7), 10.5 ps (R1),
9.9 ps (R2), 13.2 ps (R3), 12.1 ps (R5), 17.7 ps (R6), 16.3 ps (R7) and 13.7 ps (R8) of the mean at SS, against a
limit of 62.5 ps.

The Liberty models carry the latency as minimum and maximum clock-tree arcs on each clock
pin, so the SoC timer takes it from the model and needs no latency setting of its own.
The committed models of release 1.7 give 256.4 to 319.5 ps at SS and 174.9 to 217.5 ps
at FF for ``clk_core`` (the minimum and maximum clock-tree arcs over both edges), and
45.3 to 56.8 ps and 29.5 to 39.2 ps for ``clk_reg`` (release 1.6: 234.7 to 295.9 ps at
SS for ``clk_core``). The tree of release 1.7 is about 20 ps longer, because its trunk
legs have two more repeaters and every branch is balanced to the latest one. The spine
must be balanced against the views that are integrated, since each run's tree differs
(run P6's models gave 275.6 to 348.7 ps at SS). The clock pins load 3.15 fF
(``clk_core``) and 4.50 fF (``clk_reg``) in the SS model.

The smallest hold margin inside the block is +8.7 ps at FF (R8), on
the register port input ``reg_addr[2]`` into ``u_reg_file.address[2]_reg``. Flat timing of the SoC can read hold inside a block a few ps worse
than the block's own sign-off, so a chip-level hold miss of that size inside ``dmvd``
should be read against this figure first.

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

Pin sides and port budgets, abstract of release 1.7 (equal to those of releases 1.2 to 1.6 and run P6):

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
y = 2.1 to 165.8 um. Besides these regular straps, every rail end that lies more than
5.4 um from a strap of its net has a strap of its own nearby, so the abstract of
releases 1.6 and 1.7 have 26 ``VDD`` and 30 ``VSS`` shapes on M9, all of full height (releases
1.2 to 1.5 had 23 and 27, some of them shorter). No two straps of different nets are
closer than 1 um. The extra straps lie at these x centres:

========  ============================================================
Net       x (um)
========  ============================================================
``VDD``   2.808, 128.520, 178.632, 249.048
``VSS``   20.304, 43.092, 68.688, 184.032, 209.088, 219.888, 230.688
========  ============================================================

The abstract blocks M1 to M9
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
R3   1.83%         1.60%         109.4 mW
R5   1.83%         1.59%         109.4 mW
R6   2.19%         1.80%         106.9 mW
R7   1.22%         1.59%         106.9 mW
R8   1.08%         1.32%         106.4 mW
===  ============  ============  ===============

R1, R2, R3, R5, R6, R7 and R8 are the release 1.0, 1.1, 1.2, 1.4, 1.5, 1.6 and 1.7 runs; the
release 1.3 run (R4) recorded no sign-off figures. R6 missed the limit on ``VDD`` at one
rail end in the channel between the list macros, which R7's end straps mend. From R6 on
the workload run also holds the first-CU CTUs with idle cycles between them, so their
power is not comparable with the earlier runs'. R8's workload has three more such CTUs.

The drop of the SoC grid down to the straps adds to these figures. With the release 1.7
layout about 0.92% of the limit is left for the SoC grid on ``VDD`` and about
0.68% on ``VSS``.

Resets
------

Each reset asserts asynchronously and is released synchronously to its own clock. The
minimum lengths, from the Interface document (section Resets), are 16 ``clk_core``
cycles and 4 ``clk_reg`` cycles for ``rst_core_n`` and 4 ``clk_reg`` cycles for
``rst_reg_n``. That document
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
location, with their order in ``build/dmvd/reports/scan_chains.tsv``. The tester drives
both clocks from one waveform, so hold between ``clk_core`` and ``clk_reg`` is timed and
repaired in shift and capture, and a capture cycle may pulse both clocks. Only ``func``
leaves that hold untimed, where the clocks are asynchronous.

==========  ============  ==========  ==============
Chains      Clock         Flops each  At ``scan_out``
==========  ============  ==========  ==============
0, 1, 3, 5  ``clk_core``  1,604       as shifted in
2, 4, 6     ``clk_core``  1,603       inverted
7           ``clk_reg``   174         as shifted in
==========  ============  ==========  ==============

The scan flops (``SDFH``) have only a QN output, so every stage inverts, and a chain
returns a bit inverted when its length is odd. The shift test flushed a random pattern
through all eight chains of the final netlist of release 1.7 with these lengths and
polarities. The four flops of the reset synchronizers are not in any chain.

Estimates from the SRAM models
------------------------------

The two SRAM masters (``fakeram_256x64``, ``fakeram7_64x256``) have a typical view only,
which the flow uses at every corner. Their arcs carry another 10% of derate each way
(1.19 late, 0.85 early), and sign-off reports every path through them as an estimate.
That covers the setup and hold margin of every path that starts or ends at a bank, and
the arrival at the SRAM clock pins, which are among the latest sinks above. Sign-off
adds 4 mW for each window bank and 2 mW for each list to the simulated power. The
84.1 mW of macro power (runs P6, P7, R1, R2, R3, R5, R6, R7 and R8), and the power and IR drop figures above, are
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
       corner and requires 1.09, 90 ps and 60 ps (all nine pass in runs P6, P7, R1, R2,
       R3, R5, R6, R7 and R8). Since R6 it also requires that shift and capture time hold
       between the two clocks.
       These are tighter than the kit, which has no derate and allows 320 ps. No check
       reads back the early, net or SRAM derates.
   * - ``flow/groute.tcl``, ``set_routing_layers -clock M6-M7``, repeated in
       ``flow/route.tcl`` and ``flow/eco.tcl``
     - Holds the non-leaf clock nets, the trunk included, to M6 and M7 apart from pin
       access. ``flow/cts.tcl`` builds the tree on M4 to M7 estimates, and the rule
       takes effect at global route. No collateral changes.
     - Our ``trunk_layers`` check measures the trunk nets by layer, not the legs and
       upper tree levels. R2, R4, R5, R6, R7 and R8 pass it with 0.00 um outside M6 and M7, R3 fails it with 55.47 um on M4 and
       13.70 um on M3 (R1 failed it with
       1.28 um on M5, run P6 with 1.92 um on M5, run P7 with 3.22 um on M4 and 3.32 um
       on M5).
   * - ``flow/groute.tcl`` and ``flow/eco.tcl``, M5 blockage under the trunk
     - Blocks M5 under the trunk's M6 guides, apart from 1.5 um around its pins, and
       routes again. The post-route stage does the same for every trunk leg that it
       routes anew.
     - ``trunk_layers``: together with the ``VIA56`` stack pads of ``flow/pdn.tcl`` it
       took the trunk from 6.54 um off M6-M7 (run P7) to 1.28 um on M5 (R1), and with
       the post-route blockage to 0.00 um (R2). R3 has 69.6 um off M6-M7 on three legs,
       whose global-route guides already lie on M3 and M4.
   * - ``flow/groute.tcl``, trunk guides kept from the first route
     - The second global route, around the M5 blockage, can take trunk guides off M6
       and M7 where those layers are full. The stage keeps the first route's trunk
       guides and writes them back at the end. Where the first route puts a trunk
       guide below M6 outside pin access, the stage blocks that layer there and routes
       again, and it stops if a guide is still off M6-M7 after three attempts. No collateral changes; the stage's timing estimate still follows the
       second route of those nets.
     - The stage's log lists the guides that the second route took off M6-M7 (14 in R3,
       R4 and R5, 3 in R6, 4 in R7, 9 in R8) and the nets written back. In R8 the first
       route put one leg below M6, the second attempt another, and the third none. ``trunk_layers`` in guide mode: 71.8 um off
       M6-M7 in R3's ``7_groute.odb``, 0.00 um in R4's and R5's.
   * - ``flow/trunk.tcl``, trunk stage after the post-route stage
     - Routes a trunk net again wherever its wire runs below M6 with an end outside
       1.5 um of its own pins, with that layer blocked over the segment. The openings
       of the M5 blockage around trunk pins let the router jog a neighbouring leg
       there.
     - R4 and R5: one 0.13 um M5 jog of ``clk_trunk_6_out`` found and routed again, R6, R7 and R8:
       none found, 0
       router violations, ``trunk_layers`` passes.

Open
----

Release 1.7 (R8) is signed off. What remains:

- Hold is +8.7 ps at FF (R8), the smallest margin of the block, and the worst data
  transition is 80.3 ps against 90 ps.
- Sign-off counts mutant 93 as a survivor. It changes no behaviour at the ports, and
  the whitebox test in ``tests/whitebox`` catches it.
- No bench run takes a snapshot copy again after a register reset, because at 800 and
  200 MHz the synchronized acknowledge never falls inside the settle cycles.
- DRC ran on the 89 windows of 442 that sign-off draws, with the memories as black
  boxes; the chip-level merge checks the whole die with the memories' own layout.
- The GDS files of releases 1.0 and 1.1 carry the memories' abstracts as drawn metal and
  must not be merged (section Memories in the GDS).
