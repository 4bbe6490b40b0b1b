Release 1.3 run
===============

The run built the block from a clean clone of commit ``4e8edef`` with an empty build
folder, at ``THREADS=8``, up to the post-route stage. The final stage of that build
failed our ``trunk_layers`` check on one 0.13 um M5 jog (below), so a trunk stage was
added (``191daef``). A copy of the build folder was then continued at ``191daef``, where
make redid only the stages whose inputs had changed: the trunk stage, the final stage,
the GDS and the views. The views were committed as ``f593e55``, release 1.3, with an
empty pending list.

On that build, ``make signoff THREADS=14 SIGNOFF_ARGS="--record --release"`` stopped at
once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, since sign-off takes the record and the release bars only in
separate runs. The recording run and a release run after it did not fit in the time
left, so ``signoff run --release`` was not run on this build, and release 1.3 is not
signed off.

The build is not a clean build of ``f593e55`` from an empty folder. What links the two:
the build of ``4e8edef`` gave a ``6_cts.odb`` byte-identical to that of release 1.2
(commit ``e5fc43b``), and the same ``7_groute.odb``, ``8_route.odb``, ``8_eco.odb`` and
``8_trunk.odb`` as a second run of those stages at ``THREADS=6`` from the same tree
database. Nothing else was compared.

Trunk layers
------------

Release 1.2 had three trunk legs off M6 and M7 (69.6 um). The global route stage routes
the design once, blocks M5 under the trunk's M6 guides, apart from 1.5 um around every
trunk pin, and routes the design again. On the tree database of release 1.2, which this
build repeats, the first route kept every trunk guide on M6 and M7. The second took 14
guides of ``clk_trunk_3_out``, ``clk_trunk_12_out`` and ``clk_trunk_15_out`` off them
(our ``trunk_layers`` check on the guides of release 1.2's global-route database: 10.83 um
M3, 58.67 um M4, 2.28 um M5).
``clk_trunk_3_out`` had gone along M6 at y = 41.0 um and up M7 at x = 110.6 um in the
first route; in the second it went up M7 at x = 63.8 um and then 47.3 um along M4 in
the row of the trunk buffers at y = 80.9 um, where M6 carries ``clk_trunk_14_out`` and
the M6 guides of eight other nets. The router picks a path over all layers and assigns
layers afterwards, and a net's layer range gives way where its layers are full along
the path.

The global route stage now keeps the trunk's guides from the first route, stops if any
lies off M6 and M7 outside pin access, and writes them back at the end of the stage.
Its log lists the guides that the second route took off M6 and M7, which are the same
14 in this run, so the listing is seen to find them, and the 11 trunk nets whose guides
it wrote back. Written back, the guides pass ``trunk_layers`` in guide mode (0.00 um off
M6 and M7, M6 665.19 um and M7 636.12 um of guides), and the detailed route put the
whole trunk on M6 and M7 (M6 603.46 um, M7 608.13 um).

The post-route stage routed three legs again, whose loads its clock balance had
changed, under 15 M5 blocks, and their new guides stayed on M6 and M7. The detailed
router then jogged ``clk_trunk_6_out`` on 0.13 um of M5 at x = 162.492 um, 2.2 um from
its own pin. M5 was open there because the blockage leaves 1.5 um around every trunk
pin, and the jog lies inside the opening of ``clk_trunk_8``'s input pin. Our check counts
only a net's own pins as its pin access, as the specification does, and failed with
0.13 um on M5.

The trunk stage (``flow/trunk.tcl``) finds each wire segment of a trunk net below M6
with an end outside 1.5 um of the net's own pin boxes, blocks that layer over the
segment and 0.1 um around it, takes the wires of the trunk net and of any other net on
that layer there, and routes them again; it stops if a segment remains after three
rounds. In this run it found the one jog, routed ``clk_trunk_6_out`` again with no other
net moved, and the router ended with 0 violations and no segment left (24.4 min, most of
it the router's pin access).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - about 36 min
     - 74,299 cells at synthesis; global placement 25.9 min beside a global route trial
   * - clock tree
     - 6.9 min
     - as in release 1.2 (byte-identical database)
   * - global route
     - 22.0 min
     - 0 overflow; 14 trunk guides off M6-M7 in the second route, 11 trunk nets
       written back; setup +127.6 ps, hold +27.1 / +10.0 ps (SS / FF, estimate)
   * - detailed route
     - 40.1 min, 10.9 GB
     - 0 router violations; trunk 0.00 um off M6-M7
   * - post-route stage
     - 19.5 min, 14.1 GB
     - 1 slew miss before; 3 clock balance buffers, 14 buffers, 839 hold buffers; 3
       trunk legs routed again under 15 M5 blocks, 8 nets moved off M5; 0 router
       violations; setup +200.3 ps, hold +32.7 / +5.3 ps
   * - trunk stage
     - 24.4 min, 11.3 GB
     - 1 segment (0.13 um M5 on ``clk_trunk_6_out``), 1 net routed again, 0 router
       violations
   * - final, GDS and views
     - about 40 min
     - all read back, 14 phantom instances at their DEF places

Sign-off
--------

``signoff run signoff/dmvd.toml --record -j 12`` ran alone on the build at ``f593e55``.
Before this record was written, every check it had finished passed: ``lock``,
``rebuilt`` (4 of 4, the committed views equal the build's), ``size``, ``structure``,
``design``, ``bench``,
``coverage``, ``mutants`` (survivor 94 noted, as before), ``equiv``, ``rtl``,
``gatesim``, ``crossings``, ``placement``, ``grid``, ``power``, ``macros``,
``parasitics``, ``electrical``, ``slack`` (63 of 63), ``exceptions``, ``clocks``,
``corners``, ``constrained``, ``sdc``, ``drc`` (0 markers on 89 of 442 windows, memories
as black boxes), ``lvs`` (7 of 7), ``routing`` (6 of 6), ``ir`` and ``goals``;
``frozen``, ``antenna`` and ``levels`` were not applicable. ``faults`` had not finished,
so the run has no verdict, its figures were not recorded, and ``runs/signoff.csv`` still
holds release 1.2's. This is not a sign-off of release 1.3.

Own checks
----------

``make views`` ran ``trunk_layers`` on the final database (``make trunk-report``):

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

The other own checks ran as make targets on the same build, after sign-off's
extraction: ``slvt_share`` (6.77% SLVT), ``outline``, ``clock_skew`` (``clk_core``
insertion 315.3 ps at SS and 211.7 ps at FF, skew 69.7 and 44.7 ps), ``worst_paths``,
``sdc_readback`` (1.09, 90 ps and 60 ps in all nine), the decision-loop test, the
whitebox test (12 runs), the reset tests on the RTL and ``final.v``, and the scan flush
of all eight chains (642 s of simulation): all passed.

The views read back: setup and hold of the standalone SDC files in OpenSTA on the view
SPEF files were, in func, +200.3 / +32.7 ps at SS and +387.9 / +5.8 ps at FF.

Worst paths
-----------

``make check-paths`` on the final database and sign-off's extraction of it. As in release 1.2,
the ten worst setup paths run from the search controller's state to the bank read address
registers of the top level, and the ten worst hold paths end on scan inputs in ``u_search``.

.. code-block:: text

   Worst 10 setup paths, mode func, corner SS
   rank  slack  check  depth  arrival  launch  macro   data  capture  start unit  start point                         end unit  end point
      1  200.3  setup     22   1237.0   295.8    0.0  941.2    237.6  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[54]_reg/D
      2  200.4  setup     22   1236.9   295.8    0.0  941.1    237.8  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[70]_reg/D
      3  201.0  setup     22   1236.4   295.8    0.0  940.6    237.7  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[62]_reg/D
      4  201.6  setup     22   1235.7   295.8    0.0  939.9    237.8  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[86]_reg/D
      5  206.9  setup     23   1236.1   295.8    0.0  940.3    235.9  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[63]_reg/D
      6  214.5  setup     22   1230.2   295.8    0.0  934.4    237.2  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[78]_reg/D
      7  216.0  setup     23   1227.0   295.8    0.0  931.3    236.1  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[55]_reg/D
      8  216.2  setup     23   1221.0   295.8    0.0  925.2    237.4  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[53]_reg/D
      9  216.8  setup     23   1226.5   295.8    0.0  930.8    236.2  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[79]_reg/D
     10  216.9  setup     23   1220.4   295.8    0.0  924.6    237.7  u_search    u_search.ctrl.sub_state[10]_reg/QN  top       bank_rd_addr[61]_reg/D

   Worst 10 hold paths, corner FF, modes func, shift and capture
   Where other modes reach the same slack at an end point, they are named too.
   rank  slack  check  mode          depth  arrival  launch  macro  data  capture  start unit  start point                      end unit     end point
      1    5.8  hold   func+capture      2    211.8   158.0    0.0  53.8    201.1  u_search    u_search.choose.cost[4]_reg/QN   u_search     u_search.ctrl.inc_cost[5]_reg/SI
      2    5.9  hold   func+capture      2    211.8   158.0    0.0  53.9    200.5  u_search    u_search.choose.cost[6]_reg/QN   u_search     u_search.ctrl.inc_cost[6]_reg/SI
      3    6.5  hold   func+capture      2    212.4   158.2    0.0  54.2    200.5  u_search    u_search.choose.cost[10]_reg/QN  u_search     u_search.ctrl.inc_cost[10]_reg/SI
      4    6.7  hold   func+capture      2    212.9   157.4    0.0  55.5    201.1  u_search    u_search.choose.cost[44]_reg/QN  u_search     u_search.ctrl.div_minus[19]_reg/SI
      5    6.9  hold   func+capture      2    212.8   157.9    0.0  54.8    200.5  u_search    u_search.choose.cost[0]_reg/QN   u_search     u_search.ctrl.inc_cost[4]_reg/SI
      6    7.2  hold   func+capture      2    214.1   158.3    0.0  55.8    201.7  u_search    u_search.choose.cost[65]_reg/QN  u_search     u_search.ctrl.div_plus[18]_reg/SI
      7    7.5  hold   func+capture      4    224.9   164.6    0.0  60.3    201.6  port        scan_in[3]                       u_cand_unit  u_cand_unit.place0[40]_reg/SI
      8    7.7  hold   func+capture      2    212.8   157.3    0.0  55.5    200.5  u_search    u_search.choose.cost[37]_reg/QN  u_search     u_search.ctrl.div_plus[6]_reg/SI
      9    7.8  hold   func+capture      2    213.6   157.6    0.0  56.1    200.9  u_search    u_search.choose.cost[60]_reg/QN  u_search     u_search.ctrl.div_minus[20]_reg/SI
     10    8.2  hold   func+capture      2    213.4   157.7    0.0  55.7    200.6  u_search    u_search.choose.cost[43]_reg/QN  u_search     u_search.ctrl.div_minus[23]_reg/SI

   PASS worst_paths
