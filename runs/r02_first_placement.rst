Run r02: first placement of the trial floorplan
===============================================

The trial netlist of commit 080d2b1 (115,382 cells, 16,755 flip-flops) was
taken through the floorplan, the scan flip-flop
swap, the SRAM bands, the pins, the grid and timing-driven placement with
``make place`` (8 threads). Figures are from ``build/pnr/6_place.log`` and the
global route that the placement stage runs for its congestion report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,001.12 by 3,001.32 um, height over width 1.4998
   * - core
     - 1,980.96 by 2,978.64 um
   * - utilization at the floorplan, scan flip-flops counted
     - 62.02%
   * - utilization after placement and repair
     - 63% (3,737,668 um2 with the SRAMs)
   * - worst setup slack, slow corner, ideal clocks, 5% derate, 0.23 ns
       uncertainty
     - +0.372 ns
   * - total negative slack
     - 0
   * - SRAM read flip-flops
     - within 25 um of their A_DOUT pins, no cell between
   * - global route overflow
     - 4,176 tracks (Metal2 1,993, Metal3 1,341, Metal4 361, Metal5 481);
       0.4% of the die above capacity, worst 135% at (1,973, 792) um
   * - run time
     - 61 s for placement, 1 s or less for every earlier stage

The timing target of the trial floorplan (worst setup slack no worse than
-0.38 ns at the slow corner) is met at placement with margin, so no RTL path
needed shortening beyond the fixes made while the units were written.

Congestion
----------

Overall use of the routing layers is 23%, and the overflow sits in a few
places next to the SRAMs: the 10 um strip between the east SRAMs and the core
edge, the 8 um gap between the two SRAM columns, and the partial-sum channel
under PS2, whose closed stretch carries the partial-sum words to the
overlap-add logic. The router takes the narrow strips as short cuts out of the
closed channels. Blocking the strips, extra capacity in the channels and a
lower placement density did not help (6,267 to 9,416 tracks), and the column
gap of 24 um was within the noise of placement seeds. The overflow is the
first item of the next layout run, ahead of detailed routing.

The placed netlist was proved equal to the RTL (exit 0, about 5.5 minutes,
registers matched freely, scan enable held at 0), and early sign-off passed
its constraint checks on the placed DEF (``signoff run --early``, SIGNOFF
PARTIAL, 163 s).
