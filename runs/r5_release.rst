Release 1.4 run
===============

The run built the block from a clean clone of commit ``6f4d056`` with an empty build
folder and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The stages of the flow are
those of ``191daef``, as in the release 1.3 run; the commits since change documents and
the committed views only. Release 1.4 is commit ``ce398a8``: the views of release 1.3,
which this build gives again byte for byte, and the figures of a recording sign-off run
in ``runs/signoff.csv``. ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` then ran on
the same build with the files of ``ce398a8``.

What happened on the way, in order:

- The make of the build was stopped during the views stage, before its sign-off step, by
  a process watch of ours whose pattern matched its own command line. No sign-off had
  started. The make at ``ce398a8`` redid only the views steps that had not finished.
- The record was written by ``signoff run signoff/dmvd.toml --record -j 6`` with the
  files of ``6f4d056`` on the build of release 1.3, beside this build. That build and
  this one agree in every stage database, the final DEF and netlist, the GDS apart from
  its dates, and the views (comparison below), so the figures are those of this build.
  ``--release`` compares its figures with the record, and its ``record`` check passed.

Repeatability
-------------

The stage outputs of this build and of the release 1.3 build, compared byte for byte:

.. code-block:: text

   same  1_synth.v            same  8_route.odb
   same  2_floorplan.odb      same  8_route.spef (apart from *DATE)
   same  3_scan.odb           same  8_eco.odb
   same  4_pdn.odb            same  8_eco.spef (apart from *DATE)
   same  5_1_global.odb       same  8_trunk.odb
   same  5_2_stitch.odb       same  final.odb, final.def, final.v
   same  5_place.odb          same  final.gds (apart from its dates)
   same  6_cts.odb            same  views/dmvd.lef
   same  7_groute.odb         same  views/dmvd_SS.lib, dmvd_TT.lib, dmvd_FF.lib

``final.gds`` was compared with the date fields of its library and structure headers
cleared (same SHA-256); the SPEF files differ only in their ``*DATE`` line. The
committed views of release 1.3 equal this build's LEF abstract and Liberty models byte
for byte, and so do the pictures ``final.png`` and ``congestion.png``.

The release 1.3 build was a clean build of ``4e8edef`` up to the post-route stage,
continued at ``191daef`` from the trunk stage on, and its later stages were also equal to
a second run at ``THREADS=6``. The tree database of both builds is byte-identical to that
of release 1.2.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 38.1 min
     - 74,299 cells at synthesis; global placement 28.9 min, alone on the machine
   * - clock tree
     - 8.6 min
     - byte-identical to release 1.2 and 1.3
   * - global route
     - 29.1 min
     - 0 overflow; the second route took the same 14 trunk guides off M6-M7, and the
       first route's guides were written back
   * - detailed route
     - 64.5 min, 11.0 GB
     - 0 router violations; the same violation count after every pass as in release 1.3
   * - post-route stage
     - 29.1 min, 14.1 GB
     - 3 clock balance buffers, 839 hold buffers; 0 router violations
   * - trunk stage
     - 23.0 min, 11.2 GB
     - 1 segment (0.13 um of M5 on ``clk_trunk_6_out``) routed again, 0 left
   * - final, GDS, pictures and views
     - about 55 min, with the views' extraction step run twice (above)
     - all read back, 14 phantom instances at their DEF places
   * - sign-off (``--release``) and own checks
     - 62 min (sign-off alone, ``-j 14``) and about 25 min
     -

The detailed route took 55.0 min of elapsed time for the same passes that took 34.5 min
in the release 1.3 build, with 8 threads in both; its CPU time was 6 h 39 min against
4 h 11 min. The release 1.3 build ran its recording sign-off run (``-j 6``) beside the
post-route and trunk stages of this one.

Sign-off
--------

The recording run, ``signoff run signoff/dmvd.toml --record -j 6`` at ``6f4d056`` on the
release 1.3 build:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 1422 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmvd: 30 passed; not applicable: frozen, antenna, levels, record

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` at ``ce398a8`` on this build:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 1465 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmvd: 31 passed; not applicable: frozen, antenna, levels

Every check passed: ``rebuilt`` (4 of 4, the committed LEF and Liberty models equal the
build's), ``record`` (17 of 17, the figures equal ``runs/signoff.csv``), ``faults`` (10
of 10, each planted fault turned its own check to fail, ``trunk_on_m5`` included),
``slack`` (63 of 63), ``electrical`` (19 of 19), ``drc`` (0 markers on 89 of 442
windows, 52,756 markers in 19 rules that stock blocks break too, not judged), ``lvs``
(7 of 7), ``routing`` (6 of 6), ``ir``, ``clocks``, ``sdc``, ``exceptions``, ``macros``,
``grid``, ``power``, the bench, coverage, mutants, equivalence and gate-level simulation.
``frozen``, ``antenna`` and ``levels`` do not apply to this block. Every figure of this
run's report equals that of the recording run, apart from the RTL simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.4
   * - setup WNS func, SS / TT / FF
     - +209.6 / +339.1 / +388.5 ps
     - +200.3 / +337.0 / +388.9 ps
   * - hold WNS, SS / TT / FF (all modes)
     - +21.2 / +14.1 / +5.7 ps
     - +32.7 / +17.4 / +5.8 ps
   * - shift and capture setup at SS
     - +7,077 ps
     - +7,078 ps
   * - clk_core insertion, SS / FF (latest sink, own check)
     - 312.4 / 210.7 ps
     - 315.3 / 211.7 ps
   * - clk_core skew, SS / FF (own check)
     - 67.6 / 44.2 ps
     - 69.7 / 44.7 ps
   * - trunk off M6-M7
     - 69.6 um (M2 0.11, M3 13.70, M4 55.47, M5 0.27)
     - 0.00 um
   * - trunk on M6, M7
     - 543.4 / 597.6 um
     - 602.3 / 607.8 um
   * - DRC markers (89 of 442 windows)
     - 0
     - 0
   * - IR drop VDD / VSS
     - 1.83% / 1.60%
     - 1.83% / 1.59%
   * - power at TT (estimate)
     - 109.4 mW
     - 109.4 mW, 84.1 mW of it in the memories
   * - placed cells, cell area
     - 89,653, 12,361 um2
     - 89,696, 12,364 um2
   * - SLVT share (own check)
     - 6.77%
     - 6.77% (6,073 of 89,696)
   * - wire length
     - 548,581 um
     - 548,736 um
   * - worst transition, data at SS / clock
     - 80.7 / 50.6 ps
     - 83.0 / 50.7 ps
   * - hold buffers of the post-route stage
     - 800
     - 839

Own checks
----------

``make signoff`` ran the eleven own checks after sign-off, on the final database and
sign-off's extraction of it: ``slvt_share`` (6.77% SLVT), ``outline``, ``clock_skew``
(``clk_core`` insertion 315.3 ps at SS and 211.7 ps at FF, skew 69.7 and 44.7 ps; the
latest sinks are SRAM clock pins at SS), ``worst_paths``, ``trunk_layers``,
``sdc_readback``, the reset tests on the RTL and ``final.v``, the scan flush of all eight
chains, the decision-loop test and the whitebox test. All passed (``signoff: 12 passed, 0 failed``, the sign-off run counted
as the first); the scan flush took 597 s of simulation.

``trunk_layers`` on the final database (``make trunk-report``):

.. code-block:: text

   layer      trunk um    access um  vias up  access vias
   M1             0.00         0.00        0           42
   M2             0.00         1.08        0           45
   M3             0.00         6.50        0           40
   M4             0.00         3.06        0           37
   M5             0.00         1.58        0           40
   M6           602.33         0.00       69            0
   M7           607.81         0.00        0            0
   PASS trunk_layers

The worst setup and hold paths are those of release 1.3 (record of release 1.3), since
the final database is the same: setup +200.3 ps at SS from the search controller's state
to the bank read address registers of the top level, hold +5.8 ps at FF on scan inputs
in ``u_search``.

What was not checked
--------------------

- DRC ran on the 89 windows of 442 that sign-off draws by default, not on the whole die,
  with the memories as black boxes drawn as their LEF pins.
- Power and IR drop take the memories' power from the figures that the sign-off
  configuration states, so both are estimates.
- Mutant 94 survives sign-off's mutant run, as in every release; ``tests/whitebox``
  catches it.
