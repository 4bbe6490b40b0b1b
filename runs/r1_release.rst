Release 1.0 run
===============

The release run built the block from a clean clone of commit ``17ef5f8`` with an empty
build folder and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. Before its post-route
stage started, the clone was brought to commit ``6a1170d``, which changes only
``flow/eco.tcl`` and the run records, so every stage before it is what a clean build of
``6a1170d`` makes (its stamps hash the stage inputs, which did not change). The views
that the run built and the pending list were then committed as ``83c2b06``, and the
figures that ``--record`` wrote as ``5af47ee``, release 1.0. ``signoff run
signoff/dmvd.toml --release`` ran on the same build with the files of ``5af47ee``.
Stages are the run's own from synthesis on. The placement and the tree came out
identical to run P7's (same cell counts and tree figures), as expected at a fixed thread
count.

New against P7: the M5 to M6 vias of the supply stacks are ``VIA56`` (13,527 replaced),
M5 is blocked under the trunk's M6 guides (585.2 um), the post-route stage balances the
clock roots on extracted parasitics (three delay buffers, ahead of the two large
ungated branches and the beat gate) and clears the 45 nets whose wires were split on a
pin part without an access track before its one detailed route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 13.5 min
     - 74,313 cells at synthesis
   * - clock tree
     - 3.1 min
     - 15 balance buffers, 0 slew misses, hold +25.3 / +8.2 ps (SS / FF, estimate)
   * - global route
     - 11.0 min
     - 0 overflow on every layer, setup +154.9 ps, hold +29.2 / +10.0 ps
   * - detailed route
     - 23.5 min, 10.9 GB
     - 0 router violations
   * - post-route stage
     - 10.5 min, 14.0 GB
     - 3 slew misses before; 11 buffers, 117 hold buffers, 3 clock balance buffers;
       45 split nets cleared; 0 router violations
   * - views
     - about 15 min
     - all read back
   * - sign-off and own checks
     - about 45 min
     -

Sign-off
--------

``make signoff`` (sign-off at ``6a1170d``, committed views still those of run P6):

.. code-block:: text

   SIGNOFF FAIL dmvd (not signed off): 27 passed; failed: rebuilt, faults; open: drc;
   not applicable: frozen, antenna, levels, record

``rebuilt`` failed on the three Liberty models, which were P6's (the LEF was equal).
``faults`` failed on ``trunk_on_m5`` alone: its command must pass on the clean copy
first, and ``trunk_layers`` fails there. The ten other faults each turned their check to
fail. ``record`` wrote ``runs/signoff.csv``. The own checks gave:

.. code-block:: text

   PASS slvt_share
   PASS outline
   PASS clock_skew
   FAIL trunk_layers: trunk length outside pin access on M5 1.28 um
   PASS sdc_readback
   reset_x passed (RTL)
   reset_x passed (final.v)
   scan passed (final.v, 8 chains, 349 s of simulation)
   loop test passed
   whitebox: 12 runs pass
   PASS macro_pin_edges: 2738 pins of 14 macros checked, 420 own gaps, 148 lone pins, 72 sign-off markers of M4.S.2 and M4.W.5
   signoff: 10 passed, 2 failed

``make signoff`` took 116 minutes in all.

``signoff run --release`` at ``5af47ee``, on the same build (37 minutes):

.. code-block:: text

   SIGNOFF FAIL dmvd (not signed off): 29 passed; failed: drc, faults; not applicable:
   frozen, antenna, levels

A release allows no open item, so the two M4 rules and the fault ``trunk_on_m5`` fail
there although ``signoff/pending`` lists them. ``rebuilt`` passed on the committed LEF
and Liberty models, ``record`` on ``runs/signoff.csv`` and ``lock`` on the locked limits.
A run without ``--release`` was not repeated at ``5af47ee``.

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - Release
   * - setup WNS func, SS / TT / FF
     - +220.6 / +348.2 / +397.8 ps
     - +193.6 / +345.7 / +396.3 ps
   * - hold WNS, SS / TT / FF (all modes)
     - +25.1 / +12.2 / +5.9 ps
     - +25.3 / +9.4 / +1.6 ps
   * - shift and capture setup at SS
     - +7,083 ps
     - +7,093 ps
   * - clk_core insertion, SS / FF
     - 319.6 / 220.5 ps
     - 307.7 / 209.6 ps
   * - clk_core skew, SS / FF
     - 82.7 / 56.1 ps
     - 62.2 / 42.2 ps
   * - clk_reg insertion and skew at SS
     - 80.2 / 18.3 ps
     - 80.1 / 18.2 ps
   * - worst clock transition at TT
     - 59.1 ps
     - 47.4 ps
   * - trunk by layer (outside pin access)
     - M4 3.22, M5 3.32, M6 602.0, M7 609.2 um
     - M5 1.28, M6 604.8, M7 608.8 um
   * - DRC beyond a stock block
     - 84 markers
     - 72 markers (66 M4.S.2, 6 M4.W.5), all inside the SRAM abstracts
   * - static IR drop VDD / VSS
     - 1.80 / 1.81%
     - 1.81 / 1.66% (12.6 mV)
   * - power at TT on the workload
     - 109.4 mW
     - 109.3 mW (84.1 mW macros, 1.94 mW leakage)
   * - SLVT share
     - not measured
     - 6.82% of 89,129 cells
   * - placed cells, cell area, utilization
     - 89,153, 12,325 um2
     - 89,129, 12,321 um2, 59.34%
   * - signal wire
     - 547,660 um
     - 546,929 um

The latest clock sink is the clock pin of window bank 9 (307.7 ps, on the L1 hub), the
earliest bank 1's (228.5 ps early, on the L0 hub). The flops behind the ports lie within
10.5 ps of sign-off's mean arrival (263.7 ps at SS), against 62.5 ps.

Clock stages
------------

The latest and the earliest sink at SS on sign-off's extraction, stage by stage as in
P7's record (delays include the wire into each stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest: window bank 9 clock, late
     - Earliest: window bank 1 clock, early
   * - port driver and wire
     - 7.3
     - 5.4
   * - ``clk_trunk_0``, ``_1``, ``_2``
     - 22.0, 31.8, 44.0 (105.1)
     - 18.7, 27.1, 36.9 (88.1)
   * - leg repeaters
     - 33.7, 29.2
     - 26.7, 23.5
   * - balance buffer
     - 26.2
     - none
   * - SRAM hub
     - 15.8 (``l1``)
     - 22.4 (``l0``)
   * - hub tree levels
     - 16.6, 22.3
     - 14.1, 15.9
   * - SRAM leaf and wire to the pin
     - 55.8, 3.0
     - 34.9, 2.9
   * - arrival
     - 307.7 ps
     - 228.5 ps

The tree builder also buffered the hub nets (two levels), since they are on its list of
tree nets. The L1 leaf wires are longer than the L0 ones, which puts the L1 banks at the
late end and the L0 banks at the early end of the spread.

Trunk report
------------

``make trunk-report`` on the release database (``build/dmvd/views/trunk_layers.txt``):

.. code-block:: text

   trunk: 17 nets, the clk_core port's and those of 16 buffers
   pin access: wires on M1, M2, M3, M4, M5 within 1.5 um of a pin box of the net, and the vias there
   layer      trunk um    access um  vias up  access vias
   M1             0.00         0.00        0           42
   M2             0.00         1.87        0           43
   M3             0.00         6.03        0           37
   M4             0.00         3.12        0           37
   M5             1.28         2.07       14           40
   M6           604.76         0.00       58            0
   M7           608.77         0.00        0            0
   FAIL trunk_layers: trunk length outside pin access on M5 1.28 um

Views
-----

``make views`` built the GDS, the abstract, the Liberty models at SS, TT and FF, both
netlists, the SPEF at SS and FF (sign-off's own extraction of this database) and the
three SDC files, and read each back:

.. code-block:: text

   readback abstract: dmvd 251.910 x 167.940 um, 707 signal pins, VSS on M9, VDD on M9
   readback arcs SS: 105 Reg Clk to Q, 493 hold, 495 setup, 2 min clock tree path, 2 max clock tree path
   readback top: dmvd_top links one dmvd instance with 707 pins
   readback netlist with supplies: 625847 instances, 1251694 supply pins all on VDD or VSS, ports VDD and VSS
   readback constraints func: no name unmatched; SS setup 193.6 ps, hold 25.3 ps; FF setup 396.5 ps, hold 1.6 ps
   readback constraints shift: no name unmatched; SS setup 7575.8 ps, hold 30.7 ps; FF setup 7745.0 ps, hold 6.9 ps
   readback constraints capture: no name unmatched; SS setup 7092.6 ps, hold 25.3 ps; FF setup 7500.4 ps, hold 1.6 ps

The shift SDC's read-back setup is 483 ps better than sign-off's, because OpenSTA passes
no clock through a gate whose enable is held at 1 and so takes another reference
register for the port budgets. Func and capture agree with sign-off.

What failed or went unchecked
-----------------------------

- ``trunk_layers`` failed (1.28 um on M5), and so its fault could not be planted.
- DRC ran on 89 of the 442 windows. ``macro_pin_edges`` covers the block's M4 at every
  macro pin over the whole die, but the other rules were judged on the drawn windows only.
- Hold at FF is +1.6 ps, 4.7 ps below P7's, after 117 hold buffers in the post-route stage.

After the release
-----------------

The 1.28 um on M5 lie on two trunk legs, ``clk_trunk_11_out`` (1.02 um in five jogs)
and ``clk_trunk_6_out`` (0.26 um in two), whose loads changed when the post-route stage
put a balance buffer ahead of the beat gate and the south-east branch. The stage routed
them again on new guides, which the blockage made at global route does not cover, and
between the stack pads every 10.8 um they hopped between M6 tracks on M5. Commit
``89a4933`` makes the blockage a procedure that the post-route stage calls again for the
legs it routes anew, and clears the other nets with M5 wires under the new blocks (16
here). On a copy of the release run's ``8_route.odb`` that stage gave:

.. code-block:: text

   trunk legs routed again: 3, M5 blocks under them: 14, nets moved off M5: 16
   router violations: 0
   M5             0.00         2.07        0           40
   M6           604.76         0.00       60            0
   M7           608.77         0.00        0            0
   PASS trunk_layers
   clk_core  SS      10949    14    307.6    288.2    271.1    228.4    36.5    17.0    62.2
   clk_core  FF      10949    14    209.6    194.9    185.1    156.2    24.4    11.2    42.2

The flow's own timing after that stage was setup +192.8 ps at SS and hold +2.3 ps at
FF (release: +193.6 and +2.2 ps on the same estimate). Fill, the GDS, the views and
sign-off were not run on it, so the release figures above stand, and ``trunk_layers``
stays in ``signoff/pending`` until a full run.

The release 1.1 run used this stage in a full clean build and kept the whole trunk on M6
and M7 (record below).
