Run r10: release 1.2 signed off at 89.0 mW
==========================================

Release 1.2's layout was built in a clean checkout at 1ad39e6 with an empty
``build/`` by ``make own-checks`` (``make signoff`` without the sign-off
command), with the place and route tool on 8 threads. The LEF and the slow
and fast Liberty models that it wrote were committed at 704bf23, and
``signoff run signoff/sliven_wts.toml --record`` ran on that layout in the
same checkout, brought to 704bf23.

Sign-off
--------

The record run ended SIGNOFF PASS (30 passed; not applicable: frozen,
levels, faults, record) in both modes at the slow, typical and fast corners,
in 45 minutes. ``signoff run signoff/sliven_wts.toml --release`` at
eb9838b, the commit that holds the record's figures in
``runs/signoff.csv``, then ended SIGNOFF PASS (31 passed, the record among
them; not applicable: frozen, levels, faults) in 52 minutes on the same
layout. The release run's report ends:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 884 s
   PASS  power        4 of 4 items passed, 1746 s
   PASS  ir           2 of 2 items passed, 2118 s
   PASS  lvs          10 of 10 items passed, 2718 s
   PASS  drc          3 of 3 items passed, 2731 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS sliven_wts: 31 passed; not applicable: frozen, levels, faults

The record's figures against release 1.1's (run r07):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - ``power_mw`` (goal at most 97.4)
     - 89.01
     - 108.30
   * - setup slack, slow, 5% derate
     - +0.228 ns
     - +0.292 ns
   * - hold slack, fast
     - +0.071 ns
     - +0.094 ns
   * - static IR drop
     - 0.18%
     - 0.068%
   * - synthesized cells
     - 124,890
     - 116,256 (release 1.0's netlist and 66 cells)
   * - flip-flops, clock gates
     - 15,000 and 437 (62 spare flip-flops besides)
     - 16,775 and 386

Sign-off's power by class, from its own instance table, in mW (release 1.0's
from run r08, on the same basis):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.0
   * - clock tree and clock gates
     - 15.56
     - 23.25
   * - registers
     - 35.53
     - 49.28
   * - logic
     - 29.21
     - 27.01
   * - SRAMs
     - 8.71
     - 8.70
   * - total
     - 89.01
     - 108.24

The registers lost 13.8 mW (the divider's 1,632 flip-flops, the phase bits
and the transposes' idle lines), the tree 7.7 mW (fewer sinks, and leaves of
drive 2 and 4 where most were of drive 8), and the logic gained 2.2 mW (the
divider's third trial, the transposes' read multiplexers and held data
pins).

Own checks
----------

``make own-checks`` in the clean checkout, with the lines that decide:

.. code-block:: text

   PASS  setup slack at slow: 0.156 ns
   PASS  hold slack at slow: 0.090 ns
   route check passed
   floorplan: utilization 61.99 % against a target of 62 %, west column 412.5 um
   utilization: cells and macros over the core 62.26% with the spare cells, 61.99% without
   gating: 14084 of 15062 flip-flops behind 437 clock gates (93.5%)
   scan_shift: all 16 chains pass
   reset_random: 24 of 24 seeds passed in 35 s
   power_loads: typ          standard cells full 88.587 mW, idle 12.476 mW (14.1%, limit 15%), half rate 37.697 mW (42.5%, limit 60%)
   power_loads: slow         standard cells full 73.094 mW, idle 10.107 mW (13.8%, limit 15%), half rate 30.991 mW (42.4%, limit 60%)
   power_loads: typ_platform standard cells full 86.496 mW, idle 12.338 mW (14.3%, limit 15%), half rate 36.936 mW (42.7%, limit 60%)
   views: func slow written constraints give the source's port slacks
   ir: PASS  VDD worst drop 27.9 mV, 2.32% of 1.20 V (limit 3.0%), at FILLER_418_1002/VDD at (491.3, 1595.2) um
   ir: PASS  VSS worst drop 25.9 mV, 2.16% of 1.20 V (limit 3.0%), at FILLER_423_1051/VSS at (514.8, 1614.1) um
   spares: 31 clusters (back 8, front 8, lanes 4, reorder 4, west 7), 1147 spare cells and 310 tie cells, 15805 um2

The IR drop above is the own check's, fed only at the strap ends on the
block's edge; sign-off, fed over every supply pin, read 0.18%. Two checks
failed in that run, and both were mended in the checks, not in the
layout. The floorplan check held all 16 chains within 10% of their mean,
which release 1.2 cannot meet: the lanes lost 1,632 flip-flops, so the 15
core chains hold 923 or 924, while the ring domain keeps its one chain of
1,145 (22% over the mean). The check now balances the core chains among
themselves and holds every chain to release 1.1's longest, 1,145, so the
shift time does not grow; a bound one lower fails this layout. The views
comparison stopped because two tables of the new models start their load
index at 28 fF, above the 20 fF of the budgets; it now extends the end
segment as the timer does. Both were run again on this layout and pass.

The clock trees, from ``make clock-skew``:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion min / mean / max (ns)
     - Skew
     - Port registers' spread
   * - ``clk``, slow
     - 2.095 / 2.260 / 2.430
     - 334 ps
     - 102 ps
   * - ``clk``, fast
     - 0.887 / 0.953 / 1.023
     - 136 ps
     - 41 ps
   * - ``ring_clk``, slow
     - 1.299 / 1.323 / 1.346
     - 47 ps
     - 32 ps
   * - ``ring_clk``, fast
     - 0.543 / 0.564 / 0.580
     - 37 ps
     - 18 ps

Release 1.1's ``clk`` tree spread over 271 ps at slow and 110 ps at fast,
with the port registers within 70 ps of the mean. The tree now aims at a
slew of 130 ps and holds 3,576 buffers (1,305 of drive 8, 244 of drive 16,
855 of drive 4, 977 of drive 2, 195 of drive 1), against 3,914 in release
1.0's (2,305 of drive 8). The SRAM read paths keep 0.20 to 0.45 ns of slack
after routing (``make sram-paths``).

Views
-----

``make views-compare`` against release 1.1's committed views:

.. code-block:: text

   macro and outline          sliven_wts, 2001.6 BY 3001.32  same
   pins, directions and uses  96 pins                        same
   pin shapes                 147 statements                 same
   pin layers                 Metal3 Metal4 TopMetal1        same
   obstructions               6 layers, 6 statements         same
   antenna figures            513 lines against 521          226 changed on 50 pins

The tables below are as ``make views-compare`` wrote them
(``build/views/work/views_compare.rst``). Each arc is read at a slew of 0 ns
and a load of 20 fF, and each row gives the worst arc of its ports, its
change against release 1.1 and its margin against the budget that sign-off
holds, counted from the clock arrival at sign-off's reference register, with
the constraints' 5% derate on a clock-to-output.

=========================  =============================  =============================  ===================================================================================================================
LEF                        release                        build                          result
=========================  =============================  =============================  ===================================================================================================================
macro and outline          sliven_wts, 2001.6 BY 3001.32  sliven_wts, 2001.6 BY 3001.32  same
pins, directions and uses  96 pins                        96 pins                        same
pin shapes                 147 statements                 147 statements                 same
pin layers                 Metal3 Metal4 TopMetal1        Metal3 Metal4 TopMetal1        same
obstructions               6 layers, 6 statements         6 layers, 6 statements         same
antenna figures            513 lines                      521 lines                      226 changed on 50 pins (allowed), largest scan_in[14] OXIDE1 ANTENNAMAXSIDEAREACAR Metal5 4028.411173 to 385.100733
=========================  =============================  =============================  ===================================================================================================================

======  ==========  ===================  =======  ======  ======  =======  ======
corner  ports       arc                  release  build   change  margin   budget
======  ==========  ===================  =======  ======  ======  =======  ======
slow    pix_in_*    hold                 1.405    1.168   -0.492  +0.755   inside
slow    pix_in_*    setup                -0.357   -0.148  +0.528  +1.886   inside
slow    pix_out_*   early                2.833    2.887   -0.179  +0.720   inside
slow    pix_out_*   late                 3.232    3.089   -0.224  +3.343   inside
slow    ring_in_*   hold                 0.679    0.649   +0.220  +0.493   inside
slow    ring_in_*   setup                6.669    7.168   -1.331  +15.247  inside
slow    ring_out_*  early                2.949    3.171   -1.554  +1.770   inside
slow    ring_out_*  late                 5.510    4.503   -1.558  +20.397  inside
slow    scan_out*   early                2.651    2.559   -0.541  +0.526   inside
slow    scan_out*   late                 4.083    3.438   -0.645  +2.977   inside
slow    clk         max clock tree path  2.185    2.283   +0.098  none
slow    clk         min clock tree path  1.756    1.850   +0.094  none
slow    clk         min pulse width      0.741    0.733   -0.008  none
slow    clk         minimum period       7.540    7.663   +0.123  none
slow    ring_clk    max clock tree path  1.279    1.315   +0.036  none
slow    ring_clk    min clock tree path  1.121    1.180   +0.059  none
slow    ring_clk    min pulse width      0.456    0.505   +0.050  none
slow    ring_clk    minimum period       8.687    10.245  +1.559  none
slow    ring_rst_n  setup                -0.242   -0.414  -0.172  none
slow    rst_n       setup                -1.410   -1.127  +0.283  none
fast    pix_in_*    hold                 0.667    0.589   -0.190  +0.206   inside
fast    pix_in_*    setup                -0.287   -0.176  +0.208  +3.175   inside
fast    pix_out_*   early                1.153    1.208   +0.087  +0.253   inside
fast    pix_out_*   late                 1.295    1.292   +0.093  +3.969   inside
fast    ring_in_*   hold                 0.340    0.315   -0.100  +0.142   inside
fast    ring_in_*   setup                2.374    2.484   -0.421  +20.701  inside
fast    ring_out_*  early                1.150    1.247   -0.505  +0.628   inside
fast    ring_out_*  late                 2.019    1.712   -0.519  +22.556  inside
fast    scan_out*   early                1.055    1.040   -0.141  +0.177   inside
fast    scan_out*   late                 1.581    1.405   -0.176  +3.850   inside
fast    clk         max clock tree path  0.944    0.988   +0.044  none
fast    clk         min clock tree path  0.772    0.811   +0.039  none
fast    clk         min pulse width      0.277    0.346   +0.069  none
fast    clk         minimum period       3.233    3.304   +0.071  none
fast    ring_clk    max clock tree path  0.560    0.573   +0.012  none
fast    ring_clk    min clock tree path  0.482    0.502   +0.020  none
fast    ring_clk    min pulse width      0.190    0.205   +0.015  none
fast    ring_clk    minimum period       3.298    3.774   +0.476  none
fast    ring_rst_n  setup                -0.144   -0.178  -0.034  none
fast    rst_n       setup                -0.626   -0.515  +0.111  none
======  ==========  ===================  =======  ======  ======  =======  ======

Every port arc at slow and fast is inside the budget that sign-off holds.
The tightest are the pixel inputs' hold at fast (margin +0.206 ns), the ring
inputs' hold at fast (+0.142 ns) and the scan outputs' early arc at fast
(+0.177 ns). The largest changes against release 1.1 are the ring
outputs' arcs (up to 1.56 ns earlier at slow) and the ring clock's minimum
period in the model (10.245 ns against 8.687 ns, against its 40 ns).

Tries before this layout
------------------------

A first layout of the same RTL at bc2a732, with the spare cells and the
technology LEF's vias but the tree at the library's slew aim, was routed in
the working checkout and measured with ``make power``: the standard cells
drew 93.41 mW at full load but 14.37 mW at idle, 15.4% against the limit of
15%, because the transposes' 128 gates and their enable registers are
clocked at idle too. The tree's slower leaf aim, which cut its power at
both loads, came next, and a clean build with it was started at 1ad39e6.
This layout's idle is 14.1%.

Open
----

* Global route ends with 2 tracks of overflow on 2 gcell edges against the
  adjusted capacity (none short of raw tracks) in the east half of the
  reorder channel, where the TopMetal1 straps' via stacks take tracks; the
  detailed route is clean. Release 1.0 ended with none. The attempts (a
  lower placement target, a partial blockage, more router rounds, routing
  without timing, no spares in the channel, moving reserve between layers)
  are listed in the flow's notes for this release; the fix belongs in the
  power grid of the closed channel.
* The route check, ``make clock-skew`` without a SPEF and ``make
  sram-paths`` still time with the platform's 2-ohm vias, while the flow's
  stages and the views use the technology LEF's.
* The sign-off command picks its reference register on its own timing basis,
  so the written SDC's budgets can differ from its port slacks by a few ps.
