Run r14: release 1.4 in the smaller outline, own checks and sign-off
===================================================================

Release 1.4's layout is t5 of run r13. ``make own-checks`` built it in
``/work/main`` with every stage's inputs committed (the floorplan at 2fa6662,
the chains at 91a5319) and the router at 8 threads. A clean clone of
34b0722 rebuilt it in CI with an empty ``build/`` and wrote the same
``final.def`` byte for byte (MD5 efb128d0...). The LEF and the slow and fast
Liberty models were committed at 607f10c.

Sign-off
--------

``signoff run signoff/sliven_wts.toml --record`` at 53612f5, with the kit's
extra DRC rules, ended SIGNOFF PASS on the layout of run r13's t5 (30
passed; not applicable: frozen, levels, faults, record) in 89 minutes, most
of it in the extra rules (DRC 5,296 s). Its first start at 3354e01 was
killed by the machine's memory limit about 35 minutes in, while the own checks and a second DRC of
the same layout ran beside it, and gave no verdict. The report ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 752 s
   PASS  power        4 of 4 items passed, 1531 s
   PASS  ir           2 of 2 items passed, 1839 s
   PASS  lvs          10 of 10 items passed, 2272 s
   PASS  drc          3 of 3 items passed, 5296 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS sliven_wts: 30 passed; not applicable: frozen, levels, faults, record

The items that decide:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.44512 ns, u_fdct.column_load[7] to u_fdct.u_column_pass.g_butterfly[1].even[16]
   hold/func/fast_1p32V_m40C 0.057877 ns, u_line_buffer.pixel_data[5] to u_line_buffer.u_lb2.u_macro/A_DIN[53]
   total: 89.65 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD: 0.15892 % (at most 3), 1.91 mV
   deck: ran 862 KLayout rules, 0 markers
   die_area_um2: 5.3994e+06 (at most 5.4e+06)
   power_mw: 89.647 (at most 97.4)

The mutant check passed at 93.3% of all and its control draw. Its draw left
a new survivor in unchanged RTL, ``sliven_block_former.sv`` line 101
(``product_row`` never reset), which has no test of its own.

``signoff run signoff/sliven_wts.toml --release`` at db61102, the commit that
holds the record in ``runs/signoff.csv``, then ended SIGNOFF PASS on the same
layout in 33 minutes, leaving out the extra rules as a release of this size
does:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 512 s
   PASS  power        4 of 4 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  lvs          10 of 10 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 1877 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sliven_wts: 31 passed; not applicable: frozen, levels, faults

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.2 (run r10)
   * - die
     - 1,896.96 by 2,846.34 um, 5,399,393 um2
     - 2,001.60 by 3,001.32 um, 6,007,442 um2
   * - utilization at the floorplan, spare cells counted / routed
     - 69.25% / 72.00%
     - 62.26% / 64.82%
   * - setup / hold slack, route check at slow
     - +0.268 / +0.205 ns
     - +0.146 / +0.101 ns
   * - sign-off setup (slow) / hold (fast)
     - +0.445 / +0.058 ns
     - +0.228 / +0.071 ns
   * - sign-off power, full load
     - 89.65 mW
     - 89.01 mW
   * - own power at typical, full / idle / half rate
     - 89.18 / 13.24 / 38.41 mW (14.8%, 43.1%)
     - 88.59 / 12.48 / 37.70 mW (14.1%, 42.5%)
   * - idle and half rate on sign-off's Liberty revision
     - 15.03% (over 15%), 43.2%
     - 14.3%, 42.7%
   * - own IR drop, VDD / VSS, fed at the strap ends
     - 2.19% / 2.03%
     - 2.32% / 2.16%
   * - sign-off IR drop
     - 0.16%
     - 0.18%
   * - clk skew, slow / fast; insertion at slow
     - 422 / 166 ps; 2.35 to 2.78 ns
     - 334 / 136 ps; 2.10 to 2.43 ns
   * - ring_clk skew, slow / fast
     - 93 / 44 ps
     - see run r10
   * - global-route overflow
     - none in either pass
     - 2 tracks on 2 gcell edges
   * - scan chains
     - 14 of 989 or 990 on clk, 2 of 572 and 573 on ring_clk
     - 15 of 923 or 924 on clk, 1 of 1,145 on ring_clk
   * - TopMetal1 supply straps
     - 25 VDD and 25 VSS, 2,824.1 um
     - 26 VDD and 27 VSS, 2,979.1 um
   * - flow run time, synthesis to GDS
     - 2.5 min of stages (placement 30 s, tree 34 s, global route 20 s,
       detailed route 35 s), 150 s for ``make route`` in CI
     - about 3 min of stages
   * - spare cells
     - 31 clusters, 0 of 1,147 used
     - 31 clusters, 0 used (15 used in release 1.3)

Own checks
----------

The lines that decide, from ``make own-checks`` and the views comparison run
again with its release 1.4 settings:

.. code-block:: text

   PASS  setup slack at slow: 0.268 ns
   PASS  hold slack at slow: 0.205 ns
   route check passed
   floorplan check passed
   utilization: PASS 69.25% against the outline's target of 69.4%
   utilization: cells and macros over the core 72.00% with the spare cells, 71.70% without
   gating: 14084 of 15062 flip-flops behind 437 clock gates (93.5%)
   scan_shift: all 16 chains pass
   RESET CHECK PASS
   reset_random: 24 of 24 seeds passed in 40 s
   power_loads: typ          standard cells full 89.182 mW, idle 13.236 mW (14.8%, limit 15%), half rate 38.409 mW (43.1%, limit 60%)
   power_loads: slow         standard cells full 73.688 mW, idle 10.715 mW (14.5%, limit 15%), half rate 31.598 mW (42.9%, limit 60%)
   power_loads: typ_platform standard cells full 87.094 mW, idle 13.091 mW (15.0%, limit 15%), half rate 37.644 mW (43.2%, limit 60%)
   power_loads: typ_platform idle power is over its limit
   ir: PASS  VDD worst drop 26.2 mV, 2.19% of 1.20 V (limit 3.0%), at FILLER_376_0/VDD at (12.0, 1436.4) um
   ir: PASS  VSS worst drop 24.4 mV, 2.03% of 1.20 V (limit 3.0%), at FILLER_393_3103/VSS at (1500.5, 1500.7) um
   spares: 31 clusters (back 8, front 8, lanes 4, reorder 4, west 7), 0 of 1147 spare cells used, 310 tie cells, 15805 um2
   views-compare: LEF as released but for the outline's expected changes and antenna figures, every port arc inside its budget

Every own check passed but the power check, whose idle ratio on sign-off's
Liberty revision is 15.03% (13.091 of 87.094 mW), over the limit of 15%
(``tb/pending``; run r13 gives the trees tried). The floorplan check's
self-test fails this layout against release 1.2's bounds on the outline,
the utilization, the west column, the core chains' balance and the chain
domains. ``make views-compare`` first ran inside ``make own-checks`` with
the defaults that make had read before they were changed, against release
1.1's views, and failed there; it was run again with the committed
defaults and passed. Its table lists the new size, 32 moved signal pins,
25 straps of each net, the obstructions on the same six layers, and 288
antenna lines changed on 66 pins. Chain 14's four output arcs are compared
on ``ring_clk`` against ``clk`` in release 1.2, and every port arc at slow
and fast stays inside its budget (smallest margin 0.10 ns, the pixel
inputs' hold at fast).

Tests added in this release
---------------------------

``make status-faults`` applies two wrong versions of the status clear (the
clear acting when its entry lands after the freeze, and a status frame that
keeps its entry) and requires the testbench to pass the RTL and fail each
copy: both fail the same 18 ``status_stopped`` cases of ``ring_stop``, and
neither fails ``registers``. Its self-test passes. ``make extra-probe`` runs
the probes of seed 2's four survivors over both testbenches and passes
(``tests/extra/README.rst`` gives the figures).

Not run
-------

The kit's density rules were not run. The trees of r13 other than t5 were
not taken through sign-off. ``make signoff`` was run as its two halves,
``make own-checks`` and the sign-off command, with the views committed in
between.
