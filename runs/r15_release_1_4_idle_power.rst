Run r15: release 1.4's clock tree rebuilt for idle power
========================================================

Run r14 signed off release 1.4 with one own check failing: idle
standard-cell power was 15.03% of full load on the Liberty revision that
sign-off reads (13.091 of 87.094 mW), over the specification's 15%. The
registers' idle power had not moved from release 1.2 (4.95 mW at typical),
while the clock class had risen from 7.23 to 7.95 mW. This run finds the
cause in the tree of ``clk``, builds a new one, and takes the layout through
the own checks and sign-off again. Nothing ahead of the tree stage changed,
so the floorplan, placement and scan chains are run r13's t5.

Cause
-----

At idle every clock gate is closed, so only the part of the tree ahead of
the gates toggles: the buffers from the ``clk`` port to the 418 clock gates,
the 860 flip-flops without a gate and the 11 SRAM clock buffers. ``make
idle-tree`` (``scripts/idle_tree.tcl``) walks that part on the tree stage's
placement estimate and sorts its buffers into leaves (they drive a sink),
chain stages (they drive only one or two buffers) and trunk buffers, with
their power at typical on sign-off's revision. On release 1.2's tree stage
(as rebuilt for release 1.3) the part had 334 buffers with 79 chain stages
and drew 6.738 mW, and on r14's 446 buffers with 136 chain stages and
7.218 mW. Chain stages are delay: they pad the ungated flip-flops and
the shallow gates to the latency of the deepest gated branches. The r14 tree
was 14 levels deep with an insertion of 2.57 to 2.78 ns at the tree, of
which the timing-driven build accounts for about 0.4 ns (tree b below).

Trees tried
-----------

Each tree was built from t5's stitched design (``7_stitch.odb``) with 4
threads, one change in the tree stage each. The figures are ``make
idle-tree`` on each tree stage's DEF, and the slack is the tree stage's own
report at slow after its repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Change against r14's tree
     - Levels, insertion at the tree
     - Always-clocked buffers (leaf / chain / trunk)
     - Their power
     - Setup at the tree
   * - r14
     - none (skew bound 150 ps, timing-driven)
     - 14, 2.57 to 2.78 ns
     - 446 (271 / 136 / 39)
     - 7.218 mW
     - +0.426 ns
   * - a
     - skew bound 310 ps, no skew spent on data paths
     - 13, 1.90 to 2.28 ns
     - 448 (274 / 145 / 29)
     - 7.521 mW
     - +0.564 ns
   * - b
     - data paths left out of the build
     - 14, 2.17 to 2.33 ns
     - 448 (290 / 123 / 35)
     - 6.973 mW
     - +0.210 ns
   * - c
     - as b, skew bound 200 ps
     - the same tree as b
     - 448 (290 / 123 / 35)
     - 6.973 mW
     - +0.210 ns
   * - d
     - as b, buffers at most 300 um apart
     - 23, 3.38 to 3.54 ns
     - 583 (320 / 218 / 45)
     - 7.549 mW
     - not read
   * - e
     - as b, leaf clusters up to 300 um across
     - 12, 2.09 to 2.25 ns
     - 409 (280 / 95 / 34)
     - 6.577 mW
     - +0.255 ns
   * - f
     - leaf clusters up to 300 um across, timing-driven
     - 12, 2.12 to 2.36 ns
     - 448 (282 / 121 / 45)
     - 6.912 mW
     - not read
   * - g
     - as b, leaf clusters up to 600 um across
     - 15, 2.17 to 2.31 ns
     - 479 (271 / 166 / 42)
     - 7.413 mW
     - not read

A looser skew bound (a, and r13's t7) lowered the insertion but added chain
stages, because the builder spent the room on data paths. Leaving the data
paths out (b) cut 0.4 ns of insertion and the trunk's power but not the
count. Wider leaf clusters on top of that (e) took the always-clocked part
down to 409 buffers and 95 chain stages, 0.64 mW below r14's, with the
deepest gated branch two levels shallower. The effect of the cluster span is
not monotonic (600 um gave more chain stages than 300 um), so e is one
good draw of the builder rather than a trend, and it was chosen on its own
figures. Its gated branches hold more buffers (3,315 tree buffers on
``clk`` against 3,094), which costs power only at full load. Tree e became
the flow's setting at f5c2939 (``CTS_CLUSTER_SPAN``, and the builder's own
options in ``tools/tree_options.tcl``); the layout that ``make route``
built from it is the same byte for byte before and after the options moved
(MD5 57472c51...).

Capacitance ECO
---------------

The first record run on this layout (r15a, at e91be18) failed sign-off's
electrical check after 8 minutes and was stopped there:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 487 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _148547_/Y 320.5 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _148547_/Y 320.5 fF (at most 300)

The inverter stands north of the reorder channel at (1,717, 707) um and
drives two ``queued[43]`` flip-flops inside the channel at y = 250 um. The
channel opens only to the west, so the route runs through its mouth at
x = 1,076 um and back, about 1,700 um. The global route's estimate gave the
net 217 fF and the nominal extraction after routing 287 fF, which sign-off
takes 1.12 times at slow. Repairing the design at global route with a 15%
margin (a trial) buffered 735 nets and left one track of overflow, so the fix
went on the routed layout instead: the new stage ``flow/11_eco.tcl`` finds
the pins over their limit at 1.18 times the nominal extraction (the slow
corner's 1.12 and 5% in hand), gives each the next drive strength, and
routes the nets of the resized and moved cells again (one neighbour moved
in legalization). The log line below is as the stage prints it from
ca2298c, which counts the moved cells apart from the resized one; the
layout is the same byte for byte.

.. code-block:: text

   eco: over its limit at 1.18 times the nominal wires: _148547_/Y   0.3000    0.3387   -0.0387 (VIOLATED)
   eco: _148547_ from sg13g2_inv_1 to sg13g2_inv_2
   eco: 1 cells resized, 1 others moved, 4 nets routed again
   eco: slow setup WNS 0.265 TNS 0.000 (0), hold WHS 0.253 TNS 0.000 (0)
   eco: fast setup WNS 3.194 TNS 0.000 (0), hold WHS 0.068 TNS 0.000 (0)

The router left no violation, and sign-off's ``--only
parasitics,electrical`` then passed 19 of 19 items. The LEF did not change.

Own checks
----------

``make route`` and ``make views`` built the layout at 8 threads, and every
own check ran on it. The lines that decide:

.. code-block:: text

   route: slow setup WNS 0.265 TNS 0.000 (0), hold WHS 0.253 TNS 0.000 (0)
   route: fast setup WNS 3.194 TNS 0.000 (0), hold WHS 0.068 TNS 0.000 (0)
   groute: first pass ends with no overflow
   groute: repaired pass ends with no overflow
   power_loads: typ          standard cells full 89.383 mW, idle 12.505 mW (14.0%, limit 15%), half rate 37.964 mW (42.5%, limit 60%)
   power_loads: slow         standard cells full 73.877 mW, idle 10.144 mW (13.7%, limit 15%), half rate 31.262 mW (42.3%, limit 60%)
   power_loads: typ_platform standard cells full 87.282 mW, idle 12.368 mW (14.2%, limit 15%), half rate 37.201 mW (42.6%, limit 60%)
   POWER LOADS PASS
   ir: PASS  VDD worst drop 26.5 mV, 2.21% of 1.20 V (limit 3.0%), at FILLER_400_0/VDD at (12.0, 1527.1) um
   ir: PASS  VSS worst drop 25.0 mV, 2.08% of 1.20 V (limit 3.0%), at FILLER_408_3181/VSS at (1538.9, 1553.6) um
   gating: 14084 of 15062 flip-flops behind 437 clock gates (93.5%)
   utilization: PASS 69.25% against the outline's target of 69.4%
   utilization: cells and macros over the core 72.25% with the spare cells, 71.95% without
   views-compare: LEF as released but for the outline's expected changes and antenna figures, every port arc inside its budget

The floorplan check, the scan shift through all 16 chains and its
self-test, the RTL freeze, the four-state and random-start reset checks,
the SRAM paths (least slack 0.247 ns, LB0), the spare list (0 of 1,147
used), the divider and transpose tests, the power check's self-test and
both views self-tests passed as well. Against r14's views the LEF changes
only its antenna figures (134 lines out and 136 in), and the smallest port arc margin is
0.116 ns (``pix_in_tvalid`` hold at fast).

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r14
   * - idle / full at typical on sign-off's revision
     - 12.368 / 87.282 mW, 14.17%
     - 13.091 / 87.094 mW, 15.03%
   * - idle at typical / slow on the kit's revision
     - 14.0% / 13.7%
     - 14.8% / 14.5%
   * - half rate on sign-off's revision
     - 42.6%
     - 43.2%
   * - clock class at idle, typical, kit's revision
     - 7.24 mW
     - 7.95 mW
   * - registers at idle, typical, kit's revision
     - 4.94 mW
     - 4.95 mW
   * - always-clocked buffers of clk, at the tree
     - 409, 6.58 mW
     - 446, 7.22 mW
   * - route check setup / hold at slow, hold at fast
     - +0.265 / +0.253 / +0.068 ns
     - +0.268 / +0.205 / +0.065 ns
   * - clk skew routed, slow / fast
     - 444 / 190 ps
     - 422 / 166 ps
   * - clk insertion routed, slow / fast
     - 1.91 to 2.35 / 0.80 to 0.99 ns
     - 2.35 to 2.78 / 0.99 to 1.16 ns
   * - clk port registers from the mean, slow
     - up to 69 ps
     - up to 203 ps
   * - ring_clk skew, slow / fast
     - 85 / 34 ps
     - 93 / 44 ps
   * - own IR drop, VDD / VSS
     - 2.21% / 2.08%
     - 2.19% / 2.03%
   * - utilization routed
     - 72.25%
     - 72.00%

The skew grew by 22 ps at slow and the hold slack at fast by 3 ps; the port
registers of ``clk`` now lie close to the mean arrival, as in releases 1.0
to 1.3.

Sign-off
--------

``signoff run signoff/sliven_wts.toml --record`` at 19e0565, with the kit's
extra DRC rules, ended SIGNOFF PASS on the ECO stage's layout in 81 minutes
(30 passed; not applicable: frozen, levels, faults, record), most of it in
the extra rules (DRC 4,856 s). The report ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 496 s
   PASS  power        4 of 4 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  lvs          10 of 10 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 4856 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS sliven_wts: 30 passed; not applicable: frozen, levels, faults, record

The items that decide:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.17977 ns, u_line_buffer.g_read[0].value[29] to u_line_buffer.u_block_former.g_row[0].left[17]
   hold/func/fast_1p32V_m40C 0.089931 ns, u_gain_lanes.g_lane[2].u_lane.square3[26] to u_gain_lanes.g_lane[2].u_lane.noise4[10]/SCD
   total: 89.74 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD: 0.16933 % (at most 3), 2.03 mV
   deck: ran 862 KLayout rules, 0 markers
   die_area_um2: 5.3994e+06 (at most 5.4e+06)
   power_mw: 89.744 (at most 97.4)

Setup slack fell from +0.445 ns (run r14) to +0.180 ns. The worst path now
runs from LB0's read register to the block former, two registers on
different branches of the tree. The new build leaves the data paths out, so
it no longer skews the tree in favour of such a path; this path's slack on
run r14's layout was not read. Hold at fast rose from +0.058
to +0.090 ns. The mutant check passed with the same draw as run r14; its
survivor in ``sliven_block_former.sv`` line 101 now has the probe and the
argument of ``tests/extra/README.rst``.

``signoff run signoff/sliven_wts.toml --release`` at 6906432, the commit
that holds the record in ``runs/signoff.csv``, then ended SIGNOFF PASS on the
same layout in 37 minutes, leaving out the extra rules as a release of this
size does:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 1786 s
   PASS  lvs          10 of 10 items passed, 2189 s
   PASS  drc          3 of 3 items passed, 2193 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sliven_wts: 31 passed; not applicable: frozen, levels, faults

CI in a clean clone of 6906432 with an empty home passed 31 steps, 0
failed, in 20 min 51 s beside the release run, and its ``make route`` wrote
the same ``final.def`` as the signed-off one (MD5 8934953d...), the ECO
stage's resize included.

Not run
-------

Trees d, f and g were not taken past the tree stage, and none but e was
routed. The ECO stage was run on this layout only. Its search found the
one pin that sign-off's electrical check had failed on r15a, but its stop on
a pin still over the limit after resizing was never reached. ``make own-checks``
was run as two ``make -k`` calls on the final layout, after ``make route``
and ``make views``. The idle ratio of a tree was judged from the always-clocked part's
power at the tree, not from the power check, which ran on e alone.
