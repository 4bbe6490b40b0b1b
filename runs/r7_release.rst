Release 1.6 run
===============

Release 1.6 is release 1.5 with a new supply grid. The release 1.5 layout missed the
static IR drop limit on ``VDD`` (2.19% against 2%), so it was laid out again from the
grid stage on, with the RTL, constraints and every other stage unchanged. The run built
the block from a clean clone of commit ``5876734`` with an empty build folder at
``THREADS=10``. Its sign-off passed ``ir`` but failed ``drc`` at four of the new straps
(below), so the build was continued at ``ca11071`` from the grid stage on, and sign-off
ran on that build at ``243114d``, which adds its views.

Cause
-----

The release 1.5 sign-off put the worst node at the east end of the rail at y = 42.39 um
in the channel between the list macros:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 542 s
           fail drop/VDD: 2.1899 % (at most 2), 15.3 mV at wire43523 (181.71, 42.39)

The rails of that channel run from x = 164.3 to 182.1 um, and their last ``VDD`` strap
was at 174.96 um, so 7.1 um of M1 carried the current of every cell east of it from
one side. The south-east branch buffer, its root buffer and a clock balance buffer sit
at that end. A rail end fed from one side drops as much as a rail twice as long between
two stacks, and the regular straps leave at most 5.4 um on either side of a cell.
Other rail ends beside the macros and at the core edges lay up to 10.8 um from a strap
of their net, but drew less current.

The grid stage also added a strap pair to each row segment that no regular pair
crossed. pdngen cut those pairs, since each came within 1 um of a regular strap of the
other net, and rebuilt some of them in its channel repair 0.40 to 0.55 um from a strap
of the other net (x = 20.8 and 206.2 um). The kit's rules ask 1 um between M9 edges
longer than 1 um.

Fix
---

The grid stage now gives every rail end that lies more than 5.4 um from a strap of its
net a strap of its own, as near the end as the other net's straps allow, and keeps
every such strap 1.08 um from the other net's straps. The channel pairs are gone. Two
checks at the end of the stage fail it if a rail end lies more than 5.4 um from a stack
of its net, or if two M9 straps of different nets are less than 1 um apart. The first
failed with 496 rail ends while pdngen still dropped the new straps (they were placed
0.4 um from the other net), the second on the channel repair's straps at x = 206.2 and
230.3 um.

The stage's log of the release build:

.. code-block:: text

   end strap: VDD at 2.808 um
   end strap: VDD at 128.520 um
   end strap: VSS at 20.304 um
   end strap: VDD at 249.048 um
   end strap: VDD at 178.632 um
   end strap: VSS at 219.888 um
   end strap: VSS at 43.092 um
   end strap: VSS at 68.688 um
   end strap: VSS at 184.032 um
   end strap: VSS at 209.088 um
   end strap: VSS at 230.688 um
   rail ends: every one within 5.4 um of a stack

The strap at 178.632 um leaves 3.5 um of rail east of it in the list-macro channel,
since a ``VDD`` strap nearer the end would come within 1 um of the ``VSS`` strap at
180.36 um. Before the build, a scratch script placed the cells of the release 1.5 final
database on the new grid and solved the grid with that run's powers and sign-off's
layer resistances: ``VDD`` 2.18% on the old grid and 1.23% on the new one, ``VSS``
1.82% and 1.58%.

The abstract's supply pins change with the grid: 26 ``VDD`` and 30 ``VSS`` straps on
M9, all from y = 2.1 to 165.8 um. The outline, the macro places and the signal pins stay
those of release 1.5.

V1 spacing at the end straps
----------------------------

The first build placed the end straps at the positions that the rule gave, 2.768 um
from the core edge up to 249.142 um. Its sign-off (``make signoff THREADS=14
SIGNOFF_ARGS=--record`` at ``7d05040``) passed ``ir``, with ``VDD`` at 1.24% and ``VSS``
at 1.58%, but failed ``drc``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 451 s
           fail rule/V1.S.3: 7 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (68.83, 98.84) in dmvd, (248.96, 21.31) in dmvd, (68.83, 85.88) in dmvd and 4 more; stock blocks have none

All seven markers lie at the outer cut column of a new strap's stack, 0.18 um from the
strap's centre (x = 43.2, 68.8, 128.4 and 249.0 um), next to a V1 on the pin of a cell,
and none lies at a regular stack. The regular straps are centred on multiples of
0.108 um, which is two sites and three M1 pitches, so their cuts always meet the cells
in the same way, and the new straps were not. The grid stage now snaps an end strap
to that grid, inwards, which moves it by less than 0.108 um (``ca11071``). Every other
check of that sign-off passed, among them ``slack`` with hold +2.7 ps at FF and setup
+175.0 ps at SS, and all own checks passed.

Stages
------

The first build ran every stage from synthesis in about 1 hour 40 minutes. The stages of
the release build, from the grid stage on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - grid and placement
     - 26.1 min
     - the netlist of release 1.5 (76,616 cells at synthesis); global placement 22.1 min
   * - clock tree
     - 5.7 min
     - FF hold +9.7 ps in the stage's own timing
   * - global route
     - 23.9 min
     - 0 overflow; the second route took 4 trunk guides off M6-M7, and the first
       route's guides were written back
   * - detailed route
     - 31.1 min, 11.5 GB
     - 0 router violations
   * - post-route stage
     - 14.5 min, 14.5 GB, and 1.6 min of cell swaps
     - 981 hold buffers, 0 router violations; 2 slew misses and +2.2 ps of FF hold
       mended by the swaps to 0 and +2.9 ps
   * - trunk stage
     - 0.2 min
     - 0 segments off M6-M7
   * - final, GDS, pictures and views
     - about 24 min
     - all read back, 14 phantom instances at their DEF places
   * - sign-off (``--record``) and own checks
     - 38 min (sign-off alone, ``-j 11``), own checks beside and after it
     -

The machine ran these stages about 1.5 times slower than the first build. The cell
swaps of the post-route stage were of the same kind as in release 1.5: one ``BUFx2``
hold buffer in front of the list write data became faster, and three list write buffers
slower (``u_cand_bank_1.u_ram/wd_in[172]``, ``[190]`` and ``[156]``, the worst from
+2.20 to +6.05 ps).

Sign-off
--------

``signoff run signoff/dmvd.toml -j 11 --record`` at ``243114d`` on this build, with
an empty pending list, and the own checks of ``make signoff`` as separate make targets
(below):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 658 s
   PASS  slack        63 of 63 items passed, 661 s
   PASS  drc          3 of 3 items passed, 770 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  faults       11 of 11 items passed, 828 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmvd: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup WNS func, SS / TT / FF
     - +174.4 / +340.6 / +392.2 ps
     - +168.4 ps / +336.4 ps / +388.3 ps
   * - hold WNS, SS / TT / FF (all modes)
     - +32.6 / +14.4 / +5.6 ps
     - +32.2 ps / +14.1 ps / +4.5 ps
   * - capture hold ``clk_reg`` to ``clk_core``, FF / SS (129 endpoints)
     - +48.5 / +202.0 ps
     - +45.6 ps / +198.8 ps
   * - shift and capture setup at SS
     - +7,072 ps
     - +7,067 ps
   * - clk_core insertion, SS / FF (latest sink, own check)
     - 323.3 / 223.1 ps
     - 314.9 ps / 216.4 ps
   * - clk_core skew, SS / FF (own check)
     - 73.6 / 57.3 ps
     - 65.5 ps / 50.5 ps
   * - trunk on M6, M7 (off M6-M7)
     - 582.3 / 631.4 um (0.00 um)
     - 584.0 um / 624.5 um (0.00 um)
   * - DRC markers (89 of 442 windows)
     - 0
     - 0
   * - IR drop VDD / VSS
     - 2.19% / 1.80%
     - 1.22% / 1.59%
   * - power at TT (estimate)
     - 106.9 mW
     - 106.9 mW
   * - placed cells, cell area
     - 94,194, 12,848 um2
     - 94,187, 12,847 um2
   * - SLVT share (own check)
     - 6.04%
     - 6.04%
   * - wire length
     - 564,584 um
     - 563,963 um
   * - worst transition, data at SS / clock at TT
     - 89.4 / 57.4 ps
     - 88.6 ps / 50.2 ps
   * - hold buffers of the post-route stage
     - 983
     - 981

The capture hold between the clocks was read by the scratch script of release 1.5 on
the final database with sign-off's parasitics. Sign-off's own worst hold (+4.5 ps at FF) lies on a scan input inside ``u_search``.

Own checks
----------

The eleven own checks of ``make signoff`` ran as make targets on this build:
``slvt_share`` (6.04% SLVT), ``outline``, ``trunk_layers``, the reset tests on the RTL
and ``final.v``, the scan flush of all eight chains (472 s of simulation), the
decision-loop test and the whitebox test beside the views' read-back before sign-off,
and ``clock_skew`` (``clk_core`` insertion 314.9 ps at SS and 216.4 ps at FF, skew
65.5 and 50.5 ps), ``worst_paths`` and ``sdc_readback`` (hold between the clocks
timed in all six test-mode corners) on sign-off's extraction after it. All passed.

``trunk_layers`` on the final database:

.. code-block:: text

   layer      trunk um    access um  vias up  access vias
   M1             0.00         0.00        0           40
   M2             0.00         0.83        0           42
   M3             0.00         5.33        0           36
   M4             0.00         2.43        0           36
   M5             0.00         1.60        0           39
   M6           584.01         0.00      106            0
   M7           624.51         0.00        0            0
   PASS trunk_layers

The worst setup path runs at SS from the search controller's subblock state to the bank
read address registers of the top level, the worst hold path at FF into a scan input in
``u_search``.

What was not checked
--------------------

- DRC ran on the 89 windows of 442 that sign-off draws by default, with the memories as
  black boxes drawn as their LEF pins. The V1 markers of the first build lay in these
  windows, and other end-strap stacks may lie outside them.
- Power and IR drop take the memories' power from the figures of the sign-off
  configuration, so both are estimates.
- Mutant 93 (``first_any`` stuck at 0) survives sign-off's mutant run; ``tests/whitebox``
  catches it.
- No bench run takes a snapshot copy again after a register reset, since at 800 and 200
  MHz the synchronized acknowledge never falls inside the settle cycles.
- No ``--release`` run was made on this build.
