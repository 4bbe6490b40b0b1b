Interface
=========

The DMVD block takes candidate sets and reference windows from the prefetcher, refines
the motion of every 8x8 subblock of each coding unit (CU) and sends the refined motion
to motion compensation. Scale factors are written over a register port in their own
clock domain. This page gives everything that can be seen at the ports, and is the
reference for the testbench and the reference model.

Ports
-----

Every input goes straight into a register and every output comes straight from a
register. Valid/ready ports transfer a beat at a rising clock edge where both valid and
ready are high. A sender must hold valid and data until the beat is taken. Reserved bits
of a candidate set or window beat should be sent as zero, and the block ignores them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``cand_valid``
     - in
     - 1
     - ``clk_core``
     - candidate set offered
   * - ``cand_ready``
     - out
     - 1
     - ``clk_core``
     - candidate set accepted
   * - ``cand_data``
     - in
     - 256
     - ``clk_core``
     - candidate set
   * - ``win_valid``
     - in
     - 1
     - ``clk_core``
     - window beat offered
   * - ``win_ready``
     - out
     - 1
     - ``clk_core``
     - window beat accepted
   * - ``win_data``
     - in
     - 256
     - ``clk_core``
     - window beat
   * - ``mv_valid``
     - out
     - 1
     - ``clk_core``
     - result beat offered
   * - ``mv_ready``
     - in
     - 1
     - ``clk_core``
     - result beat accepted
   * - ``mv_data``
     - out
     - 96
     - ``clk_core``
     - result beat
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register access request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 4
     - ``clk_reg``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, low in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - test clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clocks
     - scan chain outputs

Numbers and coordinates
-----------------------

Motion vectors are two's complement and count in 1/16 sample. The integer part of a
component ``v`` is ``v >>> 4`` (arithmetic shift, so -1 gives -1) and its phase is
``v & 15``.

A coding tree unit (CTU) is 64x64 samples. Each reference window is 96x96 samples of
10 bits and starts 16 samples above and 16 samples to the left of the CTU in its
reference picture, so window coordinates equal CTU coordinates plus 16. The window
position is fixed by this rule and travels in no field.

Candidate set
-------------

One candidate set carries one CU, or closes a CTU's list without a CU.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 32k+15 : 32k
     - ``mv_x[k]``
     - L0 candidate k, horizontal, k = 0 to 5
   * - 32k+31 : 32k+16
     - ``mv_y[k]``
     - L0 candidate k, vertical
   * - 194 : 192
     - ``count``
     - number of candidates, 0 to 6 (7 is taken as 6)
   * - 196 : 195
     - ``cu_x``
     - CU column in the CTU, in units of 16 samples
   * - 198 : 197
     - ``cu_y``
     - CU row in the CTU, in units of 16 samples
   * - 200 : 199
     - ``width``
     - CU width: 0 is 16, 1 is 32, 2 is 64, 3 marks a set without a CU
   * - 202 : 201
     - ``height``
     - CU height, coded as ``width``
   * - 205 : 203
     - ``pair``
     - reference-pair index, selects the scale factor
   * - 206
     - ``last``
     - last set of the CTU
   * - 255 : 207
     -
     - reserved

Candidates 0 to ``count - 1`` are used and the others are ignored. A set whose width or
height code is 3 carries no CU and gives no result. A CTU with no qualifying CU is sent
as one such set with ``last`` set, so that every window load has exactly one list.

A list holds at most 64 sets. The 64th set closes the list whether ``last`` is set in it
or not, and the set after it starts the list of the next CTU.

A CU should lie inside the CTU. One that reaches past the right or bottom edge wraps
around it, so the unit in column i and row j of the CU is taken at CTU column
``(cu_x + i) mod 4`` and row ``(cu_y + j) mod 4``. The units keep the CU's own raster
order and give their beats at those positions. A 64x16 CU at ``cu_x`` = 2, for example,
gives its units in the columns 2, 3, 0 and 1.

Window beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10i+9 : 10i
     - ``sample[i]``
     - sample at column 24q + i of the row, i = 0 to 23
   * - 246 : 240
     - ``row``
     - window row, 0 to 95
   * - 248 : 247
     - ``q``
     - quarter of the row, 0 to 3
   * - 249
     - ``list``
     - 0 for the L0 window, 1 for L1
   * - 252 : 250
     - ``pair``
     - reference-pair index of the load
   * - 255 : 253
     -
     - reserved

A load is 768 beats, one for each list, row and quarter, in any order, and each exactly
once. The block counts beats and takes the load as complete at the 768th. Every beat of
a load carries the same ``pair``, and the block keeps the value of the last beat.

A load that carries a list, row and quarter twice, and so misses another, or that has a
beat with a row of 96 to 127, is illegal. The block still takes it as complete at its
768th beat, so loads and lists stay paired, and the CTU gives all its beats. Their
``sb_x``, ``sb_y``, ``cu`` and ``unrefined`` fields and the vectors of unrefined beats
are as usual, but the vectors of refined beats are undefined, since the missing samples
keep what the banks held before and a row above 95 is written over another row. The next
legal load replaces the whole window.

Result beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15 : 0
     - ``l0_x``
     - refined L0 vector, horizontal
   * - 31 : 16
     - ``l0_y``
     - refined L0 vector, vertical
   * - 47 : 32
     - ``l1_x``
     - refined L1 vector, horizontal
   * - 63 : 48
     - ``l1_y``
     - refined L1 vector, vertical
   * - 66 : 64
     - ``sb_x``
     - subblock column in the CTU, in units of 8 samples
   * - 69 : 67
     - ``sb_y``
     - subblock row in the CTU, in units of 8 samples
   * - 75 : 70
     - ``cu``
     - index of the CU's set in the CTU's list, counting from 0
   * - 76
     - ``unrefined``
     - the vectors are the first candidate's, not refined
   * - 95 : 77
     -
     - zero

Every CU gives one beat for each 8x8 subblock. Beats leave in list order of the CUs.
Within a CU the 16x16 units are taken in raster order, and within a unit the subblocks
in the order top left, top right, bottom left, bottom right. Vector sums wrap to 16
bits, and so does the mirrored vector of an unrefined beat. With ``mv_x[0]`` = 0x7FF0
and a scale factor of +2 (0x0200), for example, ``mv1`` is 65,504 (0xFFE0), beyond the
16-bit range, and the beat carries ``l1_x`` = 0xFFE0.

Registers
---------

A register access is requested by holding ``reg_req`` high with ``reg_we``, ``reg_addr``
and ``reg_wdata`` stable until ``reg_ack``. The block samples these inputs at every
``clk_reg`` edge except the one that ends a ``reg_ack`` cycle, and answers at the next
edge with ``reg_ack`` high for one cycle. The
access takes effect at that edge. The host then either drops ``reg_req`` or presents the
next access. ``reg_rdata`` carries a read's data in its ``reg_ack`` cycle and is zero in
every other cycle, the ``reg_ack`` cycle of a write included.

While the snapshot holds the register domain, the block samples the inputs again at
every edge and answers at the first edge after the hold. The access performed is
therefore always the one sampled at the edge before ``reg_ack``, and a host that changes
the inputs earlier gets the changed access. Outside a hold, a request dropped after an
edge has sampled it is still answered at the next edge and takes effect. A request that
no edge samples is not answered. The latencies are in the timing table.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0 to 7
     - ``SCALE[p]``
     - 15:0
     - 0xFF00
     - scale factor of reference pair p, signed, in units of 1/256 (0xFF00 is -1)
   * - 8 to 15
     -
     -
     - 0
     - reserved, read as zero, writes ignored

Bits 31:16 of ``SCALE[p]`` read as zero and are ignored on write. A scale factor of -2
is 0xFE00 and one of -1/2 is 0xFF80.

Register writes and the snapshot
--------------------------------

The core works on a snapshot of the scale factors, taken once for each window load, and
a CTU's search never starts before its snapshot is taken. The snapshot starts from the
load's first beat. Three ``clk_core`` edges after the edge that takes that beat the core
raises its request, and from the second ``clk_reg`` edge after the first one that sees
the request, the register domain holds its table and answers no access while the core
copies it. A write acknowledged before the hold applies to the CTU of this load, and a
write acknowledged after it applies from the next CTU on.

At 800 and 200 MHz the hold begins at the third or fourth ``clk_reg`` edge after the
edge that takes the first beat, depending on the phase of the clocks, and lasts five
edges. So a write acknowledged up to the third edge applies to this CTU, and one
acknowledged from the eighth edge on applies to the next. No access is answered at the
edges between.

``clk_reg`` may stop while no access is in progress. A CTU whose snapshot is not
complete then waits until ``clk_reg`` runs again.

Refinement
----------

Each CU is split into 16x16 units, and every unit is refined on its own with the CU's
candidates. For a unit at CTU position (ux, uy) the following steps give the result.

Mirroring. With ``s`` the scale factor of the CU's pair, the L1 vector of candidate k is
``mv1 = (mv0 * s + 128) >>> 8`` for each component, computed without overflow.

Usable candidates. A candidate is usable when both its blocks and the search margin lie
inside their windows: with ``X = 16 + ux + (mv_x >>> 4)`` and ``Y`` alike, each of X and
Y lies in 6 to 73 for both L0 (``mv0``) and L1 (``mv1``). The margin covers the longest
search (six integer steps) and the bilinear filter's extra sample. A unit has no usable
candidate when ``count`` is 0, when no candidate passes this test, or when the CU's
``pair`` differs from the ``pair`` of the window load.

Interpolated samples. For a window W and a phase (fx, fy), the sample at integer window
position (x, y) is ``h(r) = (W[r][x] * (16 - fx) + W[r][x+1] * fx + 8) >> 4`` for rows
r = y and y + 1, then ``(h(y) * (16 - fy) + h(y+1) * fy + 8) >> 4``. With phase zero
this is the window sample itself.

Cost. For integer displacement ``d = (dx, dy)`` the cost of a block of size N at offset
(bx, by) in the unit is the sum over its N x N samples of
``|P0(X0 + bx + i + dx, Y0 + by + j + dy) - P1(X1 + bx + i - dx, Y1 + by + j - dy)|``,
where P0 and P1 are the interpolated samples of the L0 and L1 windows at their
candidate's phases, and (X0, Y0) and (X1, Y1) are the candidate's integer positions.
L1 always moves by exactly -d.

Pass. A pass around a centre c scores five points in the order centre, left (-1, 0),
right (+1, 0), up (0, -1), down (0, +1). Its best point has the lowest cost, and on
equal costs the earlier point in that order.

Candidate ranking. Every usable candidate gets one 16x16 pass around d = 0. The winner
is the candidate with the lowest centre cost, the earlier candidate on equal costs. The
search starts at the winner's best point.

Unit search. If the winner's best point is its centre, the unit displacement D is zero.
Otherwise up to three 16x16 passes follow, each around the previous pass's best point.
The search stops after a pass whose best point is its centre, and D is the best point
of the last pass.

Subblock search. Each 8x8 subblock starts at D and gets up to two 8x8 passes, each
around the previous best point. It stops after a pass whose best point is its centre.
Its integer displacement T is the best point of its last pass.

Sub-sample offset. If the best point of the subblock's last pass is its centre, with
costs C (centre), L, R, U and B, the horizontal offset is
``ox = sign(L - R) * floor(8 * |L - R| / (L + R - 2C))`` when ``L + R - 2C`` is
positive, else 0, and ``oy`` alike from U and B. Otherwise both are 0. The offset lies
in -8 to 8.

Result. The subblock's beat carries ``l0 = mv0 + 16 * T + o`` and
``l1 = mv1 - 16 * T - o`` per component, where mv0 and mv1 are the winner's vectors.
A unit with no usable candidate gives its four beats with ``unrefined`` set and the
first candidate's ``mv0`` and ``mv1`` (both zero when ``count`` is 0).

Order of work
-------------

Window load against search. The block accepts a CTU's window once the last search read
of the previous CTU has been made, so a load never meets a search in a bank. The
prefetcher must therefore close a CTU's list without waiting for the next CTU's load to
be taken. The first load after reset is accepted at once.

Candidate list fill against read. The two lists alternate by CTU, and the list being
filled is never the one being read. A closed list waits from the edge that takes its
closing set until the block has read its last CU, which happens before the first result
beat of that CU. A list without a CU is read when its CTU starts, and no longer counts
for ``cand_ready`` from the fifth ``clk_core`` edge after the later of its closing set,
its load's 768th beat and its snapshot. ``cand_ready`` is high
whenever fewer than two lists wait, and a list still being filled does not count,
however many sets it holds. Because ``cand_ready`` is registered, one more set can be
taken at the edge after the one that closes the second waiting list. It stays inside the
block until a list is free.

Pairing. The n-th window load after reset belongs to the n-th candidate list. A CTU's
search starts when its list is closed, its window is loaded and its snapshot is taken.

Results against back-pressure. Results are queued inside the block, and the search
waits while the queue has no room for the next unit's beats. No beat is lost or
repeated while ``mv_ready`` is low.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock. A
reset of one domain alone leaves the other domain's state as it is.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - both windows (marked empty), both candidate lists, all work in flight, queued
       results and the snapshot; the register file keeps its contents
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the scale factors (to 0xFF00) and any access not answered by the second edge;
       the core's work goes on

Edges are counted from the first rising edge after the reset port changes. A fall
within the setup and hold window of an edge, or on the edge itself in a simulation
without delays, may count that edge or the next one as edge 1, and a checker allows
both.

The ports follow the reset three edges late, because the assertion passes the
synchronizer and two more stages. ``cand_ready``, ``win_ready`` and ``mv_valid`` are low
from the third ``clk_core`` edge after ``rst_core_n`` falls until the logic behind them
runs again, and ``reg_ack`` is low from the third ``clk_reg`` edge after ``rst_reg_n``
falls. An access answered at the first or second edge is complete. A read then returns
the table as it was before the reset, and a write is acknowledged but lost with the rest
of the table, which takes its reset values at the fourth edge. An access not answered by
then gets no ``reg_ack``, and the host presents it again after release. Beats
transferred at the first three edges land in logic that is still running and are
discarded one edge later with the rest of the work in flight. A result beat offered then
may still be taken, and counts as delivered. After release, the sender starts again with
the first beat of a new window load and a new candidate list, and may offer them in the
first cycle. Ready rises once the logic runs.

A register reset during a snapshot never gives the core a mixture of old and reset
scale factors. The core discards a capture that coincides with the table's reset and
repeats the snapshot once the register domain is out of reset. The CTU uses the old
table when the hold began by the second ``clk_reg`` edge after ``rst_reg_n`` falls, the
reset table when it had not begun by the fourth, and either when it began at the third
or fourth. A write after release cannot reach that CTU. The repeated snapshot holds
the register domain from the eighth ``clk_reg`` edge after release, which is the first
edge at which any access can be answered, so the write is answered after the hold and
applies from the next CTU on. A core reset during a snapshot releases the register
domain, which then completes any access it was holding.

While ``rst_reg_n`` is held low no snapshot can complete. A CTU whose load comes then
takes its list and window as usual, but its search waits, and no result beat of it
leaves until the register domain is out of reset. It then uses the reset table.

The minimum lengths cover the reset synchronizer, the two stages behind it, and the
snapshot handshake in the other domain (three ``clk_reg`` cycles for the register
domain to see the core's request fall, which is why a core reset also lasts four
``clk_reg`` cycles).

Timing
------

The figures below are at 800 and 200 MHz and were measured at the ports by the
testbench in the runs named. Edge counts within one clock hold at any frequency.
Figures that span both clocks are given at 800 and 200 MHz only. A ``clk_core`` cycle
count runs from the edge that takes or offers the first event to the edge of the second,
and a result beat counts at the edge that takes it, with ``mv_ready`` high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bench run
   * - ``reg_ack`` after ``reg_req`` rises, no hold
     - 2nd ``clk_reg`` edge
     - every run
   * - next ``reg_ack`` of back-to-back accesses
     - 3 ``clk_reg`` cycles after the last
     - ``reset_reg``
   * - snapshot hold
     - from the 3rd or 4th ``clk_reg`` edge after the edge that takes the load's first
       beat, for 5 edges
     - ``regs``
   * - ``reg_ack`` after ``reg_req`` rises, across a hold
     - at most the 7th ``clk_reg`` edge
     - ``regs``
   * - ``cand_ready`` and ``win_ready`` after ``rst_core_n`` rises
     - high from the 7th ``clk_core`` edge
     - every run, 19 releases in ``reset_core``
   * - ``reg_ack`` of a request present at ``rst_reg_n`` release
     - 8th ``clk_reg`` edge, or at most the 13th after a repeated snapshot
     - ``reset_reg``
   * - first result beat
     - 33 ``clk_core`` cycles after the 768th window beat or 31 after the closing set,
       whichever is later, when the list starts with a CU whose first unit is
       unrefined, and up to 311 after the 768th beat or 309 after the closing set when
       it is searched in full
     - ``unusable``; ``workload``
   * - result beats
     - at most one a cycle. The four beats of an unrefined unit leave in consecutive
       cycles, and the unrefined units of one CU 11 cycles apart
     - ``unusable``
   * - ``win_ready`` for the next load
     - at least 6 ``clk_core`` cycles before the CTU's last result beat while
       ``mv_ready`` is high
     - ``unusable``, ``scale``, ``regs``, ``reset_reg``
   * - first result of a CTU held by ``rst_reg_n``
     - 67 to 69 ``clk_core`` cycles after the last ``clk_core`` edge before release
       when the list starts with a CU whose first unit is unrefined, up to 347 when it
       is searched in full
     - ``reset_reg``

Inside the block, ``win_ready`` rises two ``clk_core`` edges after the last bank read of
the previous CTU (seen on the internal signals in runs ``workload``, ``mixed`` and
``unusable``). Sets without a CU ahead of a CU add nothing to these times. The last
result beat of a CTU's first 16x16 CU comes up to 344 cycles after the later of the
768th window beat and the closing set, and that of a later 16x16 CU up to 321 cycles
after the CU before it (run ``workload``).

Test modes
----------

In ``shift`` and ``capture`` modes ``test_mode`` is high, both clocks run at 100 MHz,
and each reset synchronizer is bypassed by its reset port. ``scan_en`` selects shift.
There are eight chains, ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_reg``. ``scan_out`` is zero until the chains are
stitched in layout.
