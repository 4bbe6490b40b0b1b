Release 1.1 run
===============

The run built the block from a clean clone of commit ``51f7c74`` with an empty build
folder and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (about 170 minutes, with a
DRC run of sign-off on the release 1.0 build beside it for part of the time). The views
that it built, its recorded figures and the shorter pending list were committed as
``2acd083``, release 1.1, and ``signoff run signoff/dmvd.toml --release`` then ran on the
same build with the files of that commit.

Two changes separate it from the release 1.0 run. The post-route stage blocks M5 under
every trunk leg that it routes again (commit ``89a4933``), and it repairs hold to a 10 ps
margin instead of 5 ps (commit ``51f7c74``), as the tree and global-route stages do,
because timing at the chip level reads hold inside a block a few ps worse than the block
alone. Every stage up to detailed routing came out identical to the release 1.0 run
(same cell counts, tree figures and global-route slack), as expected at a fixed thread
count.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - about 14 min
     - 74,299 cells at synthesis
   * - clock tree
     - 4.2 min
     - 0 slew misses, hold +25.3 / +8.2 ps (SS / FF, estimate)
   * - global route
     - 15.8 min
     - 0 overflow on every layer, setup +154.9 ps, hold +29.2 / +10.0 ps
   * - detailed route
     - 27.2 min, 10.9 GB
     - 0 router violations
   * - post-route stage
     - 12.7 min, 14.4 GB
     - 2 slew misses before; 3 clock balance buffers, 14 buffers, 674 hold buffers;
       47 split nets cleared; 3 trunk legs routed again under 14 M5 blocks, 12 nets moved
       off M5; 0 router violations
   * - views
     - about 15 min
     - all read back
   * - sign-off and own checks
     - about 45 min
     -

The global-route and detailed-route stages ran slower than in release 1.0 only because
the other sign-off run shared the machine.

Post-route stage
----------------

.. code-block:: text

   clock balance target: 279.4 ps over 10963 sinks
   clock balance buffers: 3
   [INFO RSZ-0046] Found 646 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 674 hold buffers.
   nets to route again: 675
   trunk legs routed again: 3, M5 blocks under them: 14, nets moved off M5: 12
   router violations: 0

At the 10 ps margin the repair found 646 endpoints below it on the routed parasitics
(117 at 5 ps in release 1.0), and gave each one a buffer. The new nets have no
parasitics until the stage extracts again, so the repair reaches 10.0 ps on wire load
estimates. On the extracted layout the worst endpoint at FF then sits at +2.9 ps with all
modes open, and sign-off reads +4.4 ps. The worst paths are scan shifts from a ``QN``
through one ``BUFx2`` into ``SI``, with 37 ps of skew between the two flops. A repair on
extracted parasitics of the new nets would need a second extraction and detailed route
inside the stage, and was not tried.

Sign-off
--------

``make signoff`` (committed views still those of release 1.0):

.. code-block:: text

   SIGNOFF FAIL dmvd (not signed off): 27 passed; failed: rebuilt, faults; open: drc;
   not applicable: frozen, antenna, levels, record

``rebuilt`` failed on the three Liberty models, which were those of release 1.0 (the LEF
was equal). ``faults`` failed only because ``signoff/pending`` still listed
``trunk_on_m5``, which now turned ``trunk_layers`` to fail like the other eleven faults
did with their checks. ``drc`` gave the same two rules as before, 66 markers of M4.S.2 and
6 of M4.W.5, all between shapes of a ``fakeram_256x64`` abstract. The own checks:

.. code-block:: text

   PASS slvt_share
   PASS outline
   PASS clock_skew
   PASS trunk_layers
   PASS sdc_readback
   scan passed (final.v, 8 chains, 280 s of simulation)
   whitebox: 12 runs pass
   PASS macro_pin_edges: 2738 pins of 14 macros checked, 420 own gaps, 148 lone pins, 72 sign-off markers of M4.S.2 and M4.W.5
   signoff: 11 passed, 1 failed

The reset tests on the RTL and the final netlist and the decision-loop test passed too.
``trunk_layers`` on the final database:

.. code-block:: text

   layer      trunk um    access um  vias up  access vias
   M5             0.00         1.92        0           40
   M6           605.20         0.00       58            0
   M7           609.02         0.00        0            0
   PASS trunk_layers

``signoff run --release`` at ``2acd083`` on the same build:

.. code-block:: text

   SIGNOFF FAIL dmvd (not signed off): 30 passed; failed: drc; not applicable: frozen,
   antenna, levels

A release allows no open item, so the two M4 rules fail there although
``signoff/pending`` lists them. Every other check passed, ``faults`` with all eleven
faults, ``rebuilt`` on the committed LEF and Liberty models and ``record`` on
``runs/signoff.csv``.

``signoff run signoff/dmvd.toml`` without ``--release``, at the same commit on the same
build:

.. code-block:: text

   SIGNOFF OPEN dmvd (not signed off): 30 passed; open: drc; not applicable: frozen,
   antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup WNS func, SS / TT / FF
     - +193.6 / +345.7 / +396.3 ps
     - +191.8 / +342.3 / +393.6 ps
   * - hold WNS, SS / TT / FF (all modes)
     - +25.3 / +9.4 / +1.6 ps
     - +31.8 / +13.8 / +4.4 ps
   * - shift and capture setup at SS
     - +7,093 ps
     - +7,093 ps
   * - clk_core insertion, SS / FF
     - 307.7 / 209.6 ps
     - 307.8 / 209.7 ps
   * - clk_core skew, SS / FF
     - 62.2 / 42.2 ps
     - 62.7 / 42.4 ps
   * - trunk on M5, M6, M7
     - 1.28 / 604.8 / 608.8 um
     - 0.00 / 605.2 / 609.0 um
   * - DRC markers (89 of 442 windows)
     - 72 (66 M4.S.2, 6 M4.W.5)
     - 72 (66 M4.S.2, 6 M4.W.5)
   * - IR drop VDD / VSS
     - 1.81% / 1.66%
     - 1.81% / 1.65%
   * - power at TT (estimate)
     - 109.3 mW
     - 109.4 mW
   * - placed cells, cell area
     - 89,129, 12,321 um2
     - 89,697, 12,363 um2
   * - SLVT share
     - 6.82%
     - 6.77%
   * - wire length
     - 546,929 um
     - 547,736 um
   * - worst clock transition
     - 47.4 ps
     - 48.8 ps

What failed or went unchecked
-----------------------------

- DRC ran on 89 of the 442 windows, as before. ``macro_pin_edges`` covers the block's M4
  at every macro pin over the whole die, and the other rules were judged on the drawn
  windows only. A DRC run of sign-off on the release 1.0 build with the same command gave
  the same two rules, so both stay in ``signoff/pending`` as faults of the command. Two
  more draws on this build (``--only drc --seed 4`` and ``5``) gave 16 and 44 markers of
  M4.S.2 and no other rule, and ``macro_pin_edges`` placed every one of them at a gap
  between a bank's own pin and supply stripe:

  .. code-block:: text

     marker M4.S.2 64.272 133.008 64.272 133.032: gap u_win_bank_2.u_ram rd_out[32] | VSS
     PASS macro_pin_edges: 2738 pins of 14 macros checked, 420 own gaps, 148 lone pins, 16 sign-off markers of M4.S.2 and M4.W.5
     marker M4.S.2 41.552 123.792 41.552 123.816: gap u_win_bank_1.u_ram rd_out[0] | VSS
     PASS macro_pin_edges: 2738 pins of 14 macros checked, 420 own gaps, 148 lone pins, 44 sign-off markers of M4.S.2 and M4.W.5
- The hold margin cost 557 more hold buffers than release 1.0 for 2.8 ps more hold at FF,
  because the repair judges its new nets on estimates (see above).
