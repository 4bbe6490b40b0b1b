Design review
=============

The plan was reviewed before design work by engineers who had only the requirements
and the plan. Each finding below is a case worked through the plan that broke it. A
second review of the plan and the requirements added findings S1 to S4, and a review
of the clock structure of run P7 added C1 to C4, and a review of the release 1.1
hand-off added H1 and H2, and the trunk of release 1.2 added H3. A review of release
1.4 against the cycle target and the test modes added H4 to H6, and the IR drop of
release 1.5 added H7. A review of the cycle budget against lists with sets without
a CU added H8. The plan and the Interface document carry every fix marked
adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Scale factor -2 (current picture 8, L0 at 7, L1 at 10). A diamond step of +1 in
       L0 maps to -2 in L1, outside the 19-sample read, and -1/2 would need a second L1
       phase, so on-trajectory pairs cannot be scored.
     - high
     - Adopted. L1 always moves by exactly -d. The scale factor only mirrors the
       candidates, and the L1 result is the searched vector.
     - Bench run ``scale`` with -1, -2 and -1/2 against the reference model.
   * - R2
     - ``COST_WIDTH`` of 12 needs two cycles per 16-sample row, 38 cycles per pass and
       about 495 cycles per 16x16 CU, against 350.
     - high
     - Adopted. The width stays 16. A cell count off the plan corrects the planned
       size, and the design is neither padded nor cut.
     - First synthesis cell count in the run records.
   * - R3
     - After six candidate passes the best point can be a neighbour from pass 1 while
       pass 6's best is worse, so a five-way minimum over pass 6 starts from the wrong
       point.
     - medium
     - Adopted, then replaced by S1: the running best keeps the winning candidate's
       centre cost and its best point beside it.
     - Bench run ``ranking`` and the decision-loop unit test.
   * - R4
     - Candidate passes run back to back with different phases per window. A phase held
       per CU filters candidates 2 to 6 wrongly.
     - medium
     - Adopted. Each row carries its phase, rotation and start sample as a tag.
     - Bench run ``phases`` with six distinct phases.
   * - R5
     - Both candidate macros at the south-east corner facing west put about 778 nets
       against 548 usable M6 tracks, and the ``cand_`` pins behind a macro.
     - high
     - Adopted. The candidate macros sit on the south edge east of centre, facing each
       other, and the east edge below the L1 cluster is kept for ``cand_`` and ``mv_``.
     - Floorplan check and the global-route congestion map.
   * - R6
     - The core reset falls just after an edge while a window beat is offered and ready
       is high. The sender counts the beat at the next edge, but the skid register is
       already in reset.
     - high
     - Adopted. The port handshake flops enter reset one edge before the logic behind
       them and leave it one edge after, and a beat taken at the first edge is
       discarded with the work in flight.
     - Bench run ``reset_core``, sweeping the reset over every cycle of a transfer.
   * - R7
     - The register reset falls between the register domain's acknowledge and the
       core's capture, so the core captures a mixture of old and reset scale factors.
     - medium
     - Adopted. The core holds its request three cycles after the capture and repeats
       the snapshot if the synchronized acknowledge falls.
     - Bench run ``reset_reg``, sweeping the reset over the snapshot handshake.
   * - R8
     - Sign-off asks only for 5% derates and judges clock slew only at the typical
       corner, so an SDC without the aging derate or a trunk at 75 ps at SS passes.
       Derates in Liberty copies as well would count twice.
     - medium
     - Adopted. Derates live in each mode's SDC only, every SDC sets 60 ps on clock
       paths, and our own targets script reads both back from the constraints as
       sign-off reads them.
     - SDC read-back check (``scripts/targets``) on every sign-off run: 1.09 and 60 ps
       in all nine mode and corner pairs of run P4.
   * - R9
     - A hand-built trunk with the tree builder below it does not balance gated
       branches, and an ``ICGx1`` driving more than about five flops breaks 60 ps.
     - medium
     - Adopted. Few coarse clock gates beside the branch buffers, every gated net
       listed for the tree builder, gated branches equalized, SRAM clock pins on their
       own balanced leaf buffers.
     - Skew and insertion check on runs P4 to P6: 97 to 99 ps of skew at SS against
       80, so the balance is not yet good enough. SRAM feeds are limited to the
       ungated branch trees since P5, after P4 put ten of them behind a clock gate, and
       the gate-level bench passes on the final netlist since then.
   * - R10
     - A flat block gives equal costs, so the error surface divides by zero, and a
       subblock whose last minimum is a neighbour has no costs around that point.
     - low
     - Adopted. The offset is zero unless the last pass's minimum is its centre and
       the denominator is positive.
     - Bench run ``flat`` with a constant window and a search stopped at its limit.
   * - R11
     - Clock insertion to the far L1 macro with an RVT tree, the port driver and the 9%
       derate is about 367 ps against 350, and the planned branch buffers sit on
       macros.
     - medium
     - Adopted. LVT clock buffers, a budget of about 60, 150 and 100 ps, branch buffers
       in the clusters' inner channels and one leaf buffer per macro clock pin.
     - Runs P4 to P6: 386 to 391 ps of insertion at SS against 350 (about 160 ps to the
       trunk's end and five or six leaf levels), so the target is missed. The latest
       flops alone reach 373 ps in P5.
   * - R12
     - The cycle goals bound figures from the workload run only, so a worst case
       printed by another run would escape.
     - medium
     - Adopted in the limits (``bench_max_ctu_cycles`` and ``bench_max_cu16_cycles``).
       Only runs without back-pressure print the figures.
     - Sign-off goals check.
   * - R13
     - The size limit of 96,000 cells with the factor of 1.5 lets 144,000 cells pass.
     - medium
     - Not adopted. The planned size is an estimate and synthesis settings alone move
       a count by half, so the limit is a ceiling. Our own count is held against about
       48,000 in the run records and the README, and the outline fixed at RTL freeze
       holds the area.
     - Cell count at every synthesis in the run records.
   * - R14
     - Alignment wires were said to cross the macros on M5 to M7, but only M6 runs east
       to west over them, and about 520 nets per cluster use half of the inner column's
       M6 tracks.
     - low
     - Adopted. M6 is the only crossing layer, and the demand is judged at global
       route.
     - Global-route congestion map of every full pass (``runs/congestion.png``): the
       pin edges of the inner columns are the hottest cells over the clusters, and
       global route has no overflow on any layer.
   * - R15
     - The fakeram clock-to-output with the typical-only and the aging derate is about
       249 ps, not 240.
     - low
     - Adopted. The first stage after each macro still has about 880 ps of slack.
     - Placed timing of the macro output paths.
   * - S1
     - Candidate A scores 100 at its centre and 90 at its best neighbour, B 120 and 60.
       Ranking by SAD makes A the winner, but a six-way minimum over all points starts
       the search from B's neighbour, and a model written from the same rule agrees.
     - high
     - Adopted. Candidates are ranked by centre cost only, and the winner's best point,
       kept beside its centre cost, starts the search. The cycle count is unchanged.
     - Bench run ``ranking`` and the decision-loop unit test.
   * - S2
     - The core reset asserts within picoseconds of an edge. The synchronizer output
       falls at once, so synchronous-reset flops sample a changing signal: the inner
       logic can reset while ``cand_ready`` stays high, or a ready flop can go
       metastable.
     - high
     - Adopted. Two ordinary flops follow each reset synchronizer, and every
       synchronous reset is taken from behind them. Their delay is in the minimum
       reset length.
     - Bench runs ``reset_core`` and ``reset_both``. Zero-delay simulation cannot show
       metastability, so the structure is held by the sign-off crossing check.
   * - S3
     - CUs of one CTU may name different reference pairs, but a window load holds one
       pair and its beats did not say which, so a CU of another pair would be searched
       in the wrong pictures without a flag.
     - high
     - Adopted. Each window beat carries the pair index, and a CU whose pair differs
       from the load's leaves unrefined and flagged.
     - Bench run ``unusable``.
   * - S4
     - An intra CTU has no candidate set, so nothing closes its list while its window
       loads, and every later CTU is searched one window behind.
     - medium
     - Adopted. Every window load has exactly one list, and a CTU with no qualifying
       CU sends one set without a CU and with ``last``, which gives no result.
     - Bench run ``unusable``.
   * - C1
     - The plan text balanced only the branches and SRAM hubs, so a gated tree built
       like run P6's earliest branch would stay about 97 ps early, and skew would pass
       80 ps before any derate.
     - high
     - The flow already balanced the clock gates with buffers ahead of each gate's
       clock pin; the plan text left them out. The Clocking section now names them.
     - Run P7: all eleven roots within 18 ps of the target after the tree stage. The
       release 1.0 run's own skew check: 62.2 ps at SS, release 1.1: 62.7 ps.
   * - C2
     - Legs under 90 um hang on the trunk's end buffer at full length, about 585 um
       of wire on one ``BUFx24`` with eleven roots, against the 90 um rule of one
       driver.
     - medium
     - Not adopted. The 90 um rule is for a line of repeaters; the end buffer drives a
       star whose longest arm is under 90 um. On run P7's extraction ``clk_trunk_2``
       drives 11 loads and 36.4 fF in 44.2 ps late at SS, with a 32.9 ps transition.
     - Run P7 sign-off ``clocks`` and the stage-by-stage record of run P7.
   * - C3
     - Sizing ``ICGx1`` to ``ICGx4`` SLVT after synthesis could stop the equivalence
       check matching the four gates by cell type.
     - medium
     - No change. Sign-off's ``equiv`` compared the synthesized netlist with the
       database of run P7's tree stage, gates sized, and passed (6 of 6 items).
     - Sign-off ``equiv`` on every full run.
   * - C4
     - With a fixed target and buffers only added, a branch that overshoots cannot be
       brought back.
     - low
     - Accepted. The buffer count is rounded to the nearest 20 ps, the loop stops after
       six rounds, and an overshoot is bounded by half a buffer, about 10 ps. The
       spread shows in the own skew check.
     - Own skew check on every full run.
   * - H1
     - The block's GDS carried each memory's LEF abstract (signal pins, M4 supply
       stripes, obstructions) as drawn metal, so sign-off's drc read it as the memory's
       layout and marked the 24 nm gaps between a ``fakeram_256x64`` pin and the end of
       its own supply stripe (M4.S.2) and its unconnected ``rd_out[63:60]`` squares
       (M4.W.5). Releases 1.0 and 1.1 listed both rules as faults of the command, which
       was wrong, because the stream put those shapes there. At chip level they would
       also lie on top of the memory's own layout.
     - high
     - Adopted. Both memory masters are streamed as phantom cells, empty structures
       under the master's name, placed and oriented as in the DEF. Sign-off then takes
       them as black boxes drawn as their LEF pins, and the chip-level merge supplies
       their layout.
     - ``make views-check`` finds the 14 phantom instances at their DEF places. Release
       1.2 sign-off ``drc``, ``lvs``, ``routing`` and ``macros``.
   * - H2
     - Two clean builds of one commit at the same thread count gave different routed
       databases and Liberty models, so a rebuild of the release failed sign-off's
       ``rebuilt``. The first stage that differed was the clock tree stage, where
       ``optimize_mirroring`` mirrored one hold buffer in one build and not in the
       other. It visits cells in the order of a table keyed by object address.
     - high
     - Adopted. The placement and tree stages no longer call ``optimize_mirroring``,
       and OpenROAD runs with address-space randomization off, so that any other step
       that orders its work by address repeats as well.
     - Two clean builds of release 1.2, compared stage by stage (record of release
       1.2).
   * - H3
     - Three trunk legs of release 1.2 left M6-M7 for 69.6 um. The global route stage
       routes the design, blocks M5 under the trunk's M6 guides and routes it again.
       The first route kept every trunk net on M6 and M7; the second took 14 guides of
       ``clk_trunk_3_out``, ``clk_trunk_12_out`` and ``clk_trunk_15_out`` onto M3 and
       M4, such as 47.3 um of M4 along the row of the trunk buffers, where M6 was full.
       The router picks a net's path over all layers and assigns layers after, and the
       clock layer range gives way where the net's layers are full along that path.
       Once that was mended, the detailed router of the post-route stage put a 0.13 um
       M5 jog into ``clk_trunk_6_out``, 2.2 um from its own pin but inside the M5
       opening left for a neighbouring trunk buffer's pin.
     - high
     - Adopted. The global route stage keeps the trunk's guides from its first route,
       stops if they leave M6-M7, and writes them back at the end of the stage. A trunk
       stage after the post-route stage finds every trunk wire segment below M6 with an
       end outside 1.5 um of the net's own pins, blocks that layer over it and routes
       the net again.
     - Both stages list what they find in their logs; our ``trunk_layers`` check on
       every full run. The second global routes of the release 1.3 and 1.4 runs still list
       the 14 guides, and their trunk stages the one jog; ``trunk_layers`` passes on
       both.
   * - H4
     - The first 16x16 CU of a CTU, with the longest search (six candidates, three unit
       passes, two 8x8 passes in every subblock) and the list closed during the load,
       gave its last result beat 355 cycles after the 768th window beat, and 353 after
       a closing set that comes after the load. The cycle budget counted 324 cycles
       from the first bank read and left out the 34 cycles before it, which no earlier
       search hides for a CTU's first unit, and the workload run never met this case.
     - high
     - Adopted. The candidate unit mirrors x and y components side by side, and the
       search starts a job once the place of its first candidate is ready. The budget
       counts the front end (23 cycles, 347 in all), and ``cu16_cycles`` of a first CU
       counts from the later of the 768th beat and the closing set.
     - Bench run ``workload`` (344 cycles), held by sign-off's goal
       ``bench_max_cu16_cycles``; the decision-loop unit test still counts 11 cycles.
   * - H5
     - A capture cycle that pulses both clocks: ``clk_core`` reaches the 129 flops that
       take the scale table and the acknowledge from ``clk_reg`` about 120 to 170 ps
       after ``clk_reg`` reaches their launching flops, and their data paths are a
       clock-to-output and one gate. The common constraints waived hold between the
       clocks in every mode, so no stage repaired it and sign-off did not time it.
     - high
     - Adopted. The waiver applies in ``func`` only. Shift and capture time that hold,
       and the clock tree, global route and post-route stages repair it.
     - Our ``sdc_readback``, which fails when a test mode waives this hold, and
       sign-off's hold in capture and shift.
   * - H6
     - The written reason of the scale table's crossing said the table holds still
       while the request is high. The table is written up to about two ``clk_reg`` edges
       after the request rises, and a register reset sets it at its fourth edge while
       the request is high.
     - low
     - Adopted. The reason names the mechanism the RTL uses: the table holds still from
       the edge before ``snap_ack`` rises until it falls, the core copies it on the
       synchronized acknowledge only, and a copy that meets a register reset is taken
       again.
     - ``tests/whitebox`` checkers bound into ``reg_file`` and ``reg_sync``. At 800 and
       200 MHz no run takes a copy again.
   * - H7
     - The static drop on ``VDD`` reached 2.19% against 2% in release 1.5, at the east
       end of the rails in the channel between the list macros. Those rails ran 7.1 um
       past the channel's only ``VDD`` strap, and a clock branch buffer, its root
       buffer and a clock balance buffer sat at that end. The grid gave strap pairs only
       to row segments that no regular pair crossed, and pdngen rebuilt some of those
       pairs 0.40 to 0.55 um from a strap of the other net, where long M9 edges must be
       1 um apart.
     - high
     - Adopted. Every rail end more than half a strap pitch (5.4 um) from a strap of
       its net gets a strap of its own, at least 1.08 um from the other net's straps,
       and the channel pairs are gone. The grid stage fails if a rail end lies more
       than 5.4 um from a stack of its net or if two M9 straps of different nets come
       within 1 um.
     - Release 1.6 sign-off ``ir`` (VDD 1.22%, VSS 1.59%) and the grid stage's two checks.
   * - H8
     - The longest first-CU search behind 61 sets without a CU ended 466 cycles after
       the 768th window beat, and 443 cycles after an unrefined CU before it. The
       candidate unit read every set, two cycles each, and no search hid that walk at
       the start of a CTU or after a unit without a usable candidate. The budget
       counted 2 cycles for the read.
     - high
     - Adopted. ``cand_in`` keeps a map of the sets that carry a CU, and ``cand_unit``
       reads only those, so the read takes 2 cycles wherever the CU stands. A later
       16x16 CU after an unrefined one ends up to 321 cycles after it.
     - Bench run ``workload``, whose three CTUs with 8 and 61 such sets give 344 and
       321 cycles, held by sign-off's goal ``bench_max_cu16_cycles``.
