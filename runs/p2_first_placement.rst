P2: first placement at 800 MHz
==============================

The floorplan follows the plan: window banks in two 3x2 clusters flush with the north
edge (L0 mirrored to face east, L1 facing west), candidate lists on the south edge east
of centre facing each other, pins by side.

Global placement was timing driven at the SDC's period, followed by design repair and
detailed placement. Repair found 2,597 slew violations against the 90 ps limit on the
first pass and inserted 12,897 buffers over three passes, which is most of the
growth from 74,313 to 85,090 cells. Utilization after placement is 56.9%.

.. code-block:: text

   worst slack max 244.5
   worst slack min -8.9
   tns max 0.0

The worst setup path runs from the subblock state in ``search_ctrl`` to a bank address
register, 933 ps of arrival against 1,178 ps required, through four repeaters on a long
wire. Clock-crossing paths (snapshot request, acknowledge and table) have over 990 ps
left of their 1.25 ns bound. Hold at -8.9 ps with ideal clocks is not meaningful yet
and is repaired after the clock tree.

The floorplan check passes on this database. On a copy with one L0 bank turned from MY
to R0 it reports five misses (orientation, cluster shape, channels, an overlap and rows
under the macro) and exits 1.

Not checked in this run: the clock tree, scan stitching, routing and congestion, and
every sign-off check that needs a routed database.
