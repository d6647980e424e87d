Run r13: release 1.4's floorplan in an outline a tenth smaller
=============================================================

Release 1.4 lays the design out again in a die of 1,896.96 by 2,846.34 um
(specification, section Floorplan). Six floorplans and three clock trees were tried on the
synthesized netlist of 61c2387 (124,942 cells), each taken through placement,
stitching, the clock trees and global route with the router at 8 threads, and
judged there before detailed routing. The trials ran in the working tree on
top of f1b4959, each with the settings named below. The sixth ran at 4
threads in a copy beside it. The fifth is the floorplan committed at 2fa6662
and 91a5319.

The first trial kept every script of release 1.2 and only took the new
outline: the SRAMs stay flush with the north, south and east core edges with
their channels and the 70 um gap, so the pipeline between the bands falls to
1,306.8 um and the west column to 237.1 um (``macros: west column 237.1 um,
middle 1306.8 um tall``). Utilization at the floorplan is 68.95% without and
69.25% with the spare cells, and 71% at placement.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Setup, placement / tree / global route (ns)
     - Global-route overflow, first pass / after repair
     - IR drop, own check at placement
   * - t1
     - release 1.2's scripts in the new outline, one ring chain
     - +0.319 / +0.217 / +0.324
     - 4 tracks on 4 edges / not split out
     - 1.95% VDD, 1.82% VSS; reorder channel 8.4 mV
   * - t2
     - rail via stacks on every second strap in the reorder channel, row
       pieces wholly inside the column gap dropped (252), chains 14 and 15
       on ``ring_clk``
     - +0.324 / +0.230 / +0.298
     - 14 / 13 on 12 edges
     - not run
   * - t3
     - stacks thinned in the line-buffer and partial-sum channels too
     - +0.323 / +0.309 / +0.445
     - 22 / 16 edges
     - the solver stopped (PSM-0069), finding 1.4-40
   * - t4
     - row pieces that reach into the gap at the band ends dropped too (261)
     - +0.330 / +0.308 / +0.351
     - 6 / 5 edges
     - not run
   * - t5
     - cells held to 50% in a 15 um strip under the line-buffer band, and a
       thinned stack's Metal5 pads removed with it
     - +0.354 / +0.426 / +0.344
     - 0 / 0
     - 1.96% VDD, 1.85% VSS; reorder channel 8.8 mV
   * - t6
     - t5 with a stack on every fourth strap
     - +0.352 / +0.241 / +0.289
     - 0 / 1 track on 1 edge
     - 1.97% VDD, 1.84% VSS; reorder channel 10.6 mV

Slack is the stage log's worst at the slow corner, with ideal clocks at
placement. The IR drop is ``make ir-drop`` on the placed DEF (every net at
0.2 toggles a clock, the supply pins fed at their ends), and the channel
figure is the worst cell drop inside the reorder channel, read from the
check's voltage files.

Why each trial followed
-----------------------

Global route on t1 ended with 4 tracks of overflow, all vertical and all in
the column gap where it leaves the line-buffer band (x 1,030 to 1,058 um,
y 2,340 to 2,541 um). Release 1.2's overflow in the reorder channel did not
come back. Listed against the TopMetal1 straps, most of the overflowing
edges lay on a strap's column. The SRAMs cut the rows beside them to pieces
as wide as the gap, and those pieces carried rails and a via stack on every
rail of each strap's net, 1.93 um wide on Metal2 and Metal4, in the only
place where those layers cross a band. t2 dropped the row pieces and, as the
plan asks, thinned the stacks in the reorder channel.

t2 moved the overflow rather than removing it: horizontal edges in the
line-buffer channel beside a strap (x 1,116 to 1,123 um), and vertical ones
at the gap's ends, where row pieces that reach a little past the band were
left. t3 thinned the other two closed channels and stopped the IR check: the
thinning had removed only the via shapes and left each stack's Metal5 pads
unconnected. t4 dropped the row pieces at the band ends. The overflow left
on t4 sat where the gap's wires leave the band and fan out into the densest
rows of the block former, and in the 10 um east margin beside them (33 of 33
tracks used), which the wires of LB1's east end take. t5 held the cells to
half density in a 15 um strip under the band and removed the stacks' pads
with them, and ended global route with no overflow in either pass.

t6 shows the other side of the choice. With a stack on every fourth strap
the reorder channel's worst drop rises from 8.4 mV with every stack to
10.6 mV, against 8.8 mV with every second, and the partial-sum channel's
from 18.1 to 21.3 mV, against 19.0. The block's worst drop stays in the
middle of the pipeline at about 1.96% either way, and global route gains
nothing from the thinner grid. Every second strap was kept.

.. image:: ../doc/images/release_1.4_gap_trials.png
   :alt: placed cells around the column gap at the line-buffer band, trials t1, t2, t4 and t5 from left to right

The picture shows the placed cells around the column gap where it crosses
the line-buffer band (x 960 to 1,180 um, y 2,270 to 2,660 um), trials t1,
t2, t4 and t5 from left to right, drawn by ``scripts/layout_picture.tcl``
with ``AREA`` set. In t1 the rails run through the gap; in t2 and t4 they
are gone from the band, and in t5 the strip under the band is thinner.

Timing of the tightest units
----------------------------

The plan names the forward transform's column pass and the lanes' divider
stages as the paths with the least slack in release 1.2. ``make unit-slack``
(``scripts/unit_slack.tcl``, with ``UNIT_SLACK_DB`` and ``UNIT_SLACK_STAGE``) read both layouts at placement and global route
at the slow corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2, placement / global route (ns)
     - Release 1.4 (t5), placement / global route (ns)
   * - forward column pass
     - +0.423 / +0.137
     - +0.385 / +0.361
   * - forward row pass
     - +0.412 / +0.174
     - +0.407 / +0.375
   * - divider stages
     - +0.496 / +0.312
     - +0.665 / +0.410
   * - gain lanes
     - +0.407 / +0.171
     - +0.430 / +0.344
   * - inverse transform
     - +0.403 / +0.161
     - +0.382 / +0.377
   * - whole design
     - +0.374 / +0.125
     - +0.354 / +0.344

At global route every unit has more slack than in release 1.2, and at
placement the forward passes and the inverse transform lost up to 0.04 ns.

Detailed route of t5
--------------------

``make route`` then took t5 through detailed routing in 35 s, with 0
router violations, 0 unrouted nets and 0 antenna violations, setup +0.268 ns
and hold +0.205 ns at slow and hold +0.065 ns at fast on the flow's
extraction (``route:`` lines of the stage log). Its chains are 989 or 990
flip-flops on ``clk`` (0 to 13) and 572 and 573 on ``ring_clk`` (14 and 15).

Clock tree and idle power
-------------------------

``make power`` on the t5 layout (run r14) found idle power at 15.03% of full
load on the Liberty revision that sign-off reads, against 14.3% in release
1.2. The registers' idle power is the same (4.95 mW at typical), and the
clock class rose from 7.23 to 7.95 mW. The tree of ``clk`` has 14 levels
against 12, and its always-clocked part, the buffers on ``clk`` itself
ahead of the clock gates, grew from 270 to 391 (255 leaves against 205, and
136 trunk buffers against 65), counted by name in the routed netlists. Three
trees were then built on t5's stitched design, each taken through global
route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the tree stage
     - Tree of clk at the build
     - Result
   * - t7
     - skew limit 310 ps, the figure that the tree builder named as leaving
       room, in place of 150 ps
     - 13 levels, insertion 1.90 to 2.28 ns, 404 always-clocked buffers
     - routed clean; idle 15.2% on sign-off's revision (``make power``),
       worse
   * - t8
     - no skew spent on data paths
     - the same tree as t5, buffer for buffer
     - no change
   * - t9
     - balanced without the gates' own insertion delay
     - spread over 1.58 ns
     - global route overflowed (2 tracks) and hold missed by 8 ps at fast;
       not taken further

t5's tree stays, and the idle limit on sign-off's revision is an open item
(``tb/pending``, row ``idle-power``).

Not run
-------

The IR check was not run on t2 and t4, whose grids equal t3's and t5's in
the channels. Each trial was judged on one placement; the overflow of a
single edge moves between runs of near-equal floorplans, so t5's result is
one draw of its floorplan. The views, own checks and sign-off of the
release layout are in run r14.
