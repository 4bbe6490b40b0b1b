Release 1.2 run
===============

The run built the block from a clean clone of commit ``e5fc43b`` with an empty build
folder and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (267 minutes, with the second
build beside it up to the views). The views that it built and the figures that
``--record`` wrote were committed as ``bde5643``, release 1.2, with a pending list that
names only the trunk and its fault, and ``signoff run signoff/dmvd.toml --release`` then
ran on the same build with the files of that commit. The commits between ``e5fc43b`` and
the release change no stage of the flow. They add the worst-path report, retire the macro
pin check and let CI install ``setarch``. A second clean clone of ``e5fc43b`` in another
folder was built to the views beside it, at the same thread count and a lower priority,
to show that the flow repeats.

Two changes separate it from the release 1.1 run.

The GDS carries both memory masters as phantom cells. Releases 1.0 and 1.1 streamed
each memory's LEF abstract as drawn metal, and sign-off's drc read those shapes as the
memory's layout. Its M4.S.2 and M4.W.5 markers lay between a ``fakeram_256x64`` pin and
the end of the same macro's supply stripe, and on its unconnected ``rd_out[63:60]``
squares, which our stream had put there. The two ``tool:`` rows of the pending list
blamed the command for them, which was wrong. With empty structures under the masters'
names, sign-off takes the memories as black boxes drawn as their LEF pins and holds the
block's metal against them.

The flow repeats. Two clean builds of commit ``86bb543`` parted at the tree stage, where
``optimize_mirroring`` mirrored one hold buffer (``hold40113``, FN in one build and N in
the other) and left everything else equal. The command visits its candidates in the
order of a hash table keyed by object address, and the order of ties changes with the
addresses of the nets. The placement and tree stages no longer call it, and OpenROAD
runs with address-space randomization off. Without mirroring, placement and the tree
keep 1.5% and 1.6% more wire length, and global route reads setup 27 ps lower than in
release 1.1 (+127.6 against +154.9 ps).

Repeatability
-------------

Every stage of the two clean builds of ``e5fc43b``, both at ``THREADS=8``, was compared
byte for byte:

.. code-block:: text

   same  1_synth.v            same  6_cts.odb
   same  2_floorplan.odb      same  7_groute.odb
   same  3_scan.odb           same  8_route.odb
   same  4_pdn.odb            same  8_route.spef (apart from *DATE)
   same  5_1_global.odb       same  8_eco.odb
   same  5_2_stitch.odb       same  8_eco.spef (apart from *DATE)
   same  5_place.odb          same  final.odb, final.def, final.v
   same  views/dmvd.lef       same  views/dmvd_SS.lib, dmvd_TT.lib, dmvd_FF.lib

``final.gds`` differs in 752 bytes, which are the date fields of the library and
structure headers that KLayout writes; with those fields cleared both files have the
same SHA-256. The SPEF files differ only in their ``*DATE`` line. The two builds ran
side by side, so detailed routing, the longest stage, ran under different machine load
in each.

On ``86bb543`` the same comparison gave equal databases up to ``5_place.odb`` and a
different ``6_cts.odb``. Global route from one tree database, run twice, gave the same
``7_groute.odb``, and the two detailed routes that followed wrote the same log up to the
second optimization pass, where they were stopped to free the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - about 35 min
     - 74,299 cells at synthesis; global placement 24.9 min beside the second build
   * - clock tree
     - 7.0 min
     - 0 slew misses, setup +191.8 ps, hold +24.8 / +10.0 ps (SS / FF, estimate)
   * - global route
     - 26.3 min
     - 0 overflow on every layer, setup +127.6 ps, hold +27.1 / +10.0 ps
   * - detailed route
     - 57.4 min, 10.9 GB
     - 0 router violations after 35 passes (one or two stood from pass 10 to pass 34)
   * - post-route stage
     - 28.1 min, 14.5 GB
     - 1 slew miss before; 2 clock balance buffers, 11 buffers, 800 hold buffers;
       2 trunk legs routed again under 9 M5 blocks, 9 nets moved off M5; 0 router
       violations; setup +209.6 ps, hold +21.2 / +5.3 ps
   * - views
     - about 25 min
     - all read back, 14 phantom instances at their DEF places
   * - sign-off and own checks
     - 55 min and 16 min
     -

Both builds shared the machine up to detailed routing, so these times are longer than
in release 1.1.

Sign-off
--------

``make signoff`` (committed views still those of release 1.1):

.. code-block:: text

   SIGNOFF FAIL dmvd (not signed off): 28 passed; failed: rebuilt, faults;
   not applicable: frozen, antenna, levels, record

``rebuilt`` failed on the three Liberty models, which were those of release 1.1 (the LEF
was equal). ``faults`` failed on two faults whose check already failed on the clean copy:
``trunk_on_m5``, because ``trunk_layers`` fails on this build (below), and
``wire_at_macro_pin``, the fault of the retired macro pin check. The other nine faults
turned their checks to fail. ``drc`` passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
         note: the deck ran on 89 of the die's 442 windows; --seed draws others
         note: 52696 markers lie in 19 rules that stock blocks break too, and are not judged
         note: nothing fails under the pending row dmvd:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
         note: nothing fails under the pending row dmvd:drc:rule/M4.W.5 in signoff 1.6d: remove the row if its fault is mended

An earlier ``signoff run --only drc,lvs,routing,macros`` on the same GDS gave the same
result, with ``lvs`` (7 of 7), ``routing`` (6 of 6) and ``macros`` (11 of 11) passed and
the same black-box note on ``lvs``. Two more draws, ``--only drc --seed 4`` and
``--seed 5``, each on another 89 windows, passed as well. The window reports of the deck
hold M4.W.5 markers on 33 to 40 nm pieces of M4 about 0.6 um inside a window's edge,
where the wire that joins the piece lies outside the window. In ``final.gds`` each such
piece is part of a wire 84 to 2,930 nm wide, and sign-off counts none of them.

The own checks of ``make signoff`` (the commit of the run, before the macro pin check was
retired):

.. code-block:: text

   PASS slvt_share
   PASS outline
   PASS clock_skew
   FAIL trunk_layers: trunk length outside pin access on M2 0.11 um, M3 13.70 um, M4 55.47 um, M5 0.27 um
   PASS sdc_readback
   FAIL macro_pin_edges: macro pins placed from the DEF and LEF differ from the macro pin shapes in the GDS
   signoff: 9 passed, 3 failed

The reset tests on the RTL and the final netlist, the scan flush of all eight chains
(538 s of simulation), the decision-loop test and the whitebox test passed too. The third
failure is the sign-off step itself. ``macro_pin_edges`` compared the macro pins of the
DEF and LEF with the abstract shapes in the GDS, which the GDS no longer holds. It was
retired, with its fault, in the release commit.

``trunk_layers`` on the final database:

.. code-block:: text

   layer      trunk um    access um  vias up  access vias
   M1             0.00         0.00        0           42
   M2             0.11         1.73        2           46
   M3            13.70         7.18       47           36
   M4            55.47         5.16        3           34
   M5             0.27         2.50        5           37
   M6           543.40         0.00       67            0
   M7           597.63         0.00        0            0
   FAIL trunk_layers: trunk length outside pin access on M2 0.11 um, M3 13.70 um, M4 55.47 um, M5 0.27 um

The global-route guides of ``7_groute.odb`` already put ``clk_trunk_3_out`` on 49.6 um
of M4, ``clk_trunk_12_out`` on 12.0 um of M3 and ``clk_trunk_15_out`` on 12.0 um of M4,
although the stage routes clock nets on M6 and M7 only. The detailed route followed the
guides. Release 1.1 routed every leg on M6 and M7 from a placement with mirrored cells.
The cause was not found in this run, so ``trunk_layers`` and the fault ``trunk_on_m5``
stand in ``signoff/pending``.

``signoff run --release`` at ``bde5643`` on the same build:

.. code-block:: text

   SIGNOFF FAIL dmvd (not signed off): 30 passed; failed: faults; not applicable: frozen,
   antenna, levels

``faults`` passed 9 of its 10 faults and failed on ``trunk_on_m5``, whose check already
fails on the clean copy and which ``signoff/pending`` lists. ``rebuilt`` passed on the
committed LEF and Liberty models, ``record`` on ``runs/signoff.csv`` (17 of 17), and
``drc``, ``lvs``, ``routing``, ``macros`` and every timing check passed. On the second
clean build, ``signoff run --only rebuilt`` with the views of ``bde5643`` passed 4 of 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup WNS func, SS / TT / FF
     - +191.8 / +342.3 / +393.6 ps
     - +209.6 / +339.1 / +388.5 ps
   * - hold WNS, SS / TT / FF (all modes)
     - +31.8 / +13.8 / +4.4 ps
     - +21.2 / +14.1 / +5.7 ps
   * - shift and capture setup at SS
     - +7,093 ps
     - +7,077 ps
   * - clk_core insertion, SS / FF
     - 307.8 / 209.7 ps
     - 312.4 / 210.7 ps
   * - clk_core skew, SS / FF
     - 62.7 / 42.4 ps
     - 67.6 / 44.2 ps
   * - trunk off M6-M7 (M2, M3, M4, M5)
     - 0.00 um
     - 0.11 / 13.70 / 55.47 / 0.27 um
   * - trunk on M6, M7
     - 605.2 / 609.0 um
     - 543.4 / 597.6 um
   * - DRC markers (89 of 442 windows)
     - 72 (66 M4.S.2, 6 M4.W.5), from the streamed abstracts
     - 0
   * - IR drop VDD / VSS
     - 1.81% / 1.65%
     - 1.83% / 1.60%
   * - power at TT (estimate)
     - 109.4 mW
     - 109.4 mW
   * - placed cells, cell area
     - 89,697, 12,363 um2
     - 89,653, 12,361 um2
   * - SLVT share
     - 6.77%
     - 6.77%
   * - wire length
     - 547,736 um
     - 548,581 um
   * - worst clock transition
     - 48.8 ps
     - 50.6 ps
   * - hold buffers of the post-route stage
     - 674
     - 800

What failed or went unchecked
-----------------------------

- ``trunk_layers`` fails, as above, and with it the fault ``trunk_on_m5``.
- The macro pin check of releases 1.0 and 1.1 failed on this build's clean copy in the
  ``faults`` run, since its premise, abstract shapes in the GDS, is gone. It is retired
  in the release commit together with its fault.
- Hold at FF is +5.7 ps. The post-route stage repaired 725 endpoints with 800 buffers on
  estimated parasitics of the new nets, as before.
- DRC ran on 3 x 89 of the 442 windows (default draw, seeds 4 and 5), not on the whole
  die.
- The try on a copy of the release 1.1 build could not be made, since that build was not
  kept. Every DRC run above is on the release 1.2 build.

Worst paths
-----------

``make check-paths`` timed the final database on sign-off's extraction of it (the view
SPEF files), one OpenSTA session for each mode and corner. Launch, macro and data add up
to the arrival, counted from the launching clock edge, and capture is the clock latency at
the capturing pin. No worst setup path starts at an SRAM. The ten worst are the loop from
the search controller's state to the bank read address registers of the top level, 21 or
22 cells deep, where the data takes about 940 ps of the 1.25 ns. Every worst hold path is
a scan input (``SI``) one or two cells from its neighbour in ``u_search``, with about
40 ps more latency at the launching flop than at the capturing one.

.. code-block:: text

   Worst 10 setup paths, mode func, corner SS
   rank  slack  check  depth  arrival  launch  macro   data  capture  start unit  start point                        end unit  end point
      1  209.6  setup     21   1227.0   283.4    0.0  943.5    236.9  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[54]_reg/D
      2  209.6  setup     21   1227.0   283.4    0.0  943.5    237.2  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[70]_reg/D
      3  209.8  setup     21   1226.1   283.4    0.0  942.7    236.8  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[86]_reg/D
      4  210.3  setup     21   1226.4   283.4    0.0  942.9    237.1  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[62]_reg/D
      5  215.7  setup     22   1226.5   283.4    0.0  943.0    235.3  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[63]_reg/D
      6  221.6  setup     21   1222.3   283.4    0.0  938.9    236.5  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[78]_reg/D
      7  224.8  setup     22   1217.5   283.4    0.0  934.0    235.4  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[55]_reg/D
      8  225.3  setup     21   1211.1   283.4    0.0  927.7    236.8  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[53]_reg/D
      9  225.7  setup     22   1216.9   283.4    0.0  933.5    235.6  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[79]_reg/D
     10  226.0  setup     21   1209.9   283.4    0.0  926.5    236.8  u_search    u_search.ctrl.sub_state[1]_reg/QN  top       bank_rd_addr[85]_reg/D

   Worst 10 hold paths, corner FF, modes func, shift and capture
   Where other modes reach the same slack at an end point, they are named too.
   rank  slack  check  mode          depth  arrival  launch  macro  data  capture  start unit  start point                      end unit  end point
      1    5.7  hold   func+capture      2    211.1   157.3    0.0  53.7    200.5  u_search    u_search.choose.cost[4]_reg/QN   u_search  u_search.ctrl.inc_cost[5]_reg/SI
      2    5.9  hold   func+capture      2    211.2   157.4    0.0  53.9    199.9  u_search    u_search.choose.cost[6]_reg/QN   u_search  u_search.ctrl.inc_cost[6]_reg/SI
      3    6.4  hold   func+capture      2    211.8   157.6    0.0  54.2    199.9  u_search    u_search.choose.cost[10]_reg/QN  u_search  u_search.ctrl.inc_cost[10]_reg/SI
      4    6.6  hold   func+capture      2    212.3   156.8    0.0  55.5    200.5  u_search    u_search.choose.cost[44]_reg/QN  u_search  u_search.ctrl.div_minus[19]_reg/SI
      5    7.0  hold   func+capture      2    212.3   157.3    0.0  55.0    199.8  u_search    u_search.choose.cost[0]_reg/QN   u_search  u_search.ctrl.inc_cost[4]_reg/SI
      6    7.2  hold   func+capture      2    213.4   157.7    0.0  55.8    201.1  u_search    u_search.choose.cost[65]_reg/QN  u_search  u_search.ctrl.div_plus[18]_reg/SI
      7    7.5  hold   func+capture      2    212.1   156.7    0.0  55.5    199.9  u_search    u_search.choose.cost[37]_reg/QN  u_search  u_search.ctrl.div_plus[6]_reg/SI
      8    7.7  hold   func+capture      2    213.1   157.0    0.0  56.1    200.3  u_search    u_search.choose.cost[60]_reg/QN  u_search  u_search.ctrl.div_minus[20]_reg/SI
      9    8.0  hold   func+capture      2    212.8   157.1    0.0  55.7    200.0  u_search    u_search.choose.cost[43]_reg/QN  u_search  u_search.ctrl.div_minus[23]_reg/SI
     10    8.0  hold   func+capture      1    207.8   159.6    0.0  48.2    195.9  u_search    u_search.costs.count[2]_reg/QN   u_search  u_search.occupancy[8]_reg/SI

   PASS worst_paths
