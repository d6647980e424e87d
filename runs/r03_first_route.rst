Run r03: SRAM column gap and first routed layout
================================================

The trial netlist was taken from placement to a routed, merged GDS with
``make route views`` (8 threads). The scan chains were not stitched yet, so
the clock tree read the placed database.

Cause of the overflow
---------------------

The placed design of r02 overflowed by 4,395 tracks at global route, and the
worst setup slack on global-route wires was -4.98 ns against +0.37 ns on
placement estimates. The worst paths ran through nets of 0.4 pF:

.. code-block:: text

   4    0.427    4.023    2.555    2.928 v _101711_/Y (sg13g2_nand2b_1)
   2    0.491    2.492    1.416    8.792 v rebuffer10989/X (sg13g2_buf_1)
                                   -4.980   slack (VIOLATED)

An SRAM blocks Metal1 to Metal4, and Metal5 runs horizontally, so no wire can
cross an SRAM row from north to south. The placer does not see this. It put
cells of the line-buffer channel next to the block former under LB3, and cells
of the reorder channel next to logic above PS2, so that two-pin nets 230 um
apart in a straight line took routes of 3 to 4 mm round the band. It also
spread a gain-lane divider into the line-buffer channel. The 8 um column gap
and the 10 um margin east of the SRAMs were the only short cuts, and they
overflowed.

Fix
---

The column gap is now 64 um and holds no cells (a placement blockage beside
each pair of SRAMs), so it serves as a vertical routing channel through both
bands. The west column keeps 348 um. The global-route adjustments were lowered
to 0.3 on Metal2, 0.2 on Metal3, 0.15 on Metal4 and 0.1 on Metal5.

.. list-table:: Global route after placement
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - WNS on global-route wires (ns)
   * - r02 floorplan (8 um gap, adjustments 0.65, 0.5, 0.15, 0.15)
     - 4,395
     - -4.980
   * - adjustments 0.3 on Metal2 and Metal3, router only
     - 1,913
     - -5.204
   * - 40 um gap
     - 5,053
     - -1.726
   * - 64 um gap
     - 4,758
     - +0.314
   * - 64 um gap, density in the closed channels capped at 30 %
     - 25,923
     - -2.893
   * - 64 um gap, density in the closed channels capped at 50 %
     - 48,157
     - -5.901
   * - 64 um gap, adjustments 0.3 on Metal2 and Metal3
     - 1,589
     - +0.370
   * - as above, east margin blocked on Metal2 to Metal4
     - 2,257
     - +0.298
   * - as above without the east blockage, gap kept free of cells
     - 66
     - +0.348
   * - as above, Metal3 at 0.2 and Metal5 at 0.1 (adopted)
     - 21
     - +0.371 (placement estimate)

The density caps pushed the rest of the logic together and made both
overflow and timing worse, so they were dropped. Blocking the east margin
sent its wires into the partial-sum channel, which overflowed further.

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS slow / fast (ns)
     - Hold WHS slow / fast (ns)
     - Overflow or violations
     - Run time
   * - placement
     - not counted
     - 63 %
     - +0.371 / not run
     - not run
     - 21 tracks
     - 50 s
   * - clock tree
     - 130,907
     - 64.6 %
     - +0.296 / +3.161
     - +0.164 / +0.100
     -
     - 54 s
   * - global route
     - 131,257
     - 64.6 %
     - +0.244 / +3.243
     - +0.138 / +0.100
     - 47 tracks
     - 20 s
   * - detailed route, extracted
     - 131,257
     - 64.6 %
     - +0.278 / +3.123
     - +0.046 / +0.022
     - 0 violations
     - 47 s

TNS is 0 at every stage and corner. The trees have 3,894 buffers on ``clk``
(latency 2.04 to 2.21 ns, skew 174 ps between registers) and 239 on
``ring_clk`` (skew 23 ps), with the largest slew at a register 95 ps. Each
SRAM's ``A_CLK`` and its read gate hang from one ``sg13g2_buf_8``. Hold repair
with a margin of 0.1 ns added 631 buffers after the tree and 349 on
global-route wires. The router cured 159 antenna nets with 164 jumpers and
added no diodes beyond one from the global-route repair.

From a clean ``build/pnr`` the flow took about 3.5 minutes to the merged GDS,
and 4.6 minutes with the route checks and the hand-off views.

What was not checked
--------------------

The global route that the router followed still exceeded the adjusted
capacity by 47 tracks in the partial-sum channel under PS2, with free tracks
left in every gcell. Detailed routing closed it without a violation. The
scan chains were not stitched, so shift timing and chain hold are open. The
SPEF of both corners comes from the one set of extraction rules of the
platform, so the two files differ only in name. Sign-off, the kit's DRC and
LVS decks and IR drop were not run on this layout.
