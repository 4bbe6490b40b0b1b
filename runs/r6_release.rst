Release 1.5 run
===============

Release 1.5 carries three mends of release 1.4 in one layout: the first 16x16 CU of a
CTU now finishes within 350 cycles, hold between ``clk_core`` and ``clk_reg`` is timed
and repaired in shift and capture, and the written reason of the scale table's crossing
names the mechanism that the RTL uses. The run built the block from a clean clone of
commit ``cd85eea`` with an empty build folder at ``THREADS=10``, and continued at
``fd46592`` from the post-route stage on, after that stage had left slew and hold misses
(below). Its sign-off misses the static IR drop limit on ``VDD`` (2.19% against 2%), so
release 1.5 is not signed off.

First 16x16 CU of a CTU
-----------------------

The workload run of the bench now ends with six CTUs whose every 16x16 unit takes the
longest search there is: both windows hold the sample 20 + 10x in column x, the six
candidates tie, and every unit takes six candidate passes, three unit passes and two
8x8 passes in each subblock. On the RTL of release 1.4 the run prints:

.. code-block:: text

   FIGURE ctu_cycles 5607
   FIGURE cu16_cycles 355

so sign-off's goal ``bench_max_cu16_cycles`` (at most 350) fails there. From its first
bank read the unit needs 321 cycles. Before that read the first unit of a CTU waited 34
cycles that nothing overlapped: the load is marked complete four cycles after the 768th
beat, ``cand_unit`` reads the set from the list macro and mirrored the twelve vector
components one per cycle through its four-stage multiplier, the job is handed over, and
``search_ctrl`` prepared the first-row places of all six candidates before the first
pass. For a later CU this runs under the previous unit's search.

The fix shortens the front end by 11 cycles. ``cand_unit`` mirrors the x and y
components of each candidate side by side in two multiplier lanes, 6 issue cycles
instead of 12, and ``search_ctrl`` launches a searched job once the place of its first
usable candidate is written, while the other places are still being prepared; an
assertion holds every later candidate launch to a finished preparation. The second lane
costs 2,303 cells at synthesis by the Yosys count (76,616 against 74,313).

.. list-table::
   :header-rows: 1

   * - Figure (bench)
     - Release 1.4 RTL
     - Release 1.5 RTL
   * - first CU, list closed during the load: last beat after the 768th beat
     - 355
     - 344
   * - first CU, list closed 2 to 42 cycles after the load: after the closing set
     - 353
     - 342
   * - later CU of a CTU
     - 299
     - 299
   * - CTU of sixteen such CUs (``ctu_cycles``)
     - 5,607
     - 5,596
   * - first result beat, searched in full, after the 768th beat
     - 322
     - 311
   * - first result beat, unrefined first unit, after the 768th beat
     - 39
     - 33
   * - decision loop (``tests/loop``)
     - 11
     - 11

Hold between the clocks in the test modes
-----------------------------------------

The common constraints waived hold from ``clk_reg`` to ``clk_core`` and back in every
mode. In shift and capture both clocks come from one tester waveform, so a capture
cycle that pulses both takes the scale table and the acknowledge into 129 ``clk_core``
flops whose clock arrives well after the launching ``clk_reg`` flop's. The waiver is now
in ``func`` only, and the clock tree, global route and post-route stages lift it after
reading the constraints, so they repair this hold too. Our ``sdc_readback`` reports the
hold between the clocks for every mode and corner and fails when a test mode waives it.
On the constraints of release 1.4 it printed:

.. code-block:: text

   capture  SS      ps (periods)  1.090             90                    clk_core 60, clk_reg 60   waived                 FAIL
   miss: shift/FF hold between clk_core and clk_reg waived
   FAIL sdc_readback: 4 misses

The hold itself, in capture on the clock tree database of each flow (placement
parasitics, the flow's own estimate for clock wires), read by a scratch script:

.. code-block:: text

   release 1.4 flow  capture FF hold clk_reg -> clk_core: 129 endpoints, 129 below zero, worst -162.9 ps
   release 1.5 flow  capture FF hold clk_reg -> clk_core: 129 endpoints, 0 below zero, worst 12.1 ps

The repair puts about 15 to 18 hold buffers on each of these paths. Their setup is
bounded by one core period with the clock latency left out, and the worst of them keeps
+542.9 ps of it at SS after the post-route stage.

Reason of the table crossing
----------------------------

The ``qualified`` crossing from ``reg_scale`` to ``core_scale`` gave the reason that
the table holds still while the request is high. The table is written up to about two
``clk_reg`` edges after the request rises, and a register reset sets it at its fourth
edge while the request is high. The reason now says that the table holds still from the
edge before ``snap_ack`` rises until it falls, that the core copies it only on the
synchronized acknowledge, and that a copy that meets a register reset sees the
acknowledge fall within its three settle cycles and is taken again. ``tests/whitebox``
binds checkers of exactly these three statements into ``reg_file`` and ``reg_sync``.
Planted mutants fail them: a hold that starts at the rise of ``snap_ack``, a write
during the acknowledge, a copy on the raw acknowledge or on the request alone, and a
short settle. Deleting the retake fails nothing, because at 800 and 200 MHz a register
reset never lowers the synchronized acknowledge inside the settle cycles, so no run
takes a copy again.

Post-route misses
-----------------

Before this run, the outline had come out at 253.530 x 169.020 um, since the floorplan derived it from
the netlist's cell area, which the second lane had raised to 10,264 um2. That build was
stopped at global route. The floorplan now keeps the outline fixed at RTL freeze, and
the cells fill 53.8% of its core.

The post-route stage of the build at ``cd85eea`` ended with these lines of its own
timing on the extracted database:

.. code-block:: text

   corner FF hold
   clk_core                               -0.4
   slew violations: 14

The 14 slew misses (up to 113.2 ps against 90) lie on seven nets of the candidate list
write data. The flops sit east of the east candidate macro, the buffers that drive both
macros' write pins sit in the channel between the macros, and the stage's hold repair
had put a ``BUFx2`` at the macro's east edge, which then drove the 37 um across the
macro on M6 alone. The hold miss is a write-data pin of the same macro. A new step after
the stage's extraction swaps cells for their twins of another threshold voltage, which
share footprint and pins, so no wire moves: the driver of each net over the limit
becomes faster, and then a buffer on the path of each FF hold endpoint under 5 ps
becomes slower, as long as setup and slew do not suffer. Its report on this database:

.. code-block:: text

   before: 14 slew violations, worst hold -0.4 ps, worst setup 174.4 ps
   slew: hold45063 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   slew: hold45063 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   hold: place29132 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_R for u_cand_bank_1.u_ram/wd_in[155] (-0.39 -> 3.31 ps)
   after: 0 slew violations, worst hold 3.3 ps, worst setup 174.4 ps

Seven ``BUFx2`` hold buffers became faster, two of them by two steps, and three list
write buffers slower. A second build of the stage from the routed database gave the
same swaps.

Static IR drop
--------------

The recording sign-off run failed ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 542 s
           fail drop/VDD: 2.1899 % (at most 2), 15.3 mV at wire43523 (181.71, 42.39)

The worst node is the east end of the rail at y = 42.39 um in the channel between the
list macros. The channel has one ``VDD`` stack, at x = 174.96 um, and the rail carries
the current of the cells east of it over 6.5 um of M1 alone: the voltage falls from
0.6988 V at the stack to 0.6847 V at the rail end. The south-east branch buffer, its
root buffer and a clock balance buffer of the post-route stage sit side by side at that
end. Release 1.4 gave 1.83% on ``VDD``. ``VSS`` is at 1.80% (12.6 mV, near the L0 bank
channel).

Three post-route moves of the three cells towards the stack were tried on the same
routed database, each a change to the post-route stage: onto the stack (2 router
violations left on M1, a short and a spacing beside the stack's vias), 2 um short of it
(5), and 2 um short with two sites of padding on each side (4). None gave a clean route,
so the stage was set back to the form that built this run, and the drop stands in the
pending list with its cause. The fix belongs in the supply grid, a stack at row ends
beside macros or a rule that keeps the branch buffers away from them, and needs a new
layout from the grid stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 21.3 min
     - 76,616 cells at synthesis; global placement 16.0 min
   * - clock tree
     - 4.2 min
     - FF hold +9.7 ps in the stage's own timing
   * - global route
     - 16.5 min
     - 0 overflow; the second route took 3 trunk guides off M6-M7, and the first
       route's guides were written back
   * - detailed route
     - 20.2 min, 11.5 GB
     - 0 router violations
   * - post-route stage
     - 11.3 min, 14.5 GB, and 1.1 min of cell swaps
     - 983 hold buffers, 0 router violations; 14 slew misses and -0.4 ps of FF hold
       mended by the swaps
   * - trunk stage
     - 0.1 min
     - 0 segments off M6-M7
   * - final, GDS, pictures and views
     - about 25 min
     - all read back, 14 phantom instances at their DEF places
   * - sign-off (``--record``) and own checks
     - 32 min (sign-off alone, ``-j 14``) and 11 min
     -

The machine ran these stages at about half the time of the release 1.4 build.

Sign-off
--------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` at ``5128495`` on this build, with the
drop in the pending list:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 555 s
           fail drop/VDD: 2.1899 % (at most 2), 15.3 mV at wire43523 (181.71, 42.39) [open: ...]
   PASS  faults       11 of 11 items passed, 620 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dmvd (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, record

Every other check passed, among them ``slack`` (63 of 63, every mode at SS, TT and FF),
``electrical`` (19 of 19), ``clocks``, ``sdc``, ``exceptions``, ``crossings`` (8 of 8, 128
crossings of the qualified table), ``drc``, ``lvs`` (7 of 7), ``routing`` (6 of 6),
``rebuilt`` (4 of 4), ``goals`` (``bench_max_cu16_cycles`` 344 of at most 350), the bench,
coverage, mutants, equivalence and gate-level simulation. The first recording run, at
``486c44d`` on the same build, failed ``faults`` as well: the fault
``weak_clock_buffer`` named a clock buffer of release 1.4's tree, which this tree does
not have. The fault now finds the southwest branch buffer with the most leaf buffers
(commit ``741995d``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup WNS func, SS / TT / FF
     - +200.3 / +337.0 / +388.9 ps
     - +174.4 / +340.6 / +392.2 ps
   * - hold WNS, SS / TT / FF (all modes)
     - +32.7 / +17.4 / +5.8 ps
     - +32.6 / +14.4 / +5.6 ps
   * - capture hold ``clk_reg`` to ``clk_core``, FF / SS (129 endpoints)
     - not timed
     - +48.5 / +202.0 ps
   * - shift and capture setup at SS
     - +7,078 ps
     - +7,072 ps
   * - clk_core insertion, SS / FF (latest sink, own check)
     - 315.3 / 211.7 ps
     - 323.3 / 223.1 ps
   * - clk_core skew, SS / FF (own check)
     - 69.7 / 44.7 ps
     - 73.6 / 57.3 ps
   * - trunk on M6, M7 (off M6-M7)
     - 602.3 / 607.8 um (0.00 um)
     - 582.3 / 631.4 um (0.00 um)
   * - DRC markers (89 of 442 windows)
     - 0
     - 0
   * - IR drop VDD / VSS
     - 1.83% / 1.59%
     - 2.19% / 1.80%
   * - power at TT (estimate)
     - 109.4 mW
     - 106.9 mW, 84.1 mW of it in the memories
   * - cells at synthesis, placed cells, cell area
     - 74,299, 89,696, 12,364 um2
     - 76,602, 94,194, 12,848 um2
   * - SLVT share (own check)
     - 6.77%
     - 6.04% (5,689 of 94,194)
   * - wire length
     - 548,736 um
     - 564,584 um
   * - worst transition, data at SS / clock at TT
     - 83.0 / 50.7 ps
     - 89.4 / 57.4 ps
   * - hold buffers of the post-route stage
     - 839
     - 983

The power comes from the workload run, which now also holds the first-CU CTUs with idle
cycles between them, so it is not comparable with release 1.4's figure. The capture hold
between the clocks was read by a scratch script on the final database with sign-off's
parasitics; sign-off's own worst hold in capture (+5.6 ps at FF) lies on a scan input
inside ``u_search``.

Own checks
----------

``make signoff`` ran the eleven own checks after sign-off, on the final database and
sign-off's extraction of it: ``slvt_share`` (6.04% SLVT), ``outline``, ``clock_skew``
(``clk_core`` insertion 323.3 ps at SS and 223.1 ps at FF, skew 73.6 and 57.3 ps),
``worst_paths``, ``trunk_layers``, ``sdc_readback`` (hold between the clocks timed in all
six test-mode corners), the reset tests on the RTL and ``final.v``, the scan flush of all
eight chains, the decision-loop test and the whitebox test with the new snapshot
checkers. All passed (``signoff: 12 passed, 0 failed``, where
the sign-off run counts as passed because ``signoff`` exits 0 when all that failed is in
the pending list); the scan flush took 305 s of simulation.

``trunk_layers`` on the final database (``make trunk-report``):

.. code-block:: text

   layer      trunk um    access um  vias up  access vias
   M1             0.00         0.00        0           40
   M2             0.00         0.83        0           42
   M3             0.00         5.75        0           36
   M4             0.00         2.31        0           36
   M5             0.00         1.52        0           39
   M6           582.29         0.00      114            0
   M7           631.42         0.00        0            0
   PASS trunk_layers

The worst setup path runs at SS from the search controller's subblock state to the bank
read address registers of the top level (+174.4 ps), the worst hold path at FF into a
scan input in ``u_search`` (+5.6 ps).

What was not checked
--------------------

- DRC ran on the 89 windows of 442 that sign-off draws by default, with the memories as
  black boxes drawn as their LEF pins.
- Power and IR drop take the memories' power from the figures of the sign-off
  configuration, so both are estimates.
- Mutant 93 (``first_any`` stuck at 0) survives sign-off's mutant run; ``tests/whitebox``
  catches it.
- No bench run takes a snapshot copy again after a register reset, since at 800 and 200
  MHz the synchronized acknowledge never falls inside the settle cycles.
- No ``--release`` run was made on this build.
