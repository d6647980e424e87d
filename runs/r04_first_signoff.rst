Run r04: scan chains and the first whole sign-off
=================================================

The scan chains were stitched into the trial netlist's placement, the layout
was routed to a merged GDS, and ``signoff run signoff/sliven_wts.toml
--record`` was run twice in both modes (func and shift) at the slow, typical
and fast corners. The flow ran with 8 threads and takes 3 to 4 minutes from
the synthesized netlist to the checked GDS.

Scan
----

The stitch stage gives the 15,630 clk flip-flops 15 chains of 1,042 and the
1,125 ring_clk flip-flops chain 15. Every chain starts and ends near the scan
pins, and none ends on one of the 1,063 flip-flops that receive a crossing or
a reset release (6 synchronizer first stages among them). ``scan_en`` was a
string of 45 levels after placement repair; it is now a tree of about 2,600
buffers in 11 levels, fanout at most 8. ``make scan-shift`` shifts 2,266
cycles through the routed netlist and passes every chain at its length
(7 s); its self-test ties the scan input of flop 500 on chain 3 low and fails
that chain alone.

First run (r04a, layout of b7eb4b7)
-----------------------------------

27 checks passed; two failed, both at the chain inputs:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   FAIL  slack        34 of 36 items passed
         fail hold/shift/fast_1p32V_m40C: -0.055635 ns (at least 0), scan_in[2] to
              u_reorder.g_read[2].captured[5]$_DFF_P_/SCD; 3 of 34890 endpoints miss

The stitch stage had wired each ``scan_in`` port straight to its first flop,
and hold repair, which runs on the functional constraints with the scan
controls freed, saw no budget on the chain inputs. The stitch stage now puts
a buffer beside each ``scan_in`` pin, and hold repair also reads the chain
inputs' minimum budget of shift mode
(``constraints/sliven_wts_scan_repair.sdc``).

Second run (r04, layout of 28a1f2e)
-----------------------------------

.. code-block:: text

   SIGNOFF PASS sliven_wts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=1.1537e+05 ... cell_area_um2=2.1686e+06 wire_length_um=6.4097e+06
            power_mw=106.34 period_ns=7.692 setup_slack_ns=0.33315 hold_slack_ns=0.063343 ...

The checks of the second run, in the order they finished:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  placement    3 of 3 items passed, 138 s
   PASS  structure    7 of 7 items passed, 149 s
   PASS  antenna      1 of 1 items passed, 265 s
   PASS  grid         7 of 7 items passed, 265 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  crossings    6 of 6 items passed, 397 s
   PASS  macros       7 of 7 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 573 s
   PASS  electrical   19 of 19 items passed, 574 s
   PASS  slack        36 of 36 items passed, 628 s
   PASS  corners      12 of 12 items passed, 633 s
   PASS  exceptions   3 of 3 items passed, 1227 s
   PASS  constrained  19 of 19 items passed, 1228 s
   PASS  clocks       16 of 16 items passed, 1233 s
   PASS  sdc          21 of 21 items passed, 1242 s
   PASS  gatesim      24 of 24 items passed, 1395 s
   PASS  power        4 of 4 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1993 s
   PASS  routing      6 of 6 items passed, 2125 s
   PASS  rtl          7 of 7 items passed, 2335 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  mutants      2 of 2 items passed, 2584 s
   PASS  lvs          10 of 10 items passed, 2865 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - r04a
     - r04
   * - setup slack, func, slow (ns)
     - +0.248
     - +0.333 (PS0 ``A_DOUT[38]`` to its read flop)
   * - hold slack, worst mode and corner (ns)
     - -0.056 (shift, fast)
     - +0.063 (fast, LB3 ``A_DIN[7]``)
   * - electrical (slew, capacitance, fanout, port buffers)
     - 16 unbuffered ports
     - clean
   * - router violations, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean (322,942 instances, 132,268 nets)
   * - static IR drop, VDD and VSS
     - within 3%
     - 0.18% and 0.16%
   * - power, workload, typical
     - 106.4 mW
     - 106.3 mW
   * - run time
     - 45 min
     - 48 min

The layout of r04 passes the flow's own route checks with setup +0.305 ns and
hold +0.179 ns at slow. The same run was rebuilt in another folder first and
matched bit for bit, so the flow repeats at a fixed thread count.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the r04 layout
   * - ``make power`` (routed netlist, wires estimated from placement)
     - typical 110.8 mW full, 14.2 mW idle (12.8%), 46.3 mW half rate (41.8%);
       slow 90.5, 11.4 (12.5%) and 37.7 mW (41.6%); limits 15% and 60%
   * - ``make ir-drop`` (fed at the strap ends on the edge only, 0.2 toggles)
     - VDD 2.52%, VSS 2.34% (limit 3%)
   * - ``make clock-skew`` (extracted wires)
     - clk: insertion 1.88 to 2.16 ns at slow, 276 ps skew; 0.82 to 0.96 ns at
       fast, 141 ps. ring_clk: 44 ps and 17 ps. Port registers within 80 ps
       of the register mean
   * - ``make sram-paths``
     - worst read path per SRAM +0.31 to +0.43 ns after the tree, +0.31 to
       +0.43 ns routed; clock-gate enables +3.9 ns and +4.4 ns
   * - ``make gating-final``
     - 15,814 of 16,755 flip-flops behind 385 gates (94.4%)
   * - ``make utilization``
     - 62.01% at the floorplan, 63.26% placed (``CHECK_DEF=build/pnr/6_place.def``),
       64.72% routed, of cells and SRAMs over the core
   * - ``make reset-check``, ``make rtl-freeze``, ``make check-floorplan``
     - pass, each with its self-test failing as intended
   * - ``make equiv``, ``make equiv-layout``
     - RTL equal to the synthesized netlist (about 4 min), and that to the
       routed one register by register (6 s)

The sign-off power (106.3 mW, extracted parasitics, activity of the bench's
workload) counts the SRAMs (8.7 mW), so its standard cells take 97.6 mW.
``make power`` counts standard cells only and gives 110.8 mW, about 13.5%
more, because it estimates wires from placement.

What was left unchecked or stays open
-------------------------------------

* Global route still overflows by about 30 tracks, almost all horizontal in
  the PS1-PS2 channel at x 1,400 to 1,500 um, where both SRAMs' pins face
  each other. Detailed routing clears it with 0 violations. Lowering the
  Metal3 adjustment to 0.1 everywhere moved the placement and left 35
  tracks; lowering it at global route alone left 22 in the same GCells, and
  taking no capacity off Metal3 and Metal5 in the channel at global route
  left 36, so the cause is not the adjustment. About 1,000 cells crowd the
  channel at x 1,400 to 1,600 um, just west of the SRAMs' address and
  control pins (x about 1,595 um), where every wire of the channel that
  leaves to the west passes.
  Spreading that logic along the channel is the next step.
* The sign-off IR drop is fed over every TopMetal1 pin shape; the own
  script, fed only at the strap ends on the block edge, reads 2.52%.
* The DRC deck ran without the kit's extra rules and without density; the
  extraction rules are nominal only, with maximum and minimum RC taken as
  1.12 and 0.88 times the capacitance.
* The RTL check proved 13,822 of 16,755 registers' next states; 2,933 (the
  forward transform's coefficient data among them) rest on 64 random runs of
  20,000 cycles. The direct proof of the netlists (``make equiv``) covers
  them.
* Four mutants survive, argued in the testbench guide.
