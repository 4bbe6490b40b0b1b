Runs
====

Each row is one run of the flow. Timing is at SS 0.63 V 100 C in mode ``func`` with the
SDC's derates and uncertainty. Up to P3 it is with ideal clocks and placement
parasitics, so an estimate. From P4 on it is sign-off's timing on extracted parasitics
with the built clock tree, with hold at FF. Cell counts include the repair buffers, and
DRC counts the markers of the 89 windows that sign-off draws.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area
   * - P1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 74,721
     - 9,784 um2
   * - P2
     - detailed placement
     - +244.5 ps
     - 0
     - -8.9 ps
     - not routed
     - not routed
     - 85,090
     - 11,532 um2
   * - P3
     - detailed placement
     - +251.7 ps
     - 0
     - +10.2 ps
     - not routed
     - not routed
     - 86,597
     - 11,677 um2
   * - P4
     - GDS and full sign-off
     - +229.1 ps
     - 0
     - +0.2 ps
     - 0
     - 1,881 markers
     - 88,058
     - 12,131 um2
   * - P5
     - GDS and full sign-off
     - +227.7 ps
     - 0
     - +6.4 ps
     - 0
     - 5,678 markers
     - 90,275
     - 12,430 um2
   * - P6
     - GDS and full sign-off
     - +224.5 ps
     - 0
     - +6.3 ps
     - 0
     - 84 markers
     - 90,214
     - 12,421 um2
   * - P7
     - GDS and full sign-off
     - +220.6 ps
     - 0
     - +5.9 ps
     - 0
     - 84 markers
     - 89,153
     - 12,325 um2
   * - Release 1.0
     - GDS, views and full sign-off
     - +193.6 ps
     - 0
     - +1.6 ps
     - 0
     - 72 markers
     - 89,129
     - 12,321 um2
   * - Release 1.1
     - GDS, views and full sign-off
     - +191.8 ps
     - 0
     - +4.4 ps
     - 0
     - 72 markers
     - 89,697
     - 12,363 um2
   * - Release 1.2
     - GDS, views and full sign-off
     - +209.6 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 89,653
     - 12,361 um2
   * - Release 1.4
     - GDS, views and full sign-off
     - +200.3 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 89,696
     - 12,364 um2
   * - Release 1.5
     - GDS, views and full sign-off
     - +174.4 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 94,194
     - 12,848 um2
   * - Release 1.6
     - GDS, views and full sign-off
     - +168.4 ps
     - 0
     - +4.5 ps
     - 0
     - 0
     - 94,187
     - 12,847 um2
   * - Release 1.7, first build
     - global route, stopped; after the fix, GDS, views and full sign-off
     - +207.1 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 94,884
     - 12,902 um2
   * - Release 1.7
     - GDS, views and full sign-off
     - +207.1 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 94,884
     - 12,902 um2

P1 is the first synthesis of the full RTL and sets the outline (record below). P2 is the
first placement at 800 MHz on the same RTL, with the synthesis settings of the
flow of that time (74,313 cells before placement). P3 is the committed flow: synthesis
keeps port registers in place (``-nordff``), every port gets a buffer, and the scan
inputs stay free until design repair, which cleared the slew misses; its picture is
``place.png``. P4 is the first full pass to GDS with sign-off in every mode (record
below). P5 is the second pass (record below), with the fixes that P4's failures called
for, P6 is P5 with supply stacks of four cuts, P7 is P6 with a faster clock tree, and the
release runs are the clean builds of releases 1.0, 1.1 and 1.2 (records below). Release
1.1 keeps the whole trunk on M6 and M7 and repairs hold to a 10 ps margin after routing.
Release 1.2 streams the memories as phantom cells, which closes DRC, and repeats exactly
from a clean build, but three trunk legs leave M6 and M7 again. Release 1.3 keeps
the global route's first trunk guides and adds a trunk stage, and its whole trunk lies on
M6 and M7; its recording sign-off run did not finish, so it has no row (record below).
Release 1.4 is a clean build of the same flow, byte-identical to the release 1.3 build,
with the figures of a recording sign-off run (record below). Release 1.5 changes the
RTL so that the first 16x16 CU of a CTU meets 350 cycles, times and repairs hold
between the clocks in the test modes, and adds cell swaps after the post-route repair;
its sign-off misses the IR drop limit on ``VDD`` (record below). Release 1.6 is release
1.5 laid out again from the supply grid stage, with a strap at every rail end that lay
more than 5.4 um from a strap of its net (record below). Release 1.7 changes the RTL
of the candidate unit so that sets without a CU cost no cycles; its first build stopped
at global route on a trunk leg below M6 and was continued after the stage's fix, and the
release is one ``make signoff`` run from a clean clone (record below). ``final.png``
and ``congestion.png`` are the pictures of the release 1.7 run, and ``signoff.csv``
holds the main figures of release 1.7 as ``signoff run --record`` wrote them, for the
record check of later runs.
DRC counts up to release 1.1 include the markers of the memories' streamed abstracts.

.. toctree::

   p1_first_synthesis
   p2_first_placement
   p4_first_full_pass
   p5_second_pass
   p6_stack_cuts
   p7_clock_tree
   r1_release
   r2_release
   r3_release
   r4_release
   r5_release
   r6_release
   r7_release
   r8_release
