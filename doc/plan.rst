Design plan
===========

The DMVD block refines the motion of bi-predicted coding units in the video decoder.
For each CU of 16x16 samples or larger it mirrors up to six merge candidates into the
second reference, ranks them by bilateral SAD, runs an integer diamond search from the
winner for each 16x16 unit and then for each 8x8 subblock, and adds a sub-sample offset
from a parametric error surface. One instance serves one 4K60 stream at 800 MHz. The
function and the ports are specified in the Interface document. This page is the
implementation plan: units, pipeline, floorplan and clocking.

The block is one flat level, ``dmvd``, on ASAP7, with the core clock ``clk_core`` at
800 MHz and the register clock ``clk_reg`` at 200 MHz.

Data flow
---------

.. code-block:: text

   win_* --> win_write --> 12 window banks --> win_fetch/win_align/interp (x2)
                                                     |
   cand_* --> cand_in --> 2 list macros --> cand_unit --> search_ctrl <--> cost_array --> min5
                                                              |
   reg_* --> reg_file --> reg_sync (snapshot)                 +--> mv_out --> mv_*

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``dmvd``
     - top level, SRAM wrappers, clock gates and reset synchronizers
   * - ``cand_in``
     - candidate port, skid buffer, writes the filling candidate list and its map of
       the sets that carry a CU
   * - ``cand_unit``
     - sequences CTUs, reads each CU, splits it into units, mirrors candidates, checks
       their use, issues one job for each unit
   * - ``search_ctrl``
     - candidate, unit and subblock passes, decisions, sub-sample offset
   * - ``win_write``
     - window port, skid buffer, bank and address of each beat
   * - ``win_fetch``
     - bank addresses for each pass row of both windows
   * - ``win_align``
     - one per window, rotates the six bank outputs into word order and aligns 19 samples
   * - ``interp``
     - one per window, bilinear filter at the row's phase, row buffer for the vertical points
   * - ``cost_array``
     - five diamond points per row, 16 absolute differences each, adder trees, accumulators
   * - ``min5``
     - best of the five pass costs
   * - ``mv_out``
     - result queue, vector sums and output skid buffer
   * - ``reg_file``
     - register port and scale-factor table in ``clk_reg``
   * - ``reg_sync``
     - snapshot of the scale table into ``clk_core``

Wrappers: ``win_bank`` and ``cand_bank`` (SRAMs), ``clock_gate`` (``ICGx1`` with its
test enable on ``scan_en``), ``sync_bit`` (two-flop synchronizer) and ``reset_sync``
(reset synchronizer with test bypass and the stages behind it).

Memories
--------

A 64-bit window word holds six samples in bits 59:0, sample k of the word at bits
10k+9:10k, and bits 63:60 are zero. Word ``w`` of row ``r`` has the linear index
``L = 16r + w``, lies in bank ``L mod 6`` at address ``L div 6``. Banks 0 to 5 hold L0
and banks 6 to 11 hold L1. A write beat covers words 4q to 4q+3 of its row, which lie
in four different banks. A pass row of 19 samples starting at column x spans at most
four words from ``w = x div 6``, which also lie in different banks, so one row of each
window is read in one cycle.

The candidate lists use one ``fakeram7_64x256`` each, one set per word at the set's
position in its list.

Neither macro family ships a usable simulation model here, so ``fakeram_256x64`` and
``fakeram7_64x256`` have our own behavioural models in ``rtl/models``. A write stores
the word (the kit's model ORs it in). A read gives the old word one clock after the
address. With ``ce_in`` low the output goes to all ones, so a test catches any use of a
stale read.

Search pipeline
---------------

A pass reads one row of each window per cycle. A 16x16 pass reads 19 rows of 19 samples
(one sample and row on each side for the diamond points, one more for the bilinear
filter). An 8x8 pass reads 11 rows of 11 samples, and the cost array masks lanes 8 to
15. Passes follow each other without gaps, so each row carries a tag with its phases,
bank rotation, start sample, pass size and first and last row flags.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - bank address (``win_fetch``)
   * - 1
     - bank read: the macro takes the address
   * - 2
     - capture of the macro outputs, beside each bank (``win_align``)
   * - 3
     - word rotation and sample alignment (``win_align``)
   * - 4
     - horizontal filter, carry-save (``interp``)
   * - 5
     - horizontal filter, final add (``interp``)
   * - 6
     - vertical filter, carry-save, with the rows before it kept (``interp``)
   * - 7
     - vertical filter result and absolute differences, 5 x 16 (``cost_array``)
   * - 8
     - adder trees, 16 lanes to two rows and a carry count (``cost_array``)
   * - 9
     - accumulation (``cost_array``)
   * - 10
     - best point (``min5``)
   * - 11
     - first bank address of the next pass, selected by the best point (``win_fetch``)
   * - 12
     - first read of the next pass

We count the decision loop from the edge at which a macro reads a pass's last row
(edge 1) to the edge at which it reads the next pass's first row (edge 12), so it is
11 cycles, exactly the limit. The plan had 10. The extra stage is the register right
after each macro, which keeps the fakeram clock-to-output (about 249 ps with derates)
away from the rotation logic, and each bilinear filter takes two stages to fit the
period. ``search_ctrl`` and ``win_fetch`` prepare the first row of a pass around each
of the five points while the costs accumulate, so the best point only selects one of
them. The decision-loop unit test in ``tests/loop`` measures every transition that
waits on a decision.

Vertical points. The up point pairs L0 row j-1 with L1 row j+1 and the down point the
reverse, so ``interp`` keeps the last three filtered rows of each window, and the cost
of block row j is formed when filtered row j+1 arrives.

Internal interfaces
-------------------

``cand_unit`` to ``search_ctrl``: one job per unit, valid/ready.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``empty``
     - 1
     - the CTU has no CU: no result, only its end
   * - ``last``
     - 1
     - last job of the CTU
   * - ``unrefined``
     - 1
     - no usable candidate
   * - ``cu``
     - 6
     - index of the CU's set in the list
   * - ``unit_x``, ``unit_y``
     - 2 each
     - unit position in the CTU, in units of 16
   * - ``usable``
     - 6
     - usable candidates
   * - ``mv0_x``, ``mv0_y``, ``mv1_x``, ``mv1_y``
     - 16 each, x6
     - candidate vectors (mv1 wrapped to 16 bits)
   * - ``x0``, ``y0``, ``x1``, ``y1``
     - 7 each, x6
     - integer window positions of the unit's blocks

``search_ctrl`` to ``mv_out``: a result with valid only, since ``mv_out`` raises
``res_room`` only while its queue (16 entries) has at least eight free, and
``search_ctrl`` takes a new job only then. The fields are the winner's four vectors,
the displacement T (signed, 4 bits each), the offset (signed, 5 bits each), ``sb_x``,
``sb_y``, ``cu`` and ``unrefined``.

``search_ctrl`` to ``win_write``: ``ctu_done``, one pulse when the last window read of
a job with ``last`` has been issued, or when an ``empty`` job is taken.

Window banks: ``win_write`` drives the write side (``wr_ce``, ``wr_addr``,
``wr_data``) and ``win_fetch`` the read side (``rd_ce``, ``rd_addr``) of each bank.
Both never meet, and the ``win_bank`` wrapper takes the write side when ``wr_ce`` is
high.

The search units sit in one level, ``search_core``, so that the decision loop can be
tested on its own. Its ports:

.. code-block:: systemverilog

   module search_core (
     input  logic clk,
     input  logic rst,                     // synchronous, active high
     input  logic scan_en,                 // test enable of its clock gates
     input  logic job_valid,
     output logic job_ready,
     input  dmvd_pkg::job_t job,
     output logic res_valid,
     output dmvd_pkg::result_t res,
     input  logic res_room,
     output logic ctu_done,
     output logic [11:0] rd_ce,
     output logic [11:0][7:0] rd_addr,
     input  logic [11:0][63:0] rd_data
   );

The job and result types are in ``dmvd_pkg``.

Cycle budget
------------

For a 16x16 unit with its window resident, the worst case is six candidate passes of
19 cycles back to back (114), the winner decision (11), three unit passes of 19 cycles
each followed by a decision (90), eight subblock passes of 11 cycles with four
subblocks interleaved so that each decision hides behind the other passes (88 + 11),
and the offset and output (10). That is 324 cycles from the unit's first bank read.

The first unit of a CTU also waits for a front end that no earlier search hides. The
load is marked complete four cycles after its 768th beat, the CU's set is read from
the list macro (2 cycles), its six candidates are mirrored with the x and y components
side by side (10), the job is handed to the search (2), and the place of the first
candidate is prepared (5). With these 23 cycles the first unit takes at most 347
cycles against 350. The read costs 2 cycles wherever the CU stands in the list,
because ``cand_in`` keeps a map of the sets that carry a CU and ``cand_unit`` reads
only those. For a later unit the front end runs under the search before it, unless
that search is short. After a unit without a usable candidate nothing hides it, and
the next 16x16 CU ends up to 321 cycles after the CU before.
A CTU of sixteen 16x16 CUs needs its 768 window beats plus 23 + 16 x 324 cycles,
about 5,975 cycles against 6,400. At 800 MHz, 6,400 cycles per CTU is the 4K60 rate:
2,040 CTUs per picture at 60 pictures per second use 98% of the clock. A larger CU is
split into 16x16 units, so its cost per sample is the same.

The bench measures both figures at the ports, with no back-pressure and a beat offered
every cycle. ``ctu_cycles`` runs from the first window beat of a CTU to its last
result beat. ``cu16_cycles`` runs, for the first CU of a CTU, from the later of the
last window beat and the closing set to the CU's last result beat, and for a later CU
from the previous CU's last result beat to its own. The workload run includes the
longest first-CU search there is, with the list closed both during and after the load,
and the same CU behind 8 or 61 sets without a CU, and behind an unrefined CU and 61
such sets.

Floorplan
---------

The die is a 3:2 rectangle at 53% starting utilization, counting the standard cells of
the synthesized netlist and the macros over the core. The twelve window banks take
12 x 16.72 x 42.0 = 8,427 um2 and the two list macros 2 x 33.25 x 46.8 = 3,112 um2.
The first synthesis of the full RTL gave 74,721 cells with about 10,030 um2 of cell
area, well above the 48,000 cells and 7,000 um2 first estimated, mostly in the two
interpolators (14,066 cells each), the cost array (14,501) and the search control
(11,347). The planned size is corrected to about 75,000 cells.
At RTL freeze the netlist's 9,961 um2 of cells with the macros at 53% gave a core of
247.59 x 163.62 um inside a die of 251.91 x 167.94 um, and the floorplan keeps that
outline. The current netlist has 10,405 um2 of cells, which with the macros fill 54.2%
of the core at the floorplan. The outline stays fixed, so the floorplan checks allow a
later netlist 1.5 points of drift from 53%.

- The L0 banks form a cluster of three columns and two rows at the north-west corner,
  and the L1 banks the same at the north-east corner, flush with the north edge. The
  fakeram pins all lie on one vertical edge on M4, so L0 banks are mirrored (MY) to
  face east and L1 banks face west (R0). Each column has a pin-access channel of about
  6 um on its pin side. The two rows of a column stand 0.576 um apart (12 M4 pitches),
  because the lowest pins of the upper bank sit at its bottom edge and their wires broke
  M4 spacing to the lower bank when the rows touched.
- The macros block M1 to M4. M6 is the only horizontal layer over them, so the outer
  columns' outputs cross the inner column on M6.
- ``win_align`` and ``interp`` of each window sit against the inner face of its
  cluster. ``cost_array``, ``min5`` and ``win_fetch`` sit between the clusters, so the
  long wires of the loop are the bank outputs and addresses.
- The window port is in the middle of the north edge, between the clusters.
- The list macros sit on the south edge east of centre, facing each other (the west one
  mirrored) across ``cand_in`` and ``cand_unit``, about 20 um apart. The east edge below
  the L1 cluster takes the ``cand_`` pins (south) and the ``mv_`` pins (north).
- Clock, reset, test and register pins are at the south-west corner, where the SoC
  clock spine ends, with ``reg_file`` and ``reg_sync`` beside them.

Rows beside macros keep a tap within 30 um. Signals use M1 to M7 and the supply straps
M8 and M9.

Clocking
--------

``clk_core`` enters at the south-west corner. Three placed SLVT trunk buffers
(``BUFx16f``, ``BUFx16f`` and ``BUFx24``, named ``clk_trunk_0`` to ``clk_trunk_2``)
lead from the port to the mean position of the branch points, which lies near the
centre of the die. From there a leg runs to each of four branch buffers
(``clk_branch_*``, one for each quarter of the die, at the mean position of the
quarter's ungated sinks), to each of the four clock gates and to three SRAM hubs. A leg
longer than 90 um starts with a repeater 25 um from the trunk's end, so the end buffer
drives a compact net, and gets another repeater every 90 um at most, which keeps the
clock transition within 60 ps. The repeaters are trunk buffers too (``clk_trunk_3`` and
up).

Every buffer of the clock network is SLVT: trunk, legs, branch buffers, SRAM hubs and
leaves, and the leaf trees. The clock gates are sized up from the netlist's ``ICGx1``
to ``ICGx4`` SLVT before the trees are built, since an ``ICGx1`` took 40 to 50 ps at SS
into its tree root. The clock cells are about 1% of all cells, so the SLVT budget of
28% is hardly touched.

Global routing holds every non-leaf clock net to M6 and M7, apart from pin access. That
covers the trunk, the legs and the upper levels of the leaf trees, so the long clock
wires see the low resistance of the upper layers (about 12 ohm/um against 19 to 46 on M2
to M5). The detailed router has no layer range of its own for a net, and in run P6 it
moved the trunk between M6 tracks with short jogs on M5. M5 is therefore blocked under
the trunk's M6 guides, apart from 1.5 um around its pins, and the design is routed
globally again around the blockage. That second route can take trunk guides off M6 and
M7 where those layers are full along a net's path, so the trunk keeps the guides of the
first route, which are checked to lie on M6 and M7. After the post-route stage, a trunk
stage routes a leg again wherever the detailed router still ran it below M6 away from
its own pins, as it can inside the opening left around a neighbouring trunk pin.

The tree builder makes the leaf trees below the branch buffers and the clock gates only,
with every tree net listed, so the trunk stays as placed. The clock gates hang on their
legs directly, one buffer earlier than the ungated branches, which pays for the gate's
own delay. The branches, the clock gates and the SRAM hubs are then balanced: each gets
buffers ahead of its root (a gate's clock pin), about one for every 20 ps that its mean
insertion delay lies below the target, and the means are measured again, until every
branch is within 15 ps. The target is the latest branch's mean before any buffer is
added, and it stays fixed. With a target taken afresh each round, a branch that overshot
pulled every other one up in the next, and the insertion delay grew by 20 ps in a trial
on the placement of run P6.

The SRAM clock pins are taken off the clock net before the tree is built, so the tree
builder does not put them on a macro tree of their own. The six banks of each window
cluster, and the two candidate banks, share a hub buffer (``clk_sram_hub_l0``,
``_l1`` and ``_cand``) in their pin channels, fed by a leg of its own from the trunk's
end. Each SRAM clock pin gets a ``BUFx8`` leaf buffer (``clk_sram_*``) in the pin
channel beside the pin, on the hub's net. The long wire then loads small buffer inputs
and not the 25 fF macro clock pin. A leaf that is still early against the target gets a
buffer ahead of it. No SRAM hangs behind a clock gate, so no gate can stop an SRAM clock.
In run P6, where each SRAM leaf was fed from a nearby net of the ungated leaf trees, the
L0 banks hung on a branch padded with six balance buffers and a 100 um wire, and were
the latest sinks by 15 ps. ``clk_reg`` has a short tree of its own from its pin.

The placement estimate that the tree stage balances on is not the routed tree. In run P7
the two large ungated branches came out 13 ps early against the datapath gate's tree on
sign-off's extraction, and the skew missed by 2.7 ps. The post-route stage therefore
balances once more on the extraction of the routed database: every root (branch buffer,
clock gate, SRAM hub) whose sinks' mean arrival at SS lies more than 5 ps below the mean
of all core sinks gets a delay buffer ahead of it for each 15 ps missing, and only the
nets it touches are routed again.

The tree builder clusters at most 20 sinks within 40 um under a leaf buffer. Clusters
of 40 within 60 um left 151 flop clock pins over 60 ps at TT in run P4.

The targets are 350 ps of insertion delay and 80 ps of skew over all sinks, macros
included, at SS with derates and at FF. The far L1 macro is about 380 um of Manhattan
distance from the clock pin. We budgeted about 60 ps for the port driver and first wire,
150 ps for the trunk and 100 ps for the leaf tree. The LVT tree of run P6 spent more, on
extracted parasitics at SS: 128 ps to the trunk's end, 35 ps for a leg, up to 117 ps of
balance buffers, and four levels of leaf tree, about 120 ps below a branch buffer. It
gave 390.9 ps of insertion and 98.6 ps of skew. Skew counts the late arrival at the
latest sink against the early arrival at the earliest, so the derates alone cost about
14% of the delay after the last shared buffer (``clk_trunk_2``). Each ps taken out of
the tree below the trunk's end takes 0.14 ps of skew with it. The figures of each run
are in its record.

RTL freeze
----------

The RTL is frozen at the state of commit ``e93f2b6``, which the first full pass to GDS
was built from. Any later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and the reason goes into the commit message and the design
review. The outline is fixed with it, measured on the floorplan database by the outline
check:

.. list-table::
   :header-rows: 1

   * - Area
     - Width
     - Height
     - Area
     - Width to height
   * - Die
     - 251.910 um
     - 167.940 um
     - 42,305.8 um2
     - 1.5000
   * - Core
     - 247.590 um
     - 163.620 um
     - 40,510.7 um2
     - 1.5132

The starting utilization is 53.09%: 9,969.5 um2 of standard cells (the synthesized
netlist and the tie cells of the floorplan) and 11,539.1 um2 of macros over the core.
The core is inset by 2.16 um on every side, so only the die is exactly 3:2.

Resets
------

Each reset port drives a two-flop synchronizer of ``DFFASRHQNx1`` cells, whose output
asserts at once and releases on the second edge. Because that assertion can fall close
to an edge, it passes two more ordinary flops before any synchronous reset is taken
from it. The logic takes its reset from the third stage. The port handshake flops take
theirs from the second and fourth stages together, so they enter reset one edge before
the logic and leave it one edge after. In test mode a mux in ``reset_sync`` bypasses
the synchronizer with the reset port.

Power
-----

Supply straps run on M8 (horizontal) and M9 (vertical) only, and via stacks join them
to the cell rails and to the macros' M4 supply pins. Static IR drop must stay within
2% per rail, with 4 mW for each window macro and 2 mW for each list macro added to the
simulated power, 52 mW for the macros in all.

The M9 straps are 0.608 um wide, a VDD and a VSS strap every 10.8 um. A stack from an
M1 rail takes the strap's width on M2 to M7, and M7 allows at most 0.64 um across its
routing direction, so the 1.6 um straps of run P4 broke that rule at every stack. The
narrower straps also block fewer vertical tracks: the stacks cover about 9% of M3, M5
and M7 against 14% before. The M8 straps, 0.288 um wide on a rail of their own net every
10.8 um, stop a halo short of each macro, where the macro grid's own stacks reach M9.
The power grid stage fails if an M8 strap touches a shape of the other net, which it did
at 72 places on the P4 grid. The M5 to M6 via that the grid generator makes for a stack
has one cut and an M6 pad of 54 nm, grown for the minimum area. Such a pad counts as
wide metal and keeps M6 wires 72 nm away, which closed every M6 track between two rails
in 12 of every 32 rows and pushed the clock trunk down to M5. The grid stage replaces
each of these vias with the kit's ``VIA56``, which has the same cut and a 32 nm pad
inside the pad of the via above.

A rail end that is fed from one side drops as much as a rail twice as long between two
stacks. So every rail end that lies more than half a strap pitch (5.4 um) from a strap
of its net gets a strap of its own: beside the macros, in the bank channels and at the
core edges. The grid stage puts it as near the end as the other net's straps allow,
because long M9 edges must be 1 um apart and pdngen drops a strap that comes closer.
For example, the rails in the channel between the list macros ran 7.1 um past the
channel's only ``VDD`` strap, and the clock buffers at their east end took the drop to
2.19% in release 1.5. With a ``VDD`` strap 3.5 um from that end the drop of release 1.6
is 1.22% on ``VDD`` and 1.59% on ``VSS``. End straps are centred on multiples of
0.108 um, as the regular straps are, so that their V1 cuts meet the cells' pins as the
regular stacks' do. The stage fails if a rail end is left more than 5.4 um from a stack of its
net, or if two M9 straps of different nets are less than 1 um apart.

Test
----

Full scan with eight chains, seven on ``clk_core`` balanced by length and one on
``clk_reg``. Flip-flops are swapped to ``SDFHx*`` after the floorplan and stitched by
location after global placement. The core flops are split into seven vertical strips of
equal count, and each strip is walked as a snake of 4.32 um bands from the south edge,
where the scan ports are. The chains hold 1,564 flops each (the seventh 1,563), and the
register chain 174. A synchronizer's first stage is always followed in its chain by its
own second stage, so nothing but the second stage loads it and no chain ends on it. The
four ``DFFASRHQNx1`` flops of the reset synchronizers have no scan twin and stay out of
the chains.

``SDFHx*`` has only a QN output, so every stage inverts: a bit shifted in leaves a chain
inverted once per flop. The stitch stage writes the order of each chain to
``build/dmvd/reports/scan_chains.tsv``, and the shift test in ``tests/scan`` flushes a
random pattern through all eight chains of a netlist at once and checks each chain's
length and polarity against that file.

Clock gates are ``ICGx1`` cells in the ``clock_gate`` wrapper, sized to ``ICGx4`` by
the clock tree stage, with the test enable on ``scan_en``. In functional mode the scan
ports get all but 100 ps of the period, since they never shift there.

Automotive changes
------------------

The derates are in each mode's SDC and nowhere else: late cell delays +9% (5% OCV and
4% aging), early cell delays -5%, nets 5% both ways, and 10% more on the fakeram
macros, whose views are typical only. Every SDC sets 90 ps of maximum transition on the
design and 60 ps on clock paths. The flow reads build-time copies of the kit Liberty
with a 90 ps default maximum transition and unchanged delays. Sign-off runs at SS
0.63 V 100 C and FF with maximum and minimum RC, and at TT for power.
